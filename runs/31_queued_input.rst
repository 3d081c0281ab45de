===============================================================
Run 31: dispatch on queued input, entry 6, start reads; layouts
===============================================================

Faults
======

Three faults of the schedule were found by simulation of the top level
at two to four contexts. None changed a result, but each missed a rule
of the specification. The locked bench now ends its context run with a
picture of 288 blocks offered without pace, and on the RTL of commit
94015c0 it failed there (``signoff run --only lock,design,bench``):

::

    fail run/test=context: BENCH FAIL 19.000 cycles per block with the
         input queued, above 18

The new bench of the project, ``tests/contexts_tb.sv`` (``make
contexts``, verification document, section 8.2), gave on the same RTL,
at seed 1:

==============================  ===============  ===============  ===============
Phase                           C = 2            C = 3            C = 4
==============================  ===============  ===============  ===============
Queued, cycles a block          19.000, FAIL     19.000, FAIL     20.005, FAIL
Paced beats, cycles a block     18.000           18.000           18.980, FAIL
Latency, largest (limit)        73 (76)          93 (92), FAIL    107 (108)
==============================  ===============  ===============  ===============

* Queued input. A block not dispatched at its last beat had its word 7
  read from the bank only from 14 cycles after the last dispatch, and
  was dispatched when the word returned, 19 cycles or more after the
  last one. At C = 4 the read also waited behind branch-cost reads of
  other contexts, and the headers came 18, 19, 21 and 22 cycles apart
  (14, 78, 79 and 14 times).
* coef_ready at C = 4. Entry 6 stayed held for a fast-dispatched block
  until the cycle after its step 2, up to eight cycles after the
  dispatch, so a beat 6 offered seven cycles after the last beat of the
  block before was refused for two cycles (58 cycles held off).
* Latency at C = 3. A job's first three words became urgent only three
  cycles before it was due. Where a branch-cost read took one of those
  cycles the job started one or two cycles late, and the delay carried
  into the next job: of pattern b's 31 blocks with levels, 19 took 92
  cycles and 8 took 93.

Mend
====

Commit afa50c9 loads word 7 into the context ahead of the dispatch,
from the port or entry 7 from 17 - 2C cycles after the last dispatch,
or by a bank read from 13 - 2C cycles, and dispatches the block exactly
18 cycles after the last one. Entry 6 takes a new beat in the cycle of
step 2, and a job's first three reads are urgent from six cycles before
it is due (stream units document, sections 5.2, 5.4, 5.8). The locked
bench passed at 148.5 MHz with ``bench_backlog_cycles_per_block=18``
and latency 73. The project's bench, after the mend (commit db7f556 of
its branch, then main):

==============================  ===============  ===============  ===============
Phase                           C = 2            C = 3            C = 4
==============================  ===============  ===============  ===============
Queued, cycles a block          18.000           18.000           18.000
Paced beats, cycles a block     18.000, 0 held   18.000, 0 held   18.000, 0 held
Latency, largest (limit)        73 (76)          90 (92)          107 (108)
==============================  ===============  ===============  ===============

The largest latencies equal 17C + 39 of the stream units document,
section 5.10. The bench's bad input, ``contexts_late_start_reads.sed``,
puts the urgency back at three cycles, and C = 3 then fails with 93
cycles. The random-start bench passed at seeds 1 to 5; its case
``random_start_scans_17_apart.sed`` now makes the loaded dispatch come
a cycle early, since full-rate input no longer dispatches at the port,
and fails 57 to 61 times a seed.

Layouts
=======

Each layout ran from synthesis to the ECO at four threads on the
mended netlist (45,846 cells against 46,532; area 1,224,727 against
1,229,555 um2). Utilization is the targets check's; the 3:2 layout is
timed at 5.612 ns, the wide one at 6.734 ns, both at the ECO's
extraction.

=================================  ===========  =========  =========  ==========
Layout                             Utilization  Setup      Hold fast  Mean clk
                                                (ns)       (ns)       slow (ns)
=================================  ===========  =========  =========  ==========
Layout 3 again, commit 94015c0     52.94%       (run 27)   (run 27)   1.680
3:2, mended RTL                    53.01%       +0.071     +0.043     1.666
3:2, ties shared at stitch         53.30%       +0.102     +0.042     1.804
3:2, same, nets kept from repair   53.28%       +0.072     +0.041     1.806
3:2, recovery round after ECO      53.12%       +0.093     +0.041     not read
3:2, ties shared in the ECO        52.85%       +0.070     +0.042     1.648
Wide, mended RTL                   51.70%       +0.353     +0.044     1.841
Wide, ties shared in the ECO       51.59%       +0.353     +0.073     1.840
=================================  ===========  =========  =========  ==========

Layout 3, rebuilt from commit 94015c0 in a clone, gave its final DEF
again (MD5 ccc17e45...). On the mended netlist the ECO's first round
read the routed setup at -0.112 ns and the layout ended with 3,636 um2
more hold cells than layout 3 (``make area-breakdown``). Sharing the
SRAM ties at the stitch stage changed the legalization, and the ECO's
extraction then read -0.188 ns and added some 10,000 um2 of buffers.
The recovery round after the ECO's closure gave back 4,434 um2 but left
its ECO open on a slew miss at a buffer that two more rounds did not mend, and without
shared ties it changed nothing; it was not kept. Sharing the ties in
the ECO on the routed layout (back-end document, section 12.11) kept
the tree and repairs, removed 487 ties (3,534 um2) and is kept. The 3:2
layout stays listed, at 52.85% (cells 1,082,562 um2) against 52.5%.
