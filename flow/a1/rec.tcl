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
# common to the registers whose bit 0 or 1 can be 1, STATUS among them), and whose single term
# carries the window and latch paths.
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
    }
  }
}
if {$qualifier eq ""} {
  error "[plain $bit0] and [plain $bit1] share no AND input"
}
set single [pin_net $bit1 B]

# STATUS is word 2 of the register block: read_address[5:2] = 4'b0010, decoded from the
# address flops' inverted outputs
foreach k {2 3 4 5} {
  set address_n($k) [pin_net [find_inst "u_host.read_address\[$k\]\$_DFF_P_"] QN]
}
puts "a1: register read [plain $qualifier], bit 1 single term [plain $single] at [plain $bit1]/B"

# sticky noslot_seen on a spare flop beside the status register: set by the no-slot event,
# kept until a STATUS write, cleared by the core reset
set seen [take_spare SDFHx1 $overflow ungated_clk]
puts "a1: [plain $seen] clocked from [plain [pin_net $seen CLK]], ungated to clk"
set seen_n [pin_net $seen QN]
set kept [spare_gate NOR2x1 $seen a1_noslot_seen_kept [list A $seen_n B $status_write]]
set next_n [spare_gate NOR2x1 $seen a1_noslot_seen_next_n [list A $noslot_any B [pin_net $kept Y]]]
set next [spare_gate NOR2x1 $seen a1_noslot_seen_next [list A $core_reset B [pin_net $next_n Y]]]
move_pin $seen D [pin_net $next Y]

# STATUS bit 1 joins the single term of the bit 1 response gate, qualified by the register
# read and the STATUS address. The register terms of bit 1 arrive last from the AXI address, so
# they are left alone.
set address_high [spare_gate NOR2x1 $bit1 a1_status_address_high [list A [pin_net [spare_gate NAND2x1 $bit1 a1_status_address_54 [list A $address_n(5) B $address_n(4)]] Y] B $address_n(3)]]
set address_2 [spare_gate INVx2 $bit1 a1_status_address_2 [list A $address_n(2)]]
set seen_low [spare_gate NOR2x1 $bit1 a1_noslot_seen_address_low [list A [pin_net $address_2 Y] B $seen_n]]
set read [spare_gate AO22x1 $bit1 a1_noslot_seen_read [list A1 [pin_net $address_high Y] A2 [pin_net $seen_low Y]]]
set joined [spare_gate AO22x1 $bit1 a1_read_data1_single [list A1 $qualifier A2 [pin_net $read Y] B1 $single B2 $single]]
move_pin $bit1 B [pin_net $joined Y]

finish
