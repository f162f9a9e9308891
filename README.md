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

![darter's final layout, the partitions as blocks (darter-route-19)](runs/img/darter-route-19-final.png)

## Status

This is milestone A0 in its fourteenth pass, with its A1 respin, on the RTL
of commit 9872b3f. Every level of both revisions is laid out on it and
signed off: slc, rec and darter (SIGNOFF PASS with 28, 28 and 29 checks;
darter-route-19 at the top), and slc-a1, rec-a1 and darter-a1 (PASS with
29, 30 and 30 checks). `make handoff` hands off both revisions of every level,
the top's LEF, Liberty, netlist, SPEF and stand-alone SDCs among them. Flat
timing of the whole design misses func setup at SS by 14.9 ps inside the
REC, which stays open.

- A1 of the REC (runs/a1-6.rst): STATUS bit 1 now joins the register value
  input of the read data bit 1 gate, where the register read qualifies it,
  instead of its single term, which carries the window and latch paths and
  arrives last from the AXI address (61.7 ps of slack there on
  rec-route-11, against 104.0 ps on the register value); the STATUS decode
  takes the address behind the A0 hold buffers. The held-net rounds left 2
  violations and the full route that follows none. Sign-off: PASS with 30
  checks, setup +11.2 ps, hold +0.3 ps; the paths into
  `u_registers.read_data[1]` have +31.1 ps of setup and +20.8 ps of hold
  (flow/a1/timing.tcl). a1-5 had missed them by 79.6 and 8.5 ps.
- KLayout had written the time of writing into every GDS header, and the
  partitions' streams reran on the date of their inputs, so a fresh
  checkout gave every level a new GDS file of the same layout. The GDS is
  now written without the time and streamed again only when its database
  or script changes content; every level of both revisions was streamed
  again and signed off again on the new files (this pass, same figures).
- `make handoff` (84 files in build/handoff, both revisions) and
  `make handoff-sdc` (all 12 written SDCs read alone by sta, no error or
  warning) ran on this layout; `make handoff-sdc-bad` failed as it must.
  `make targets`, `make scan`, `make fourstate` and `make a1-checks` pass
  on it (0 shapes differ below M1 between A0 and A1 at every level; the
  REC's change uses 10 spare cells and rewires one other cell).
- The top's north channel, the host ports in the REC's pin order, hold
  repair with the ASAP7 hold cells first and the port buffers are as in
  the thirteenth pass (runs/darter-route-16.rst to 19.rst).
- Flat timing of the whole design on darter-route-19 (`make flat-timing`)
  times every register in both modes (34,588 register clock pins with a
  rising edge, no untimed pin) and misses func setup at SS by 14.9 ps
  inside the REC, from `u_rec/rst_n_q` (clk) to `u_rec/u_host.axi_rdata[28]`
  (aclk), where the REC alone has +39.4 ps against its own 70 ps of
  inter-clock uncertainty: flat timing derates the top's tree ahead of the
  REC's pins as well, early on the capture clock and late on the launch
  clock, which puts the REC's clk pin 59 ps after its aclk pin there. Hold is
  met: +6.2 ps at FF in both modes, +27.2 ps at SS (runs/darter-route-19.rst).
- The host-path mend (commits 65310df and 9872b3f) and its bench cases are
  unchanged: no response from before an AXI reset is shown after it, a
  request waits in the register slice while the REC's core side is in
  reset, and a `LOG_DATA` record stays until its answer is taken.

| target (the specification's) | slc (slc-route-10, this pass) | rec (rec-route-11, this pass) | darter (darter-route-19, this pass) | measured by |
|---|---|---|---|---|
| core clock 1.0 GHz: setup at SS, 5% OCV, 30 ps uncertainty | +18.4 ps | +8.8 ps | +54.7 ps | sign-off |
| AXI clock 500 MHz | | met (in the figure above) | met (in the figure above) | sign-off |
| hold at SS and FF, 10 ps uncertainty, both modes | +7.5 ps | +0.9 ps | +5.5 ps | sign-off |
| flat timing over the hierarchy | | | func setup at SS -14.9 ps inside the REC (miss); func hold +27.2 ps at SS, +6.2 ps at FF; shift hold +27.2 and +6.2 ps; every register clocked in both modes | make flat-timing |
| utilization 56% with spares | 55.52% | 57.26% | | make target-utilization |
| top outline 2:1, channels at most 10 um | | | 381.24 x 190.62 um, aspect ratio 2.0 (sign-off goal passes); channels 8.1 um at most (make targets on darter-route-19) | sign-off; make targets |
| SLVT at most 25% of cells | 0.00% | 0.10% | 0.00% | make targets |
| spare clusters within 15 um | 10.0 and 11.5 um | 10.4 um | | make targets |
| update rate 15/16 per pool, at least 937,500 ppm | 937,500 ppm | 937,500 ppm | 937,500 ppm | bench, +test=workload |
| detailed route violations | 0 | 0 | 0 (12 iterations; no ECO needed) | router; sign-off routing |
| static IR drop, each level's share (0.4%, 0.4%, 1.6%) | 0.318% | 0.287% (VSS 0.272%) | 1.433% (VDD) | sign-off |
| static IR drop summed, at most 2% | | | VDD 1.751%, VSS 1.404% (darter-route-19) | make target-ir |
| clock pins at most 60 ps at TT, port skew at most 50 ps | pass (port skew 33.9 ps) | pass (clock slew 36.1 ps, port skew 20.8 ps) | pass (clock slew 22.5 ps, port skew 30.4 ps) | sign-off |
| slew at most 320 ps | pass (worst 306.2 ps) | pass (worst 310.9 ps) | pass | sign-off |
| cells (estimates 22,000, 18,000, 9,000) | 23,459 synthesised | 22,801 synthesised | 3,541 own cells synthesised | signoff size |
| sign-off A0 | PASS (28 checks) | PASS (28 checks) | PASS (29 checks) | signoff run, in full |
| sign-off A1 | PASS (29 checks) | PASS (30 checks; a1-6: setup +11.2 ps, hold +0.3 ps) | PASS (30 checks; setup +54.7 ps, hold +5.5 ps, aspect ratio 2.0) | signoff run, in full |
| A1 base layers against A0 | 0 shapes differ (16 layers) | 0 shapes differ (17 layers, a1-6) | 0 shapes differ (17 layers) | make a1-checks |

Testbench: the bench passes at every level on the present RTL. At the top
it covers 98.4% of lines and 97.6% of branches, and its mutants are caught
at 86.7% (26 of 30, at least 85%); at the REC 26 of 30 and 18 of 20 in
the control logic (sign-off of rec-route-11), and at the slice the mutant
checks of `make test` pass. Every event's write at its macro lands eight
edges after its pin edge on every lane (`make bench-latency`).

## RTL

The RTL last changed at commit 9872b3f, which lands the error log's commit
and cancel from aclk in a clk register, for the hold repair that
rec-route-10's tree stage could not make. Before it, commit 65310df mended
the host path for the three faults that the bench cases of the axi_reset,
core_reset and log runs show on the RTL before it. The partitions' earlier
freeze was at commit 8250731.
Any later RTL change needs a reason from a report, a review or a failing
test.

## What is closed and what is open

Closed:

- The documents in doc/: the design specification, the interface, the
  design review table, the integration notes, the hand-off description,
  the protocol models with their findings (`make model`) and the
  testbench description. The interface states the host path's reset rules
  and the error log's rule of this pass.
- Full-size RTL of every level with `DELTA_SLOTS` set to 16, and the
  self-checking top-level testbench with its reference model, with the
  cases of the three host-path faults (short AXI resets and stale
  responses, an access right after a short core reset, a `LOG_DATA` answer
  discarded by an AXI reset).
- Constraints by mode for every level. The final report of every level
  writes them as read, in both modes, with every port budget a number, and
  `make handoff` hands these off. `make handoff-sdc` reads each alone and
  fails on any error or warning (`make handoff-sdc-bad` sees it fail on an
  SDC that sources the sign-off helper). Both ran on this pass's layout:
  all 12 SDCs (three levels, two modes, two revisions) read alone.
- The hand-off of both revisions (`make handoff`): GDS, LEF abstract,
  Liberty at SS, TT and FF, netlist, SPEF at each corner and the two SDCs
  of every level, `darter` included, with the spare-cell maps and the ECO
  scripts, 84 files with their checksums (this pass).
- The flow from synthesis to GDS at every level: scan swap and stitching by
  location, spare kits with their map, floorplan, grid, placement, clock
  trees with the SRAM clock pins on register leaves, global and detailed
  routing, threshold-swap and buffer ECOs on the routed blocks, fill and
  GDS, and the partitions' views (LEF, Liberty at SS, TT and FF, netlist,
  SPEF, SDC). The buffer ECO of a partition holds every placed cell and
  moves only the new buffers; a full route in it stops after 17 passes and
  routes the nets of the violations that it leaves again with every other
  net held. The REC makes the buffer ECO only where hold is missed
  (flow/rec/eco_route.tcl, rec-route-11). At the top, west-to-east nets
  are bridged before the first repair, hold is repaired first with the
  ASAP7 hold cells where setup keeps 100 ps, the route after the
  global-route stage's hold repair is a full one, the host ports follow
  the REC's pin order, and every output port has a buffer
  (darter-route-16 to 19).
- The A1 respin as a metal-only ECO on the A0 databases, proved against its
  patched RTL, with the base-layer comparison (`make a1-checks`, 0 shapes
  differ below M1 at every level), signed off at every level in this pass
  (runs/a1-6.rst for the REC).
- The project's own checks, each seen to fail on its case in tests/cases/:
  `make targets` (SLVT share, utilization, channels, the top's outline,
  spares, clock-tree record, summed IR drop) and `make verify` (scan shift
  through every chain, the four-state Icarus run, flat timing). Flat
  timing now clocks the registers behind clock gates in shift mode, as
  sign-off does, and fails on any untimed endpoint or any register clock
  pin without a rising edge. `make flat-gated-bad` runs it on a small case
  of gated flops and fails as it must (shift hold -36.0 ps at FF into a
  flop behind a late clock gate, which the former script passed at +10.7
  ps).
- The landing checks (`make test`), which CI runs.

Open, with the figures and attempts in signoff/pending:

- Flat timing (`make flat-timing` on darter-route-19) misses func setup at
  SS by 14.9 ps inside the REC (`u_rec/rst_n_q` to
  `u_rec/u_host.axi_rdata[28]`, clk to aclk; the REC alone meets it with
  +39.4 ps): the top's tree ahead of the REC's pins is derated too. Hold is
  met in both modes (+6.2 ps at FF in func). Closing it needs setup margin
  on the REC's clk-to-aclk paths, that is, the REC built again, and every
  level above it after that. `make verify` fails on it; its other parts,
  `make scan` and `make fourstate`, pass on this layout.
- The base of the release: `make signoff` as one run from an empty build
  folder was last made on the eleventh pass (signoff-run-2); this pass ran
  its steps one by one on the builds of the thirteenth pass.

## Building and testing

The tools are the machine's OpenROAD, Yosys (with read_slang), Verilator,
Icarus, KLayout and the sign-off command `signoff`, which the project needs
and which decides what is signed off. The ASAP7 platform is read where it is
installed under `$FLOW_HOME/platforms/asap7`.

    make test              # the landing checks that CI runs
    make signoff           # every level of A0 to GDS, the A1 respin, sign-off of both, make targets and make verify
    make handoff           # the views of both revisions in build/handoff
    make model             # the Murphi protocol models (needs rumur)
    make views-slc views-rec views-darter
    make targets verify

`make test` runs `signoff run --only lock,design,bench,coverage,mutants` at
every level, the slice through global placement with its checks, `signoff
run --early` at every level, the floorplan check with its bad case and the
latency bench with its bad case. `make signoff` takes hours and runs outside
CI; its summary is in build/signoff-run/summary.txt. The runs of record
pin `NUM_THREADS=7` for the partitions and `A1_THREADS=4`; `TOP_THREADS`
(the partitions' count unless it is set) gives the top its own count.
`build/` may be a link to a folder elsewhere. Every stage reruns when the
content of its inputs changes. The figures of this README come from the
runs named beside them, on the commits that the run records give. The
slice was built and signed off, with its A1, at commit d07b385
(runs/slc-route-10-rebuild.rst) and again, with the same figures, at
commit 9872b3f on a new machine; the REC was built and signed off at
commit 3278ca0 (runs/rec-route-11.rst), and the top was built and
signed off at commit e48ea58 (runs/darter-route-19.rst). The REC's A1
was made at commit 59a458f (runs/a1-6.rst). Every level of both
revisions was streamed again at commit c88f98c and signed off on those
files, and `make handoff` and `make a1-checks` ran on them; `make
targets`, `make scan` and `make fourstate` ran on the same databases and
netlists (runs/a1-6.rst).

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
