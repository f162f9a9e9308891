slc-grt-3: partition outlines sized for 56% after the tree
===========================================================

On the first outlines (slc 120.096 x 86.4 um, rec 97.2 x 172.8 um) the
clock tree, hold buffers and repair at global route took the slice from 54.9%
placed to 62.2% and the REC to 60.2% (slc-grt-2, rec-grt-2), against the
specification's 56%. The growth is the tree (about 300 um2 a partition) and
hold buffers on the register-file and SRAM inputs, which need 50 ps of hold
at every corner.

The outlines were grown by the measured growth, so that the global-routed
figure, spares, taps and macros included, lands on 56%: the slice to
126.576 x 91.26 um (core 124.416 x 89.1 um) and the REC to 99.36 x 182.52 um,
twice the slice height as before, so the top keeps its 8 um channels. Pool 1
of the slice moved 3 um east with the wider core. The floorplan check now
holds the placed figure between 48% and 56%.

The stages from the floorplan ran again at commit 863e005 with 6 threads::

  slc  placed 50.1%, after the tree 54.6%, global route 55.5%
  rec  placed 52.2%, global route 55.4%
  Total          1000844        453956           45.36%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - figure
     - slc-grt-2
     - slc-grt-3
     - rec-grt-2
     - rec-grt-3
   * - utilization at global route
     - 62.2%
     - 55.5%
     - 60.2%
     - 55.4%
   * - cell area, um2
     - 5,005.3
     - 4,977.5
     - 4,082.2
     - 4,026.4
   * - worst setup slack at SS, estimate
     - +12.2 ps
     - +15.0 ps
     - +10.2 ps
     - +10.0 ps
   * - worst hold slack, estimate
     - -10.6 ps
     - +3.9 ps
     - +5.1 ps
     - +5.0 ps
   * - overflow
     - 0
     - 0
     - 0
     - 0
   * - global route stage
     - 986 s
     - 248 s
     - not kept
     - 115 s

Stage slacks at global route (slice P3 +15.0 ps, P4 +15.5 ps, P5 +16.9 ps;
REC slice ports +17.7 ps, log +10.0 ps, bank +12.8 ps) are estimates, so the
detailed route follows on these databases. The macro clock buffers of the
slice still clock the register files 51 to 64 ps after their target of 15 ps
ahead of the register mean, which costs hold buffers on their inputs; this
was not changed in this run.
