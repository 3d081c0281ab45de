================================================================
Run 32: both outlines signed off together; state-file write port
================================================================

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` ran on main at commit
e0926cd, both outlines side by side, each with the sign-off command at
its grades and then the own checks. The command's figures were written
to ``runs/signoff.csv`` for the three configurations (commit 5024a98).
Each configuration ran in about 45 minutes. The command's verdicts:

::

    SIGNOFF FAIL wigton_tq_178 (not signed off): 29 passed; failed: faults; not applicable: frozen, rebuilt, levels, record
    SIGNOFF FAIL wigton_tq (not signed off): 29 passed; failed: faults; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS wigton_tq_wide: 30 passed; not applicable: frozen, rebuilt, levels, record

The wide outline passed its own checks too and ended ``signoff: PASS``,
with the faults check at 16 of 16 (the new contexts_late_start_reads
among them). The 3:2 layout failed one item of the faults check and
the state-file port check, both for one port:

::

    error state_file_ports_uncertainty: the command fails without the fault:
          Error: state_file_ports.tcl, 109 ports: 1 of 132 slacks (33 ports, two
          sides, two corners) are missing or under 0.250 ns of setup or 0.040 ns of hold
    write 10            0.249      0.473      3.379      0.071

Write port 10 kept +0.249 ns of setup at 178.2 MHz against the +0.25 ns
of specification section 9.1. The ECO gave the read ports of the state
file a margin of their own but repaired the write ports to its general
aim alone, which had sufficed on every earlier layout. Commit 3a23e65
gives the write ports the same 0.20 ns margin. Rebuilt from the routed
layout in a clone, write port 10 reads +0.327 ns, every port passes,
and utilization stays at 52.85% (cells 1,082,371 um2). The release run
(run 33) signs that layout off.

``make signoff`` itself ended with a shell syntax error after both
outlines had finished, because the release summary's file name is empty
there; commit 9ab002a quotes it. Until then ``make signoff`` of both
outlines had not been run on main.

The figures of the three configurations, from this run:

==========================================  ============  ============  ============
Figure                                      3:2, 178.2    3:2, 148.5    Wide, 148.5
                                            MHz           MHz           MHz
==========================================  ============  ============  ============
Setup, slow, func (ns)                      +0.072        +0.803        +0.454
Setup, slow, shift (ns)                     +1.098        +2.098        +2.304
Hold, fast, func and shift (ns)             +0.049        +0.049        +0.074
Hold, slow (ns)                             +0.218        +0.218        +0.259
Power on the workload, typical (mW)         71.27         60.20         57.89
Clock power (mW)                            14.34         12.05         10.14
Static IR drop, worst rail                  0.39%         0.33%         0.07%
Mean clk arrival, slow (ns)                 1.640         1.640         1.844
Port skew, clk, slow (ns)                   0.123         0.123         0.243
Clock pin slew, typical (ps)                111.5         111.5         98.0
Placed cells                                60,155        60,155        58,036
Utilization                                 52.85%        52.85%        51.59%
Lines and branches, own bench               99.7%, 98.8%  99.7%, 98.8%  99.7%, 98.8%
Mutants, own bench, all and control         86.7%, 90%    86.7%, 90%    86.7%, 90%
==========================================  ============  ============  ============

Goals passed 12 of 12 in each configuration, the backlog goal among
them at 18 cycles a block. The survivors are mutants 20, 24, 28, 92 and
96, as before. DRC ran without the kit's extra rules and density was
not checked. The wide layout of this run still had spare_013_low_1
routed again on Metal2; a wide layout built without that step, in a
clone of commit e0926cd, passed the parasitics check 3 of 3
(``signoff run signoff/wigton_tq_wide.toml --only parasitics``), so the
step was retired to ``eco/`` by commit 3a23e65.
