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
in this pass (commits 65310df and 9872b3f). slc and rec are laid out on the
present RTL and signed off; the top's layout on it stopped at global route
with overflow, so the top, flat timing, the top's views and A1 of the REC
and the top have no result for the present RTL, and release 1.0 is not
signed off.

- The register slice at the top masks `axi_bvalid` and `axi_rvalid` from
  the edge that samples `aresetn` low and drops the responses that the REC
  hands over until its own reset has passed, so no answer from before an
  AXI reset of any length is shown after it. It holds every request while
  the REC's core side is in reset, so an access presented right after a
  short core reset is served. The error log keeps a record that a
  `LOG_DATA` read took until the master has taken the answer (the REC's
  input `axi_rtaken`), and an AXI reset returns it to the unread records.
  The bench has cases for each of the three faults, which fail on the RTL
  before the mend (commit 1fc5982) and pass on it.
- Commit 9872b3f lands the log's commit and cancel from aclk in a clk
  register before any logic reads them, so that the hold repair of that
  crossing stays off the log's setup-critical paths (rec-route-10 could not
  repair it). The bench, coverage and mutant checks of the REC and
  `make bench-latency` pass on it.
- slc was rebuilt from an empty build folder on this machine with the
  sign-off figures of slc-route-10 (final DEF with the same SHA-1). slc and
  slc-a1 say SIGNOFF PASS (28 and 29 checks) on commit 9872b3f.
- rec (rec-route-11, commit 3278ca0) says SIGNOFF PASS (28 checks), with
  setup +8.8 ps and hold +0.9 ps. Its buffer ECO for a hold margin of 6 ps
  was tried twice and stopped twice (full routes of the block at 834 and
  10,976 violations), so the REC keeps its threshold-swap database, whose
  hold is met at 0 (runs/rec-route-11.rst).
- The top (darter-route-15) stopped at global route: 146 edges of overflow,
  all in the north strip between the REC and the die edge, where the host
  ports and the AXI register slice stand (runs/darter-route-15.rst).
- A1 of the REC: the new synthesis reads `log_overflow` through other
  gates, so the ECO script now decodes the STATUS address from the address
  flops with spare gates. Its routing rounds on rec-route-11 had 11
  violations after round 4 and were still running when this pass ended;
  A1 of the REC has no database for the present RTL.
- The figures for darter and for A1 of rec and darter in the table come
  from the runs of record of the eleventh pass (darter-route-14,
  signoff-run-2, RTL of commit 8250731). They stand for the flow, not for
  the present RTL.

| target (the specification's) | slc (slc-route-10, this pass) | rec (rec-route-11, this pass) | darter (darter-route-14, RTL before the mend) | measured by |
|---|---|---|---|---|
| core clock 1.0 GHz: setup at SS, 5% OCV, 30 ps uncertainty | +18.4 ps | +8.8 ps | +79.0 ps | sign-off |
| AXI clock 500 MHz | | met (in the figure above) | met (in the figure above) | sign-off |
| hold at SS and FF, 10 ps uncertainty, both modes | +7.5 ps | +0.9 ps | +5.2 ps | sign-off |
| flat timing over the hierarchy | | | not run with the present script, which clocks the registers behind clock gates in shift mode; the top of the present RTL has no layout | make flat-timing |
| utilization 56% with spares | 55.52% | 57.26% | | make target-utilization |
| top outline 2:1, channels at most 10 um | | | 381.24 x 190.62 um, ratio 2.0000, channels 8.1 um at most | make targets |
| SLVT at most 25% of cells | 0.00% | 0.10% | 0.00% | make targets |
| spare clusters within 15 um | 10.0 and 11.5 um | 10.4 um | | make targets |
| update rate 15/16 per pool, at least 937,500 ppm | 937,500 ppm | 937,500 ppm | 937,500 ppm | bench, +test=workload |
| detailed route violations | 0 | 0 | 0 (darter-route-15: stopped at global route, 146 edges of overflow) | router; sign-off routing |
| static IR drop, each level's share (0.4%, 0.4%, 1.6%) | 0.318% | 0.287% (VSS 0.272%) | 1.433% (VSS 1.088%) | sign-off |
| static IR drop summed, at most 2% | | | VDD 1.751%, VSS 1.404% | make target-ir |
| clock pins at most 60 ps at TT, port skew at most 50 ps | pass (port skew 33.9 ps) | pass (clock slew 36.1 ps, port skew 20.8 ps) | pass (25.7 ps) | sign-off |
| slew at most 320 ps | pass (worst 306.2 ps) | pass (worst 310.9 ps) | pass (worst 304.0 ps) | sign-off |
| cells (estimates 22,000, 18,000, 9,000) | 23,459 synthesised | 22,801 synthesised | 3,532 own cells synthesised (3,546 on the present RTL) | signoff size |
| sign-off A0 | PASS (28 checks) | PASS (28 checks) | not run on the present RTL | signoff run, in full |
| sign-off A1 | PASS (29 checks) | not run on the present RTL: A1 not built (PASS, 30, in signoff-run-2) | not run on the present RTL | signoff run, in full |
| A1 base layers against A0 | 0 differences (signoff-run-2, earlier layout; not run in this pass) | 0 differences (signoff-run-2, earlier layout) | 0 differences (signoff-run-2, earlier layout) | make a1-checks |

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
  SDC that sources the sign-off helper). Both were run on the slice; the
  check's script (scripts/handoff/sdc_alone.tcl) was also run by hand on
  the REC's two written SDCs of rec-route-11, which read alone.
