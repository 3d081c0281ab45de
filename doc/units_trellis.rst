4.1 Trellis timing
------------------

The trellis core is the branch-cost unit, the state file, the 16 ACS
units and the terminal-cost unit. A step enters the branch-cost unit,
which prices its eleven branch classes in BRANCH_LATENCY = 3 cycles. In
the cycle that the costs appear, the state file gives the 16 entries of
the block's slot to the ACS units, and C - 1 cycles later the ACS results
are written back into the same slot. The loop from a state-file read to
its write therefore takes exactly C cycles, and every path in it is a
single-cycle path.

The timing of one step presented in cycle x is given below.

=============================================  =========================
Event                                          Cycle
=============================================  =========================
step_valid and step data at tq_branch_cost     x
bc_valid, bc_branch, state-file read           x + 3
ACS stage register loaded                      end of x + 3
write_valid, write_info, ACS results, codes    x + C + 2
State-file slot written                        end of x + C + 2
=============================================  =========================

The input buffer must present the steps of one block exactly C cycles
apart, with step 1 first and step_info.first set on step 1 alone, and at
most one step a cycle. Context c then owns the cycles equal to c mod C,
and each step reads the entries that its predecessor wrote at the end of
the cycle before. Steps of different contexts may follow each other in
consecutive cycles. The state file selects the entries of a read from
the write of the cycle before (section 4.3), so it depends on this order,
and an assertion reports a step that breaks it.

The 16 codes and write_info are valid in the write cycle only, which
write_valid marks. The traceback must register them in that cycle. A
block's slot may be read by the terminal-cost unit from the cycle after
its step 16 is written, and must not be given to a new block before the
scan has read it.

4.2 Branch-cost unit
--------------------

tq_branch_cost prices one step a cycle in three register stages, as
listed below. Each stage register is clocked through its own clock gate,
which the valid bit of the stage input opens. Some registers within the
stages load less often, as described after the table.

=====  ==========================================================  =========
Stage  Logic                                                       Registers
=====  ==========================================================  =========
1      Distances abs(M - 256 m) for m of 0, F and F + 1 in 16      118
       bits with a flag for 2^16 or more, and the level lengths
       of F and of F + 1
2      Three 16-bit squares truncated to 24 bits, and the nine     235
       rates lambda L
3      Ten saturated sums of error and 16 times the rate, the      294
       choice between F and F + 1 in each class, the empty lane
=====  ==========================================================  =========

The valid bit, step_info and the empty flag travel beside the stages in
registers with reset (48 flip-flops). The valid bits run on the free
clock, while step_info and the empty flag move with the stage gates, so
bc_info and bc_empty hold their last step between steps and are defined
only while bc_valid is 1. The level lengths are those of the
Wigton-TQ specification, section 3.2. Five lengths serve each candidate:
the first level after open trailing ones (1 for magnitude 1, else c - 2
at suffix length 0), the first level after three trailing ones (c at
suffix length 0), and c at suffix lengths 1, 2 and 3. The first of these
for F + 1 equals the second for F, so nine lengths are kept. Each level
class takes one of them, and one comparator of F against F + 1 serves
both classes of a length. Each rate lambda L is the sum of three partial
products, chosen by the radix-4 digits of L from 0, 1, 2 and 3 lambda,
and is formed in stage 2 beside the squares, which take longer. Stage 3
then adds one operand to each error. The sums of stage 3 and the
comparator of F against F + 1 are the prefix trees of tq_pkg, which
section 4.4 describes. The comparator takes the rank as its lowest
digits, so a tie keeps F.

A floor of 0 is not a candidate, so the registers of F hold in its steps.
Two clock gates, one in stage 1 and one in stage 2, are opened only by a
step with a floor other than 0. They clock the distance of F, its open
and suffix-length lengths, its squared error and the four rates of those
lengths (129 flip-flops). The open3 length of F and its rate stay on the
stage gates, because they price F + 1 as a trailing one. The lambda
register is loaded only by a step whose lambda differs from the value
held. In stage 3 the costs of the six classes whose range does not
contain every magnitude from 1 to 3 (OPEN_T1, OPEN_P1, OPEN_P2,
OPEN3_P2, P1_UP and P2_UP, 144 flip-flops) are loaded only when the class
is valid and the lane is not empty. The other classes, whose range holds
magnitudes 1 to 3, stay on the stage gate. At a floor of 0 every cost
that is loaded therefore comes from F + 1.

