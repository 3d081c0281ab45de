==============================
Wigton-TQ verification
==============================

1 Design
========

The design is verified by a self-checking top-level testbench,
``tb/tb_wigton_tq.sv``, written from the Wigton-TQ specification and
interface specification. Every level beat and header beat is compared
bit for bit with the reference model ``tb/tq_model_pkg.sv``, and the
register, reset, stall and BIST rules of the interface specification
are checked as the runs go. A watchdog ends any run that stops making
progress. A second bench, ``tests/scan_gates_tb.sv``, checks the clock
gates in shift mode (section 7). The sign-off command runs the bench on
the RTL and on the netlists, measures line and branch coverage of the
RTL with both benches, and draws mutants of the RTL. The figures below
are those of run 16, on the RTL of release 1.2.1, with those of run 13
(release 1.2) where a sentence compares them. Run 16 ran the design,
bench, coverage and mutant checks of the sign-off command and no other.
Release 1.3 has the same RTL and bench. Its sign-off configurations run
the bench at 6.734 ns and at 5.612 ns, each from its own design
description, and every run passes at both periods with the same cycle
counts (18 cycles a block, latency 73 cycles). In run 21 coverage was
99.7% of lines and 99.2% of branches, and 27 of 30 mutants and 18 of 20
in control logic were caught.

2 Runs
======

The bench has the eleven runs listed below, selected by ``+test=``.

============  ==========================================================================
Run           Content
============  ==========================================================================
workload      Whole macroblocks of luma and chroma AC over several rows and a new
              picture, the throughput and context figures, and the activity for power
latency       No stalls, every block held to the exact latency of 73 cycles
stalls        lvl_ready held low for short and long spells
resets        Each clock domain's reset alone in mid-traffic, an access in the first
              cycle after each reset, TABLE_VALID cleared by rst_n, LAMBDA_C kept
              by hresetn and cleared by rst_n
lambda        LAMBDA and LAMBDA_C written at random throughout traffic, first paced,
              then in bursts against a stalling level port, then the directed
              cases of the chroma lambda in ``tests/cases``
table         Table load and read-back, table writes while blocks drain, AHB-Lite
              error responses, the register map with LAMBDA_C and ID
bist          Write and read of all six SRAMs, entered and left around traffic, table
              access and ENABLE refused during test access
extremes      Floor 0 and 1,023, the largest magnitude, saturating costs, escape codes,
              TotalCoeff 0, 15 and 16, and the directed cases of ``tests/cases``
context       Odd and even gaps between input blocks at both contexts, queued
              input, then blocks that wait for their turn while the next one
              arrives (below)
ring          Level port stopped until the output FIFO and the block ring are full
costs         Large metrics, sums across 2^23 and near ties
============  ==========================================================================

The context run ends with blocks that wait for their turn while the
next one arrives, with lvl_ready at 1. It sends 48 groups of four
blocks, the first of each after 40 to 43 idle cycles, the next two at
once and beat 7 of the fourth held back by 0 to 11 cycles, so that it
replaces entry 7 in each of the later cycles of the third block's wait.
The same 192 blocks are then sent with a gap before 55% of the beats
after beat 0, and again paced at 18 cycles with gaps before 50%. Each
header beat there must be taken exactly 18 cycles after the header
before, or 17C + 25 cycles after the block's last coefficient beat where
that is later: the dispatch rule of the stream units document, section
5.4, with the fixed distance from dispatch to header that the latency
run holds. The run fails if fewer than 100 blocks waited for their
turn, and prints their count: 470 at 6.734 ns and 475 at 5.612 ns in
run 37, where the run simulated 189 us, against 126 us without the
phase in run 36.

All eleven passed on the RTL in run 16 (BENCH PASS in each), as in
runs 06, 09 and 13. In the release run of release 1.2.1 (run 18) all
eleven passed on the synthesized netlist of the new RTL and on the
final netlist of the metal-only change, from three random starts and
from all ones. The goals read 18
cycles a block, a latency of 73 cycles and 2 contexts. The eleven runs
took 7.3 s of simulation together in run 16, against 40 s allowed.

