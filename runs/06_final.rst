===============================================
Run 06: final layout and whole sign-off
===============================================

Two faults of run 05 were fixed in the flow, and the frozen RTL was taken
from synthesis through the whole flow and the whole sign-off command
again (commit f8ddadf for the flow, 715fe27 for design.json). The RTL is
that of commit dab4f92.

A first layout with both fixes, on the outline of run 05, routed with
1,076,944 um2 of cells, 53.2% of the core, because the bounded clusters
added clock buffers. The project's targets check failed on it:

::

    FAIL utilization      53.2% of 2785908 um2 (cells 1076944, SRAMs 405676 um2),
                          target at most 53%

Routed cell area had now ranged from 1,058,494 to 1,076,944 um2 between
layouts of the same netlist, so the outline was sized to hold the
largest at 52.7%, 2,083.68 x 1,388.94 um. On it the layout gave the
figures below.

===========  ===============  ==============  ===============
Step         Slow setup (ns)  Slow hold (ns)  Fast hold (ns)
===========  ===============  ==============  ===============
Placed       +0.533           -0.735          -0.345
Tree         +0.336           -0.750          -0.333
Repaired     +0.651           +0.127          +0.033
Global       +0.057           -0.034          -0.030
Repaired     +0.585           +0.171          +0.044
Routed       +0.506           +0.192          -0.004
ECO round 1  +0.506           +0.192          +0.068
===========  ===============  ==============  ===============

Global routing left 133 tracks of overflow on 79 gcell edges against the
adjusted capacity, all with free tracks, with the tightest area at 107%
of what detailed routing can fill. Detailed routing finished with no
router marker and no antenna violation, and one ECO round met setup, hold
and the design rules at both corners. By the databases' times, the tree
and its repair took 81 s, routing 63 s and the ECO 36 s at four threads.

The project's own checks passed: utilization 52.8% (1,082,224 um2 of
cells), port-register skew 0.109 ns on clk and 0.012 ns on hclk, clk
insertion 1.90 ns slow and 0.82 ns fast, every one of the 33 state-file
ports positive at both corners, the scan shift through every chain and
the four-state reset.

The whole sign-off command then passed every check in both modes at
every corner, as its last lines show:

::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS wigton_tq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are listed below and were written to runs/signoff.csv.

============================  ==============================================
Figure                        Value
============================  ==============================================
Setup slack                   +0.536 ns (recovery, slow corner), +0.603 ns
                              on data
Hold slack                    +0.067 ns (fast corner), +0.191 ns slow
Placed cells                  59,823 (48,529 synthesized)
Power                         83.2 mW on the workload run, typical corner
Static IR drop                0.34% on VDD, 0.17% on VSS
DRC, LVS                      0 violations, 0 opens, 0 shorts
Coverage                      99.6% of lines, 99.1% of branches
Mutants                       26 of 30 caught (86.7%), control 18 of 20
Goals                         18 cycles a block, latency 73 cycles,
                              2 contexts
============================  ==============================================

A clean clone of commit ef0a16c was then taken through ``make signoff``
at four threads in 45.5 minutes. It rebuilt the same layout, gave the
same sign-off figures and SIGNOFF PASS, with the lock comparison not
applicable because the clone had no locked limits beside it, and passed
the project's own checks.

Left unchecked. The command ran the kit's DRC deck without its extra
rules, which it leaves out above 10,000 cells, and did not check
density. IR drop was computed with ideal supplies on every TopMetal1
pin shape, and power without glitches. The equivalence checks compared
the design with scan_en and scan_mode at 0, and 202 of 30,454 compare
points of the RTL check rest on 20,000 random cycles, not on a proof.
