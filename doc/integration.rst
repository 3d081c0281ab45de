================================
Wigton-TQ integration notes
================================

1 Design and views
==================

Wigton-TQ is the trellis quantizer of the encoder. It takes 4x4 luma and
chroma AC blocks of scaled coefficients from the quantizer, chooses their
levels by a Viterbi search over distortion and CAVLC rate, and sends the
levels to the CAVLC coder. It is delivered as one flat hard block,
``wigton_tq``, in IHP SG13G2, with six single-port SRAMs inside, on a
3:2 outline and on a wide 2:1 outline (sections 16 and 17). Section 15
lists the releases and which one to take. The ports and registers are
defined in the Wigton-TQ interface specification.

Release 1.3 is a new layout of the release 1.2.1 RTL, built so that the
compute clock clk closes at 178.2 MHz, on the outline, pins, pin order,
SRAM placement and power grid of release 1.2. One layout, and one mask
set, serves two grades: clk at 178.2 MHz or at the standard 148.5 MHz.
The fabric clock hclk, asynchronous to clk, runs at 100 MHz in both.
Section 14 gives the grades, their budgets, the clock plan as it affects
the chip, power and the figures of release 1.3, and how a chip tells the
release 1.3 layout from release 1.2.1. Sections 2 to 9 describe the
block as it was for release 1.2, and section 14 lists every figure of
release 1.3 that replaces one of theirs. Section 10 lists what changed
from release 1.0 to 1.1, section 12 what changed in release 1.2 and
section 13 what changed in release 1.2.1. Section 15 gives the release
history: each release with its commit and run, what it changed and
which release to take for what.

``make handoff`` builds the hand-off package into ``build/handoff/``. The
package is made from the signed-off layout and is never committed. Its
files are listed below.

================================  ===========================================================
File                              Content
================================  ===========================================================
``wigton_tq.gds``                 Layout, with the kit's cells and SRAMs merged in
``wigton_tq.lef``                 Abstract: outline, pins, supply straps and obstructions
``wigton_tq_178_slow.lib``        Timing model of functional mode at 178.2 MHz, 1.08 V,
                                  125 C
``wigton_tq_178_fast.lib``        Timing model of functional mode at 178.2 MHz, 1.32 V,
                                  -40 C
``wigton_tq_148_slow.lib``        The same at 148.5 MHz, slow corner
``wigton_tq_148_fast.lib``        The same at 148.5 MHz, fast corner
``wigton_tq.v``                   Final netlist with the stitched scan chains, without fill
                                  cells
``wigton_tq_slow.spef``           Parasitics of the slow extraction corner (capacitance
                                  times 1.12)
``wigton_tq.spef``                Parasitics of the nominal extraction corner
``wigton_tq_fast.spef``           Parasitics of the fast extraction corner (capacitance
                                  times 0.88)
``wigton_tq_178_func.sdc``        Functional-mode constraints at 178.2 MHz as read on the
                                  final layout
``wigton_tq_178_shift.sdc``       Shift-mode constraints with the 178.2 MHz port budgets
``wigton_tq_148_func.sdc``        Functional-mode constraints at 148.5 MHz
``wigton_tq_148_shift.sdc``       Shift-mode constraints with the 148.5 MHz port budgets
``wigton_tq.pins``                Pin-order file, the same as ``constraints/wigton_tq.pins``
``state_file_ports.rpt``          Setup and hold slack of each state-file port at 178.2 MHz
                                  (section 9)
``spares.rpt``                    Spare cells by kind and by unit (section 11)
``lef_compare.rpt``               The abstract held to that of release 1.2
``targets.rpt``                   The layout targets of specification section 9.1 as the
                                  targets check judged them, a listed one as OPEN with its
                                  reason (from release 1.4)
``MANIFEST.txt``                  Name, size in bytes, SHA-256 and source commit of each
                                  file above, the release, the sign-off command's verdict of
                                  each grade and any open target (the last two from release
                                  1.4)
================================  ===========================================================

Because MANIFEST.txt names the commit that the package was built from, a
copy at chip level can be traced to its sources. Each timing model was
written in a session that had only its own corner's libraries and
parasitics loaded. The constraints were written out with the port delays
already resolved on the final layout, so they read without any script of
the block.

2 Outline and pins
==================

2.1 Outline
-----------

The die is 2,083.68 x 1,388.94 um (2,894,106 um2), a 3:2 rectangle with
the long side south. The pin order holds for the block placed without
rotation (R0). The core lies 10 um inside the die, and the six SRAMs sit
in the corners, as the Wigton-TQ specification, section 8, gives them.
The layout of run 13 has 60,284 placed cells, of which 1,349 are the
spares of section 11, and its cells and SRAMs cover 52.8% of the core.

2.2 Pins
--------

The 399 signal pins are on Metal2 at the north and south edges, each a
shape of 0.20 x 0.72 um at the die edge. ``constraints/wigton_tq.pins``
spreads each group evenly over its span, measured from the west edge, in
the order of the neighbour's interface. The groups are listed below.

=====  ===============  =====  ===========================================================
Edge   Span (um)        Pins   Ports, west to east
=====  ===============  =====  ===========================================================
South  830 to 1,200     74     coef_valid, coef_ready, coef_data[0] to [71]
South  1,660 to 2,020   66     lvl_valid, lvl_ready, lvl_data[0] to [63]
North  620 to 890       96     hclk, hresetn, AHB-Lite ports
North  1,025 to 1,037   2      clk, rst_n
North  1,045 to 1,425   143    BIST ports
North  1,435 to 1,505   18     scan_en, scan_mode, scan_in[0] to [7], scan_out[0] to [7]
=====  ===============  =====  ===========================================================

The quantizer's bits lie toward the west and the CAVLC coder's toward the
east.

2.3 LEF check
-------------

``make check-lef`` holds the built LEF to the final DEF and to the pin
order. It fails unless all of the following hold:

* The macro size equals the die, with the origin at 0 0.
* The LEF, the DEF and the pin-order file have the same signal pins.
* Every signal pin lies on the edge and within the span that the
  pin-order file gives it, in its order, on the layer and at the
  position where the layout placed it.
* Every output pin has ANTENNADIFFAREA, and every input pin that reaches
  a cell has ANTENNAGATEAREA.
* VDD and VSS are pins on TopMetal1 only.
* Obstructions cover the core on Metal1 to Metal5.
* Nothing of the block is on TopMetal2.

2.4 Pin antenna figures
-----------------------

The LEF gives ANTENNAGATEAREA on the input pins and ANTENNADIFFAREA on the
output pins, as the flow's abstract writer computes them from the cells
that each pin reaches. Each figure is stated on the highest layer of the
pin's path inside the block, with the partial metal and cut areas of every
layer below it. The 21 inputs that have an antenna diode inside the block
also carry the diode's diffusion area. The block's antenna check covered
only its own nets, so the chip's check must count the gate and diffusion
area behind each pin on the wire that the chip draws to it. The inputs
that the block does not read (ahb_hburst, ahb_hprot, ahb_hmastlock,
ahb_htrans[0], ahb_hwdata[31:20] and coef_data[71:68]) reach no gate and
have no ANTENNAGATEAREA. A few pins are listed below as examples.

================  =========  ========  ======================  ======================
Pin               Direction  Layer     ANTENNAGATEAREA (um2)   ANTENNADIFFAREA (um2)
================  =========  ========  ======================  ======================
clk               in         Metal3    1.4508
coef_data[0]      in         Metal5    0.1807
coef_data[3]      in         Metal5    0.1807                  2.0154 (diode)
rst_n             in         Metal3    0.1807                  2.0154 (diode)
ahb_hwdata[0]     in         Metal3    0.1807
bist_din[0]       in         Metal3    0.1807
lvl_data[0]       out        Metal2                            0.7086
ahb_hrdata[0]     out        Metal2                            0.7086
bist_dout[0]      out        Metal5                            0.7068
================  =========  ========  ======================  ======================

3 Power
=======

3.1 Supply pins
---------------

The block has one supply, VDD, at 1.20 V nominal (1.08 V to 1.32 V over
the timing corners), and its ground VSS. The SRAMs' array supply is
joined to VDD inside the block. The supply pins are north-south
TopMetal1 straps of 2.2 um at a pitch of 75.6 um, running from about
y = 11 um to y = 1,376 um. They are placed as follows.

=====  ======  ===========================  ===================
Net    Straps  Centre x (um)                Range of x (um)
=====  ======  ===========================  ===================
VDD    27      61.48 + 75.6 n, n = 0 to 26  61.48 to 2,027.08
VSS    28      23.68 + 75.6 n, n = 0 to 27  23.68 to 2,064.88
=====  ======  ===========================  ===================

Inside the block the straps feed Metal1 rails by via stacks and, over the
SRAMs, Metal5 straps that reach the SRAMs' own supply stripes. Signals of
the block use Metal1 to Metal5. The chip may route over the block on
TopMetal2 only.

3.2 Chip grid over the block
----------------------------

The chip must provide a TopMetal2 grid over the block of east-west straps
10 um wide at a pitch of 100 um for each net, so that VDD and VSS
alternate every 50 um. Each strap is joined to every block strap of the
same net that it crosses by a TopVia2 array filling the crossing. The
straps are placed as follows, with y measured from the block's south
edge.

