=====================================================================
Run 36: release 1.7 under the release bars, mutants short of the bar
=====================================================================

Commit a4807fd was cloned afresh with the locked limits beside it, and
``make release THREADS=4`` ran from an empty build folder: the shared
synthesis and release 1.2 layout (final DEF MD5 59b57fda... as
required), then the 3:2 and the wide outline side by side. It took 32
minutes and stopped before the hand-off packages, because each of the
three configurations failed one check under the release bars:

::

    SIGNOFF FAIL wigton_tq_178 (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels
    SIGNOFF FAIL wigton_tq (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels
    SIGNOFF FAIL wigton_tq_wide (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels
    fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

Every other check passed in all three, among them goals 12 of 12,
record 21 of 21 against run 35's figures, faults 17, 17 and 18, and the
parasitics of the 3:2 layout with spare_046_low_1 on Metal2. The own
checks of both layouts passed: targets (3:2 utilization 52.40%, no
listed row), state-file ports, spares, clock gate slew, SRAM hold cells,
scan shift, reset and the abstract comparison.

Mutants
=======

At a release the sign-off command counts the design's own bench alone,
the locked ``tb/tb_wigton_tq.sv``. Its survivors are 9, 20, 21, 25 and
29. Four of them are the survivors of release 1.6 (9, 20, 24 and 28
then), renumbered because the draw now holds one mutant more. The new
one is on the mend's own expression:

::

    survivor 21 (all): rtl/tq_input_buffer.sv:261: 'beat == 3'd7' inverted,
             in the logic of u_input_buffer.last_leaving

The mutant starts the bank read of a newest block's word 7 when any
beat but beat 7 of the next block arrives between gaps 13 - 2C and
16 - 2C, and no longer when beat 7 does. The compiled mutant bench of
this run was run by hand with ``+signoff_mutant=21`` and
``+signoff_mutant=29`` for all eleven tests of the locked bench at
seeds 1 to 20: every run ended ``BENCH PASS``, so no seed in the
design's plusargs would catch either. The contexts bench catches
mutant 21 (``make contexts`` with the expression edited so): blocks
leave late at C = 2 and 3 in the waiting phase, and the bursts phase
reads 4 wrong beats at C = 3 and 1,023 at C = 4, where the early read
returns a word 7 not yet written. The contexts bench is not the
design's own bench, so it does not count at a release, and the locked
bench cannot be changed here. The draw and the design stay as they
are, so release 1.7 is not made.

Figures
=======

The figures of the release run's sign-off:

==========================================  ============  ============  ============
Figure                                      3:2, 178.2    3:2, 148.5    Wide, 148.5
                                            MHz           MHz           MHz
==========================================  ============  ============  ============
Setup, slow, func (ns)                      +0.146        +0.865        +0.414
Setup, slow, shift (ns)                     +1.227        +2.227        +2.001
Hold, fast, func and shift (ns)             +0.073        +0.073        +0.040
Hold, slow (ns)                             +0.280        +0.280        +0.249
Power on the workload, typical (mW)         68.45         57.83         58.35
Clock power (mW)                            11.98         10.06         10.72
Static IR drop, worst rail                  0.09%         0.07%         0.11%
Mean clk arrival, slow, sign-off (ns)       1.724         1.724         1.806
Mean clk arrival, slow, targets check (ns)  1.733         1.733         1.813
Port skew, clk, targets check (ns)          0.128         0.128         0.072
Clock pin slew, typical (ps)                100.4         100.4         101.6
Clock gate CLK slew, typical (ps)           113.0         113.0         93.9
Utilization                                 52.40%        52.40%        51.69%
Placed cells                                59,100        59,100        58,436
Spare cells                                 1,349 in 71   1,349 in 71   1,444 in 76
Lines, branches covered                     99.7%, 98.7%  99.7%, 98.7%  99.7%, 98.7%
Mutants, all and control                    83.3%, 90%    83.3%, 90%    83.3%, 90%
==========================================  ============  ============  ============

The final DEFs have MD5 sums 033b8d78... (3:2) and a9334db5... (wide,
the same as in runs 34 and 35). The layout pictures in ``doc/`` were
drawn from this build by ``make picture``.

The kit's extra DRC rules, which the release bars leave out, were run
afterwards on this build's 3:2 GDS (``signoff run
signoff/wigton_tq_178.toml --only drc``, own output folder): 862 rules,
no marker, in 33 minutes. The wide final DEF is that of run 35, whose
drc check ran the same 862 rules and passed.

Not run: the hand-off packages, which follow a passed sign-off.
