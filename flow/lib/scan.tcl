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

  # the last flop drives the scan output port directly
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_dead_ties $old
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
