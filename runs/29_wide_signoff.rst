=====================================================
Run 29: the wide layout signed off, CI of both chains
=====================================================

Sign-off
========

The wide layout of commit 97a2522 (run 28, with spare_013_low_1 routed
again on Metal2) was judged by
``signoff run signoff/wigton_tq_wide.toml -D build=build/wide --out
build/wide/signoff/full_148 -j 4``, outside the release bars, with the
kit's extra DRC rules and the scan-gate bench, beside other runs on the
machine (6,413 s for the DRC check). It ended:

::

    SIGNOFF PASS wigton_tq_wide: 31 passed; not applicable: frozen, rebuilt, levels

The run before it, on the layout of commit c906934, failed its
parasitics check on one net, which the ECO of commit 97a2522 mends:

::

    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 1 of 57781 loaded nets have no or partial
                 parasitics (unrouted or open?): spare_013_low_1

==========================================  ============
Figure, wide layout at 148.5 MHz            Value
==========================================  ============
Setup, slow, func (ns)                      +0.492
Setup, slow, shift (ns)                     +1.482
Hold, fast, func and shift (ns)             +0.056
Hold, slow (ns)                             +0.263
Power on the workload, typical (mW)         58.27
Clock power (mW)                            10.32
SRAM power (mW)                             11.34
Static IR drop, worst rail                  0.13% (1.58 mV)
Mean clk arrival, slow, goal (ns)           1.812
Mean clk arrival, fast (ns)                 0.783
Port skew, clk, slow (ns)                   0.159
Clock pin slew, typical (ps)                110.1
Placed cells, sign-off placement            58,343
Utilization, sign-off placement             51.67%
Coverage, all benches, lines and branches   99.7%, 99.2%
Mutants caught, all benches and control     90%, 90%
DRC violations, with the extra rules        0
==========================================  ============

The goals check passed 11 of 11, the faults check 14 of 14 (the common
faults and floorplan_wide_as_3x2) and the record 20 of 20 against the
figures that ``--record`` wrote for the wide configuration into
``runs/signoff.csv`` (commit 9cdeec5). The IR check was fed only at the
384 VDD and 352 VSS crossings of ``signoff/wigton_tq_wide_sources.toml``.
Density was not checked. The fault compare_lef_wide_moved_pin was added
after this run and first runs in the release run.

CI
==

``.ci/run`` with an empty HOME ran from a clean clone of commit 0765cfe
in 991 s (16 min 31 s): the synthesis (78 s), then the 3:2 chain (919
s: the bench with mutants and coverage, the 178.2 MHz bench, placement,
equivalence, early sign-off and floorplan check) beside the wide chain
(169 s: unit and random-start benches, placement, equivalence, early
sign-off, floorplan check, and the wide placed layout judged as 3:2):

::

    FAIL outline            3x2: die 2420.16 x 1210.02 um, 2.000:1 against 1.500:1, long side south
    ci: chain wide took 169 s

A first clean-clone run of commit 4e9f7c0 failed its wide chain on the
floorplan check, which asked for the 3:2 layout's placed DEF: the wide
make had taken the calling make's exported variables. Commit 0765cfe
starts each outline's make without them. Commit 487441b then moved the
178.2 MHz bench (108 s) to the wide chain; CI has not been run again
from a clean clone since.

Release 1.4 from its commit
===========================

Commit 4bbf596 was cloned afresh with the locked limits of its own
release beside it (the lock of that day, without the wide limits file,
whose absence would fail today's lock check) and ``make release``
passed at four threads in 78 minutes, beside the runs above:

::

    open    1 listed in signoff/pending: targets-utilization
    status  0

Both configurations gave SIGNOFF PASS with 31 checks. The final DEF has
layout 3's MD5 sum (ccc17e45...), and the package's netlist (a4594f47...)
and abstract (41c2ac4b...) equal release 1.4's. The GDS differs from
release 1.4's in 2,904 of its 62,855,170 bytes, the dates that each
structure record carries. Release 1.3 was not built again this session.