=====  ======  ============================  ========================
Net    Straps  Centre y (um)                 Crossings with the block
=====  ======  ============================  ========================
VDD    14      50 + 100 n, n = 0 to 13       27 x 14 = 378
VSS    13      100 + 100 n, n = 0 to 12      28 x 13 = 364
=====  ======  ============================  ========================

The sign-off IR check feeds the block only at these crossings.
``scripts/power_sources.py`` reads the final DEF and writes the 378 VDD
and 364 VSS points into ``signoff/wigton_tq_sources.toml``
(``make power-sources``), which the sign-off configuration includes. A
chip grid with another pitch or offset needs new points and a new IR
run.

Fed only at these crossings, the block's static drop in the sign-off IR
check of run 13 was 0.21% on VDD (2.52 mV) and 0.15% on VSS (1.77 mV),
against the limit of 3% on each rail. The drop of the chip's own grid up
to the crossings comes on top of this figure, so the chip's IR budget
must allow for both.

3.3 Power
---------

The block drew 58.2 mW at the typical corner (1.20 V, 25 C) on the
testbench's workload run of whole macroblocks, against the budget of
70 mW. That is about 48 mA from VDD. The activity comes from a run
without cell delays, so glitch power is not counted. The parts are
listed below.

==============================  ===========
Part                            Power (mW)
==============================  ===========
Clock network                   10.53
Registers                       24.60
Combinational logic             11.67
SRAMs                           11.36
Total                           58.16
Of it, leakage                  0.014
==============================  ===========

The clock network includes the 217 clock gates and the buffers that
drive their branches, and the registers' share includes the power drawn
at their clock pins, 14.19 mW. The Wigton-TQ specification, section
11.5, breaks the power of run 13 down by unit and kind.

4 Clocks and timing
===================

4.1 Clocks
----------

clk and hclk are asynchronous to each other. The block was signed off in
the two modes below, with the uncertainties of the sign-off limits, at the
slow corner (1.08 V, 125 C) for setup and at the slow and fast (1.32 V,
-40 C) corners for hold, with 5% on-chip variation.

=====  =====  ===========  ================  ===============
Clock  Mode   Period (ns)  Setup unc. (ns)   Hold unc. (ns)
=====  =====  ===========  ================  ===============
clk    func   6.734        0.2               0.05
hclk   func   10.0         0.3               0.05
clk    shift  40.0         0.2               0.05
hclk   shift  40.0         0.3               0.05
=====  =====  ===========  ================  ===============

The worst slacks of the release run of release 1.2.1 (run 18) are
listed below in ns.

=====  ================  ================  ==============  ==============
Mode   Setup, slow       Setup, fast       Hold, slow      Hold, fast
=====  ================  ================  ==============  ==============
func   +0.496            +2.378            +0.197          +0.039
shift  +1.582            +4.332            +0.197          +0.039
=====  ================  ================  ==============  ==============

The worst functional setup path lies inside the branch-cost unit, from
an error register to a cost register, as in release 1.2. The worst
shift-mode setup, +1.582 ns, runs from the fabric's request code to a
LAMBDA register, whose decode now also drives that of LAMBDA_C. Release
1.2 read +2.269 ns there. The recovery check of the compute reset had +1.243 ns. The
worst hold path at the fast corner runs from a register of ACS unit 11
to the scan data input of a state-file register.

4.2 Insertion delay
-------------------

The mean clock arrival at the block's registers is listed below, as the
targets check of run 13 measured it, with the spread of the port
registers' arrivals about that mean.

=====  =========  =========  ===============  ================  ==========
Clock  Slow (ns)  Fast (ns)  Port registers   Port skew (ns)    Limit (ns)
=====  =========  =========  ===============  ================  ==========
clk    1.545      0.698      1,109            0.116             0.3
hclk   0.539      0.228      67               0.048             0.3
=====  =========  =========  ===============  ================  ==========

The port registers include the first and last flip-flop of every scan
chain. The clk port register farthest from the mean is
``u_input_buffer.g_recent[3].entry[13]``, clocked at 1.661 ns at the slow
corner. The sign-off clock check of the same layout read mean arrivals of
1.541 and 0.697 ns on clk and 0.533 and 0.226 ns on hclk, and a port skew
of 0.117 ns on clk and 0.048 ns on hclk at the slow corner, against its
own limit of 0.5 ns.

The chip's clock tree should balance the clk and hclk pins of the block
to these insertion delays, so that the block's port registers are clocked
together with the chip registers that talk to them. The Liberty models
also carry the spread over all the block's registers as
min_clock_tree_path and max_clock_tree_path on both clock pins.

At the typical corner the flip-flop clock pin with the most slew had
134.6 ps in the sign-off clock check, and the clock gate CLK pin with the
most slew had 83.8 ps in the clock gate slew check, both against 150 ps.

4.3 Port budgets
----------------

A port budget is the share of the period that belongs to the chip. An
input delay is the time from the clock edge to the data at the pin, and
an output delay the time that the chip needs from the pin to its own
capture. Both count from the clock edge as it reaches the block's port
registers, which is why the chip's tree must balance to the insertion
delays above. In the constraints the port register nearest the mean
arrival is the reference. The budgets are listed below, with 0 ns as the
least delay on every port.

=================================  =====  ==========  ===========  =================
Ports                              Clock  Input (ns)  Output (ns)  Share of period
=================================  =====  ==========  ===========  =================
coef_*                             clk    2.7         2.7          40%
lvl_*                              clk    3.0         3.0          45%
bist_*                             clk    3.4         3.4          50%
scan_in[0:6], scan_out[0:6]        clk    2.0         2.0          30%
ahb_*                              hclk   5.0         5.5          50% in, 55% out
hresetn                            hclk   5.0                      50%
scan_in[7], scan_out[7]            hclk   2.0         2.0          20%
=================================  =====  ==========  ===========  =================

The shares are those of functional mode. Shift mode keeps the same delays
on its 40 ns period. Every input was driven by an sg13g2_buf_4 and every
output loaded with 10 fF, and no net in the block drives more than eight
loads. Every input is captured by a flip-flop and every output comes from
one, so a port path inside the block holds only wiring and buffers, and
no path runs through the block from one port to another.

The timing models have no driving cell on their inputs, so the chip's
own drivers are counted once when the chip times its paths with them.

4.4 Exceptions
--------------

The constraints hold the exceptions below. The paths that they cover lie
inside the block.

=============  ==========================================  ==========================================
Paths          Constraint                                  Reason
=============  ==========================================  ==========================================
Test controls  scan_en and scan_mode at 0 (func) or 1      They are constants in each mode
               (shift) by case analysis
rst_n          set_max_delay 6.0, no hold check            rst_n reaches only the reset synchronizer,
                                                           which releases it in step with clk
clk and hclk   set_max_delay 6.0 both ways, without        Each crossing is a word held behind a
               clock latency, no hold check                request and acknowledge handshake, or a
                                                           handshake level into a two-flop
                                                           synchronizer
=============  ==========================================  ==========================================

The chip need not time the crossings between clk and hclk inside the
block, nor the release of rst_n against clk. hresetn is timed, because
the slave's bus-side registers take it directly. The chip must release it
in step with hclk within the 5.0 ns budget above. The moment at which
scan_en and scan_mode change was not timed in either mode.

5 Reset and start-up
====================

rst_n resets the compute side and hresetn the fabric side. Either may be
asserted alone or both together, and no order between them is needed. The
effects of each are listed below, as the Wigton-TQ interface
specification, section 5, gives them.

=======  ==================================  ==============================================
Reset    Release                             Effect
=======  ==================================  ==============================================
rst_n    Asynchronous assertion. Released    The compute side is reset. Blocks in flight
         through a two-flop reset            are lost, coef_ready and lvl_valid are 0, CTRL,
         synchronizer, so the compute side   LAMBDA and PIC_W take their reset values and
         leaves reset at the second rising   TABLE_VALID is cleared. The table must be
         clk edge after rst_n rises          loaded again.
hresetn  Released by the fabric in step      The bus-side registers and the fabric half of
         with hclk. The bus-side registers   the handshake are reset. The compute side, its
         take it directly, and the           registers and the traffic are not affected, and
         crossing logic through a            the table stays valid.
         synchronizer
=======  ==================================  ==============================================

clk must run for rst_n to be released. While rst_n is asserted, an
AHB-Lite access that the compute side answers is held with wait states
until the compute side leaves reset (Wigton-TQ interface specification,
section 5.1), so the chip should release rst_n before software accesses
the block.

After each compute reset, software brings the block up as follows:

#. Write the 68 words of the coeff_token table, at 0x400 to 0x50C, with
   32-bit writes.
#. Read STATUS until TABLE_VALID (bit 1) is 1.
#. Write LAMBDA, and PIC_W if the picture is not 120 macroblocks wide.
#. Set CTRL.ENABLE. The first block sent after rst_n must carry
   picture_start.