Each output class holds the fields below.

=====  =====  ===============================================================
Field  Width  Meaning
=====  =====  ===============================================================
cost   24     sat(D(m) + 16 lambda L) of the magnitude kept, 8 fractional bits
rank   2      0 for ZERO, 1 when F was kept, 2 when F + 1 was kept
valid  1      At least one level candidate lies in the class's range
=====  =====  ===============================================================

ZERO is always valid with rank 0, and costs D(0), or 0 at the empty lane.
At the empty lane every other class has valid 0. The cost and rank of a
class with valid 0 are not defined, and each of the six classes above
then holds the cost of an earlier step. The ranks follow section 3.4 of
the specification exactly, so the traceback recovers a level from a
second instance of the unit. The inputs must come from registers,
because stage 1 holds two subtractions in series.

4.3 State file
--------------

tq_state_file holds C + 1 slots of 16 entries in flip-flops. Each slot
has one clock gate, opened by write_valid when write_info.slot names it,
and all 16 entries of the slot are written in the same cycle. An entry
holds the fields below.

=======  =====  ==============================================
Field    Width  Meaning
=======  =====  ==============================================
metric   24     Path metric, 8 fractional bits, saturating
nonzero  5      Nonzero count of the path, 0 to 16
zeros    4      Zero count after the first nonzero, 0 to 15
=======  =====  ==============================================

The counts of state (0, 0) are always 0, because no level branch enters
that state and its zero branch adds nothing. The file keeps only the
metric of entry 0 and returns 0 for its counts. Its ports are listed
below.

===========  =====  ======  =============================================================
Port         Dir    Width   Function
===========  =====  ======  =============================================================
step_valid   in     1       Step read this cycle (bc_valid)
step_info    in     14      Slot and sideband of that step (bc_info)
read_entry   out    16x33   Entries of the slot written in the cycle before
write_entry  in     16x33   ACS results, written at the end of a write_valid cycle
write_valid  out    1       step_valid delayed by C - 1 cycles, with reset
write_info   out    14      step_info delayed by C - 1 cycles, with reset
term_slot    in     3       Slot of the terminal read, one cycle ahead of term_entry
term_index   in     4       Entry of the terminal read, two cycles ahead of term_entry
term_entry   out    33      Entry of the terminal read, from registers
===========  =====  ======  =============================================================

The step read port does not decode step_info. Every entry has its own
register of the slot select, loaded from the write of each cycle, so that
the select nets stay short. A write of steps 1 to 15 selects its slot
for the read of the next cycle, which is the next step of the same
context. After a write of step 16, or a cycle without a write, read_entry
gives the start values of section 3.6 of the specification (metric 0 in
state 0, 2^24 - 1 in the other states, no counts), which the first step
of the next block of that context reads. An assertion compares the
select with step_valid and step_info.

The terminal read port has two register stages, so that neither the
index nor the result crosses the trellis region in the same cycle as the
48-way read. The index given in cycle c - 2 picks one entry of every
slot in cycle c - 1, and the slot given in cycle c - 1 picks among those
for term_entry in cycle c. A slot number above C reads as all zeros.

The entry registers of the first stage have one clock gate for each
slot. Only the slot that term_slot names is loaded, and only in a cycle
in which term_index is not 0 or was 15 in the cycle before. The port
therefore relies on the index sequence of the terminal-cost unit: 0
between scans, then 1 to 15 in consecutive cycles and 0 again, which
reads entries 0 to 15. term_entry is defined only for the 16 entries of
a scan.

4.4 ACS units
-------------

tq_acs serves the destination state given by its STATE parameter, and
takes its sources and branch classes from the connection pattern of
section 3.5 of the specification. A unit has one to four branches: one
for state 0, two for states 1 to 3 and 12 to 15, three for states 4 to 7
and four for states 8 to 11, which makes 47 sums in the 16 units.

