slc-place-0: unbuffered scan enable and tie nets
================================================

The first placement of the slice met setup, but the electrical report showed
two nets far over the 320 ps transition limit::

  g_pool[0].u_pool.u_packet_macro.read_word[61]$_DFF_P_/SE  320.00 60265.98 -59945.98 (VIOLATED)
  g_pool[0].u_pool.u_byte_macro.u_macro/wmask_in[0]         320.00   875.14  -555.14 (VIOLATED)

The scan enable reaches all 6,800 SE pins, and repair_design skips it because
case analysis holds ``scan_en`` at 0, so the net is taken as a constant. The
write masks of the four register files are tied high, and synthesis leaves a
single TIEHI cell for all 256 of them.

The placement step now lifts the case analysis on ``scan_en`` and
``test_mode`` around repair_design and sets it again for timing repair, which
builds a 274-buffer enable tree. Global placement is followed by
repair_tie_fanout for TIELO and TIEHI, which gives each load a tie cell of its
own (256 TIEHI cells in the slice).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst transition on an SE pin
     - 60,266 ps
     - within 320 ps
   * - worst transition on a write mask pin
     - 875 ps
     - within 320 ps
   * - transition violations
     - 6,800 and more
     - 0

This run was made on the RTL before the decoder was rewritten for
yosys-slang, which could not read ``$onehot``, with the equivalent expression
in a scratch copy, so its commit is not recorded.
