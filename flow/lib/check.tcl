source flow/lib/settings.tcl
source flow/lib/open.tcl
set block $::env(BLOCK)
set stage $::env(STAGE)
set mode $::env(MODE)
source flow/$block/setup.tcl
set faults {}

# a query in the constraints that finds nothing is a fault
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename $command checked_$command
  proc $command {args} [string map [list @ $command] {
    set found [checked_@ {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "@ $args"
    }
    return $found
  }]
}
read_timing SS
read_db build/$block/$stage.odb
read_sdc flow/$block/$mode.sdc
foreach query $unmatched {
  lappend faults "constraint matches nothing: $query"
}

# endpoints, clocks, delays and loops
proc gated_register {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# an endpoint that is a gated register, or that only gated registers reach
proc behind_clock_gate {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [gated_register $inst]} {
      return 1
    }
  } else {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    return 0
  }
  set starts [get_fanin -to $pin -startpoints_only -flat]
  if {![llength $starts]} {
    return 0
  }
  foreach start $starts {
    if {[catch {get_cells -of_objects $start} cell] || ![llength $cell]} {
      return 0
    }
    set source [sta::sta_to_db_inst $cell]
    if {$source eq "NULL" || ![gated_register $source]} {
      return 0
    }
  }
  return 1
}

set_layers
estimate_parasitics -placement
set excused 0
foreach kind {-unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks} {
  with_output_to_variable text [list check_setup -verbose $kind]
  set pins {}
  set headers {}
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} {
      continue
    } elseif {[string match " *" $line]} {
      lappend pins [string trim $line]
    } else {
      lappend headers $line
    }
  }
  # OpenSTA passes no edge through an ICG whose SE is held at 1, so in shift mode the gated
  # registers, and the macro inputs that they drive, read as unconstrained; they are counted
  # here, judged in func mode, and timed in both modes at sign-off
  set held 0
  foreach pin $pins {
    if {$mode eq "shift" && $kind in {-unconstrained_endpoints -no_clock} && [behind_clock_gate $pin]} {
      incr held
      continue
    }
    lappend faults "check_setup $kind: $pin"
  }
  incr excused $held
  if {![llength $pins] && [llength $headers]} {
    lappend faults "check_setup $kind: [join $headers { }]"
  }
}
if {$excused} {
  puts "note: $excused endpoints behind clock gates read as unconstrained with SE held at 1"
}

if {$mode eq "func"} {
  set db_block [ord::get_db_block]
  set units [$db_block getDbUnitsPerMicron]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set die [$db_block getDieArea]
  set core [$db_block getCoreArea]

  # macros inside the core, on the grid, apart from each other and from fixed cells
  set boxes {}
  foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "macro $name is not placed"
      continue
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $boxes]} {
    lappend faults "no macro found"
  }
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "[$inst getName] overlaps macro $other"
      }
    }
  }

  # every scan flop on a chain
  foreach inst [$db_block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
      lappend faults "scan flop [$inst getName] is on no chain"
    }
  }

  # every supply pin on a supply net, every supply net on the grid and at the block pins
  foreach inst [$db_block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  # cells are legalised in this session only, since the grid check reads them on the rails
  file mkdir build/$block/reports
  if {[catch {detailed_placement} message]} {
    lappend faults "cells can't be legalised: $message"
  }
  foreach net {VDD VSS} {
    set found [$db_block findNet $net]
    if {$found eq "NULL"} {
      lappend faults "supply net $net is missing"
      continue
    }
    set pins 0
    foreach bterm [$found getBTerms] {
      incr pins [llength [$bterm getBPins]]
    }
    if {!$pins} {
      lappend faults "supply net $net has no block pin"
    }
    if {[catch {check_power_grid -net $net -error_file build/$block/reports/$stage.$net.grid.txt} message]} {
      lappend faults "check_power_grid $net: $message"
    }
  }
}

foreach fault $faults {
  puts "FAULT $fault"
}
puts "check $block $stage $mode: [llength $faults] faults"
if {[llength $faults]} {
  exit 1
}
