======================================
Run 13: sign-off of the 1.2 layout
======================================

The layout of run 12 was rebuilt with three fixes from the tree stage
on: the reworked clock tree of the back-end document, section 3 (every
clock gate drives its branch through a buffer, and port registers are
balanced against the mean after the tree), the lone port buffer or
inverter kept from repair, and the ECO's feed of a slow clock gate. The
RTL is that of commit 289b8ab and the flow that of commit e9cddca. The
sign-off command ran at four threads with ``--record`` on every check
but drc, and drc ran beside it in a run of its own with the kit's extra
rules.

The first layout with the new tree failed the clock gate slew check,
which sign-off does not make:

::

    gate:  156.9 ps  u_coef_bank_1.u_capture_gate.u_cell on clknet_leaf_5_clk_trunk_net_1
    FAIL clock gate slew  156.9 ps at u_coef_bank_1.u_capture_gate.u_cell, 1 of 217 CLK pins over 150 ps

The capture gate hung 275 um from its leaf driver, an sg13g2_buf_16,
which the ECO could not upsize. The ECO now places a copy of such a
driver, fed from the same net, beside the gate. It fed that gate in its
first round, and the worst gate CLK pin then read 83.8 ps. That layout
(final DEF MD5 59b57fdab88ea15fd249481840ce9424) is the one signed off
here. A later rebuild after comment-only changes to the flow gave the
same DEF.

::

    PASS  clocks       16 of 16 items passed
    PASS  slack        42 of 42 items passed, 742 s
    PASS  electrical   19 of 19 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       10 of 10 items passed, 74 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL wigton_tq (not signed off): 29 passed; not applicable: frozen,
    rebuilt, levels, record; not run: drc

Every own check passed on the same layout: scan shift through all eight
chains, the four-state reset of the RTL and netlist, the 33 state-file
ports at both corners, the targets, the spares and the clock gate slew.
The flow's own figures by stage are listed below in ns, slow corner
first.

==================  ==============  ==============
Stage               Setup (slow)    Hold (fast)
==================  ==============  ==============
Placed              -0.981          -0.350
Tree                -1.152          -0.343
Tree, repaired      +0.620          +0.035
Global route        +0.456          +0.025
Routed              +0.357          -0.089
ECO, round 3        +0.395          +0.042
Sign-off            +0.497          +0.039
==================  ==============  ==============

Global routing left 72 gcell edges over the adjusted capacity by 122
tracks in all, each with free tracks, and detailed routing ended with 0
markers. The port-register skew of clk at the slow corner is given
below for each layout of this release, by the targets check (own) and
by sign-off.

============================================  ==========  ==========
Layout                                        Own (ns)    Sign-off
============================================  ==========  ==========
Run 12, release 1.1 tree                      0.117       0.117
Run 13, tree of section 3                     0.116       0.117
============================================  ==========  ==========

The figures against release 1.1 are listed below.

========================================  ==========  ==========
Figure                                    Run 09      Run 13
========================================  ==========  ==========
Power, typical corner (mW)                58.59       58.16
Setup, slow (ns)                          +0.507      +0.497
Hold, fast (ns)                           +0.032      +0.039
Hold, slow (ns)                           +0.174      +0.198
Placed cells                              59,652      60,284
Utilization                               52.3%       52.8%
Clock pin slew, typical (ps)              137.7       134.6
IR drop, VDD and VSS                      0.32%,      0.21%,
                                          0.19%       0.15%
Wire length (m)                           4.51        4.35
========================================  ==========  ==========

The drc run with the extra rules is recorded with the release run
(run 14), which rebuilt this layout.
