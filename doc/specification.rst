===============================
Wigton-TQ specification
===============================

1 Design
========

Wigton-TQ chooses the coded levels of H.264 CAVLC residual blocks by a
Viterbi search over distortion and rate. It takes 4x4 luma blocks and
chroma AC blocks from the quantizer, searches each block in reverse scan
order over the candidate levels zero, floor and floor plus one, and sends
the chosen levels with their block header to the CAVLC coder. The ports,
registers and resets are given in the Wigton-TQ interface specification.

The datapath runs on the compute clock clk at 148.5 MHz (6.734 ns).
Configuration, status and the coeff_token table load use an AHB-Lite slave
on the fabric clock hclk at 100 MHz, which is asynchronous to clk. The
block is built flat as one level, ``wigton_tq``, in IHP SG13G2, with six
single-port SRAMs.

The trellis does one step per cycle and accepts a block every 18 cycles.
At 1080p30 4:2:0 the encoder sends 8,160 macroblocks of 24 blocks 30 times
a second, which is 5.875 million blocks a second and 71.2% of the compute
clock.

The number of block contexts interleaved in the trellis, CONTEXTS (C), is
the sizing parameter of the RTL. It may be 2, 3 or 4. Section 10 gives the
value chosen and the cell counts behind it. Figures below are for C = 2
where C does not appear in them.

2 Notation
==========

A block has 16 positions in scan order, 0 to 15. The search runs in 16
steps in reverse scan order, so step k (1 to 16) handles position 16 - k.
Costs are unsigned fixed-point numbers with 8 fractional bits. sat(x) is
min(x, 2^24 - 1), and every cost below is saturated so. Lambda is a 12-bit
unsigned number with 4 fractional bits.

3 Search
========

3.1 Candidates
--------------

Each coefficient has a scaled magnitude M (18 bits, 8 fractional bits), a
floor F (10 bits) and a sign S (1 for negative). Its candidate magnitudes
are 0, F and F + 1. When F is 0 the candidates are 0 and 1. A chroma AC
block's position 0 is the empty DC lane, which has the single candidate 0
at no cost.

The distortion of magnitude m is

    D(m) = sat(((M - 256 m)^2) >> 8)

computed exactly and then truncated, so D keeps 8 fractional bits.

3.2 Level length
----------------

A nonzero level of magnitude m and sign S has the level code
c = 2(m - 1) + S. The first level after the trailing ones of a block whose
TrailingOnes is below 3 uses c - 2 instead. The length in bits of a level
code c at suffix length s is given below.

======  ====================  ================
s       Code range            Length
======  ====================  ================
0       c < 14                c + 1
0       14 <= c < 30          19
0       c >= 30               28
1 to 3  c < 15 x 2^s          (c >> s) + 1 + s
1 to 3  c >= 15 x 2^s         28
======  ====================  ================

The escape rows use the 12-bit suffix, which holds every level up to 1024.
A trailing one costs 1 bit, its sign.

The first level of a block is always priced at suffix length 0. This is
exact unless the block ends with TotalCoeff above 10 and TrailingOnes below
3, where the code starts at suffix length 1. The search cannot know the
final TotalCoeff when it prices the first level, so the model takes this
difference as not modelled.

The rate of a length L is R(L) = 16 lambda L, which has 8 fractional bits.
A branch of magnitude m and length L costs sat(D(m) + R(L)).

The lambda of a block is the value of LAMBDA for a luma block (header kind
0 or 3) and of LAMBDA_C for a chroma AC block (kind 1 or 2), as the block
read it when it was dispatched (Wigton-TQ interface specification, section
4.2). It serves every step, the block end and the traceback of that block,
and the header beat reports it.

3.3 States
----------

A state holds the trailing-ones count t of its path (0 to 3) and a phase p.
Phase 0 means the trailing ones are still open, and phases 1, 2 and 3 are
the suffix lengths 1, 2, and 3 or more. Phase 3 prices its levels at suffix
length 3. The state index is 4p + t. The transitions for a candidate
magnitude m are listed below. T(p) is 3 x 2^(p - 1), the magnitude above
which the suffix length grows.

=================  ==============  ===============================  ========================
From               Magnitude m     To                               Length
=================  ==============  ===============================  ========================
(p, t)             0               (p, t)                           none
(0, t), t < 3      1               (0, t + 1)                       1
(0, t), t < 3      2 or more       (1, t) if m <= 3, else (2, t)    c - 2 at suffix length 0
(0, 3)             1 or more       (1, 3) if m <= 3, else (2, 3)    c at suffix length 0
(1, t)             1 or more       (1, t) if m <= 3, else (2, t)    c at suffix length 1
(2, t)             1 or more       (2, t) if m <= 6, else (3, t)    c at suffix length 2
(3, t)             1 or more       (3, t)                           c at suffix length 3
=================  ==============  ===============================  ========================

At the empty DC lane every state keeps itself by the zero branch, and no
count changes.

3.4 Branch classes
------------------

Each step prices eleven branch classes, one for each source class and
transition kind. A class is valid when at least one level candidate
(F when F is not 0, and F + 1) falls in its magnitude range. When both do,
the class keeps the one of lower cost, and the floor on a tie.

===========  =============  ==============  =====================
Class        Source         Magnitude       Length
===========  =============  ==============  =====================
ZERO         any            0               none
OPEN_T1      (0, t), t < 3  1               1
OPEN_P1      (0, t), t < 3  2 to 3          c - 2 at 0
OPEN_P2      (0, t), t < 3  4 or more       c - 2 at 0
OPEN3_P1     (0, 3)         1 to 3          c at 0
OPEN3_P2     (0, 3)         4 or more       c at 0
P1_SELF      (1, t)         1 to 3          c at 1
P1_UP        (1, t)         4 or more       c at 1
P2_SELF      (2, t)         1 to 6          c at 2
P2_UP        (2, t)         7 or more       c at 2
P3_SELF      (3, t)         1 or more       c at 3
===========  =============  ==============  =====================

ZERO costs D(0), or 0 at the empty lane, where it is the only valid class.
Each class has a rank, which orders the magnitudes of one step: 0 for the
zero class, 1 when the class kept F and 2 when it kept F + 1.

3.5 Add, compare and select
---------------------------

Every destination state takes its incoming branches with a 2-bit code, as
listed below. A branch's candidate metric is sat(source metric + class
cost).

==================  ======================  ======================  =====================  ===================
Destination         Code 0                  Code 1                  Code 2                 Code 3
==================  ======================  ======================  =====================  ===================
(0, 0)              (0, 0) by ZERO          none                    none                   none
(0, t), t > 0       (0, t) by ZERO          none                    (0, t - 1) by OPEN_T1  none
(1, t)              (1, t) by ZERO          (1, t) by P1_SELF       none                   (0, t) by OPEN_P1
                                                                                           or OPEN3_P1
(2, t)              (2, t) by ZERO          (2, t) by P2_SELF       (1, t) by P1_UP        (0, t) by OPEN_P2
                                                                                           or OPEN3_P2
(3, t)              (3, t) by ZERO          (3, t) by P3_SELF       (2, t) by P2_UP        none
==================  ======================  ======================  =====================  ===================

Code 3 uses the OPEN classes for t below 3 and the OPEN3 classes for t = 3.
Among the valid branches the destination keeps the one with the least
candidate metric. A tie keeps the lower rank, which is the smaller
magnitude, and a tie of rank keeps the lower code. This is a complete
order, so the search has one result for every input. Rank orders the
branches of one step only. Paths that differ at an earlier step are
ordered by code and then by state index, so the level kept there may be
the larger one.

The 16 codes of a step form its 32-bit survivor word, with the code of
state d in bits [2d + 1:2d].

3.6 Path counts
---------------

