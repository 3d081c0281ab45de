=================================================
Run 23: area and margin trials on the 1.3 RTL
=================================================

The release 1.3 RTL was laid out again to find where cell area can come
from without spending the margins of back-end section 12. Each trial
below is one change to the flow of the commit named, taken from a clean
build folder through the ECO at four threads. Trials of one round ran
side by side. The cell area is that of the final DEF's components,
fill and SRAMs aside, as the targets check counts it; the utilization
adds the 405,676 um2 of SRAM and divides by the 2,815,838 um2 core. The
slacks are the ECO's own, on its extraction, at 5.612 ns. These trials
were exploratory, and ran before the plan of section 12 was reviewed.

Release 1.3 for reference: 1,085,931 um2 of cells, 52.97%, ECO setup
+0.056 ns slow and hold +0.032 ns fast.

Round 1, commit c1fa270
=======================

The flow of release 1.3 with the ECO's slew aims set for 135 ps
(0.175 ns for registers, 0.151 ns for clock gates at the slow corner).

=====  ==============================================  ===========  ======  ==============
Trial  Change                                          Cells (um2)  Util.   ECO setup,
                                                                            hold (ns)
=====  ==============================================  ===========  ======  ==============
A1     Timing-driven placement keeps none of its       1,148,833    55.21%  +0.064, +0.027
       repairs (keep_resize_below_overflow 0)
B1     Setup repair after the tree gives the slack     1,090,264    53.13%  +0.054, +0.032
       beyond its aim back for area
C1     Synthesis at high effort                        1,083,268    52.88%  +0.076, +0.034
=====  ==============================================  ===========  ======  ==============

A1 left the placement's nets unbuffered, and the scan stage's tie repair
then gave 8,013 loads a tie cell of their own (551 in release 1.3) and
repair added 3,471 buffers (867). B1 gave slack back and the later
repairs bought more than it saved. C1's synthesis mapped to 823,878
um2 of cells beside the SRAMs, against 836,042 at medium effort, but
the layout kept 2,663 um2 of that, less than the spread of run 20.

The ECO upsized 250 to 342 clock leaf drivers in its first round in
each trial (160 in release 1.3), for the 135 ps aim. Its five rounds
ended with drivers still over the aim in A1 and B1, and met every aim
in C1.

Round 2, commit 4d32f62
=======================

=====  ==============================================  ===========  ======  ==============
Trial  Change                                          Cells (um2)  Util.   ECO setup,
                                                                            hold (ns)
=====  ==============================================  ===========  ======  ==============
A2     Placement keeps only its repair at an overflow  stopped      53.6%   global route
       of 0.18, on the better spread placement                      routed  hold -0.006
B2     Leaf drivers sg13g2_inv_4 and sg13g2_buf_4 in   1,097,521    53.38%  not kept
       place of inv_2 and buf_2
C2     A2, B2 and C1 together                          1,088,624    53.07%  not kept
=====  ==============================================  ===========  ======  ==============

A2's placement repair still added 40,995 um2 (43,435 in release 1.3),
its scan stage 11,000 um2 more, and the route stage stopped on a hold
miss at the fast corner that global routing left. B2's leaf drivers
came to 23,540 um2 against 19,724: the tree builder aims the leaves at
93.6 ps of slew at the registers and filled the clusters of a drive-4
leaf no further than those of a drive-2 one. The ECO logs of B2 and C2
were overwritten by round 3 before their slacks were read.

Round 3, commit 4d32f62
=======================

=====  ==============================================  ===========  ======  ==============
Trial  Change                                          Cells (um2)  Util.   ECO setup,
                                                                            hold (ns)
=====  ==============================================  ===========  ======  ==============
A3     The placement's 3,766 buffers taken out before  1,088,459    53.06%  +0.096, +0.039,
       the tree, for the repair after it to buffer                          not closed
       again
B3     C1 with the 256x32 SRAM clock aim at 0.60 ns    1,083,268    52.88%  +0.076, +0.034
C3     The 256x32 aim at 0.60 ns, medium effort        1,088,210    53.05%  +0.050, +0.034
=====  ==============================================  ===========  ======  ==============

In A3 the repair after the tree put back 23,337 um2 of fan-out buffers
(8,353 in release 1.3) and 5,558 um2 of slew buffers (2,375). B3 gave
the same cells, area and slacks as C1. C3 differs from release 1.3 only
in the survivor banks' chains, which start on the first trunk net, and
came 2,279 um2 larger, inside the spread.

Synthesis without the register policy that keeps constant and equal
registers mapped 9,595 registers where the policy keeps 9,695, for
9,469 um2 less at synthesis. It was not laid out: among the registers it
merged are output port registers (lvl_data) and the sequence counters
that each unit keeps, which the sign-off RTL check pairs by name.

Checks seen to fail
===================

On the release 1.3 layout (run 22's build), with the limits of this
release:

- ``make targets``: ``FAIL utilization 52.97% of 2815838 um2 (cells
  1085931, SRAMs 405676 um2), target at most 52.5%, cells at most
  1072639 um2``; insertion clk passed at 1.789 ns.
- ``make targets TARGETS_EDIT=tests/cases/targets_slow_trunk.tcl``:
  ``FAIL insertion clk mean slow 2.404 ns, fast 1.019 ns, limit
  1.871 ns``.
- ``signoff run signoff/wigton_tq_178.toml -D build=build --only clocks``
  with ``build/`` linked to run 22's build: ``FAIL clocks 14 of 16
  items passed``, ``slew/func/typ_1p20V_25C: 149.58 ps (at most 135),
  g_acs[3].u_acs.g_code[2].g_present.sum_q[5]$_DFF_P_/CLK; 6 of 9695
  pins over``, and the same in shift mode.
- ``make area-breakdown`` on a copy of the final DEF with one flip-flop
  made an sg13g2_sdfrbpq_3 (``tests/cases/area_unknown_master.sed``):
  ``area_breakdown: FAIL u_reset_sync.chain[1]$_DFF_PP0_ is a
  sg13g2_sdfrbpq_3, which no LEF given holds``.
- ``make sram-offsets OFFSETS_EDIT=tests/cases/sram_offsets_no_captures.tcl``:
  ``offsets: u_surv_bank_1.u_macro has no capture registers
  u_surv_bank_1.rdata``.

SRAM offsets of release 1.3
===========================

``make sram-offsets`` on run 22's routed database, extracted with the
sign-off rules, at 5.612 ns, beside the tree stage's figures from the
same build's log (ns, slow corner unless stated):

=================  ======  ======  ======  =====  =========  ===========
SRAM               Type    Tree    Routed  Aim    Fast,      Read slack,
                                                  routed     routed
=================  ======  ======  ======  =====  =========  ===========
u_coef_bank_0      256x64  0.606   0.659   0.46   0.244      +0.323
u_coef_bank_1      256x64  0.580   0.605   0.46   0.213      +0.259
u_line_buffer      256x48  0.862   0.909   0.57   0.419      +0.464
u_surv_bank_0      256x32  0.471   0.383   0.43   0.117      +0.059
u_surv_bank_1      256x32  0.483   0.524   0.43   0.195      +0.180
u_token_table      256x32  0.727   0.758   0.43   0.319      +0.458
=================  ======  ======  ======  =====  =========  ===========

u_surv_bank_0's late A_CLK arrival grew from 1.128 to 1.384 ns between
the tree stage and the routed layout, and its earliest capture register
from 1.599 to 1.767 ns, so its offset fell 0.047 ns under its aim. Its
read path took 5.460 ns and kept +0.059 ns, the layout's worst setup
path in this extraction.
