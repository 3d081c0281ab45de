====================================================================
Run 35: both outlines signed off with the opened region; Metal2 net
====================================================================

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` ran on main at commit
d3d4a8d, both outlines side by side, on the layouts of run 34 with the
trellis region opened for the trees. The command's figures were written
to ``runs/signoff.csv`` for the three configurations (commit a4807fd).
The verdicts:

::

    SIGNOFF FAIL wigton_tq_178 (not signed off): 29 passed; failed: parasitics; not applicable: frozen, rebuilt, levels, record
    SIGNOFF FAIL wigton_tq (not signed off): 29 passed; failed: parasitics; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS wigton_tq_wide: 30 passed; not applicable: frozen, rebuilt, levels, record

Every other check of the 3:2 configurations passed, goals 12 of 12 and
faults 17 of 17 among them, with the two new contexts faults. The wide
outline passed its own checks too and ended ``signoff: PASS``. The 3:2
failure was one net:

::

    fail slow_1p08V_125C: 1 of 58544 loaded nets have no or partial parasitics
         (unrouted or open?): spare_046_low_1

It is the fault that spare_013_low_1 of the wide layout showed up to
release 1.5 (run 29): sign-off's extraction reads a spare tie net open
though routing and LVS find it whole. Commit 0385df5 puts the ECO's
Metal2 step back into the flow for the nets of ``eco_metal2_nets``, now
spare_046_low_1 of the 3:2 outline. Rebuilt from commit d3d4a8d with
that change in a second checkout, the layout passed ``signoff run
signoff/wigton_tq_178.toml --only parasitics`` (3 of 3 items), and the
ECO's own timing was unchanged (+0.071 ns setup at 5.612 ns, +0.069 ns
hold). The release run (run 36) signs off that layout.

The figures of the command, from ``runs/signoff.csv`` of this run:

==========================================  ============  ============  ============
Figure                                      3:2, 178.2    3:2, 148.5    Wide, 148.5
                                            MHz           MHz           MHz
==========================================  ============  ============  ============
Power on the workload, typical (mW)         68.45         57.83         58.35
Cell area (um2)                             1,069,890     1,069,890     1,066,770
Wire length (um)                            4,424,160     4,424,160     4,251,480
Synthesized cells                           46,493        46,493        46,493
==========================================  ============  ============  ============

Against the release 1.6 record the 3:2 layout draws 2.82 mW less at
178.2 MHz and 2.37 mW less at 148.5 MHz, with 185,300 um less wire. The
wide layout draws 0.46 mW more than release 1.6's, on the new netlist.

Not checked here: the 3:2 layout with the Metal2 net was signed off
only for its parasitics before the release run.
