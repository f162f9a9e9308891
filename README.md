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

![darter's merged GDS with its partitions' cells and macros (darter-route-14, built from the RTL before this pass's host-path mend)](runs/img/darter-route-14-merged.png)

## Status

This is milestone A0 in its twelfth pass. The RTL of the host path changed
in this pass (commit 65310df), so the layouts of record of the REC and the
top, which were built from the RTL before it, no longer match the RTL, and
nothing is signed off at the REC, the top or A1 for the present RTL.

- The register slice at the top masks `axi_bvalid` and `axi_rvalid` from
  the edge that samples `aresetn` low and drops the responses that the REC
  hands over until its own reset has passed, so no answer from before an
  AXI reset of any length is shown after it. It holds every request while
  the REC's core side is in reset, so an access presented right after a
  short core reset is served. The error log keeps a record that a
  `LOG_DATA` read took until the master has taken the answer (the REC's
  new input `axi_rtaken`), and an AXI reset returns it to the unread
  records. The bench has cases for each of the three faults, which fail on
  the RTL before the mend (commit 1fc5982) and pass on it, and the bench,
  coverage and mutants pass at every level (`make test`, CI dry runs on
  clean clones of commits d07b385 and a990834: 11 of 11).
- slc was rebuilt from an empty build folder on this machine with the flow
  of this pass, with the sign-off figures of slc-route-10 (runs/signoff.csv
  came out unchanged). slc and slc-a1 say SIGNOFF PASS (28 and 29 checks,
  this pass's bench included; runs/slc-route-10-rebuild.rst).
- The REC on the mended RTL (rec-route-10) routed with no violation, but
  its buffer ECO, which routes the block again in full, kept 2 violations
  at the west edge beside slice 0's request port registers, where the
  hold repair of the REC's crossings packs 77 hold buffers among 131 cells.
  The run was stopped, so the REC of this RTL has no final database, and
  the top, flat timing on the new layout and A1 were not built
  (runs/rec-route-10.rst).
- The figures in the table for rec and darter therefore come from the
  runs of record of the eleventh pass (rec-route-9, darter-route-14, RTL of
  commit 8250731, rebuilt bit for bit by signoff-run-2 on commit 68cef15).
  They stand for the flow, not for the present RTL.

| target (the specification's) | slc (slc-route-10, this pass) | rec (rec-route-9, RTL before the mend) | darter (darter-route-14, RTL before the mend) | measured by |
|---|---|---|---|---|
| core clock 1.0 GHz: setup at SS, 5% OCV, 30 ps uncertainty | +18.4 ps | +4.6 ps | +79.0 ps | sign-off |
| AXI clock 500 MHz | | met (in the figure above) | met (in the figure above) | sign-off |
| hold at SS and FF, 10 ps uncertainty, both modes | +7.5 ps | +8.4 ps | +5.2 ps | sign-off |
| flat timing over the hierarchy | | | not run with the present script, which clocks the registers behind clock gates in shift mode | make flat-timing |
| utilization 56% with spares | 55.52% | 56.74% | | sign-off |
| top outline 2:1, channels at most 10 um | | | 381.24 x 190.62 um, ratio 2.0000, channels 8.1 um at most | make targets |
| SLVT at most 25% of cells | 0.00% | 0.00% | 0.00% | make targets |
| spare clusters within 15 um | 10.0 and 11.5 um | 10.0 um | | make targets |
| update rate 15/16 per pool, at least 937,500 ppm | 937,500 ppm | 937,500 ppm | 937,500 ppm | bench, +test=workload |
| detailed route violations | 0 | 0 (rec-route-10: 2 after its ECO, stopped) | 0 | router; sign-off routing |
| static IR drop, each level's share (0.4%, 0.4%, 1.6%) | 0.318% | 0.292% | 1.433% (VSS 1.088%) | sign-off |
| static IR drop summed, at most 2% | | | VDD 1.751%, VSS 1.404% | make target-ir |
| clock pins at most 60 ps at TT, port skew at most 50 ps | pass (port skew 33.9 ps) | pass (43.3 ps) | pass (25.7 ps) | sign-off |
| slew at most 320 ps | pass (worst 306.2 ps) | pass (worst 308.0 ps) | pass (worst 304.0 ps) | sign-off |
| cells (estimates 22,000, 18,000, 9,000) | 23,459 synthesised | 22,658 synthesised (RTL before the mend) | 3,532 own cells synthesised | signoff size |
| sign-off A0 | PASS (28 checks) | not run on the present RTL (PASS, 28, in signoff-run-2) | not run on the present RTL | signoff run, in full |
| sign-off A1 | PASS (29 checks) | not run on the present RTL (PASS, 30, in signoff-run-2) | not run on the present RTL | signoff run, in full |
| A1 base layers against A0 | 0 differences (signoff-run-2) | 0 differences (signoff-run-2) | 0 differences (signoff-run-2) | make a1-checks |

Testbench: the bench passes at every level on the present RTL. At the top
it covers 98.4% of lines and 97.6% of branches, and its mutants are caught
at 86.7% (26 of 30, at least 85%); at the REC and the slice the mutant
checks of `make test` pass. Every event's write at its macro lands eight
edges after its pin edge on every lane (`make bench-latency`).

## RTL

The RTL last changed at commit 65310df, the host path mend, for the three
faults that the bench cases of the axi_reset, core_reset and log runs show
on the RTL before it. The partitions' earlier freeze was at commit 8250731.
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
  SDC that sources the sign-off helper). Both were run on the slice only.
- The flow from synthesis to GDS at every level: scan swap and stitching by
  location, spare kits with their map, floorplan, grid, placement, clock
  trees with the SRAM clock pins on register leaves, global and detailed
  routing, threshold-swap and buffer ECOs on the routed blocks, fill and
  GDS, and the partitions' views (LEF, Liberty at SS, TT and FF, netlist,
  SPEF, SDC). A full route in a partition's buffer ECO stops after 17
  passes and routes the nets of the violations that it leaves again with
  every other net held (rec-route-10 ran it, without success, see below).
- The A1 respin as a metal-only ECO on the A0 databases, proved against its
  patched RTL, with the base-layer comparison (`make a1-checks`), signed
  off at every level of the eleventh pass (signoff-run-2) and at slc in
  this pass.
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

- The REC on the present RTL: its buffer ECO's full route keeps 2
  violations at the west edge beside slice 0's request port registers
  (rec-route-10). Until it is built, the REC, the top and A1 of the present
  RTL have no layout and no sign-off, and release 1.0 is not signed off.
- Flat timing with the present script has run on the test case and on the
  slice alone (shift hold at FF +7.3 ps with the gated registers clocked,
  +11.6 ps before), not on the whole design, whose REC and top were not
  built in this pass.
- The top's aspect-ratio goal now reads `die_width_um / die_height_um`,
  the figures that sign-off measures, but sign-off of darter and darter-a1
  has not been run since. `make target-outline` gives 2.0000 on
  darter-route-14.
- The views of the top for chip integration (`make views-darter`,
  `a1-darter-views`): LEF abstract, Liberty at SS, TT and FF with the
  clock insertion delays of `clk` and `aclk`, and the TT SPEF. The rules
  and flow/darter/abstract.tcl were run only on a stand-in top database
  with extraction stubbed, and `make handoff` was not run in this pass.
- The top's ECO still routes the top again in full, because the router's
  checker marks the touched nets against the held ones (68 minutes in
  signoff-run-2). This costs run time, not quality of result.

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
runs named beside them, on the commits that the run records give. This
pass's slice build and its sign-off and A1 sign-off ran at commit d07b385
(runs/slc-route-10-rebuild.rst).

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
