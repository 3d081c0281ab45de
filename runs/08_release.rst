==================================
Run 08: release 1.0, signed off
==================================

With the aspect figure recorded (run 07), commit c5014f2 was cloned
afresh into an empty folder, with the locked limits beside it and an
empty build folder, and built by ``make release`` at four threads. The
target ran synthesis, the flow, the clock trees, routing, the ECO stage,
the GDS and the hand-off views, then the sign-off command with
``--release``, the own checks and the hand-off package. Its summary,
``build/release.txt``, reads:

::

    commit  c5014f2a6a2ffad2793d3cbc63dcc22a476de11e
    changes 0 files
    start   2026-12-21 14:30:40 UTC
    minutes 50
    status  0

The sign-off command passed every check under the release bars, with the
lock, the seven faults of the own checks and the record against
runs/signoff.csv judged. Its last lines were:

::

    PASS  mutants      2 of 2 items passed, 2635 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       7 of 7 items passed, 42 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wigton_tq: 31 passed; not applicable: frozen, rebuilt, levels

The own checks then passed on the same layout:

::

    scan: 8 chains of 1369, 1369, 1369, 1370, 1369, 1369, 1369, 79 flops
    rtl: reset: coef_ready, lvl_valid, ahb_hreadyout, ahb_hresp and every SRAM's enables known through reset and 64 idle cycles
    netlist: reset: coef_ready, lvl_valid, ahb_hreadyout, ahb_hresp and every SRAM's enables known through reset and 64 idle cycles
    ports: every state-file port has positive setup and hold slack at both corners
    targets: every target met
    PASS lef check: build/backend/views/wigton_tq.lef
    handoff: 12 files from commit c5014f2, no uncommitted changes

The layout is that of runs 06 and 07, and the main figures are listed
below.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Setup, slow corner              +0.536 ns, a recovery check of the compute reset
Hold                            +0.067 ns fast, +0.191 ns slow
Die                             2,083.68 x 1,388.94 um, 2,894,106 um2,
                                aspect 1.5002
Utilization                     52.8% (targets check)
Cells                           48,529 synthesized (46,699 buffers and
                                ties aside, at most 90,000), 59,823 placed
IR drop at the crossings        0.35% VDD (4.15 mV), 0.18% VSS (2.16 mV)
Power                           83.2 mW on the workload
Coverage                        99.6% lines, 99.1% branches
Mutants                         86.7%, control 90%
State-file ports                all 33 positive, setup +1.016 ns, hold
                                +0.093 ns at worst
==============================  ==========================================

Every file of the hand-off package had the same SHA-256 as the package
built from the working folder of run 06, but for the GDS, in which only
the date stamps of the library header and of the 486 structure headers
differ (a record-by-record comparison of the two files).

The sign-off run took 44 minutes of the 50, of which the crossing, LVS,
bench and mutant checks took most. As in every release of over 10,000
cells, the kit's extra DRC rules were left out, and density was not
checked.
