source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name aclk -period 10000 -waveform {0 5000} [get_ports aclk]
set_clock_uncertainty -setup 30 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk aclk}]

# the two clock pins may be 40 ps apart at the chip's ports, which the top checks, so the crossings
# carry it on top of the uncertainty within a clock
set_clock_uncertainty -setup 70 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup 70 -from [get_clocks aclk] -to [get_clocks clk]
# For hold, the top's tree between its ports and these pins adds to that: two branches of its own of
# about 180 to 200 ps at FF, balanced at SS within 15 ps, whose early and late derates alone open
# 0.1 x 190 = 19 ps. Flat timing of darter-route-10 at FF read the REC's clk pin 32 ps after its aclk
# pin, derates included, and failed hold by 15.1 ps on aclk-to-clk crossings that passed here with
# the 40 ps. The crossings' hold therefore carries another 40 ps. Setup keeps the 70 ps: at SS the top
# delivers clk after aclk (27 ps in darter-route-10), which favours the aclk-to-clk setup paths, and
# flat timing checks setup across the levels.
set_clock_uncertainty -hold 90 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 90 -from [get_clocks aclk] -to [get_clocks clk]

# every flop shifts, its SI selected by the held scan enable
set_case_analysis 1 [get_ports scan_en]
# test mode holds the partition reset released while shifting
set_case_analysis 1 [get_ports test_mode]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the snapshot macro has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# electrical
set_max_transition 320 [current_design]
set_max_fanout 32 [current_design]
set_load 10 [all_outputs]
# views are written without the driver, which write_timing_model would count into every arc
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# core ports
set clk_outside [at_mean_arrival clk]
set clk_inputs [get_ports {rst_n s*_ret* scan_en test_mode scan_in[0]}]
set clk_outputs [get_ports {s*_req_* irq scan_out[0]}]
set_input_delay {*}$clk_outside -max 500 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 600 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# host ports
set aclk_outside [at_mean_arrival aclk]
set aclk_inputs [get_ports {aresetn axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready axi_rtaken scan_in[1]}]
set aclk_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp* scan_out[1]}]
set_input_delay {*}$aclk_outside -max 500 $aclk_inputs
set_input_delay {*}$aclk_outside -min 0 $aclk_inputs
set_output_delay {*}$aclk_outside -max 600 $aclk_outputs
set_output_delay {*}$aclk_outside -min 0 $aclk_outputs
