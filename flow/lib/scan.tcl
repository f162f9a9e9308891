# plain flops become scan flops in place, with the enable on scan_en and SI left for stitching
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set scan_master [[ord::get_db] findMaster $::scan_flop]
  set enable [port_net scan_en]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::plain_flop} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    incr count
  }
  puts "scan: $count flops swapped to $::scan_flop"
  return $count
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# the clock port that reaches a pin through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# chains run through the flops of one clock in rows of band height, turning at each band;
# several chains of one clock split the flops into columns first
proc stitch_chains {chains {band 5.4}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set band [expr {round($band * $units)}]

  # timing-driven placement may have sized some scan flops up already
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      error "scan: [$inst getName] has no clock port"
    }
    dict lappend flops $root $inst
  }

  set by_clock {}
  foreach {index clock} $chains {
    dict lappend by_clock $clock $index
  }

  dict for {clock indices} $by_clock {
    if {![dict exists $flops $clock]} {
      error "scan: no flop is clocked by $clock"
    }
    set members {}
    foreach inst [dict get $flops $clock] {
      lassign [inst_center $inst] x y
      lappend members [list $x $y $inst]
    }
    set members [lsort -integer -index 0 $members]
    set count [llength $indices]
    set size [expr {int(ceil([llength $members] / double($count)))}]
    foreach index $indices {
      set column [lrange $members 0 [expr {$size - 1}]]
      set members [lrange $members $size end]
      set ordered {}
      foreach member $column {
        lassign $member x y inst
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend ordered [list $row $key [$inst getName] $inst]
      }
      set ordered [lsort -integer -index 1 $ordered]
      set ordered [lsort -integer -index 0 $ordered]
      connect_chain $index [lmap item $ordered {lindex $item 3}]
      puts "scan: chain $index on $clock has [llength $ordered] flops"
    }
  }
}

proc connect_chain {index insts} {
  set block [ord::get_db_block]
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $insts {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "scan_${index}_[$inst getName]"]
      $qn connect $net
    }
    set previous [$qn getNet]
  }

  # the last flop drives the scan output port directly; a net that the port leaves may live
  # on as a link of the chain, and must not keep the port's name, or the netlist joins the two
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_dead_ties $old
  }
  set kept [$block findNet [$bterm getName]]
  if {$kept ne "NULL" && $kept ne $previous} {
    $kept rename "scan_${index}_link"
  }
  $bterm connect $previous
}

proc remove_dead_ties {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach inst $drivers {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

# after the tree: each chain visits the flops of one leaf net in a run, so that a flop
# and the one it shifts into share a clock buffer and their hold needs no delay cells;
# runs follow their centres in bands of the given height, and buffers left with no load
# on the old chain nets are removed
proc stitch_by_leaf {chains {band 10.0}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set band [expr {round($band * $units)}]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend flops [clock_root [$inst findITerm CLK]] $inst
    }
  }
  set by_clock {}
  foreach {index clock} $chains {
    dict lappend by_clock $clock $index
  }
  set old_nets {}
  dict for {clock indices} $by_clock {
    set members {}
    foreach inst [dict get $flops $clock] {
      lassign [inst_center $inst] x y
      lappend members [list $x $y $inst]
      set si [[$inst findITerm SI] getNet]
      if {$si ne "NULL"} {
        dict set old_nets [$si getName] 1
      }
    }
    set members [lsort -integer -index 0 $members]
    set size [expr {int(ceil([llength $members] / double([llength $indices])))}]
    foreach index $indices {
      set column [lrange $members 0 [expr {$size - 1}]]
      set members [lrange $members $size end]
      set leaves {}
      foreach member $column {
        lassign $member x y inst
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $member
      }
      set runs {}
      dict for {leaf group} $leaves {
        set sx 0
        set sy 0
        foreach member $group {
          incr sx [lindex $member 0]
          incr sy [lindex $member 1]
        }
        set cx [expr {$sx / [llength $group]}]
        set cy [expr {$sy / [llength $group]}]
        set row [expr {$cy / $band}]
        lappend runs [list $row [expr {$row % 2 ? -$cx : $cx}] $leaf $group]
      }
      set runs [lsort -integer -index 1 $runs]
      set runs [lsort -integer -index 0 $runs]
      set ordered {}
      set turn 0
      foreach run $runs {
        set group [lsort -integer -index 1 [lindex $run 3]]
        if {$turn % 2} {
          set group [lreverse $group]
        }
        incr turn
        foreach member $group {
          lappend ordered [lindex $member 2]
        }
      }
      connect_chain $index $ordered
      puts "scan: chain $index on $clock has [llength $ordered] flops in [llength $runs] leaf runs"
    }
  }
  remove_idle_buffers [dict keys $old_nets]
}

proc remove_idle_buffers {names} {
  set removed 0
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
      set loads 0
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set input [[$driver findITerm A] getNet]
      if {$input eq "NULL"} {
        set input NULL
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $input
    }
  }
  puts "scan: $removed idle buffers removed"
}

# each scan output gets a buffer of its own beside its pin, since a register's QN also
# feeds logic and must not drive the port wire; the port keeps its net name
proc buffer_scan_outputs {chains master} {
  set block [ord::get_db_block]
  foreach {index clock} $chains {
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set tail [$bterm getNet]
    $tail rename "scan_${index}_tail"
    $bterm disconnect
    set port [odb::dbNet_create $block "scan_out\[$index\]"]
    $bterm connect $port
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set die [$block getDieArea]
    set x [expr {min(max($x, [$die xMin] + 2000), [$die xMax] - 2000)}]
    set y [expr {min(max($y, [$die yMin] + 2000), [$die yMax] - 2000)}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "scan_out_buffer_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $tail
    [$buffer findITerm Y] connect $port
  }
}
