5 Stream units
==============

The stream units carry a block from the coefficient port into the trellis,
and from its best final state back out to the level port. The input buffer
(tq_input_buffer) writes each block into a coefficient bank, dispatches it
to a context, presents its 16 steps to the branch-cost unit and starts its
terminal scan. The traceback (tq_traceback) stores the survivor words,
follows them back from the best state and forms the levels with a second
branch-cost unit. The output formatter (tq_output_format) packs the header
and level beats behind the output FIFO. Cycle numbers count rising edges of
clk, C is CONTEXTS, B is BRANCH_LATENCY (3) and T is TERMINAL_LATENCY (20).

5.1 Block numbering
-------------------

Every accepted block gets a 7-bit sequence number n in input order, and
the number selects all of its resources, as listed below.

==================  ===================  ===============================
Resource            Selected by          Free again
==================  ===================  ===============================
Coefficient bank    n mod 2              End of its traceback reads
Ring slot           n[5:1], 32 a bank    End of its traceback reads
Context             n mod C              After its step 16
State-file slot     n mod (C + 1)        After its terminal scan
Survivor tag        n mod 16             End of its traceback reads
==================  ===================  ===============================

Context and state-file slot need no check of their own. Blocks become
active at least 18 cycles apart, so block n - C has presented its last
step and block n - C - 1 has finished its scan before block n needs them.
Assertions in the RTL hold both.

5.2 Coefficient banks
---------------------

Bank n mod 2 holds block n at addresses {n[5:1], w}, one word w for each
beat. The word carries the two coefficient fields of the beat as they
arrive, and its top six bits carry the block header, as listed below.

========  ===============================  ================================================
Bits      Word 0 and word 1                Words 2 to 7
========  ===============================  ================================================
[28:0]    Coefficient 2w                   Coefficient 2w
[57:29]   Coefficient 2w + 1               Coefficient 2w + 1
[63:58]   Word 0: index and kind;          0
          word 1: upper_available,
          left_available, slice_start,
          picture_start (bits 61 to 58)
========  ===============================  ================================================

The header therefore reaches the branch-cost side with words 1 and 0
(steps 13 and 15) and the traceback with its first two reads, and no
per-block register holds it before dispatch.

Eight recent entries, one for each beat number, hold the beats of the
newest block. Beat k replaces entry k only after the old beat k has been
written. Writes take the entries in arrival order, so the next write
address follows from one pointer. coef_ready is 0 for the next beat while
its entry is still unwritten or held for a word load (section 5.5), and
for beat 6 while a fast-dispatched block still needs entry 6, which
takes a new beat in the cycle of the block's step 2. When every
beat arrives at least 18 cycles after the same beat of the block before
and the level port is not stalled, none of these applies at an arriving
beat, so coef_ready stays 1 (interface specification, section 2.3).

5.3 Bank slot rule
------------------

Each bank makes at most one access a cycle. The access is chosen one cycle
ahead in this order:

1. A branch-cost read. It is decided only in cycles whose parity differs
   from the bank number, and it is never delayed.
2. An urgent traceback read, which is one in the last two cycles that
   still deliver its word in time. Of any two cycles one has the parity
   that branch-cost reads of the bank never take, so an urgent read is
   never refused.
3. A write of the oldest unwritten beat.
4. A traceback read ahead of need.

The schedule of bank 0 over one period of 36 cycles at C = 2 is listed
below, for a source paced at one block every 18 cycles with beats back to
back. Cycle 0 is the cycle in which the last beat of block n (n even) is
accepted and the block is dispatched. Each entry is the access decided in
that cycle; it reaches the SRAM pins one cycle later.

