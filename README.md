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

![darter's merged GDS with its partitions' cells and macros](runs/img/darter-route-4-merged.png)

## Status

This is milestone A0 in its third full pass. No level is signed off, and
every miss stands in signoff/pending with its figure.

The partitions of the third pass are routed, through both ECO stages, to
GDS and views, and were run through `signoff run` in full at commit b58d2e9
(runs slc-route-6 and rec-route-6). Each misses one check: the slice 45
pins over the slew limit, the REC the port skew of its `clk` registers at
SS. Their M4 short, VSS drop and clock pins of the second pass are gone.
The top of the third pass (darter-route-5) was built on those views through
its ECO stage to GDS; its column gives the flow's own figures, since its
sign-off run could not be made in this session. The
darter figures of the second pass (commit f41d894, darter-route-4) stand in
runs/darter-route-4.rst. runs/runs.csv gives the commit of every run.

| target (the specification's) | slc | rec | darter (flow figures, no sign-off) | run |
|---|---|---|---|---|
| core clock 1.0 GHz: setup at SS, 5% OCV, 30 ps uncertainty | +8.1 ps | +5.2 ps | +36.8 ps after the tree, +75.4 ps at global route | sign-off (slc, rec); flow reports (darter) |
| AXI clock 500 MHz | | met (in the figure above) | met (in the figure above) | as above |
| hold at FF, 10 ps uncertainty | +7.4 ps | +8.2 ps | func +5.2 ps; shift -28.9 ps at SS and -17.1 ps at FF after the ECO (final report) | as above |
| flat timing over the hierarchy | | | not run on the third pass | make verify |
| utilization 56% with spares | 55.96% | 57.02% | | sign-off |
| top outline 2:1, channels at most 10 um | | | 381.24 x 190.62 um (unchanged floorplan; channels measured in darter-route-4: 7.99 to 8.10 um) | make targets |
| SLVT at most 25% of cells | 0.0% | 0.0% | 0.0% | flow reports |
| update rate 15/16 per pool, at least 937,500 ppm | 937,500 ppm | 937,500 ppm | | bench, +test=workload |
| detailed route violations | 0 | 0 | 2 after the ECO's reroute (M3 shorts to grid via stacks in a dense cluster of bus registers in the channel east of the REC) | router |
| static IR drop, each level's share (0.4%, 0.4%, 1.6%) | VDD 0.287%, VSS 0.290% | VDD 0.290%, VSS 0.293% | not run | sign-off |
| clock pins at most 60 ps at TT, port skew at most 50 ps | pass | port skew 75.0 ps at SS (145 of 1,128 port registers) | | sign-off |
| slew at most 320 ps | 45 pins over at SS, worst 415.5 ps | pass | 1 pin over after detailed route | sign-off; flow reports |
| cells (estimates 22,000, 18,000, 9,000) | 23,459 synthesised | 22,658 synthesised | 3,532 own cells synthesised | signoff size |
| sign-off | OPEN: electrical (24 checks pass) | FAIL: clocks (27 checks pass) | not run on the third pass | signoff run, in full |

Testbench: the bench and the gate-level bench passed in the sign-off runs
of slc and rec at commit b58d2e9, with 100% of lines and branches covered at
the slice and 97.4% and 96.7% at the REC, and mutants caught 90.0% and
86.7% (95% and 90% in control logic). At the top, in darter-route-4: 98.3%
and 97.5% covered, 86.7% of mutants (95% in control logic). Every event's
write at its macro lands eight edges after its pin edge on every lane
(`make bench-latency`, run by `make test`). Scan shift through every chain
(2, 2 and 10 chains) and the four-state run passed on the second pass's
netlists (`make verify`); they have not been run on the third pass's.

## RTL freeze

The RTL is frozen at commit 8250731, the last change to rtl/. The routed
partitions called for no change: the REC's shared snapshot decoder meets
timing on the routed REC, and the slice's P4 loop meets after routing (DR-13).
The misses that remain are in the flow and the floorplan. Any later RTL
change needs a reason from a report, a review or a failing test. Coverage
(90% of lines and branches) runs in CI from this freeze on.

## What is closed and what is open

Closed:

- "Darter-STC design specification", "Darter-STC interface", the "Design
  review" table, the integration notes, and the protocol models with their
  findings (`make model`), all in doc/.
- Full-size RTL of every level with `DELTA_SLOTS` set to 16, the
  self-checking top-level testbench and its reference model, constraints by
  mode for every level.
- The flow from synthesis to GDS at every level: scan swap and stitching by
  location, spare kits at every level with their map, floorplan, grid,
  placement, clock trees with the SRAM clock pins hung on register leaves,
  global and detailed routing, two ECO stages on the routed partitions
  (threshold swaps, then buffers with the block routed again), fill, GDS,
  and the partitions' hand-off views (LEF, Liberty at SS, TT and FF, netlist,
  SPEF, SDC).
