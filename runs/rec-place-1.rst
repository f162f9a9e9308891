rec-place-1: recovery partition placed at full size
===================================================

The REC was taken from RTL to detailed placement with ``make place-rec`` on 4
threads, under the same conditions as the slice: SS, 5% derates, 30 ps of
setup uncertainty within a clock and 70 ps between ``clk`` and ``aclk``,
ideal clocks and placement parasitics. The snapshot macros carry a 10%
derate on their typical view.

.. image:: img/rec-place-1.png

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - synthesized cells (with the four macros)
     - 19,883
   * - synthesized cell area, plain flops
     - 2,588 um2
   * - after the scan swap (3,743 flops)
     - 2,861 um2
   * - with 15% growth and 2% spares, plus 5,618 um2 of macros
     - 8,974 um2
   * - core at 56%
     - 16,025 um2
   * - die
     - 97.2 x 172.8 um, core 16,218 um2

The height is twice the slice height, so the REC spans both slice rows at the
top. The width is the least multiple of 0.432 um that leaves both bank
channels at least 14 um wide (14.08 um), because shorter rows beside a macro
get no tap. The bank row is flush with the south and side edges.

Results
-------

.. list-table::
   :header-rows: 1

   * - group
     - worst setup slack
     - endpoint
   * - inputs
     - +426.4 ps
     - ``rst_n_q``
   * - slice ports
     - +110.2 ps
     - ``u_slice2.req_data[6]``
   * - host (``aclk``)
     - +382.7 ps
     - ``u_host.axi_rdata[9]``
   * - registers
     - +153.3 ps
     - ``u_registers.read_data[28]``
   * - scrape
     - +109.7 ps
     - ``g_scrape[2].u_scrape.pointer[7]``
   * - rebuild
     - +1.1 ps
     - ``u_rebuild.current_index[0]``
   * - log
     - +96.5 ps
     - ``u_log.g_entry[21].kind[2]``
   * - bank macro pins
     - +708.1 ps
     - ``u_snapshot.g_bank[3].u_bank.u_ram.u_macro/wd_in[80]``
   * - bank
     - +33.0 ps
     - ``u_snapshot.g_bank[2].u_bank.memory_data[122]``

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells (spares and tie cells included)
     - 22,145
   * - cell area
     - 3,345.9 um2
   * - utilization
     - 55.7%
   * - LVT share, SLVT share
     - 9.6%, 0%
   * - spare cells
     - 58 kits, 17 beside the status and read-data registers
   * - scan chains
     - 4,216 flops on ``clk``, 106 on ``aclk``

The two tight groups are select fan-out in the RTL. In the rebuild pick,
``u_rebuild.current_pool[1]`` reaches about 150 mux selects through six
buffers (540 ps) before ``current_index``. In the bank, ``u_bank.stage[3]``
drives about 80 loads through three buffers (310 ps) ahead of the ECC encode
into ``memory_data``. Duplicated select registers would take both off the
buffer trees.

Stage times on 4 threads: synthesis 37 s, floorplan 6 s, grid 18 s, global
placement 88 s, repair and detailed placement 24 s.

What was not checked
--------------------

Hold is not judged before the clock tree. A trial global route (not a flow
stage) finished in 13 s with no overflow, and with its parasitics the worst
setup slack reads -40 ps (TNS -227 ps), so the rebuild and bank paths need
margin before the tree.
