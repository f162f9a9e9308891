set top slc
set macros {fakeregfile_128x64}
set clock_period 1000
set max_layer M5

# synthesis
set synth_parameters {}
set synth_keep {slc_adder}

# post-route repair: slew on the extracted parasitics, to 300 ps against the 320 ps limit
set eco_slew_target 300
set eco_slew_buffer BUFx4_ASAP7_75t_R
