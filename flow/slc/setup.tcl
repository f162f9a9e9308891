set top slc
set macros {fakeregfile_128x64}
set clock_period 1000
set max_layer M5

# synthesis
set synth_parameters {}
set synth_keep {slc_adder}

# outline
set die_width 120.096
set die_height 86.4
set core_margin 1.08

# each pool pair faces across its pin channel, flush with the north edge
set pool_x {0.0 56.0}
set pin_channel 15.12
set macro_halo 2.0
set pin_keepout 1.0

# placement
set place_density 0.62

# scan chains: index and clock
set scan_chains {0 clk 1 clk}

# spare clusters at each pool's adder stage
set spare_clusters {
  pool0 {g_pool[0].u_pool.p4_* g_pool[0].u_pool.p5_byte* g_pool[0].u_pool.p5_packet*} 0.25
  pool1 {g_pool[1].u_pool.p4_* g_pool[1].u_pool.p5_byte* g_pool[1].u_pool.p5_packet*} 0.25
}
set spare_radius 15.0

# timing groups by pipeline stage, named by the registers and macro pins that end them
set timing_stages {
  inputs {p0_* reset_sample* u_request.request_*}
  P1 {g_pool[*].u_pool.p2* g_pool[*].u_pool.u_*_macro.u_macro/r*_in*}
  P2 {g_pool[*].u_pool.p3* g_pool[*].u_pool.u_*_macro.read_word*}
  P3 {g_pool[*].u_pool.p4_* g_pool[*].u_pool.u_slots.*}
  P4 {g_pool[*].u_pool.p5_*}
  P5 {g_pool[*].u_pool.u_*_macro.u_macro/w*_in* g_pool[*].u_pool.h6_* g_pool[*].u_pool.h7_* g_pool[*].u_pool.written*}
  return {u_return.*}
}
