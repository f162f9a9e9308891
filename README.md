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

![darter's merged GDS with its partitions' cells and macros (darter-route-14)](runs/img/darter-route-14-merged.png)

## Status

This is milestone A0 in its eleventh pass, with the A1 respin made from it.
`make signoff` ran to the end on a clean clone of commit 68cef15 with an
empty build folder, in 5 hours 10 minutes (runs/signoff-run-2.rst). It
rebuilt every level bit for bit as the runs named in the table below, so
the table's figures are the figures of that run. In it slc, rec, slc-a1
and rec-a1 say SIGNOFF PASS, and `make targets`, `make verify` (scan shift,
four-state and flat timing) and `make a1-checks` pass. darter and
darter-a1 say SIGNOFF OPEN on one goal only, the top's aspect ratio, which
sign-off cannot evaluate (a 'tool:' row, tried again with signoff 1.6d,
with the project's own check standing in at 2.0000). Nothing is signed off
at the top, and release 1.0 is not signed off.

The runs of record are slc-route-10 (flow of commit 91d2d17), rec-route-9
(the REC flow of commit b0a918a, whose clock crossings carry 90 ps of hold
uncertainty for the top's tree) and darter-route-14 (the top flow of commit
3e2f259), with A1 made from them. The top's tree places the REC's `clk` pin
inside the window that the REC's crossings allow, after its `aclk` pin at
SS and at most 40 ps after it at FF (5.3 ps and 35.2 ps,
runs/darter-route-13.rst), and flat timing passes in both modes at SS and
FF. The base layers of A0 and A1 show no difference at any level, and
`make handoff` builds the 64 files of both revisions' views from the same
clone.

Every miss stands in signoff/pending with its figure and attempts. The
figures are from sign-off runs with `--record` (runs/signoff.csv) and from
the run records named in the table. The check counts of the sign-off rows
are those of the working runs, where the lock check has its copy and
passes. In the clone of signoff-run-2 it reads not applicable, so each
level shows one check fewer there.

| target (the specification's) | slc (slc-route-10) | rec (rec-route-9) | darter (darter-route-14) | measured by |
|---|---|---|---|---|
| core clock 1.0 GHz: setup at SS, 5% OCV, 30 ps uncertainty | +18.4 ps | +4.6 ps | +79.0 ps | sign-off |
| AXI clock 500 MHz | | met (in the figure above) | met (in the figure above) | sign-off |
| hold at SS and FF, 10 ps uncertainty, both modes | +7.5 ps | +8.4 ps | +5.2 ps | sign-off |
| flat timing over the hierarchy | | | setup +6.6 ps at SS, hold +6.9 ps at FF, shift mode met (passes) | make flat-timing |
| utilization 56% with spares | 55.52% | 56.74% | | sign-off |
| top outline 2:1, channels at most 10 um | | | 381.24 x 190.62 um, ratio 2.0000, channels 8.1 um at most | make targets |
| SLVT at most 25% of cells | 0.00% | 0.00% | 0.00% | make targets |
| spare clusters within 15 um | 10.0 and 11.5 um | 10.0 um | | make targets |
| update rate 15/16 per pool, at least 937,500 ppm | 937,500 ppm | 937,500 ppm | 937,500 ppm | bench, +test=workload |
| detailed route violations | 0 | 0 | 0 | router; sign-off routing |
| static IR drop, each level's share (0.4%, 0.4%, 1.6%) | 0.318% | 0.292% | 1.433% (VSS 1.088%) | sign-off |
| static IR drop summed, at most 2% | | | VDD 1.751%, VSS 1.404% | make target-ir |
| clock pins at most 60 ps at TT, port skew at most 50 ps | pass (port skew 33.9 ps) | pass (43.3 ps) | pass (25.7 ps) | sign-off |
| slew at most 320 ps | pass (worst 306.2 ps) | pass (worst 308.0 ps) | pass (worst 304.0 ps) | sign-off |
| cells (estimates 22,000, 18,000, 9,000) | 23,459 synthesised | 22,658 synthesised | 3,532 own cells synthesised | signoff size |
| sign-off A0 | PASS (28 checks) | PASS (28 checks) | OPEN: goals (tool row), 28 checks pass | signoff run, in full |
| sign-off A1 | PASS (29 checks) | PASS (30 checks) | OPEN: goals (tool row), 29 checks pass | signoff run, in full |
| A1 base layers against A0 | 0 differences | 0 differences | 0 differences | make a1-checks |

Testbench: the bench and the gate-level bench passed in the sign-off runs
of all three levels, with 100% of lines and branches covered at the slice
and 97.4% and 96.7% at the REC, and mutants caught 90.0% and 86.7% (95% and
90% in control logic). Every event's write at its macro lands eight edges
after its pin edge on every lane (`make bench-latency`, run by `make test`).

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
  `make targets` (SLVT share, utilization, channels, the top's aspect
  ratio, spare share, clusters and map, clock-tree record, summed IR drop),
  all passing on the second pass, and `make verify` (scan shift through every chain, the four-state
  Icarus run, flat timing), of which flat timing failed on the second pass.
  Neither has been run in full since.
- The landing checks (`make test`), which CI runs, with coverage and the
  latency bench.

Closed in the third pass (runs slc-route-5 to -7, rec-route-5 and -6,
darter-cts-2, darter-route-5):

- The clocking contract between the levels (the specification's "Clock
  contract between levels"): a buffer at each partition clock pin, the
  REC's trees balanced after it, each view's mean register arrival written
  beside it, and the top's tree corrected to those means.
- The top's stages hash the partitions' final views and build them first.
- Flat timing checks setup and hold at both corners in both modes.
- Top: input ports buffered, grid via stacks within the M6 and M7 width
  limit (the top's DRC passes in darter-route-7).

Closed in the fourth pass (runs slc-route-8, rec-route-7, darter-route-6
and -7):

- rec: SIGNOFF PASS. The clk port skew came from two request clock gates
  that the tree builder balanced too short and from a tree buffer pulled
  into a bank pin channel; gated branches are now balanced to the register
  mean and such buffers lifted above the bank row.
- slc: the router's detours (a net of 45 um routed 296 um) came from a
  global route that needed 60 rip-up passes: the pin channels were closed
  at the north edge and the clock nets' double-spacing rule could not fit
  around the slot clock gates. The macros now stand 5.4 um below the north
  edge and the slice's clock nets take the default rule; global routing
  ends in 5 passes with no detour and the detailed route takes 10 minutes
  instead of 68.
- Top: shift hold on the scan inputs (the functional false paths stayed in
  force when the shift SDC was read after them), the channel shorts at the
  grid's via stacks (cells kept from under the stack columns), the slew on
  the test_mode net, the cut-off channel rail, hold in both modes, slew,
  clock pins, port buffers, routing, LVS and DRC all pass sign-off.
- ECOs route only the nets that they touch, with every other net held,
  where those are few (the top's 16-cell ECO routed in three minutes
  instead of 81), and the top's ECO extracts in a session of its own.
- The top's aspect ratio is checked by the project (make target-outline),
  since sign-off's goal formula cannot read its figures (a 'tool:' row).

Closed in the fifth pass (runs slc-route-9, darter-route-8):

- slc: SIGNOFF PASS. The slew misses are repaired on the extracted
  parasitics (a buffer beside the driver of each net over 300 ps, the other
  cells held in place), and the VDD drop at the rows beside the register
  files' far edges by a strap pair at each such row end (0.318%).
- Top: the aclk delay chain is spread along the north channel, and the VDD
  drop is 1.432% (the worst point is now the slices' supply pins). Every
  check of the top passes except its aspect-ratio goal (a 'tool:' row).
- ECOs: the touched-net route runs in rounds, shared by the partitions and
  the top, with the nets of the router's violations and of the checker's
  marks added each round.
- A1 on this pass's partitions: slc-a1 says SIGNOFF PASS; the base-layer
  comparison shows 0 differences at slc, rec and the merged top, and change
  1 uses 2 spare inverters a slice (`make a1-base-layers a1-gates`).
- Scan shift through every chain and the four-state runs pass on this
  pass's final netlists. `make targets` passes every check but the
  slice's spare clusters (closed in the sixth pass); the summed IR drop is 1.751% on VDD and
  1.404% on VSS against 2%.

Closed in the sixth pass (runs slc-route-10, rec-route-8, darter-route-9
and -10, a1-3):

- Every level rebuilt from an empty build folder on a new machine.
- slc: the spare clusters are drawn about the loop's own cells, adders
  included, within 10 um, and reach 10.0 and 11.5 um from their stage
  (15.4 and 20.9 um before), and the spare check passes at the slice and
  the REC. The slice still says SIGNOFF PASS.
- Each partition view lists every output's arc beside its earliest derated
  arrival, and the top's hold repair in the present flow uses the smallest
  ratio of the two (the specification's "Clock contract between levels").

Closed in the seventh pass (runs darter-route-10, rec-route-9):

- The top's ECO finished: one touched-net round, then the top routed again
  in full with no violation, and a second ECO round (7_fix) on the
  parasitics of that result, which mended the one hold miss that the full
  reroute left (3 cells, 5 nets, 49 s). darter-route-10 passes every check
  of sign-off but the aspect-ratio 'tool:' row.
- Flat timing: the misses on partition outputs into the top's registers
  are gone (func FF -30.6 ps on darter-route-9), and hold at SS passes.
- The REC's clock crossings carry the top's tree in their hold budget
  (90 ps), written in the specification's clock contract; rec-route-9 says
  SIGNOFF PASS with it.
- The A1 round check runs the router's checker once over the region of the
  rerouted nets (6 minutes on rec-a1) and, from the fourth round, releases
  the nets beside each mark. It has not yet been run in an A1 ECO.

Closed in the eighth pass (runs rec-route-9, darter-route-11, a1-4):

- The top built on rec-route-9: the REC's crossing hold in flat timing
  went from -15.7 ps to +21.7 ps at FF, shift mode passes at SS and FF, and
  darter-route-11 passes every check of sign-off but the aspect-ratio
  'tool:' row.
- `make targets` passes every check at every level (summed drop VDD
  1.800%, VSS 1.404%), and scan shift and the four-state runs pass on this
  pass's netlists.
- A1: where the touched-net rounds leave marks, the A1 ECO routes the block
  again in full on the A0 global route. The corner spacing marks of rec-a1
  are gone, and the base layers of all three levels show 0 differences
  (`make a1-checks`). rec-a1 says SIGNOFF PASS. The A1 top's stamp follows
  the A0 top's database, so make no longer makes the A1 top again on every
  run. `make handoff` builds both revisions' views in build/handoff.

Closed in the ninth pass (runs darter-route-11 with stitched flat timing,
darter-route-12):

- Flat timing passes in both modes at SS and FF. It now stitches the wire
  on both sides of the 2,574 nets that cross a partition pin, and fails on
  any driver that reaches only part of its loads (`make flat-boundary-bad`
  sees it fail). The former hold miss at FF (-0.3 ps) was this fault and
  read +7.5 ps once the nets were stitched.
- The top's tree puts the REC's `clk` pin after its `aclk` pin at SS with
  the top's derates (the specification's "Clock contract between levels"),
  which closed the REC's flat setup miss (-4.2 ps to +6.6 ps worst).
- darter-route-12 passes every check of sign-off but the aspect-ratio
  'tool:' row, `make targets` passes (summed drop VDD 1.751%, VSS 1.404%),
  and scan shift passes through the top's chains.

Closed in the tenth pass (runs darter-route-13 and -14, signoff-run-1):

- The REC's crossing window: the tree step tries every buffer that repair
  may use ahead of the REC's `clk` pin and keeps the one with the larger
  margin, so the pin is 5.3 ps after `aclk` at SS and 35.2 ps after it at
  FF with derates, against 0 and 40 ps (41.7 ps on darter-route-12).
- The scan inputs' first flops are repaired for shift hold before routing
  with 20 ps more uncertainty, since the global route's estimate read their
  hold up to 18 ps better than the routed top. After routing,
  darter-route-14 read -3.0 ps of hold in either mode before its ECO
  (darter-route-12: -6.9 ps in shift), and +14.9 ps of shift hold at SS at
  sign-off on `scan_in[5]`.
- darter-route-14 passes every check of sign-off but the aspect-ratio
  'tool:' row, flat timing passes in both modes at SS and FF, `make
  targets` passes every check, and scan shift passes through the top's
  chains.
- `make signoff` runs its steps in waves of lanes side by side
  (mk/signoff.mk), and from an empty build folder it rebuilt slc and rec
  bit for bit and signed off slc, rec and slc-a1 (runs/signoff-run-1.rst).

Closed in the eleventh pass (signoff-run-2):

- `make signoff` ran to the end as one command from an empty build folder
  on a clean clone of commit 68cef15 in 18,598 s. Every level and both
  revisions came out bit for bit as the runs of record, slc, rec, slc-a1
  and rec-a1 said SIGNOFF PASS, and `make targets`, `make verify` and
  `make a1-checks` passed. `make handoff` then built both revisions' views
  in the same clone.
- `make signoff` now counts a sign-off step whose verdict is not PASS as
  failed (OPEN in the summary), since `signoff` exits 0 on an open verdict
  and signoff-run-2 ended with status 0 while darter was open.

Open, with the figures and attempts in signoff/pending:

- The top's aspect-ratio goal at darter and darter-a1 (a 'tool:' row,
  tried again with signoff 1.6d with the same result; `make target-outline`
  passes at 2.0000). With it, `make signoff` ends failed on the two top
  steps, and release 1.0 is not signed off: `signoff run --release` is run
  only where every level of both revisions says SIGNOFF PASS.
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