=====  ======================  ========================  ===========================
Cycle  Branch-cost read        Write                     Traceback read
=====  ======================  ========================  ===========================
-6     -                       Block n, beat 0           -
-5     -                       Block n, beat 1           -
-4     -                       Block n, beat 2           -
-3     -                       Block n, beat 3           -
-2     -                       Block n, beat 4           -
-1     -                       Block n, beat 5           -
0      -                       Block n, beat 6           -
1      -                       Block n, beat 7           -
2      -                       -                         Block n - 2, word 0
3      -                       -                         Block n - 2, word 1
4      Block n, word 5         -                         -
5      -                       -                         Block n - 2, word 2
6      -                       -                         -
7      -                       -                         Block n - 2, word 3
8      Block n, word 4         -                         -
9      -                       -                         Block n - 2, word 4
10     -                       -                         -
11     -                       -                         Block n - 2, word 5
12     Block n, word 3         -                         -
13     -                       -                         Block n - 2, word 6
14     -                       -                         -
15     -                       -                         Block n - 2, word 7
16     Block n, word 2         -                         -
17-19  -                       -                         -
20     Block n, word 1         -                         -
21-23  -                       -                         -
24     Block n, word 0         -                         -
25-29  -                       -                         -
=====  ======================  ========================  ===========================

Cycles 30 to 35 repeat cycles -6 to -1 for block n + 2. Words 7 and 6 of
block n never come from the bank: word 7 is taken from the port or entry 7
at dispatch, and word 6 from entry 6 at step 2. At C = 3 the beats of
block n + 4 arrive while the traceback of block n reads the same bank;
the traceback has by then read most of its block ahead of need, and its
remaining reads wait behind the writes until they are urgent.

5.4 Dispatch and stall rules
----------------------------

The next block in sequence is dispatched when all conditions below hold.

===============================  ================================================================
Condition                        Purpose
===============================  ================================================================
Last beat accepted               Whole block in the bank or the recent entries
18 cycles since the last         Terminal scans at least 18 cycles apart (section 5.6)
dispatch
Tag n mod 16 free                Traceback of block n - 16 finished; a stalled output holds
                                 dispatch here
STATUS.BIST_ACTIVE 0             No functional SRAM access while any copy of bist_en is set
===============================  ================================================================

A block whose last beat is accepted 18 or more cycles after the last
dispatch is dispatched fast, in that cycle, and its steps take word 6 from
entry 6. A block that is complete earlier has its word 7 loaded into its
context's word register ahead of its dispatch, and is dispatched exactly
18 cycles after the last one. The word is taken from the port or entry 7
while the block is the newest, and is otherwise read from the bank. The
table below gives the cycles, counted from the last dispatch, in which
the load or the read starts. The earliest are the first whose word
arrives after the previous block of the context has chosen its step 16.

=====================================  ====================  ==========================================
Block                                  Word 7 from           Start, in cycles after the last dispatch
=====================================  ====================  ==========================================
Newest block                           The port or entry 7   17 - 2C (13, 11, 9), or the cycle of its
                                                             beat 7 if later
Any other block                        Bank read             13 - 2C (9, 7, 5), or the cycle in which
                                                             the next block's beat 7 replaces entry 7
                                                             if later
=====================================  ====================  ==========================================

A bank read of word 7 loads the word four cycles after its start, and
one cycle later for each cycle that it waits. It waits at most one cycle
for its bank's parity and, at C = 3 only, two more for a read of the one
other context of the same bank. The latest start, 16 - 2C, therefore
loads the word by cycle 17 at C = 2 and 3 and by cycle 13 at C = 4, in
time for the dispatch in cycle 18. An assertion in tq_input_buffer checks
in every simulation that a read under way by cycle 16 - 2C returns by
cycle 17.

A block still waiting after 18 cycles (for its tag or for BIST_ACTIVE)
is dispatched fast while its last beat is in entry 7 and the next block
has not passed beat 4, and otherwise loaded in the same way, then
dispatched in the next cycle or when its read returns. The block's lambda (LAMBDA for a luma
block, LAMBDA_C for a chroma AC block) and PIC_W are latched at dispatch
and travel with the block: in its context for the steps, in its
state-file slot for the scan, and by survivor tag for the traceback.

The header, and with it the kind, comes in beat 0, but a block is
dispatched from its last word. Entry 0 keeps the block's beat 0 until the
next block's beat 0 arrives, which is after its own beat 7, so the chroma
flag is taken from entry 0 when beat 7 is accepted and kept in a register
beside entry 7. It is written to the bank with word 7 in bit 58, which
that word otherwise leaves at 0, and a word 7 loaded ahead of dispatch
carries it there too. A block whose beat 7 is expected on the port with
ready high takes the flag from entry 0, and otherwise from the register
beside entry 7. A block loaded ahead of dispatch takes it from bit 58 of
the context's word.

