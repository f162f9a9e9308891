source flow/lib/settings.tcl
source flow/lib/open.tcl
source flow/lib/reroute.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set base $::env(A1_BASE)/$block_name
set out $::env(A1_OUT)
set step $::env(A1_STEP)
file mkdir $out

# The synth step applies the same mapping to the A0 synthesis netlist, which has no spares,
# so each spare that the layout took is made there under its own name. That netlist is
# what the A1 layout is proved against register by register.
if {$step eq "synth"} {
  read_physical
  read_timing SS
  read_verilog $base/1_synth.v
  link_design $top
  set handle [open $out/spares_used.txt]
  set taken [split [string trim [read $handle]] \n]
  close $handle
} else {
  read_db $base/final.odb
}

# The full step keeps the A0 global route of every net whose pins the spares do not change. A fresh
# global route of the REC lengthened nets enough to cost 105 ps of setup at SS and put 42 pins over
# the slew limit, and A1 may add no buffer.
if {$step eq "full"} {
  read_timing SS
  set_layers
  set_global_routing_layer_adjustment M2 0.4
  set_global_routing_layer_adjustment M3 0.35
  set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
  global_route -start_incremental
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set touched {}
set used {}

# instances by their netlist name, brackets unescaped
proc find_inst {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "no instance $name in $::base/final.odb"
  }
  return $inst
}

proc plain {object} {
  return [string map {\\ {}} [$object getName]]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[plain $inst]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

proc distance {inst other} {
  lassign [centre $inst] x y
  lassign [centre $other] u v
  return [expr {abs($x - $u) + abs($y - $v)}]
}

# loads of a net, without the scan input of the next flop on the chain
proc data_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
    lappend loads $iterm
  }
  return $loads
}

# the true value of a flop that has only QN, from an inverter that synthesis put on it
proc flop_value {name} {
  set flop [find_inst $name]
  foreach iterm [data_loads [pin_net $flop QN]] {
    set inst [$iterm getInst]
    if {[string match INV* [[$inst getMaster] getName]]} {
      return [pin_net $inst Y]
    }
  }
  error "$name has no inverter on QN"
}

# A spare is free while its output drives no net. The nearest free one of a kind is taken,
# measured along x and y from the cells it will drive, among those that accept names.
proc take_spare {kind near {accept ""}} {
  if {$::step eq "synth"} {
    return [make_spare $kind]
  }
  set best ""
  foreach inst [$::block getInsts] {
    set name [plain $inst]
    if {![string match spare_*_${kind}_* $name] || $name in $::used} continue
    if {$accept ne "" && ![{*}$accept $inst]} continue
    set output [$inst findITerm [expr {$kind eq "SDFHx1" ? "D" : "Y"}]]
    if {$kind eq "SDFHx1"} {
      if {[string map {\\ {}} [[$output getNet] getName]] ne [regsub {_SDFHx1_\d+$} $name {_low}]} continue
    } elseif {[$output getNet] ne "NULL"} {
      continue
    }
    set length [distance $inst $near]
    if {$best eq "" || $length < $best_length} {
      set best $inst
      set best_length $length
    }
  }
  if {$best eq ""} {
    error "no free spare $kind"
  }
  lappend ::used [plain $best]
  puts [format "a1: %s for %s, %.1f um from %s" [plain $best] $kind $best_length [plain $near]]
  return $best
}

proc make_spare {kind} {
  set ::taken [lassign $::taken name]
  if {![regexp "^(spare_.*)_${kind}_\\d+\$" $name -> kit]} {
    error "the layout took $name where the mapping asks for $kind"
  }
  set low [$::block findNet ${kit}_low]
  if {$low eq "NULL"} {
    set low [odb::dbNet_create $::block ${kit}_low]
    set tie [odb::dbInst_create $::block [[ord::get_db] findMaster [lindex $::tie_lo 0]] ${kit}_tie]
    [$tie findITerm [lindex $::tie_lo 1]] connect $low
  }
  set master [expr {$kind eq "SDFHx1" ? $::plain_flop : "${kind}_ASAP7_75t_R"}]
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  if {$kind eq "SDFHx1"} {
    [$inst findITerm QN] connect [odb::dbNet_create $::block ${name}_qn]
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      $iterm connect [$::block findNet clk]
    } else {
      $iterm connect $low
    }
  }
  lappend ::used $name
  return $inst
}

# Pin moves are kept so that only those nets lose their wires. A spare is marked do not touch
# against repair, which also bars a new connection, so the mark is lifted for the move.
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::touched $old
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
  lappend ::touched $net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

# a spare gate with its inputs on the given nets and its output on a new net
proc spare_gate {kind near output inputs} {
  set gate [take_spare $kind $near]
  set net [new_net $output]
  move_pin $gate Y $net
  foreach {pin input} $inputs {
    move_pin $gate $pin $input
  }
  return $gate
}

# Nets that the check after a round found too close to a rerouted net are routed again with it.
proc add_neighbours {} {
  if {![file exists $::out/neighbours.txt]} return
  set handle [open $::out/neighbours.txt]
  foreach name [split [string trim [read $handle]] \n] {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL"} {
      error "neighbour net $name is not in the design"
    }
    lappend ::touched $net
  }
  close $handle
}

# The touched nets lose their wires, and the design goes to the routing session as DEF with
# the list of those nets, which alone are routed there.
proc write_patched {} {
  global out
  add_neighbours
  set names {}
  foreach net [lsort -unique $::touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend names [plain $net]
  }
  write_def $out/patched.def
  set handle [open $out/touched.txt w]
  puts $handle [join [lsort $names] \n]
  close $handle
  set handle [open $out/spares_used.txt w]
  puts $handle [join $::used \n]
  close $handle
  puts "a1: [llength $names] nets to route: [join [lsort $names] {, }]"
}

proc write_a1 {} {
  global out block_name
  add_neighbours
  foreach net [lsort -unique $::touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  import_wiring $out/wiring.txt
  write_db $out/final.odb
  write_def $out/final.def
  write_netlist
}

proc write_netlist {} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::out/$::block_name.v
}

# Every signal wire is taken off and the block is routed again in full on the A1 connections, with
# the cells where A0 placed them, so that the router applies every spacing rule between all nets.
proc write_full {} {
  global out block_name
  global_route -end_incremental -congestion_report_file $out/full_route.congestion.rpt
  set taken 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  puts "a1: wires of $taken nets taken off"
  detailed_route -output_drc $out/full_route.drc.rpt -verbose 1
  set handle [open $out/full_route.drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  puts "a1: $violations violations on rerouted nets after the full route"
  write_db $out/final.odb
  write_def $out/final.def
  write_netlist
}

proc finish {} {
  switch $::step {
    patch { write_patched }
    final { write_a1 }
    full { write_full }
    synth { write_verilog $::out/1_synth_mapped.v }
  }
}