A write that sets ENABLE is answered ERROR, and ENABLE stays 0, while
TABLE_VALID is 0 or BIST_ACTIVE is 1. TABLE_VALID is cleared by rst_n and
by each rise of bist_en, so the table must be loaded again after every
compute reset and after every use of the SRAM test access. A table
access is accepted only while STATUS.IDLE is 1, that is, with ENABLE at 0,
the block drained and bist_en at 0.

6 Test
======

6.1 Scan
--------

Every flip-flop is a scan flip-flop. There are two modes:

* In functional mode scan_en and scan_mode are 0.
* In shift mode both are 1, and clk and hclk run at 25 MHz. scan_mode
  holds the outputs of the reset synchronizers inactive.

In shift mode every clock gate is held open by its test enable, which
is scan_en for every gate, the four of the AHB-Lite slave included. Up
to release 1.1 those four took scan_mode. With scan_mode at 1 and
scan_en at 0, every gate follows its functional enable.

hresetn must be held at 1 while shifting, because the bus-side registers
of chain 7 take it directly and scan_mode does not mask it. rst_n is
masked by scan_mode. In functional mode the scan outputs are not
specified.

The flip-flops were stitched by location after placement, so the chain
lengths below belong to this layout. The final netlist holds the chains.
The 142 spare flip-flops of section 11, the 13 that release 1.2.1
uses among them, are on no chain.

========  ======  ==========
Chain     Clock   Flip-flops
========  ======  ==========
0 to 2    clk     1,372
3         clk     1,371
4 to 6    clk     1,372
7         hclk    79
========  ======  ==========

The chains hold 9,682 flip-flops. At 25 MHz the longest chain loads in
1,372 x 40 ns = 54.9 us. The scan shift check of run 13 shifted a 64-bit
pattern through each chain of the final netlist and saw it leave after
the chain's length. The chain lengths are those of release 1.1.

6.2 SRAM test access
--------------------

The bist_* ports reach the test ports of the six SRAMs through registers
on clk, at the budgets of section 4.3, so a test controller can run at
the compute clock and make an access on every cycle. The SRAMs are the
kit's, selected by bist_sel as follows.

========  ==================  ================================  ==============
bist_sel  SRAM                Macro                             Words x bits
========  ==================  ================================  ==============
0         Coefficient bank 0  RM_IHPSG13_1P_256x64_c2_bm_bist   256 x 64
1         Coefficient bank 1  RM_IHPSG13_1P_256x64_c2_bm_bist   256 x 64
2         Survivor bank 0     RM_IHPSG13_1P_256x32_c2_bm_bist   256 x 32
3         Survivor bank 1     RM_IHPSG13_1P_256x32_c2_bm_bist   256 x 32
4         Line buffer         RM_IHPSG13_1P_256x48_c2_bm_bist   256 x 48
5         Coeff_token table   RM_IHPSG13_1P_256x32_c2_bm_bist   256 x 32
========  ==================  ================================  ==============

A test session runs as follows, with the cycle rules of the Wigton-TQ
interface specification, section 7:

#. Clear CTRL.ENABLE and wait for STATUS.DRAINED.
#. Raise bist_en. Accesses sampled at the first three rising clk edges
   with bist_en at 1 are dropped.
#. Make the accesses. The data of a read sampled at edge k is on
   bist_dout from edge k + 4.
#. Keep bist_en at 1 for three cycles after the last access, then lower
   it. coef_ready stays 0 for two cycles more.
#. Load the coeff_token table again. The test overwrites the line buffer,
   so the first block afterwards must start a picture.

7 Checks left to the chip
=========================

The sign-off of run 13 did not cover the items below, which the chip must
check on the merged layout or allow for:

* Density was not checked. The block has no metal or active fill, only
  filler cells in its rows, so chip-level fill must cover the block's
  area on every layer, working from the merged GDS.
* The kit's DRC deck ran with its extra rules in a run of its own on
  the release layout, since the release run leaves them out for
  designs of more than 10,000 cells, and found nothing: 862 rules on
  release 1.2 (run 14), and 862 rules in 68 minutes on the layout of run
  17, whose geometry is that of release 1.2.1's release run 18.
* The SRAMs were black boxes in DRC and LVS, taken as the kit delivers
  them.
* Power leaves out glitches (section 3.3).
* The block's own nets have no antenna violation. The wires that the
  chip draws to the pins must be checked at chip level with the pin
  figures of section 2.4.
* The netlist was proven equal to the RTL only with scan_en and
  scan_mode at 0, and the scan outputs were not compared. The scan path
  rests on the scan shift check alone.
* The chip's grid drop up to the TopVia2 crossings adds to the block's
  IR figure (section 3.2).

8 Known limits and open items
=============================

The known limits of this release are listed below, each with the run or
test that shows it.

================  ========================================================  =============================
Item              Limit                                                     Shown by
================  ========================================================  =============================
Equivalence       In the check against the RTL, 227 of 30,511 compare       Run 13
                  points rested on 20,000 random cycles, not on a proof.
                  The count varies between runs of the same netlist.
Mutants           Five mutants survive the benches in run 16 (20, 24 and    Run 16 (Wigton-TQ
                  28 of the whole RTL, 92 and 96 of the control logic),     verification, section 4),
                  and 27 of 30 and 18 of 20 are caught. They make the       the unit test of the ACS units
                  changes of run 13's survivors 19, 23, 27, 92 and 96. A    (make acs-units) and the
                  reading of the RTL found no input sequence on which 20,   scan-gate bench
                  24, 28 or 96 changes an output. Survivor 92, a carry of
                  one ACS sum, can change a block's header cost. The
                  testbench did not catch it, and the unit test of the ACS
                  units does. Mutant 9, the output formatter's lane gate
                  with its test enable inverted, is caught only by the
                  scan-gate bench, which the release bars do not count.
                  The main bench alone catches 26 of 30.
Block count       More than 65,535 blocks are run only in the unit test     Unit test of the BLOCKS
                  of the BLOCKS counter, not at the top level.              counter (make blocks-count)
Random start      From random register values with both resets low from     make random-start, five
                  time 0, the design runs clean only when every clock gate  seeds (Wigton-TQ
                  opens for the reset, because the simulator applies an     verification, sections 8.1
                  asynchronous reset at a clock edge, and a register        and 9)
                  behind a closed gate never takes it. Other assertions
                  can still fire at the first clk edge in Verilator. The
                  sign-off bench starts from zeros and passes.
Scan              The testbench leaves the scan ports at rest, and only     Run 13
                  the shift is simulated. No capture with scan_mode at 1
                  and scan_en at 0 was timed, since only func and shift
                  are constrained.
