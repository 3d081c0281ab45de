=================================================
Run 16: LAMBDA_C as a metal-only change, trials
=================================================

The RTL of release 1.2.1 (commits 187d9f5 and 89e1156) adds LAMBDA_C
and sets REVISION to 1. Its bench, coverage and mutant checks ran on
that RTL with the bench of commit e776a9d, and the metal-only patch
eco/lambda_c.tcl was tried on the routed release 1.2 database that run
14 had built from a clean clone of commit 4009430, whose final DEF has
the release MD5 (59b57fda...). Every trial of the patch took 20 to 30 s
at four threads. The sign-off checks below ran on the last trial, with
a configuration that differed from signoff/wigton_tq_metal.toml of the
release only in its paths.

Function
========

The bench passed all eleven runs in 7.3 s of simulation. Coverage was
99.7% of lines and 99.2% of branches, and 27 of 30 mutants (2 proved
equivalent) and 18 of 20 in control logic were caught. The survivors
are the changes of run 13's survivors 19, 23, 27, 92 and 96. Mutant 9,
the output formatter's lane gate with its test enable inverted, is
caught by the scan-gate bench (Wigton-TQ verification, section 7), which
the release bars do not count. The main bench alone catches 26 of 30.

Patch trials
============

The first patch placed the multiplexer of the fast dispatch's chroma
flag beside entry 7, and its output crossed 640 um to the dispatch
logic:

::

     2    0.083    0.527    0.507    2.807 ^ _045803_/Y (sg13g2_inv_1)
     3    0.057    0.391    0.467    3.728 ^ remap22120/Y (sg13g2_inv_1)
     1    0.145    0.915    0.923    4.651 ^ spare_008_mux2_1_0/X (sg13g2_mux2_1)
     1    0.012    0.111    0.489    5.140 ^ spare_005_mux2_1_1/X (sg13g2_mux2_1)
                                     0.381   slack (MET)

Decoding the select again beside the dispatch logic moved the long wire
to the XOR of the kind bits, whose output then read 2.4 ns of slew, and
the slack fell to +0.226 ns. The multiplexer went back beside entry 7, in
the next cluster, with that cluster's buf_4 driving the wire across. The
worst path of the design was then a branch-cost path of release 1.2.

==========================================  ================  ================
Trial                                       Setup, slow (ns)  Worst new path
==========================================  ================  ================
Fast multiplexer beside entry 7, no buffer  +0.381            slot_lambda D
Select decoded beside the dispatch logic    +0.226            slot_lambda D
Multiplexer beside entry 7, buf_4 across    +0.395            +0.78 or more
Release 1.2 database, the same analysis     +0.395            none
==========================================  ================  ================

These are the flow's own figures, from its extraction at both corners.

Sign-off checks
===============

On the last trial, equiv passed in 197 s, rtl in 683 s (214 of 30,550
compare points on random cycles), frozen, structure, placement, grid,
antenna, routing, macros, the timing checks, bench, gatesim, power and
ir passed. Sign-off read setup +0.496 ns and hold +0.039 ns, as on
release 1.2, and 58.20 mW of power against 58.16 mW.

The crossing check failed in shift mode:

::

    fail qualified/u_ahb_slave.request_tag: in mode shift, spare_029_sdfrbpq_1_0 takes
    u_ahb_slave.request_index with no select, enable or clock gate that follows from a
    listed synchroniser out of hclk ...

The new LAMBDA_C bits load through their scan multiplexer, so in shift
mode, where the synchronizers are scan chains, they still took the
fabric's write word. scan_en now joins the inverted register code, so
their load enable is 0 in shift mode, and the chroma flag holds through
its own scan multiplexer. Release 1.2's crossing check had not searched
shift mode, because that mode only shifted chains. With the new
registers it does, and it then found the bus gate's enable, which
compares the response tag, taken in shift mode. That gate is held open
by scan_en there, as the scan-gate bench shows for every gate, so a
shift-mode entry of scheme other names it with that reason. The check
then passed.

LVS failed first with 1,018 shapes of the database missing from the
GDS and 8 opens. The GDS had been streamed before the last patch was
routed. Streamed again, LVS passed, with 0 opens and 0 shorts.

The frozen check passed, but its figures read one added cell although
the two DEFs and netlists hold the same 169,104 instances. The cell was
the cluster's tie-high spare that the patch had used for the chroma
flag's reset: in the release 1.2 netlist it had no pin on any net, and
the check counted it as absent there. The reset pin now takes a
tie-high net of entry 7's flip-flops, as synthesis ties every flip-flop
without a reset, and the frozen check read 0 cells added, removed,
resized and moved, with 168 nets rerouted. The patch then used 58
spares.

Not run here: drc, coverage and mutants on the layout's configuration,
faults, goals and record. They are judged by the release runs (runs 17 and 18).
