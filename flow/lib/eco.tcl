source flow/lib/settings.tcl
source flow/lib/open.tcl
source flow/lib/report.tcl
set block $::env(BLOCK)
source flow/$block/setup.tcl
source flow/$block/timing_groups.tcl

# The routed database on the parasitics extracted from it in a session of its own, both corners,
# constraints read after them. The last misses are mended by threshold swaps alone: the flavours
# of a cell share its layout, so no wire moves. An incremental detailed route on this database
# put new wires over the old ones.
read_corners
read_db build/$block/5_route.odb
set_layers
set reports build/$block/reports
file mkdir $reports
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc flow/$block/func.sdc
report_stages $timing_stages $reports/5_eco.before.txt

proc faster_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem tag]} {
    return NULL
  }
  set next [dict get {R L L SL} $tag]
  return [[ord::get_db] findMaster $stem$next]
}

proc swap_faster {inst} {
  set master [faster_master [$inst getMaster]]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  incr ::swaps
  return 1
}

proc db_inst {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return NULL
  }
  return [[ord::get_db_block] findInst [get_full_name $cell]]
}

# setup: on each failing path the slowest stages take the next faster flavour, a few at a time,
# until every path meets the margin or nothing is left to swap
set swaps 0
set setup_margin_ps 5
set clock_slew_limit_ps 65
for {set round 0} {$round < 30} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $setup_margin_ps -sort_by_slack]
  set changed 0
  foreach end $ends {
    set stages {}
    set previous ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] eq "output" && $previous ne ""} {
        lappend stages [list [expr {$arrival - $previous}] $pin]
      }
      set previous $arrival
    }
    set taken 0
    foreach stage [lsort -real -decreasing -index 0 $stages] {
      set inst [db_inst [lindex $stage 1]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[swap_faster $inst]} {
        set changed 1
        if {[incr taken] == 3} {
          break
        }
      }
    }
  }
  puts "eco: setup round $round, [llength $ends] paths under the margin, $swaps swaps"
  if {!$changed} {
    break
  }
}

proc swap_drivers {pins} {
  set changed 0
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [db_inst $driver]
      if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [swap_faster $inst]} {
        set changed 1
      }
    }
  }
  return $changed
}

# slew: the driver of each pin over its limit takes the next faster flavour, which drives a
# sharper edge
for {set round 0} {$round < 3} {incr round} {
  report_check_types -max_slew -violators > $reports/5_eco.slew.txt
  set pins {}
  set handle [open $reports/5_eco.slew.txt]
  foreach line [split [read $handle] \n] {
    if {[lindex $line end] eq "(VIOLATED)"} {
      lappend pins [get_pins [lindex $line 0]]
    }
  }
  close $handle
  puts "eco: slew round $round, [llength $pins] pins over, $swaps swaps"
  if {![swap_drivers $pins]} {
    break
  }
}

# clock pins: sign-off holds their slew to 60 ps at the typical corner, about 67 ps at SS, so the
# leaf buffer of a register over 65 ps at SS takes a faster flavour
set clock_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] > $clock_slew_limit_ps} {
    lappend clock_pins $pin
  }
}
puts "eco: [llength $clock_pins] register clock pins over $clock_slew_limit_ps ps at SS"

# a faster leaf launches its registers earlier, so a swap that leaves hold failing is undone, and so
# is one that brings a register within 10 ps of sign-off's port skew limit (50 ps before the mean at SS)
set early_limit_ps 40
proc early_sink {inst} {
  sta::worst_slack_cmd max
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || [[$iterm getInst] getMaster] eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      set arrival [expr {[dict get $corners slow] * 1e12}]
      if {$arrival < [mean_clock_arrival $clock slow] - $::early_limit_ps} {
        return [get_full_name $pin]
      }
    }
  }
  return ""
}
set leaves {}
foreach pin $clock_pins {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [db_inst $driver]
    if {$inst ne "NULL"} {
      dict set leaves [$inst getName] $inst
    }
  }
}
dict for {name inst} $leaves {
  set master [$inst getMaster]
  set hold_before [worst_slack -corner fast -min]
  if {![swap_faster $inst]} {
    continue
  }
  set hold_after [worst_slack -corner fast -min]
  if {$hold_after < 0 && $hold_after < $hold_before} {
    $inst swapMaster $master
    incr swaps -1
    puts [format "eco: %s kept, since hold would fall to %.1f ps" $name $hold_after]
    continue
  }
  set early [early_sink $inst]
  if {$early ne ""} {
    $inst swapMaster $master
    incr swaps -1
    puts "eco: $name kept, since $early would be clocked more than $early_limit_ps ps before the mean"
  }
}

# hold across the two clocks: the clock that trails at FF gets a faster flavour on its root
# balancing buffers, one at a time, while that lowers the total hold miss and setup still meets
foreach pass {1 2} {
  set balance_cells {}
  foreach cell [get_cells -quiet *_balance_*] {
    lappend balance_cells [get_full_name $cell]
  }
  foreach cell [lsort $balance_cells] {
    set hold_before [total_negative_slack -corner fast -min]
    if {$hold_before >= 0} {
      break
    }
    set inst [[ord::get_db_block] findInst $cell]
    set master [$inst getMaster]
    if {![swap_faster $inst]} {
      continue
    }
    set hold_after [total_negative_slack -corner fast -min]
    set setup_after [worst_slack -corner slow -max]
    if {$hold_after <= $hold_before || $setup_after < 0} {
      $inst swapMaster $master
      incr swaps -1
    } else {
      puts [format "eco: %s faster, total hold miss %.1f to %.1f ps" $cell $hold_before $hold_after]
    }
  }
}

report_stages $timing_stages $reports/5_eco.stages.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/5_eco.worst.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/5_eco.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_eco.electrical.txt
write_metrics $reports/5_eco.metrics [concat [design_metrics] [list threshold_swaps $swaps]]

write_db build/$block/5_eco.odb