The bench predicts every header's lambda by the kind of its block. It
keeps one history of the LAMBDA and LAMBDA_C writes, each entry holding
both values as its write left them, and accepts for a block any entry in
force between its first accepted beat and the first cycle of its header
beat, never older than the entry of the block before it. Its register
model predicts every read of LAMBDA, LAMBDA_C, PIC_W and ID. The 19
directed cases of release 1.2 are unchanged and pass in the extremes
run, so software that never writes LAMBDA_C gets the results of release
1.2. The three cases of the chroma lambda add register writes, reads and
a compute reset between their blocks (``tests/cases/README.rst``).

Before the run, the bench was tried by hand on copies of the RTL with
one change each. Each of the following failed the lambda run: chroma
blocks dispatched with LAMBDA, LAMBDA writes that leave LAMBDA_C alone,
LAMBDA_C without its reset, a fast dispatch that takes the chroma flag
of the block before, and a dispatch from the bank that takes the flag of
the last beat received or of the wrong bit of word 7.

The model itself is checked by ``tests/model_selftest.sv`` against the
directed cases, whose expected results were derived by hand, and
against a second search written from the state table alone. Run by hand
on the sources of run 16 it made 15,973 checks and none failed, and with
the model's lambda choice changed to LAMBDA for every kind it failed 13.

3 Coverage
==========

Coverage of the RTL over all runs of both benches was 99.7% of lines
(1,221 of 1,225) and 99.2% of branches (488 of 492) in run 16, against
90% for each. The bench alone reached 99.7% and 99.0%. In run 13 the
figures were 99.7% (1,209 of 1,213) and 99.0% (475 of 480). The lines
not reached are the same as in run 13: the read grant between two
contexts of one bank, which only C = 3 needs, and a word taken from a
recent entry on the third return. No code is excluded.

4 Mutants
=========

Of 30 mutants drawn over the whole RTL in run 16, 27 were caught (90%,
at least 85%), two more were proved to change no output, and none was
set aside. Of 20 drawn in the control logic, 18 were caught (90%, at
least 70%), and none was proved equivalent. Mutant 9, the output
formatter's lane gate with its test enable inverted, survived runs 12
and 13 and is now caught by the clock gate bench alone (section 7). That
bench does not count at a release, where the bench alone catches 26 of
the 30 (86.7%), as the release run of release 1.2.1 (run 18) read with
the same draw. In run 13, 26 of 30 and 18 of 20 were caught. The five
survivors of run 16 are listed below with what each changes.

===  =======================================  ==============================================
No.  Change                                   Reading of the RTL
===  =======================================  ==============================================
20   Input buffer's step valid loses its      It is loaded from the issue signal on every
     reset                                    clk edge, and issue is 0 while the reset
                                              holds, so it is 0 from the first edge in
                                              reset.
24   A BIST group's third bist_en copy        A copy left at 1 opens its group's gate, and
     loses its reset                          the next clk edge loads the second copy, which
                                              the reset holds at 0, so it is 0 after two
                                              edges in reset. The group's hold and memory
                                              enables keep their reset meanwhile.
28   The traceback feeds the choice unit      The choice unit then ranks every position, as
     every position                           in release 1.0. The ranks of positions after a
                                              block's last level are not read, because the
                                              level there is zero, which an assertion
                                              checks. Only power changes.
92   Zero-branch sum of state (2, 3)          The sum gains 16 when bit 3 is 0 in both
     (g_acs[11], code 0): the pass flag of    operands, bit 2 is 1 in only one and bits 1
     bits 3 and 2 ignores bit 3               and 0 carry out, and a sum of 2^24 - 9 is
                                              flagged as saturated. A block whose best path
                                              takes such a zero in state (2, 3) has a
                                              header cost 16 too high. The unit test of
                                              section 6 catches it.
96   Table SRAM's test read enable held at 1  A test write also reloads the table wrapper's
                                              read register. bist_dout takes that register
                                              one edge after it captured a read, and a
                                              later write reloads it at that edge at the
                                              earliest.
===  =======================================  ==============================================

