=====================================================================
Run 37: release 1.7 under the release bars, both outlines
=====================================================================

Commit e44420d, which copies the locked testbench with its new phase of
waiting blocks into ``tb/`` and changes nothing else, was cloned afresh
with the locked limits beside it, and ``make release THREADS=4`` ran
from an empty build folder: the shared synthesis and the release 1.2
layout (final DEF MD5 59b57fda... as required), then the 3:2 and the
wide outline side by side, their sign-off under the release bars, the
own checks and both hand-off packages. It took 30 minutes and ended
``signoff: PASS`` with status 0:

::

    SIGNOFF PASS wigton_tq_178: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS wigton_tq: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS wigton_tq_wide: 31 passed; not applicable: frozen, rebuilt, levels
    all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The lock check passed 3 of 3 with the copied testbench, goals 12 of
12, record 21 of 21 against run 35's figures (no figure moved, so the
record was not renewed), and faults 17, 17 and 18. The own checks of
both layouts passed: targets with no listed row, state-file ports,
spares, clock gate slew, SRAM hold cells, scan shift, reset, the
abstract comparison and the package size check. The packages are
``build/handoff`` (20 files) and ``build/wide/handoff`` (16 files),
each with a manifest naming commit e44420d and no uncommitted change.

Mutants
=======

At a release the sign-off command counts the design's own bench alone.
Mutant 21, which inverts ``beat == 3'd7`` in last_leaving of
``rtl/tq_input_buffer.sv`` and survived run 36, is caught by the context
run (``test=context`` in ``mutants.csv``). The survivors are 9, 20, 25
and 29, the four of release 1.6 renumbered, and 92 and 97 in control
logic, all as in run 36.

The context run's new phase counted 470 blocks dispatched after waiting
for their turn at 6.734 ns (both outlines) and 475 at 5.612 ns, where
hclk register writes fall differently against clk. The run simulated
189 us in 1.2 s of wall time, against 126 us and 1.0 s in run 36, and
the eleven runs took 5.3 to 5.5 s of simulation together.

Figures
=======

The final DEFs have MD5 sums 033b8d78... (3:2) and a9334db5... (wide),
the same as in run 36, so every layout figure equals run 36's. The
figures of the release run's sign-off and targets check:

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
Mean clk arrival, fast, targets check (ns)  0.755         0.755         0.803
Mean hclk arrival, slow, targets check      0.554         0.554         0.563
(ns)
Port skew, clk, targets check (ns)          0.128         0.128         0.072
Port skew, hclk, targets check (ns)         0.010         0.010         0.027
Clock pin slew, typical (ps)                100.4         100.4         101.6
Clock gate CLK slew, typical (ps)           113.0         113.0         93.9
Utilization                                 52.40%        52.40%        51.69%
Placed cells                                59,100        59,100        58,436
Lines, branches covered                     99.7%, 98.7%  99.7%, 98.7%  99.7%, 98.7%
Mutants, all and control                    86.7%, 90%    86.7%, 90%    86.7%, 90%
==========================================  ============  ============  ============

DRC with the kit's extra rules
==============================

The release bars leave out the kit's extra DRC rules. They were run
afterwards on this build's GDS of each outline, side by side, each with
its own output folder (``signoff run signoff/wigton_tq_178.toml --only
drc`` and the same with ``signoff/wigton_tq_wide.toml``): both passed
the 862 rules with no marker, the 3:2 GDS in 1,722 s and the wide GDS in
1,715 s. Density is not checked by that run, as the command notes.

CI
==

``.ci/run`` ran from a clean clone of commit 3d21e4c, which records this
release and changes no built input, with an empty home: 481 s, both
chains (3:2 in 443 s, wide in 149 s), no failed target, and the wide
placement judged as 3:2 failed its outline as it must.
