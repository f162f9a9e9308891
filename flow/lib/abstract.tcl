source flow/lib/settings.tcl
source flow/lib/open.tcl
set block $::env(BLOCK)
set corner $::env(CORNER)
source flow/$block/setup.tcl

# write_timing_model counts the input driver into every arc, so the views go without it
set timing_view 1
load_design $block 3_place $corner
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

set name [string tolower $corner]
write_timing_model -library_name ${block}_$name -cell_name $block build/$block/${block}_$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers build/$block/$block.lef
}