- The project's own checks, each seen to fail on its case in tests/cases/:
  `make targets` (SLVT share, utilization, channels, spare share, clusters
  and map, clock-tree record, summed IR drop), all passing on the second
  pass, and `make verify` (scan shift through every chain, the four-state
  Icarus run, flat timing), of which flat timing failed on the second pass.
  Neither has been run on the third pass.
- The landing checks (`make test`), which CI runs, with coverage and the
  latency bench.

Closed in the third pass (runs slc-route-5 to -7, rec-route-5 and -6,
darter-cts-2, darter-route-5):

- The clocking contract between the levels (the specification's "Clock
  contract between levels"): a buffer at each partition clock pin, the
  REC's trees balanced after it, each view's mean register arrival written
  beside it, and the top's tree corrected to those means. On the third
  pass's views the top's registers of both clocks and every partition's
  registers meet within 14.3 ps at SS after the tree.
- The top's stages hash the partitions' final views and build them first.
- Flat timing checks setup and hold at both corners in both modes.
- The partitions' buffer-and-reroute ECO: incremental global route before
  any wire comes off, so the block keeps its guides (a fresh global route
  doubled some nets' length and cost 50 ps of setup), and each fallback
  route in a process of its own (GRT-0183 leaves the router unusable).
- slc: the M4 short at the register file (M5 blocked over the pin edges),
  the VSS drop at the register-file clock buffer, and the clock pins over
  60 ps all pass sign-off. rec: its clock pin over 60 ps passes.
- Top: input ports buffered, hold repaired in both modes, an ECO stage on
  the routed top, grid via stacks within the M6 and M7 width limit
  (measured on the grid stage; the top's DRC has not run on this pass).
- Revision A1: RTL, bench and model patches in eco/, ECO scripts for slc,
  rec and darter, sign-off configurations with [frozen] tables, the
  base-layer comparison, gate count and spare map with their bad cases, and
  `make handoff`, prototyped on the second pass's databases (runs
  slc-a1-proto-1, rec-a1-proto-1). The A1 plan was reviewed (rows A1R-1 to
  A1R-9 of the design review).

Open, with the figures and attempts in signoff/pending:

- slc: 45 pins over the slew limit at SS (worst 415.5 ps). The worst net is
  routed 296 um for 45 um of half-perimeter, a router detour that no slew
  repair on the placement estimate sees (slc-route-7).
- rec: port skew of the `clk` registers at SS, 75.0 ps against 50 ps;
  the late registers hang on one leaf and behind a wire repeater of the
  clock tree.
- Top: the third pass's top has not finished its ECO, GDS, sign-off or
  flat timing; its detailed route ended with 3 violations in a dense
  cluster of bus registers. The second pass's top items (hold, slew, clock
  pin, port buffers, M6/M7 width marks) stay open until it is signed off.
- A1 (run a1-1, on the third pass's A0 partitions): slc-a1 and rec-a1 are
  OPEN only on A0's own misses (28 and 29 checks pass, equivalence to the
  patched RTL and the frozen comparison with A0 among them); change 1 uses
  2 spares per slice and change 2 six. The top's A1 and the base-layer
  comparison wait for the A0 top's GDS.
- `make signoff` from a clean checkout has not been run; release 1.0 is
  not made.

## Building and testing

The tools are the machine's OpenROAD, Yosys (with read_slang), Verilator,
Icarus, KLayout and the sign-off command `signoff`, which the project needs
and which decides what is signed off. The ASAP7 platform is read where it is
installed under `$FLOW_HOME/platforms/asap7`.

    make test              # the landing checks that CI runs
    make signoff           # every level of A0 to GDS, the A1 respin, sign-off of both, make targets and make verify
    make handoff           # the views of both revisions in build/handoff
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
