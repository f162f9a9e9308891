# the slice netlist with the scan enable of its first scan flop tied low, so that flop captures during shift
/^ SDFHx1_ASAP7_75t_R /,/);$/{
  /\.SE(/{
    s/\.SE([^)]*)/.SE(1'b0)/
    :rest
    n
    b rest
  }
}
