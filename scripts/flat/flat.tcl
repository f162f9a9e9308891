source flow/lib/settings.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set summary $::env(FLAT_SUMMARY)
set development [expr {[info exists ::env(FLAT_DEV)] && $::env(FLAT_DEV) eq "1"}]
set given [expr {[info exists ::env(FLAT_NETLISTS)] && $::env(FLAT_NETLISTS) ne ""}]
set copies {u_slc0 slc u_slc1 slc u_slc2 slc u_slc3 slc u_rec rec}
set lines {}

proc stop {message} {
  global summary lines
  lappend lines "FAULT $message"
  set handle [open $summary w]
  puts $handle [join $lines \n]
  close $handle
  puts "FAULT $message"
  exit 1
}

proc need {path what} {
  if {$path eq "" || ![file readable $path]} {
    stop "$what [expr {$path eq "" ? "is not given" : "$path is missing"}]"
  }
  return $path
}

# Liberty, cells first since the first read sets the units
# sta lets a clock gate whose SE or ENA is held at 1 pass only the falling edge, because the true
# condition of its falling arc turns off the plain arc. The sequential cells are read from copies
# without that condition, as sign-off reads them, so that shift mode clocks the gated registers.
set opened [file rootname $summary].liberty
file mkdir $opened
foreach lib [cell_libs $corner] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
      stop "no clock gate arc found in $lib"
    }
    set lib $opened/[file tail $lib]
    set handle [open $lib w]
    puts -nonewline $handle $text
    close $handle
  }
  read_liberty $lib
}
foreach macro $macro_masters {
  read_liberty [macro_lib $macro]
}

# netlists, linked through the partitions
foreach level {darter slc rec} {
  set netlist [need $::env(FLAT_NETLIST_$level) "netlist of $level"]
  lappend lines "netlist $level $netlist"
  read_verilog $netlist
}
sta::redirect_string_begin
set linked [link_design darter]
set messages [sta::redirect_string_end]
if {!$linked} {
  stop "the hierarchy did not link: $messages"
}

# only cells without pins (taps, fill) may stay black boxes
set missing {}
foreach {-> module} [regexp -all -inline {module (\S+) not found} $messages] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $module] && $module ni $missing} {
    lappend missing $module
  }
}
if {[llength $missing]} {
  stop "no model for [join $missing {, }]"
}
foreach {inst level} $copies {
  if {[get_cells -quiet $inst] eq "" || [get_property [get_cells $inst] ref_name] ne $level} {
    stop "$inst is not a copy of $level"
  }
}

# parasitics of each copy on its own path, then the top's
if {$given} {
  lappend lines "note: netlists from $::env(FLAT_NETLISTS), no parasitics read"
} elseif {$development && $::env(FLAT_SPEF_darter) eq ""} {
  lappend lines "note: development run, no parasitics read"
} else {
  foreach {inst level} $copies {
    set spef [need $::env(FLAT_SPEF_$level) "parasitics of $level"]
    if {[catch {read_spef -path $inst $spef} error]} {
      stop "read_spef of $spef on $inst: $error"
    }
    lappend lines "spef $inst $spef"
  }
  set spef [need $::env(FLAT_SPEF_darter) "parasitics of darter"]
  if {[catch {read_spef $spef} error]} {
    stop "read_spef of $spef: $error"
  }
  lappend lines "spef darter $spef"

  # sta keys a net across a partition pin on the top's net, whose file holds the top's wire alone,
  # so the stitched file gives those nets the wire on both sides of the pin
  set spef [need $::env(FLAT_SPEF_boundary) "parasitics of the boundary nets"]
  if {[catch {read_spef $spef} error]} {
    stop "read_spef of $spef: $error"
  }
  lappend lines "spef boundary $spef"

  # every net with a load must carry parasitics, or a copy's file missed its path; drivers
  # of nets without loads (spare cells, unused outputs) have none in any file
  set report [file rootname $summary].annotation.txt
  report_parasitic_annotation -report_unannotated > $report
  set handle [open $report]
  set annotation [read $handle]
  close $handle
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    stop "no annotation summary in $report"
  }
  set listed {}
  foreach line [split $annotation \n] {
    if {[string match "Found * partially *" $line]} {
      break
    }
    if {[regexp {^ (\S+)$} $line -> name]} {
      lappend listed $name
    }
  }
  if {[llength $listed] != $unannotated} {
    stop "$unannotated unannotated drivers, [llength $listed] read from $report"
  }
  set unread {}
  foreach name $listed {
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$pin eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
      lappend unread $name
    }
  }
  if {[llength $unread]} {
    stop "[llength $unread] loaded nets have no parasitics, first [lindex $unread 0]"
  }
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    stop "no count of partially annotated drivers in $report"
  }
  if {$partial} {
    regexp {partially unannotated drivers\.\s+(\S+)} $annotation -> first
    stop "$partial drivers reach only part of their loads through parasitics, first $first"
  }
  lappend lines "parasitics on every loaded net, [expr {$unannotated}] drivers without loads, none partially annotated"
}

