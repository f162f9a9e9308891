proc master_area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}

proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
      set area [expr {$area + [master_area $master]}]
    }
  }
  return $area
}

# one kit: its tie cell drives every input but the flop's clock and enable, and the
# flop sits on the clock root so that the tree gives it a leaf
proc add_spare_kit {name x y clock enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  lassign $::tie_lo tie_master tie_pin
  set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${name}_tie]
  set low [odb::dbNet_create $block ${name}_low]
  [$tie findITerm $tie_pin] connect $low
  set insts [list $tie]
  dict for {master count} $::spare_kit {
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_[lindex [split $master _] 0]_$i]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        switch [$mterm getName] {
          CLK { $iterm connect $clock }
          SE { $iterm connect $enable }
          SI { }
          default { $iterm connect $low }
        }
      }
      lappend insts $inst
    }
  }
  set units [$block getDbUnitsPerMicron]
  foreach inst $insts {
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
  }
  return $insts
}

proc kit_area {} {
  set db [ord::get_db]
  set area [master_area [$db findMaster [lindex $::tie_lo 0]]]
  dict for {master count} $::spare_kit {
    set area [expr {$area + $count * [master_area [$db findMaster $master]]}]
  }
  return $area
}

proc inside_macro {x y margin} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] / double($units) - $margin && $x < [$box xMax] / double($units) + $margin &&
        $y > [$box yMin] / double($units) - $margin && $y < [$box yMax] / double($units) + $margin} {
      return 1
    }
  }
  return 0
}

# clusters: {name patterns share}; a cluster takes that share of the kits, which ring the
# centre of the cells that the patterns find, and the remaining kits spread over the core
proc add_spares {clusters clock_port radius} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set clock [port_net $clock_port]
  set enable [port_net scan_en]
  set total [expr {int(ceil([cell_area] * $::spare_area_pct / 100.0 / [kit_area]))}]
  set used 0

  foreach {name patterns share} $clusters {
    set kits [expr {max(1, round($total * $share))}]
    set xs {}
    set ys {}
    foreach cell [get_cells $patterns] {
      lassign [inst_center [sta::sta_to_db_inst $cell]] x y
      lappend xs $x
      lappend ys $y
    }
    set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $units}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $units}]
    for {set k 0} {$k < $kits} {incr k} {
      set angle [expr {2 * 3.14159265 * $k / $kits}]
      set r [expr {$radius * 0.5}]
      set x [expr {$cx + $r * cos($angle)}]
      set y [expr {$cy + $r * sin($angle)}]
      add_spare_kit spare_${name}_$k $x $y $clock $enable
      incr used
    }
    puts [format "spares: %d kits of %s around (%.1f, %.1f)" $kits $name $cx $cy]
  }

  # the rest on an even grid, clear of the macros
  set core [$block getCoreArea]
  set x0 [expr {[$core xMin] / double($units)}]
  set y0 [expr {[$core yMin] / double($units)}]
  set width [expr {[$core dx] / double($units)}]
  set height [expr {[$core dy] / double($units)}]
  set left [expr {$total - $used}]
  set points {}
  for {set step [expr {sqrt($width * $height / max($left, 1))}]} {[llength $points] < $left} {set step [expr {$step * 0.9}]} {
    set points {}
    for {set y [expr {$y0 + $step / 2}]} {$y < $y0 + $height} {set y [expr {$y + $step}]} {
      for {set x [expr {$x0 + $step / 2}]} {$x < $x0 + $width} {set x [expr {$x + $step}]} {
        if {![inside_macro $x $y 2.0]} {
          lappend points [list $x $y]
        }
      }
    }
  }
  set stride [expr {[llength $points] / double($left)}]
  for {set k 0} {$k < $left} {incr k} {
    lassign [lindex $points [expr {int($k * $stride)}]] x y
    add_spare_kit spare_grid_$k $x $y $clock $enable
  }

  # global_connect skips cells that are marked do not touch, so supplies come first;
  # flops stay free for the tree builder
  global_connect
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  puts "spares: $total kits of [format %.2f [kit_area]] um2, $left spread over the core"
}
