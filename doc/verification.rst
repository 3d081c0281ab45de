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
mutants of the RTL. The figures below are those of run 13, on the RTL
of release 1.2, with those of run 09 (release 1.1) where a sentence
compares them.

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

All eleven passed on the RTL in run 13 (BENCH PASS in each), as in
runs 06 and 09, and on the synthesized and final netlists from three
random starts and from all ones. The goals read 18 cycles a block, a
latency of 73 cycles and 2 contexts.
The model itself is checked by ``tests/model_selftest.sv`` against the
directed cases, whose expected results were derived by hand, and
against a second search written from the state table alone.

3 Coverage
==========

Coverage of the RTL over all runs was 99.7% of lines (1,209 of 1,213)
and 99.0% of branches (475 of 480) in run 13, the same as in run 09,
against 90% for each. No code is excluded.

4 Mutants
=========

Of 30 mutants drawn over the whole RTL in run 13, 26 were caught (86.7%,
at least 85%), one more was proved to change no output, and none was set
aside. Of 20 drawn in the control logic, 18 were caught (90%, at least
70%), and none was proved equivalent. The six survivors are listed below
with what each changes. In run 09, 27 of 30 and 18 of 20 were caught.

===  =======================================  ==============================================
No.  Change                                   Reading of the RTL
===  =======================================  ==============================================
9    The output formatter's lane gate gets    The gate then stays open in functional mode,
     its test enable inverted                 and the lane being filled takes the level
                                              input on every clk edge. The position moves
                                              only on a valid level and a beat is sent only
                                              at the fourth level, so each of the other
                                              three lanes then holds the last valid level
                                              written to it. Only power changes.
19   Input buffer's step valid loses its      It is loaded from the issue signal on every
     reset                                    clk edge, and issue is 0 while the reset
                                              holds, so it is 0 from the first edge in
                                              reset.
23   A BIST group's third bist_en copy        A copy left at 1 opens its group's gate, and
     loses its reset                          the next clk edge loads the second copy, which
                                              the reset holds at 0, so it is 0 after two
                                              edges in reset. The group's hold and memory
                                              enables keep their reset meanwhile.
27   The traceback feeds the choice unit      The choice unit then ranks every position, as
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

For survivors 9, 19, 23, 27 and 96 the reading above found no input
sequence whose outputs differ, with clk running while rst_n is low, as
the reset synchronizer needs. The sign-off command's own proof did not
show them equivalent, so they stand as survivors. Survivor 9 first
appeared in run 12 on the RTL of release 1.2, and the other five
survived run 09 too. Survivor 98 of run 06, the early carry of the
BLOCKS counter, was not drawn in run 09 or 13, and the unit test of
section 5 still catches it.

Survivor 92 does change an output. State (2, 3) is reached by three
trailing ones and then a level of 4 to 6, and the changed sum needs a
zero there whose metric and D(0) have the low bits above. One such block
is a luma block at lambda 1 with magnitude 256 (floor 1) at positions
15, 14 and 13, 1,308 (floor 5) at position 12 and 40 (floor 0) at
position 11, all others 0. Its best path reaches state (2, 3) with
metric 195, the zero at position 11 adds D(0) = 6, and the header gives
TotalCoeff 4, TrailingOnes 3, total_zeros 12 and cost 521. None of the
bench's runs caught the mutant in run 09 or in run 13, and its directed
cases are locked. The block was run by hand in a copy of the project,
in place of the record of ``trailing_ones.hex``, through the extremes
run of the bench on the mutated design that the run 09 mutant check
wrote. That run passed with no mutant on, and failed with mutant 92 on,
at a header cost of 537.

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

7 Own checks
============

The checks that the sign-off command does not make are described in the
back-end document, section 8, with the bad input on which each was seen
to fail.

8 Not covered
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
