===============================================
Run 28: the wide outline laid out, tree opened
===============================================

First wide layout
=================

Commit 02a3997 lays the synthesized netlist of the 3:2 layout (MD5
e45edd41...) out on the wide outline with ``make OUTLINE=wide eco`` at
four threads, in ``build/wide``. The SRAMs, capture bands, trellis
region, pins and grid came from the outline by the floorplan's own
rules (specification, section 8.8). At placement the worst slow setup
slack was +0.36 ns at 6.734 ns, and the layout judged at global
placement had no cell on the SRAM halos and the picture of
``doc/layout_wide.png``. Global routing left no overflow:

::

    [INFO GRT-9010] 62 gcell edges exceed the adjusted capacity by 98 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (864.0, 259.2) (892.8, 288.0) um: 107% of what detailed
                    routing can fill; 0.0% of the die is above 100%.

The tightest area lies above the coefficient pins, east of coefficient
bank 1, as on the 3:2 layout. The layout routed and passed its ECO, but
its mean clk insertion missed the 1.871 ns target by 0.21 ns, and its
utilization (52.75%) lay above the 52.5% target.

Cause
=====

The tree builder reported a latency of 1,678 to 2,252 ps and a skew of
574 ps, against 1,295 to 1,970 ps on the 3:2 layout. The clock path of
the earliest register showed why. The trunk's last buffer, placed at
the tap (1,210, 755) in the middle of the trellis region, stood at
(1,209, 1,073), on the region's north edge, and the tree's first
inverters lay 650 um further south. Legalizing keeps every cell out of
the region that is not in its group, and the tree builder does the
same with its own cells. In the final DEF 747 clock cells stood within
12 um of the region's edges and 67 inside it. The 3:2 layout has the
same fault (573 on the edges), but its tree met the target there.

Fix
===

Commit c906934 takes the trellis region out on the wide outline from
the trunk on and puts it back at the end of the tree stage around every
cell inside it (22,226 cells). The 3:2 outline keeps its tree, and its
final DEF stayed layout 3's (``make def-compare`` passed). A first
attempt that only added the trunk's last buffer to the region's group
brought the mean arrival at the tree stage from 1.965 to 1.758 ns, and
setting the region's type to suggested changed nothing.

==========================================  ==============  ==============
Wide layout, flow's own timing              First           Region opened
==========================================  ==============  ==============
Tree latency (ps)                           1,678 - 2,252   1,399 - 1,633
Tree skew (ps)                              574             234
Tree path depth                             10 - 13         8 - 11
Clock wire at the tree stage (um)           462,825         360,369
Mean clk arrival after the tree stage (ns)  1.965           1.689
Mean clk arrival, routed, slow (ns)         2.079           1.817
Port-register skew, clk (ns)                0.281           0.154
Setup, slow, 6.734 ns, after the ECO (ns)   +0.230          +0.488
Hold, fast, after the ECO (ns)              +0.040          +0.055
Utilization (targets check)                 52.75%          51.67%
==========================================  ==============  ==============

The routed layout's worst paths at the slow corner, by class
(``make OUTLINE=wide path-classes``, endpoints under 0.8 ns):

::

    class                      endpoints     worst      total  worst path
    port                              37     0.488      25.74  coef_valid -> u_input_buffer.g_slot[2].u_block_gate.u_cell/GATE
    ACS and state-file loop           32     0.533      22.75  u_state_file.select_q[1][1] -> g_acs[5]...full_q
    branch cost                       46     0.574      32.92  u_branch_cost.distance_q[35] -> u_branch_cost.error_q[69]
    traceback                         30     0.604      21.60  u_traceback.u_choice.lambda_q1[1] -> ...up_rate_q2[66]

Own checks
==========

``make OUTLINE=wide own-checks`` passed on this layout: scan shift
through all eight chains, the four-state reset of the RTL and netlist,
the 33 state-file ports (every one keeps +0.25 ns of setup and +0.04 ns
of hold at 148.5 MHz at both corners), the 1,368 spare cells in 72
clusters (2.34% of 58,337 placed cells, REVISION 1), the clock gate
slew (109.0 ps, on an hclk gate), the 94 delay cells before SRAM
inputs and the targets:

::

    targets: rows of the wide outline in signoff/pending: none
    PASS outline          die 2420.16 x 1210.02 um, 2.000:1, long side south
    PASS utilization      51.67% of 2848608 um2 (cells 1066160, SRAMs 405676 um2),
                          target at most 52.5%, cells at most 1089843 um2
    PASS pins             401 ports as placed, shapes and layers unchanged
    PASS insertion clk    mean slow 1.817 ns, fast 0.783 ns, limit 1.871 ns
    PASS port skew clk    0.154 ns over 1110 port registers, limit 0.300 ns
    targets: every target met

``make OUTLINE=wide check-floorplan`` passed on the placed layout, and
``make OUTLINE=wide check-floorplan-as-3x2`` saw it fail as 3:2 on its
outline line (``2.000:1 against 1.500:1``). The cells are 18,911 um2
fewer than the 3:2 layout's, because the layout is repaired at 6.734 ns
rather than 5.612 ns. The flow stages took 98 s (tree), 45 s (route)
and 61 s (ECO).