# constraints of the mode, after the parasitics as sign-off reads them; a development
# run on placed netlists has no clock tree yet, so its clocks stay ideal
if {!$development} {
  set ::clock_tree_built 1
}
set sdc [expr {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne "" ? $::env(FLAT_SDC) : "flow/darter/$mode.sdc"}]
read_sdc [need $sdc "constraints of $mode"]
lappend lines "sdc $sdc"
set failed {}

# a pin that check_setup lists fails the session unless sta still times a path through it, as
# set_max_delay alone does from the reset ports, or it is an endpoint that only input ports with
# their delays reach, which the constraints' false paths leave untimed
set delayed [all_inputs -no_clocks]
sta::redirect_string_begin
check_setup -verbose -no_input_delay
foreach line [lrange [split [string trim [sta::redirect_string_end]] \n] 1 end] {
  set delayed [lsearch -all -inline -not -exact $delayed [get_ports [string trim $line]]]
}
foreach kind {-unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks} {
  sta::redirect_string_begin
  check_setup -verbose $kind
  set listed [sta::redirect_string_end]
  set untimed {}
  foreach line [lrange [split [string trim $listed] \n] 1 end] {
    set name [string trim $line]
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    if {$object ne "" && ![string match -nocase *inf [get_property $object slack_max]]} {
      continue
    }
    if {$object ne "" && $kind eq "-unconstrained_endpoints"} {
      set starts [get_fanin -to $object -startpoints_only -flat]
      set from_delayed [lmap start $starts {expr {[get_ports -quiet [get_full_name $start]] in $delayed}}]
      if {[llength $starts] && 0 ni $from_delayed} {
        continue
      }
    }
    lappend untimed $name
  }
  if {[llength $untimed]} {
    lappend failed "$mode $corner: check_setup $kind lists [llength $untimed] untimed, first [lindex $untimed 0]"
  }
}
if {![llength $failed]} {
  lappend lines "$mode $corner: check_setup lists no untimed pin"
}

# sta 3.1 lists neither the clock pin nor the data pins of a register that its clock reaches on
# the falling edge only, as behind a clock gate held open; every register here is rising-edge
set registers [all_registers -clock_pins]
set unclocked {}
foreach pin $registers {
  if {[string match -nocase *inf [get_property $pin arrival_max_rise]]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  lappend failed "$mode $corner: [llength $unclocked] of [llength $registers] register clock pins see no rising edge, first [lindex $unclocked 0]"
} else {
  lappend lines "$mode $corner: a rising edge at all [llength $registers] register clock pins"
}

# setup and hold at both corners, since the specification asks for hold at SS as well as FF
foreach check {max min} {
  set kind [dict get {max setup min hold} $check]
  set worst [sta::worst_slack_cmd $check]
  if {$worst > 1.0} {
    stop "no constrained $kind path in $mode at $corner"
  }
  set worst [sta::time_sta_ui $worst]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]
  lappend lines [format "%s %s %s wns_ps %.1f tns_ps %.1f" $mode $corner $kind [expr {min(0.0, $worst)}] $total]
  lappend lines [format "%s %s %s worst_slack_ps %.1f" $mode $corner $kind $worst]
  report_checks -path_delay $check -group_path_count 3 -format full_clock_expanded -digits 1 \
    > [file rootname $summary].$kind.paths.txt
  # the constraints carry the specification's uncertainties, so any negative slack fails
  if {$worst < 0} {
    lappend failed [format "%s %s %s slack %.1f ps" $mode $corner $kind $worst]
  }
}
puts [join $lines \n]
foreach message [lrange $failed 0 end-1] {
  lappend lines "FAULT $message"
  puts "FAULT $message"
}
if {[llength $failed]} {
  stop [lindex $failed end]
}
set handle [open $summary w]
puts $handle [join $lines \n]
close $handle
