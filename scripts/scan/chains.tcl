source flow/lib/settings.tcl
source flow/lib/scan.tcl

set top $::env(SCAN_TOP)
set report $::env(SCAN_REPORT)
set faults 0

proc fault {message} {
  global top faults
  puts "FAULT $top: $message"
  incr faults
}

# cells and macros by their LEF, the levels by their netlists, linked flat
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef [macro_lef $macro]
}
foreach netlist $::env(SCAN_NETLISTS) {
  read_verilog $netlist
}
link_design $top
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# walk back from the scan output to the scan input; buffers pass the bit and
# inverters and scan flops invert it
proc trace_chain {index} {
  global block
  set flops {}
  set seen {}
  set inverters 0
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set net [$bterm getNet]
  while {1} {
    if {$net eq "NULL"} {
      fault "chain $index is open after [llength $flops] flops"
      return ""
    }
    set port [net_input_port $net]
    if {$port ne ""} {
      if {$port ne "scan_in\[$index\]"} {
        fault "chain $index starts at $port"
        return ""
      }
      break
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      fault "chain $index: net [$net getName] has no driver"
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[dict exists $seen $inst]} {
        fault "chain $index loops at [$inst getName]"
        return ""
      }
      dict set seen $inst 1
      lappend flops [$inst getName]
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      incr inverters
      set net [[$inst findITerm A] getNet]
    } else {
      fault "chain $index passes through $master [$inst getName]"
      return ""
    }
  }
  return [list [lreverse $flops] $inverters]
}

# chains
set indices {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend indices $index
  }
}
set indices [lsort -integer $indices]
if {![llength $indices]} {
  fault "no scan_out port"
}

set on_chain {}
set table {}
foreach index $indices {
  set traced [trace_chain $index]
  if {$traced eq ""} {
    continue
  }
  lassign $traced flops inverters
  set clocks {}
  foreach name $flops {
    dict set on_chain $name $index
    set clock [clock_root [[$block findInst $name] findITerm CLK]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
  }
  if {[llength $clocks] != 1} {
    fault "chain $index mixes clocks $clocks"
  }
  set length [llength $flops]
  set inverted [expr {($length + $inverters) % 2}]
  lappend table [list $index $length $inverted]
  puts [format "chain %d on %s: %d flops, %d inverters, %s" $index [join $clocks ,] $length $inverters \
    [expr {$inverted ? "inverting" : "not inverting"}]]
}

# every register must sit on a chain
set registers 0
set off_chain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF|DHL|DLL)} $master]} {
    continue
  }
  incr registers
  if {![string match SDFH* $master]} {
    fault "[$inst getName] is a $master, not a scan flop"
  } elseif {![dict exists $on_chain [$inst getName]]} {
    lappend off_chain [$inst getName]
  }
}
if {[llength $off_chain]} {
  fault "[llength $off_chain] scan flops on no chain, first [lindex $off_chain 0]"
}
puts "registers: $registers, on chains: [dict size $on_chain]"

set handle [open $report w]
foreach row $table {
  puts $handle $row
}
close $handle

if {$faults} {
  exit 1
}