Spare cells       The spare flip-flops are on no scan chain, and every      Spare report of run 13 (make
                  unused spare's output is open, so the scan test does not  spares)
                  reach them. The 13 flip-flops that release 1.2.1 uses
                  are on no chain either (section 13.3). The register
                  farthest from a cluster, u_surv_bank_0.rdata[14], lies
                  224.1 um from the nearest on the release 1.2 layout,
                  where placement aims at 200 um (Wigton-TQ specification,
                  section 8.7).
Clock gate slew   Sign-off holds only the flip-flops' clock pins to         Clock gate slew check of run
                  150 ps. The clock gates' CLK pins are held to the same    13 (make clock-gate-slew)
                  by the block's own check, at the typical corner on the
                  nominal parasitics alone. The worst read 83.8 ps.
Fast SRAM views   The SRAMs have no view at -40 C, so their -55 C view      Run 13
                  stands in at the fast corner and in the fast timing
                  model.
================  ========================================================  =============================

9 State-file ports
==================

The state file is built from flip-flops beside the ACS units, with 16
write ports, 16 read ports and one terminal read port. The worst setup and
hold slack of each port on the routed layout of release 1.2.1, from
``make state-file-ports`` in run 18, is given below in ns.

==============  ==========  =========  ==========  =========
Port            Slow setup  Slow hold  Fast setup  Fast hold
==============  ==========  =========  ==========  =========
write 0         4.537       0.523      5.783       0.138    
read 0          1.260       0.715      4.423       0.266    
write 1         1.565       0.421      4.624       0.116    
read 1          1.250       0.866      4.368       0.341    
write 2         2.021       0.500      4.791       0.147    
read 2          1.098       0.894      4.385       0.272    
write 3         1.673       0.567      4.707       0.181    
read 3          1.192       0.965      4.387       0.299    
write 4         1.605       0.664      4.694       0.230    
read 4          1.301       0.504      4.381       0.185    
write 5         1.261       0.519      4.570       0.142    
read 5          1.022       0.778      4.257       0.306    
write 6         1.469       0.591      4.574       0.189    
read 6          1.058       0.725      4.279       0.259    
write 7         1.582       0.599      4.630       0.149    
read 7          1.220       0.530      4.377       0.150    
write 8         1.150       0.528      4.466       0.119    
read 8          1.128       0.616      4.277       0.196    
write 9         1.172       0.363      4.461       0.076    
read 9          1.155       0.632      4.263       0.211    
write 10        1.031       0.563      4.459       0.129    
read 10         1.022       0.626      4.273       0.191    
write 11        1.502       0.427      4.561       0.081    
read 11         1.060       0.679      4.280       0.231    
write 12        1.185       0.493      4.522       0.129    
read 12         1.733       0.495      4.571       0.164    
write 13        1.597       0.542      4.718       0.128    
read 13         1.832       0.675      4.599       0.263    
write 14        1.179       0.425      4.529       0.086    
read 14         1.342       0.619      4.376       0.239    
write 15        1.079       0.507      4.494       0.113    
read 15         1.320       0.470      4.357       0.148    
terminal read   2.425       0.713      5.074       0.238    
==============  ==========  =========  ==========  =========

Every port is positive at both corners. The worst setup is read 5 at
the slow corner (+1.022 ns) and the worst hold write 9 at the fast corner
(+0.076 ns).

10 Changes since release 1.0
============================

Release 1.1 lowers the block's power on the workload run from 83.2 mW to
58.6 mW. Registers that hold their value, or whose result is not used,
were put behind clock gates in the RTL, and the clock tree was rebuilt
of inverters with small leaves. The function and register map, the
ports and pin positions, the outline and supply straps, the clocks and
modes, the port budgets and exceptions, the TopMetal2 grid with its
crossings and the 3% IR limit on each rail are those of release 1.0.
Release 1.0 can still be built from commit c5014f2 with
``make release``.

The figures that changed are listed below, with the section that gives
each for release 1.1.

=====================================  ===========  ===========  =======
Figure                                 Release 1.0  Release 1.1  Section
=====================================  ===========  ===========  =======
Power, typical corner (mW)             83.2         58.6         3.3
Current from VDD (mA)                  69           49           3.3
Clock gates                            107          217          3.3
Flip-flops                             9,663        9,682        6.1
Mean clk insertion, slow (ns)          1.900        1.570        4.2
Mean clk insertion, fast (ns)          0.824        0.691        4.2
Mean hclk insertion, slow (ns)         0.533        0.528        4.2
Mean hclk insertion, fast (ns)         0.232        0.220        4.2
Port registers on clk                  1,111        1,097        4.2
Port skew, clk (ns)                    0.109        0.154        4.2
Port skew, hclk (ns)                   0.012        0.011        4.2
Worst setup slack, slow (ns)           +0.536       +0.507       4.1
Worst hold slack, slow (ns)            +0.191       +0.174       4.1
Worst hold slack, fast (ns)            +0.067       +0.032       4.1
Chains 0 to 2 and 4 to 6 (flip-flops)  1,369        1,372        6.1
Chain 3 (flip-flops)                   1,370        1,371        6.1
Static IR drop, VDD (mV)               4.15         3.90         3.2
Static IR drop, VSS (mV)               2.16         2.23         3.2
Inputs with an antenna diode           28           33           2.4
State-file ports, worst setup (ns)     +1.016       +0.968       9
State-file ports, worst hold (ns)      +0.093       +0.090       9
=====================================  ===========  ===========  =======

Every file of the hand-off package must be taken again from release
1.1, because each is written from the new layout. The pin-order file is
the same as before, and the LEF differs from release 1.0's only in its
antenna figures. The chip's clock tree must be balanced again to the
insertion delays of section 4.2, and the test program must use the chain
lengths of section 6.1. Software needs no change.

11 Spare cells and metal-only changes
=====================================

The block carries spare cells so that a logic fix found after the base
masks needs only metal masks. There are 71 clusters of 19 cells, 1,349
cells in all, placed in proportion to the registers, inside the trellis
region too (Wigton-TQ specification, section 8.7). Each cluster holds the
cells below.

====================  =====  =============================================
Cell                  Count  Use
====================  =====  =============================================
sg13g2_sdfrbpq_1      2      Register bit with asynchronous reset and scan
sg13g2_mux2_1         2      Multiplexer bit
sg13g2_nand2_1        2      Decode, gating and read-back
sg13g2_nor2_1         1      Decode and gating
sg13g2_inv_1          1      Polarity
sg13g2_a21oi_1        1      AND-OR-invert
sg13g2_o21ai_1        1      OR-AND-invert
sg13g2_xor2_1 or      1      Counters and compares, in turn between
sg13g2_xnor2_1               clusters
sg13g2_buf_1 or       1      Buffer, in turn between clusters
sg13g2_buf_4
sg13g2_dlygate4sd3_1  1      Hold fix
sg13g2_tiehi          1      Constant 1
sg13g2_tielo          5      Ties of the other spares' inputs, with room
                             for seven loads more on the last
====================  =====  =============================================

A spare is an instance named ``spare_NNN_KIND_K``, where NNN is its
cluster. Its inputs are on the tie-low nets ``spare_NNN_low_K`` and its
outputs are open. The spare flip-flops are on no scan chain and no clock
net, and are held in reset by their tied RESET_B. ``spares.rpt`` in the
hand-off package lists the spares of each kind within 100 um of each
unit's registers.

A metal-only fix takes a spare's inputs off its tie net and onto the
nets of the fix, and joins its output to the loads that it is to drive,
on Metal1 to Metal5. No cell is added, moved or removed, and TopMetal1
and TopMetal2 stay as they are. A spare flip-flop used as a register
must be joined to its clock's leaf net, to scan_en, to a scan chain if
the fix keeps full scan, and to its reset. The mix is sized so that a
new 12-bit AHB-Lite register with its read-back, together with a 12-bit
multiplexer on a unit's data path, fits in the spares within 100 um of
the units concerned. The chip's netlist and timing must then be taken
from the changed block.

ID.REVISION, bits 15:8 of the ID register, counts such changes (Wigton-TQ
interface specification, section 4.2). In release 1.2 each bit was
driven by a tie-low cell ``u_ahb_slave.u_revision.g_bit[i].g_low.u_value``,
with a tie-high cell ``...g_low.u_other`` beside it whose output was
open. The sixteen cells stand in one row in bit order. A metal-only
change sets a bit by moving the bit's net,
``u_ahb_slave.u_revision.g_bit[i].value_net``, from the tie-low cell's
output to the tie-high cell's. Release 1.2.1 did so for bit 0, so
REVISION reads 1, and the cell names keep the ``g_low`` of release 1.2.

Release 1.2.1 used 58 spares in 15 clusters for LAMBDA_C (section 13).
The spare report of its hand-off package lists the spares used, each
with the signal that it makes, and those left near each unit.

12 Changes since release 1.1
============================

Release 1.2 adds the spare cells and the REVISION field of section 11,
so that a logic fix after the base masks needs only metal masks and can
be read back from ID. The AHB-Lite slave's four clock gates take scan_en
as their test enable, as every other gate does (section 6.1), and the
kit's DRC deck is run with its extra rules (section 7). The clock tree
was reworked. Every clock gate drives its branch through a buffer, the
port registers are balanced against the mean arrival after the tree is
built, and the gates' CLK pins are held to 150 ps (Wigton-TQ back-end
document, section 3). A unit test of the 16 ACS units catches survivor
92 (section 8). The function, ports and pin positions, the outline and
supply straps, the clocks and modes, the port budgets and exceptions,
the TopMetal2 grid with its crossings and the 3% IR limit on each rail
are those of release 1.1, which is commit f539214.

The figures that changed are listed below, with the section that gives
each for release 1.2. Release 1.1's targets check counted no scan chain
ends among the port registers, and the sign-off clock check read a clk
port skew of 0.169 ns on its layout.

=====================================  ============  ===============  =======
Figure                                 Release 1.1   Release 1.2      Section
=====================================  ============  ===============  =======
Power, typical corner (mW)             58.6          58.2             3.3
Current from VDD (mA)                  49            48               3.3
Placed cells                           59,652        60,284           2.1
Spare cells                            none          1,349            11
Utilization                            52.3%         52.8%            2.1
Mean clk insertion, slow (ns)          1.570         1.545            4.2
Mean clk insertion, fast (ns)          0.691         0.698            4.2
Mean hclk insertion, slow (ns)         0.528         0.539            4.2
Mean hclk insertion, fast (ns)         0.220         0.228            4.2
Port registers on clk                  1,097         1,109            4.2
Port registers on hclk                 66            67               4.2
Port skew, clk (ns)                    0.154         0.116            4.2
Port skew, clk, sign-off (ns)          0.169         0.117            4.2
Port skew, hclk (ns)                   0.011         0.048            4.2
Worst setup slack, slow (ns)           +0.507        +0.497           4.1
Worst hold slack, slow (ns)            +0.174        +0.198           4.1
Worst hold slack, fast (ns)            +0.032        +0.039           4.1
Chains 0 to 2 and 4 to 6 (flip-flops)  1,372         1,372, the same  6.1
Chain 3 (flip-flops)                   1,371         1,371, the same  6.1
Static IR drop, VDD (mV)               3.90          2.52             3.2
Static IR drop, VSS (mV)               2.23          1.77             3.2
Inputs with an antenna diode           33            21               2.4
State-file ports, worst setup (ns)     +0.968        +1.023           9
State-file ports, worst hold (ns)      +0.090        +0.076           9
Worst gate CLK slew, typical (ps)      not measured  83.8             4.2
Clock pin slew, typical (ps)           137.7         134.6            4.2
=====================================  ============  ===============  =======

