source flow/lib/settings.tcl
source flow/lib/open.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
set block $::env(BLOCK)
source flow/$block/setup.tcl
source flow/$block/timing_groups.tcl

load_corners $block 3_place
apply_dont_use

# the tree builder would put the macros on a tree of their own, clocked well ahead of the
# registers, so their clock pins are taken off and hung on register leaves after the tree
set macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks $iterm [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}

source flow/lib/tree.tcl

# pin buffers
# Each clock port drives one buffer beside its pin, so that the port sees the same small load
# whether a weak driver (the partition's own constraints) or the top's tree drives it. A port
# that drove its tree's root 70 um away took 37 ps more at SS from the constraints' driver than
# from the top, and a tree balanced against that delay came out late in flat timing.
set pin_nets {}
foreach name {clk aclk} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    continue
  }
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  set net [$bterm getNet]
  set loads [$net getITerms]
  dict set pin_nets $name [add_buffer clkpin_$name clkpin_${name}_net [lindex $clock_buffers end] $net $loads $x $y]
}
detailed_placement

# Leaf clusters stay narrower than a macro with its keep-outs (10.4 um), since a leaf of 30 um
# reached across a slice's macro and its far registers saw 106 ps of slew at TT.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_max_diameter 10 -sink_clustering_size 16 \
  -buf_list $clock_buffers -apply_ndr $clock_ndr
estimate_parasitics -placement
repair_clock_nets -max_wire_length 60
if {[info exists lift_channel_buffers] && $lift_channel_buffers} {
  lift_channel_buffers
  estimate_parasitics -placement
}

own_leaves $macro_clock_buffer
estimate_parasitics -placement
stitch_by_leaf $scan_chains
buffer_scan_outputs $scan_chains $port_buffer
estimate_parasitics -placement

# each macro gets a clock buffer of its own beside its pins, fed from one level above
# the leaf of the nearest ungated register, so that the macro is clocked with the
# registers around it and no leaf carries its load
proc driver_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  return NULL
}

proc leaf_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set input [driver_input $net]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set roots {}
set registers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  if {![dict exists $roots [$net getName]]} {
    dict set roots [$net getName] [leaf_root $net]
  }
  set root [dict get $roots [$net getName]]
  if {$root ne ""} {
    lappend registers [list $root $net {*}[iterm_center $clock]]
  }
}
set pins_of {}
foreach {iterm root_name} $macro_clocks {
  dict lappend pins_of [[$iterm getInst] getName] $iterm $root_name
}
set index 0
set macro_feeds {}
dict for {macro pins} $pins_of {
  lassign $pins first root_name
  lassign [iterm_center $first] x y
  set best ""
  foreach register $registers {
    lassign $register root net rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$root eq $root_name && ($best eq "" || $distance < $best_distance)} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock: no register of $root_name for $macro"
  }
  set feeds {}
  for {set net $best} {$net ne "NULL" && ![llength [$net getBTerms]]} {set net [[driver_input $net] getNet]} {
    lappend feeds $net
  }
  set loads {}
  foreach {iterm root_name} $pins {
    lappend loads $iterm
  }
  add_buffer clkbuf_macro_$index clknet_macro_$index $macro_clock_buffer [lindex $feeds 1] $loads $x $y
  dict set macro_feeds $macro [list clkbuf_macro_$index [lindex $loads 0] $feeds]
  incr index
}

# port budgets follow the tree, so the constraints are read again with it built
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc flow/$block/func.sdc

if {[info exists branch_tolerance]} {
  foreach clock $balanced_clocks {
    balance_branches $clock $branch_tolerance [lindex $clock_buffers 1]
  }
}

# the macro buffer takes the feed, from the leaf up, that clocks the macro closest to
# 15 ps ahead of the register mean at SS, because the macro inputs need 50 ps of hold
# and their launching registers sit near the mean
dict for {macro feed} $macro_feeds {
  lassign $feed buffer_name load feeds
  set buffer [[ord::get_db_block] findInst $buffer_name]
  set pin [sta::find_pin "$macro/[[$load getMTerm] getName]"]
  set target [expr {[mean_clock_arrival [leaf_root [lindex $feeds 0]] slow] - $macro_clock_lead}]
  set chosen ""
  foreach net [lrange $feeds 0 3] {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set arrival [get_property $pin arrival_max_rise]
    if {$chosen eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
      set chosen $net
      set best_arrival $arrival
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $chosen
  puts [format "clock: %s from %s at %.1f ps, target %.1f ps" $macro [$chosen getName] $best_arrival $target]
}
estimate_parasitics -placement

# clocks whose crossings are timed as synchronous paths: the earlier tree gets buffers of the
# tree's own kind after its pin buffer until the means lie within one buffer, since a chain of
# small delay cells slows down at SS more than the tree it matches
proc mean_latency {clock} {
  return [mean_clock_arrival $clock slow]
}
if {[llength $balanced_clocks] == 2} {
  if {![info exists least_insertion]} {
    set least_insertion 0
  }
  lassign $balanced_clocks first second
  for {set step 0} {$step < 40} {incr step} {
    set gap [expr {[mean_latency $first] - [mean_latency $second]}]
    puts [format "clock: %s minus %s is %.1f ps at SS, %.1f ps at FF" $first $second $gap \
      [expr {[mean_clock_arrival $first fast] - [mean_clock_arrival $second fast]}]]
    set later [expr {max([mean_latency $first], [mean_latency $second])}]
    if {abs($gap) <= $balance_tolerance && $later >= $least_insertion} {
      break
    }
    set early [expr {$gap > 0 ? $second : $first}]
    set net [dict get $pin_nets $early]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    lassign [[[ord::get_db_block] findInst clkpin_$early] getLocation] x y
    add_buffer ${early}_balance_$step ${early}_balance_net_$step [lindex $clock_buffers 1] $net $loads $x $y
    estimate_parasitics -placement
  }
}
detailed_placement
estimate_parasitics -placement

# setup and hold at both corners; hold sees the scan paths with the enable free, which
# covers shift mode, and a false path keeps the enable's own timing out of repair
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 20
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

set reports build/$block/reports
file mkdir $reports
report_clock_skew > $reports/4_cts.skew.txt
report_stages $timing_stages $reports/4_cts.stages.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/4_cts.worst.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/4_cts.hold.txt
write_metrics $reports/4_cts.metrics [design_metrics]

write_db build/$block/4_cts.odb
