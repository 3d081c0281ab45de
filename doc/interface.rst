=====================================
Wigton-TQ interface specification
=====================================

Wigton-TQ is the trellis quantizer of the encoder. It takes 4x4 luma
blocks and chroma AC blocks of scaled coefficients from the quantizer,
chooses their levels by a rate-distortion search, and sends the levels to
the CAVLC coder. This document gives everything that is seen at the ports
and in the registers. The search itself is defined in the Wigton-TQ
specification, section 3.

1 Ports
=======

The ports of ``wigton_tq`` are listed below. Directions are seen from the
block. Every input and output is timed to the clock in the third column.

=================  =====  ======  =====  ====================================
Port               Dir    Width   Clock  Function
=================  =====  ======  =====  ====================================
clk                in     1              Compute clock, 148.5 MHz
rst_n              in     1       async  Compute reset, active low
hclk               in     1              Fabric clock, 100 MHz
hresetn            in     1       hclk   Fabric reset, active low
coef_valid         in     1       clk    Coefficient beat valid
coef_ready         out    1       clk    Coefficient beat accepted
coef_data          in     72      clk    Two coefficients and block header
lvl_valid          out    1       clk    Level beat valid
lvl_ready          in     1       clk    Level beat accepted
lvl_data           out    64      clk    Block header or four levels
ahb_hsel           in     1       hclk   AHB-Lite slave select
ahb_haddr          in     12      hclk   Byte address
ahb_htrans         in     2       hclk   Transfer type
ahb_hwrite         in     1       hclk   Write transfer
ahb_hsize          in     3       hclk   Transfer size
ahb_hburst         in     3       hclk   Burst type (not used)
ahb_hprot          in     4       hclk   Protection (not used)
ahb_hmastlock      in     1       hclk   Locked transfer (not used)
ahb_hready         in     1       hclk   Bus ready
ahb_hwdata         in     32      hclk   Write data
ahb_hrdata         out    32      hclk   Read data
ahb_hreadyout      out    1       hclk   Slave ready
ahb_hresp          out    1       hclk   Slave response, 1 is ERROR
bist_en            in     1       clk    SRAM test access enable
bist_sel           in     3       clk    SRAM select
bist_men           in     1       clk    SRAM test memory enable
bist_wen           in     1       clk    SRAM test write enable
bist_ren           in     1       clk    SRAM test read enable
bist_addr          in     8       clk    SRAM test address
bist_din           in     64      clk    SRAM test write data
bist_dout          out    64      clk    SRAM test read data
scan_en            in     1       clk    Scan shift enable
scan_mode          in     1       clk    Scan test mode
scan_in            in     8       clk    Scan chain inputs
scan_out           out    8       clk    Scan chain outputs
=================  =====  ======  =====  ====================================

Both streams use a valid and ready handshake. A beat is transferred at a
rising edge of clk where valid and ready are both 1. The sender holds data
and valid stable until the beat is transferred. The block never waits for
valid before it raises ready, and the levels port never withdraws a valid
beat.

In functional mode scan_en and scan_mode are 0. The scan ports and the scan
chains behind them are described in section 8.

2 Coefficient input
===================

2.1 Beat layout
---------------

A block is sent as eight beats. Beat b holds the coefficients at scan
positions 2b and 2b + 1, so the beats run in forward scan order. Each
coefficient occupies a 29-bit field, given in the next table.

=========  =====  ==================================================
Bits       Name   Meaning
=========  =====  ==================================================
[17:0]     mag    Scaled magnitude, unsigned, 8 fractional bits
[27:18]    floor  Rounded-down level, unsigned
[28]       sign   1 for a negative coefficient
=========  =====  ==================================================

The beat is laid out as follows.

=========  ==================================================
Bits       Content
=========  ==================================================
[28:0]     Coefficient at position 2b
[57:29]    Coefficient at position 2b + 1
[71:58]    Block header, read from beat 0 and ignored in beats 1 to 7
=========  ==================================================

The 14-bit header holds the fields below, numbered from bit 58 of the beat.

=========  ===============  =========================================================
Bits       Name             Meaning
=========  ===============  =========================================================
[1:0]      kind             0 luma 4x4, 1 Cb AC, 2 Cr AC, 3 is treated as luma
[5:2]      index            Block index in the macroblock (luma 0 to 15, chroma 0 to 3)
[6]        picture_start    First block of a picture
[7]        slice_start      First block of a slice, passed on to the output only
[8]        left_available   The macroblock to the left may be used for nC
[9]        upper_available  The macroblock above may be used for nC
[13:10]    reserved         Must be 0, ignored
=========  ===============  =========================================================

