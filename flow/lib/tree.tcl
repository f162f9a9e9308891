# a buffer placed at x y (database units) between a net and the given loads on it
proc add_buffer {name output_name master net loads x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block $output_name]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $output
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The tree builder can hang a register on a mid-level net beside a dozen buffers, where it is
# clocked a level early and its slew passes the limit, so each such register gets a leaf of its own.
# Behind a repeater of repair_clock_nets that leaf would be a stage late (spare_grid_0 came out
# 75 ps after the REC's mean at SS), so it is fed from the repeater's input. It is placed at the
# repeater and drives the far wire itself, because placed at the register it hung 60 um of wire
# on the repeater's input net and made the other leaves there 14 ps later at SS.
proc own_leaves {master} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set registers {}
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match clkbuf_* [$inst getName]]} {
        incr buffers
      } elseif {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
    if {!$buffers} {
      continue
    }
    set source $net
    set repeater NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match wire* [[$iterm getInst] getName]]} {
        set repeater [$iterm getInst]
        set source [[$repeater findITerm A] getNet]
      }
    }
    foreach iterm $registers {
      set location [iterm_center $iterm]
      if {$repeater ne "NULL"} {
        set location [$repeater getLocation]
      }
      add_buffer clkbuf_own_$count clknet_own_$count $master $source [list $iterm] {*}$location
      incr count
    }
  }
  puts "clock: $count registers on mid-level nets take a leaf of their own"
  estimate_parasitics -placement
}

# nearest clock gate above a register clock net, else the clock port
proc clock_branch {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The tree builder balances gated branches against the free registers on its own estimate, which
# left two request gates 55 to 70 ps early and the free registers up to 60 ps late at SS. Each
# branch is brought within the tolerance of the clock's register mean: an early gate gets a tree
# buffer ahead of its clock pin, and late free registers lose one of the builder's delay buffers.
proc balance_branches {clock tolerance master} {
  set block [ord::get_db_block]
  set count 0
  for {set step 0} {$step < 8} {incr step} {
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
    set branch_of {}
    set times {}
    set first {}
    dict for {pin corners} $latencies {
      set net [[sta::sta_to_db_pin $pin] getNet]
      set net_name [$net getName]
      if {![dict exists $branch_of $net_name]} {
        dict set branch_of $net_name [clock_branch $net]
      }
      set branch [dict get $branch_of $net_name]
      dict lappend times $branch [expr {[dict get $corners slow] * 1e12}]
      if {![dict exists $first $branch]} {
        dict set first $branch $net
      }
    }
    set all [concat {*}[dict values $times]]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set changed 0
    dict for {branch values} $times {
      set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}]
      set gate [$block findInst $branch]
      if {$gate ne "NULL" && $offset < -$tolerance} {
        set pin [$gate findITerm CLK]
        lassign [$gate getLocation] x y
        add_buffer clkbuf_gate_$count clknet_gate_$count $master [$pin getNet] [list $pin] $x $y
        incr count
        incr changed
      } elseif {$gate eq "NULL" && $offset > $tolerance} {
        set delay [free_delay_buffer [dict get $first $branch]]
        if {$delay ne "NULL"} {
          puts [format "clock: %s registers %.1f ps late, %s taken out" $clock $offset [$delay getName]]
          remove_buffer $delay
          incr changed
        }
      }
    }
    puts [format "clock: %s branch balance step %d, mean %.1f ps at SS, %d branches changed" $clock $step $mean $changed]
    if {!$changed} {
      break
    }
    estimate_parasitics -placement
  }
  puts "clock: $count buffers ahead of $clock gates"
}

# a delay buffer of the tree builder on the path from a net up to its clock port that feeds one load
proc free_delay_buffer {net} {
  for {set depth 0} {$depth < 32 && ![llength [$net getBTerms]]} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
      return NULL
    }
    if {[string match delaybuf_* [$driver getName]] && [llength [$net getITerms]] == 2} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

proc remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

# The tree builder places a mid-level buffer at the mean of its loads, so a few loads down in a
# pin channel between macros can pull it into the channel, where its wires detour around the bus
# wiring (the REC's clkbuf_4_9__f sat 8 um under the bank row, and its input and output nets took
# 75 and 99 um of global route for spans of 27 and 46 um). Such a buffer is moved to the median
# of its loads when most of them lie above the macro row.
proc lift_channel_buffers {} {
  set block [ord::get_db_block]
  set row_top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
    }
  }
  set count 0
  foreach inst [$block getInsts] {
    if {![string match {clkbuf_[0-9]*} [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$y >= $row_top} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [iterm_center $iterm] load_x load_y
        lappend xs $load_x
        lappend ys $load_y
      }
    }
    set middle [expr {[llength $ys] / 2}]
    set median_x [lindex [lsort -integer $xs] $middle]
    set median_y [lindex [lsort -integer $ys] $middle]
    if {$median_y > $row_top} {
      $inst setLocation $median_x $median_y
      puts [format "clock: %s moved out of a macro channel to (%.1f %.1f)" [$inst getName] \
        [expr {$median_x / 1000.0}] [expr {$median_y / 1000.0}]]
      incr count
    }
  }
  puts "clock: $count tree buffers moved out of macro channels"
}