Every file of the hand-off package must be taken again from release
1.2, because each is written from the new layout, and ``spares.rpt`` is
new. The pin-order file is the same as before. The chip's clock tree
must be balanced again to the insertion delays of section 4.2. The
chain lengths of section 6.1 are unchanged, so the test program keeps
them. The chains were stitched again on the new placement, so the test
patterns must be generated from the release 1.2 netlist. Software reads
ID as before, because REVISION is 0 in this release.

13 Changes since release 1.2
============================

Release 1.2.1 adds the chroma lambda register LAMBDA_C and sets REVISION
to 1. It was made in the metal and via layers alone, with spare cells of
release 1.2, so the base layers of release 1.2 stay in use.

13.1 Software
-------------

LAMBDA_C at 0x018 holds the lambda of chroma AC blocks, and LAMBDA now
serves the luma blocks (Wigton-TQ interface specification, section 4.2).
A write to LAMBDA also writes LAMBDA_C, so software that never writes
LAMBDA_C gets the results of release 1.2. ID reads 0x5451_0102. Every
other address that gave ERROR in release 1.2 still does.

A chip tells the two releases apart by ID.REVISION, bits 15:8 of ID,
which reads 0 in release 1.2 and 1 in release 1.2.1. A 32-bit access to
0x018 gets ERROR in release 1.2 and OKAY in release 1.2.1.

13.2 Masks
----------

The masks listed below differ from release 1.2, as ``make metal-diff``
found by comparing the two GDS files layer by layer in run 17. All other
layers are unchanged, among them the base layers, Metal1, whose shapes
were split differently but whose merged geometry is the same, TopVia1
and TopMetal1. The block has no shapes on TopVia2 and TopMetal2, and the
sign-off frozen check held all four top layers unchanged.

=======  ==================
Mask     XOR area (um2)
=======  ==================
Via1     6.4
Metal2   413.7
Via2     22.6
Metal3   1,553.6
Via3     14.0
Metal4   2,312.1
Via4     11.7
Metal5   2,966.4
=======  ==================

169 nets differ, 58 of them new, 91 with new pins and wiring, 1 with new
pins alone and 19 whose wiring the router moved to make room. The change
uses 58 spare cells in 15 clusters, and the two REVISION tie cells of
bit 0 swap their wires. No cell was added, moved, resized or removed,
which the sign-off frozen check confirmed.

13.3 Test
---------

The 13 new flip-flops are spare flip-flops on no scan chain: the twelve
bits of LAMBDA_C (``spare_064_sdfrbpq_1_0`` to ``spare_030_sdfrbpq_1_1``,
listed with their signals in ``spares_used.rpt`` of the hand-off
package) and the chroma
flag of the last beat (``spare_008_sdfrbpq_1_0``). Scan can therefore
neither load nor observe them directly, and the chain lengths of section
6.1 are unchanged. In shift mode the LAMBDA_C bits hold their values and
the chroma flag holds through its own scan multiplexer. Scan leaves these
parts untested, or tests them only through the functional paths over
more than one capture cycle:

* the LAMBDA_C bits themselves, their load enable and their data inputs
  from the request word, since no chain sets or reads them
* the read-back multiplexers' LAMBDA_C inputs and the dispatch lambda
  multiplexers' LAMBDA_C inputs, which only LAMBDA_C drives
* the chroma flag register and the XOR of the kind bits that feeds it,
  and bit 58 of the bank write word, which only that register sets
* the chroma select of the dispatch lambda where it comes from the flag
  register

The select logic, the multiplexers' LAMBDA inputs and the read decode are
on paths between chain flip-flops and are tested as before. The test
patterns must be generated from the release 1.2.1 netlist.

13.4 Figures
------------

Every file of the hand-off package is written again from the release
1.2.1 layout. The abstract is the same as release 1.2's, which the LEF
comparison of ``make release`` confirmed, and so is the pin-order file.
The figures that changed are listed below.

==============================================  ============  ==============  =======
Figure                                          Release 1.2   Release 1.2.1   Section
==============================================  ============  ==============  =======
Power, typical corner (mW)                      58.16         58.20           3.3
Worst setup slack, slow, func (ns)              +0.497        +0.496          4.1
Worst setup slack, slow, shift (ns)             +2.269        +1.582          4.1
Worst hold slack, slow (ns)                     +0.198        +0.197          4.1
Worst hold slack, fast (ns)                     +0.039        +0.039          4.1
Clock pin slew, typical (ps)                    134.6         143.8           4.2
Port skew, clk, sign-off (ns)                   0.117         0.117           4.2
Mean clk insertion, slow (ns)                   1.545         1.546           4.2
Flip-flops                                      9,682         9,695           6.1
Flip-flops on scan chains                       9,682         9,682           6.1
State-file ports, worst setup (ns)              +1.023        +1.022          9
State-file ports, worst hold (ns)               +0.076        +0.076          9
Spare cells used                                none          58              11
Wire length (um)                                4,353,700     4,372,117       none
==============================================  ============  ==============  =======

The IR drop, the port skew on hclk, the chain lengths, the pins, the
outline and the utilization are those of release 1.2. The clock pin
with the most slew, ``u_state_file.start_q[6]``, shares its leaf with
three of the new flip-flops. The test patterns must be generated again
from the release 1.2.1 netlist, whose chains are those of release 1.2.
The chip's clock tree needs no change, as the insertion delays of
section 4.2 moved by less than 2 ps.

14 Release 1.3
==============

Release 1.3 is a new layout of the release 1.2.1 RTL. Its function,
register map, ID (0x5451_0102) and every port's cycle timing are those
of release 1.2.1, with two contexts. It keeps the outline, pins, pin
order, SRAMs and their placement, power grid and supply layers of
release 1.2, so it drops into the same floorplan without moving a
neighbour pin.

14.1 Grades
-----------

One layout serves two grades, which differ only in the compute clock.
Both were signed off on the same final layout, each with its own
constraints and timing models, in run 21 on the layout of commit
81a18d4 and in the release run, run 22, which rebuilt it from a clean
clone of commit efe6003.

=========  ===========  ===========  ============  ============  ===========
Grade      clk          hclk         Setup, slow   Hold, fast    Power,
                                     (ns)          (ns)          typical
=========  ===========  ===========  ============  ============  ===========
178.2 MHz  5.612 ns     10.0 ns      +0.052        +0.029        71.2 mW
148.5 MHz  6.734 ns     10.0 ns      +0.843        +0.029        60.2 mW
=========  ===========  ===========  ============  ============  ===========

Power is that of the testbench's workload at the grade's clock, at the
typical corner, against the budgets of 84 mW and 70 mW. The worst setup
path at 178.2 MHz is a read of survivor bank 0 into its capture register rdata[3], whose SRAM came 0.47 ns before its earliest capture register at the tree stage against an aim of 0.43 ns.

14.2 Port budgets at 178.2 MHz
------------------------------

The clk ports keep their share of the period: each budget of section
4.3 times 5.612 / 6.734. The hclk ports keep theirs.

=================================  =====  ==========  ===========
Ports                              Clock  Input (ns)  Output (ns)
=================================  =====  ==========  ===========
coef_*                             clk    2.25        2.25
lvl_*                              clk    2.50        2.50
bist_*                             clk    2.83        2.83
scan_in[0:6], scan_out[0:6]        clk    1.66        1.66
ahb_*                              hclk   5.0         5.5
hresetn                            hclk   5.0
scan_in[7], scan_out[7]            hclk   2.0         2.0
=================================  =====  ==========  ===========

The constraints of the package set each clk delay rounded up to 0.1 ps
(2.2502, 2.5002, 2.8336 and 1.6668 ns). The exceptions of section 4.4
keep their reasons, with a bound of 5.0 ns at 178.2 MHz and 6.0 ns at
148.5 MHz, 90% of the clk period rounded down to 0.1 ns.

14.3 Clocks
-----------

The SRAMs are clocked ahead of the block's flip-flops, so that their
read data, 5.2 to 5.5 ns after the SRAM clock at the slow corner, meets
the capture registers at 5.612 ns (back-end document, section 11). Each
SRAM's clock pins hang on a chain of their own from the clk trunk,
0.47 to 0.86 ns ahead of its capture registers at the tree stage. This is inside the
block: the chip sees the clk pin, and the SRAMs are left out of the
mean insertion delay, as the port budgets count it. The mean clock
arrival at the block's registers and the spread of its port registers
are listed below, as the targets check of run 21 read them.

=====  =========  =========  ===============  ================  ==========
Clock  Slow (ns)  Fast (ns)  Port registers   Port skew (ns)    Limit (ns)
=====  =========  =========  ===============  ================  ==========
clk    1.789      0.800      1,109            0.143             0.3
hclk   0.573      0.238      67               0.013             0.3
=====  =========  =========  ===============  ================  ==========

The chip's tree should balance the clk pin of the block to this
insertion delay, 0.24 ns more at the slow corner than release
1.2.1's 1.546 ns, so that the port registers are clocked with the chip
registers that talk to them. At the typical corner the flip-flop clock
pin with the most slew had 149.6 ps in the sign-off clock check, and
the clock gate CLK pin with the most slew 111.4 ps, both against 150
ps.

14.4 Telling release 1.3 from release 1.2.1
-------------------------------------------