The floor is normally the magnitude shifted right by 8. The block does not
check this, and the search is defined for any pair of values (see the
specification, section 3.1).

Chroma blocks use index bits [1:0], and bits [3:2] must be 0. A chroma AC
block has 15 coefficients. Its position 0 is the empty DC lane,
whose coefficient field is ignored.

2.2 Block order
---------------

Every macroblock is sent as 24 blocks: luma blocks 0 to 15 in the standard
4x4 block order, then Cb AC blocks 0 to 3, then Cr AC blocks 0 to 3.
Macroblocks follow in raster order, and the first block of each picture has
picture_start set. Luma block index i lies at column
``(i & 1) + 2 * ((i >> 2) & 1)`` and row ``((i >> 1) & 1) + 2 * (i >> 3)``
of the macroblock, and chroma block index i at column ``i & 1`` and row
``i >> 1``. The neighbour counts for nC rely on this order and on the picture
width in the PIC_W register. The results for any other order are not
specified, except that a block of index 0 with both availability bits
clear has nC 0 in any order. A block with picture_start set restores the
order, so the blocks of a picture sent in this order are exact whatever
came before.

2.3 Flow control
----------------

coef_ready is 0 while rst_n is asserted, while the SRAM test access is set
or changing (section 7), and at a block boundary while CTRL.ENABLE is 0.
Once the first beat of a block is accepted, the rest of the block is
accepted even if ENABLE falls, so that a block is never split. coef_ready
is also 0 while the coefficient ring or the pipeline has no room, which
never happens when every beat arrives at least 18 cycles after the same
beat of the block before and the level port is not stalled.

3 Level output
==============

Each block is answered in input order by a header beat and, when its
TotalCoeff is not 0, by four level beats. The header beat is laid out as
follows.

=========  ===============  ==================================================
Bits       Name             Meaning
=========  ===============  ==================================================
[4:0]      total_coeff      TotalCoeff of the chosen levels, 0 to 16
[6:5]      trailing_ones    TrailingOnes, 0 to 3
[10:7]     total_zeros      total_zeros, 0 to 15
[15:11]    nc               nC used for the coeff_token length, 0 to 16
[17:16]    kind             As in the input header
[21:18]    index            As in the input header
[22]       picture_start    As in the input header
[23]       slice_start      As in the input header
[35:24]    lambda           Lambda that the block was searched with
[59:36]    cost             Total cost of the chosen path, 8 fractional bits
[63:60]    reserved         0
=========  ===============  ==================================================

Level beat j (1 to 4) holds the levels at positions 4(j - 1) to 4(j - 1) + 3.
The level at position 4(j - 1) + i is a 16-bit two's complement number in
bits [16i + 15:16i]. The level at the empty DC lane of a chroma AC block is
0. lvl_valid is 0 while rst_n is asserted.

4 Register interface
====================

4.1 Transfers
-------------

The slave decodes ahb_haddr[11:0] and supports 32-bit transfers only. A
transfer starts when ahb_hsel, ahb_hready and ahb_htrans[1] are 1. IDLE and
BUSY transfers get a zero-wait OKAY response. ahb_hburst, ahb_hprot and
ahb_hmastlock are not used. Every register other than ID lives in the clk
domain, so each access to it that passes the first three checks below is
carried across by a request and acknowledge handshake, and the data phase
is extended with wait states until the compute side has answered. An
access takes about 6 hclk cycles.

An access gets the two-cycle ERROR response of AHB-Lite in the cases
below. It has no effect, except for a table write that meets the rise of
bist_en (section 6).

* ahb_hsize is not 2, or ahb_haddr[1:0] is not 0
* the address is not in the register map
* a write to a read-only register
* a table access while STATUS.IDLE is 0
* a write that sets CTRL.ENABLE while STATUS.TABLE_VALID is 0 or
  STATUS.BIST_ACTIVE is 1

4.2 Register map
----------------

The registers are listed below. Reset values apply after hresetn for ID and
after rst_n for all others.

=============  ========  ====  ============  ==========================================
Address        Name      Type  Reset         Fields
=============  ========  ====  ============  ==========================================
0x000          ID        RO    0x5451_01CC   [31:16] 0x5451 identifies the block,
                                             [15:8] REVISION, [7:0] CC, the number
                                             of contexts (0x5451_0102 at C = 2)