The first cycle adds each source metric to its class cost. A sum that
reaches 2^24 - 1 keeps its low 24 bits and is flagged, and the flag
stands for the metric 2^24 - 1 in the compare and in the select. A class
with valid 0 is flagged too and has rank 3, so it always loses to the
zero branch, which is always valid. The sums, the flags, the ranks, the
source counts and the empty flag are then registered in the ACS stage
register. The flags, the ranks, the counts of the unit's own state and
the empty flag are clocked by one stage gate, which step_valid opens. In
states 1 to 15 every branch has a gate of its own for its sum and, on a
lower-phase or open-state branch, for its source counts. It is opened
by step_valid, for a level branch only when the class is valid, and for
the zero and self branches only when the unit's own metric was not
saturated at the previous step of the context. A sum that is not loaded
belongs to a flagged branch and is never read, because the compare and
the select use only the flag and the rank of a flagged branch, and a
flagged level branch always loses to the zero branch. State 0 has only
its zero branch, which stays on the stage gate.

The saturation of the own metric is known from the previous step of the
context. Each unit of states 1 to 15 registers the flag of its winner in
saturated_q, C - 1 flip-flops with reset on the free clock, so that the
flag lines up with the next step of the same context. At the first step
of a block the start values are 2^24 - 1 in every state but (0, 0), so a
flag left from the previous block can at most open a gate that was not
needed. The second cycle
compares every pair of branches at once on the key (metric, rank), keeps
the lower code when two keys are equal, and selects the winner with its
updated counts. A flagged winner is written with the metric 2^24 - 1. The
counts follow section 3.6 of the specification and are 5 and 4 bits
wide. A path that starts from a saturated state can wrap its zero count
after 16 zeros, but its terminal cost is 2^24 - 1, so state 0 wins
against it at block end and the wrap is never seen in a result.

The adder and the comparators are written as prefix trees in tq_pkg
(prefix_sum and key_below), with a depth of five merge levels. Synthesis
builds an operator with the smallest structure that meets the clock by
its own estimate of the wires, and a carry chain built that way missed
the clock after placement. Flagging the sum instead of clamping it keeps
the saturation out of the first cycle, and the one flag of the winner
travels with the select.

At C = 2 the selected entry and code are the unit's outputs. At C = 3 and
4 they are registered C - 2 more times, each stage behind its own clock
gate, because registers after the select are the narrowest place to
lengthen the loop (35 bits, 24 for state 0).

The loop has two kinds of single-cycle path, given below.

==========================  ============================================================
Path                        Logic
==========================  ============================================================
State file to stage         Registered slot select and start values, 24-bit prefix add,
                            flag of 2^24 - 1
Stage to state file         Six 26-bit tree compares with the flags, one-hot select of 33
                            bits and the flag, count update
==========================  ============================================================

At C = 3 and 4 the second path ends in the first delay register, and the
write comes straight from the last one.

4.5 Terminal-cost unit
----------------------

tq_terminal_cost reads the 16 entries of a finished block from the state
file, one a cycle, and keeps the state of least terminal cost as defined
in section 3.7 of the specification. The term_* inputs are sampled in the
cycle of term_start alone. The steps of entry k of a scan that starts in
cycle T are given below.

=========  ===================================================================
Cycle      Step
=========  ===================================================================
T + k - 1  state_index gives k to the state file (0 between scans)
T + k      State file reads entry k of every slot, state_slot gives the slot
           (term_slot in cycle T)
T + k + 1  Entry from the state file, table request at address 4N + t,
           total_zeros length (a table in logic) and run_before estimate
           from N and Z
T + k + 2  Metric plus 16 lambda times those lengths
T + k + 3  coeff_token length selected by the nC class from table_rdata,
           times lambda
T + k + 4  Saturated terminal cost, compare and keep
=========  ===================================================================

A product with lambda adds the multiples 0, 1, 2 or 3 lambda that the
radix-4 digits of the length pick, and 3 lambda is registered with
lambda at term_start.

