# times in ps, capacitance in fF

# clocks
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name aclk -period 10000 -waveform {0 5000} [get_ports aclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The specification allows 40 ps of skew between the clk and aclk pins, which is checked at chip level, so the
# crossings carry it on top of their own uncertainty.
set_clock_uncertainty -setup 70 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup 70 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 50 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 50 -from [get_clocks aclk] -to [get_clocks clk]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories inside the partitions have a typical view only. They are instances only when the design is read flat.
foreach name {fakeregfile_128x64 fakeram_256x128} {
    set typical_only [get_lib_cells -quiet */$name]
    if {[llength $typical_only]} {
        set_timing_derate -early -cell_delay 0.90 $typical_only
        set_timing_derate -late -cell_delay 1.10 $typical_only
    }
}

# Shift mode selects the scan inputs of every flop and holds the partitions' resets released.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival aclk]

# scan chains 0 to 8 on clk, chain 9 on aclk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core_clock -max 3000 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 3000 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs

set_input_delay {*}$axi_clock -max 3000 [get_ports {scan_in[9]}]
set_input_delay {*}$axi_clock -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$axi_clock -max 3000 [get_ports {scan_out[9]}]
set_output_delay {*}$axi_clock -min 0 [get_ports {scan_out[9]}]

# functional ports keep their budgets
set event_inputs [get_ports evt*]
set_input_delay {*}$core_clock -max 450 $event_inputs
set_input_delay {*}$core_clock -min 0 $event_inputs

set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$axi_clock -max 900 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 900 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

set_output_delay {*}$core_clock -max 500 [get_ports err_irq]
set_output_delay {*}$core_clock -min 0 [get_ports err_irq]

# resets
# The resets come from outside the block's clocks and meet only the first stage of their two-stage synchronizers.
# The bound keeps each pin's wire within one core cycle of its synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]
