# endpoints of a stage: data pins of the flops and macros whose names match, or pins by name
proc stage_endpoints {patterns} {
  set pins {}
  foreach pattern $patterns {
    if {[string first / $pattern] >= 0} {
      lappend pins {*}[get_pins -quiet $pattern]
      continue
    }
    foreach inst [get_cells -quiet -hierarchical $pattern] {
      foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
        if {[get_property $pin is_clock] || [get_property $pin lib_pin_name] in {SE SI}} {
          continue
        }
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc report_stages {stages file} {
  set handle [open $file w]
  puts $handle [format "%-10s %10s %10s %8s  %s" stage wns_ps tns_ps failing "worst endpoint"]
  foreach {stage patterns} $stages {
    set pins [stage_endpoints $patterns]
    if {![llength $pins]} {
      puts $handle [format "%-10s %10s" $stage "no endpoint"]
      continue
    }
    set ends [find_timing_paths -to $pins -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set worst ""
    set tns 0.0
    set failing 0
    foreach end $ends {
      set slack [get_property $end slack]
      if {$slack eq "INF" || $slack eq ""} {
        continue
      }
      if {$worst eq ""} {
        set worst $slack
        set endpoint [get_full_name [get_property $end endpoint]]
      }
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr failing
      }
    }
    if {$worst eq ""} {
      puts $handle [format "%-10s %10s" $stage "unconstrained"]
      continue
    }
    puts $handle [format "%-10s %10.1f %10.1f %8d  %s" $stage $worst $tns $failing $endpoint]
  }
  close $handle
}

proc report_stage_paths {stages file} {
  foreach {stage patterns} $stages {
    set pins [stage_endpoints $patterns]
    if {[llength $pins]} {
      report_checks -to $pins -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
    }
  }
}

proc vt_counts {} {
  set counts {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> tag]} {
      dict incr counts $tag
    }
  }
  return $counts
}

proc write_metrics {file values} {
  set handle [open $file w]
  foreach {key value} $values {
    puts $handle "$key $value"
  }
  close $handle
}

proc design_metrics {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $units / $units}]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $units / $units}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set counts [vt_counts]
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  set worst [worst_slack -max]
  return [list \
    cells $cells \
    cell_area_um2 [format %.1f $cell_area] \
    macro_area_um2 [format %.1f $macro_area] \
    core_area_um2 [format %.1f $core_area] \
    utilisation_pct [format %.1f [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]] \
    slvt_pct [format %.1f [expr {100.0 * [dict get $counts SL] / max($total, 1)}]] \
    lvt_pct [format %.1f [expr {100.0 * [dict get $counts L] / max($total, 1)}]] \
    wns_ps [format %.1f [expr {min(0.0, $worst)}]] \
    tns_ps [format %.1f [total_negative_slack -max]] \
    worst_slack_ps [format %.1f $worst] \
    hold_slack_ps [format %.1f [worst_slack -min]]]
}
