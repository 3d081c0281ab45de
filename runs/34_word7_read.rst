==================================================================
Run 34: word 7 read of a waiting block; layouts and the tree root
==================================================================

Fault
=====

A block that was complete before its turn was sometimes dispatched 19
cycles after the one before. It was the newest block until the next
block's beat 7 arrived between gaps 13 - 2C and 16 - 2C (gap 1 is the
cycle after the last dispatch). That was too early for its word 7 to
be loaded from entry 7, and the bank read started only in the cycle
after, once the block was no longer the newest. With a wait for its
parity, and at C = 3 for a read of the other context of its bank, the
word returned at gap 18 and the block left at gap 19. No data was
wrong, lost or doubled.

The contexts bench has two new phases (commit bfca327, verification
document, section 8.2). Run on the RTL of commit 0525be7 at seed 1, both
failed at C = 2 and 3:

::

    contexts: C=2 waiting 228 blocks waited, 8 dispatched late (first at block 832), ... FAIL
    contexts: C=2 bursts 1173 blocks waited, 47 dispatched late (first at block 1135), ... FAIL
    contexts: C=3 waiting 900 blocks waited, 12 dispatched late (first at block 972), ... FAIL
    contexts: C=3 bursts 1176 blocks waited, 2 dispatched late (first at block 2747), ... FAIL

At C = 2 the headers of the four fixed blocks left 0, 18, 37 and 55
cycles after the first. C = 4 passed. The queued, ready and latency
phases passed at every C, as in run 31.

Mend
====

Commit 400f50a starts the bank read in the cycle in which the next
beat 7 replaces entry 7, so a read started by gap 16 - 2C loads the word
by gap 17 at C = 2, 3 and 4 (stream units document, section 5.4). An
assertion checks that a read under way by LOAD_FIRST - 1 returns by gap
17. After the mend:

=====  ===================  ===================  ============  ==========
C      Waiting: waited,     Bursts: waited,      Queued        Latency
       late                 late                 (cycles)      largest
=====  ===================  ===================  ============  ==========
2      228, 0               1,173, 0             18.000        73
3      900, 0               1,176, 0             18.000        90
4      600, 0               1,178, 0             18.000        107
=====  ===================  ===================  ============  ==========

The locked bench (``signoff run --only lock,design,bench``) passed with
``bench_cycles_per_block=18 bench_latency_cycles=73
bench_backlog_cycles_per_block=18``. Two bad inputs were run through
``make contexts CONTEXTS_EDIT=...``: ``contexts_word7_after_entry.sed``,
the read started in the cycle after, failed both phases at C = 2 and 3
with the counts of the table above; ``contexts_word7_grant_late.sed``,
reads granted from LOAD_FIRST + 2, made the new assertion fail at C = 2
and 3 (``word 7 read from the bank too late for the dispatch at gap
18``). Both are sign-off faults.

Layouts
=======

The mended RTL synthesized to 46,499 cells against 45,846 (area
1,227,861 against 1,224,727 um2). The 653 cells are spread over every
unit, 393 of them inverters and 168 buffers (``scripts/unit_cells.py``),
so they come from the mapping as a whole and not from the input
buffer's few new gates. ``make signoff THREADS=4`` then laid out both
outlines and signed them off at commit bfca327 with the mend in the
working tree. The wide outline passed. The 3:2 outline failed:

::

    SIGNOFF FAIL wigton_tq_178 (not signed off): 29 passed; failed: goals, faults; ...
    goals: clock_arrival_clk_func_slow_1p08V_125C_ns 1.9596 (at most 1.871)
    FAIL utilization      52.92% of 2815838 um2 (cells 1084599, SRAMs 405676 um2), ...
         listed as targets-utilization, which does not hold it: above the 52.85% of its reason
    FAIL insertion clk    mean slow 1.958 ns, fast 0.900 ns, limit 1.871 ns

The faults check failed on ``targets_bad_layout``, whose command must
pass without the fault and did not, because the targets check failed.

Cause
=====

The tree stage already read a mean clk arrival of 1.658 ns against
1.483 ns on the release 1.6 layout (rebuilt to the tree stage from
commit 5024a98 in a second checkout), and its tree was two levels deeper (path
depth 10 to 12 against 8 to 11). The tree builder reported the tree as
deep (CTS-0995) and joined its top cells in twos to fours. Counted from
the trunk's end, most clock gates stood at level 5 against level 3 in
release 1.6.

The trunk's last buffer stands on the trellis region's north edge at
(1040, 1251), 407 um north of the tap at (1042, 844), because on the
3:2 outline the region keeps the clock cells out. The new tree's root
buffer stood beside the port at (972, 1372), and its first nets ran
800 to 1,259 um back south to the level below. On the wide outline the
region is opened for the tree stage, its trunk ends at the tap, and its
tree kept depth 8 to 11.

Commit 387f09c opens the region on the 3:2 outline too (back-end
document, section 12.12). From the same placement:

=========================================  ===============  ===============
Figure                                     Region closed    Region opened
=========================================  ===============  ===============
Tree stage latency, clk (ps)               1,541 to 2,170   1,323 to 1,765
Tree path depth                            10 to 12         9 to 11
Clock wire at the tree stage (um)          450,611          341,809
Mean clk arrival after the ECO, slow (ns)  1.958            1.733
Setup after the ECO, 5.612 ns (ns)         not read         +0.071
Hold after the ECO, fast (ns)              not read         +0.069
Utilization (targets check)                52.92%           52.40%
=========================================  ===============  ===============

The 3:2 layout now meets its utilization target of 52.5% (cells
1,069,886 um2), so the targets check failed the listed row
``targets-utilization`` as stale, and commit d3d4a8d takes it out of
``signoff/pending``. The wide layout is the same (final DEF MD5
a9334db5...). The targets check's bad cases that used the row now use
a list of their own, ``tests/cases/pending_utilization_52_55``, and
were run again on this layout: fewer cells (51.66%, row stale), more
cells (52.58%, past the row's 52.55%), many more (53.03%, past 53%), a
slow trunk (2.479 ns) and a row without its figure all fail.

Not checked here: the 3:2 layout with the region opened was not signed
off in this run (run 35 signs it off). The release 1.6 layout was not
rebuilt beyond the tree stage.