Software cannot tell them apart: ID reads 0x5451_0102 in both, and the
register map and results are the same. The chip tells the layouts apart
by the hand-off package. MANIFEST.txt names the source commit, the GDS
and netlist are those of a new placement and routing, and release 1.3's
package has a timing model and constraints for each grade
(``wigton_tq_178_*`` and ``wigton_tq_148_*``), where release 1.2.1 had
one set named ``wigton_tq_*``. Test patterns must be generated from the
release 1.3 netlist, whose chains differ in their members.

14.5 Figures
------------

Every file of the hand-off package is new. The abstract has release
1.2's outline, pins and obstructions (``lef_compare.rpt``); only the
pins' antenna figures changed, as the new wiring gives them. The
figures of release 1.3 that replace those of the sections above are
listed below, from run 21.

==============================================  ==============  ============  =======
Figure                                          Release 1.2.1   Release 1.3   Section
==============================================  ==============  ============  =======
Power at 148.5 MHz, typical (mW)                58.20           60.18         3.3
Power at 178.2 MHz, typical (mW)                none            71.24         14.1
Static IR drop, worst rail, 148.5 MHz           0.21%           0.40%         3.3
Static IR drop, worst rail, 178.2 MHz           none            0.47%         14.1
Worst setup, slow, func, 148.5 MHz (ns)         +0.496          +0.843        4.1
Worst setup, slow, func, 178.2 MHz (ns)         none            +0.052        14.1
Worst setup, slow, shift (ns)                   +1.582          +1.686        4.1
Worst hold, fast (ns)                           +0.039          +0.029        4.1
Worst hold, slow (ns)                           +0.197          +0.179        4.1
Mean clk insertion, slow (ns)                   1.546           1.789         4.2
Port skew, clk, targets check (ns)              0.116           0.143         4.2
Port skew, clk, sign-off (ns)                   0.117           0.144         4.2
Clock pin slew, typical (ps)                    143.8           149.6         4.2
Clock gate CLK slew, typical (ps)               83.8            111.4         4.2
Placed cells                                    60,284          61,394        2.1
Utilization                                     52.8%           52.97%        2.1
Spare cells                                     1,349, 58 used  1,387 in 73   11
                                                                clusters
State-file ports, worst setup, 178.2 MHz (ns)   none            +0.295        9
State-file ports, worst hold (ns)               +0.076          +0.050        9
Wire length (um)                                4,372,117       4,838,438     none
==============================================  ==============  ============  =======

14.6 Release 1.4
----------------

Release 1.4 is a second layout of the release 1.3 RTL, which is the
release 1.2.1 RTL: the same function, register map, ID (0x5451_0102),
REVISION (1) and port cycle timing, on the same outline, pins, pin
order, SRAM placement, power grid and supply layers. It has more margin
in clock slew, setup at 178.2 MHz and insertion delay (specification
section 9.1). It passes every check of the sign-off command at both
grades under the release bars (run 27, commit 4bbf596) and every target
of section 9.1 but utilization: its cells and SRAMs fill 52.94% of the
core against the target of 52.5%, after three kinds of attempt
(back-end document, sections 12.8 and 12.9). Release 1.4 is not signed
off against that target; the miss is listed in the project's
open-items list, and the package's ``targets.rpt`` and manifest print it
as open. Release 1.3 (commit efe6003, run 22) is the last release that
met every target of its own, and it stays buildable by ``make release``
from a clean clone of its commit.

Telling the two apart. Software cannot: ID, REVISION, register map and
results are equal. The packages differ as follows.

* ``MANIFEST.txt`` names the release (``release 1.4`` against
  ``release 1.3``) and the commit (4bbf596 against efe6003), and only
  release 1.4's manifest carries an open target and its sign-off
  verdicts.
* Only release 1.4's package holds ``targets.rpt``.
* Every other file differs, and its SHA-256 sum in the manifest tells
  it: the GDS is a438e5e9... in release 1.4 and 23b7158b... in release
  1.3, the netlist a4594f47... and 26c2b493..., the abstract
  41c2ac4b... and fdb14380....
