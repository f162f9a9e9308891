set top rec
set macros {fakeram_256x128}
set clock_period 1000
set max_layer M6

# synthesis
set synth_parameters {}
set synth_keep {}
