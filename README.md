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

This is milestone A0, first full pass. Both partitions are routed at full
size on their designed floorplans at 1.0 GHz, with GDS and hand-off views,
and `signoff run` has run in full at the slice and the REC: neither is
signed off, and every miss stands in
signoff/pending with its figure. The RTL is frozen. The figures below are
from commit fc2c8b5 for the partitions (runs slc-route-3, rec-route-3) and
name their run otherwise; runs/runs.csv gives the commit of every run.

| target (the specification's) | slc | rec | darter | run |
|---|---|---|---|---|
| core clock 1.0 GHz: setup at SS, 5% OCV, 30 ps uncertainty | +8.7 ps | +8.2 ps | met at global route (estimate), east lanes +341.9 ps | slc-route-3, rec-route-3, darter-grt-1 |
| AXI clock 500 MHz | | met (in the figure above) | met at global route (estimate) | rec-route-3, darter-grt-1 |
| hold at FF, 10 ps uncertainty | +1.1 ps | -11.2 ps (one scan hop) | +2.0 ps at global route (estimate) | slc-route-3, rec-route-3, darter-grt-1 |
| utilization 56% with spares | 55.5% | 55.4% | | make targets on the finals |
| top outline 2:1, channels at most 10 um | | | 381.24 x 190.62 um, channels 8.0 to 8.1 um, edge strips 6.36 um | make targets |
| SLVT at most 25% of cells | 0.02% | 0.00% | 0% at global route | make targets |
| update rate 15/16 per pool, at least 937,500 ppm | | | 937,500 ppm | bench, +test=workload |
| detailed route violations | 0 | 0 | 3 to 4 after 44 passes, not finished | slc-route-3, rec-route-3, darter-route-2 |
| static IR drop 2% per rail (1.6% top, 0.4% a partition) | VDD 0.333%, VSS 0.536% | VDD 0.381%, VSS 0.436% | not run | signoff at each level |
| spare cells about 2% of cell area | 1.71% | 1.69% | none yet | make targets |
| cells (estimates 22,000, 18,000, 9,000) | 23,456 synthesised | 22,658 synthesised | 3,537 own cells synthesised | signoff size |
| sign-off | FAIL: rtl, ir, clocks, electrical | FAIL: ir, drc, slack, electrical | not run: no final database | signoff run, in full |

Testbench: all twelve runs pass at every level, with 98.3% of lines and 97.5%
of branches covered, and every event's write at its macro lands eight edges
after its pin edge on every lane (`make bench-latency`). Mutants caught, over
all modules (bar 26 of 30): 26 in the top's draw, 27 in the slice's and 26 in
the REC's, with 19, 19 and 18 of 20 in control logic (bar 14), at commit
a846d2a. The gate-level bench passes on the synthesised and final netlists of
both partitions.

## RTL freeze

The RTL is frozen at commit 8250731, the last change to rtl/. The routed
partitions called for no change: the REC's shared snapshot decoder, which an
earlier trial route read at -54 ps, meets timing at +8.2 ps on the routed
REC, and the slice's P4 loop meets with threshold swaps. Any later RTL change
needs a reason from a report, a review or a failing test. Coverage (90% of
lines and branches) runs in CI from this freeze on.

## What is closed and what is open

Closed:

- "Darter-STC design specification", "Darter-STC interface", the "Design
  review" table, the integration notes, and the protocol models with their
  findings (`make model`), all in doc/.
- Full-size RTL of every level with `DELTA_SLOTS` set to 16, the
  self-checking top-level testbench and its reference model, constraints by
  mode for every level.
- The flow from synthesis to GDS (the top's stages after detailed route
  are written but have not run on a routed top): scan swap and stitching by
  location, spares, floorplan, grid, placement, clock trees with the SRAM
  clock pins hung on register leaves, global and detailed routing, an ECO
  stage of threshold swaps on the routed database, fill, GDS, and the
  partitions' hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF,
  SDC).
- The project's own checks, each seen to fail on its case in tests/cases/:
  `make targets` (SLVT share, utilization, channels, spare share, clusters
  and map, clock-tree record, summed IR drop) and `make verify` (scan shift
  through every chain, the four-state Icarus run, flat timing).
- The landing checks (`make test`), which CI runs, now with coverage and the
  latency bench.

Open, with the figures in signoff/pending:

- Neither partition is signed off. Slew on 13 slice pins and 7 REC pins,
  eight slice clock pins at 70 ps at TT, the VSS drop at the macro clock
  buffers (0.536% and 0.436% against 0.4%), one REC scan hop at -11.2 ps of
  hold, the REC's M5 clock pins drawn at twice the minimum width, its
  unbuffered scan outputs, and the slice's RTL comparison, which fails on
  register names that synthesis changed. The swap-only ECO cannot add the
  buffers that the slew and hold misses need, because an incremental
  detailed route on the routed database laid new wires over the old ones.
- The top is globally routed with no overflow and setup met on every group
  at SS, the east lanes included (DR-3, estimate), but its detailed route
  still had three violations at the clock entry and one between a north-edge
  pin and a grid via stack after 44 passes and was stopped. So the top has no
  final database, GDS, extracted timing, IR drop or sign-off run, and the
  summed IR drop, flat timing and the top's scan and four-state runs on final
  netlists have not run.
- The top has no spare cells yet.
- The A1 respin.

## Building and testing

The tools are the machine's OpenROAD, Yosys (with read_slang), Verilator,
Icarus, KLayout and the sign-off command `signoff`, which the project needs
and which decides what is signed off. The ASAP7 platform is read where it is
installed under `$FLOW_HOME/platforms/asap7`.

    make test              # the landing checks that CI runs
    make signoff           # every level to GDS, sign-off at each, make targets and make verify
    make model             # the Murphi protocol models (needs rumur)
    make views-slc views-rec gds-darter report-darter
    make targets verify

`make test` runs `signoff run --only lock,design,bench,coverage,mutants` at
every level, the slice through global placement with its checks, `signoff
run --early` at every level, the floorplan check with its bad case and the
latency bench with its bad case. `make signoff` takes hours and runs outside
CI; its summary is in build/signoff-run/summary.txt. `build/` may be a link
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
| scripts/ | the project's own checks of the targets that sign-off does not measure |
| tests/ | landing-check driver, floorplan check and the cases of every own check |
