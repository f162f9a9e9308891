source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# every flop shifts, its SI selected by the held scan enable
set_case_analysis 1 [get_ports scan_en]
# test mode holds the partition reset released while shifting
set_case_analysis 1 [get_ports test_mode]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the register file has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# electrical
set_max_transition 320 [current_design]
set_max_fanout 32 [current_design]
set_load 10 [all_outputs]
# views are written without the driver, which write_timing_model would count into every arc
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# ports against the mean clock arrival
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 600 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
