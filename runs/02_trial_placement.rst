======================================
Run 02: trial floorplan and placement
======================================

The flow ran through global placement on the synthesized netlist at
CONTEXTS = 2, with scan flip-flops swapped in after the floorplan and
stitched after placement.

The outline came out at 2,113.44 x 1,408.68 um (core 2,093.44 x
1,388.68 um, 2,906,108 um2), larger than the plan's 1,800 x 1,200 um,
because of the flip-flop count of run 01. Utilization after placement was
48.9%, with 55,579 cells of which 7,095 were placement buffers and 1,329
the scan_en tree. The chains held 1,299 or 1,300 flip-flops on clk and 79
on hclk. The placed netlist was proved equal to the RTL, the early
sign-off passed, and the floorplan check passed all nine targets.

The worst paths are listed below.

=========================================  ==========
Path                                       Slack (ns)
=========================================  ==========
Input buffer, write sequence counter       -1.10
Terminal-cost unit, entry metric           -1.02
Traceback, output buffer count             -0.97
ACS loop, ACS to state file                -0.40
ACS loop, state file to ACS                +0.21
SRAM reads                                 +0.66
SRAM writes                                +4.00
Input ports, output ports                  +3.63, +1.44
=========================================  ==========

Fixing each SRAM's read capture flip-flop beside its data pin moved the
SRAM read paths from -0.13 to +0.55 ns in an earlier trial. The worst
hold, -0.66 ns at the SRAM BIST data inputs, is left to hold repair after
the clock tree.

The core Metal5 straps of the plan were dropped, because a strap over the
rows cut 40 rail channels off their via stacks. The core grid is Metal1
rails and TopMetal1 straps. Static IR drop was not checked in this run.

Cause and fix. The terminal-cost unit reads the state file through a
48-to-1 multiplexer spread over the trellis region, and the ACS select
drives three slots across the region. Both are being restructured in the
RTL. The input buffer and traceback paths are counters and flags that
decode wide state in one cycle.