5.5 Steps
---------

Context c presents its steps in the cycles where the cycle count modulo C
equals c, so the first step of a block waits 0 to C - 1 cycles and its
steps are exactly C cycles apart. Each step is chosen one cycle ahead into
a step register, which drives tq_branch_cost directly. The step register
is clocked only in a cycle that chooses a step, and its lambda only when
that step starts a block or carries a lambda other than the one held. A
context's sequence number, slot and lambda are loaded when a block is
dispatched to it, and its step count with each step that it presents. A
word 7 read takes its block number from the dispatch count, so that the
previous block of the context keeps its number for its last steps. Step k takes
position 16 - k from the word in the context's word register (words 7 down
to 0); step 16 of a chroma AC block marks the empty lane.

The word for odd step k + 2 is loaded into the word register in a window
that opens when the lower coefficient of the word in use has been chosen
and closes before step k + 2 is chosen. Its read is decided in one of the
cycles C - 3 to 2C - 4 after step k is chosen (cycle 0 only at C = 2),
with the parity of section 5.3. While the beat is still unwritten the word
is taken from its recent entry instead, which is then held against a new
beat for three cycles. At C = 3 two contexts of one bank can want the same
cycle, and the one with a later chance in its window yields.

5.6 State-file slots and terminal scan
--------------------------------------

Block n holds slot n mod (C + 1) from its first step to the end of its
scan. The scan starts B + 17C - 1 cycles after the first cycle in which
the block's first step could be presented, which is the cycle after the
last write of step 16 at the longest phase wait. Scans are therefore
exactly as far apart as dispatches, at least 18 cycles, and the slot keeps
the block's lambda, picture width, tag and header until then. These
fields have one clock gate for each slot, which opens at the block's
dispatch for lambda, picture width and tag, and at steps 13 and 15 for
the header bits of words 1 and 0.

The nC inputs of the terminal unit are set in the cycle before the scan.
A count array holds the TotalCoeff of every block of the current
macroblock (24 entries of 5 bits), written as results arrive. The left
neighbour of a block in column 0, and the upper neighbour in row 0 at a
picture width of 1, is read from the same array: its entry belongs to the
previous macroblock until the same block of the new macroblock is scanned,
which is always after the blocks that take it as neighbour. The upper
neighbour in row 0 comes from the line buffer, read at the macroblock
column four cycles before the scan of luma block 0, and held in its read
capture register for the whole macroblock. The line buffer word of a column
is written when the result of Cr block 3 arrives, a cycle later if a read
takes that cycle. A neighbour that is the block just before in sequence is
flagged, and the terminal unit takes its count from its own last result.

The term_* outputs other than term_start, and a record of the scanned
block (kind, index and macroblock column, two records deep), are loaded
only in the cycle before a scan. The count array and the record read
pointer are loaded only when a result arrives. The macroblock column, the
line buffer word and the line buffer port registers are clocked around
their own accesses, the port registers for one cycle past each access, so
that the enables return to 0.

=========  =========================================================
Bits       Line buffer word (one per macroblock column)
=========  =========================================================
[19:0]     Luma blocks 10, 11, 14, 15 (columns 0 to 3)
[29:20]    Cb blocks 2, 3
[39:30]    Cr blocks 2, 3
[47:40]    0
=========  =========================================================

The macroblock column is set to 0 by picture_start at luma block 0 and
otherwise advances there, wrapping at the picture width of the block.

5.7 Survivor banks
------------------

Step k of a block with tag t has its survivor word at address {t, k - 1}
in both survivor banks. In every cycle the word being written goes to the
bank that the traceback does not read in that cycle (bank 0 when it reads
neither), and one bit for each address records which bank holds the word.
Reads and writes therefore never meet in a bank. A tag is free again only
after its 16 words have been read, so no word is overwritten unread. The
256 map bits have one clock gate for each tag, opened by a survivor write
of that tag, so the 16 bits of a tag are clocked only in the 16 steps of
its block.