Each path carries its nonzero count (0 to 16) and its zero count (0 to 15).
A level branch adds 1 to the nonzero count. A ZERO branch adds 1 to the
zero count unless its state is (0, 0) or the position is the empty lane.
State (0, 0) is the only state without a nonzero, so the zero count is the
number of zeros after the path's first nonzero in reverse scan order, which
is total_zeros at block end.

Before step 1, state 0 has metric 0 and all other states have metric
2^24 - 1. Every count starts at 0. A path that starts from such a state
may reach 16 zeros, and the zero count then wraps. Such a path only wins
when every terminal cost saturates, and state 0 then wins by its index.

3.7 Block end
-------------

After step 16, each state s = 4p + t with metric Q, nonzero count N and
zero count Z has the terminal cost

    sat(Q + 16 lambda (CT + TZL + RB))

where the lengths are these:

* CT is the coeff_token length of TotalCoeff N and TrailingOnes t for the
  block's nC class, read from the table loaded over AHB-Lite (interface
  specification, section 4.2).
* TZL is the total_zeros length of table 3-1 for TotalCoeff N and
  total_zeros Z, when N is at least 1 and below the block's maximum, which
  is 16 for luma and 15 for chroma AC. It is 0 otherwise, and for pairs
  that the table does not list.
* RB is the run_before estimate. It is 0 when N is at most 1 or Z is 0,
  and otherwise min(N - 1, Z) x w, with w = 1 for Z up to 2, w = 2 for Z
  of 3 to 6, and w = 3 for Z of 7 or more. It counts one run_before code
  for each nonzero that can have zeros before it, at the length that a
  short run takes with Z zeros left.

The nC class is 0 for nC of 0 and 1, 1 for 2 and 3, 2 for 4 to 7, and 3
for 8 and above.

Table 3-1 gives the total_zeros lengths of the standard's 4x4 tables, one
row for each TotalCoeff and one column for each total_zeros from 0.

=====  ===============================================
N      Lengths for total_zeros 0, 1, 2 ...
=====  ===============================================
1      1 3 3 4 4 5 5 6 6 7 7 8 8 9 9 9
2      3 3 3 3 3 4 4 4 4 5 5 6 6 6 6
3      4 3 3 3 4 4 3 3 4 5 5 6 5 6
4      5 3 4 4 3 3 3 4 3 4 5 5 5
5      4 4 4 3 3 3 3 3 4 5 4 5
6      6 5 3 3 3 3 3 3 4 3 6
7      6 5 3 3 3 2 3 4 3 6
8      6 4 5 3 2 2 3 3 6
9      6 6 4 2 2 3 2 5
10     5 5 3 2 2 2 4
11     4 4 3 3 1 3
12     4 4 2 1 3
13     3 3 1 2
14     2 2 1
15     1 1
=====  ===============================================

The best state is the one with the least terminal cost. A tie keeps the
lower state index. Its N, t and Z are the block's TotalCoeff,
TrailingOnes and total_zeros, and its terminal cost is the cost in the
header beat.

3.8 Traceback
-------------

The traceback starts at the best state after step 16 and follows the
survivor words from step 16 down to step 1. At each step the code of the
current state names the branch and its source state (section 3.5), and the
source state becomes the current state for the step before. The branch's
class gives the level magnitude: 0 for ZERO, and for a level class the
magnitude that the class kept at that step (section 3.4), recomputed from
the coefficient and the block's lambda. The level is the magnitude with
the coefficient's sign, so it is negative when S is 1. The levels leave in
forward scan order.

3.9 nC
------

The nC of a block follows the standard. nA is the TotalCoeff of the block
to its left and nB that of the block above, within the same component
(luma, Cb or Cr). A neighbour inside the macroblock is always available. A
neighbour in the macroblock to the left or above is available when the
header's left_available or upper_available bit is set. With both
available nC is (nA + nB + 1) >> 1, with one it is that one's count, and
with none it is 0. The TotalCoeff used is the one that this block chose
for the neighbour.

The counts of the macroblock above come from the line buffer, which holds,
for each macroblock column, the bottom row of the last macroblock in it:
luma blocks 10, 11, 14 and 15, and chroma blocks 2 and 3 of Cb and of Cr.
The counts of the macroblock to the left are the right column of the
previous macroblock: luma blocks 5, 7, 13 and 15, and chroma blocks 1 and 3.
A block with picture_start set puts the macroblock column to 0 before its
nC is formed. The column advances after Cr AC block 3 and returns to 0 when
it reaches the PIC_W latched with that block. The left neighbour at column
0 is the last macroblock of the row above, so the quantizer must clear
left_available there.

4 Units
=======

Each unit is one module, and the top level ``wigton_tq`` only connects
them. The SRAMs, clock gates and synchronizers sit behind wrappers.

==================  =====================  ==============================================================
Unit                Module                 Function
==================  =====================  ==============================================================
Input buffer        tq_input_buffer        Captures beats, writes the coefficient banks, dispatches
                                           blocks, issues steps, and keeps the nC context
Branch-cost unit    tq_branch_cost         Prices the eleven branch classes of a step
State file          tq_state_file          C + 1 slots of 16 entries in flip-flops
ACS units           tq_acs (16)            One for each destination state
Terminal-cost unit  tq_terminal_cost       Scans the 16 final states and picks the best
Traceback           tq_traceback           Writes and reads the survivor banks, forms the levels
Output formatter    tq_output_format       Packs header and levels into beats behind a FIFO
AHB-Lite slave      tq_ahb_slave           Registers, table access and the crossings to clk
BIST access         tq_bist                Registers the BIST ports and steers them to the SRAMs
Wrappers            tq_sram_256x64,        SRAMs with their read capture registers, clock gates and
                    tq_sram_256x48,        synchronizers
                    tq_sram_256x32,
                    tq_clock_gate,
                    tq_sync,
                    tq_reset_sync
==================  =====================  ==============================================================

Coefficients flow from the input buffer through a coefficient bank to the
branch-cost unit and the ACS units. Decisions go to a survivor bank, and
the traceback turns them into levels for the output formatter. The
terminal-cost unit reads the state file and the coeff_token table, and
gives the best state to the traceback.

.. include:: units_trellis.rst

.. include:: units_stream.rst

6 Clocks and modes
==================

6.1 Clocks
----------

The two clocks are asynchronous to each other. Every signal that crosses
between them does so through the handshake of section 7. The block comes
in two grades of one layout, which differ only in the compute clock.

=====  ===================  ===========  ===============  ==============
Clock  Frequency            Period (ns)  Setup unc. (ns)  Hold unc. (ns)
=====  ===================  ===========  ===============  ==============
clk    148.5 MHz, standard  6.734        0.2              0.05
clk    178.2 MHz, faster    5.612        0.2              0.05
hclk   100 MHz              10.0         0.3              0.05
=====  ===================  ===========  ===============  ==============

Timing holds at the slow corner (1.08 V, 125 C) for setup and at the slow
and fast corners for hold, with 5% on-chip variation. Port budgets count
from the mean clock arrival at the registers, as listed below. The clk
ports keep the same share of the period at the faster grade: the
standard budget times 5.612 / 6.734, rounded down to 10 ps.

=========  ==========  ====================  ====================
Ports      Clock       148.5 MHz in, out     178.2 MHz in, out
                       (ns)                  (ns)
=========  ==========  ====================  ====================
coef_*     clk         2.7                   2.25
lvl_*      clk         3.0                   2.50
ahb_*      hclk        5.0, 5.5              5.0, 5.5
bist_*     clk         3.4                   2.83
=========  ==========  ====================  ====================

Every port is driven by a sg13g2_buf_4 and loaded with 10 fF. Each input
is captured by a flip-flop and each output comes from one, so a port path
holds only wiring and buffers.

