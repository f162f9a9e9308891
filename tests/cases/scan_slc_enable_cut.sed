# the slice netlist with the scan enable of its first scan flop tied low, so that flop captures during shift
0,/\.SE([^)]*)/s//.SE(1'b0)/
