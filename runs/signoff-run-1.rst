signoff-run-1: make signoff from an empty build folder, stopped at the top
==========================================================================

``make signoff NUM_THREADS=7 A1_THREADS=4`` was started at 01:40 on a clean
clone of commit 95d4199, with ``build`` linked to an empty folder. The waves
of mk/signoff.mk ran the slice's build, sign-off and respin beside the
REC's build. flow/darter/setup.tcl was brought to commit 3e2f259 at 03:49,
before the top's stages began (04:25), to correct the list of the scan
inputs' flops (runs/darter-route-13.rst). No file that the partitions'
stages read differs between the two commits. The run was stopped at 04:49,
3 hours 9 minutes in, while the top was in detailed routing and the REC's
respin in its ECO, since darter-route-14 (the same top, 35 minutes ahead in
the working build folder) went into a full reroute in its ECO, and the run
would have ended after the session.

Summary lines (build/signoff-run/summary.txt)::

    PASS  views-slc (3115 s)
    PASS  signoff-slc (501 s)
    PASS  a1-slc (421 s)
    PASS  signoff-slc-a1 (779 s)
    PASS  views-rec (8983 s)
    PASS  signoff-rec (515 s)

The verdicts::

    SIGNOFF PASS slc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS slc-a1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in the clone's folder, so it reads
not applicable here, where the working runs pass it.

The partitions came out of the empty folder bit for bit as slc-route-10
and rec-route-9: final.def, the netlist, the LEF and the SS and FF Liberty
views of each have the same SHA-1 as in the working build folder, and so
do slc-a1's DEF and netlist (its GDS differs only in the stream's time
stamp). The sign-off figures of slc, rec and slc-a1 equal those of the
working runs except the RTL simulation's run time. The REC's build is the
longest step (2 hours 30 minutes, of which its detailed route took 4,120 s
and its buffer ECO 3,769 s), and the top waits for it.

Not run: the top's stages past detailed routing, rec-a1, the top's and
A1 top's sign-off, ``make targets``, ``make verify`` and ``make a1-checks``.

From the stage times of this run and of darter-route-14, a whole run would
take about 5.6 hours: the REC's build (8,983 s) and sign-off (515 s), the
top's build (about 6,700 s, 3,844 s of it the ECO), the top's sign-off
(about 840 s), ``make targets`` and ``make verify`` (about 900 s), and the
last wave, rec-a1's sign-off, the A1 top, its sign-off and ``make
a1-checks`` (about 2,200 s). The REC's respin (eco_rounds 5,775 s on
rec-route-9) runs beside the top's build. This is an estimate, not a
measured run.
