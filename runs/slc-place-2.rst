slc-place-2: wider pin channels in the slice
============================================

A trial global route of slc-place-1 (M2 to M5, 25% of every layer held back)
left an overflow of 42 and took 3.3 minutes. Every congested cell lay at the
south mouth of pool 1's pin channel (x 60 to 80 um, y 50 to 53 um), where the
nets of both register files and their read registers leave a 15.12 um channel
that is closed on the north by the die edge::

  M3   305586   171637   56.17%   0 /  2 / 18
  M5   221999    34248   15.43%   0 /  2 / 19
  Total                           2 /  5 / 42

With the routed parasitics the worst setup slack read -101 ps, on P3 paths
from the read registers (``u_packet_macro.read_word[44]`` drove 25 fF with a
413 ps transition) into ``p4_base_packet``.

The pin channels were widened to 19.98 um, which the 27 um of rows east of
pool 1 could give up, and the outline stays 120.096 x 86.4 um. Placement
timing moved little, and the trial route has no overflow.

.. image:: img/slc-place-2.png

.. list-table::
   :header-rows: 1

   * - figure
     - 15.12 um channel
     - 19.98 um channel
   * - placed worst setup slack (P3)
     - +102.7 ps
     - +75.2 ps
   * - trial route overflow
     - 42
     - 0
   * - trial route time
     - 3.3 min
     - 24 s
   * - worst setup slack on routed parasitics
     - -101.1 ps (P3, 230 endpoints failing)
     - -43.1 ps (P5, 1 endpoint)
   * - TNS on routed parasitics
     - -12,995 ps
     - -43 ps
   * - utilization
     - 55.0%
     - 54.9%

By stage on routed parasitics: inputs +351.9, P1 +132.5, P2 +243.8, P3 +24.7,
P4 +135.9, P5 -43.1, return +209.5 ps. The one P5 failure runs from
``u_request.inject_flips[2]`` in the slice control through the flip-mask
decode and the encoder XOR into ``g_pool[1].u_pool.u_packet_macro.u_macro``
``wdata_in[63]``, 963 ps against 920. The P4 spare clusters lie within 11 um of
the centre of each pool's P4 registers.

The trial route is not a flow stage, and repair on routed parasitics is left
for the clock tree and routing steps.