0x004          CTRL      RW    0x0000_0000   [0] ENABLE
0x008          STATUS    RO    0x0000_0009   [0] IDLE, [1] TABLE_VALID,
                                             [2] BIST_ACTIVE, [3] DRAINED
0x00C          LAMBDA    RW    0x0000_0000   [11:0] lambda of luma blocks, 4
                                             fractional bits
0x010          PIC_W     RW    0x0000_0078   [6:0] picture width in macroblocks
0x014          BLOCKS    RO    0x0000_0000   [31:0] blocks sent out, wraps
0x018          LAMBDA_C  RW    0x0000_0000   [11:0] lambda of chroma AC blocks, 4
                                             fractional bits
0x400 - 0x50C  TABLE     RW    not reset     [19:0] one coeff_token table word
=============  ========  ====  ============  ==========================================

Unused bits read as 0 and are ignored on writes.

**ID.REVISION** counts metal-only changes made after the base masks. It
is 0 in release 1.2 and 1 in release 1.2.1. Each bit is driven by its own
tie cell, with a tie cell of the other value placed beside it, so that a
change of the metal layers alone can set the bit (Wigton-TQ integration
notes, section 11).

**CTRL.ENABLE** allows new blocks to be accepted. When it is cleared, the
block being received is completed, and every accepted block is searched
and sent out.

**STATUS.DRAINED** is 1 when ENABLE is 0 and no block of which a beat has
been accepted is still in the block, including the output FIFO.
**STATUS.IDLE** is DRAINED and no copy of bist_en set.
**STATUS.BIST_ACTIVE** is 1 while any copy of bist_en inside the
block is 1. **STATUS.TABLE_VALID** is 1 once each of the 68 table words
has been written since the later of the last rst_n and the last rise of
bist_en.

**LAMBDA** and **LAMBDA_C** set the lambda of the search (Wigton-TQ
specification, section 3.2). Luma blocks (kinds 0 and 3) are searched with
LAMBDA and chroma AC blocks (kinds 1 and 2) with LAMBDA_C. A write to LAMBDA
writes the same value to LAMBDA_C, and a write to LAMBDA_C changes LAMBDA_C
alone. Software that never writes LAMBDA_C therefore gets the results of
release 1.2, which had LAMBDA alone.

**LAMBDA**, **LAMBDA_C** and **PIC_W** are read by each block when it is
dispatched, and the block keeps them until its last level has left. A
block is dispatched no earlier than the cycle in which its last beat is
accepted, and before its header beat is first valid. A write is accepted
at any time. Blocks dispatched before its address phase keep the old
value, and blocks dispatched after its response take the new one. The
order between the write and a block dispatched while the write is in its
handshake is free. The header beat gives the lambda that the block was
searched with. PIC_W should change only at a picture start, and values of
0 or above 120 give unspecified nC values.

**BLOCKS** counts blocks whose last beat has been sent.

**TABLE** word n, at address 0x400 + 4n, is the entry of TotalCoeff
``n >> 2`` and TrailingOnes ``n & 3``, for n from 0 to 67. It holds the
coeff_token length for each nC class: bits [4:0] for nC 0 and 1, [9:5] for
2 and 3, [14:10] for 4 to 7, and [19:15] for 8 and above. Reads return the
word in bits [19:0] and 0 above. Entries with TrailingOnes above TotalCoeff
are never used, but must still be written for TABLE_VALID.

5 Resets
========

5.1 Compute reset
-----------------

rst_n is asserted asynchronously and released in step with clk through a
reset synchronizer, so the compute side leaves reset on the second rising
clk edge after rst_n rises. It resets every register of the clk domain.
Blocks in flight and a partly received block are lost, the output FIFO is
emptied, and coef_ready and lvl_valid are 0 from the assertion on. CTRL,
LAMBDA, LAMBDA_C and PIC_W take their reset values, the macroblock position and
neighbour counts are cleared, BLOCKS is 0 and TABLE_VALID is 0. The first
block after rst_n must carry picture_start. The table
SRAM keeps its contents, but because an access may be cut inside the
SRAM's hold window, the table must be written again before ENABLE can be
set. The fabric side is not affected. An AHB access that waits for the
compute side waits until the compute side is out of reset, and is then
carried out. ID reads and the errors that the bus side decides (the size,
alignment, unmapped-address and read-only errors of section 4.1) are
answered at once. An access that the compute side had already carried out
when rst_n was asserted, but whose acknowledge had not yet reached the
fabric side, is carried out again.

