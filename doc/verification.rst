==============================
Wigton-TQ verification
==============================

1 Design
========

The design is verified by one self-checking top-level testbench,
``tb/tb_wigton_tq.sv``, written from the Wigton-TQ specification and
interface specification. Every level beat and header beat is compared
bit for bit with the reference model ``tb/tq_model_pkg.sv``, and the
register, reset, stall and BIST rules of the interface specification
are checked as the runs go. A watchdog ends any run that stops making
progress. The sign-off command runs the bench on the RTL and on the
netlists, measures line and branch coverage of the RTL, and draws
mutants of the RTL. The figures below are those of run 06.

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
              cycle after each reset, TABLE_VALID cleared by rst_n
lambda        Lambda changed on every block with blocks interleaved
table         Table load and read-back, table writes while blocks drain, AHB-Lite
              error responses
bist          Write and read of all six SRAMs, entered and left around traffic, table
              access and ENABLE refused during test access
extremes      Floor 0 and 1,023, the largest magnitude, saturating costs, escape codes,
              TotalCoeff 0, 15 and 16, and the directed cases of ``tests/cases``
context       Odd and even gaps between input blocks at both contexts
ring          Level port stopped until the output FIFO and the block ring are full
costs         Large metrics, sums across 2^23 and near ties
============  ==========================================================================

All eleven passed on the RTL in run 06 (BENCH PASS in each), and the
goals read 18 cycles a block, a latency of 73 cycles and 2 contexts.
The model itself is checked by ``tests/model_selftest.sv`` against the
directed cases, whose expected results were derived by hand, and
against a second search written from the state table alone.

3 Coverage
==========

Coverage of the RTL over all runs was 99.6% of lines and 99.1% of
branches in run 06, against 90% for each. No code is excluded.

4 Mutants
=========

Of 30 mutants drawn over the whole RTL, 26 were caught (86.7%, at least
85%), and of 20 drawn in the control logic, 18 (90%, at least 70%). The
six survivors are listed below with what each changes.

===  =======================================  ==============================================
No.  Change                                   Reading of the RTL
===  =======================================  ==============================================
5    Branch-cost step information loses its   The information is loaded on every clk edge,
     reset                                    reset or not, and is read only where its valid
                                              bit, which keeps its reset, is set.
9    Test enable of the output lane clock     The lanes are loaded on every edge. The extra
     gate inverted                            loads go only into the lane at the current
                                              position, which the next valid level
                                              overwrites before the beat is formed.
19   Input buffer's step valid loses its      It is loaded from the issue signal on every
     reset                                    clk edge, and issue is 0 while the reset
                                              holds, so it is 0 from the first edge in
                                              reset.
23   Input buffer's context sequence loses    A context's sequence number is loaded when
     its reset                                its first fetch starts, and read only while
                                              the context fetches or is active.
95   Table SRAM's test read enable held at 1  A test write also reloads the table wrapper's
                                              read register. bist_dout takes that register
                                              one edge after it captured a read, and a
                                              later write reloads it at that edge at the
                                              earliest.
98   BLOCKS counter's upper-half carry made   The carry into BLOCKS[31:16] comes one block
     on cycles without a finished block       early after 65,535 blocks. The bench cannot
                                              reach that count within its time limit.
===  =======================================  ==============================================

For survivors 5, 9, 19, 23 and 95 the reading above found no input
sequence whose outputs differ, with clk running while rst_n is low, as
the reset synchronizer needs. The sign-off command's own proof did not
settle them within its time, so they stand as survivors. Survivor 98
changes what software reads, and the unit test of section 5 catches it.

5 Unit test of the BLOCKS counter
=================================

``tests/blocks_count_tb.sv`` drives the fabric slave alone with more than
131,072 finished blocks, with idle gaps around each carry of the lower
half, and reads BLOCKS over AHB-Lite transfers at the counts around each
carry. ``make blocks-count`` runs it, and CI runs it too. It fails with
``tests/cases/blocks_count_early_carry.sed``, which makes the change of
survivor 98.

6 Own checks
============

The checks that the sign-off command does not make are described in the
back-end document, section 8, with the bad input on which each was seen
to fail.

7 Not covered
=============

The bench leaves the scan ports at rest, and the scan chains are
exercised only by the scan shift check. More than 65,535 blocks are run
only in the unit test of section 5, not at the top level. Run by hand
with registers started at random values (seeds 4 and 5 of the latency
run), assertions of ``rtl/tq_terminal_cost.sv`` and
``rtl/tq_input_buffer.sv`` fail at the first clk edge. rst_n is low from
time 0 without a falling edge, so the simulator resets the registers,
the reset synchronizer's included, only at that edge, and the assertions
sample their random start values there. The sign-off bench starts its
registers at zero, and its gate-level runs from random starts judge the
outputs only after reset has acted.
