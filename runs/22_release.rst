=======================================
Run 22: release 1.3 from a clean clone
=======================================

Commit efe6003 was cloned afresh with the locked limits beside it, and
``make release`` ran at four threads. The clone had first been made at
commit 71c5ea8, which built the layout, views and own checks, and was
fast-forwarded to efe6003, which changed only documents and
runs/signoff.csv. Every stage's fingerprint was unchanged, so make
rebuilt nothing. The release summary reads:

::

    release 1.3
    commit  efe60033c4317dab6d3788f5111e811153bd3fc3
    changes 0 files
    grades  5.612 ns 6.734 ns
    threads 4
    minutes 41
    status  0

The final DEF has the MD5 sum of run 21's (b8657141...). The GDS
differs from run 21's only in the date fields of its library and cell
records, so run 21's drc check with the kit's extra rules, 0 violations,
holds for it.

Sign-off
========

Both configurations gave SIGNOFF PASS under the release bars, each with
31 checks passed and frozen, rebuilt and levels not applicable:

::

    SIGNOFF PASS wigton_tq_178: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS wigton_tq: 31 passed; not applicable: frozen, rebuilt, levels

Their figures equal those that run 21 recorded: setup +0.052 ns at
5.612 ns and +0.843 ns at 6.734 ns, hold +0.029 ns, power 71.24 and
60.18 mW, max_delays_ns 5 and 6. The faults check caught 14 of 14 in
both, and the record check passed 20 of 20.

Own checks and hand-off
=======================

The own checks passed on the same layout: scan shift through all eight
chains, the four-state reset of the RTL and netlist, the 33 state-file
ports (worst setup +0.295 ns, hold +0.050 ns at 178.2 MHz), the targets
(52.97% utilization, insertion 1.789 ns, port skew 0.143 ns), the spare
cells, the clock gate slew (111.4 ps) and the 91 delay cells before
SRAM inputs (worst path +3.78 ns). The abstract check passed, and the
comparison with release 1.2's abstract found the outline, pins and
obstructions equal, with new antenna figures on 368 pins. The hand-off
package has 18 files and its manifest.

Not run here: the kit's extra DRC rules (run 21), metal density and
glitch power.
