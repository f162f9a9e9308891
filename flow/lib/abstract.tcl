source flow/lib/settings.tcl
source flow/lib/open.tcl
set block $::env(BLOCK)
set corner $::env(CORNER)
set name [string tolower $corner]
source flow/$block/setup.tcl

# one corner a session, since with several loaded every view takes the slow corner's
# clock-to-output, and the parasitics come first as sign-off reads them
read_timing $corner
read_db build/$block/final.odb
extract build/$block/${block}_$name.spef
read_spef build/$block/${block}_$name.spef

# write_timing_model counts the input driver into every arc, so the views go without it
set timing_view 1
set ::clock_tree_built 1
read_sdc flow/$block/func.sdc

write_timing_model -library_name ${block}_$name -cell_name $block build/$block/${block}_$name.lib
# mean register arrival of each clock from its pin, which the top balances its own registers to
set handle [open build/$block/${block}_$name.clocks w]
foreach clock [all_clocks] {
  puts $handle [format "%s %.1f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
close $handle

# The view gives each output the latest arrival without derate, and the top times hold on it, so the
# top's hold is optimistic by the spread between that arc and the earliest derated arrival (34 ps on
# the slice's return data at FF). Each output's arc at the 10 fF load and its earliest arrival are
# written beside the view, and the top's hold repair adds the difference to the capture registers.
proc table_at {index values load} {
  set xs [split [string map {" " ""} $index] ,]
  set ys [split [string map {" " ""} $values] ,]
  for {set i 1} {$i < [llength $xs] - 1 && [lindex $xs $i] < $load} {incr i} {}
  set x0 [lindex $xs [expr {$i - 1}]]
  set x1 [lindex $xs $i]
  set y0 [lindex $ys [expr {$i - 1}]]
  set y1 [lindex $ys $i]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set load 10.0
set handle [open build/$block/${block}_$name.lib]
set pin ""
set output 0
set arcs [dict create]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set output 0
    continue
  }
  if {[regexp {^\s*direction : output;} $line]} {
    set output 1
  }
  if {$output && [regexp {^\s*cell_(rise|fall)\(} $line]} {
    gets $handle index_line
    gets $handle values_line
    if {![regexp {index_1\("([^"]+)"\)} $index_line -> index] || ![regexp {values\("([^"]+)"\)} $values_line -> values]} {
      error "abstract: unread delay table of $pin"
    }
    set delay [table_at $index $values $load]
    if {![dict exists $arcs $pin] || $delay < [dict get $arcs $pin]} {
      dict set arcs $pin $delay
    }
  }
}
close $handle
set handle [open build/$block/${block}_$name.early w]
foreach port [all_outputs] {
  set port_name [get_name $port]
  if {![dict exists $arcs $port_name]} continue
  set paths [find_timing_paths -path_delay min -to $port]
  if {![llength $paths]} continue
  set early [expr {[[lindex $paths 0] data_arrival_time] * 1e12}]
  puts $handle [format "%s %.1f %.1f" $port_name [dict get $arcs $port_name] $early]
}
close $handle

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers build/$block/$block.lef
}