* The abstracts have equal outlines, pins and obstructions (both
  ``lef_compare.rpt`` files pass against release 1.2's); they differ
  only in the pins' antenna figures.
* The timing models and mode constraints have the same names
  (``wigton_tq_178_*``, ``wigton_tq_148_*``) in both. Views of one
  release must not be mixed with those of the other: the netlist,
  parasitics, timing models and constraints belong to their own GDS.
* Test patterns must be generated from the netlist of the release that
  is taped out, since the chains' members differ.

Which to take. Both drop into the same floorplan. Release 1.4 has the
larger margins at the faster grade and a clock tree 0.109 ns shorter,
for 0.46 mW more at 178.2 MHz; release 1.3 is the one signed off against
all its own targets. The chip's tree must be balanced to the insertion
delay of the release it takes. The figures are listed below, from the
release runs (run 22 for release 1.3, whose figures equal run 21's, and
run 27 for release 1.4); the state-file ports are those of the
state-file port report at 178.2 MHz.

==============================================  ============  ============  ===============
Figure                                          Release 1.3   Release 1.4   Bound
==============================================  ============  ============  ===============
Clock pin slew, typical (ps)                    149.6         116.7         150 sign-off,
                                                                            135 target
Clock gate CLK slew, typical (ps)               111.4         88.3          135 target
Setup, slow, func, 178.2 MHz (ns)               +0.052        +0.152        +0.050 target
Setup, slow, func, 148.5 MHz (ns)               +0.843        +0.789        0
Setup, slow, shift, 178.2 MHz grade (ns)        +1.686        +1.364        0
Hold, fast, func and shift (ns)                 +0.029        +0.037        +0.025 target
Mean clk insertion, slow, targets check (ns)    1.789         1.680         1.871 target
clk port skew, slow, sign-off (ns)              0.144         0.128         0.5
State-file ports, worst setup, 178.2 MHz (ns)   +0.295        +0.288        +0.25 target
State-file ports, worst hold (ns)               +0.050        +0.053        +0.04 target
Power at 178.2 MHz, typical (mW)                71.24         71.70         84
Power at 148.5 MHz, typical (mW)                60.18         60.56         70
Clock power at 178.2 MHz (mW)                   14.39         15.00         none
Static IR drop, worst rail, 178.2 MHz           0.47%         0.36%         3%
Utilization                                     52.97%        52.94%        53% release 1.3,
                                                                            52.5% target
                                                                            (missed)
Placed cells, sign-off placement                61,394        60,606        none
==============================================  ============  ============  ===============

Sign-off's clock arrival goal reads 1.677 ns on release 1.4 for the
same mean. Release 1.4's setup at 148.5 MHz is 0.054 ns below release
1.3's; its worst path at 6.734 ns starts at the port lvl_ready. Release 1.4 also has 137 delay cells
before SRAM inputs against 91, every path through them meeting setup
(worst +2.854 ns at 178.2 MHz), and eight port buffers with their tie
cells (130.6 um2) that drive nothing (back-end document, section 12.9).

15 Release history
==================

15.1 Releases
-------------

Every release is ``wigton_tq`` on the 3:2 outline, pins and pin order of
release 1.0, so each drops into the same floorplan without moving a
neighbour pin. Each release so far was built by ``make release`` from a
clean clone of its commit in its release run. The releases are listed
below.

=======  =======  ==========  ============  ==================================================  ============
Release  Commit   Run         Grades (MHz)  What changed                                        Section
=======  =======  ==========  ============  ==================================================  ============
1.0      c5014f2  08, again   148.5         First release                                       10
                  in 11
1.1      f539214  10          148.5         Clock gates in the RTL and a clock tree of          10
                                            inverters: 58.6 mW against 83.2 mW
1.2      4009430  14          148.5         Spare cells and REVISION, scan_en as the test       11, 12
                                            enable of every clock gate, the reworked clock
                                            tree, DRC with the kit's extra rules
1.2.1    043dad3  18          148.5         LAMBDA_C and REVISION 1, made in the metal and via  13
                                            layers on the spares of release 1.2
1.3      efe6003  22          178.2, 148.5  New layout of the release 1.2.1 RTL that closes     14.1 to 14.5
                                            at 178.2 MHz, with early SRAM clocks
1.4      4bbf596  27          178.2, 148.5  Second layout of the same RTL with more margin in   14.6, 15.3
                                            slew, setup and insertion, and its utilization
                                            target missed and listed
1.5      273172b  30          3:2 at 178.2  The 3:2 package at both grades, and a package of    15.4
                              and 148.5,    the wide 2:1 outline at 148.5 MHz
                              wide at
                              148.5
1.6      5024a98  33          As 1.5        Dispatch every 18 cycles on queued input, and new   15.5
                                            layouts of both outlines with shared SRAM ties
1.7      e44420d  37          As 1.5        Every waiting block dispatched 18 cycles after the  15.6
                                            one before, and new layouts of both outlines; the
                                            3:2 utilization target met
=======  =======  ==========  ============  ==================================================  ============

Release 1.0 was built again from a clean clone of commit c5014f2 in run
11, with the figures of run 08 (83.17 mW, setup +0.536 ns, hold +0.067
ns). No other release has been run through ``make release`` again after
its release run. Run 22's clone of release 1.3 was first made at commit
71c5ea8, which built the layout, views and own checks, and moved to
efe6003, which changed only documents and the run record, so nothing
was rebuilt. The release 1.2 layout itself is rebuilt from commit
4009430 by ``make base`` for the abstract of each later release, and its
final DEF's MD5 sum is checked, as runs 18 and 27 record.

15.2 Which release to take
--------------------------

A package is taken whole, because the netlist, parasitics, timing
models and constraints of a release belong to its own GDS. The chip's
clock tree must be balanced to the insertion delay of the release it
takes, and test patterns must be generated from that release's netlist.
What each need allows is listed below.

======================================  ====================================================
Need                                    Releases
======================================  ====================================================
178.2 MHz                               1.3, 1.4, 1.6 and 1.7. Releases 1.3 and 1.7 are
                                        signed off against every target of their own;
                                        releases 1.4 to 1.6 list the 3:2 utilization
                                        target as missed (sections 14.6 and 15.6)
One block every 18 cycles on queued     1.6 and 1.7 (sections 15.5 and 15.6)
input
Every waiting block 18 cycles after     1.7 (section 15.6)
the one before, on input in bursts
148.5 MHz on the 3:2 outline            Every release. Releases 1.2.1 and earlier have one
                                        set of views, for 148.5 MHz alone
LAMBDA_C for chroma AC blocks           1.2.1 and later
Spare cells for a metal-only fix        1.2 and later
The wide 2:1 outline                    1.5 to 1.7 (sections 15.4 to 15.6, 16 and 17)
======================================  ====================================================

15.3 Changes in release 1.4
---------------------------

Release 1.4 is run 24's layout 3, rebuilt byte for byte at four threads
by the release run and at eight threads beside it (run 27). Besides the
layout, the project gained the following since release 1.3:

* The targets of specification section 9.1 in the checks:
  ``clock_slew_ps = 135`` under ``[limits]`` of both sign-off
  configurations, goals on setup at 178.2 MHz, hold in both modes and
  the mean insertion delay, the targets check at 52.5% and 1.871 ns, the
  state-file port check at +0.25 and +0.04 ns, and the clock gate slew
  check at 135 ps. Release 1.3's layout fails the first and the targets
  check, as it should (run 23).
* The listed miss. ``signoff/pending`` holds the project's own row
  ``targets-utilization``, which the targets check honours for its
  utilization line alone. A stale row, any other missed target and an
  own row that is unlisted or not shown open fail (``make open-items``),
  each seen on a bad input (run 26).
* ``make area-breakdown``, the cell area of a layout by kind and unit
  (back-end document, section 12.2), ``make sram-offsets``, each SRAM's
  early clock offset on the routed layout beside the tree stage's, and
  ``make def-compare``, two final DEFs compared record by record.
* The flow changes of back-end document, section 12: synthesis at high
  effort, ECO aims for 135 ps and for the timing goals, the state-file
  port margins in the ECO, and the 256x32 SRAM clock offset at 0.60 ns.
* ``make signoff`` and ``make release`` stop before any check when the
  build folder is absolute or outside the project, and every sign-off
  fault refuses to plant into such a folder (run 25).
* The area and margin plan and the release plan, with their review rows
  R28 to R49 (Wigton-TQ design review record).

The figures of releases 1.3 and 1.4 that section 14.6 does not give are
listed below. Release 1.3's are from run 21, whose layout run 22
rebuilt, and release 1.4's from run 27 unless the table names another.

==============================================  ======================  ======================
Figure                                          Release 1.3             Release 1.4
==============================================  ======================  ======================
Synthesized cells, buffers and ties aside       46,414                  44,627
Synthesized cells                               48,048                  46,532
Cell area, routed (um2)                         1,085,931               1,085,071
Spare cells, share of placed cells              1,387 in 73 clusters,   1,387 in 73 clusters,
                                                2.26%                   2.29%
Delay cells before SRAM inputs                  91, worst path +3.78    137, worst path +2.854
                                                ns at 178.2 MHz         ns at 178.2 MHz
Hold, slow (ns)                                 +0.179                  +0.076
Port skew, hclk, targets check (ns)             0.013                   0.029
Clock power at 148.5 MHz (mW)                   12.09                   12.61
Coverage, lines and branches                    99.7%, 99.2% with the   99.7%, 99.0%, own
                                                scan-gate bench         bench (release bars)
Mutants, all and control logic                  90%, 90% with the       86.7%, 90%, own bench
                                                scan-gate bench; 86.7%  (release bars); 90%
                                                in run 22               with the scan-gate
                                                                        bench (run 24)
Faults of the own checks caught                 14 of 14                14 of 14
DRC with the kit's extra rules                  0 violations            0 violations in 862
                                                                        rules
==============================================  ======================  ======================

The clock tree of the 135 ps aim draws 0.61 mW more at 178.2 MHz and
0.52 mW more at 148.5 MHz (back-end document, section 12.8).

15.4 Release 1.5
----------------

Release 1.5 (commit 273172b, run 30) holds the 3:2 package at both
grades in ``build/handoff`` and the wide package at 148.5 MHz in
``build/wide/handoff``. It was made by ``make release`` from a clean
clone in 59 minutes. All three configurations gave SIGNOFF PASS under
the release bars. The 3:2 package equals release 1.4's but for its
manifest, the first line of its targets report and the dates in its
GDS, so a chip that holds release 1.4 needs nothing new on that
outline. The wide layout's figures are listed below, from the sign-off
run of the same layout outside the release bars (run 29).

==========================================  ============
Figure, wide layout at 148.5 MHz            Value
==========================================  ============
Setup, slow, func and shift (ns)            +0.492, +1.482
Hold, fast (ns)                             +0.056
Power on the workload, typical (mW)         58.27
Static IR drop, worst rail                  0.13%
Mean clk arrival, slow (ns)                 1.812
Clock pin slew, typical (ps)                110.1
Utilization                                 51.67%
Placed cells                                58,343
==========================================  ============

15.5 Release 1.6
----------------

Release 1.6 (commit 5024a98, run 33) was made by ``make release`` from a
clean clone in 30 minutes, and all three configurations gave SIGNOFF
PASS under the release bars. Its RTL dispatches a block whose word 7 is
loaded ahead of time exactly 18 cycles after the one before, so the
block takes one block every 18 cycles on queued input as well as from a
paced source. It keeps coef_ready at 1 at four contexts under the
arrival rule of interface section 2.3, and starts each traceback job
on time at three contexts (stream units document, sections 5.2, 5.4
and 5.8). Results, registers and the latency at two contexts are
unchanged, and on queued input blocks are taken and returned every 18
cycles instead of every 19, so the chip's driver and tests need no
change. Both outlines are new layouts, with the SRAM ties shared in
the ECO, and their packages replace release 1.5's whole: the chip's
clock tree must be balanced to the insertion delays below, and test
patterns made from the new netlist.

==========================================  ============  ============  ============
Figure                                      3:2, 178.2    3:2, 148.5    Wide, 148.5
                                            MHz           MHz           MHz
==========================================  ============  ============  ============
Setup, slow, func (ns)                      +0.077        +0.808        +0.454
Hold, fast, func and shift (ns)             +0.049        +0.049        +0.074
Power on the workload, typical (mW)         71.29         60.22         57.89
Static IR drop, worst rail                  0.40%         0.34%         0.07%
Mean clk arrival, slow, targets check (ns)  1.659         1.659         1.840
Mean hclk arrival, slow, targets check      0.598         0.598         0.572
(ns)
Clock pin slew, typical (ps)                131.1         131.1         98.0
Utilization                                 52.85%        52.85%        51.59%
Placed cells                                60,124        60,124        58,036
==========================================  ============  ============  ============

The 3:2 layout's utilization miss stays listed with its new figure.

15.6 Release 1.7
----------------

Release 1.7 (commit e44420d, run 37) was made by ``make release`` from a
clean clone in 30 minutes, and all three configurations gave SIGNOFF
PASS under the release bars. It mends a schedule fault of release 1.6,
which dispatches a block that waits for its turn 19 cycles after the
one before in some cases: when the block is the newest one and the next
block's last beat arrives 13 - 2C to 16 - 2C cycles after the last
dispatch. No data is wrong, lost or doubled there, but input that
arrives in bursts faster than one block every 18 cycles is taken at
about 18.1 cycles a block at C = 2. Release 1.7 dispatches every block
that is complete before its turn exactly 18 cycles after the one
before, at C = 2, 3 and 4 (Wigton-TQ stream units document, section
5.4). Results, registers, the latency at two contexts and the pins are
those of release 1.6, so the chip's driver and tests need no change.

Both outlines are new layouts, with the trellis region opened for the
3:2 clock tree, which meets the 3:2 utilization target (52.40%), so
no target of the release is listed as missed. Their packages replace
release 1.6's whole: the chip's clock tree must be balanced to the
insertion delays below and, for the wide outline, of section 16.3, and
test patterns made from the new netlist.

==========================================  ============  ============  ============
Figure                                      3:2, 178.2    3:2, 148.5    Wide, 148.5
                                            MHz           MHz           MHz
==========================================  ============  ============  ============
Setup, slow, func (ns)                      +0.146        +0.865        +0.414
Hold, fast, func and shift (ns)             +0.073        +0.073        +0.040
Power on the workload, typical (mW)         68.45         57.83         58.35
Static IR drop, worst rail                  0.09%         0.07%         0.11%
Mean clk arrival, slow, targets check (ns)  1.733         1.733         1.813
Mean clk arrival, fast, targets check (ns)  0.755         0.755         0.803
Mean hclk arrival, slow, targets check      0.554         0.554         0.563
(ns)
Mean hclk arrival, fast, targets check      0.231         0.231         0.230
(ns)
Port skew, clk and hclk, slow (ns)          0.128, 0.010  0.128, 0.010  0.072, 0.027
Clock pin slew, typical (ps)                100.4         100.4         101.6
Utilization                                 52.40%        52.40%        51.69%
Placed cells                                59,100        59,100        58,436
==========================================  ============  ============  ============

16 Wide outline
===============

16.1 Outline and pins
---------------------

A second chip takes the block on a 2:1 outline of 2,420.16 x 1,210.02 um
(2,928,442 um2) with the long side south, placed without rotation (R0).
It holds the same netlist, ID (0x5451_0102), REVISION and port timing
as the 3:2 layout, and is offered at 148.5 MHz only. The 178.2 MHz grade
is not offered on this outline. The SRAMs keep their corners and
orientations, and their origins are given in the Wigton-TQ
specification, section 8.8.

Every pin stays at its release 1.2 place measured from the west edge,
with the same layer and shape as in section 2.2. The south pins are
exactly those of the 3:2 outline, and the north pins lie at the same x
on the north edge at y = 1,210.02 um, 178.92 um below their place on the
3:2 outline. The abstract comparison of the hand-off step holds the
wide LEF to this rule against release 1.2's abstract.

16.2 Power
----------

The supply pins are north-south TopMetal1 straps of 2.2 um at a pitch of
75.6 um, at the same x from the west edge as on the 3:2 outline and
continued east, running from y = 11.12 to 1,198.48 um.

=====  ======  ===========================  ===================
Net    Straps  Centre x (um)                Range of x (um)
=====  ======  ===========================  ===================
VDD    32      61.48 + 75.6 n, n = 0 to 31  61.48 to 2,405.08
VSS    32      23.68 + 75.6 n, n = 0 to 31  23.68 to 2,367.28
=====  ======  ===========================  ===================

The chip must provide the TopMetal2 grid of section 3.2 over the block,
east-west straps 10 um wide at a pitch of 100 um for each net, each
joined to every block strap of its net that it crosses. Over this height
it has the straps below, with y measured from the block's south edge.
A VSS strap at 1,200 um would cover only the last 3.5 um of the block's
straps and is not counted as a feed.

=====  ======  ============================  ========================
Net    Straps  Centre y (um)                 Crossings with the block
=====  ======  ============================  ========================
VDD    12      50 + 100 n, n = 0 to 11       32 x 12 = 384
VSS    11      100 + 100 n, n = 0 to 10      32 x 11 = 352
=====  ======  ============================  ========================

``signoff/wigton_tq_wide_sources.toml`` holds these points, and the
sign-off IR check of the wide layout feeds the block only there.

16.3 Clocks and insertion delay
-------------------------------

The clocks, modes, uncertainties, port budgets and exceptions are those
of sections 4.1, 4.3 and 4.4 at 148.5 MHz. The mean clock arrival at
the block's registers, as the targets check of run 37 measured it on
the final layout of release 1.7, is listed below with the spread of the
port registers' arrivals about that mean.

=====  =========  =========  ===============  ================  ==========
Clock  Slow (ns)  Fast (ns)  Port registers   Port skew (ns)    Limit (ns)
=====  =========  =========  ===============  ================  ==========
clk    1.813      0.803      1,096            0.072             0.3
hclk   0.563      0.230      66               0.027             0.3
=====  =========  =========  ===============  ================  ==========

The chip's clock tree should balance the clk and hclk pins of the wide
block to these insertion delays, 0.080 ns (clk) and 0.009 ns (hclk)
later at the slow corner than those of the 3:2 layout of release 1.7.
The Liberty models carry the spread over all registers as
min_clock_tree_path and max_clock_tree_path, as on the 3:2 outline.

16.4 What differs from the 3:2 layout
-------------------------------------

==============================  ======================  ======================
Item                            3:2, release 1.7        Wide, release 1.7
==============================  ======================  ======================
Die (um)                        2,083.68 x 1,388.94     2,420.16 x 1,210.02
Grades                          178.2 and 148.5 MHz     148.5 MHz
Layout's repair period          5.612 ns                6.734 ns
North pin y (um)                1,388.94                1,210.02
TopMetal1 straps, VDD and VSS   27 and 28               32 and 32
TopMetal2 feeds, VDD and VSS    378 and 364             384 and 352
Utilization (targets check)     52.40%                  51.69%
Mean clk insertion, slow (ns)   1.733                   1.813
Package file names              wigton_tq.*             wigton_tq_wide.*
==============================  ======================  ======================

The wide layout is repaired at its own grade, which leaves 3,111 um2
fewer cells than the 3:2 layout in release 1.7, and the clock trees of
both outlines are built with the trellis region opened (specification,
section 8.8). The wide hand-off package and sign-off figures of each
release are given in sections 15.4 to 15.6.

17 Wide hand-off package
========================

17.1 Files
----------

Every file name of the wide package carries the outline: ``_wide``
follows the design name in the views and ends every other name. The
files are listed below against those of the 3:2 package.

================================  ================================  ===============================
3:2 package                       Wide package                      Note
================================  ================================  ===============================
``wigton_tq.gds``                 ``wigton_tq_wide.gds``
``wigton_tq.lef``                 ``wigton_tq_wide.lef``            Section 16.1
``wigton_tq.v``                   ``wigton_tq_wide.v``
``wigton_tq.spef``                ``wigton_tq_wide.spef``
``wigton_tq_slow.spef``           ``wigton_tq_wide_slow.spef``
``wigton_tq_fast.spef``           ``wigton_tq_wide_fast.spef``
``wigton_tq_148_slow.lib``        ``wigton_tq_wide_148_slow.lib``   At 6.734 ns
``wigton_tq_148_fast.lib``        ``wigton_tq_wide_148_fast.lib``   At 6.734 ns
``wigton_tq_148_func.sdc``        ``wigton_tq_wide_148_func.sdc``   At 6.734 ns
``wigton_tq_148_shift.sdc``       ``wigton_tq_wide_148_shift.sdc``  At 6.734 ns
``wigton_tq_178_*``               none                              Not offered on the wide outline
``wigton_tq.pins``                ``wigton_tq_wide.pins``           The same pin-order file
``state_file_ports.rpt``          ``state_file_ports_wide.rpt``     At 148.5 MHz
``spares.rpt``                    ``spares_wide.rpt``
``lef_compare.rpt``               ``lef_compare_wide.rpt``          Section 16.1
``targets.rpt``                   ``targets_wide.rpt``
``MANIFEST.txt``                  ``MANIFEST_wide.txt``             Names the outline
================================  ================================  ===============================

The timing models of both packages describe one cell, ``wigton_tq``,
in libraries of the same name (``wigton_tq_148_slow``), so a chip must
read the models of one package only.

17.2 Telling the packages apart
-------------------------------

The packages are told apart as follows.

* The file names of the wide package carry ``_wide``, and it has no
  178.2 MHz files.
* ``MANIFEST_wide.txt`` has an outline line, ``outline wide, 2420.16 x
  1210.02 um, 2:1 with the long side south``, where the 3:2 manifest has
  its release line. The 3:2 manifest has no outline line, and its base
  line names the outline of release 1.2. The notes of the wide manifest
  speak of 148.5 MHz alone.
* The size check, ``make check-package PACKAGE=folder``, holds each
  package to the outline that its manifest names, and ``make handoff``
  runs it on every package before the package takes the place of the
  last one.

The size check reads the outline from the manifest, or from the base
line of a manifest without an outline line, and its die and core margin
from ``flow/settings.tcl``. It fails unless all of the following hold:

* The manifest's outline has the size of the frozen die of that outline.
* Every file of a wide package carries ``_wide`` in its name.
* The package holds at least one LEF and one Liberty file.
* The SIZE of every LEF equals the outline to the LEF's database unit.
* The area of the cell ``wigton_tq`` in every Liberty file lies between
  94.5% and 95.7% of the outline's core, (W - 20) x (H - 20) um.

The timing model's area is the sum of every placed instance, fill
included, so it covers the core but for the SRAM keep-outs and the rows'
ends. The two outlines differ by only 1.2% in area, so the band is
narrow. The areas of the models of release 1.4's layout and of the first wide
layout (run 28) are listed below against both cores, 2,825,054 um2 for the 3:2 outline and 2,856,238 um2 for the wide
one.

===========  ==============  ===========  ============
Model        Area (um2)      3:2 core     Wide core
===========  ==============  ===========  ============
3:2 layout   2,685,263.76    95.05%       94.01%
Wide layout  2,718,245.09    96.22%       95.17%
===========  ==============  ===========  ============

A model of the other outline therefore fails the check, as does an
abstract of the other outline.

