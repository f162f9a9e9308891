# the top's functional constraints with clk at 200 ps, which no path of the design meets
s/-name clk -period 1000 -waveform {0 500}/-name clk -period 200 -waveform {0 100}/
