=====================================================
Run 27: release 1.4 from a clean clone, miss listed
=====================================================

Commit 4bbf596 was cloned afresh with the locked limits beside it, and
``make release`` ran at four threads from an empty build folder: the
synthesis, the flow to the ECO, the GDS and views, the release 1.2
layout for its abstract (built from commit 4009430 by its own Makefile,
4 minutes, final DEF MD5 59b57fda... as required), both sign-off
configurations side by side under the release bars, the own checks,
the open-items step and the hand-off package. The release summary
reads:

::

    release 1.4
    commit  4bbf5962bf4eb5c9e41c826bf88d1177cd332aed
    changes 0 files
    grades  5.612 ns 6.734 ns
    threads 4
    start   2026-12-23 04:10:44 UTC
    open    1 listed in signoff/pending: targets-utilization
    minutes 53
    status  0

The final DEF has layout 3's MD5 sum (ccc17e4519979d3f39ea4096f9884569,
run 24). A second clean clone of the same commit was laid out at
THREADS=8 through the ECO, side by side; its final DEF has the same
sum.

Sign-off
========

Both configurations gave SIGNOFF PASS under the release bars, each with
31 checks passed and frozen, rebuilt and levels not applicable:

::

    SIGNOFF PASS wigton_tq_178: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS wigton_tq: 31 passed; not applicable: frozen, rebuilt, levels

The goals check passed 11 of 11 in each, the faults check 14 of 14
(``targets_bad_layout`` caught on its pins line) and the record 20 of
20.

==========================================  ==========  ==========
Figure                                      178.2 MHz   148.5 MHz
==========================================  ==========  ==========
Setup, slow, func (ns)                      +0.152      +0.789
Setup, slow, shift (ns)                     +1.364      +2.363
Hold, fast, func and shift (ns)             +0.037      +0.037
Hold, slow (ns)                             +0.076      +0.076
Power on the workload, typical (mW)         71.70       60.56
Clock power (mW)                            15.00       12.61
SRAM power (mW)                             13.28       11.34
Static IR drop, VDD and VSS                 0.36%,      0.30%,
                                            0.20%       0.17%
Mean clk arrival, slow, goal (ns)           1.677       1.677
Port skew, clk, slow (ns)                   0.128       0.128
Clock pin slew, typical (ps)                116.73      116.73
Placed cells, sign-off placement            60,606      60,606
Utilization, sign-off placement             52.94%      52.94%
Synthesized cells                           46,532      46,532
Coverage, own bench, lines and branches     99.7%,      99.7%,
                                            99.0%       99.0%
Mutants caught, own bench, all and control  86.7%, 90%  86.7%, 90%
DRC violations, release deck                0           0
==========================================  ==========  ==========

The release bars count coverage and mutants by the design's own bench
alone. There mutant 9 (the test enable of a clock gate inverted)
survives beside 20, 24, 28, 92 and 96; the scan-gate bench catches it,
and the non-release run 24 counted 90% with it. Release 1.3's release
run read the same 86.7%. The release bars leave the kit's extra DRC
rules out for a design of this size; they ran in a run of their own,
below.

Own checks, open items and hand-off
===================================

The own checks passed on the same layout: scan shift through all eight
chains, the four-state reset of the RTL and netlist, the 33 state-file
ports (worst setup +0.288 ns, worst hold +0.053 ns at 178.2 MHz), the
spare cells (1,387 in 73 clusters, REVISION 1), the clock gate slew
(88.3 ps), the 137 delay cells before SRAM inputs (every path through
them meets setup) and the targets, whose utilization line printed open:

::

    OPEN utilization      52.94% of 2815838 um2 (cells 1085071, SRAMs 405676 um2),
                          target at most 52.5%, cells at most 1072639 um2;
                          listed as targets-utilization: ...
    PASS insertion clk    mean slow 1.680 ns, fast 0.743 ns, limit 1.871 ns
    PASS port skew clk    0.128 ns over 1105 port registers, limit 0.300 ns

The abstract check passed, and the comparison with release 1.2's
abstract found the outline, pins and obstructions equal, with new
antenna figures on 372 pins. The open-items step found the one own row
shown open, and ``make signoff`` ended
``signoff: OPEN, own rows listed in signoff/pending: targets-utilization``.
The hand-off package has 19 files and its manifest, which reads:

::

    release     1.4
    commit      4bbf5962bf4eb5c9e41c826bf88d1177cd332aed
    uncommitted none
    ...
    Release 1.4 passes every check of the sign-off command at both grades,
    and so every limit of the requirements, and every target of its own but
    the one listed below, against which it is not signed off.
    Sign-off command: SIGNOFF PASS wigton_tq_178: 31 passed; ... (release_178);
    SIGNOFF PASS wigton_tq: 31 passed; ... (release_148).
    Open, listed in signoff/pending and not signed off: utilization 52.94% ...

SHA-256 sums of the package's main files: GDS a438e5e9...,
netlist a4594f47..., abstract 41c2ac4b..., 178.2 MHz slow model
4ac6b4f5....

Extra DRC rules
===============

``signoff run signoff/wigton_tq.toml -D build=build --only drc --out
build/signoff/drc_extra -j 4`` ran on the release build, beside the
release run, outside the release bars, so that the kit's extra rules
are read: 862 KLayout rules against the 590 of the release deck, in
3,922 s. It found 0 violations, 0 database shapes missing from the GDS
and 0 cells differing, and ended ``SIGNOFF PARTIAL``, as a run of one
check does. Density was not checked, as in every run before.

make signoff on main
====================

``make signoff THREADS=4`` ran in the worktree of commit 7413417, whose
build files equal those of 4bbf596, with ``build/`` holding a copy of
layout 3's build folder (the same final DEF) and release 1.2 taken from
the release run's build (``BASE_BUILT``), from 05:26 to 07:04 UTC. It
runs the sign-off command outside the release bars, with the kit's
extra DRC rules and the scan-gate bench. Both configurations gave
SIGNOFF PASS, 31 checks each, with DRC at 0 violations in 862 rules,
goals 11 of 11, faults 14 of 14, record 20 of 20, coverage 99.7% of
lines and 99.2% of branches, and mutants 90% (27 of 30) and 90% of the
control logic. Setup, hold and power equal the release run's. The own
checks passed with the utilization line open, and the last lines read:

::

    open: targets-utilization is open in build/backend/checks/targets.rpt (utilization)
    open: 1 listed in signoff/pending: targets-utilization
    signoff: OPEN, own rows listed in signoff/pending: targets-utilization
