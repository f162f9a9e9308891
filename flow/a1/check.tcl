source flow/lib/settings.tcl
set out $::env(A1_OUT)
# rounds after A1_NEAR_FROM also release every signal net with a wire point beside a mark
set round [expr {[info exists ::env(A1_ROUND)] ? $::env(A1_ROUND) : 1}]
set near_from [expr {[info exists ::env(A1_NEAR_FROM)] ? $::env(A1_NEAR_FROM) : 99}]

read_db $out/final.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set handle [open $out/touched.txt]
set touched [split [string trim [read $handle]] \n]
close $handle
set neighbours {}
if {[file exists $out/neighbours.txt]} {
  set handle [open $out/neighbours.txt]
  set neighbours [split [string trim [read $handle]] \n]
  close $handle
}

proc find_net {name} {
  set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  return $net
}

# The router applies no corner spacing to held wiring, so a mark's own pair alone can move the
# mark to the next held wire. From round A1_NEAR_FROM on, every signal net with a wire end,
# corner or via within reach of a mark joins the next round with it.
set mark_reach 1.0

# the wire ends, corners and vias of every signal net in 1 um bins, decoded once
proc wire_points {} {
  set bins [dict create]
  set decoder [odb::dbWireDecoder]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set name [string map {\\ {}} [$net getName]]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT ||
          $op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
        lassign [$decoder getPoint] x y
        set key [expr {$x / $::units}],[expr {$y / $::units}]
        if {![dict exists $bins $key] || [lindex [dict get $bins $key] end] ne $name} {
          dict lappend bins $key $name
        }
      }
    }
  }
  return $bins
}

proc nets_near {x0 y0 x1 y1} {
  if {![info exists ::bins]} {
    set ::bins [wire_points]
  }
  set near {}
  for {set bx [expr {int(floor(min($x0, $x1) - $::mark_reach))}]} {$bx <= int(floor(max($x0, $x1) + $::mark_reach))} {incr bx} {
    for {set by [expr {int(floor(min($y0, $y1) - $::mark_reach))}]} {$by <= int(floor(max($y0, $y1) + $::mark_reach))} {incr by} {
      if {[dict exists $::bins $bx,$by]} {
        lappend near {*}[dict get $::bins $bx,$by]
      }
    }
  }
  return [lsort -unique $near]
}

# The router's own checker, run once over the region that holds every rerouted net's pins, 2 um
# beyond them: one run a net took over an hour once the round held 1,729 nets.
set xs {}
set ys {}
foreach name [concat $touched $neighbours] {
  set net [find_net $name]
  if {$net eq "NULL"} {
    error "a1: rerouted net $name is not in the database"
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
if {![llength $xs]} {
  error "a1: no rerouted net has a pin"
}
set margin [expr {2 * $units}]
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
puts "a1: checking [format {%.1f %.1f %.1f %.1f} {*}[lmap v $area {expr {double($v) / $units}}]] um"
drt::check_drc -box $area -output_file $out/check.rpt
set handle [open $out/check.rpt]
set report [read $handle]
close $handle
set marks [regexp -all -inline \
  {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $report]
if {[llength $marks] / 7 != [regexp -all {violation type:} $report]} {
  error "a1: unread marks in $out/check.rpt"
}

set violations 0
set found {}
set added {}
foreach {all kind sources x0 y0 x1 y1} $marks {
  set nets [lmap source [regexp -all -inline {net:\S+} $sources] {string map {\\ {}} [string range $source 4 end]}]
  if {![llength [lmap name $nets {expr {$name in $touched || $name in $neighbours ? $name : [continue]}}]]} continue
  set key "$kind [lsort $nets]"
  if {$key in $found} continue
  lappend found $key
  incr violations
  puts "a1: $kind between [join $nets { and }] at $x0 $y0"
  set others $nets
  if {$round >= $near_from} {
    lappend others {*}[nets_near $x0 $y0 $x1 $y1]
  }
  foreach other $others {
    set net [find_net $other]
    if {$net ne "NULL" && $other ni $touched && $other ni $neighbours && $other ni $added && [$net getSigType] ni {POWER GROUND}} {
      lappend added $other
    }
  }
}
set neighbours [lsort -unique [concat $neighbours $added]]
set handle [open $out/neighbours.txt w]
puts $handle [join $neighbours \n]
close $handle
puts "a1: $violations violations on rerouted nets, [llength $neighbours] neighbour nets to reroute with them"
