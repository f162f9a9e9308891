source flow/lib/settings.tcl
source flow/lib/open.tcl
set block $::env(BLOCK)
source flow/$block/setup.tcl

read_db build/$block/5_fix.odb

# fill every row around the taps, with a filler of each threshold flavour, since the
# placer fills a gap only with the flavour of the cells beside it
foreach tag {L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db build/$block/final.odb
write_def build/$block/final.def

# netlist without the physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical build/$block/$block.v
