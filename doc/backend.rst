===========================
Wigton-TQ back end
===========================

1 Design
========

The back end takes the placed layout with its stitched scan chains and
turns it into the routed block and its hand-off views. The layout is
built for the 178.2 MHz grade and signed off at 148.5 MHz as well
(section 11). It builds the
clock trees, repairs timing at both corners, routes on Metal2 to Metal5
with pin access on Metal1, mends the last timing misses in an ECO on the
routed database, and writes the GDS, the picture and the views. Its
stages and the databases they pass on are listed below. Every database
lies in the back end's own build folder.

=============  ====================  ===============  ============================================
Stage          Script                Reads            Writes
=============  ====================  ===============  ============================================
Clock tree     ``flow/cts.tcl``      7_stitch         8_cts
Routing        ``flow/route.tcl``    8_cts            9_global, 9_route, 9_route.def
ECO            ``flow/eco.tcl``      9_route          10_eco, final.def
Finishing      ``flow/finish.tcl``   final.def        wigton_tq.gds, wigton_tq.png
Views          ``flow/views.tcl``    10_eco           views/, views/GRADE/ (section 7)
=============  ====================  ===============  ============================================

Each stage runs again when the content of its inputs changes. The make
targets are ``cts``, ``route``, ``eco``, ``finish``, ``views``,
``own-checks`` and ``signoff``, and the settings of every stage are in
``flow/backend_settings.tcl``.

2 Corners and parasitics
========================

The tree, routing and ECO stages time the slow corner (1.08 V, 125 C)
and the fast corner (1.32 V, -40 C) in one session. Setup is repaired at
the slow corner and hold at both. The SRAMs have no fast view at -40 C,
so their -55 C view stands in. Their Liberty is taken from the kit's SRAM folder, because
the flow platform's copies give the read data's capacitance limit in
farads, which no driver meets.

Sign-off extracts the layout with the kit's nominal rules, with the vias
at the technology LEF's resistance (20 ohms for Via1 to Via4, ten times
the flow platform's value), and scales the capacitance by 1.12 at the
slow corner and 0.88 at the fast corner. The back end does the same on
the routed layout, and up to then its estimates follow the same rules
and via resistance. Before the port delays are read, the parasitics are
in place, so that the delays count from the mean clock arrival of the
tree as built.

3 Clock trees
=============

3.1 Structure
-------------

clk enters on the north edge and runs down a trunk of sg13g2_buf_16
cells, at most 700 um apart, to a tap at the centre of the trellis
region. The tree builder grows the clk tree from the tap and the hclk
tree from its port. Both keep the fanout limit of 8 at every level and
may spend at most 0.15 ns of skew on purpose on data paths. The trees
are built mainly of inverters (sg13g2_inv_2 to inv_16, with buf_2 to
buf_16 where a buffer is needed), and the leaf clusters, up to 150 um
across, are driven by an inv_2 or a buf_2. An inverter draws about half
the internal power of a buffer of the same drive. With leaf clusters of
buf_4 or larger within 80 um, the tree of release 1.0 had 2,143 leaf
drivers for 9,596 sinks and drew 17.1 mW of the 83.2 mW on the workload
(specification section 11). The trees are evened out once more after
they are built. The trunk and the gate drivers below are kept as
placed.

A clock gate's output is weak, so every gate drives its branch through
an sg13g2_buf_8 beside it. Placement leaves gates near their enable
logic, and the tree builder places a branch's first cell near the middle
of its leaf clusters, so the gate's own output wire can be long even
where the middle of its registers is near. Before, only gates more than
100 um from the middle of their registers had a driver, and on the
first layout of the release 1.1 RTL 9 of the 56 gates without one had
0.16 to 0.68 ns of slew on their output at the slow corner, and their
branches arrived up to 0.85 ns after the mean.

The tree builder hangs the gates of the largest branches, such as the
three state-file slots, on its first nets, whose wires span the core.
Once routed, those gates' CLK pins read 177 ps at the typical corner on
the present netlist. After the trees are built, a gate whose CLK pin has
more than 0.168 ns of slew at the slow corner on the estimated wires
therefore gets a copy of the cell that drives it, placed beside the gate
and fed from that cell's input. The slew is read on a global route of
the placed tree, because a gate's CLK net can run round an SRAM, which
placement's estimate does not see (run 20). The trees are evened out after that, so
that the moved branches are evened out as they will stay. A gate whose
driver's input already has the full fanout keeps its pin as it is.

3.2 Port registers and insertion delay
--------------------------------------

The port budgets count from the mean clock arrival at the flip-flops of
each clock, without the SRAMs. A port register is one that captures a
checked path from an input or launches a path to an output in functional
mode. The first and last flip-flop of every scan chain are port
registers too, because scan_in and scan_out keep their port delays in
that mode. The chains are stitched by location, so a chain can end deep
in a gated branch. The flow used to leave the chain ends out, and on
the release 1.1 layout its own port skew read 0.154 ns where sign-off
read 0.169 ns, at a state-file chain end.

The set is read from the netlist as it stands, and the tree stage
reads it before its repair. On the release 1.2 netlist that stage
holds 1,126 clk port registers. The other 17 are the context registers
of the input buffer (context_fetch, context_index, context_pending,
context_since and fetching), which coef_valid reaches through the
synthesized logic. Repair after the tree remaps that logic and leaves
no path from any input to them, and the equivalence check shows that
their function never depended on coef_valid. From then on the ECO,
the targets check of section 8 and sign-off hold the same 1,109 clk
and 67 hclk port registers of the release 1.2 layout, name by name,
whether the flow constraints or the functional ones are read (run 15).
The tree stage therefore balances 17 registers more than sign-off
judges, which costs nothing. Between layouts of one netlist the set
also moves at the 14 clk chain ends, which the stitching picks by
location. The two layouts of the release 1.1 RTL differ in 25 port
registers, all chain ends.

The port registers that the tree reaches are read at the slow corner
once the constraints follow the tree, and those more than 0.10 ns from
the mean are moved toward it. The registers of one leaf net on the same
side of the mean form a group. A gated branch whose port registers lie
outside that band on average, and make up at least half of its
flip-flops, is moved as a whole by its gate's CLK pin. A group is hung
from a new buffer or inverter of drive 2, 4 or 8, whichever keeps the
clock's sense. An early group's cell is fed from the group's own net,
and a late group's from one of the four nets above it on its own
branch, never above its clock gate. No such net may reach the full
fanout or carry more than two of these cells, because each one loads
the net and makes the rest of its branch later. A late leaf group may
instead take a larger leaf driver. Every choice is tried on all
groups at once with estimated wires, each group keeps the one that
brings it nearest the mean, and the new cells are legalized before the
next of at most three rounds.

The figure failed once, on the first layout of the release 1.1 RTL,
where sign-off read 0.501 ns against 0.5 ns. The worst register there,
the chain end g_acs[10].u_acs.g_code[3].g_present.zeros_q[3], lay at
depth 10 behind a gate without a driver, which took 0.44 ns into
0.064 pF of wire. All 33 flip-flops of that branch arrived 0.48 to
0.56 ns after the mean of 1.886 ns. On the release 1.1 layout and on the
present netlist, the worst were state-file chain ends behind the slot
gates, 0.16 ns late at depth 8 and 0.29 ns late at depth 12. These
figures are the flow's own extraction at the slow corner.

The back end holds two limits of its own, which the targets check of
section 8 measures on the final layout:

* The mean insertion delay of each clock at the slow corner is at most
  a third of its period at the faster grade (1.871 ns for clk, 3.333
  ns for hclk, specification section 9.1). The 5% early and late
  derates on the branches that two registers do not share then cost at
  most about 0.19 ns, inside the setup uncertainty. Release 1.3 held
  2.245 ns, a third of the standard grade's period (section 11.5).
* Every port register lies within 2% of the period or 0.3 ns of the
  mean, whichever is more. This is the bar of a block without macros,
  which applies because every port register is a flop and no SRAM sits
  on a port path.

3.3 Clock pin slew
------------------

Sign-off holds every flip-flop's clock pin to 150 ps of slew at the
typical corner, and the flow holds the clock gates' CLK pins to the
same. The ECO gives the next size to the leaf driver of any clock pin
over its aim at the slow corner (section 6). The aims are given below.

=======================  ==========  ==============================================
Clock pin                Aim (ns)    Reason
=======================  ==========  ==============================================
Flip-flop CLK            0.20        Slow-corner slew is 1.45 to 1.67 times the
                                     typical one behind a drive-2 leaf
Clock gate CLK           0.168       The pin hangs on a large buffer through a long
                                     wire, so its slew grows by about the slow
                                     corner's capacitance scale of 1.12
SRAM A_CLK, A_BIST_CLK   0.20        Liberty limit of 0.595 ns
=======================  ==========  ==============================================

On the first layout of the release 1.1 RTL, the coefficient capture
gates read 0.181 ns at the slow corner and 0.145 ns at the typical one,
a ratio of 1.25, so the flip-flops' aim would let a gate pin reach about
160 ps. 150 ps times 1.12 bounds the typical slew whatever the driver.
``make clock-gate-slew`` reads the worst gate CLK slew at the typical
corner on the routed database and its nominal parasitics (section 8).

Once every gate had a driver, the survivor banks' capture registers no
longer arrived 0.8 to 1.0 ns after the mean, which had given the banks'
read paths slack by chance. The banks' own clock pins hang on a drive-2
leaf through a long wire and read 0.42 to 0.69 ns at the slow corner,
past their Liberty limit. On a trial layout of the present netlist
their read paths kept 0.16 ns of setup slack, and 0.41 ns with buf_8
drivers, so the ECO now sizes the SRAM clock pins' drivers as well.

3.4 Results
-----------

The figures below are of three netlists: the first layout of the
release 1.1 RTL, the release 1.1 layout and the netlist of commit
fb1f776. Each was taken from its stitched placement through the tree,
routing and ECO stages, with the flow of commit fb1f776 (before) and
with the reworked tree of section 3.1, before the ECO's gate step
(after). Port skew counts the scan chain ends.
Flow figures are the flow's own estimate at the tree stage and its own
extraction after the ECO, at the slow corner. The tree-stage figures
before were read afterwards from the tree stage's database. Sign-off
figures are of ``signoff run --only clocks``.

======================================  ===============  ===============  ===============
Figure                                  First 1.1        Release 1.1      fb1f776
                                        before, after    before, after    before, after
======================================  ===============  ===============  ===============
Port skew, tree stage (ns)              0.448, 0.101     0.115, 0.119     0.350, 0.112
Port skew, after the ECO (ns)           0.493, 0.119     0.161, 0.162     0.286, 0.193
Port skew, sign-off (ns)                0.501, 0.118     0.169, 0.159     0.299, 0.196
Gate CLK slew, typical, flow (ps)       145.3, 97.6      132.8, 130.3     142.9, 135.5
Flip-flop clock slew, sign-off (ps)     138.1, 133.0     137.7, 134.2     133.1, 132.3
Mean clk insertion, after the ECO (ns)  1.886, 1.736     1.570, 1.778     1.980, 1.851
Setup, slow, after the ECO (ns)         0.534, 0.189     0.441, 0.428     0.658, 0.439
Hold, fast, after the ECO (ns)          0.035, 0.032     0.037, 0.044     0.030, 0.031
======================================  ===============  ===============  ===============

