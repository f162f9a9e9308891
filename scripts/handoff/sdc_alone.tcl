source flow/lib/settings.tcl
set level $::env(SDC_LEVEL)
set sdc $::env(SDC_FILE)

# cells and memories at SS, and for the top the partitions' views
foreach lib [cell_libs SS] {
    read_liberty $lib
}
foreach macro $macro_masters {
    read_liberty [macro_lib $macro]
}
foreach lib $::env(SDC_VIEWS) {
    read_liberty $lib
}
read_verilog $::env(SDC_NETLIST)
link_design $level

# A handed-off file must read without the sign-off installation, so any source in it fails.
rename source tcl_source
proc source {args} {
    error "sources [lindex $args end]"
}

sta::redirect_string_begin
set failed [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
set faults [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
if {$failed} {
    lappend faults $error
}
foreach fault $faults {
    puts "FAULT $level: $fault"
}
if {[llength $faults]} {
    exit 1
}
puts "CHECKED $level: $sdc reads alone, [llength [all_clocks]] clocks"