5.2 Fabric reset
----------------

hresetn is released in step with hclk by the fabric, so the bus-side
registers take it directly and answer an access in the first cycle after
it. While hresetn is asserted, ahb_hreadyout is 1 and ahb_hresp is 0. The compute side and the block's traffic are not affected, and the
registers of section 4.2 keep their values. An access that was in its
handshake when hresetn was asserted may or may not take effect. The first
access after hresetn gets wait states until the handshake of the aborted
access has closed, and is then carried out.

6 Conflicts
===========

The outcomes where requests meet on one resource are given below.

=====================================================  ===========================================================
Requests                                               Outcome
=====================================================  ===========================================================
Table access while blocks are accepted or in flight    ERROR, no effect, blocks unaffected
Table access while bist_en is set or changing          ERROR (IDLE is 0) and no effect, except that a write whose
                                                       handshake meets the rise of bist_en may still write its
                                                       word. TABLE_VALID is 0 after the rise.
ENABLE set while BIST_ACTIVE or not TABLE_VALID        ERROR, ENABLE stays 0
LAMBDA or PIC_W written with blocks in flight          Blocks in flight keep their values, order free at dispatch
LAMBDA_C written with blocks in flight                 Chroma AC blocks in flight keep their lambda, order free at
                                                       dispatch, luma blocks unaffected
LAMBDA written, then LAMBDA_C                          LAMBDA holds the first value and LAMBDA_C the second, and
                                                       later luma and chroma AC blocks take them. A chroma AC
                                                       block dispatched between the writes takes the first.
LAMBDA_C written, then LAMBDA                          Both hold the second value, which every later block takes,
                                                       and the first is lost. A chroma AC block dispatched
                                                       between the writes takes the first.
bist_en set while the engine is not IDLE               Not allowed; functional SRAM accesses are suppressed and
                                                       results are unspecified until rst_n
Table access in its handshake as IDLE rises            Either response, order free
Both clocks' resets at once                            As each alone, the handshake starts clean
=====================================================  ===========================================================

7 SRAM test access
==================

The BIST port gives direct access to the six SRAMs while the engine is
drained. bist_en selects the SRAMs' test ports. It may change only while
STATUS.DRAINED is 1. While bist_en or any internal copy of it is 1,
coef_ready is 0 and no functional access is made. bist_en must be 1 for at
least 3 cycles before the first test access and stay 1 for at least 3
cycles after the last. Test accesses sampled less than 3 cycles after
bist_en was sampled 1 are dropped, so an access sampled at one of the
first three rising edges of clk at which bist_en is 1 is dropped. coef_ready
stays 0 for two cycles after bist_en falls.

rst_n ends a test session. No test access is made while the compute side
is in reset. With bist_en held at 1, the accesses sampled at the first
three rising clk edges after the compute side leaves reset are dropped, as
after a rise of bist_en.

The other BIST inputs are sampled on every rising edge of clk. bist_sel
chooses the SRAM as listed below. The other SRAMs see no access.

========  ============================  ========
bist_sel  SRAM                          Width
========  ============================  ========
0         Coefficient bank 0            64
1         Coefficient bank 1            64
2         Survivor bank 0               32
3         Survivor bank 1               32
4         Line buffer                   48
5         Coeff_token table             32
6, 7      None                          -
========  ============================  ========

An access is made when bist_men is 1, and is a write when bist_wen is 1
and a read when bist_ren is 1. A write stores the low bits of bist_din. The
data of a read sampled at edge k is on bist_dout from edge k + 4 until the
next read's data, with unused high bits 0, while bist_en is 1. While
bist_en is 0, bist_dout is not specified. Accesses may be made on every
cycle. Rising bist_en clears TABLE_VALID. Test access overwrites the line
buffer, so the first block after it must start a picture, and a block
whose upper neighbour was sent before the test access gets an unspecified
nC otherwise.

8 Scan
======

Every flip-flop is a scan flip-flop, in eight chains: seven for clk and one
for hclk. scan_in[i] feeds chain i and scan_out[i] ends it. In shift mode
scan_en and scan_mode are 1, clk and hclk run at 25 MHz, and each chain
shifts one bit a cycle of its clock. scan_mode holds the reset
synchronizer outputs inactive, and scan_en opens every clock gate. In functional
mode both are 0, and the scan outputs are not specified. The chain lengths
are given in the Wigton-TQ integration notes, section 6.1.