- The flow from synthesis to GDS at every level: scan swap and stitching by
  location, spare kits with their map, floorplan, grid, placement, clock
  trees with the SRAM clock pins on register leaves, global and detailed
  routing, threshold-swap and buffer ECOs on the routed blocks, fill and
  GDS, and the partitions' views (LEF, Liberty at SS, TT and FF, netlist,
  SPEF, SDC). The buffer ECO of a partition holds every placed cell and
  moves only the new buffers; a full route in it stops after 17 passes and
  routes the nets of the violations that it leaves again with every other
  net held. The REC makes the buffer ECO only where hold is missed
  (flow/rec/eco_route.tcl, rec-route-11).
- The A1 respin as a metal-only ECO on the A0 databases, proved against its
  patched RTL, with the base-layer comparison (`make a1-checks`), signed
  off at every level of the eleventh pass (signoff-run-2) and at slc in
  this pass. The REC's ECO script was changed for the present REC netlist
  in this pass and has not yet given a database (see below).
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

- The top on the present RTL: global route overflows by 146 edges in the
  north strip between the REC and the die edge, beside the host ports
  (darter-route-15). Until the top is built, the top and A1 of the present
  RTL have no layout and no sign-off, and release 1.0 is not signed off.
- A1 of the REC on rec-route-11: the ECO script's routing rounds had 11
  violations after their fourth round when this pass ended.
- The REC keeps a hold margin of 0.9 ps (sign-off), below the 6 ps that
  its buffer ECO aimed at for flat timing, since both routes of that ECO
  were stopped unconverged (rec-route-11). What flat timing reads at the
  REC's crossings is not known until the top is built.
- Flat timing with the present script has run on the test case and on the
  slice alone (shift hold at FF +7.3 ps with the gated registers clocked,
  +11.6 ps before), not on the whole design, whose top was not built in
  this pass.
- The top's aspect-ratio goal now reads `die_width_um / die_height_um`,
  the figures that sign-off measures, but sign-off of darter and darter-a1
  has not been run since. `make target-outline` gives 2.0000 on
  darter-route-14.
- The views of the top for chip integration (`make views-darter`,
  `a1-darter-views`): LEF abstract, Liberty at SS, TT and FF with the
  clock insertion delays of `clk` and `aclk`, and the TT SPEF. The rules
  and flow/darter/abstract.tcl were run only on a stand-in top database
  with extraction stubbed, and `make handoff` was not run in this pass.
  `make handoff-sdc` has run on the slice's SDCs, and its script by hand
  on the REC's, not on the top's.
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
runs named beside them, on the commits that the run records give. The
slice was built and signed off, with its A1, at commit d07b385
(runs/slc-route-10-rebuild.rst) and again, with the same figures, at
commit 9872b3f on a new machine; the REC was built and signed off at
commit 3278ca0 (runs/rec-route-11.rst), and the top stopped at global
route at that commit (runs/darter-route-15.rst).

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
