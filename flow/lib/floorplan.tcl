proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# macros of one master, grouped by the index that the pattern captures from their names,
# both sorted
proc macro_groups {master pattern} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set name [$inst getName]
    if {![regexp $pattern $name -> key]} {
      error "floorplan: macro $name has no group in its name"
    }
    dict lappend groups $key $name
  }
  set sorted {}
  foreach key [lsort -dictionary [dict keys $groups]] {
    lappend sorted $key [lsort [dict get $groups $key]]
  }
  return $sorted
}

proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc check_ports_placed {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {![llength [$bterm getBPins]]} {
      error "floorplan: port [$bterm getName] has no pin"
    }
  }
}