Each stage of the scan is clocked only in the cycles that carry a state.
The entry and length registers are clocked from T to T + 16, the
partial sums from T + 2 to T + 17, the totals from T + 3 to T + 18 and
the kept best state from T + 4 to T + 19. The block fields (slot, kind,
lambda, tag and the neighbour inputs) have a gate opened by term_start,
the nC and its class one opened in T + 2, and the result registers one
opened in T + 19 by the last state. res_valid stays on the free clock.

A cost replaces the kept one only if it is smaller, so a tie keeps the
lower state index. res_valid is asserted for one cycle in T + 20
(TERMINAL_LATENCY = 20), with the result fields below, which are held
until the next result.

=================  =====  =====================================================
Output             Width  Meaning
=================  =====  =====================================================
res_state          4      Best state
res_total_coeff    5      Its nonzero count, the block's TotalCoeff
res_trailing_ones  2      Its trailing ones, res_state[1:0]
res_total_zeros    4      Its zero count
res_nc             5      nC of the block
res_cost           24     Its terminal cost
res_tag            4      term_tag of the scan
=================  =====  =====================================================

The nC of section 3.9 of the specification is formed in cycle T + 2 and
its class is used from T + 3. A neighbour flagged by term_na_prev or
term_nb_prev takes res_total_coeff, which holds the previous scan's
result from cycle T + 2 when that scan started in T - 18. Scans must
therefore start 18 or more cycles apart, and an assertion reports a
start that comes earlier. The slot must stay unchanged from T to
T + 15.

The table port follows the table SRAM wrapper, which returns the data of
a request made in cycle c in cycle c + 2. table_men, table_ren,
table_wen and table_din come from registers, and so does table_addr for
a host request. For a scan, table_addr is formed in the cycle of the
request from the state file's terminal read registers. A host request
is taken when host_req is 1, no scan is running and host_ack is 0, so
host_req must be 0 in the cycle after host_ack. A write is done and
acknowledged 2 cycles after it is taken, and a read 4 cycles after it is
taken, with its word in host_rdata. A host request made during a scan
waits until the scan's pipeline is empty. The host registers (address,
write data, wait count, read data and host_ack) are clocked from the
cycle in which a request is taken to the cycle of its host_ack.

4.6 Sizes
---------

The flip-flop counts follow from the widths above. The state file has
(C + 1)(16 x 33 - 9) + 15(C - 1) flip-flops in its slots and write
timing, 16(C + 1) + 15 for the step read selects and 50 + 34C for the
terminal read port. The 16 ACS units have 1,540 together at C = 2,
including the 15 saturation flags, and 580 more for each further
context. The branch-cost unit has 695 and the terminal-cost unit 350 at
any C.

The table below gives the figures of a synthesis of each unit alone at
the slow corner, with its clock gates and before scan insertion, from
``make unit-sizes`` at commit db48a71, whose RTL is that of commit
fb1f776. The earlier unit runs left no script in the repository, so each
unit is synthesized with the block's synthesis settings, under
``constraints/wigton_tq_units.sdc``. That file gives clk its period of
6.734 ns with 0.2 ns of setup uncertainty and 5% derates, as the block
has, and gives every port path the whole period from a register clock.
The ACS unit is synthesized once for each STATE, and its rows are the
sums of the 16 runs. The flip-flop counts of synthesis equal those of
the formulas above. Every unit met the clock by the synthesis estimate
of the layout, the ACS units and the branch-cost unit by 0.001 to
0.010 ns, the terminal-cost unit by 0.020 ns and the state file by 1.30
to 3.25 ns. In the block a state-file read and an ACS add share one
cycle, so these runs do not time that path, which the placed design
does.

=========================================  ========  ========  ========
Unit                                       C = 2     C = 3     C = 4
=========================================  ========  ========  ========
State file, flip-flops                     1,753     2,337     2,921
State file, cells                          5,119     6,295     7,919
State file and 16 ACS units, flip-flops    3,293     4,457     5,621
State file and 16 ACS units, cells         18,719    20,469    22,672
Branch-cost unit, cells                    6,728     6,728     6,728
Terminal-cost unit, cells                  1,570     1,570     1,570
=========================================  ========  ========  ========
