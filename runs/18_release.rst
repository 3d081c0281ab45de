=======================================
Run 18: release 1.2.1, signed off
=======================================

``make release`` ran at four threads from a clean clone of commit
043dad3, with the locked limits beside it, in 57 minutes. The
base was built again from commit 4009430 by its own Makefile, and its
final DEF had release 1.2's MD5 sum. The metal-only patch then ran on
it, and its final DEF had the MD5 sum 8826d7e3... of runs 16 and 17:

::

    base: took 5 minutes
    base: PASS build/base/source/build/backend/final.def has MD5 59b57fdab88ea15fd249481840ce9424 of release 1.2
    eco: 150 nets touched, wires taken off 91, 0 empty nets removed
    eco: 0 router markers, 0 antenna violations
    eco: 58 spares used, listed in build/metal/lambda_c/spares_used.rpt
    metal: layout took 19 s

The sign-off command under the release bars passed:

::

    PASS  frozen       8 of 8 items passed, 408 s
    PASS  crossings    9 of 9 items passed, 593 s
    PASS  slack        42 of 42 items passed, 1030 s
    PASS  lvs          12 of 12 items passed, 1512 s
    PASS  equiv        6 of 6 items passed, 2214 s
    PASS  rtl          7 of 7 items passed, 2437 s
    PASS  drc          3 of 3 items passed, 2476 s
    PASS  mutants      2 of 2 items passed, 2691 s
    PASS  faults       12 of 12 items passed, 144 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wigton_tq_metal: 32 passed; not applicable: rebuilt, levels

The own checks passed on the same layout, and the hand-off package was
written:

::

    ports: every state-file port has positive setup and hold slack at both corners
    PASS port skew clk    0.116 ns over 1109 port registers, limit 0.300 ns
    spares: 58 used, 1291 left
    spares: below their share after the change: u_ahb_slave.* sdfrbpq_1 4 of 12
    spares: REVISION is 1 (ID bits 15:8 read 0x01): bit 0 from the tie-high g_low.u_other, ...
    PASS clock gate slew  83.8 ps at g_acs[8].u_acs.g_code[1].g_present.g_gated_branch.u_branch_gate.u_cell, ...
    lef: PASS the abstracts are equal, comments aside
    handoff: 19 files from commit 043dad3, no uncommitted changes

The release bars leave out the kit's extra DRC rules for a design of
this size. The drc check ran with them in a run of its own on the
layout of run 17, whose final DEF and GDS are those of run 18 byte for
byte (the GDS files differ only in their header, and ``scripts/metal_diff.py`` between the two found no net and no mask that differs): PASS, 862 rules, 0 violations, in 68 minutes.

The figures that the sign-off command measured are those of run 17,
and the record check held them to runs/signoff.csv (setup +0.496 ns,
hold +0.039 ns, 58.20 mW, clock pin slew 143.8 ps). Coverage by the
main bench was 99.7% of lines and 99.0% of branches, and the mutants
26 of 30 and 18 of 20, with survivors 9, 20, 24, 28, 92 and 96. The
cost of the change and the state-file ports were those of run 17. The RTL check left 214 of 30,550 compare points to
20,000 random cycles. The scan-gate bench counts for coverage and mutants only outside the
release bars, where it catches mutant 9 (run 16).