The port skew of the release 1.1 layout improved little. Its worst
register after the ECO, the chain end u_input_buffer.g_bank[1].data[20],
lay 0.01 ns from the mean at the tree stage and 0.16 ns after it once
routed. Routing moves port registers against the mean by up to about
0.17 ns, and no stage after the tree balances them again. Setup slack
fell on every netlist because the survivor banks' capture registers no
longer arrive late (section 3.3). The ECO met timing and the design
rules on all three. Rebuilt in run 15 with the flow of commit fca0c70,
which also keeps the lone buffer or inverter of each port and has the
ECO's gate step, the release 1.1 layout no longer closes in the ECO,
and the first layout of the release 1.1 RTL closes at +0.336 ns of
setup (section 6). The power of the new gate drivers and feeds was not
measured.

4 Timing repair
===============

Setup is repaired to a margin of 0 ns after the tree and 0.1 ns on the
global routes, since the routed slow corner carries 12% more
capacitance than the estimates. The ECO aims 0.05 ns past zero. Hold is
repaired to 0.03 ns at every endpoint and to 0.1 ns at the SRAMs' data,
address and enable inputs, whose hold times are 0.85 to 1.05 ns at the
slow corner. The design rules are repaired again after hold, because a
delay cell on a long wire can break an SRAM pin's slew limit, and hold
once more after that. Slew and capacitance are repaired to 10% inside
their limits, because sign-off read the slew at an SRAM input 2.5%
above this flow's reading. Repairs run at high effort.

Crosstalk cures of the router are off, because no limit asks for them.
The hold of paths from scan_en and scan_mode is not repaired. Both are
constants in the sign-off modes, and the flow constraints time them from
the ideal clock edge, where padding some 9,000 scan enables would buy
nothing.

5 Routing
=========

Signals are routed on Metal2 to Metal5 on tracks of 0.48 um in x and
0.42 um in y, and pins are reached on Metal1. Global routing keeps back
a share of each layer's capacity for the detailed router, listed below.

=======  ==========
Layer    Kept back
=======  ==========
Metal2   50%
Metal3   35%
Metal4   15%
Metal5   15%
=======  ==========

Detailed routing starts only from a global route without overflow, on
which setup is no worse than -0.1 ns at the slow corner and hold is met
at both corners. Otherwise the stage stops and leaves 9_global for
study. Antenna diodes (sg13g2_antennanp) go in on the global routes
with a 10% margin to the ratio, and the router cures what remains, in
at most three rounds. The rows are filled with sg13g2_fill cells before
detailed routing. No decap cells are used.

6 ECO
=====

The ECO reads the routed database and extracts it as in section 2. If
setup or hold fails at either corner, a slew or load comes within 5% of
its limit, or a clock pin passes its slew aim of section 3.3 at the slow
corner, a round removes the fill, gives each leaf driver of such a clock
pin the next size, repairs on the extracted parasitics, legalizes only
new and resized cells, takes the wires off every net whose pins changed
or moved, and routes, cures antennas and fills again. It stops after
five rounds or when timing and the design rules are met.

The clock slew step answers sign-off's limit of 150 ps at clock pins at
the typical corner, which the tree builder does not see. On the routed
tree the slow corner's slew is 1.45 to 1.67 times the typical one. A
first layout with inv_2 leaves left 152 clock pins over the limit at
sign-off, up to 247 ps.

A clock gate whose CLK pin passes its aim while its driver already has
the largest size gets an sg13g2_buf_4 of its own, placed beside the
gate at the end of the long wire, in the same round. The driver and
the other loads of its net keep their timing, but the gate's branch
comes about 0.1 ns later, and nothing evens the tree out after routing.
Each such buffer is therefore timed as soon as it is placed, and taken
out again, with the gate left as it is, where a worst setup slack at
either corner falls by more than 1 ps and ends below the aim of the
round's repair (0.05 ns). A hold miss that the buffer causes is left
to the round's hold repair, because the gate's slew is a limit while
hold is mended at the flops' inputs. Up to run 20 a hold loss refused
the buffer too, and on that layout a refused gate kept 176 ps at the
typical corner. The log names each refused gate with its CLK slew, and
the clock gate slew check of section 8 then judges it.

Until run 15 the step placed a copy of the driver beside the gate, fed
from the driver's input. That moved the long wire, and the large input
of the copy, onto a net higher in the tree. On the release 1.1 netlist
two such copies hung on a net one level below the clk trunk and on a
leaf net below it. Two other clock gates under those nets then
arrived 0.10 ns later and one fed gate's branch 0.22 ns earlier, and
the slow corner's hold fell from +0.219 to -0.005 ns before any
repair.

The figures of the two steps on the release 1.2 and 1.1 netlists, each
from the same routed database, are listed below. The copy on release
1.2 is run 14, the rest run 15. Setup is in the flow's extraction at
the slow corner and hold at the fast corner, in ns, and the gate slew
is that of the clock gate slew check.

=================================  ==========  ==========  ==========  ==========
Figure                             1.2, copy   1.2,        1.1, copy   1.1,
                                               buffer                  buffer
=================================  ==========  ==========  ==========  ==========
Gates treated                      1           1           2           1
Gates refused                      none        none        none        1
Setup after the ECO                +0.395      +0.427      -0.151      -0.389
Hold after the ECO                 +0.042      +0.043      +0.011      +0.060
Worst gate CLK slew, typical (ps)  83.8        83.8        143.5       227.2
ECO closed                         yes         yes         no          no
=================================  ==========  ==========  ==========  ==========

On the release 1.2 netlist the capture gate of coefficient bank 1, hung
275 um from its sg13g2_buf_16 leaf driver, read 0.186 ns at the slow
corner once routed, 0.043 ns behind the copy and 0.052 ns behind its
buffer. The buffer of the data gate of coefficient bank 1 on the
release 1.1 netlist would have taken setup from -0.314 to -0.473 ns and
was refused, so that gate keeps 227.2 ps and fails the clock gate slew
check.

The ECO fails on the release 1.1 netlist with either step, and without
any. Its first round treats no gate and takes setup from +0.329 to
-1.307 ns once routed, where the repair's own estimate read +0.233 ns.
A delay cell of the hold repair on the A_MEN net of coefficient bank 0
stood some 200 um from its driver, away from the SRAM, once legalized,
and the routed path carries three wires of 0.22 to 0.26 pF with slews
of 1.4 to 2.1 ns. In the third round the hold and design repairs that
follow the setup repair took the estimate from +0.111 to -0.417 ns. In
the five variants of the step tried, the fifth round ended between
-0.04 and -0.45 ns, as the rerouted nets fell. This is open.

7 Finishing and views
=====================

The GDS is streamed by KLayout from the final DEF, in the DEF's folder,
with the kit's layer map and the cells taken from the kit's and the
SRAMs' GDS. The README's floorplan picture is drawn from the same DEF
by ``scripts/floorplan_picture.py`` (``make picture``), with the SRAMs,
regions, registers by unit and pin groups, and no routing. The hand-off
views are listed below.

==============================  ==================================================
File                            Content
==============================  ==================================================
``wigton_tq.gds``               Layout, with the kit's cells and SRAMs
``views/wigton_tq.lef``         Abstract, every layer up to Metal5 blocked, with
                                each pin's antenna gate or diffusion area
``views/wigton_tq.v``           Final netlist without fill
``views/wigton_tq.spef``        Nominal parasitics, with slow and fast copies
``views/GRADE/wigton_tq.sdc``   Functional constraints of the grade (178 or 148)
                                as read on the layout
