slc-route-10 rebuilt on the twelfth pass
========================================

The slice was built from an empty build folder on a new machine (``make
views-slc NUM_THREADS=7``, 21:10 to 21:59, 1_synth to 6_report_shift), its
A1 made from it (``make a1-slc A1_THREADS=4``), and both signed off. The
slice's RTL did not change in this pass. The final report stage then ran
again for the hand-off SDCs that it now writes, and the buffer ECO's route
stage ran again after commit f35f87b (a full ECO route stops after 17
passes), on commit d07b385:

==========================  ====================================
step                        result
==========================  ====================================
5_fix (full ECO route)      1,298 s, 6 passes, 0 violations
final DEF, netlist, LEF,    the same SHA-1 before and after
Liberty SS and FF           f35f87b, and the figures of
                            slc-route-10
``make signoff-slc``        SIGNOFF PASS, 28 checks
``make signoff-slc-a1``     SIGNOFF PASS, 29 checks
==========================  ====================================

Sign-off figures::

  setup_slack_ns=0.018428 hold_slack_ns=0.007474 synth_cells=23459
  cell_area_um2=4973.7 power_mw=38.174 (slc)
  setup_slack_ns=0.018423 hold_slack_ns=0.007474 synth_cells=23463 (slc-a1)

runs/signoff.csv came out unchanged. Both sign-off runs read this pass's
bench, with the cases of the host path. The SHA-1 of the final DEF is
7250779d54aa3961d2b34245cb40b87fb4bfff09 in both builds. Earlier builds'
SHA-1 were not kept, so the claim of bit-for-bit equality with
slc-route-10 rests on the unchanged sign-off figures and signoff.csv.