6.2 Modes
---------

In functional mode (func) scan_en and scan_mode are 0. In shift mode both
are 1 and clk and hclk run at 25 MHz. Every flip-flop is a scan flip-flop.
The scan flip-flops are swapped in after the floorplan and stitched by
location after global placement, in seven chains on clk and one on hclk.
No chain ends on a synchronizer's first stage.

6.3 Clock gates
---------------

Every clock gate is a tq_clock_gate, which wraps sg13g2_slgcp_1 with
scan_en on its test enable, so every gate is open during shift and its
enable logic is captured like any other logic. Up to release 1.1 the
four gates of the AHB-Lite slave took scan_mode, which left their enables
untested in capture. The gated registers
of each unit are listed below, and sections 4, 5 and 7 give the enables.

==================  ====================================================================
Unit                Gated registers
==================  ====================================================================
Input buffer        Recent entries, step register and its lambda, context and slot
                    records, bank write data, terminal inputs and scan records, nC
                    counts, line buffer registers, block counters
Branch-cost unit    Each stage, the floor candidate, lambda, the costs of six classes
State file          Each slot, each slot's terminal read registers
ACS units           Stage registers, each branch's sum and source counts (states 1 to
                    15), delay stages at C = 3 and 4
Terminal-cost unit  Block fields, nC class, each scan stage, best state, result, host
                    table port
Traceback           Survivor-tag records, coefficient buffer, bank map (one gate for
                    each tag), survivor write data, feed, delay and header registers,
                    job and sequence registers
Output formatter    Lane registers, each FIFO entry, pointers, output register
AHB-Lite slave      Request fields and bus-side access fields (hclk), response fields,
                    CTRL, LAMBDA, table flags, host port and BLOCKS (clk)
BIST access         North access registers, each group's bist_en copies and memory
                    enables, group address and data, read return, bist_dout
SRAM wrappers       Each read capture register
==================  ====================================================================

.. include:: units_fabric.rst

8 Floorplan
===========

8.1 Outline
-----------

The outline is a 3:2 rectangle with the long side south, fixed at RTL
freeze so that cells and SRAMs fill 53% of the core once the design is
placed with scan flip-flops, clock trees and repair buffers in. The core
lies 10 um inside the die, and the die's sides are rounded up to the pin
track pitches (0.48 um in x, 0.42 um in y).

The plan's rule sized the core from the synthesized netlist, with every
flip-flop counted at the area of its scan twin, the cell area multiplied
by 1.2 for trees and repair, and the SRAM area added. For the frozen RTL
that gave a die of 2,138.40 x 1,425.48 um, on which the first routed
layout came to 49.4%, because trees and repair grew the cells by 1.09
(run 03). The outline was therefore sized from the routed cell area.
Layouts of the same netlist on slightly different outlines routed with
1,058,494 to 1,082,224 um2 of cells (runs 04 to 06), so the frozen outline
holds the largest at 52.8%. The figures are listed below.

==========================================  ==========================
Quantity                                    Value
==========================================  ==========================
Synthesized cells at RTL freeze             48,535 (9,663 flip-flops)
Cell area, synthesized                      836,495 um2
Cell area with scan flip-flops              976,755 um2
SRAM area                                   405,676 um2
Die                                         2,083.68 x 1,388.94 um
Die area                                    2,894,106 um2
Core                                        2,063.68 x 1,368.94 um
Cell area, routed (run 06)                  1,082,224 um2
Utilization, routed (run 06)                52.8%
==========================================  ==========================

The floorplan script still prints the die that the plan's rule gives, so
that a netlist that outgrows the frozen outline shows at once.

8.2 SRAMs
---------

The SRAMs are placed by query from the outline. On the frozen outline
their origins are these.

===================  ===========  =====================
Macro                Orientation  Origin (um)
===================  ===========  =====================
Coefficient bank 0   MX           (10.08, 11.34)
Coefficient bank 1   R0           (10.08, 253.26)
Survivor bank 0      MX           (1,656.96, 94.50)
Survivor bank 1      R0           (1,656.96, 313.74)
Line buffer          R0           (10.08, 1,254.96)
Coeff_token table    R0           (1,656.96, 1,254.96)
===================  ===========  =====================

The two coefficient banks
sit in the south-west corner with their pin edges facing the coefficient
channel of 120 um between them. The two survivor banks sit in the
south-east corner above the output band of 80 um, with their pin edges
facing the traceback channel of 100 um. The line buffer and the
coeff_token table sit in the north-west and north-east corners with their
pin edges facing south. Each SRAM is turned R0 or MX, so that the Metal5
straps of its grid cross its Metal4 supply stripes, stands 10 um from the
die edge and keeps a halo of 20 um without rows.

The flip-flops of each SRAM wrapper are held in a band of eight rows along
its pin edge, just outside the halo. Each flip-flop that takes a read data
bit straight from the SRAM is fixed beside that bit's pin, because the
read data arrives 5.0 to 5.4 ns after the clock.

8.3 Trellis region
------------------

The state file, the 16 ACS units and the logic that feeds only them are
held in one placement region in the band between the south and north
SRAMs, centred on the die and 12 um clear of the SRAMs. Its width follows
from their area with scan flip-flops, times 1.2, at 65% local density.

8.4 Pins
--------

Ports lie in the order of the pin-order file (constraints/wigton_tq.pins),
each group spread evenly over its span on Metal2. The stream ports lie on
the south edge, with the quantizer's bits to the west between the two
south-west SRAMs and the east SRAMs, and the CAVLC coder's to the east
under the output band. Every other port lies on the north edge between
the north SRAMs, with clk at the middle. Spans are measured from the
die's west edge.

=====  ===============  =====================================================
Edge   Span (um)        Ports, west to east
=====  ===============  =====================================================
South  830 to 1,200     coef_valid, coef_ready, coef_data[0] to [71]
South  1,660 to 2,020   lvl_valid, lvl_ready, lvl_data[0] to [63]
North  620 to 890       hclk, hresetn, AHB-Lite ports
North  1,025 to 1,037   clk, rst_n
North  1,045 to 1,425   BIST ports
North  1,435 to 1,505   scan_en, scan_mode, scan_in[0] to [7], scan_out[0] to [7]
=====  ===============  =====================================================

8.5 Power grid
--------------

Metal1 rails (0.44 um) are joined by via stacks to north-south TopMetal1
straps of 2.2 um at a 75.6 um pitch. These straps are the block's supply
pins, and the chip joins them from TopMetal2. Over each SRAM, Metal5
straps of 2.0 um at a 20 um pitch cross its Metal4 supply stripes (VDD!
and VDDARRAY! on VDD, VSS! on VSS) and join the TopMetal1 straps. The
core has no Metal5 straps, because a strap over the rows cut 40 rail
channels off their via stacks in the first grid. Nothing is drawn above
TopMetal1.

8.6 Scan
--------

Flip-flops are swapped for their scan twins after the floorplan. After
global placement they are stitched in bands of 60 um, west to east and
back, into seven chains on clk and one on hclk. The first stage of every
synchronizer is followed by its second stage. scan_en drives the
flip-flops and clock gates through a tree of sg13g2_buf_4 with at most
eight loads per net.

8.7 Spare cells
---------------

Spare cells let a logic fix found after the base masks be made in the
metal layers alone. They are added after the scan chains are stitched,
so no spare flip-flop is on a chain, and none of their pins is on a
clock net. Their inputs are tied low by sg13g2_tielo cells of at most
eight loads, the library's fanout limit, and their outputs are open.
Every spare but the flip-flops is dont_touch. The flip-flops are left
free, because the clock tree builder stops on a dont_touch flip-flop.
Repair finds no timing path through them and leaves them in place. Each
cluster holds the cells below.