For survivors 20, 24, 28 and 96 the reading above found no input
sequence whose outputs differ, with clk running while rst_n is low, as
the reset synchronizer needs. The sign-off command's own proof did not
show them equivalent, so they stand as survivors. Survivors 20, 24 and
28 make the changes of survivors 19, 23 and 27 of runs 09 and 13, and
survivor 96 survived both runs too. Survivor 98 of
run 06, the early carry of the BLOCKS counter, was not drawn in runs 09,
13 or 16, and the unit test of section 5 still catches it.

Survivor 92 does change an output. State (2, 3) is reached by three
trailing ones and then a level of 4 to 6, and the changed sum needs a
zero there whose metric and D(0) have the low bits above. One such block
is a luma block at lambda 1 with magnitude 256 (floor 1) at positions
15, 14 and 13, 1,308 (floor 5) at position 12 and 40 (floor 0) at
position 11, all others 0. Its best path reaches state (2, 3) with
metric 195, the zero at position 11 adds D(0) = 6, and the header gives
TotalCoeff 4, TrailingOnes 3, total_zeros 12 and cost 521. None of the
bench's runs caught the mutant in runs 09, 13 or 16, and its directed
cases are locked. The block was run by hand in a copy of the project,
in place of the record of ``trailing_ones.hex``, through the extremes
run of the bench on the mutated design that the run 09 mutant check
wrote. That run passed with no mutant on, and failed with mutant 92 on,
at a header cost of 537.

The RTL of commit 400f50a adds one expression to the input buffer,
last_leaving, and the draw of runs 35 to 37 holds a mutant of it as
number 21, so the later numbers of the table above move up by one (25,
29 and, in control logic, 97). Mutant 21 inverts ``beat == 3'd7`` in
last_leaving: the bank read of a newest block's word 7 then starts when
any other beat of the next block arrives between gaps 13 - 2C and
16 - 2C, and no longer when beat 7 does. The context run's phase of
waiting blocks (section 2) catches it, and under the release bars of
release 1.7 (run 37) the bench alone catches 26 of 30 (86.7%, at least
85%) and 18 of 20 in control logic (90%). The survivors are 9, 20, 25
and 29, and 92 and 97 in control logic. The contexts bench of section
8.2 catches mutant 21 too.

5 Unit test of the BLOCKS counter
=================================

``tests/blocks_count_tb.sv`` drives the fabric slave alone with more than
131,072 finished blocks, with idle gaps around each carry of the lower
half, and reads BLOCKS over AHB-Lite transfers at the counts around each
carry. ``make blocks-count`` runs it, and CI runs it too. It fails with
``tests/cases/blocks_count_early_carry.sed``, which makes the change of
survivor 98 of run 06.

6 Unit test of the ACS units
============================

``tests/acs_units_tb.sv`` drives the 16 ACS units alone at C = 2, and
checks every result and code against the add-compare-select and count
rules of the Wigton-TQ specification, sections 3.5 and 3.6, which it
restates. It first gives every branch of one code the same sum, with the
operands different on bits lo to hi, for every such run of bits, with
and without a carry into bit lo and with and without a stop at bit
hi + 1 (4,800 steps). Then come 37,572 random steps with ties, saturated
sums and empty lanes. A state whose result saturated at the previous
step of its context gets a source metric of 2^24 - 1, as the state file
gives it, because the units rely on it to leave their own sums unloaded.
``make acs-units`` runs it in about 6 seconds, and CI runs it too. It
fails with ``tests/cases/acs_state11_zero_carry.sed``, which makes the
change of survivor 92. Then 209 of the 677,952 results differ, the first
at step 104, a run over bits 1 and 2 with a carry in from bit 0 and a
stop at bit 3.

7 Clock gates in shift mode
===========================

