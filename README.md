# Darter-STC

Darter-STC is the statistics counter and error-recovery block of a switch
ASIC, one per packet pipeline. It counts bytes and packets in 1,024 counters
fed by eight event lanes at 1.0 GHz, protects every count with SEC-DED,
and rebuilds a counter whose memory word has an uncorrectable error from the
host's last snapshot plus the updates captured since. It is built in ASAP7 as
a top level (`darter`) with a slice partition (`slc`, placed four times, two
counter pools and four 128x64 register files each) and a recovery partition
(`rec`, placed once, with four 256x128 snapshot SRAMs, the scrape and rebuild
engines, the error log and the AXI4-Lite slave).

![darter placed with its partitions](runs/img/darter-place-2.png)

## Status

This is milestone A0 in progress. Every level is synthesised at full size and
placed on its designed floorplan at 1.0 GHz, the top is globally routed, and
both partitions have clock trees and global routes. No level is routed in
detail or signed off yet, so nothing here is SIGNOFF PASS. Each figure names
the run that made it; runs/runs.csv gives the commit of each run, and the
testbench figures are from commit a846d2a.

| target (the specification's) | slc | rec | darter | run |
|---|---|---|---|---|
| core clock 1.0 GHz: setup at SS, 5% OCV, 30 ps uncertainty | WNS 0 ps placed, 0 ps after the tree | WNS 0 ps placed, 0 ps after the tree | WNS 0 ps placed, worst +212 ps | slc-place-2, rec-place-1, slc-grt-1, rec-grt-1, darter-place-2 |
| AXI clock 500 MHz | | met at placement | worst +555 ps placed | rec-place-1, darter-place-2 |
| hold at FF, 10 ps uncertainty | +4 ps after the tree (global route parasitics) | +5 ps after the tree | +5.8 ps placed, ideal clocks | slc-grt-1, rec-grt-1, darter-place-2 |
| utilization 56% with spares | 54.9% placed, 60.6% after the tree | 55.7% placed, 60.1% after the tree | | slc-place-2, rec-place-1, slc-cts-1, rec-cts-1 |
| top outline 2:1, channels at most 10 um | | | 361.8 x 180.9 um, channels 8.0 to 8.1 um | darter-place-2 |
| SLVT at most 25% of cells | 0% | 0% | 0% | slc-place-2, rec-place-1, darter-place-2 |
| update rate 15/16 per pool, at least 937,500 ppm | | | 937,500 ppm | bench, +test=workload |
| global route overflow | 0 | 0 | 0 | slc-grt-1, rec-grt-1, darter-groute-2 |
| static IR drop 2% per rail (1.6% top, 0.4% a partition) | not run | not run | not run | |
| cells (estimates 22,000, 18,000, 9,000) | 23,201 synthesised | 19,883 synthesised | 3,905 own cells placed | slc-synth-1, darter-place-2 |

Testbench: all twelve runs pass at every level, with 98.3% of lines and 97.5%
of branches covered. Mutants caught, over all modules (bar 26 of 30): 26 in
the top's draw, 27 in the slice's and 26 in the REC's, with 19, 19 and 18 of
20 in control logic (bar 14), at commit a846d2a.

## What is closed and what is open

Closed in this milestone:

- "Darter-STC design specification", "Darter-STC interface", the "Design
  review" table, the integration notes, and the protocol models with their
  findings (`make model`), all in doc/.
- Full-size RTL of every level, with `DELTA_SLOTS` set to 16 from the first
  synthesis, the self-checking top-level testbench and its reference model
  ("Darter-STC testbench"), constraints by mode for every level, and the flow
  through placement at every level with the top's global route.
- The landing checks (`make test`), which CI runs.

Open:

- The surviving mutants that no test reaches yet ("Darter-STC testbench"
  lists each with its reason).
- Detailed routing, GDS, the hand-off views from routed databases and a full
  `signoff run` at every level. The slice's clock tree and hold repair take
  its utilization to 60.6%, so the partition outlines must grow before the
  final layouts.
- Coverage in CI, the RTL freeze, and the project's own scripts for flat
  timing, scan shift, the four-state simulation, SLVT share, channels, spares
  and the summed IR drop.
- A trial route of the REC read the shared snapshot decoder at -54 ps; it
  needs a pipeline stage or repair on routed parasitics.
- The pin-to-write latency of eight edges is covered only through the pool
  slot that each event takes, because the bench cannot see it at the ports.
- The A1 respin.

## Building and testing

The tools are the machine's OpenROAD, Yosys (with read_slang), Verilator,
Icarus, KLayout and the sign-off command `signoff`, which the project needs
and which decides what is signed off. The ASAP7 platform is read where it is
installed under `$FLOW_HOME/platforms/asap7`.

    make test              # the landing checks that CI runs
    make model             # the Murphi protocol models (needs rumur)
    make place-slc place-rec place-darter
    make check-floorplan

`make test` runs `signoff run --only lock,design,bench` at every level, the
slice through global placement with its checks, `signoff run --early` at
every level and the floorplan check with its bad case. `build/` may be a link
to a folder elsewhere. Every stage reruns when the content of its inputs
changes.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file: common/, slc/, rec/, top/, macros/ (the project's SRAM models) |
| tb/ | the top-level testbench and its reference model |
| model/ | Murphi models of the pool messages and the pool pipeline |
| flow/ | Tcl flow: lib/ and one folder per level (constraints by mode, floorplan, grid, placement) |
| mk/ | make rules of each area |
| signoff/, designs/ | sign-off configurations and design descriptions per level |
| doc/ | specification, interface, design review, integration notes, models, testbench |
| runs/ | the run table (runs.csv), run records and layout pictures |
| tests/ | landing-check driver, floorplan check and its cases |
