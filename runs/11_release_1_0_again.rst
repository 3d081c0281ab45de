=========================================
Run 11: release 1.0 built again
=========================================

To show that release 1.0 stays buildable beside release 1.1, commit
c5014f2 was cloned afresh into an empty folder, with the locked limits
beside it and an empty build folder, and built by ``make release`` at
four threads, while run 10 and CI ran on the same machine. Its summary,
``build/release.txt``, reads:

::

    commit  c5014f2a6a2ffad2793d3cbc63dcc22a476de11e
    changes 0 files
    start   2026-12-21 20:15:17 UTC
    minutes 54
    status  0

The sign-off command's last lines were:

::

    PASS  mutants      2 of 2 items passed, 2768 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       7 of 7 items passed, 35 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wigton_tq: 31 passed; not applicable: frozen, rebuilt, levels

The figures were those of run 08: 83.17 mW, setup +0.536 ns, hold
+0.067 ns and 59,823 placed cells, and the own checks and the hand-off
package followed. Its configuration has no power goal, so the goals
check judged six goals. The RTL check of this run left 202 of 30,454
compare points to 20,000 random cycles.
