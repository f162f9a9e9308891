rec-a1-hooks-1: A1 hooks in the A0 netlist
==========================================

The A1 status bit needs a write strobe of ``STATUS`` and one event for every
no-slot report, both on ``clk``, beside the status register, so that spare
cells can build the sticky bit with a metal change alone. In A0 the strobe
clears the sticky ``log_overflow`` bit and the event counts no-slot reports,
so synthesis keeps both as registers.

The REC netlist synthesised from the RTL of commit 8250731 (the last RTL
change) holds them::

  DFFHQNx1_ASAP7_75t_R \u_registers.noslot_any$_SDFF_PN0_  (
  DFFHQNx1_ASAP7_75t_R \u_registers.status_write$_SDFF_PP0_  (

Both become SDFHx1 scan flops at the swap. ``STATUS`` bit 1 reads zero in A0.
The spare cells beside the status register and the A1 change itself are not
built yet, so the base-layer comparison of DR-9 is still open.
