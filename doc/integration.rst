================================
Wigton-TQ integration notes
================================

1 Design
========

Wigton-TQ is handed over as one hard block, ``wigton_tq``, with the
views listed in section 2. The figures in these notes are those of run
06 (runs/06_final.rst), which gave SIGNOFF PASS on the frozen RTL of
commit dab4f92 with the flow of commit f8ddadf and the configuration of
commit 715fe27. A layout built again from the same commits at the same
thread count repeats them.

2 Views
=======

``make signoff`` builds every view under ``build/backend/`` from the
committed files and signs them off. ``make views`` builds the views alone.
The files are listed below.

===============================  =====================================================
File                             Content
===============================  =====================================================
``wigton_tq.gds``                Layout, with the kit's cells and SRAMs merged
``views/wigton_tq.lef``          Abstract, with pins and every layer up to Metal5
                                 blocked over the core
``views/wigton_tq.v``            Final netlist, without fill cells
``views/wigton_tq_slow.lib``     Timing model at 1.08 V, 125 C
``views/wigton_tq_fast.lib``     Timing model at 1.32 V, -40 C
``views/wigton_tq.spef``         Extracted parasitics, nominal, with ``_slow`` and
                                 ``_fast`` copies
``views/wigton_tq.sdc``          Functional constraints as read on the layout
``constraints/wigton_tq.pins``   Pin order on the north and south edges
``checks/state_file_ports.rpt``  Setup and hold slack of each state-file port
===============================  =====================================================

Each timing model was written in a session that had only its own
corner's libraries and parasitics loaded. The models' arcs from inputs
carry no driving cell, so the chip's own drivers are added once.

3 Outline, pins and supplies
============================

The die is 2,083.68 x 1,388.94 um (2,894,106 um2), with the long side
south. Signal pins are on Metal2 on the north and south edges, in the
order of ``constraints/wigton_tq.pins``, which spreads each group evenly
over the span given in um from the west edge. The groups are listed
below.

=====  ==============  ========================================================
Edge   Span (um)       Ports, west to east
=====  ==============  ========================================================
South  830 to 1,200    coef_valid, coef_ready, coef_data[0] to [71]
South  1,660 to 2,020  lvl_valid, lvl_ready, lvl_data[0] to [63]
North  620 to 890      hclk, hresetn, AHB-Lite ports
North  1,025 to 1,037  clk, rst_n
North  1,045 to 1,425  BIST ports
North  1,435 to 1,505  scan_en, scan_mode, scan_in[0] to [7], scan_out[0] to [7]
=====  ==============  ========================================================

The signals use Metal1 to Metal5. The supplies VDD and VSS are pins on
north-south TopMetal1 straps of 2.2 um at a pitch of 75.6 um, which the
chip joins from TopMetal2. TopMetal2 is left free over the whole block.

4 Clocks and timing
===================

clk (148.5 MHz) and hclk (100 MHz) are asynchronous to each other. Their
mean insertion delays in the block are listed below, together with the
spread of the port registers' arrivals about the mean.

=====  ==============  ==============  ==========================
Clock  Slow (ns)       Fast (ns)       Port-register skew (ns)
=====  ==============  ==============  ==========================
clk    1.900           0.824           0.109 over 1,111 registers
hclk   0.533           0.232           0.012 over 66 registers
=====  ==============  ==============  ==========================

The port budgets of the specification, section 6.1, count from these
mean arrivals. Every input is captured by a flip-flop and every output
comes from one, so the chip sees only wiring and buffers between a port
and its register. The worst slacks at sign-off were +0.536 ns on setup
(a recovery check of the compute reset) and +0.067 ns on hold at the
fast corner. rst_n is timed by a maximum delay of 6 ns only, because it
is asserted asynchronously and released through the block's reset
synchronizer.

5 Resets and test
=================

The effects of each reset alone are given in the interface
specification, section 5. The compute reset clears TABLE_VALID, so
software must load the 68 table words again after each rst_n before it
sets CTRL.ENABLE.

In shift mode scan_en and scan_mode are 1 and both clocks run at 25 MHz.
The chains were stitched by location after placement, so their lengths
belong to this layout. They are listed below.

========  ======  =========
Chain     Clock   Flip-flops
========  ======  =========
0 to 2    clk     1,369
3         clk     1,370
4 to 6    clk     1,369
7         hclk    79
========  ======  =========

The SRAM test access of the interface specification, section 7, needs
the engine drained, and the table must be loaded again after it.

6 Power
=======

The block drew 83.2 mW at the typical corner on the testbench's
sustained workload of whole macroblocks, without glitch power. Static
IR drop was 0.34% on VDD and 0.17% on VSS, with the supplies taken as
ideal on every TopMetal1 pin shape, so the chip's own grid adds its
drop on top.

7 State-file ports
==================

The worst setup and hold slack of each state-file port on the routed
layout, from ``make state-file-ports`` on run 06, is given below in ns.

==============  ==========  =========  ==========  =========
Port            Slow setup  Slow hold  Fast setup  Fast hold
==============  ==========  =========  ==========  =========
write 0         4.072       0.477      5.627       0.093
read 0          1.438       0.852      4.457       0.315
write 1         2.106       0.440      4.921       0.110
read 1          1.225       0.918      4.452       0.305
write 2         1.674       0.476      4.723       0.129
read 2          1.328       0.897      4.524       0.301
write 3         1.481       0.460      4.645       0.116
read 3          1.375       0.766      4.455       0.262
write 4         1.386       0.530      4.562       0.144
read 4          1.342       0.544      4.441       0.198
write 5         1.444       0.528      4.553       0.153
read 5          1.388       0.828      4.489       0.300
write 6         1.335       0.506      4.526       0.143
read 6          1.315       0.844      4.392       0.298
write 7         1.286       0.475      4.501       0.136
read 7          1.170       0.710      4.391       0.239
write 8         1.423       0.618      4.554       0.164
read 8          1.168       0.640      4.381       0.235
write 9         1.165       0.610      4.482       0.156
read 9          1.493       0.860      4.546       0.299
write 10        1.266       0.548      4.564       0.130
read 10         1.480       0.791      4.528       0.280
write 11        1.123       0.531      4.512       0.150
read 11         1.372       0.842      4.536       0.264
write 12        1.548       0.540      4.652       0.135
read 12         1.748       0.530      4.595       0.187
write 13        1.551       0.493      4.651       0.110
read 13         1.571       0.663      4.508       0.243
write 14        1.016       0.548      4.465       0.141
read 14         1.514       0.616      4.588       0.226
write 15        1.496       0.494      4.644       0.129
read 15         1.666       0.767      4.595       0.276
terminal read   2.623       0.573      5.191       0.228
==============  ==========  =========  ==========  =========

8 Not checked
=============

The sign-off run left the following unchecked. The kit's DRC deck ran
without its extra rules, which the sign-off command leaves out above
10,000 cells, and metal and active density were not checked, so fill
at chip level must follow the kit's density rules over the block. The
equivalence checks compared the design with scan_en and scan_mode at 0.
