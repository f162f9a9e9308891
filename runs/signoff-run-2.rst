signoff-run-2: make signoff from an empty build folder, run to the end
=====================================================================

``make signoff NUM_THREADS=7 A1_THREADS=4`` was run at 06:40 on a clean
clone of commit 68cef15, with ``build`` linked to an empty folder and no
change to any file during the run. It ended after 5 hours 10 minutes (18,598 s) with every step
passing: A0 and A1 built and signed off at every level, then ``make
targets``, ``make verify`` and ``make a1-checks``.

Summary lines (build/signoff-run/summary.txt)::

    PASS  views-slc (2799 s)
    PASS  signoff-slc (482 s)
    PASS  a1-slc (381 s)
    PASS  signoff-slc-a1 (579 s)
    PASS  views-rec (7611 s)
    PASS  signoff-rec (413 s)
    PASS  gds-darter (6695 s)
    PASS  report-darter (56 s)
    PASS  signoff-darter (862 s)
    PASS  targets (130 s)
    PASS  a1-rec (8790 s)
    PASS  verify (819 s)
    PASS  signoff-rec-a1 (690 s)
    PASS  a1-darter (95 s)
    PASS  signoff-darter-a1 (905 s)
    PASS  a1-checks (322 s)
    wall time 18598 s

The verdicts::

    SIGNOFF PASS slc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS slc-a1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN darter (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rec-a1: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    SIGNOFF OPEN darter-a1 (not signed off): 28 passed; open: goals; not applicable: lock, antenna, rebuilt, faults, record

The lock check had nothing to compare in the clone's folder, so it reads
not applicable there, and each level shows one check fewer than in the
working runs, where the lock passes. darter and darter-a1 are open only on
the goals check, whose aspect-ratio goal sign-off cannot evaluate (the
'tool:' rows in signoff/pending). ``make target-outline``, which stands in
for it, passed in ``make targets`` at 381.240 by 190.620 um, 2.0000.

Every database came out bit for bit as in the working build folder: the
final DEF, netlist, LEF and the SS and FF Liberty views of slc and rec
(slc-route-10, rec-route-9), and the top's 6_grt.odb, 7_route.odb,
7_eco.odb, final.odb and final.def (darter-route-14) have the same SHA-1.
runs/signoff.csv, which each sign-off run rewrites with ``--record``, came
out unchanged. The figures of the README's table are therefore the figures
of this run.

The project's own checks in the run::

    CHECKED darter: outline 381.240 by 190.620 um, aspect ratio 2.0000 within 1.995 to 2.005
    CHECKED darter: VDD drop 1.751% (at most 2.0%), the top's 1.433% and slc's 0.318%
    CHECKED darter: VSS drop 1.404% (at most 2.0%), the top's 1.088% and slc's 0.317%
    SCAN PASS slc: 2 chains over 3585 edges
    SCAN PASS rec: 2 chains over 4306 edges
    SCAN PASS darter: 10 chains over 5807 edges
    FOURSTATE PASS: 24 control outputs known from edge k+10 to k+599
    func SS setup worst_slack_ps 6.6
    func FF hold worst_slack_ps 6.9
    shift SS hold worst_slack_ps 29.0
    shift FF hold worst_slack_ps 6.9
    CHECKED slc: 16 layers below M1 compared in 43 s, 0 shapes differ, build/slc/final.gds against build/a1/slc/final.gds
    CHECKED rec: 16 layers below M1 compared in 53 s, 0 shapes differ, build/rec/final.gds against build/a1/rec/final.gds
    CHECKED darter: 16 layers below M1 compared in 186 s, 0 shapes differ, build/darter/final.gds against build/a1/darter/final.gds
    CHECKED slc: change 1 (clear-on-read rule) uses 2 spare cells (2 INVx2) and rewires 2 other cells, 29507 instances in both netlists
    CHECKED rec: change 2 (noslot_seen) uses 6 spare cells (1 AO22x1, 4 NOR2x1, 1 SDFHx1) and rewires 1 other cells, 31712 instances in both netlists

Step times against the estimate of signoff-run-1:

=====================  ==========  ==========
step                   this run    estimate
=====================  ==========  ==========
views-slc              2,799 s     3,115 s
views-rec              7,611 s     8,983 s
gds-darter             6,695 s     about 6,700 s
of which 7_eco         4,070 s     3,844 s
signoff-darter         862 s       about 840 s
a1-rec                 8,790 s     (beside the top)
whole run              18,598 s    about 20,160 s
=====================  ==========  ==========

The REC's build and the REC's respin are the two longest steps, and the
top's ECO again routed the top in full, since the router's checker marked
the touched nets against the held ones, as on darter-route-14.

``make handoff`` is not a step of ``make signoff``. It was run next in the
same clone (8 s, ``handoff: 64 files in build/handoff``) and built the
views of both revisions from the run's databases. The A1 databases also
match the working build folder (the final DEF of slc-a1, rec-a1 and
darter-a1, and the A1 netlists of slc and rec).

A step reads PASS in the summary when its make ended without error. The
sign-off steps of darter and darter-a1 end without error on an open
verdict, so their verdicts are the lines above, not the summary's PASS.

The run ended with status 0 although darter and darter-a1 were open,
because ``signoff`` exits 0 on an open verdict. mk/signoff.mk now counts a
sign-off step as failed, OPEN in the summary, unless its verdict line says
PASS. ``make signoff SIGNOFF_WAVES=signoff-darter`` on the working build
folder then gave::

    OPEN  signoff-darter (892 s)
    SIGNOFF OPEN darter (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    wall time 892 s
    make: *** [mk/signoff.mk:23: signoff] Error 1