``tests/scan_gates_tb.sv`` instantiates ``wigton_tq`` on its own, with
clk and hclk at their functional periods. After a functional reset it
holds scan_en and scan_mode at 1 for 400 clk cycles, as in shift mode,
and then scan_en alone at 0 for 100, as in capture. A checker is bound
into every sg13g2_slgcp_1, which each tq_clock_gate holds, and reads
the top-level scan_en rather than the gate's own test enable. With
scan_en at 1 the gate must pass every rising edge of its clock, and with
scan_en at 0 it must hold back every edge at which its enable is 0. The
checker is bound into the cell rather than the wrapper because the
mutant check reads the RTL flattened, where only the cells remain. The
bench prints BENCH PASS or BENCH FAIL, and both sign-off configurations
run it as an extra bench, which counts for coverage and mutants but not
at a release. The sign-off command does not run it in its bench check,
so ``make ci`` runs it through the mutant check, which requires every
run to pass with no mutant on.

In run 16 it found 223 gates, all of which had their enable at 0 at some
edge checked in shift mode, and it passed. It caught mutant 9 of the
mutant check. Before the run it was tried by hand on the RTL with the
output formatter's lane gate given an inverted test enable, the change
of mutant 9, and reverted afterwards. The gate held back all 400 edges
of the shift phase and passed 100 with scan_en and its enable at 0, and
the bench printed BENCH FAIL. On copies of the RTL, the same gate with
its test enable tied to 1 passed 100 edges in the capture phase, and the
slave's request gate with scan_mode as its test enable passed 67, and
each failed the bench.

8 Own checks
============

The checks that the sign-off command does not make are described in the
back-end document, section 8, with the bad input on which each was seen
to fail.

8.1 Runs from a random start
----------------------------

``tests/random_start_tb.sv`` instantiates ``wigton_tq`` with every
register started at a value drawn from the seed, in two states, and with
rst_n and hresetn low from time 0. The simulator applies an asynchronous
reset only at an edge of the reset or of the register's clock, and a
reset that is low from time 0 has none. A register behind a closed clock
gate would keep its start value through reset, which no flip-flop held
by a low reset does, so the testbench holds scan_en at 1 for the first
two edges of each clock. Every gate is then open, and each register
takes its reset at a clock edge. The testbench then releases both
resets, reads STATUS, writes the table and LAMBDA, sets ENABLE and sends
96 blocks in macroblock order. The first 48 are sent back to back and
the rest 18 to 25 cycles apart, so that terminal scans also come at the
shortest spacing of 18 cycles. It counts the header beats and reads
BLOCKS at the end. ``make random-start`` runs it for the seeds in
RANDOM_SEEDS (1 to 5 by default) in about 17 seconds, and fails on any
failed assertion or check.

Seeds 1 to 5 passed, and so did seeds 1 to 40, with no assertion
failing. With scan_en held at 0 instead, 46 of 100 seeds failed after
reset, each of them with the synchronizer's output starting at 0:
assertions of the traceback unit, the state file and the input buffer
failed, and STATUS read 0x0000_0000 instead of 0x0000_0009.

Two assertions take rst_n of the edge before into their condition
(``$past(rst_n)``): the scan spacing of the terminal cost unit and the
result record of the input buffer. A simulator that takes the disable
condition from before the clock edge, as Verilator does, can find the
synchronizer's output at a random 1 at the first edge and fail them
there. The project's simulator takes it after the edge, where the
synchronizer is already cleared, and failed neither at the first edge
in 200 seeds of the reset check's testbench. term_start and res_valid are registers that are 0 at every edge
whose edge before had rst_n low, so the checks after reset are
unchanged. The cases below, applied as RANDOM_EDIT, must fail. Each
was run for seeds 1 to 5 at commit afa50c9.

==================================  ============================  ===============================
Case                                Fault                         Failures of the assertion, seeds
                                                                  1 to 5
==================================  ============================  ===============================
random_start_scans_17_apart.sed     A block loaded ahead of its   57, 58, 60, 61 and 57 of
                                    dispatch is dispatched 17     "terminal scans less than 18
                                    cycles after the one before   cycles apart"
random_start_scan_uncounted.sed     record_count does not count   24 each of "terminal result
                                    scans                         without a scan"
==================================  ============================  ===============================

8.2 Runs at three context counts
--------------------------------

