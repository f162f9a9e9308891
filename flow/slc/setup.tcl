set top slc
set macros {fakeregfile_128x64}
set clock_period 1000
set max_layer M5

# synthesis
set synth_parameters {}
set synth_keep {slc_adder}
