slc-synth-1: first full synthesis and the delta slot count
==========================================================

The slice was synthesised at full size with the project's flow (Yosys with
read_slang, RVT and LVT at SS, flops swapped to SDFHx1 afterwards) at three
values of ``DELTA_SLOTS``. The counts include the four register files.

.. list-table::
   :header-rows: 1

   * - ``DELTA_SLOTS``
     - slc cells
   * - 4
     - 16,699
   * - 8
     - 18,866
   * - 16
     - 23,201

The specification's estimate is about 22,000 cells a slice, and the accepted
range is 4 to 16 slots, so 16 slots come nearest and are the default in
``slc`` and ``rec``. An earlier version of the slice held one rebuild value a
slot (about 1,600 flops a slice at 8 slots). The REC keeps one rebuild write
outstanding a pool, so the slice now holds one value a pool, and the counts
above are for that version.

The recovery partition synthesised to 19,883 cells at 16 slots against its
estimate of 18,000, and the top's own logic to 3,905 placed cells against
9,000 (its registers are fewer than the first cut assumed). After the later
RTL changes for timing and the error log, the synthesised counts are 23,460
(slc), 22,396 (rec) and 3,537 (darter's own cells).

Every count is well under 1.5 times the planned sizes that the limits hold.