The bench of section 2 runs at the delivered CONTEXTS of 2 alone.
``tests/contexts_tb.sv`` instantiates ``wigton_tq`` with CONTEXTS set
when it is built and with the SRAM models of section 8.1, and ``make
contexts`` builds and runs it at C = 2, 3 and 4. It reads the number of
contexts from ID, loads the standard coeff_token table, writes LAMBDA
(40), LAMBDA_C (26) and PIC_W (3), sets ENABLE and holds lvl_ready at 1.
The blocks are whole macroblocks in order over pictures of 3 by 2
macroblocks, mostly of the video profile, and every header and level
beat is compared with the reference model. A schedule that corrupts,
loses or doubles a block therefore fails in any phase.

The bench runs the five phases below in turn, each drained before the
next, and prints one line of figures and a verdict for each.

=======  ===============================================  ================================================
Phase    Arrival                                          Fails when
=======  ===============================================  ================================================
queued   300 blocks back to back, with coef_valid at 1    The header beats are more than 18.000 cycles
         in every cycle                                   apart on average, from block 50 to the last
                                                          header that leaves while the source still holds
                                                          a block
ready    60 blocks whose beats 0 to 6 follow beat 7 of    coef_ready is 0 while a beat is offered, or the
         the block before at once and whose beat 7 comes  first 60 headers are more than 18.000 cycles
         18 cycles after the one before, then 120 blocks  apart on average
         with random gaps
latency  50 blocks of each of patterns a, b and c, then   A block with levels takes more than 44 + 16C
         80 with random gaps                              cycles from its last coefficient beat accepted
                                                          to its last level beat accepted, or coef_ready
                                                          is 0 while a beat is offered
waiting  Blocks A to D after 60 idle cycles, A to C back  A header beat leaves at another cycle than the
         to back and D in the shapes listed below         later of 18 cycles after the header before and
                                                          L cycles after its own beat 7 was accepted
bursts   1,200 blocks in bursts of 10 to 120, each beat   As in the waiting phase
         offered in a random 50 to 60% of cycles, with 0
         to 600 idle cycles before each burst
=======  ===============================================  ================================================

The queued phase ends its average before the source runs dry, because
the blocks after that are dispatched with the port idle and may leave
sooner. In the ready and latency phases no beat is offered earlier than
18 cycles after the same beat of the block before was accepted, which
is the condition under which coef_ready must stay at 1 (Wigton-TQ
interface specification, section 2.3). The random gaps include blocks
whose beats are all offered as early as that rule allows, so that they
follow beat 7 of the block before at once. The three fixed patterns of
the latency phase each take 18 cycles, counted from beat 7 of the block
before, as listed below.

=======  ==================================================================
Pattern  Cycles
=======  ==================================================================
a        Beats 0 to 7 back to back, then 10 idle
b        4 idle, beats 0 to 5 back to back, 3 idle, beat 6, 3 idle, beat 7
c        7 idle, beats 0 to 6 back to back, 3 idle, beat 7
=======  ==================================================================

For each pattern the latency line gives the largest latency and the
number of blocks at each latency above 17C + 36. The summary line sets
the largest against the limit and against the 17C + 39 cycles of the
Wigton-TQ specification, section 5.10, which is not a failure in itself.
A block that leaves no level beat for 3,000 cycles, a phase that does
not end, a time-out after 2 ms and a failed assertion of the RTL each
fail the run. The last line reads ``contexts: PASS`` or ``contexts:
FAIL``, and ``make contexts`` runs all three builds and fails if any of
them failed. CONTEXTS_EDIT, a sed script, is applied to a copy of every
RTL file first and must change one. CI runs the target in the wide
chain.

The waiting and bursts phases check the dispatch rule of the stream
units document, section 5.4, at the level port. A block dispatched
fast leaves its header beat a fixed L cycles after its beat 7 is accepted,
and a block complete before its turn leaves it 18 cycles after the header
of the block before. With lvl_ready at 1 every header must therefore
leave in cycle max(H + 18, A + L), where H is the header cycle of the
block before and A the cycle in which the block's own beat 7 was
accepted. L is measured on the first block of the waiting phase, which
follows a drained pipeline. A block with A + L at most H + 18 counts as
waited. Each line gives the blocks that waited and how many of them left
late, the blocks dispatched fast with the measured L and how many missed
it, and the blocks that left early, and any block off the rule fails the
phase.

