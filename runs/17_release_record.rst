================================================
Run 17: release 1.2.1, two figures not recorded
================================================

``make release`` ran at four threads from a clean clone of commit
ab00140, with the locked limits beside it. The base, the release 1.2
layout, was built again from commit 4009430 in 5 minutes, and its final
DEF had the MD5 sum of release 1.2:

::

    base: took 5 minutes
    base: PASS build/base/source/build/backend/final.def has MD5 59b57fdab88ea15fd249481840ce9424 of release 1.2
    eco: 150 nets touched, wires taken off 91, 0 empty nets removed
    eco: 0 router markers, 0 antenna violations
    eco: 58 spares used, listed in build/metal/lambda_c/spares_used.rpt
    metal: layout took 21 s

The ECO's final DEF had the MD5 sum 8826d7e3... of the development run.
Under the release bars 31 checks passed, among them frozen, equiv, rtl,
timing, power, ir, drc, lvs, coverage, mutants, goals and the 12 faults,
and the record failed:

::

    FAIL  record       17 of 18 items passed, 0 s
            fail listed: 2 figures are not in runs/signoff.csv (--record writes them): die_aspect, latency_over_budget
    SIGNOFF FAIL wigton_tq_metal (not signed off): 31 passed; failed: record; not applicable: rebuilt, levels

The rows of the ECO's configuration had been recorded in run 16 with
``--only`` and without the goals check, which computes those two
figures. The own checks passed after it, and the hand-off package was
not written, as the release stops before it on a failed sign-off.

The figures were recorded in the same clone with
``--record --only placement,bench,power,goals``, which compared the
other figures with run 16's and wrote the two that were missing, and
``make release`` ran again from a clean clone (run 18).
