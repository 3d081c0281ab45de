================================================
Run 07: first release run, record check failed
================================================

The locked limits gained the frozen outline as two goals, the die area
and the aspect ratio. The IR check was fed at the crossings of the
chip's TopMetal2 grid with the block's TopMetal1 straps, and the own
checks' bad inputs became faults of the sign-off configuration. Commit
5778cc7 was then cloned afresh, with the locked limits beside it, and
built and signed off by ``make release`` at four threads, under the
release bars. The clone rebuilt the layout of run 06 with the same
figures.

The run took 52 minutes, while CI ran on another clone. Every check
passed but the record check, as the sign-off command's last lines show:

::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       7 of 7 items passed, 44 s
    FAIL  record       18 of 19 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect
    SIGNOFF FAIL wigton_tq (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

The new goal die_aspect is a figure of its own, and runs/signoff.csv,
written by run 06 before the goal existed, did not hold it. Every
recorded figure lay within its 2% of the file. The own checks passed on
the same layout, and the hand-off package was not written, because the
release target stops after a failed sign-off.

The fix was to record the figure: the sign-off command was run with
``--record`` on the placement, bench and goals checks of the same
layout, which renews their figures in runs/signoff.csv, and the file was
committed. The IR figures of this run, fed at 378 VDD and 364 VSS
points, are compared below with run 06, whose supplies were ideal along
every TopMetal1 strap.

=======  =============================  ====================
Rail     Run 06, ideal straps           Run 07, crossings
=======  =============================  ====================
VDD      0.343% (4.11 mV)               0.346% (4.15 mV)
VSS      0.174% (2.09 mV)               0.180% (2.16 mV)
=======  =============================  ====================

Both drops peak beside the clk trunk near the middle of the die
(1,025 um, 438 um), between feed points, so the sparse feed adds little
to the drop through the rails and via stacks beneath the straps.