====================  =====  ============================================
Cell                  Count  Use
====================  =====  ============================================
sg13g2_sdfrbpq_1      2      A register bit, as the design's own scan
                             flip-flop with asynchronous reset
sg13g2_mux2_1         2      A bit of a multiplexer on a data path
sg13g2_nand2_1        2      Decode, gating and read-back
sg13g2_nor2_1         1      Decode and gating
sg13g2_inv_1          1      Polarity
sg13g2_a21oi_1        1      A read-back bit into an AND-OR tree
sg13g2_o21ai_1        1      A read-back bit into an OR-AND tree
sg13g2_xor2_1 or      1      Counters, compares and carry chains, in turn
sg13g2_xnor2_1                from one cluster to the next
sg13g2_buf_1 or       1      A long wire, or a select of twelve loads, in
sg13g2_buf_4                 turn from one cluster to the next
sg13g2_dlygate4sd3_1  1      A hold fix
sg13g2_tiehi          1      A constant 1
sg13g2_tielo          5      The inputs' ties, 33 pins, which leave seven
                             loads of the last for a constant 0
====================  =====  ============================================

The mix is sized for a change of the size of a new 12-bit AHB-Lite
register with its read-back, together with a 12-bit multiplexer on a
unit's data path. The register needs 12 flip-flops, two gates for each
read-back bit (a NAND2 into an AOI21 or OAI21 of the existing read
multiplexer, or an inverter) and about four gates of address decode,
which is 28 gates of NAND2, NOR2, INV, AOI21 and OAI21. The multiplexer
needs 12 MUX2 and a BUF4 for its select. A spare is near a unit when it
lies within 100 um of one of the unit's registers.

Clusters follow the registers. The registers are split in two along the
longer side of their box, again and again, into 64 groups of equal size,
and a cluster is placed at the centre of each, inside the trellis region
too. A unit whose registers then have fewer spares near them than the
change needs gets a cluster where its own registers have the fewest
nearby, judged at 60 um because the legalizer spreads a cluster's cells
by 40 to 50 um (51.1 um on the release 1.2 layout). The AHB-Lite slave,
whose registers lie in a band along the north edge, gets three this way.
A cluster then goes beside the register farthest from any cluster, until
every register has one within 200 um at placement, which takes four more
beside the SRAM capture registers. On the release 1.2 layout the
farthest register, a read capture register of survivor bank 0, lies
224.1 um from the nearest cluster with a flip-flop, and 22 of the 71
clusters lie inside the trellis region. The flow's settings hold the
mix, the reach and the needs (flow/settings.tcl). scripts/spare_report.py
reports the spares of a layout by kind and by unit, and tells those that
a metal-only change has used from those left. A spare is used when one
of its outputs drives a net other than a spare tie net, or one of its
inputs has left its tie net. After a metal-only change a unit may have
fewer spares left near it than its share, because the change used them,
and the report then lists the unit as below its share and does not
fail. It fails when the spares placed near a unit, used or not, fall
short of the share, which is a fault of the layout. Section 10 gives
the counts.

Release 1.2.1 used 58 spares in 15 clusters to add LAMBDA_C. Beside the
AHB-Lite slave it took 12 flip-flops, 12 MUX2 and 11 gates, fewer gates
than the sizing allowed, because each read-back bit switches the
existing LAMBDA term of the read multiplexer between the two registers
instead of adding a term. The input buffer took 15 MUX2, 4 buffers, a
flip-flop, an XOR and two NAND2. The sizing had not foreseen the
flip-flop and the select logic there: release 1.2 does not know a
block's kind at dispatch, so its chroma flag had to be kept with its
last beat (section 5.4). The spare
report of release 1.2.1 lists the spares used and those left near each
unit.

The spares within 100 um of each unit's registers on the release 1.2
layout (run 13) are listed below by kind. Logic counts NAND2, NOR2,
INV, AOI21 and OAI21 together, XOR both XOR2 and XNOR2, Buffer both
drives and Tie both tie cells. The reset synchronizer, two registers
beside the clk pin, has only a buffer and a tie cell within reach.

====================  ======  ======  ======  ======  ======  ======  ======
Unit                  Flops   MUX2    Logic   XOR     Buffer  Delay   Tie
====================  ======  ======  ======  ======  ======  ======  ======
Input buffer          42      42      126     21      22      21      126
Branch-cost unit      24      23      66      11      11      11      65
State file            57      57      173     29      29      28      170
ACS units             71      70      211     35      35      36      211
Terminal-cost unit    30      30      92      15      17      15      93
Traceback             47      51      140     24      24      23      146
Output formatter      22      22      61      10      10      10      61
AHB-Lite slave        14      14      44      8       8       8       45
BIST access           47      50      155     24      27      25      153
SRAM wrappers         21      20      68      11      11      11      68
====================  ======  ======  ======  ======  ======  ======  ======

The eight bits of ID.REVISION are held in tie cells of the same kind
(Wigton-TQ interface specification, section 4.2). They are placed in one
row in bit order, each bit's sg13g2_tielo beside an sg13g2_tiehi whose
output is open, and are held in place from legal placement on.

8.8 Wide outline
----------------

A second chip places the block in a 2:1 slot with the long side south,
between the same neighbours as in the encoder: the quantizer and the
CAVLC coder on the south edge, the fabric, test and clocks to the north.
The same netlist is laid out there at 148.5 MHz only, by the same flow
with OUTLINE=wide. The 178.2 MHz grade is not offered on this outline.

The core is sized so that the routed cells of the 3:2 layout of release
1.4, grown by the spread between layouts of one netlist, fill it at the
52.5% of the utilization target with the SRAMs. The rows lie 10 um
inside the die, and the die's sides are rounded up to the pin track
pitches. The figures are listed below.

==========================================  ==========================
Quantity                                    Value
==========================================  ==========================
Routed cells of release 1.4 (run 27)        1,085,071 um2
Spread between layouts of one netlist       4,565 um2
SRAM area                                   405,676 um2
Rows needed at 52.5%                        2,848,213 um2
Die                                         2,420.16 x 1,210.02 um
Die area                                    2,928,442 um2
Rows                                        314 rows of 5,000 sites, 2,848,608 um2
Cells at most, at 52.5%                     1,089,843 um2
Release 1.4's cells on this outline         52.33%
==========================================  ==========================

The SRAMs keep the corners, orientations, gaps and channels of the 3:2
layout, placed by the same query from the outline, so that the data
flow is that of section 8.2. Their origins are these.

===================  ===========  =====================
Macro                Orientation  Origin (um)
===================  ===========  =====================
Coefficient bank 0   MX           (10.08, 11.34)
Coefficient bank 1   R0           (10.08, 253.26)
Survivor bank 0      MX           (1,993.44, 94.50)
Survivor bank 1      R0           (1,993.44, 313.74)
Line buffer          R0           (10.08, 1,077.30)
Coeff_token table    R0           (1,993.44, 1,077.30)
===================  ===========  =====================

Every pin stays at release 1.2's place measured from the die's west
edge, with its layer and shape, so that the pin-order file of section
8.4 serves both outlines unchanged. The south pins are exactly those of
release 1.2, and the north pins lie at the same x on the new north
edge. The coefficient pins start 35 um east of the coefficient banks,
which block Metal1 to Metal4, and the north span of 620 to 1,505 um
lies between the line buffer (to 606.56 um) and the coeff_token table
(from 1,993.44 um). The last five of the 66 level pins, from 1,995 um,
lie under survivor bank 0's output band, through which all of them ran
on the 3:2 layout.

The trellis region follows the rule of section 8.3. It lies from
(680, 445) to (1,740, 1,065) um, 1,061 x 621 um, and holds 19,048 cells
at placement. The capture bands follow section 8.2, eight rows along
each SRAM's pin edge.

