source flow/a1/eco.tcl

# the instance whose output drives a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [plain $net] has no driver"
}

# A flop clocked through a clock gate misses the no-slot events and STATUS writes of the
# cycles in which the gate is closed, so the sticky flop must hang on a leaf that the tree's
# buffers and inverters alone take from the clk port.
proc ungated_clk {flop} {
  set net [pin_net $flop CLK]
  while {[$net getBTerms] eq ""} {
    set driver [driver_of $net]
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return 0
    }
    set net [pin_net $driver A]
  }
  return [expr {[plain $net] eq "clk"}]
}

# hooks kept in A0: the STATUS write strobe, the combined no-slot event and the core reset
set status_write [flop_value {u_registers.status_write$_SDFF_PP0_}]
set noslot_any [flop_value {u_registers.noslot_any$_SDFF_PN0_}]
set core_reset [pin_net [find_inst {u_registers.core_reset_delayed$_DFF_P_}] D]
set overflow [find_inst {u_registers.log_overflow$_SDFF_PN0_}]

# Bits 0 and 1 of the read response are each an AO21 whose AND pair holds the register read
# qualifier, which both share (the read in execution, a register address, and the address bits
# common to the registers whose bit 0 or 1 can be 1, STATUS among them), and the register value
# of the bit; the single term carries the window and latch paths.
set bit0 [driver_of [$block findNet {u_registers.response_value\[0\]}]]
set bit1 [driver_of [$block findNet {u_registers.response_value\[1\]}]]
foreach gate [list $bit0 $bit1] {
  if {![string match AO21* [[$gate getMaster] getName]]} {
    error "[plain $gate] is [[$gate getMaster] getName], not an AO21"
  }
}
set qualifier ""
foreach pin {A1 A2} {
  foreach other {A1 A2} {
    if {[pin_net $bit1 $pin] eq [pin_net $bit0 $other]} {
      set qualifier [pin_net $bit1 $pin]
      set value_pin [expr {$pin eq "A1" ? "A2" : "A1"}]
    }
  }
}
if {$qualifier eq ""} {
  error "[plain $bit0] and [plain $bit1] share no AND input"
}
set value [pin_net $bit1 $value_pin]
puts "a1: register read [plain $qualifier], bit 1 register value [plain $value] at [plain $bit1]/$value_pin"

# The flop and pin that a net carries through buffers alone.
proc buffered_from {net} {
  while 1 {
    set driver [driver_of $net]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set net [pin_net $driver A]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[plain [$iterm getInst]]/[[$iterm getMTerm] getName]"
    }
  }
}

proc expect_buffered {net flop} {
  set from [buffered_from $net]
  if {$from ne "$flop/QN"} {
    error "net [plain $net] carries $from, not $flop/QN"
  }
}

# STATUS is word 2 of the register block: read_address[5:2] = 4'b0010. The address flops launch
# on aclk and read_data is captured on clk at the same edge, where hold carries the crossing's
# uncertainty, so the decode takes the address where the A0 hold repair has already delayed it:
# read_address[3] after its BUFx5, read_address[4] after its hold buffer, and read_address[2] and
# [5] at the A0 NAND2 that joins them behind their hold buffers (a2 | a5).
set flop(2) {u_host.read_address[2]$_DFF_P_}
set flop(3) {u_host.read_address[3]$_DFF_P_}
set flop(4) {u_host.read_address[4]$_DFF_P_}
set flop(5) {u_host.read_address[5]$_DFF_P_}
# The synthesis netlist that the synth step maps has no placement or hold buffers, so it takes the
# flops' own outputs there.
proc address_tap {buffer flop} {
  if {$::step eq "synth"} {
    return [pin_net [find_inst $flop] QN]
  }
  set net [pin_net [find_inst $buffer] Y]
  expect_buffered $net $flop
  return $net
}
set address_3_n [address_tap place1796 $flop(3)]
set address_4_n [address_tap hold10496 $flop(4)]
set join_25 [find_inst _28324_]
if {![string match NAND2* [[$join_25 getMaster] getName]]} {
  error "[plain $join_25] is [[$join_25 getMaster] getName], not a NAND2"
}
expect_buffered [pin_net $join_25 A] $flop(2)
expect_buffered [pin_net $join_25 B] $flop(5)
set address_25 [pin_net $join_25 Y]

# sticky noslot_seen on a spare flop beside the status register: set by the no-slot event,
# kept until a STATUS write, cleared by the core reset
set seen [take_spare SDFHx1 $overflow ungated_clk]
puts "a1: [plain $seen] clocked from [plain [pin_net $seen CLK]], ungated to clk"
set seen_n [pin_net $seen QN]
set kept [spare_gate NOR2x1 $seen a1_noslot_seen_kept [list A $seen_n B $status_write]]
set next_n [spare_gate NOR2x1 $seen a1_noslot_seen_next_n [list A $noslot_any B [pin_net $kept Y]]]
set next [spare_gate NOR2x1 $seen a1_noslot_seen_next [list A $core_reset B [pin_net $next_n Y]]]
move_pin $seen D [pin_net $next Y]

# STATUS bit 1 joins the register value of the bit 1 response gate, which the register read
# qualifies there. Bits 3 and 4 (a3 & ~a4) pass two inverters more, for hold.
set address_4 [spare_gate INVx2 $bit1 a1_status_address_4 [list A $address_4_n]]
set address_34 [spare_gate NOR2x1 $bit1 a1_status_address_34 [list A $address_3_n B [pin_net $address_4 Y]]]
set address_34_n [spare_gate INVx2 $bit1 a1_status_address_34_n [list A [pin_net $address_34 Y]]]
set address_34_late [spare_gate INVx2 $bit1 a1_status_address_34_late [list A [pin_net $address_34_n Y]]]
set seen_low [spare_gate NOR2x1 $bit1 a1_noslot_seen_address_25 [list A $address_25 B $seen_n]]
set joined [spare_gate AO22x1 $bit1 a1_read_data1_value [list A1 [pin_net $address_34_late Y] A2 [pin_net $seen_low Y] B1 $value B2 $value]]
move_pin $bit1 $value_pin [pin_net $joined Y]

finish
