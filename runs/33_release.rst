==================================
Run 33: release 1.6, both outlines
==================================

Commit 5024a98 was cloned afresh with the locked limits beside it, and
``make release THREADS=4`` ran from an empty build folder: the shared
synthesis and release 1.2 layout (final DEF MD5 59b57fda... as
required), then the 3:2 and the wide outline side by side, each through
its flow, GDS, views, the sign-off command under the release bars at
its grades, the own checks, open items and hand-off package. The
summary, ``build/release_1.6.txt``, reads in part:

::

    release 1.6
    commit  5024a9876b23c770c051fa75d48d595087f17caa
    changes 0 files
    threads 4
    minutes 30
    == 3x2, package build/handoff
    open    1 listed in signoff/pending for the 3x2 outline: targets-utilization
    status  0
    == wide, package build/wide/handoff
    open    none listed in signoff/pending for the wide outline
    status  0
    signoff: OPEN, 3x2 own rows listed in signoff/pending for the 3x2 outline: targets-utilization

All three configurations passed under the release bars, with goals 12
of 12 (the backlog goal among them), record 21 of 21 against the
figures of run 32, and faults 15, 15 and 16:

::

    SIGNOFF PASS wigton_tq_178: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS wigton_tq: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS wigton_tq_wide: 31 passed; not applicable: frozen, rebuilt, levels

The 3:2 layout has the state-file write ports repaired (commit
3a23e65): every port keeps +0.25 ns of setup and +0.04 ns of hold at
178.2 MHz, the worst +0.272 ns (read port 0) and +0.056 ns (write port
15). The wide final DEF (MD5 b32df06d...) equals that of the clone
built without the Metal2 reroute in run 32, whose parasitics check
passed.

==========================================  ============  ============  ============
Figure                                      3:2, 178.2    3:2, 148.5    Wide, 148.5
                                            MHz           MHz           MHz
==========================================  ============  ============  ============
Setup, slow, func (ns)                      +0.077        +0.808        +0.454
Setup, slow, shift (ns)                     +1.098        +2.098        +2.304
Hold, fast, func and shift (ns)             +0.049        +0.049        +0.074
Hold, slow (ns)                             +0.210        +0.210        +0.259
Power on the workload, typical (mW)         71.29         60.22         57.89
Clock power (mW)                            14.37         12.08         10.14
Static IR drop, worst rail                  0.40%         0.34%         0.07%
Mean clk arrival, slow, sign-off (ns)       1.649         1.649         1.844
Mean clk arrival, slow, targets check (ns)  1.659         1.659         1.840
Port skew, clk, targets check (ns)          0.124         0.124         0.245
Clock pin slew, typical (ps)                131.1         131.1         98.0
Clock gate CLK slew, typical (ps)           99.0          99.0          98.0
Placed cells                                60,124        60,124        58,036
Utilization                                 52.85%        52.85%        51.59%
Spare cells                                 1,349 in 71   1,349 in 71   1,368 in 72
Delay cells before SRAM inputs              156           156           42
==========================================  ============  ============  ============

The backlog figure was 18 cycles a block and the latency 73 cycles in
each configuration. Lines and branches by the design's own bench were
99.7% and 98.8%, and mutants 86.7% (control 90%), survivors 20, 24, 28,
92 and 96. DRC ran without the kit's extra rules and density was not
checked.

Packages
========

The 3:2 package has the 20 files of release 1.5's, with the netlist
(MD5 fa44d4dd...), abstract (03b2b46c...) and GDS (SHA-256 d2a66752...)
of the new layout, and passed the LEF comparison with release 1.2
(pins equal, antenna figures new) and the size check. The wide package
has its 16 files (netlist ee83bcdf..., abstract d64cfa5f..., GDS
e36fd965...), passed its LEF comparison (140 south pins in place, 259
north pins at the new edge) and its size check.

CI
==

``.ci/run`` ran from a clean clone of commit 5024a98 with an empty home
folder, beside the release run, and passed in 586 s: the 3:2 chain in
544 s and the wide chain, with the contexts bench at C = 2, 3 and 4, in
188 s.