==================  ================================  =====
SRAM                Capture band (um)                 Cells
==================  ================================  =====
Coefficient bank 0  (10, 150) to (795, 180)           66
Coefficient bank 1  (10, 203) to (795, 233)           66
Survivor bank 0     (1,993, 233) to (2,410, 264)      34
Survivor bank 1     (1,993, 264) to (2,410, 294)      34
Line buffer         (10, 1,027) to (607, 1,057)       50
Coeff_token table   (1,993, 1,027) to (2,410, 1,057)  34
==================  ================================  =====

The power grid is that of section 8.5 with its TopMetal1 straps at the
same x from the west edge as on the 3:2 outline (2.2 um at a 75.6 um
pitch), continued east to the new edge, so that one chip-level pattern
reaches both outlines. The straps run from y = 11.12 to 1,198.48 um.

=====  ======  ===========================
Net    Straps  Centre x (um)
=====  ======  ===========================
VDD    32      61.48 + 75.6 n, n = 0 to 31
VSS    32      23.68 + 75.6 n, n = 0 to 31
=====  ======  ===========================

The chip's TopMetal2 grid over the block is the 3:2 one, east-west
straps 10 um wide at a 100 um pitch per net, VDD at 50 + 100 n um and
VSS at 100 + 100 n um from the south edge. Over this height VDD has 12
straps and VSS 11, which cross the block's straps 384 and 352 times. A
VSS strap at 1,200 um would cover only the last 3.5 um of the block's
straps and is not counted as a feed. signoff/wigton_tq_wide_sources.toml
lists these points, written by scripts/power_sources.py from the final
DEF.

Legalizing and the clock tree builder keep every cell that is not in
the trellis region's group out of the region. On the first wide layout
the trunk's last buffer landed on the region's north edge, 318 um from
the tap, 747 clock cells stood on the region's edges, and the mean clk
insertion came to 2.079 ns. On this outline the region is therefore
taken out from the trunk to the end of the tree stage and put back
around every cell inside it. The tree's latency then spans 1.40 to
1.63 ns, against 1.68 to 2.25 ns, with 22% less clock wire. The 3:2
layout is built the same way from release 1.7 on (Wigton-TQ back-end
document, section 12.12).

9 Constraints
=============

Each mode has its own SDC, and all modes share the port budgets, derates
and exceptions (constraints/). The compute clock's period is a variable
of the constraints (CLK_PERIOD), from which the clk port delays and the
bounds of the exceptions are derived, so one set of files serves both
grades. The modes are listed below.

========  ==============  ==============  ==========================
Mode      clk (ns)        hclk (ns)       scan_en, scan_mode
========  ==============  ==============  ==========================
func      CLK_PERIOD      10.0            0 by case analysis
shift     40.0            40.0            1 by case analysis
flow      CLK_PERIOD      10.0            free, timed as clk inputs
========  ==============  ==============  ==========================

The flow mode is used for placement and repair only, so that shift paths
get hold repair and scan_en gets a buffer tree. Shift mode keeps the
functional port delays of the grade. Besides the budgets of section 6.1,
hresetn has 5.0 ns on hclk. The scan ports have 2.0 ns on hclk (chain 7)
and, on clk (chains 0 to 6), 2.0 ns at 148.5 MHz and the same share of
the period at 178.2 MHz (1.66 ns). The exceptions are listed below. Their
bound is 90% of the clk period rounded down to 0.1 ns.

======================================  ============================================
Exception                               Reason
======================================  ============================================
set_max_delay 6.0 (148.5 MHz) or 5.0    rst_n reaches only the reset synchronizer,
(178.2 MHz) from rst_n, no hold check   which releases it in step with clk
set_max_delay 6.0 or 5.0 between clk    Every crossing is a held word or a handshake
and hclk, both ways, without clock      level into a two-flop synchronizer
latency, no hold check
======================================  ============================================

9.1 Layout targets
------------------

Beyond the sign-off limits, the layout keeps the margins below, so that
the block has room for a later metal-only fix and for the spread between
layouts of one netlist. Each is judged by a check that fails beyond it.

=====================================  ==============================  ==================================================
Target                                 Bound                           Reason
=====================================  ==============================  ==================================================
Utilization: cells and SRAMs over the  52.5%, cells at most            14,079 um2 of cells under the 53% that sized the
core                                   1,072,639 um2 beside 405,676    outline, three times the 4,565 um2 by which
                                       um2 of SRAM in 2,815,838 um2    layouts of one netlist differed
Register clock pin slew, typical       135 ps                          10% under the sign-off limit of 150 ps: a
corner                                                                 metal-only fix that hung flip-flops on leaves
                                                                       raised their slew from 134.6 to 143.8 ps
Clock gate CLK slew, typical corner    135 ps                          as the registers
Mean clk insertion delay, slow corner  1.871 ns                        a third of the faster grade's period, so that the
                                                                       5% derates on unshared branches cost at most about
                                                                       0.19 ns, inside the 0.2 ns setup uncertainty
Setup slack at 178.2 MHz, slow corner  +0.050 ns                       no smaller than release 1.3's, so that area is
                                                                       not bought with timing
Hold slack, fast corner                +0.025 ns                       as above, at both grades
State-file ports at 178.2 MHz          +0.25 ns setup, +0.04 ns hold   as above
=====================================  ==============================  ==================================================

The layouts of release 1.7 (commit e44420d, run 37) meet every target
above, utilization included: the 3:2 layout has 52.40% (cells 1,069,886 um2,
2,753 um2 under the bound), with the trellis region opened for its
clock tree (Wigton-TQ back-end document, section 12.12). Releases 1.4
to 1.6 missed utilization and listed it (sections 12.9 and 12.11).

9.2 Layout targets of the wide outline
--------------------------------------

The wide layout keeps the targets of section 9.1 at 148.5 MHz, with
the bounds below. Each is judged by a check that fails beyond it.

=====================================  ==============================  ==================================================
Target                                 Bound                           Reason
=====================================  ==============================  ==================================================
Outline                                2,420.16 x 1,210.02 um, 2:1,    the second chip's slot (section 8.8)
                                       long side south
Utilization: cells and SRAMs over the  52.5%, cells at most            as section 9.1; the outline holds release 1.4's
core                                   1,089,843 um2 beside 405,676    cells grown by the 4,565 um2 spread inside the
                                       um2 of SRAM in 2,848,608 um2    bound
Pins                                   release 1.2's place from the    the chip places them as in the encoder
                                       west edge, layer and shape;
                                       north pins on the new edge
Setup slack at 148.5 MHz, slow corner  +0.050 ns                       as section 9.1
Hold slack, fast corner                +0.025 ns, both modes           as section 9.1
Register clock pin slew, typical       135 ps                          as section 9.1
Clock gate CLK slew, typical corner    135 ps                          as section 9.1
Mean clk insertion delay, slow corner  1.871 ns                        as section 9.1; a third of 6.734 ns (2.245 ns)
                                                                       would make the 5% derates cost 0.22 ns, more
                                                                       than the 0.2 ns setup uncertainty
Port-register skew                     0.3 ns, clk and hclk            as section 9.1
State-file ports at 148.5 MHz          +0.25 ns setup, +0.04 ns hold   as section 9.1, at the outline's only grade
Workload power, typical corner         70 mW                           the locked limit of the wide outline
Static IR drop                         3% per rail, fed at the chip's  the chip's TopMetal2 crossings of section 8.8
                                       TopMetal2 crossings only
Spare cells                            about 2% of placed cells, the   section 8.7
                                       mix of section 8.7 near each
                                       unit
=====================================  ==============================  ==================================================

Layers, DRC with the kit's extra rules, LVS, scan, reset and the hold
cells before SRAM inputs are held as on the 3:2 layout.

