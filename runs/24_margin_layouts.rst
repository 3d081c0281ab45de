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

==========================================  ==============  ==============  ==============
Figure                                      1 (21c13f3)     2 (87b077c)     3 (7fec02e)
==========================================  ==============  ==============  ==============
Change                                      ECO aims and    state-file      state-file
                                            goals, 256x32   margins from    margins in the
                                            offset 0.60,    the tree stage  ECO alone, ECO
                                            synthesis at    on              hold aim
                                            high effort                     0.04 ns
Cells (um2)                                 1,084,120       1,095,948       1,085,071
Utilization (target 52.5%)                  52.91%          53.33%          52.94%
ECO setup slow, hold fast (ns)              +0.076, +0.032  +0.073, +0.031  +0.076, +0.042
ECO closed                                  yes             no              yes
State-file ports, worst setup, hold (ns)    +0.204, +0.050  +0.198, not     +0.288, +0.053
                                                            read
Sign-off setup at 178.2 MHz, slow (ns)      +0.152          not run         +0.152
Sign-off hold, fast (ns)                    +0.0243         not run         +0.0368
Clock pin slew, typical (ps)                125.6           not run         116.7
Mean clk insertion, slow (ns)               1.677           not read        1.680
Final DEF MD5                               4ce81568...     not kept        ccc17e45...
==========================================  ==============  ==============  ==============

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

``make signoff BASE_BUILT=...`` in the worktree of commit 7fec02e, with
``build/`` linked to layout 3's folder and release 1.2 taken from run
22's build, ran both configurations side by side at four threads each,
with the kit's extra DRC rules, from 01:40 to 02:49 UTC.

Both ended SIGNOFF FAIL with 29 checks passed and two failed:

- faults, 13 of 14: ``targets_bad_layout`` could not be planted,
  because its command, the targets check, already fails on the clean
  copy (utilization 52.94% against 52.5%);
- record, 18 of 20: ``synth_cells: 46532, recorded as 48048`` and
  ``wire_length_um: 4.5901e+06, recorded as 4.8384e+06``, moved by
  synthesis at high effort.

The goals check passed 11 of 11 in each, DRC with the extra rules found
0 violations, and LVS, IR, power, coverage and mutants passed.

==========================================  ==========  ==========
Figure                                      178.2 MHz   148.5 MHz
==========================================  ==========  ==========
Setup, slow, func (ns)                      +0.152      +0.789
Setup, slow, shift (ns)                     +1.364      +2.363
Hold, fast, func and shift (ns)             +0.037      +0.037
Power on the workload, typical (mW)         71.70       60.56
Clock power (mW)                            15.00       12.61
SRAM power (mW)                             13.28       11.34
Static IR drop, worst rail                  0.36%       0.30%
Mean clk arrival, slow (ns)                 1.677       1.677
Port skew, clk (ns)                         0.128       0.128
Clock pin slew, typical (ps)                116.73      116.73
Utilization                                 52.94%      52.94%
Coverage, lines and branches                99.7%,      99.7%,
                                            99.2%       99.2%
Mutants caught, all and control             90%, 90%    90%, 90%
DRC with the kit's extra rules              0           0
==========================================  ==========  ==========

The own checks that the target runs after sign-off passed on layout 3
(scan shift through all eight chains, the four-state reset of the RTL
and the netlist, the state-file ports, the spares, the clock gate slew,
the hold cells before SRAM inputs, and the abstract against release
1.2's) but the targets check, which failed on utilization alone.

On the THREADS=8 layout of commit 7fec02e, the targets check gave the
same lines as on layout 3 (FAIL utilization 52.94%, the rest passed),
and ``--only slack,clocks`` passed at both grades with the same worst
setup (+0.152 and +0.789 ns) and hold (+0.037 ns).

Record
======

The two figures that moved were renewed for both configurations by
``signoff run ... --only size,routing --record`` on layout 3, one
configuration after the other: synthesized cells 46,532 (48,048 in
release 1.3) and wire length 4.59013e+06 um (4.83844e+06). The other
recorded figures of release 1.3 lie within 2% of layout 3's.