5.8 Traceback
-------------

A job is the traceback of one block, and jobs run in block order. The
coefficient words of a block are read in word order into an 8-word buffer
from the cycle its scan starts, as far ahead as the buffer allows. A job
starts in cycle J when all of the following hold:

* its scan started at least T - B - 2 cycles ago,
* the previous job's feed has ended,
* its word 0 is in the buffer and words 1 and 2 are read (these three
  reads are urgent from six cycles before the job is due, which leaves
  each of them two cycles),
* the output FIFO has room for five beats, which the job reserves (four
  come back when TotalCoeff is 0).

The job then runs on a fixed timetable, with V = J + B + 2, which equals
S + T when the job starts as early as it may.

======================  ===============  ===========================================
Activity                Cycles           Note
======================  ===============  ===========================================
Coefficient feed        J + 1 to J + 16  Position p to the second branch-cost unit
                                         at J + 2 + p, from position 5 on only up
                                         to the block's last level
Survivor reads          V - 3 to V + 12  Decided; step 16 first, one step a cycle
Best state              V                From the terminal unit, or kept by tag
Codes and levels        V to V + 15      Position p in cycle V + p
Header beat to FIFO     V + 1            Fields registered at V
Level beats to FIFO     V + 3, 7, 11,    Only when TotalCoeff is not 0
                        15
Tag and ring released   V + 12           After the last survivor read is decided
======================  ===============  ===========================================

In cycle V + p the code of the current state gives the branch and its
source state (section 3.5), and the branch class gives the level: 0 for
ZERO, else the signed floor or floor plus one as the class's rank in the
second unit says. Both signed candidates are formed a cycle ahead.

The block's last level is at position TotalCoeff + total_zeros - 1, or one
position later in a chroma AC block, whose position 0 is the empty lane.
Every later position is a zero on the chosen path and needs no rank. From
position 5 on, such positions are neither loaded into the feed registers
nor passed to the second unit as steps, and the floor and sign delay
registers are clocked only while passed positions are in them. Positions 0
to 4 are always passed, because the header beat's register holds
TotalCoeff and total_zeros only from V + 1, when position 5 is fed. A
3-stage valid chain beside the second unit keeps the timing of the level
outputs and of the state for every position. An assertion checks that
every level formed without a rank is 0. The job's sequence numbers, tag
and lambda are clocked only at a scan start and while a job is due or
waiting.

5.9 Output FIFO
---------------

The formatter packs four levels into a beat, position 4(j - 1) + i in bits
[16i + 15:16i] of level beat j, and places the header beat before them.
The FIFO holds ten beats of 65 bits (beat and last-beat flag) in flip-flops;
its first entry is the lvl_data register, so a beat written in cycle x is
shown from cycle x + 1. Each entry and the lvl_data register load through
a clock gate of their own, and the head, tail and count only on a push or
a pop. block_done pulses when the last beat of a block is
accepted. A job never stops once started, because it reserves its beats
before it starts; a full FIFO instead delays the next job, whose tag then
holds off dispatch.

5.10 Latency
------------

The latency from the last coefficient beat accepted to the last level beat
accepted, with no stalls, follows from the pipelines as listed below.

=================================================  ============  =====  =====  =====
Segment                                            Cycles        C = 2  C = 3  C = 4
=================================================  ============  =====  =====  =====
Dispatch and phase wait to the first step          C             2      3      4
Steps 2 to 16                                      15C           30     45     60
Branch costs and ACS of step 16 to its write       B + C         5      6      7
Terminal scan to the best state                    T             20     20     20
Levels of positions 0 to 15, last beat accepted    16            16     16     16
Total                                              17C + 39      73     90     107
Allowed (44 + 16C)                                               76     92     108
=================================================  ============  =====  =====  =====

The first step takes its word from the port, and the traceback reads the
survivor word of step 16 while the terminal unit still chooses the best
state, which together give the margin of 3, 2 and 1 cycles.
