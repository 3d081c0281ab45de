==========================================
Run 09: power of release 1.1
==========================================

Release 1.0 drew 83.17 mW on the workload run at the typical corner,
against a budget of 70 mW. ``scripts/power_breakdown.py`` split the
figure of its sign-off run by unit and kind (specification section 11):
17.12 mW in the clock tree, 27.83 mW at the flip-flops' clock pins,
11.94 mW in register data, 14.46 mW in logic and 11.37 mW in the SRAMs.
Of the 1,791 flip-flops on the free clock, 1,410 changed on fewer than 1
cycle in 10.

Clock tree
==========

The tree was tried first alone, on the release netlist, by rebuilding
it from the release placement (commit bf71bec) with other settings. Each
tree was judged at the tree stage with the release activity and
estimated wires, by OpenROAD's report_power at the typical corner, and
the promising ones were routed. The estimate of the release tree itself
was 18.7 mW of clock network in 84.0 mW.

=====  =========================================  =========  =========  =========  ==============
Tree   Settings against release 1.0               Clock      Total      Setup at   Clock pins
                                                  (mW est.)  (mW est.)  tree (ns)  over 150 ps
=====  =========================================  =========  =========  =========  ==============
R      Release: buf_4 to buf_16, leaves in 80 um  18.7       84.0       +0.651     none
A      buf_2 leaves, spans of 150 um              15.3       80.3       +0.481     not routed
B      Spans of 150 um                            16.9       81.9       +0.552     not routed
C      Inverters first, inv_2 or buf_2 leaves,    13.5       78.4       +0.592     152 at sign-off
       150 um, buf_8 gate drivers
D      A with buf_8 gate drivers                  14.8       79.6       +0.620     not routed
E      C with inv_1 allowed and 200 um            13.2       78.3       +0.303     not routed
F      C with inv_4 and buf_4 leaves allowed and  15.8       81.2       +0.401     2 (gates)
       a sink slew of 0.15 ns
G      C with a sink slew of 0.20 ns              14.8       79.7       +0.563     93
H      C with a sink slew of 0.15 ns              15.6       80.8       +0.704     73
I      Inverters only, inv_2 or inv_4 leaves      15.5       80.8       +0.537     12
J      Inverters only, inv_2 to buf_4 leaves      15.5       80.6       +0.571     9
=====  =========================================  =========  =========  =========  ==============

Tree C drew least, and its routed layout drew 77.4 mW at sign-off, but
152 clock pins had more than the 150 ps of slew that sign-off allows at
the typical corner, up to 247 ps, behind inv_2 leaves with eight sinks.
The tree builder's bound on sink slew did not hold that limit on the
routed wires (G, H), and larger leaves gave back most of the saving
(F, I, J). Counts over 150 ps other than C's are from the flow's own
extraction of the routed layout. Tree C was kept, and the ECO stage now
gives the next size to each leaf driver of a clock pin with more than
0.20 ns at the slow corner. On the release netlist that took three
rounds and 125 drivers, left no flip-flop clock pin over 150 ps in the
flow's extraction, and drew 77.62 mW at sign-off, with the clock tree
at 12.08 mW (commit b5bcd98).

RTL
===

The registers of each unit were then gated where the breakdown showed
clock-pin power without need (commit 614f2d5, specification section
11.3). A first layout, of that RTL before the change below, drew
58.28 mW and failed two checks:

::

    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivors were not tried for equivalence: the design has a loop or a cell
            that the prover cannot model
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/slow_1p08V_125C/clk: 0.50131 ns (at most 0.5),
            g_acs[10].u_acs.g_code[3].g_present.zeros_q[3]$_DFF_P_/CLK at 2.39, mean 1.889

The mutant check's prover read three unpacked arrays under gated clocks
as memories, which it cannot model: the state file's terminal
candidates, written from one gate a slot, and the traceback's floor and
sign delay. They were written as one register in each slot's block and
as packed words. The prover then modelled the design, the
mutant check passed with nine mutants set aside by rule, and the
layout of the new netlist met port skew with 0.169 ns at the slow corner.

===============================  ==============  ==============
Figure                           First layout    Release 1.1
                                                 RTL
===============================  ==============  ==============
Power (mW)                       58.28           58.59
Port skew, clk, slow (ns)        0.501           0.169
Clock pin slew, typical (ps)     not read        137.7
Mutants, all                     25 of 30        passed
===============================  ==============  ==============

Whole sign-off
==============

The layout of the release 1.1 RTL (commit 614f2d5, flow of commit
b5bcd98) was then taken through ``make signoff`` at four threads with
``--record``, which wrote its figures to runs/signoff.csv. The sign-off
command passed every check, and the own checks passed on the same
layout:

::

    PASS  mutants      2 of 2 items passed, 2904 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       7 of 7 items passed, 34 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wigton_tq: 30 passed; not applicable: frozen, rebuilt, levels, record
    scan: 8 chains of 1372, 1372, 1372, 1371, 1372, 1372, 1372, 79 flops
    ports: every state-file port has positive setup and hold slack at both corners

===============================  ==============  ==============
Figure                           Release 1.0     This run
===============================  ==============  ==============
Power (mW)                       83.17           58.59
Setup slack (ns)                 +0.536          +0.507
Hold slack, fast (ns)            +0.067          +0.032
Hold slack, slow (ns)            +0.191          +0.174
Synthesized cells                48,529          48,038
Flip-flops                       9,663           9,682
Placed cells                     59,823          59,652
Cell area (um2)                  1,082,224       1,066,243
Mean clk insertion, slow (ns)    1.900           1.570
Port skew, clk (ns)              0.109           0.154
Clock pin slew, typical (ps)     not recorded    137.7
Static IR drop, VDD              0.35%           0.32%
Mutants, all and control         86.7%, 90%      90%, 90%
===============================  ==============  ==============

The insertion delay and port skew are the targets check's, at the slow
corner. The RTL check of this run left 217 of 30,511 compare points to
20,000 random cycles.

Left unchecked
==============

The tree estimates are OpenROAD's report_power on the tree stage's
database with the release activity and placement wires. They rank the
trees but are not sign-off figures, and trees A, B, D and E were not
routed. Each RTL measure's expected saving was estimated from the
enable duty in RTL simulation, and only the sum of all of them was
measured on a layout, so the saving of each is its unit's share.
