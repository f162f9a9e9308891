# The routed wiring of the touched nets is encoded onto the database, which keeps the module
# hierarchy that sign-off's parasitics need and that a design read from DEF loses.
proc import_wiring {file} {
  set tech [ord::get_db_tech]
  set encoder [odb::dbWireEncoder]
  set net ""
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    set values [lassign $line kind]
    switch $kind {
      net {
        if {$net ne ""} {
          $encoder end
        }
        set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} [lindex $values 0]]]
        if {$net eq "NULL"} {
          set net [[ord::get_db_block] findNet [lindex $values 0]]
        }
        if {$net eq "NULL" || [$net getWire] ne "NULL"} {
          error "net [lindex $values 0] is missing or still wired"
        }
        $encoder begin [odb::dbWire_create $net]
        set rule NULL
      }
      rule {
        set rule [[ord::get_db_block] findNonDefaultRule [lindex $values 0]]
        if {$rule eq "NULL"} {
          set rule [$tech findNonDefaultRule [lindex $values 0]]
        }
        if {$rule eq "NULL"} {
          error "non-default rule [lindex $values 0] is not in the design"
        }
      }
      path {
        set layer [$tech findLayer [lindex $values 0]]
        if {$rule ne "NULL" && [lindex $values 1] ne "taper" && [$rule getLayerRule $layer] ne "NULL"} {
          $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
        } else {
          $encoder newPath $layer ROUTED
        }
      }
      point {
        $encoder addPoint {*}$values
      }
      via {
        set via [$tech findVia [lindex $values 0]]
        if {$via eq "NULL"} {
          error "via [lindex $values 0] is not in the technology"
        }
        $encoder addTechVia $via
      }
      rect {
        $encoder addRect {*}$values
      }
    }
  }
  if {$net ne ""} {
    $encoder end
  }
  close $handle
}

# Routing of the touched nets alone, in a session of its own on the design as DEF: every other net is
# held there as special wiring, which the router takes as fixed shapes, since the router lays every net
# again when it runs on a routed block. The touched nets lose their wires here, and their new wiring is
# encoded back. Returns the router's violation count.
proc reroute_touched {block_name dir nets} {
  file mkdir $dir
  set names {}
  foreach net [lsort -unique $nets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend names [string map {\\ {}} [$net getName]]
  }
  write_def $dir/patched.def
  set handle [open $dir/touched.txt w]
  puts $handle [join [lsort $names] \n]
  close $handle
  exec python3 flow/a1/patches.py $dir/patched.def $dir/patches.txt > $dir/patches.log
  exec env BLOCK=$block_name A1_OUT=$dir openroad -no_init -exit -threads [thread_count] flow/a1/route.tcl \
    > $dir/route.log 2>@1
  exec python3 flow/a1/wiring.py $dir/routed.def $dir/touched.txt $dir/wiring.txt > $dir/wiring.log
  import_wiring $dir/wiring.txt
  set handle [open $dir/route.drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  puts "reroute: [llength $names] touched nets routed with the others held, $violations violations"
  return $violations
}

# signal nets on the pins of the given instances
proc nets_of {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}

# signal nets named in a router's violation report
proc nets_in_report {file} {
  set handle [open $file]
  set report [read $handle]
  close $handle
  set nets {}
  foreach {all sources} [regexp -all -inline {srcs: ([^\n]*)} $report] {
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set net [[ord::get_db_block] findNet [string range $source 4 end]]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}

# Signal nets that the router's checker finds against a touched net, over the touched nets' extent. The
# router applies no corner spacing to wiring held as special, so a rerouted net can end too close to a
# held one (4 corner spacing marks in darter-route-6's sign-off). Marks within one net are left out: the
# checker finds them on the encoded wiring (8 in darter-route-6), and sign-off, which merges each net's
# shapes, did not.
proc neighbours_of {touched report} {
  set block [ord::get_db_block]
  set names [lmap net $touched {$net getName}]
  set xs {}
  set ys {}
  foreach net $touched {
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  set margin [ord::microns_to_dbu 2.0]
  drt::check_drc -box [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] -output_file $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  set found {}
  foreach {all sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
    set nets [lsort -unique [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]]
    if {[llength $nets] < 2} continue
    if {![llength [lmap name $nets {expr {$name in $names ? $name : [continue]}}]]} continue
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend found $net
      }
    }
  }
  return [lsort -unique $found]
}

# Rounds of the touched-net route: nets in the router's violations, or in the checker's marks beside a
# touched net (the router does not apply corner spacing to held wiring), join the next round. Returns
# 1 once a round leaves neither.
proc reroute_rounds {block_name dir touched rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    if {[catch {reroute_touched $block_name $dir $touched} violations]} {
      puts "reroute: the route of the touched nets stopped ($violations)"
      return 0
    }
    if {$violations} {
      set close [nets_in_report $dir/route.drc.rpt]
    } else {
      set close [neighbours_of $touched $dir/check.rpt]
    }
    puts "reroute: round $round, [llength $touched] nets routed, $violations violations, [llength $close] nets in the marks"
    if {!$violations && ![llength $close]} {
      return 1
    }
    set count [llength $touched]
    set touched [lsort -unique [concat $touched $close]]
    if {[llength $touched] == $count} {
      return 0
    }
  }
  return 0
}
