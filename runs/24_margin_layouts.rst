===============================================
Run 24: layouts of the release 1.4 flow
===============================================

The flow as it stood after the review of back-end section 12 was laid
out from the release 1.3 RTL, each commit from a clean build folder in
a worktree of its own, synthesis to the ECO, at four threads. Own
checks ran on each layout, and the sign-off command's slack, clocks and
electrical checks at 178.2 MHz (``--only``, with an ``--out`` of their
own) on layouts 1 and 3. Layout 3 then had a whole sign-off at both
grades (``make signoff``).

Layouts
=======

==========================================  ============  ============  ============
Figure                                      1 (21c13f3)   2 (87b077c)   3 (7fec02e)
==========================================  ============  ============  ============
Change                                      ECO aims and  state-file    state-file
                                            goals, 256x32 margins from  margins in the
                                            offset 0.60,  the tree      ECO alone, ECO
                                            synthesis     stage on      hold aim 0.04
                                            high effort                 ns
Cells (um2)                                 1,084,120     1,095,948     1,085,071
Utilization (target 52.5%)                  52.91%        53.33%        52.94%
ECO setup slow, hold fast (ns)              +0.076,       +0.073,       +0.076,
                                            +0.032        +0.031, not   +0.042
                                                          closed
State-file ports, worst setup, hold (ns)    +0.204,       +0.198,       +0.288,
                                            +0.050        not read      +0.053
Sign-off setup at 178.2 MHz, slow (ns)      +0.152        not run       +0.152
Sign-off hold, fast (ns)                    +0.0243       not run       +0.0368
Clock pin slew, typical (ps)                125.6         not run       116.7
Mean clk insertion, slow (ns)               1.677         not read      1.680
Final DEF MD5                               4ce81568...                 ccc17e45...
==========================================  ============  ============  ============

Layout 1 is the flow of commit 020b7bc as well, whose later change of
the clock gates' slew aim changed nothing on this netlist: both final
DEFs have the MD5 sum 4ce8156895c8e5c4efac962bb18213f7. On layout 1
sign-off read the worst hold 8 ps under the flow (+0.0243 against
+0.032 ns, a scan input of the state file), under the goal of +0.025
ns, and read port 11 of the state file kept +0.204 ns against the
target of +0.25 ns. Layout 2 took the state-file margins from the tree
stage on: the repair rebuilt the trellis logic for them, the cells grew
by 11,828 um2 and write port 11 fell to +0.198 ns. Layout 3 gives the
margins to the ECO alone and raises its hold aim, for 951 um2 more than
layout 1.

Checks of layout 3
==================

- targets: FAIL utilization 52.94% (cells 1,085,071 um2, at most
  1,072,639); outline, pins, insertion clk (1.680 ns slow), port skew
  clk (0.128 ns), insertion and port skew hclk passed.
- state-file-ports: every port keeps 0.250 ns of setup and 0.040 ns of
  hold at both corners; worst setup read port 3 at +0.288 ns, worst
  hold write port 7 at +0.053 ns.
- clock-gate-slew: PASS, 88.3 ps, 0 of 217 over 135 ps.
- sram-hold-cells: 137 delay cells before SRAM inputs, every path
  through them meets setup, the worst with +2.854 ns.
- sram-offsets: routed slow offsets 0.501 to 0.741 ns, u_surv_bank_0
  0.008 ns under its aim of 0.60 ns, worst read slack +0.160 ns
  (u_coef_bank_1).
- spares: PASS, 1,387 spare cells in 73 clusters.
- equivalence: the placed netlist proved equal to the RTL.
- check-floorplan: every target met.
- sign-off at 178.2 MHz, ``--only slack,clocks,electrical``: PASS
  each; worst setup +0.152 ns in the traceback's choice logic, worst
  hold +0.0368 ns into a state-file scan input, clock pin slew 116.73
  ps, 0 of 9,695 pins over 135 ps.

Second thread count
===================

Commits 21c13f3 and 7fec02e were laid out at THREADS=8 as well, each in
a worktree and build folder of its own, through the ECO. Each final DEF
equals that of the same commit at four threads byte for byte
(4ce81568... and ccc17e45...).

Whole sign-off of layout 3
==========================

SIGNOFF_RESULTS
