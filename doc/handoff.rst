Darter-STC hand-off
===================

Both revisions of the block are handed over in one folder,
``build/handoff``, which ``make handoff`` builds. Revision A0 comes from the
A0 flow in ``build/<level>`` and revision A1 from the ECO in
``build/a1/<level>``. The make variable ``A1_BASE`` names the folder of the A0
databases that A1 is made from (``build`` unless it is set), and the A0 files
of the hand-off are taken from the same folder. ``MANIFEST`` holds the SHA-1
of every file.

The A1 partitions have the outline, pins and LEF abstract of A0, and differ
only in metal and vias from M1 up. The top database is the same in both
revisions, and its A1 GDS holds the A1 partition layouts.

Files
-----

In the table, REV stands for ``a0`` and ``a1``, LEVEL for ``slc``, ``rec``
and ``darter``, and CORNER for ``ss``, ``tt`` and ``ff``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - make target, A0
     - make target, A1
     - covered by
   * - REV/gds/slc.gds, REV/gds/rec.gds
     - partition layouts
     - ``gds-slc``, ``gds-rec``
     - ``a1-slc``, ``a1-rec``
     - sign-off of ``slc`` and ``rec`` (drc, lvs), of ``slc-a1`` and
       ``rec-a1``, and ``a1-base-layers``
   * - REV/gds/darter.gds
     - the top merged with the partition layouts
     - ``gds-darter``
     - ``a1-darter``
     - sign-off of ``darter`` and ``darter-a1`` (drc, lvs), and
       ``a1-base-layers``
   * - REV/netlist/LEVEL.v
     - final netlist without filler and tap cells. The top's netlist holds
       ``slc`` and ``rec`` as cells and is the same in both revisions
     - ``final-slc``, ``final-rec``, ``final-darter``
     - ``a1-slc``, ``a1-rec``, ``a1-darter``
     - sign-off rtl, equiv and gatesim, and ``a1-gates``
   * - REV/lef/LEVEL.lef
     - abstract with outline, pins and obstructions
     - ``abstract-slc``, ``abstract-rec``, ``abstract-darter``
     - ``a1-slc-views``, ``a1-rec-views``, ``a1-darter-views``
     - sign-off of ``darter`` and ``darter-a1`` (macros) for the
       partitions. No check here reads ``darter.lef``
   * - REV/lib/LEVEL_CORNER.lib
     - timing view of mode ``func`` at SS (0.63 V, 100 C), TT (0.7 V,
       25 C) and FF (0.77 V, 0 C)
     - ``abstract-slc``, ``abstract-rec``, ``abstract-darter``
     - ``a1-slc-views``, ``a1-rec-views``, ``a1-darter-views``
     - sign-off of ``darter`` and ``darter-a1`` (timing, corners) for the
       partitions. The top's step fails on a view without the clock
       insertion delays
   * - REV/spef/LEVEL_CORNER.spef
     - parasitics extracted from the final database
     - ``abstract-slc``, ``abstract-rec``, and ``report-darter`` (SS, FF)
       with ``abstract-darter`` (TT)
     - ``a1-slc-views``, ``a1-rec-views``, ``a1-darter`` (SS, FF) with
       ``a1-darter-views`` (TT)
     - sign-off parasitics of each level
   * - REV/sdc/LEVEL.func.sdc, LEVEL.shift.sdc
     - constraints of the ``func`` and ``shift`` modes as the final report
       reads them, which read alone
     - ``report-slc``, ``report-rec``, ``report-darter``
     - ``a1-slc-views``, ``a1-rec-views``, ``a1-darter``
     - ``handoff-sdc``, and sign-off sdc, constrained and exceptions on the
       constraints of ``flow/LEVEL``
   * - REV/spares/LEVEL.csv
     - spare-cell map (instance, master, place, clock net, chain). The A1 map
       marks the spares that each change uses and the nets they drive
     - ``a1-spare-map``
     - ``a1-spare-map``
     - ``target-spares`` and ``a1-spare-map``
   * - a1/eco/
     - the RTL, testbench and model patches of A1 and the ECO scripts of
       flow/a1
     - ``handoff``
     - ``handoff``
     - sign-off rtl and equiv of ``slc-a1`` and ``rec-a1``, the A1 bench,
       ``a1-bench-slots-bad``

The views of the A1 top are written from its A0 database with the A1
partitions' views, so they differ from A0 only through the partitions.

Top views
---------

The Liberty views of ``darter`` are written from the final top database with
the partitions' views of the same corner, one corner in each session,
because with several corners loaded the fast view takes the slow delays.
They are written from the ``func`` constraints without their driving cell,
which ``write_timing_model`` would otherwise count into every arc and into
the insertion delays. The scan ports are false paths in ``func``, so the
views carry no arcs for them, and their budgets are those of the shift SDC.

Each view gives ``clk`` and ``aclk`` a ``min_clock_tree_path`` and a
``max_clock_tree_path`` arc, which are the insertion delays from each pin to
the top's registers and partition clock pins. The chip checks the skew
between the two pins from these ("Darter-STC integration notes", section
"Clocks"). The abstract step prints them to its log and fails when either
arc is missing on either clock.

The LEF abstract is written at SS with every occupied layer obstructed over
the whole outline, as the partitions' abstracts are.

Constraints
-----------

Each hand-off SDC is written by ``write_sdc`` at the end of the final report
of its level and mode, on the final database with parasitics extracted and
clocks propagated. It sources nothing and needs only the netlist and the
Liberty. Every port budget is a number against the clock pin of one
register (``-reference_pin``), the register nearest the mean clock arrival
at every corner, as sign-off counts the budget. Times are in ps and
capacitance in fF, the units of the ASAP7 Liberty, which must be read first.

``make handoff`` ends with ``make handoff-sdc``, which reads every SDC of
both revisions with ``sta`` on its level's netlist and the ASAP7 Liberty at
SS, with the partitions' views for ``darter``. Any error or warning while a
file is read fails the check, and so does a ``source`` in it.
``make handoff-sdc-bad`` runs the same reading on the slice's ``func`` SDC
with the sign-off helper sourced again (``tests/cases/sdc_sources_helper.sed``)
and passes only if the check fails.

Estimates
---------

The register files and the snapshot RAM have a typical view only, used at
every corner. Every timing and power figure of a path or a view that includes
a macro pin therefore rests on that typical model and is an estimate, in both
revisions: the Liberty views at SS and FF of ``slc`` and ``rec`` and the
views of ``darter`` built on them, the macro read and write paths in them, and the IR drop, whose macro powers (2 mW per
128x64 and 4 mW per 256x128) are estimates too. The macros have no layout, so
their GDS cells are empty and their inside is not in the base-layer
comparison.