The wide layout of release 1.7 (run 37) meets every target above. Its
utilization is 51.69% (cells 1,066,775 um2), its mean clk insertion
1.806 ns at sign-off, its setup and hold slack +0.414 and +0.040 ns, its
clock pin slew 101.6 ps, its workload power 58.4 mW and its IR drop
0.11%, so the wide outline has no listed row.

10 Size
=======

The planned size of the block is 60,000 cells, which replaces the first
estimate of about 30,000 placed cells. The sign-off limits hold it as
``cells``, and the size check of the sign-off command passes when the
synthesized cells, buffers and ties aside, number at most 1.5 times it
(90,000). The RTL of release 1.0 has 46,699 such cells (run 06), that
of release 1.1, with the clock gates of section 11, 46,335 (run 09), and
that of release 1.2, with the REVISION field, 46,581 (run 13). The spare
cells of section 8.7 are added in layout and are not synthesized. Flip-flop counts in this section are taken from the synthesized
netlist, before the scan flip-flops are swapped in.

10.1 Cell counts
----------------

The complete RTL at CONTEXTS = 2 was synthesized for the trial placement
(runs 01 and 02), the RTL of release 1.0 for its final layout (run 06),
that of release 1.1 for its layout (run 09), that of release 1.2 for
its layout (run 13) and that of release 1.2.1 as the reference of its
equivalence check (run 18). The counts are listed below. The synthesis
log counts the six SRAMs as cells.

=========================================  ============  ============  ============  ============  ============
Quantity                                   Trial         Release 1.0   Release 1.1   Release 1.2   Release 1.2.1
=========================================  ============  ============  ============  ============  ============
Synthesized cells                          47,491 (run   48,535 (run   48,044 (run   48,144 (run   48,054 (run
                                           01)           06)           09)           13)           18)
Synthesized cells, SRAMs aside             47,485        48,529        48,038        48,138        48,048
Synthesized cells, buffers and ties aside  not counted   46,699        46,335        46,581        46,414
Flip-flops                                 9,176         9,663         9,682         9,682         9,695
Clock gates                                not counted   107           217           217           217
Spare cells                                none          none          none          1,349         1,349, 58
                                                                                                   used
Placed cells                               55,579 (run   59,823 (run   59,652 (run   60,284 (run   60,284 (run
                                           02, global    06, routed)   09, routed)   13, routed)   18, routed)
                                           placement)
=========================================  ============  ============  ============  ============  ============

Release 1.1 has 19 more flip-flops than release 1.0: the 15 saturation
flags of the ACS units and 4 in the traceback's feed. It has 491 fewer
synthesized cells and 110 more clock gates. A register behind a gate
needs no multiplexer to hold its value.

Release 1.2 has the flip-flops and clock gates of release 1.1 and 100
more synthesized cells. Its RTL differs from that of release 1.1 only
in the AHB-Lite slave, which holds the REVISION field in 16 tie cells
and reads eight wires in the ID register where it read constants, and
takes scan_en as the test enable of its clock gates. The spares add
1,349 placed cells, of which 142 are flip-flops and 426 tie cells.

Both netlists were synthesized again from commits f539214 and 4009430
(run 15), which gave the release netlists byte for byte, and were
counted by unit with ``scripts/unit_cells.py``. It gives each named cell
to the unit that begins its name, and each logic cell with a made-up
name to the unit of the RTL net that it drives or, failing that, to the
unit of most of the registers behind its output. The counts, SRAMs
aside, are listed below, with the change between the two RTLs when both
are synthesized with another seed of the synthesis tool.

====================  ============  ============  ========  ============
Unit                  Release 1.1   Release 1.2   Change    Change,
                                                            other seed
====================  ============  ============  ========  ============
Input buffer          5,357         5,356         -1        +30
Branch-cost unit      6,824         6,845         +21       -11
State file            9,626         9,678         +52       -71
ACS units (16)        10,523        10,504        -19       -119
Terminal-cost unit    1,743         1,726         -17       +21
Traceback             10,087        10,102        +15       +17
Output formatter      1,853         1,883         +30       +16
AHB-Lite slave        1,001         1,020         +19       +28
BIST access           688           689           +1        0
SRAM wrappers (6)     310           310           0         -1
Reset synchronizer    3             3             0         0
Top level             23            22            -1        +1
Total                 48,038        48,138        +100      -89
====================  ============  ============  ========  ============

The AHB-Lite slave gained 19 cells, the 16 tie cells and, net, 3 logic
cells of the ID read-back, and 28 with the other seed. The other 81
cells lie in units whose RTL did not change. Synthesis draws the cells
of the whole design anew when any part of its text changes, so these
units move by tens of cells between any two runs. With the other seed the two RTLs
gave 48,179 and 48,090 cells, 89 fewer in release 1.2, and the release
1.2 RTL alone moved by up to 77 cells in one unit (the ACS units)
between the two seeds. Only the slave's cells are due to the RTL.

Release 1.2.1 adds 13 flip-flops to the RTL: the twelve bits of
LAMBDA_C and the chroma flag of the last beat. Its layout is not made
from its own synthesis. It is the layout of release 1.2 with 58 spare
cells joined in the metal layers (Wigton-TQ back-end document, section
10), so its placed cells are those of release 1.2, and the synthesized
netlist serves only as the reference of the equivalence check.

10.2 Contexts
-------------

CONTEXTS was chosen from a synthesis of the complete RTL at each accepted
value (run 01). The counts are listed below, with the six SRAMs included
in the cells.

=========  =======  ===========  ===============
CONTEXTS   Cells    Flip-flops   Area (um2)
=========  =======  ===========  ===============
2          47,491   9,176        1,217,720
3          50,611   10,408       1,297,453
4          53,192   11,648       1,372,145
=========  =======  ===========  ===============

Every value is well within the sign-off bar. CONTEXTS stays at 2, the
planned value, whose layout has 59,823 placed cells, 177 under the
planned size (run 06). C = 3 and 4 add 3,120 and 5,701 synthesized cells
and had estimated setup slack of -1.17 and -1.35 ns in the trial. They
were not placed.

10.3 Flip-flops by unit
-----------------------

The plan estimated flip-flops for two units alone, 1,584 for the state
file (three slots of 16 entries of 33 bits) and about 1,300 for the ACS
stage registers (47 sums of 24 bits and the counts of the 16 source
states), and 4,200 to 5,700 for the whole block. The counts of each unit
are listed below against those figures. Run 01 recorded its four largest
units only. The columns of run 06 (release 1.0) and run 09 (release 1.1)
were generated from the synthesized netlists by scripts/unit_registers.py,
which counts each flip-flop for the unit whose instance name begins the
flip-flop's name. Each total equals the register count of its synthesis
log.

====================  ==============  ============  ========  ========
Unit                  Plan            Run 01        Run 06    Run 09
====================  ==============  ============  ========  ========
Input buffer          not estimated   1,297         1,387     1,387
Branch-cost unit      not estimated   not recorded  684       684
State file            1,584           1,569         1,750     1,750
ACS units (16)        about 1,300     1,478         1,525     1,540
Terminal-cost unit    not estimated   not recorded  350       350
Traceback             not estimated   1,885         2,306     2,310
Output formatter      not estimated   not recorded  716       716
AHB-Lite slave        not estimated   not recorded  269       269
BIST access           not estimated   not recorded  396       396
SRAM wrappers (6)     not estimated   not recorded  278       278
Reset synchronizer    not estimated   not recorded  2         2
Total                 4,200 to 5,700  9,176         9,663     9,682
====================  ==============  ============  ========  ========

