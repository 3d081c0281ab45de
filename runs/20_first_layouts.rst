===============================================
Run 20: first layouts of the 178.2 MHz grade
===============================================

The release 1.2.1 RTL was laid out at 5.612 ns on the release 1.2
outline, pins, SRAM placement and grid, with the SRAM clock chains of
back-end section 11, at four threads. Each layout below was taken from
synthesis to the ECO, and the own checks ran on it. The sign-off
command's checks ran on layout A and stopped when B replaced it.

Layouts
=======

=====================================  =======  =======  =======  =======  =======  =======
Figure                                 A        B        C        D        E        F
=====================================  =======  =======  =======  =======  =======  =======
Synthesis period (ns)                  5.612    6.734    6.734    6.734    6.734    6.734
Synthesized cells                      48,637   48,054   48,054   48,054   48,054   48,054
Setup after the tree's repair (ns)     +0.138   +0.083   +0.083   +0.092   +0.092   +0.038
Setup after the ECO, slow (ns)         +0.063   +0.061   +0.061   +0.061   +0.056   +0.062
Hold after the ECO, fast (ns)          +0.048   +0.031   +0.031   +0.036   +0.032   +0.031
Cells, targets check (um2)             1091670  1083304  1083304  1086773  1085931  1087869
Utilization (limit 53%)                53.2%    52.9%    52.9%    53.0%    53.0%    53.0%
                                       fail     pass     pass     fail     pass     fail
clk port skew, targets check (ns)      0.104    0.189    0.328    0.264    0.143    0.209
Worst gate CLK slew, typical (ps)      176      175.9    under    102.2    under    not
                                                         150               150      read
=====================================  =======  =======  =======  =======  =======  =======

The utilization limit is 1,086,718 um2 of cells beside 405,676 um2 of
SRAM in the 2,815,838 um2 core.

The placed timing report of layouts B to E (ideal clocks, estimated
wires, 5.612 ns) gave these worst setup slacks by class: ACS loop from
the state file +0.02 ns and back +0.06 ns, SRAM reads -0.47 ns, SRAM
writes +2.51 ns, input ports +3.25 ns and output ports +0.97 ns. The
SRAM reads are the class that the early SRAM clocks answer, after
placement; the logic classes closed in the repair after the tree. The
worst path placed was -0.49 ns.

Layout A was synthesized at 5.612 ns. Its tree first hung a late chain
end, g_acs[8]...sum_q[3], on its clock gate's own output through 570 um
of wire, and the register came 0.42 ns after the mean once routed. Port
groups now hang only from nets that a tree cell drives, which gave A's
figures above. On A the sign-off command of the 178.2 MHz configuration
passed lock, design, size, structure, grid, antenna, placement, equiv,
crossings, parasitics, electrical, slack, corners, lvs, routing,
exceptions, constrained, clocks and sdc before it was stopped. The
targets check failed on utilization, 53.2% against 53%, with 1,091,670
um2 of cells.

Layout B was synthesized at 6.734 ns (back-end section 11.6), which
took 4,300 um2 off at synthesis, and came to 52.9%. Its clock gate
slew check failed: u_input_buffer.g_recent[6].u_entry_gate read
175.9 ps at the typical corner. The gate stood at (454, 454) um above
coefficient bank 1 and hung on a leaf driver at (397, 193) below it, so
its CLK wire ran round the SRAM. The ECO had refused its buffer because
fast hold would have fallen to -0.063 ns:

::

    eco: buffer of u_input_buffer.g_recent[6].u_entry_gate.u_cell refused,
    worst slacks 0.061/0.218/1.798/0.010 ns would become 0.061/0.131/1.798/-0.063 ns

Layout C is B's routing through an ECO that refuses a gate buffer for
setup alone and leaves hold to its repair. The gate slew passed, but the
gate's branch holds coefficient input registers, which then came 0.33 ns
after the mean, over the 0.3 ns port skew target.

Layout D reads the gates' CLK slew on a global route of the placed tree
before the trees are evened out, so that such a gate would get its feed
at the tree stage. No gate read over 0.168 ns there either. Its ECO
stopped when it tried to give the kept buf_8 that ends
u_surv_bank_1's chain the next size (ODB-0368). A trial with buf_16
chain ends stopped at the global route, with setup at -0.348 ns after
repair, where a buf_1 of the repair drove 0.394 pF into the input
buffer's bank 0 data. The chains keep their buf_8 ends, and the ECO
now leaves kept chain drivers to the sign-off slew checks.

Layouts E and F add area recovery after the tree's repair, on paths
that keep 0.10 ns (E) or 0.05 ns (F) of setup slack. On E no path kept
that margin at that point (the worst was +0.092 ns), so it resized
nothing, yet the layout came out 842 um2 smaller than D, which shows how
far the later repairs vary. On F it took 0.2% of area off at the tree
stage and setup there to +0.038 ns, and the later repairs put more
back: 53.0% and a fail. Layout E passed every own check and is the one
that the sign-off runs of run 21 judge. Its cells stand 787 um2 under
the utilization limit, a margin smaller than the spread between D, E
and F, so the figure holds for this layout and not for the flow.