In the waiting phase, cycles count from beat 7 of A. A, B and C are
sent back to back, with beat 7 at 0, 8 and 16, and D follows in one of
the shapes below. Each shape is sent with beat 7 of A at every residue
modulo C (2C at C = 3) relative to the sequence number of A, and for
both parities of that number, so that A meets every context phase and
both banks.

==================================================  =======================
Idle cycles within D                                Beat 7 of D
==================================================  =======================
0 to 12 before beat 7                               24 to 36
6 before beat 6, 5 or 4                             30
1 to 3 before beat 0 and 6 before beat 7            31 to 33
==================================================  =======================

Word 7 of a waiting block is loaded from 17 - 2C or 13 - 2C cycles after
the dispatch before, so at C = 3 and 4 the last two rows are also sent
with 10 - 2C idle cycles in place of 6.

L is 59, 76 and 93 cycles at C = 2, 3 and 4, which is 14 cycles less
than the latency of section 5.10 of the stream units document. Both
phases pass at every C, with the counts below, and no block leaves late,
early or off L.

=====  ========================  ========================
C      Waiting: waited, late     Bursts: waited, late
=====  ========================  ========================
2      228, 0                    1,173, 0
3      900, 0                    1,176, 0
4      600, 0                    1,178, 0
=====  ========================  ========================

With ``tests/cases/contexts_word7_after_entry.sed``, which starts the
bank read of a newest block's word 7 only in the cycle after the next
beat 7 has replaced entry 7, both phases fail at C = 2 and 3. The waiting
phase then has 8 and 12 blocks late, all 19 cycles after the header
before (at C = 2 the headers of A to D leave 0, 18, 37 and 55 cycles
after that of A), and the bursts phase 47 and 2. With
``tests/cases/contexts_word7_grant_late.sed``, which grants a bank read of
word 7 no earlier than gap LOAD_FIRST + 2, the design's assertion on
word 7 reads fails at C = 2 and 3. The sign-off configurations hold both
cases as faults.

The bench fails with ``tests/cases/contexts_late_start_reads.sed``, which
makes the first three words of a traceback job urgent only three cycles
before the job is due. Run by hand on the RTL of commit afa50c9, C = 2
and 4 passed and C = 3 failed its latency phase, with blocks of pattern b
taking 93 cycles against 92. The sign-off configurations hold this case
as a fault, which must fail with the words "above the limit of 92".

9 Not covered
=============

The bench leaves the scan ports at rest. The clock gate bench of
section 7 drives scan_en and scan_mode with the design idle, and the
scan chains are exercised only by the scan shift check. The directed
cases of the chroma lambda write LAMBDA_C during traffic only once every
chroma block before the write has shown its header, so that their
expected results are exact. The window in which the order is free is
met only by the random writes of the lambda run, where the bench accepts
any value in force. The register model does not follow a write that
hresetn cuts, and the bench cuts only a read. More than 65,535 blocks are run
only in the unit test of section 5, not at the top level.

The bench itself was run by hand in Verilator with registers started at
random values (``+verilator+rand+reset+2``). Before the change of
section 8.1, seeds 4 and 5 of the latency run failed at the first clk
edge on the assertions of the terminal cost unit and of the input
buffer. After it, seed 5 passes and seed 4 fails at the same edge on the
traceback unit's job start, for the same reason. The reset check's
testbench, run the same way after the change, still failed at the first
edge in 28 of 60 seeds, on assertions of the state file (17 seeds), the
traceback unit (13), the input buffer's context reuse (10), branch-cost
window (1) and slot reuse (1), and the output formatter (1). The same condition
would hold them off. Seeds whose synchronizer starts at 0, such as seed
1 of the latency run, fail after reset instead, because the registers
behind closed clock gates keep their start values (section 8.1). The
sign-off bench starts its registers at zero, and its gate-level runs
from random starts judge the outputs only after reset has acted.