The two units that the plan estimated come 10% and 17% above it. The
excess lies in the units that it did not estimate. The plan's total left
them 1,316 to 2,816 flip-flops, and they have 6,388. Between run 01 and the
freeze, the state file gained its select copies and the second stage of
its terminal read port (181 flip-flops), and the ACS units the saturation
flags (47), all for placed timing after run 02.

The registers of the four largest units are listed below by group, from
the register names in the same netlist.

============  =========================================================  ==========
Unit          Registers                                                  Flip-flops
============  =========================================================  ==========
State file    Three slots of 15 entries of 33 bits, and the metric of    1,557
              state (0, 0) in each
State file    Slot select and start flag, a copy for every entry         63
State file    Terminal read port, two stages                             118
State file    Write timing                                               12
ACS units     47 sums of 24 bits                                         1,128
ACS units     Saturation flags of the sums                               47
ACS units     Ranks of the level branches                                56
ACS units     Counts of each unit's own state, and the empty flag        150
ACS units     Counts of the lower-phase and open-state sources           144
Traceback     Lambda and terminal result of each of the 16 survivor      864
              tags
Traceback     Coefficient buffer of 8 words of 58 bits                   464
Traceback     Second branch-cost unit, its feed register and the two     451
              signed candidate levels
Traceback     Survivor bank map, one bit for each tag and step           256
Traceback     Header beat and job result                                 102
Traceback     Survivor bank port registers                               54
Traceback     Job sequence, counters and control                         115
Input buffer  Recent-beat entries of the newest block                    482
Input buffer  nC context (counts of the current macroblock, line          262
              buffer word and port, pending results)
Input buffer  Bank write data and the current word of each context       256
Input buffer  Records of each state-file slot and context, and the       227
              terminal scan inputs
Input buffer  Step register                                              54
Input buffer  Bank port registers and the read return pipeline           46
Input buffer  Sequence counters and flow control                         60
============  =========================================================  ==========

The slots of the state file come to 27 fewer flip-flops than the plan,
because state (0, 0) never counts and keeps its metric alone. Every entry
has its own copy of the slot select to keep the select nets short, and the
terminal read has two register stages so that neither the index nor the
result crosses the trellis region in the cycle of the 48-way read
(section 4.3).

The ACS units hold the 47 sums as planned. The saturation flags keep the
clamp out of the add cycle, and the ranks carry the tie order of section
3.5 to the compare. The counts are registered once for each branch that
uses them, so a state's counts are held in its own unit and again in every
unit that a lower-phase or open-state branch from it enters, 279 bits
against 144 for one copy a state.

Of the traceback, only the bank map was in the plan. The per-tag records
keep a block's lambda and terminal result until its job runs, because a
full output FIFO can hold a job back (section 5.8). The traceback repeats
the choice between floor and floor plus one with a second branch-cost
unit, which the plan did not count, and reads the coefficient words ahead
of the job into its own buffer.

In the input buffer, the recent-beat entries hold the newest block, so
that it dispatches before its last words are written to the bank and the
branch-cost unit can read a word not yet written (section 5.2). LAMBDA
or LAMBDA_C and PIC_W are latched at dispatch (section 5.4), so a block's lambda is
kept for its context, its state-file slot and its terminal scan, and its
picture width for its slot.