``views/GRADE/*_slow.lib``      Timing model of the grade, slow corner
``views/GRADE/*_fast.lib``      Timing model of the grade, fast corner
==============================  ==================================================

Each grade's constraints are read in a session of their own with its
CLK_PERIOD, after the parasitics. Each timing model is written in a
session of its own with only its corner's libraries and parasitics,
from its grade's constraints without their driving cell, which would
otherwise be counted into every arc from an input.

``make handoff`` copies these views, the GDS, the pin-order file and the
state-file port report into ``build/handoff/``, with the constraints of
both modes at each grade written flat on the final layout and a manifest of each
file's size, SHA-256 and source commit. It runs only after the abstract
check of section 8 has passed.

8 Own checks
============

The checks below cover what the sign-off command does not measure. Each
fails when its measure is missed or cannot be made, and each was seen to
fail on the bad case listed.

=====================  =====================================================  ==========================================
Target                 Passes when                                            Bad case
=====================  =====================================================  ==========================================
``scan-shift``         A 64-bit pattern shifted into every chain of the       ``scan_shift_cut_chain.v`` with its chain
                       final netlist leaves it after the chain's length       report: chain 2 fails
``reset-xcheck``       coef_ready, lvl_valid, ahb_hreadyout, ahb_hresp and    ``reset_xcheck_unreset_ready.sed`` on
                       every SRAM's enables are known from two edges after    the RTL: coef_ready is x in reset
                       reset on, in the RTL and the final netlist
``state-file-ports``   Each of the state file's 33 ports has positive setup   ``state_file_ports_uncertainty.sdc``, one
                       and hold slack at both corners on the routed layout    clk period of setup uncertainty: all 66
                                                                              setup slacks negative
``targets``            Outline, utilization, pins, insertion delay and port   ``targets_bad_layout.def`` as the final
                       skew meet their limits                                 DEF: 401 of 401 ports differ, and with
                                                                              no database every target fails or
                                                                              cannot be judged
``check-lef``          The abstract has the die's size, every signal pin      ``lef_moved_pin.sed`` on the abstract:
                       where the final DEF has it and in the pin order,       coef_data[10] off its place and order
                       supplies on TopMetal1 only, Metal1 to Metal5 blocked
                       over the core and nothing on TopMetal2
``clock-gate-slew``    Every clock gate's CLK pin has at most 150 ps of       ``clock_gate_slew_heavy_wires.sed`` on the
                       slew at the typical corner on the routed database      parasitics: 41 of 217 pins over, up to
                       and its nominal parasitics, every CLK net annotated    456 ps
``spares``             Each unit has the spares of specification section      ``spares_missing_muxes.sed`` on the final
                       8.7 within 100 um of its registers, and the REVISION   DEF: no unit has its multiplexers
                       cells stand side by side
=====================  =====================================================  ==========================================

Each bad case, and those of the floorplan check and the unit tests of
the BLOCKS counter and the ACS units, is also a fault of the sign-off
configuration. The sign-off command plants it in a copy of the project
and its build and runs the check there with ``KEEP_BUILT=1``, once
without it and once with it, so every sign-off run shows that these
checks still pass and still fail.

The scan shift runs in the simulator with the kit's cell and SRAM
models and the cells' timing paths off, with both clocks at 25 MHz. The
reset check runs the same way, with inputs at rest and both resets held
for 8 clk cycles and released in step with their clocks.

The state file's ports are measured on the functional constraints. A
write port is the set of paths into one entry's registers in every
slot, a read port the paths from one entry's registers to the ACS
units' registers, and the terminal read port the paths from every entry
to the other registers that it reaches, which capture the terminal
read.

The targets check reads the clock arrivals with sign-off's SDC
procedures, which in the router also return the SRAMs' A_CLK pins. They
are taken out, so that each mean is over the flip-flops that sign-off
averages (9,603 for clk on the release 1.2 layout). The port registers
are those of section 3.2, the same as sign-off's. The check reads the
slow and fast corners, where sign-off also reads the typical one, and
its extraction differs a little from sign-off's. On the release 1.2
layout it read 0.116 ns of clk port skew against a mean of 1.545 ns,
and sign-off 0.117 ns against 1.541 ns, at the same register. The
SRAMs had moved the mean by less than 0.1 ps there.

The targets are listed below.

==================  =========================================================
Target              Limit
==================  =========================================================
Outline             3:2 within 1%, long side south
Utilization         Cells without fill and SRAMs, at most 52.5% of the core
                    (53% up to release 1.3)
Pins                Every port as the placed layout has it
Insertion delay     Mean at the slow corner at most 1.871 ns, hclk 3.333 ns
                    (2.245 ns for clk up to release 1.3)
Port skew           Within max(2% of the period, 0.3 ns) of the mean
==================  =========================================================

9 Results
=========

The results below are of run 06, the frozen RTL on the frozen outline of
2,083.68 x 1,388.94 um (flow of commit f8ddadf, configuration of commit
715fe27). Slacks are in ns, each as the stage saw it on the flow's
constraints, and the last row is the sign-off command's own reading of
the final layout in functional mode.

====================================  ===========  ==========  ===========  ==========
Step                                  Setup slow   Hold slow   Setup fast   Hold fast
====================================  ===========  ==========  ===========  ==========
Placed, ideal clocks                  0.533        -0.735      2.304        -0.345
Tree built, before repair             0.336        -0.750      2.136        -0.333
Tree repaired                         0.651        0.127       2.390        0.033
Global route, before repair           0.057        -0.034      2.397        -0.030
Global route, repaired                0.585        0.171       2.352        0.044
Routed and extracted                  0.506        0.192       2.389        -0.004
After one ECO round                   0.506        0.192       2.391        0.068
Sign-off, functional mode             0.536        0.191       2.402        0.067
====================================  ===========  ==========  ===========  ==========

The routed layout missed hold at the fast corner by 0.004 ns and broke
two slew limits. The ECO mended both in one round, rerouting 413 nets.
The sign-off setup figure is a recovery check of the compute reset, and
the worst data path had 0.603 ns. The other figures of the run are given
below.

====================================  ======================================================
Figure                                Value
====================================  ======================================================
Placed cells                          59,823, with 9,663 scan flip-flops
Utilization                           52.8% (1,082,224 um2 of cells, 405,676 um2 of SRAM)
clk tree                              Trunk of 2 buffers over 546 um to a tap with 1,831
                                      sinks, 78 gate drivers, leaf clusters within 80 um
Mean insertion delay, slow and fast   clk 1.900 and 0.824 ns, hclk 0.533 and 0.232 ns
Port skew                             clk 0.109 ns, hclk 0.012 ns
Global route                          79 gcell edges over the kept-back capacity by 133
                                      tracks, all with free tracks
Detailed route                        0 router markers, 0 antenna violations
Wire                                  4.61 m, 475,839 vias
Run time on 4 threads                 Tree and repair 81 s, routing 63 s, ECO 36 s
====================================  ======================================================

The sign-off command passed every check on this layout (SIGNOFF PASS).
Its whole run took 40 minutes on 4 threads, of which the crossing,
LVS, timing and mutant checks took most.

10 Metal-only ECO
=================

10.1 Release 1.2.1
------------------

This section describes release 1.2.1 as commit 043dad3 builds it, with
``make release`` in a clean clone of that commit. Later commits build
the layout of section 11 and do not run the ECO stage: its scripts,
patch and configuration stand in ``eco/release_1_2_1/`` outside the
build, at their paths of that commit below that folder, and its bad
inputs in ``tests/cases/``. They run at commit 043dad3 alone. The
RTL patch of the REVISION bit 0 trial of section 10.8,
``eco/revision_bit0.patch`` then, stands beside them and runs at commit
b5aa20b.

Release 1.2.1 is a metal-only change of release 1.2. It keeps every
cell, the fill and the layers above Metal5 of the release 1.2 layout
and changes only connections on Metal1 to Metal5, with spare cells for
the new logic. The RTL of this repository is that of release 1.2.1.
Release 1.2's RTL and scripts stay as they were at commit 4009430, so
the base layout is built from that commit and only the ECO stage, the
views, the checks and the hand-off run on the current sources. The ECO
of release 1.2.1 is named lambda_c (``eco/lambda_c.tcl``).

The GDS, the views, the own checks of section 8, ``make signoff``,
``make release`` and ``make handoff`` all take the ECO folder,
``build/metal/NAME/``, where NAME is the make variable ECO (lambda_c by
default). The stages of sections 3 to 6 still build the current RTL into
``build/backend/``, but no release is taken from there.

10.2 Base layout
----------------

``make base`` clones this repository into ``build/base/source`` with
``git clone --no-local``, checks out commit 4009430 there, and runs that
commit's own Makefile at four threads for the ECO stage's database and
the abstract (``build/backend/10_eco.odb`` and
``build/backend/views/wigton_tq.lef`` of the clone). The base's
Makefile gets none of the calling Makefile's variables. Four threads
are used whatever THREADS is, because the release 1.2 DEF was built at
four. The target then fails unless the final DEF has the MD5 sum of
runs 13 and 14, 59b57fdab88ea15fd249481840ce9424. It also fails, before
cloning, when the commit is not in the repository's history, as in a
shallow clone. The base is built again only when the commit, the
expected sum, the thread count or the kit's timing views change, and the
base's own Makefile then redoes only what changed for it.

BASE_BUILT can name the build folder of a base made earlier, for
example that of a release 1.2 build. The clone and its build are then
skipped, and only the MD5 sum is checked.

10.3 Stage
----------

The ECO stage (``flow/metal_eco.tcl``) reads the base database, opens
an incremental global route, applies the patch, takes the wires off
every net whose pins changed, closes the incremental route and routes
those nets again in detail on Metal2 to Metal5, with pins reached on
Metal1. The router may move wires of neighbouring nets to make room,
which a metal-only change allows. It bridges antennas with metal alone
and routes without timing, so that it adds no cell. A patch that leaves
a net with two drivers stops the stage, and a net that it leaves
without pins is removed. The parasitics are extracted as in the ECO
stage of section 6.

The stage writes the files below into ``build/metal/NAME/``. The copies
of the base's files are taken before it runs, so that the folder holds
every input of the own checks and of the sign-off command's frozen
check.

===========================  ====================================================
File                         Content
===========================  ====================================================
``start.def``                Final DEF of the base, the start of the frozen check
``start.lef``                Abstract of the base, for the abstract comparison
``start_placed.def``         Placed DEF of the base, for the pin target
``start_scan_chains.rpt``    Scan chains of the base, for the scan shift check
``10_eco.odb``               Database after the change
``final.def``                Layout after the change
``wigton_tq.v``              Netlist without fill
``10_eco.spef``              Nominal parasitics, with ``10_eco_slow.spef`` and
                             ``10_eco_fast.spef`` for the corners
``wigton_tq.gds``            GDS and picture, streamed by ``flow/finish.tcl``
``views/``                   Views of section 7, written by ``flow/views.tcl``
``checks/``                  Reports and pass files of the own checks
``spares_used.rpt``          Each spare used, with the signal that it makes and
                             its distances to the cells on its nets
``metal_eco.log``            Log of the stage, with ``route_drc.rpt`` and
                             ``antenna.rpt``
``metal_eco_CORNER.rpt``     Clocks and slack of the spares used, at one corner
                             (``make metal-report``)
===========================  ====================================================

10.4 Patches
------------

An ECO is a Tcl file ``eco/NAME.tcl`` of pin reconnections, which the
stage sources with the two commands below. ECO_PATCH can name another
file. Instances and nets are named as in the synthesized netlist,
without escapes, and a name with brackets is braced.

=========================================  ================================================
Command                                    Effect
=========================================  ================================================
``connect_pin NET INSTANCE PIN``           The pin leaves its net for NET, which is made if
                                           it does not exist
``disconnect_pin INSTANCE PIN``            The pin is left open
``use_spare SPARE SIGNAL {PIN NET ...}``   Each pin of the spare joins its net, and the RTL
                                           signal that the spare makes is kept for
                                           ``spares_used.rpt``. It stops on a cell that is
                                           not a spare and on a spare used twice
``move_loads NET {INSTANCE/PIN ...}``      Each load pin leaves its net for NET
``nearest_like NET INSTANCE PIN``          The name of the leaf net of the same source and
                                           polarity as NET, through buffers and inverters,
                                           whose loads are all pins PIN, that has room for
                                           one more load and whose driver lies nearest the
                                           instance: a clock, reset or scan enable for a
                                           new flip-flop
=========================================  ================================================

New logic is taken from the spare cells (instances spare_*, inputs tied
low, outputs open) or from the REVISION tie cells. The REVISION cells
and their wires are dont_touch, and the stage lifts that mark for each
edit and sets it again. A new net must not take the name of an
instance, because the sign-off command's netlist reader refuses a cell
and a wire of one name. The stage stops on such a name.

The reference of the equivalence check is the synthesis of the current
RTL (``build/synth/wigton_tq.v``), so the patch must make the release
1.2 netlist equal to the RTL of release 1.2.1. After the patch the stage
stops on a net with two drivers or with more than the library's eight
loads.

10.4.1 The patch of release 1.2.1
.................................

``eco/lambda_c.tcl`` makes the RTL change in the blocks below, each
connection commented with the signal that it makes. Its nets keep the
names of the release 1.2 database, and the combinational nets that it
joins were found by tracing their cones from named registers. The
spares were picked by hand from the clusters nearest that logic.

=============================  ==========================================  =========================
Block                          Logic                                       Spares
=============================  ==========================================  =========================
REVISION 1                     Bit 0's net moves to its tie-high cell      The two REVISION cells
Fabric decode                  ``~(haddr[4] & haddr[3])`` widened to        INV, NAND2
                               ``~(haddr[4:2] == 7)``, so word 6 is in
                               the register map
Register code                  ``request_index == 6`` (two copies), the     NAND2, NOR2, A21OI, INV,
                               code of LAMBDA or LAMBDA_C, inverted and     O21AI
                               with scan_en joined
LAMBDA_C                       Twelve bits, hold through D, load the        12 flip-flops, NOR2, A21OI
                               request word through the scan
                               multiplexer, on the free-running clock
                               and the compute reset
Read-back                      The read multiplexer's LAMBDA term takes     12 MUX2, INV, NOR2
                               LAMBDA_C for its code, and its two select
                               nets widen to both codes
Chroma flag                    XOR of the kind bits in entry 0, kept in a   XOR2, flip-flop
                               flip-flop on entry 7's gated clock
Bank word 7                    Bit 58 of the write word takes the flag      2 NAND2
                               when write_beat is 7
Dispatch select                The flag from the port or entry 7 for a      3 MUX2, 4 BUF4
                               fast dispatch, from the context's word
                               for a fetched one, buffered across the
                               input buffer
Dispatch lambda                ``dispatch_chroma ? cfg_lambda_c :           12 MUX2
                               cfg_lambda`` ahead of the buffer of each
                               cfg_lambda bit that feeds the input buffer
=============================  ==========================================  =========================

The new flip-flops take their clocks, resets and scan enables from
``nearest_like``: the LAMBDA_C bits the leaves of the free-running clk
tree and the compute reset, the chroma flag a leaf of entry 7's gate and
a tie-high net of entry 7's flip-flops, since it has no reset. scan_en
keeps the LAMBDA_C bits from loading in shift mode, and the chroma flag
holds through its own scan multiplexer there, because the crossing check
rejects a fabric word taken in shift mode, where the synchronizers are
scan chains. The fast dispatch's flag multiplexer stands beside entry 7
with a BUF4 driving its output across to the dispatch logic, because
with the multiplexer's own output across that distance its path was the
worst of the design at +0.381 ns in the first trial (run 16).

10.5 Checks and hand-off
------------------------

The GDS is streamed from the ECO's DEF, and the views of section 7 are
written from its database and parasitics, each timing model in a
session of its own. The own checks of section 8 read the files of the
ECO folder. The scan shift check takes the base's chains, which the ECO
keeps, and the reset check the current RTL beside the ECO's netlist.

The spare report tells the spares that the ECO used from those left. A
spare is used when one of its outputs drives a net other than a spare
tie net, or one of its inputs has left its tie net. The report gives
the spares placed, used and left of each kind, and the spares left and
used within 100 um of each unit's registers. A unit's share of
specification section 8.7 is judged on the spares left. A unit that has
its share among the spares placed but not among those left is listed as
below its share after the change, which does not fail the check, while
one that lacks it among the spares placed fails. The report also reads
the REVISION value that the tie cells drive, and fails unless it is the
value that the RTL sets (1 in release 1.2.1).

``make compare-lef`` holds the ECO's abstract to that of release 1.2,
so that the chip places the block as before. ``scripts/compare_lef.py``
compares the two statement by statement, comments aside, and prints
each difference under the header, a pin's shapes, antenna figures or
properties, or the obstructions. A rerouted port net would show as a
change of that pin's antenna figures.

``make handoff`` writes the package of section 7 from the ECO folder,
after both abstract checks and every own check have passed. It adds the
spare report and the abstract comparison, and the manifest names the
release, the base commit and the patch, with a note of the REVISION
value and of the cell that drives each bit, as the spare report read
them.

10.6 Sign-off configuration
---------------------------

``signoff/wigton_tq_metal.toml`` includes the locked limits and the
supply feed points, as ``signoff/wigton_tq.toml`` does. Its design is
the current sources (``design.json``) and its synthesized netlist the
Makefile's synthesis of them. The DEF and GDS come from the ECO's
folder, named by its variable eco. Its macros, modes, port budgets,
allowances, crossings, scan entry, power goal and decks are those of
``signoff/wigton_tq.toml``, and its faults are the own-check faults of
that file pointed at the ECO folder's files, with two more:
lef_changed_abstract (the moved pin of ``lef_moved_pin.sed``, reported
by the abstract comparison) and spares_release_revision (the release
1.2 DEF in place of the ECO's, whose REVISION the spare report
refuses). It also lists one crossing of scheme other in shift mode.
The response tag of the AHB-Lite slave reaches the enable of the bus
clock gate, whose qualifying synchronizer is a scan chain in that mode,
and scan_en holds the gate's test enable at 1 there, so the enable is
not used. Its frozen table is given below.

==========  ==========================================================
Key         Value
==========  ==========================================================
start       ``build/metal/NAME/start.def``, the release 1.2 DEF
keep        base_layers, pins, pin_order, outline
layers      TopVia1, TopMetal1, TopVia2, TopMetal2
==========  ==========================================================

10.7 Targets
------------

The targets of the metal-only ECO are listed below. Each rebuilds what
it needs, and a stage runs again only when the content of its inputs
changes.

========================  ================================================================
Target                    Does
========================  ================================================================
``make base``             The release 1.2 layout from commit 4009430, held to its MD5 sum
``make metal-eco``        The ECO stage on the base, and the GDS
``make metal-report``     The clocks and slack of the spares used, one corner a session
``make views``            The views of the ECO layout
``make own-checks``       The own checks of section 8 on the ECO layout
``make compare-lef``      The ECO's abstract against that of release 1.2
``make signoff``          The views, the sign-off command with
                          ``signoff/wigton_tq_metal.toml``, and the own checks
``make release``          The same under the release bars, then ``make handoff``
``make handoff``          The hand-off package of section 10.5 in ``build/handoff/``
``make metal-signoff``    The sign-off command alone on the ECO layout, with METAL_FLAGS
                          (for example ``--only frozen``), for trials and bad patches
========================  ================================================================

10.8 Trials
-----------

``make base`` built the base in a clean clone inside the build folder
of the working tree in 7 minutes at four threads, and its final DEF had
the MD5 sum of release 1.2:

.. code-block:: text

   backend: 8_cts took 179 s
   backend: 9_route took 131 s
   backend: 10_eco took 68 s
   base: took 7 minutes
   base: PASS build/base/source/build/backend/final.def has MD5 59b57fdab88ea15fd249481840ce9424 of release 1.2

The ECO lambda_c was then built on that base from the working tree at
commit 156324e, and the views, the own checks, both abstract checks and
``make metal-report`` were run on it. The stage took 80 s and used 59
spares. The figures are given below.

==============================  ===================================================
Figure                          Value
==============================  ===================================================
Stage                           150 nets touched, 90 wires taken off, 0 router
                                markers, 0 antenna violations
Stage timing                    slow setup 0.395 ns, hold 0.205 ns; fast hold
                                0.042 ns
Timing models                   slow setup 0.395 ns, hold 0.177 ns; fast hold
                                0.042 ns
Spares used                     59 of 1,349: 13 flip-flops, 27 MUX2, 14 logic
                                gates, 1 XOR2, 4 BUF4, 1 tie-high
AHB-Lite slave's flip-flops     4 left of the 14 within reach, below its share
                                of 12 after the change, reported
State-file ports                all 33 positive, worst setup 1.022 ns (read 5),
                                worst hold 0.076 ns (write 9, fast)
Targets                         every target met, port skew clk 0.116 ns
REVISION                        1, bit 0 from its tie-high u_other
Clock gate slew                 83.8 ps
Abstract                        equal to that of release 1.2
Spares' worst slack             setup 0.783 ns (slow, spare_065_nor2_1_0/A),
                                hold 0.189 ns (fast, spare_008_sdfrbpq_1_0/Q)
==============================  ===================================================

``make signoff`` on the same layout took 85 minutes on 4 threads beside
another run. The checks of the layout passed: frozen (8 of 8, 0 changes
on base_layers and on the four top layers), equiv (6 of 6 against the
synthesis of the current RTL), rtl, structure, slack (42 of 42, setup
0.496 ns, hold 0.039 ns), clocks, electrical, routing, antenna, grid,
drc with the kit's extra rules (862 rules), lvs and faults (12 of 12).
The crossing check failed in shift mode on the bus clock gate, and it
passed with the shift-mode entry of section 10.6 in a run of that check
alone (9 of 9). The bench, and with it coverage, mutants, gate-level
simulation, power, IR drop and the goals, failed at its first register
read, because the testbench still expects the ID of release 1.2:

.. code-block:: text

   fail run/test=workload: BENCH FAIL ID reads 54510102, after: ERROR at 138.100 ns in test workload: ID reads 54510102

The record check failed because runs/signoff.csv had no row for
wigton_tq_metal then. The frozen check's figures read cells_added 1,
although its base_layers item counts no change. The figure counts a
cell only where it has a pin on a net, and the spare tie-high cell that
the patch then used for the chroma flag's reset had none in the release
1.2 netlist. The patch now takes a tie-high net of the entries, and the
figures read 0 (run 16).

``make release`` also ran from a clean clone of commit b5aa20b, with
the locked limits beside it, the REVISION bit 0 patch,
``eco/revision_bit0.tcl``, standing in for lambda_c, and the ECO stage
of that commit changed in the clone to read the base and write the ECO
folder as the stage now does. The base took 6 minutes and gave the same
MD5 sum, and the whole run 56 minutes. The own checks passed and the
sign-off command's faults passed 12 of 12. The stand-in adds no LAMBDA_C
register, so equiv and rtl failed, as did the bench with its ID value,
and the run ended without the package. ``make handoff`` then wrote the
14 files of the package from the same clone.

Each new check was seen to fail on a bad input:

* ``make base`` with BASE_BUILT naming a copy of the release DEF changed
  by ``spares_missing_muxes.sed``: ``base: FAIL ... has MD5
  c85beefd81efc36c36e683dc3bc67403, not 59b57fdab88ea15fd249481840ce9424
  of release 1.2``.
* ``make base`` in a clone of depth 1: ``base: commit
  4009430a0f9046fcd273ddec941a3fba26e1d3f6 is not in this repository's
  history, as in a shallow clone``, before any clone of its own.
* ``make compare-lef LEF_EDIT=tests/cases/lef_moved_pin.sed``:
  ``lef: pin coef_data[10]: shapes differ`` and ``lef: FAIL the
  abstracts differ: shapes of 1 part``.
* The spare report on the release 1.2 DEF: ``spares: FAIL REVISION is
  0x00 in the layout, not 0x01``.
* The spare report on a copy of the release DEF in which every spare
  flip-flop's D input had left its tie net: 142 flip-flops used, the
  AHB-Lite slave's share of 12 listed as below its share after the
  change, and PASS. With ``spares_missing_muxes.sed`` applied as well, it
  failed with ``too few spares near`` for all seven units that need
  multiplexers.

Two bad patches were built as ECOs on the base of run 14, given as
BASE_BUILT, and judged with
``make metal-signoff METAL_FLAGS="--only frozen"``, and the frozen check
failed on both, as on ``tests/cases/metal_eco_moved_cell.tcl``:

===================================  =========================================================
Patch                                Frozen check
===================================  =========================================================
``metal_eco_added_cell.tcl``         base_layers: 1 change, eco_added_buffer (sg13g2_buf_1 new
                                     at 493.92 1175.58 MX), 192 s
``metal_eco_resized_spare.tcl``      base_layers: 2 changes, spare_000_mux2_1_0 (sg13g2_mux2_1
                                     gone from 182.88 396.9, sg13g2_mux2_2 new at the same
                                     place), cells_resized 1, 201 s
===================================  =========================================================

Both runs ran from the working tree, the sign-off command's other
checks were not run, and the added buffer's run gave cells_added 0,
although its base_layers item names the new cell. The buffer has no pin
on a net, so the figure does not count it, for the reason above, and
the base_layers item is what refuses it.

Before release 1.2.1, the stage was tried on the release 1.2 database
of run 13 with the same REVISION change and a patched copy of the RTL
as reference. The frozen, equiv, routing, drc (without the kit's extra
rules) and lvs checks passed, with cells_added, cells_removed,
cells_resized and cells_moved 0 and nets_rerouted 1, and the bad case
``metal_eco_moved_cell.tcl`` failed the frozen check's base_layers
item. Timing, power, the extra DRC rules and the other checks were not
run on that trial.

10.9 Release runs
-----------------

Run 17 ran ``make release`` from a clean clone of commit ab00140 with
the patch of section 10.4.1. The base took 5 minutes with release 1.2's
MD5 sum, the stage 21 s with 58 spares, and every check of the release
bars passed but the record, which lacked the two goal figures that run
16 had not recorded. Run 18 ran it again from a clean clone of commit
043dad3, after the sign-off command had recorded them, and gave SIGNOFF
PASS (Wigton-TQ runs, run 18). The cost of the change, as ``make
metal-diff`` read it in run 17, is 169 nets rerouted, 58 of them new,
and the masks Via1 to Metal5; Metal1 has the same merged geometry, and
every other layer is unchanged. The worst slack through the spares used
was +0.895 ns of setup at the slow corner and +0.189 ns of hold at the
fast corner (``make metal-report``), and no hold fix was needed.

11 The 178.2 MHz grade
======================

11.1 Plan
---------

Release 1.3 is a new layout of the release 1.2.1 RTL whose compute
clock closes at 178.2 MHz (5.612 ns), on the outline, pins, pin order,
SRAM placement and power grid of release 1.2. The same layout is signed
off at 148.5 MHz as well, so one mask set serves both grades. The
constraints take the period from the variable ``CLK_PERIOD`` (the
Makefile's, or a sign-off mode's ``vars``), and derive from it the clk
port delays, which keep the share of the period that the specification
gives at 148.5 MHz, and the bound on the crossings and on rst_n, which
is 90% of the clk period rounded down to 0.1 ns.

==========================  ===========  ===========
Constraint                  148.5 MHz    178.2 MHz
==========================  ===========  ===========
clk period (ns)             6.734        5.612
coef_* in and out (ns)      2.7          2.2502
lvl_* in and out (ns)       3.0          2.5002
bist_* in and out (ns)      3.4          2.8336
clk scan ports (ns)         2.0          1.6668
Crossing and rst_n bound    6.0          5.0
==========================  ===========  ===========

Each derived delay is rounded up to 0.1 ps, so that it never falls
below the grade's limit, which is rounded down to 10 ps.

11.2 SRAM clock
---------------

An SRAM's read data arrives 5.2 to 5.5 ns after A_CLK at the slow
corner. With the 5% late derate, the capture flip-flop's setup and the
0.2 ns uncertainty, the read path is longer than 5.612 ns when the SRAM
and its capture register are clocked together. Each SRAM is therefore
clocked early. Its A_CLK and A_BIST_CLK pins are taken off the net that
the tree builder balances, and once the trees stand they are driven by
a chain of their own: sg13g2_buf_16 cells at most 400 um apart from a
clk trunk net, ending in an sg13g2_buf_8 beside the pins, so that the
A_CLK slew stays near 0.1 ns. The chain cells are placed outside every
SRAM and its 20 um halo, and kept as placed through repair. The
flip-flop trees keep their 0.15 ns bound on skew spent on purpose.

The chain starts on the latest trunk net, or else the port's own net,
whose late arrival at A_CLK comes at least the type's early offset
before the early arrival at the SRAM's earliest capture register, both
at the slow corner. Both arrivals carry their 5% derate, so the offset
is measured with the derate of the two branches as built. The flow
stops when no net serves an SRAM. The offset that each type needs
without that derate follows from its Liberty table at the slow corner
(``scripts/sram_budgets.py``, which prints the tables of this section).
It is the read time with the 5% late derate, plus the capture
flip-flop's setup (0.319 ns for sg13g2_sdfrbpq_1 at 0.15 ns of clock
slew and the 0.082 ns of the SRAM's A_DOUT slew into 10 fF) and the
0.2 ns setup uncertainty, less the period.

=======  ============  =========  ============  ==============
SRAM     A_CLK slew    Read (ns)  Read +5%      Early offset
         (ns)                     (ns)          needed (ns)
=======  ============  =========  ============  ==============
256x32   0.19          5.215      5.476         0.382
256x32   0.35          5.261      5.524         0.430
256x32   0.60          5.329      5.595         0.502
256x64   0.19          5.240      5.502         0.408
256x64   0.35          5.285      5.550         0.456
256x64   0.60          5.354      5.622         0.528
256x48   0.19          5.347      5.615         0.521
256x48   0.35          5.393      5.663         0.569
256x48   0.60          5.461      5.734         0.641
=======  ============  =========  ============  ==============

The flow aims at the offset of 0.35 ns of A_CLK slew, several times the
chain driver's: 0.43 ns for the 256x32 survivor banks and coeff_token
table, 0.46 ns for the 256x64 coefficient buffers and 0.57 ns for the
256x48 line buffer.

11.3 SRAM inputs
----------------

An early A_CLK takes its offset from the paths into the SRAM and gives
it to their hold. The kit's setup and hold times at 0.19 ns of A_CLK
slew and 0.2 ns of data slew are listed below, the same for the
functional and BIST pins.

==========  =======================  =======================
Pins        Slow setup, hold (ns)    Fast setup, hold (ns)
==========  =======================  =======================
A_ADDR      -0.584, 0.836            -0.174, 0.329
A_DIN       -0.619 to -0.789,        -0.108 to -0.171,
            0.785 to 0.956           0.234 to 0.297
A_MEN       0.455, 0.367             0.209, 0.165
A_WEN       0.443, 0.363             0.209, 0.165
A_REN       0.139, 0.394             0.091, 0.176
==========  =======================  =======================

The budget of a path from a flip-flop to an SRAM pin at the slow corner
is the period less the early offset, the pin's setup, the uncertainty
and the derate on the branches, about 0.1 ns. For an offset of 0.75 ns
that is 4.1 ns to A_MEN and 5.1 ns to A_ADDR, clock-to-output included.
Hold at the slow corner then needs a path of at least the hold time less
the offset, plus 0.05 ns of uncertainty and the derate: about 0.36 ns
into the line buffer's A_DIN, where it needed 1.1 ns on a balanced
clock. The BIST inputs
reach the SRAMs through the test pipeline's registers (units document,
BIST), so their ports' 2.8336 ns delay ends at the pipeline's first
registers and not at an SRAM pin.

11.4 Hold at the fast corner
----------------------------

At the fast corner the chain and tree are about half as slow, so the
offset is about half the slow one. The capture registers then see read
data at least 1.76 ns (the fastest read, 1.85 ns, less 5%) after A_CLK, against an
offset under 0.5 ns and a hold time under 0.1 ns, so the SRAM skew
costs the capture paths no hold. The SRAM inputs gain the offset
instead: their fast hold times of 0.165 to 0.329 ns less an offset of
about 0.3 ns leave little or no hold padding, where the balanced clock
of release 1.2 needed the 0.07 ns margin of section 4 on every input.

11.5 Clock targets
------------------

The plan first kept the mean insertion delay at a third of the period,
1.871 ns at 178.2 MHz. On the release 1.2 placement with this plan's
tree the mean was 1.638 ns at the slow corner after the tree's repair
and 1.767 ns once routed (run 19), but on the first layout of the
release 1.3 netlist it came to 1.873 ns after the ECO (run 20). The
bound exists for the derate that the unshared branches cost, about
0.22 ns at a third of 6.734 ns, and that cost depends on the insertion
delay, not on the period. For release 1.3 the bound was therefore
2.245 ns at both grades, which costs 4% of the 5.612 ns period in
derate where it cost 3.3% of 6.734 ns. The specification's section 9.1
returns it to a third of the faster grade's period, 1.871 ns, from the
layouts after release 1.3 (section 12). The SRAMs are left out of the mean, as sign-off
leaves them out, and out of the 0.15 ns bound on skew spent on purpose,
because their offset is the plan's. The port registers keep the bar of
section 3.2, 0.3 ns at either grade, since no SRAM is a port
register.

11.6 Synthesis and repair
-------------------------

Synthesis maps the RTL for the standard grade's period (6.734 ns, the
Makefile's SYNTH_CLK_PERIOD), and the layout is built and repaired at
5.612 ns. Synthesized at 5.612 ns, the first layout of the release
1.3 netlist closed timing but came to 53.2% utilization against the
53% target, 4,300 um2 of it already at synthesis. The release 1.2
netlist, synthesized at 6.734 ns, had closed 5.612 ns on its own
placement in run 19, because the repair after the tree and on the
global routes sizes the paths that need it. With synthesis at 6.734 ns
the layout came to 52.9% and closed with the same setup slack (run 20).

The tree stage then gives smaller sizes to cells on paths that keep
0.10 ns of setup slack. On the release 1.3 layout no path kept that
margin at that point, and with 0.05 ns the later repairs added back more
than it took off (run 20, layouts E and F). The layout's cells stand
787 um2 under the 53% limit (1,086,718 um2 beside the SRAMs), which is
less than the spread of 3,500 um2 seen between layouts of the same
netlist whose flows differed only in such details.


11.7 Results
------------

The release 1.3 layout (run 20, layout E, rebuilt by run 22) has the
figures below at the slow corner unless stated. One layout serves both
grades, so the figures of the clock tree are the same at both. The
offsets are the tree stage's, on estimated wires, and the state-file
ports and delay cells were timed at 178.2 MHz only.

=====================================  ====================  ============
Figure                                 178.2 MHz             148.5 MHz
=====================================  ====================  ============
Sign-off setup, func (ns)              +0.052                +0.843
Sign-off hold, fast (ns)               +0.029                +0.029
Mean clk insertion (ns)                1.789                 1.789
clk port skew (ns)                     0.143                 0.143
SRAM offsets, tree stage (ns)          0.471 to 0.862
Clock pin slew, typical (ps)           149.6                 149.6
Clock gate CLK slew, typical (ps)      111.4                 111.4
Delay cells before SRAM inputs         91, worst +3.78 ns
State-file ports, worst setup (ns)     +0.295
Utilization                            52.97%                52.97%
=====================================  ====================  ============

The SRAM inputs now need few hold cells: 91 delay cells stand before
SRAM pins, against 881 delay cells in the whole release 1.2 layout, and
every path through them keeps at least 3.78 ns of setup slack
(``make sram-hold-cells``). The survivor banks' read into their capture
registers remains the worst setup path at 178.2 MHz.

12 Release 1.4: area and margin
================================

12.1 Plan
---------

Release 1.4 was to be a new layout of the release 1.3 RTL on release
1.2's outline, pins, pin order, SRAM placement and power grid, signed
off at 178.2 and 148.5 MHz from one layout, with more margin than
release 1.3, which met its own targets by 787 um2 of cell area and
0.4 ps of clock pin slew. Its targets are those of the specification,
section 9.1, each judged by a check that fails beyond it:

======================================  ========================  ==================================
Target                                  Bound                     Check
======================================  ========================  ==================================
Utilization (cells and SRAMs / core)    52.5%, cells at most      targets, utilization
                                        1,072,639 um2
Register clock pin slew, typical        135 ps                    sign-off clocks (``clock_slew_ps``
                                                                  under ``[limits]`` of both
                                                                  configurations)
Clock gate CLK slew, typical            135 ps                    clock-gate-slew
Mean clk insertion, slow                1.871 ns                  targets, insertion clk, and a
                                                                  sign-off goal
Setup at 178.2 MHz, slow                +0.050 ns                 sign-off goal, both configurations
Hold, fast, both modes                  +0.025 ns                 sign-off goals, both configurations
State-file ports at 178.2 MHz           +0.25 ns setup,           state-file-ports
                                        +0.04 ns hold
======================================  ========================  ==================================

The rest holds as in release 1.3: port-register skew 0.3 ns, no delay
cell before an SRAM input costing setup, spare cells about 2% of the
placed cells with the mix of specification section 8.7, the REVISION
tie cells, seven scan chains on clk and one on hclk, the clock gates,
the SRAM clock chains, the SRAM capture bands and the trellis region.
The plan had a review independent of its drafting (design review rows
R28 to R44), after the exploratory trials of run 23 and before the
layouts of run 24.

12.2 Area of release 1.3
------------------------

The cell area of the release 1.3 layout (run 22's final DEF) is broken
down below by kind and by unit, as ``make area-breakdown`` prints it
(``scripts/area_breakdown.py``), in um2 from each cell's LEF size. Fill
and the six SRAMs (405,676.5 um2) are left out. A cell with a made-up
name counts for the unit of the net it drives where that net has a name
from the RTL, and otherwise for the unit of most of its loads. The
spare cells have a column of their own, since 64 of the 73 clusters
have registers of two to six units within reach.

============================  =========  ===========  =========  =========  =============  =========  =========  ========  ========  ========  ============  =====  ===========  ========  ===========  ======
Kind                          Input      Branch-cost  State      ACS        Terminal-cost  Traceback  Output     AHB-Lite  BIST      SRAM      Reset         Top    Clock tree,  Spare     Total        Cells
                              buffer     unit         file       units      unit                      formatter  slave     access    wrappers  synchronizer  level  shared       clusters
============================  =========  ===========  =========  =========  =============  =========  =========  ========  ========  ========  ============  =====  ===========  ========  ===========  ======
Spare cells                   0          0            0          0          0              0          0          0         0         0         0             0      0            21,453.5  21,453.5     1,387
SRAM clock chain              0          0            0          0          0              0          0          0         0         1,003.4   0             0      0            0         1,003.4      25
Clock tree                    3,819.3    1,906.9      4,109.6    6,388.5    947.1          7,263.0    1,850.7    802.0     1,199.3   852.8     0             0      2,170.0      0         31,309.3     3,173
Clock gates                   802.0      370.1        185.1      1,912.4    246.8          2,159.1    370.1      123.4     339.3     185.1     0             0      0            0         6,693.3      217
Scan flip-flops               88,172.6   43,464.0     111,148.3  97,796.2   22,233.7       146,701.5  45,468.9   17,844.6  25,160.3  17,654.1  127.0         0      0            0         615,771.1    9,695
Other flip-flops and latches  0          0            0          0          0              0          0          0         0         0         0             0      0            0         0            0
Scan enable and port buffers  1,061.4    591.5        1,355.4    1,201.1    308.4          1,872.5    573.4      243.1     250.4     210.5     0             0      0            0         7,667.7      1,006
Hold delay cells              1,832.5    72.6         2,315.2    451.8      145.2          812.9      0          79.8      1,872.5   2,970.2   0             0      0            0         10,552.6     1,291
Buffers added by repair       8,783.5    3,852.0      8,034.2    9,268.0    1,275.5        10,579.8   3,412.9    1,839.8   3,665.1   5,336.2   7.3           72.6   0            0         56,126.6     8,011
Buffers from synthesis        3,171.6    2,082.9      5,194.6    1,955.9    867.3          2,930.3    431.8      1,014.2   119.8     152.4     0             0      0            0         17,920.8     3,230
Tie cells                     0          0            0          0          0              14.5       0          116.1     0         4,086.0   0             58.1   0            0         4,274.7      589
Tap cells                     0          0            0          0          0              0          0          0         0         0         0             0      0            0         0            0
Antenna diodes                49.0       0            0          0          0              0          0          10.9      43.5      0         0             0      0            0         103.4        19
Logic                         31,289.3   52,748.2     59,232.9   75,274.0   11,523.3       65,008.1   9,975.6    5,484.9   2,215.4   293.9     9.1           0      0            0         313,054.8    32,751
Total                         138,981.2  105,088.2    191,575.2  194,247.8  37,547.2       237,341.7  62,083.3   27,558.9  34,865.5  32,744.5  143.3         130.6  2,170.0      21,453.5  1,085,931.1  61,394
Cells                         7,108      7,581        10,896     12,246     2,082          12,365     2,602      1,430     1,585     1,998     4             16     94           1,387     61,394
============================  =========  ===========  =========  =========  =============  =========  =========  ========  ========  ========  ============  =====  ===========  ========  ===========  ======

The next table gives each kind at three stages of the same layout:
after placement and scan stitching (``placed.def``), routed before the
ECO (``9_route.def``) and final.

============================  ===========  ===========  ===========
Kind                          placed.def   9_route.def  final.def
============================  ===========  ===========  ===========
Spare cells                   21,453.5     21,453.5     21,453.5
SRAM clock chain              0            1,003.4      1,003.4
Clock tree                    0            30,601.7     31,309.3
Clock gates                   6,693.3      6,693.3      6,693.3
Scan flip-flops               615,771.1    615,771.1    615,771.1
Other flip-flops and latches  0            0            0
Scan enable and port buffers  20,375.7     7,667.7      7,667.7
Hold delay cells              0            6,326.8      10,552.6
Buffers added by repair       55,562.4     56,090.4     56,126.6
Buffers from synthesis        24,102.5     17,920.8     17,920.8
Tie cells                     4,274.7      4,274.7      4,274.7
Tap cells                     0            0            0
Antenna diodes                0            103.4        103.4
Logic                         310,835.8    313,054.8    313,054.8
Total                         1,059,068.9  1,080,961.5  1,085,931.1
============================  ===========  ===========  ===========

The scan flip-flops hold 56.7% of the cell area and the logic 28.8%;
buffers added by repair come next with 5.2%, the clock tree with 2.9%
and the spare clusters with 2.0%. The traceback (21.9%), the ACS units
(17.9%) and the state file (17.6%) hold more than half. Of the logic,
121,476 um2 (13,308 cells) carries the names of the router's rebuilding
of logic for setup after the tree. The layout gained 26,862 um2 after
placement: the clock tree, the SRAM clock chains, the hold delay cells
and the antenna diodes added 42,969 um2, while the scan-enable tree lost
12,708 um2 (427 of its 1,417 buffers taken out and most of the rest
made drive 1) and the buffers from synthesis 6,182 um2. The ECO added
4,970 um2, most of it 525 hold cells. Eight port buffers (130.6 um2 with
their ties) drive nothing, as many as the scan outputs; section 12.9
gives their cause.

12.3 Cost of the 135 ps clock pin slew
--------------------------------------

The release 1.3 routed tree was timed at the typical and slow corners
on its extracted parasitics (10,064 clock pins). Of its 2,475 leaf
nets that drive registers, 2 passed 135 ps at the typical corner and 5
passed 130 ps; the worst, an sg13g2_inv_4 leaf, read 149.2 ps typical
and 194.9 ps slow. The slow slew of a register clock pin was 1.31 to
1.72 times its typical one, and ratios down to 1.25 had been read on
this design (section 3.3), so the ECO sizes up a leaf driver whose
registers pass 0.165 ns at the slow corner, which keeps a pin of ratio
1.25 at 132 ps. On the release 1.3 tree that aim takes about 200 leaf
drivers for about 900 um2, and each sg13g2_inv_2 made an inv_4 adds
5.3 fF to the level above, about 0.2 mW of clock power for 150 of them
at 178.2 MHz. On the best layout of the release 1.4 flow (run 24, layout 3) the ECO
sized up 419 clock drivers over its four rounds, and the clock tree
came to 36,321 um2 against 31,309 in release 1.3, 5,011 um2 more,
while its worst register clock pin read 116.7 ps at sign-off.

Clock gates are held to the same 0.165 ns. A tighter aim of 0.151 ns
(135 ps times the slow corner's capacitance scale) would have buffered
five gates of release 1.3 that read 101 to 111 ps at the typical
corner, and a gate buffer cost 0.073 ns of fast hold on a layout of
run 20.

12.4 Where the area can come from
---------------------------------

Each step below had its cause in the table of section 12.2 and was
measured on a layout from a clean build folder (run 23). A gain smaller
than the 4,565 um2 by which layouts of one netlist differed in run 20
cannot be told from the spread on a single layout.

========================================  ============  ===============================
Step and its cause                        Cells (um2)   Outcome
========================================  ============  ===============================
Release 1.3                               1,085,931
Placement keeps none of its repairs       1,148,833     the scan stage's tie repair
(43,435 um2 of buffers, timed against                   gave 8,013 loads a tie of their
ideal clocks mid-spread)                                own; repair added 3,471 buffers
Placement keeps only its repair at an     stopped       40,995 um2 added all the same;
overflow of 0.18                                        global-route hold miss
Placement buffers taken out before the    1,088,459     repair put back 23,337 um2 of
tree                                                    fan-out buffers (8,353)
Leaves of drive 4 (2,094 inv_2 leaves     1,097,521     leaf drivers 23,540 um2 against
hold two to five registers each)                        19,724: the tree builder aims
                                                        leaves at 93.6 ps and filled no
                                                        more registers
Setup repair gives spare slack to area    1,090,264     later repairs bought back more
Synthesis at high effort (-1.5% at        1,083,268     kept; 2,663 um2 less, inside
synthesis)                                              the spread
========================================  ============  ===============================

Spare cells, scan, clock gates, hold margins and function were not cut.
Mapping the AHB-Lite slave or the BIST unit for a slower clock was
dropped: the BIST unit runs on clk and carries SRAM read data to its
ports, and the slave holds clk registers too (CTRL, LAMBDA, LAMBDA_C,
BLOCKS); the synthesis constraints already map hclk logic for 10 ns.
Hold repair in chains of sg13g2_buf_1 (1,291 delay cells in release
1.3) could gain at most about 1,200 um2 with longer delay cells and was
not tried. Synthesis without the register policy that keeps constant
and equal registers would map 100 registers fewer (9,469 um2 at
synthesis), but it merges output port registers and the units'
sequence counters, which the specification and the sign-off RTL check
keep, so it was not laid out.

12.5 Margins of the flow
------------------------

The ECO aims 0.07 ns of setup and 0.04 ns of hold past zero, and ends
only at 0.065 and 0.036 ns at both corners, so that the sign-off goals
hold although sign-off read setup 4 ps and hold up to 8 ps under the
flow's extraction (release 1.3 and run 24). It repairs the state file's
read ports 0.20 ns past its aim and their writes' hold 0.01 ns past
its own. The same state-file margins applied from the tree stage on
cost 11,828 um2 and left a write port at +0.198 ns (run 24), so only
the ECO takes them, on the routed wires.

12.6 SRAM offsets
-----------------

Each SRAM's early clock offset is measured on the routed, extracted
database as well as at the tree stage (``make sram-offsets``). On
release 1.3 the routed offset of u_surv_bank_0 came to 0.383 ns against
0.471 ns at the tree stage and its aim of 0.43 ns, and its read was the
worst path at 178.2 MHz. The paths into the SRAMs kept over 2 ns of
setup, and an earlier A_CLK eases their hold, so the 256x32 aim became
0.60 ns, which the first trunk net gives the survivor banks. On the
layout of run 24:

=================  ======  ======  ======  =====  =========  ===========
SRAM               Type    Tree    Routed  Aim    Fast,      Read slack,
                                                  routed     routed
=================  ======  ======  ======  =====  =========  ===========
u_coef_bank_0      256x64  0.588   0.623   0.46   0.239      +0.284
u_coef_bank_1      256x64  0.503   0.501   0.46   0.178      +0.160
u_line_buffer      256x48  0.710   0.741   0.57   0.312      +0.306
u_surv_bank_0      256x32  0.602   0.592   0.60   0.227      +0.255
u_surv_bank_1      256x32  0.632   0.722   0.60   0.298      +0.377
u_token_table      256x32  0.623   0.663   0.60   0.281      +0.366
=================  ======  ======  ======  =====  =========  ===========

Offsets are in ns at the slow corner unless stated. The read slacks are the flow's extraction at the slow corner. No SRAM
read is the worst path any more. u_surv_bank_0 keeps 0.008 ns less
than its aim once routed. 137 delay cells stand before SRAM inputs,
against 91 in release 1.3, since the ECO's hold aim rose; every path
through them keeps at least 2.854 ns of setup.

12.7 Second thread count
------------------------

The flow of commit 21c13f3 was laid out at THREADS=8 in a worktree and
build folder of its own, through the ECO. Its final DEF equals the
four-thread layout of the same commit byte for byte (MD5 4ce81568...),
so the figures of that layout hold at both thread counts (run 24).

12.8 Results
------------

The best layout of the flow is layout 3 of run 24 (commit 7fec02e),
which the flow rebuilds byte for byte at four and at eight threads. It
meets every target of section 12.1 but utilization, which it misses by
12,432 um2 of cells. Its cell area by kind, against release 1.3's, is
below (``make area-breakdown``):

============================  ===========  ===========  =========
Kind                          Release 1.3  Layout 3     Change
============================  ===========  ===========  =========
Scan flip-flops               615,771.1    615,823.7    +52.6
Logic                         313,054.8    307,531.7    -5,523.1
Buffers added by repair       56,126.6     52,510.6     -3,616.0
Clock tree                    31,309.3     36,320.7     +5,011.4
Spare cells                   21,453.5     21,453.5     0
Buffers from synthesis        17,920.8     17,193.3     -727.5
Hold delay cells              10,552.6     11,713.8     +1,161.2
Scan enable and port buffers  7,667.7      10,427.4     +2,759.7
Clock gates                   6,693.3      6,693.3      0
Tie cells                     4,274.7      4,296.5      +21.8
SRAM clock chain              1,003.4      1,003.4      0
Antenna diodes                103.4        103.4        0
Total                         1,085,931.1  1,085,071.1  -860.0
============================  ===========  ===========  =========

Synthesis at high effort took 6,251 um2 out of the logic and its
buffers, and the 135 ps slew gave 5,011 um2 to the clock tree. The
rest moved by amounts inside the spread between layouts.

What limits the utilization is the register area and the repair that
5.612 ns needs. The 9,695 scan flip-flops hold 615,824 um2, 56.7% of
the cells, and the spare cells 21,454 um2; neither may shrink. Three
kinds of attempt with a cause in the area table missed the target: the
placement's repair buffers, taken out or limited in three ways, came
back from the later repair as fan-out and slew buffers (run 23, A1 to
A3); wider leaf clusters grew the leaves (B2); and synthesis at high
effort, the one step that gained, kept 2,663 um2 at layout (C1), less
than the spread. A fourth, slack given back for area (B1), cost area.
Release 1.3 therefore stayed the current release until release 1.4
was made from layout 3 with the miss listed (section 12.9).

=====================================  ==========  ==========  ==========  ==========
Figure                                 1.3,        1.3,        Layout 3,   Layout 3,
                                       178.2 MHz   148.5 MHz   178.2 MHz   148.5 MHz
=====================================  ==========  ==========  ==========  ==========
Sign-off setup, func, slow (ns)        +0.052      +0.843      +0.152      +0.789
Sign-off hold, fast (ns)               +0.029      +0.029      +0.037      +0.037
Mean clk insertion, slow (ns)          1.789       1.789       1.680       1.680
clk port skew, targets (ns)            0.143       0.143       0.128       0.128
Clock pin slew, typical (ps)           149.6       149.6       116.7       116.7
Clock gate CLK slew, typical (ps)      111.4       111.4       88.3        88.3
State-file ports, worst setup (ns)     +0.295      not run     +0.288      not run
Delay cells before SRAM inputs         91          91          137         137
Power on the workload (mW)             71.24       60.18       71.70       60.56
Clock power (mW)                       14.39       12.09       15.00       12.61
Utilization                            52.97%      52.97%      52.94%      52.94%
=====================================  ==========  ==========  ==========  ==========

Power rose by 0.46 mW at 178.2 MHz and 0.38 mW at 148.5 MHz, and the
clock power by 0.61 and 0.52 mW: the clock tree carries the larger
leaf drivers of the 135 ps aim (5,011 um2 more tree). Sequential and
combinational power fell slightly with the smaller logic. The figures
of layout 3 come from its whole sign-off at both grades (run 24), which
passed every check but two: the faults check, whose targets case needs
the targets check to pass on the clean layout first, and it fails on
utilization; and the record, whose synthesized cells (46,532 against
48,048) and wire length (4,590,100 against 4,838,438 um) moved with
synthesis at high effort beyond its 2%, and were then renewed in
``runs/signoff.csv``.

12.9 Release 1.4 with the utilization miss listed
-------------------------------------------------

Utilization was missed after three different kinds of attempt (sections
12.4 and 12.8). As the requirements ask for such a target, it stays
listed with its best figure and cause, and release 1.4 is made from the
best routed database, layout 3, with the README and the hand-off
manifest saying what is not signed off. No further area attempt is
made: the causes not yet tried (SRAM ties, at most about 3,500 um2 at a
fan-out of 8; the leaf drivers of the 135 ps aim, at most 5,011 um2;
hold cells, about 1,200 um2; the eight dead port buffers, 131 um2) add
to about 9,800 um2 against the 12,432 um2 needed (design review R45).

The miss is one row of ``signoff/pending``, ``targets-utilization``,
with the best figure, the target and the cause. Its key has no colon:
the sign-off command reads only keys of the form NAME:CHECK and leaves
other rows to the project, so a row keyed to the command's faults or to
the whole targets check would be stale to the command, or would hide a
missed pin or insertion (R47, R48). The targets check
(``scripts/targets.tcl``) reads the list and honours the row for its
utilization line alone:

* a missed utilization prints ``OPEN`` with the row's reason and does
  not fail the check;
* a met utilization fails the check while the row stands, as stale;
* every other target (outline, pins, insertion, port skew) fails the
  check as before, and a target that cannot be judged fails whether
  listed or not;
* any other ``targets-*`` row, a row without a reason or a repeated key
  stops the check.

``make signoff`` then runs ``open-items`` (``scripts/open_items.py``):
every own row must be shown open by the check that honours it, and no
check may show open a row that is not listed. Its last line is
``signoff: PASS``, ``signoff: OPEN`` naming the rows (or a grade at
which the sign-off command ended OPEN), or ``signoff: FAIL``. Run 26
shows each behaviour on the flow's layout and on its bad inputs. With
the row honoured, the sign-off fault ``targets_bad_layout`` plants again
on the clean copy and is caught on its pins line.

``make release`` carries the row into the package: the manifest gives
the sign-off command's verdict of each grade, a sentence saying what
the release passes and what it is not signed off against, and the OPEN
line, and the package holds ``targets.rpt``. It stops when either grade
fails or ends OPEN, when an own check fails, or when a row is stale.

Eight port buffers that drive nothing. They are ``port_buffer357`` to
``port_buffer371``, ``sg13g2_buf_2`` cells fed by a tie cell each, with
open outputs. The RTL ties ``scan_out[7:0]`` low until the chains are
stitched; placement buffers every output port, so each is driven by a
port buffer on the RTL's tie; the stitch stage then gives the port the
chain's output buffer and removes the old driver only when no other
pin of it is connected, which held for the tie cell that the step was
written for but not for the port buffer, whose input is still tied.
Removing the driver and the cells that fed only it, at that step, was
laid out from the stitch stage on (run 26): the final DEF then differed
from layout 3's throughout, not in those cells and ties alone
(``make def-compare``), and held 5,215 um2 more cells. The fix is not
taken; the eight buffers and their ties, 130.6 um2, stay in release
1.4 and are listed here.

Later area work. Single gains under the 4,565 um2 spread between
layouts of one netlist cannot be told apart on one deterministic
layout, and a cut can come back as repair. Any later area step is
therefore judged by its own rows of the area table (``make
area-breakdown``) and by the rows that repair refills, not by the total
alone (R46).


12.10 Open-items rows by outline
--------------------------------

The same netlist is laid out on two outlines, the 3:2 outline in
``build/`` and the wide 2:1 outline in ``build/wide/`` (``make
OUTLINE=wide``), and each layout's own rows of ``signoff/pending``
concern that layout alone. An own row whose key has the form
CHECK-wide-TARGET belongs to the wide outline, and every other own row
to the 3:2 outline. The targets check of each outline reads only its
own rows, and only the utilization can be listed there:
``targets-utilization`` on the 3:2 layout and
``targets-wide-utilization`` on the wide one. ``make open-items`` holds
the rows of ``OUTLINE`` to the targets report of that layout
(``build/backend/checks/targets.rpt`` or
``build/wide/backend/checks/targets.rpt``). Before this split the wide
check, run on commit 02a3997, took the 3:2 row and printed its own
missed utilization (52.75%) as OPEN with the 3:2 reason.

A listed utilization is a bounded miss. The row's reason must begin
with the utilization at which the row was listed (``52.94% of the
core ...``). The row is honoured only while the layout's utilization,
rounded to the decimals of that figure, is at or below it, and only
while the unrounded utilization is at or below 53%, the utilization of
the requirements' outline. The utilization line is judged as in the
next table.

======================================  ==============================================
Utilization and row                     Utilization line
======================================  ==============================================
Met, no row                             PASS
Met, row standing                       FAIL, the row is stale
Missed, no row                          FAIL
Missed, within the figure and 53%       OPEN with the row's reason, and the check
                                        passes if every other target does
Missed, above the row's figure          FAIL, ``above the 52.94% of its reason``
Missed, above 53%                       FAIL, ``above 53%, beyond which no row is
                                        honoured``
======================================  ==============================================

A row without its figure or without a reason, another key of the
outline's form, or a repeated key stops the check before the layout is
read. A target that cannot be judged fails, listed or not.

The runs below were made on commits 52533c9 to 60a99cd, at four
threads, on copies of layout 3 (run 24, final DEF MD5 ccc17e45...) in
``build/`` and of the routed wide layout (final DEF MD5 cded6d2d...) in
``build/wide/``. The next table gives each command with the key part of
the lines it printed and its exit status.

+---------------------------------------------+-------------------------------------------------+
| Command                                     | Lines printed and exit status                   |
+=============================================+=================================================+
| ``make targets``                            | ``OPEN utilization 52.94% ...; listed as        |
|                                             | targets-utilization: 52.94% of the core ...``,  |
|                                             | ``targets: every target met but                 |
|                                             | targets-utilization``, exit 0                   |
+---------------------------------------------+-------------------------------------------------+
| ``make targets TARGETS_DB_EDIT=             | ``FAIL utilization 52.97% ...; listed as        |
| tests/cases/targets_more_cells.tcl``        | targets-utilization, which does not hold it:    |
|                                             | above the 52.94% of its reason``, exit 2        |
+---------------------------------------------+-------------------------------------------------+
| ``make targets TARGETS_PENDING=             | ``FAIL utilization 53.06% ...; listed as        |
| tests/cases/pending_utilization_53_40       | targets-utilization, which does not hold it:    |
| TARGETS_DB_EDIT=                            | above 53%, beyond which no row is honoured``,   |
| tests/cases/targets_many_more_cells.tcl``   | exit 2                                          |
+---------------------------------------------+-------------------------------------------------+
| ``make targets TARGETS_PENDING=             | ``OPEN utilization 52.97% ...; listed as        |
| tests/cases/pending_utilization_53_40       | targets-utilization: 53.40% of the core ...``,  |
| TARGETS_DB_EDIT=                            | exit 0                                          |
| tests/cases/targets_more_cells.tcl``        |                                                 |
+---------------------------------------------+-------------------------------------------------+
| ``make targets TARGETS_PENDING=             | ``Error: ... line 8 lists targets-utilization   |
| tests/cases/pending_utilization_no_figure`` | without the utilization it was listed at, which |
|                                             | must begin its reason``, exit 2                 |
+---------------------------------------------+-------------------------------------------------+
| ``make targets TARGETS_PENDING=             | ``targets: rows of the 3x2 outline in           |
| tests/cases/pending_wide_utilization``      | tests/cases/pending_wide_utilization:           |
|                                             | targets-utilization``, ``OPEN utilization       |
|                                             | 52.94% ...``, exit 0                            |
+---------------------------------------------+-------------------------------------------------+
| ``make OUTLINE=wide targets                 | ``FAIL utilization 52.00% ...; listed as        |
| TARGETS_PENDING=                            | targets-wide-utilization in ..., which is stale |
| tests/cases/pending_wide_utilization        | now that the target is met``, exit 2            |
| TARGETS_DB_EDIT=                            |                                                 |
| tests/cases/targets_fewer_cells.tcl``       |                                                 |
+---------------------------------------------+-------------------------------------------------+
| ``make OUTLINE=wide targets``               | ``targets: rows of the wide outline in          |
|                                             | signoff/pending: none``, ``FAIL utilization     |
|                                             | 52.75% of 2848608 um2 (cells 1096881 ...)``,    |
|                                             | ``FAIL insertion clk mean slow 2.079 ns, fast   |
|                                             | 0.881 ns, limit 1.871 ns``, exit 2              |
+---------------------------------------------+-------------------------------------------------+
| ``make open-items``                         | ``open: 1 listed in signoff/pending for the 3x2 |
|                                             | outline: targets-utilization``, exit 0          |
+---------------------------------------------+-------------------------------------------------+
| ``make open-items OPEN_PENDING=             | ``open: FAIL lef-antennas is listed in ... for  |
| tests/cases/pending_unhonoured_row``        | the 3x2 outline but no check shows it open``,   |
|                                             | exit 2                                          |
+---------------------------------------------+-------------------------------------------------+
| ``make OUTLINE=wide open-items``            | ``open: none listed in signoff/pending for the  |
|                                             | wide outline``, exit 0                          |
+---------------------------------------------+-------------------------------------------------+
| ``make OUTLINE=wide open-items              | ``open: FAIL targets-wide-utilization is listed |
| OPEN_PENDING=                               | in ... for the wide outline but no check shows  |
| tests/cases/pending_wide_utilization``      | it open``, exit 2                               |
+---------------------------------------------+-------------------------------------------------+

The wide layout passes every other target of the targets check (outline
2.000:1, pins, clk port skew 0.281 ns, hclk insertion and skew), and its
floorplan check passes every line. ``make OUTLINE=wide open-items``
passes, because no wide row is listed; the wide layout's misses fail the
targets check itself.

The sign-off faults were run in each configuration with its own
output folder, for the wide layout as
``signoff run signoff/wigton_tq_wide.toml -D build=build/wide --only
faults --out build/signoff/faults_wide -j 4``. The 3:2 configurations
caught 14 of 14 (``signoff/wigton_tq.toml``, and
``signoff/wigton_tq_178.toml`` as well). Three changes made the faults
fit the wide layout:

* ``floorplan_wide_as_3x2``, in ``signoff/wigton_tq_wide.toml`` alone,
  makes the flow settings of the copy ignore OUTLINE, so that the wide
  placed DEF is judged with the 3:2 figures, and is caught on
  ``FAIL outline 3x2: die 2420.16 x 1210.02 um, 2.000:1 against
  1.500:1``. A fault that only passed ``OUTLINE=3x2`` on its command
  line was refused by the sign-off command, which needs a build or a
  patch, and its clean run would have failed as well.
* ``tests/cases/state_file_ports_uncertainty.sdc`` set 4 ns of setup
  uncertainty, sized for the 3:2 layout at 5.612 ns, whose paths through
  delay cells before SRAM inputs keep at least 2.854 ns. The wide
  layout's keep 4.916 ns at 6.734 ns, so ``sram_hold_cells_uncertainty``
  was not caught there. The case now sets one clk period, and 75 of 75
  delay cells of the wide layout (worst -1.610 ns) and 137 of 137 of
  the 3:2 layout miss setup.
* ``compare_lef_moved_pin`` moved from the common file to
  ``signoff/wigton_tq_3x2_faults.toml``, which both 3:2 configurations
  include. The comparison is with the abstract of release 1.2, which
  only the 3:2 outline keeps; on the wide layout it fails as built
  (``lef: FAIL the abstracts differ: properties of 1 part, shapes of
  262 parts``).

The wide configuration then caught 12 of 14 and ended ``SIGNOFF FAIL``.
The two others fail on the clean copy, because the wide layout misses
the targets that their checks hold:

================================  ===========================================================
Fault                             Clean run on the wide layout
================================  ===========================================================
``targets_bad_layout``            Utilization 52.75% against 52.5%, mean clk insertion
                                  2.079 ns against 1.871 ns
``state_file_ports_uncertainty``  State-file write ports 5 and 9 at +0.230 and +0.241 ns of
                                  slow setup against 0.250 ns
================================  ===========================================================

Both stay failing until the wide layout meets these targets. Listing
its utilization would not be enough, because the insertion delay and
the state-file ports cannot be listed. The whole sign-off of the wide layout, ``make
OUTLINE=wide signoff`` and a release of either outline were not run.

12.11 SRAM ties and the layout of release 1.6
---------------------------------------------

Release 1.6 lays out the netlist of the mended dispatch (Wigton-TQ
stream units document, section 5.4) on both outlines with the flow of
release 1.5. The new netlist synthesized to 45,846 cells against
46,532, yet its first 3:2 layout came to 53.01% of the core, above the
53% of the requirements: the ECO's first round read the routed setup
at -0.112 ns against -0.012 ns on layout 3, and the layout ended with
3,636 um2 more hold cells than layout 3. The spread between layouts of one flow is
several thousand um2, so each attempt below was judged on its cause
as well as on its figure (run 31).

The scan stage's tie repair gives each of the 563 tied SRAM pins a
tie cell of its own (7.3 um2). The ECO now joins an SRAM's pins of one
value in runs of at most eight neighbours along the pin edge, the
library's fanout limit, removes the other 487 ties, routes the 76
shared nets again and keeps them from later repairs. Tie nets carry no
timing, so on the routed layout the tree and repairs stay as they were.

==========================================  ===========  =========================================
Attempt on the 3:2 layout                   Utilization  Outcome
==========================================  ===========  =========================================
No change                                   53.01%       Above 53%
Ties shared at the stitch stage             53.30%       Later tie repair split them again; the
                                                         changed legalization cost 10,000 um2 of
                                                         repair buffers
The same, nets kept from repair             53.28%       Ties held (3,534 um2), repairs as above
An area recovery round after the ECO        53.12%       Recovered 4,434 um2 but left a slew miss
                                                         that later rounds did not mend; with no
                                                         ties shared it changed nothing
Ties shared in the ECO, on the routed       52.85%       Kept, cells 1,082,562 um2, setup +0.070
layout                                                   ns and hold +0.042 ns at the flow's
                                                         extraction
The same, with the state-file write ports   52.85%       Kept, cells 1,082,371 um2, write port 10
repaired to the +0.25 ns target (run 32)                 at +0.327 ns against +0.249 ns
==========================================  ===========  =========================================

The 3:2 layout therefore stays 9,732 um2 above the 52.5% target,
listed as ``targets-utilization`` with its new figure, and 0.09 points
below release 1.4's. The wide layout of the same netlist comes to
51.59% before the write-port repair.

12.12 Tree root and the layout of release 1.7
---------------------------------------------

Release 1.7 lays out the netlist of the mended word 7 read (Wigton-TQ
stream units document, section 5.4) on both outlines. The netlist
synthesized to 46,499 cells against 45,846, with the difference spread
over every unit. On its first 3:2 layout the mean clk arrival came to
1.958 ns at the slow corner, above the 1.871 ns target, and utilization
to 52.92% (run 34).

On the 3:2 outline the trellis region kept clock cells out, so the
trunk's last buffer stood on the region's north edge, 407 um north of
the tap. The tree builder took that tree as deep, joined its top cells
in twos to fours and put its root beside the port, and its first nets
ran 800 to 1,259 um back south. The clock gates then stood two levels
further from the trunk than on the release 1.6 layout. The wide outline
opened the region for its tree stage from run 28 on, and its trunk ends
at the tap. The flow now opens the region for the tree stage on both
outlines and puts it back around every cell inside it at the end of the
stage.

The table below compares the two 3:2 layouts of the same placement,
as read by the tree stage and by the targets check after the ECO.

=========================================  ===============  ===============
Figure                                     Region closed    Region opened
=========================================  ===============  ===============
Tree stage latency, clk (ps)               1,541 to 2,170   1,323 to 1,765
Tree path depth                            10 to 12         9 to 11
Clock wire at the tree stage (um)          450,611          341,809
Mean clk arrival after the ECO, slow (ns)  1.958            1.733
Utilization                                52.92%           52.40%
=========================================  ===============  ===============

With the shorter tree the 3:2 layout meets its 52.5% utilization
target (cells 1,069,886 um2, 2,753 um2 under the bound). The row ``targets-utilization`` is therefore taken out of
``signoff/pending``, and the 3:2 targets check reads no listed row. The
wide layout is unchanged by the setting.

Sign-off's extraction read one spare tie net of the new 3:2 layout,
spare_046_low_1, as open at every corner, though routing and LVS find
it whole, as it read spare_013_low_1 of the wide layout up to release
1.5. The ECO routes the nets of ``eco_metal2_nets`` again on Metal2
alone, now this one net of the 3:2 outline, and the net then extracts
whole (runs 35 and 36).
