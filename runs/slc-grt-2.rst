slc-grt-2: more of M2 and M3 held back in global routing
========================================================

After slc-route-1, global routing holds back 40% of M2 and 35% of M3, against
25% of M4 and M5, and routes the clock from M4 up. Half of M2 and 40% of M3
were tried first, and that run was stopped after 31 extra passes still short
of no overflow. At 40% and 35% the router needed 35 extra passes, and ended
with no overflow and more of the wiring on M4 and M5::

  M2              164267        104133           63.39%             0 /  0 /  0
  M3              254669        160631           63.07%             0 /  0 /  0
  M4              239388        110008           45.95%             0 /  0 /  0
  M5              221936         71111           32.04%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - figure
     - slc-grt-1 (25% on every layer)
     - slc-grt-2
   * - M2 demand
     - 117,405
     - 104,133
   * - M5 demand
     - 40,754
     - 71,111
   * - overflow
     - 0
     - 0
   * - setup endpoints repaired
     - 174
     - 301
   * - hold buffers added
     -
     - 501 (611 endpoints)
   * - worst setup and hold slack on the routed estimate
     - +19.9 ps, +4.1 ps
     - +12.2 ps, -10.6 ps
   * - utilization
     - 61.6%
     - 62.2%
   * - stage time on 4 threads
     - 231 s
     - 986 s

Repair on the routed estimate is slow here because each round reroutes the
changed nets with the congested layers. Hold repair stopped 10.6 ps short,
which the routed parasitics must confirm.