The other units hold mainly pipeline and port registers: the ten 65-bit
beats of the output FIFO (651 of the formatter's 716), the three stages
of the branch-cost unit (264 in the eleven costs of the last), the BIST
registers at the north edge and beside each SRAM group, the SRAM read
capture registers (272 of 278), and in the AHB-Lite slave the 68
table-valid flags, the 32-bit BLOCKS counter and the read data.

The per-unit figures of section 4.6 come from a synthesis of each unit
alone and differ by a few flip-flops, because the synthesis of the whole
design removes registers whose outputs are not used (3 of the 14 bits of
the state file's write_info, for example).

11 Power
========

The block's budget on the testbench's workload run is 70 mW at the
typical corner (1.2 V, 25 C), as the sign-off command computes it from
the final netlist, its extracted parasitics and the activity of every
pin on that run. Release 1.0 drew 83.2 mW. This section breaks that
figure down, names where it is spent without need, and lists the
measures of release 1.1 with their expected and measured savings.

11.1 Release 1.0
----------------

``scripts/power_breakdown.py`` (``make power-breakdown``) splits the
power of a sign-off run by unit and by kind. The kinds are the clock
tree (buffers, inverters and clock nets), the clock gates, the
internal power that each flip-flop's clock pin draws, the rest of each
flip-flop's power (data, output and its output net), the other logic,
and the SRAMs. The clock-pin share is fitted for each flip-flop cell
over all its instances, and comes to 20.4 fJ a clock-pin toggle for
sg13g2_sdfrbpq_1, so 6.1 uW for a flip-flop clocked on every cycle. A
clock cell counts for the unit whose registers it drives, and the
trunk and upper tree, which drive several, count as the clock root.
Logic counts for the unit of the registers that its output reaches
first. The script stops with an error where a flip-flop pin has no
activity, a line of its inputs cannot be read or the kinds do not add
up to the run's total. It did so on copies of the run 10 activity file
with one clock-pin line removed and cut short. The figures of release
1.0 (run 08) are listed below in mW.

====================  ======  =====  ========  ========  =====  =====  =====
Unit                  Clock   Clock  Register  Register  Logic  SRAM   Total
                      tree    gates  clock     data
====================  ======  =====  ========  ========  =====  =====  =====
Input buffer          1.37    0.05   4.35      1.54      1.33   0      8.65
Branch-cost unit      1.52    0.02   3.26      1.27      1.55   0      7.62
State file            2.81    0.02   3.60      2.96      2.78   0      12.18
ACS units (16)        4.94    0.13   7.15      4.04      5.86   0      22.12
Terminal-cost unit    0.54    0.01   2.01      0.26      0.35   0      3.17
Traceback             2.11    0.15   4.89      1.09      1.54   0      9.77
Output formatter      0.13    0.03   0.25      0.24      0.08   0      0.73
AHB-Lite slave        0.58    0      1.47      0.04      0.05   0      2.14
BIST access           0.03    0.01   0.23      0.27      0.43   0      0.97
SRAM wrappers (6)     0.55    0.04   0.60      0.22      0.08   11.37  12.86
Other                 0.01    0      0.01      0         0.41   0      0.43
Clock root            2.54    0      0         0         0      0      2.54
Total                 17.12   0.45   27.83     11.94     14.46  11.37  83.17
====================  ======  =====  ========  ========  =====  =====  =====

The clock network and the flip-flops' clock pins draw 45.4 mW, more
than half of the total. Of the 9,663 flip-flops, 7,872 are behind one
of the 107 clock gates.

11.2 Power spent without need
-----------------------------

Four kinds of loss are found in the breakdown and the activity.

Registers clocked on every cycle that hold their value. Of the 1,791
flip-flops on the free clock, 1,410 change on fewer than 1 cycle in
10. They hold by multiplexer feedback and draw 8.40 mW at their clock
pins, besides the leaf buffers that clock them. The largest groups are
listed below.

============================================  ====  ===========  ==============
Register group                                Bits  Clock pins   Output toggles
                                                    (mW)         a cycle a bit
============================================  ====  ===========  ==============
Traceback bank map                            256   1.55         0.001
Input buffer slot and context records         156   0.95         0.011 or less
(lambda, header, width, tag, sequence)
Terminal-cost block fields, results and       134   0.81         0.031 or less
table port
AHB-Lite read and write data, BLOCKS and      148   0.80         0.006 or less
LAMBDA
Input buffer nC counts                        120   0.73         0.0004
Input buffer line buffer port                 107   0.65         0.008 or less
AHB-Lite table-valid flags                    68    0.41         0.0001
Other control and sequence registers          421   2.50         0.1 or less
============================================  ====  ===========  ==============

Logic that switches in cycles whose result is not used. The ACS units
load the sum of every branch on every step, 77% of cycles, although the
sum of a branch whose class is not valid at that step, or whose source
state is saturated, is never read. The 1,128 sum bits changed on 27% of
cycles each and drew 8.49 mW with their clock pins, and the logic of
the ACS units 5.86 mW. The branch-cost unit prices the floor candidate
also when the floor is 0 (65.7% of steps), and the six classes that
need magnitudes above 3 on every step. The traceback's second
branch-cost unit was fed every position of every block, so it was busy
on 77% of cycles, while the ranks of positions after a block's last
level are never used.

Clock buffers added by the tree's cluster bound and fan-out. The tree
of release 1.0 had 2,143 leaf buffers, all buf_4, buf_8 or buf_16,
for 9,596 sinks on clk, so 4.5 sinks a leaf against the Liberty
fan-out limit of 8, and 691 leaves drove three sinks or fewer. The
clusters were bounded to 80 um, and each clock gate starts clusters
of its own. The leaves drew 10.9 mW and the 582 inner tree buffers
6.2 mW, of which 3.7 mW behind clock gates. The 78 buf_16 that drive
clock gates far from their registers drew 1.0 mW.

SRAM enables. The SRAMs drew 11.37 mW. Their enables are listed below,
as the share of time that each pin is high on the workload run.

==============================  ======  ======  ======  ==========
SRAM                            Enable  Read    Write   Power (mW)
==============================  ======  ======  ======  ==========
Coefficient banks 0 and 1       0.531   0.338   0.193   2.17 each
Survivor bank 0                 0.823   0.411   0.411   2.60
Survivor bank 1                 0.723   0.362   0.362   2.07
Token table                     0.780   0.773   0.007   2.36
Line buffer                     0.004   0.002   0.002   0.00
==============================  ======  ======  ======  ==========

Every access is read or written for a result. The token table is read
once for each of the 16 states of a block's terminal scan, and the
wrappers add no access of their own. No SRAM enable was changed.

11.3 Measures
-------------

The measures are listed below with the line of the breakdown that each
addresses. The clock tree was measured alone on the release netlist
(77.62 mW, a layout of the release RTL with the new tree), and the RTL
measures together on the layout of the release 1.1 RTL (58.59 mW). The
measured saving of an RTL measure is the fall of its unit's row
between these two layouts. Each expected saving was estimated before
the layout from the release activity or from the enable duty in RTL
simulation, at 6.1 uW for each flip-flop clocked on every cycle.

=================================  ======================  ========  ========
Measure                            Breakdown line          Expected  Measured
                                                           (mW)      (mW)
=================================  ======================  ========  ========
Clock tree of inverters, leaves    Clock buffers of the    5.2       5.55
of inv_2 and buf_2 over 150 um,    cluster bound and
buf_8 gate drivers, ECO upsizing   fan-out
for clock slew (section 8)
ACS branch gates and saturation    ACS sums never read     6 to 8    5.30
flags
Branch-cost floor, rare-class and  Branch-cost logic on    1.9       1.89
lambda gates                       unused candidates
Traceback bank map, feed up to     Bank map; choice unit   4.2 to    4.22
the last level, job and header     on unused positions     5.2
registers
Input buffer counts, line port,    Input buffer held       3.3 to    3.31
records and counters               registers               3.8
Terminal-cost fields, results,     Terminal-cost held      1.0       0.99
scan stages and table port         registers
State file terminal read port      State file candidates   0.45      1.37
AHB-Lite slave registers           AHB-Lite held           1.3       1.51
                                   registers
Output FIFO pointers, BIST copies  Small held registers    0.29      0.45
=================================  ======================  ========  ========

In the ACS units the clock pins saved 3.62 mW, as expected, but the
tree behind the new gates only 0.56 mW of the 2.3 mW estimated, and
their logic 0.21 mW of 0.9. The state file's row fell by 0.99 mW of
logic, which is the ACS select logic in front of its slots. That logic
counts for the state file, because it feeds the slot registers, and it
switches less since the ACS sums are gated, so the saving of the
state file's own measure is the rest, 0.38 mW. Together the measures
took the block from 83.17 to 58.59 mW.

11.4 Release 1.1
----------------

The figures of release 1.1 are listed below in mW, from the same
breakdown of the layout of the release 1.1 RTL.

====================  ======  =====  ========  ========  =====  =====  =====
Unit                  Clock   Clock  Register  Register  Logic  SRAM   Total
                      tree    gates  clock     data
====================  ======  =====  ========  ========  =====  =====  =====
Input buffer          0.58    0.09   1.50      1.64      1.12   0      4.92
Branch-cost unit      0.74    0.06   2.30      1.00      1.12   0      5.22
State file            1.76    0.03   3.22      2.85      1.65   0      9.51
ACS units (16)        2.80    0.35   3.45      2.89      5.62   0      15.11
Terminal-cost unit    0.34    0.04   0.99      0.28      0.32   0      1.97
Traceback             0.85    0.19   1.81      1.02      0.97   0      4.84
Output formatter      0.08    0.03   0.17      0.23      0.08   0      0.59
AHB-Lite slave        0.09    0.01   0.16      0.05      0.04   0      0.34
BIST access           0.02    0.02   0.02      0.23      0.27   0      0.57
SRAM wrappers (6)     0.44    0.04   0.61      0.24      0.10   11.37  12.80
Other                 0       0      0.01      0         0.53   0      0.54
Clock root            2.17    0      0         0         0      0      2.17
Total                 9.87    0.86   14.25     10.43     11.81  11.37  58.59
====================  ======  =====  ========  ========  =====  =====  =====

Of the 9,682 flip-flops, 363 remain on the free clock, and 109 of
these change on fewer than 1 cycle in 10 (0.66 mW at their clock
pins). The largest remaining item is the state file's 1,485 slot bits,
whose every write loads a whole slot (section 4.3).

11.5 Release 1.2
----------------

The spare cells and the REVISION tie cells of release 1.2 draw only
leakage, and the whole block's leakage is 0.014 mW. Its figures are
listed below in mW, from ``make power-breakdown`` on the sign-off run
of its layout (run 13).

====================  ======  =====  ========  ========  =====  =====  =====
Unit                  Clock   Clock  Register  Register  Logic  SRAM   Total
                      tree    gates  clock     data
====================  ======  =====  ========  ========  =====  =====  =====
Input buffer          0.68    0.09   1.50      1.65      1.13   0      5.05
Branch-cost unit      0.73    0.06   2.29      0.98      1.08   0      5.15
State file            1.57    0.03   3.21      2.84      1.66   0      9.31
ACS units (16)        2.57    0.33   3.43      2.92      5.52   0      14.77
Terminal-cost unit    0.33    0.04   0.99      0.29      0.35   0      1.99
Traceback             0.83    0.20   1.80      1.01      0.97   0      4.80
Output formatter      0.11    0.03   0.17      0.22      0.07   0      0.60
AHB-Lite slave        0.07    0.01   0.16      0.05      0.04   0      0.33
BIST access           0       0.02   0.02      0.24      0.30   0      0.59
SRAM wrappers (6)     0.57    0.03   0.61      0.22      0.09   11.36  12.88
Other                 0       0      0.01      0         0.44   0      0.45
Clock root            2.24    0      0         0         0      0      2.24
Total                 9.70    0.83   14.19     10.40     11.67  11.36  58.16
====================  ======  =====  ========  ========  =====  =====  =====

The total is 0.43 mW below release 1.1's, most of it in the clock tree
(9.87 to 9.70 mW) and the logic (11.81 to 11.67 mW). Of the 9,682
flip-flops, 363 remain on the free clock as in release 1.1, and 109 of
these change on fewer than 1 cycle in 10 (0.65 mW at their clock pins).
