==================================
Run 10: release 1.1
==================================

With the figures of run 09 recorded in runs/signoff.csv, commit f539214
was cloned afresh into an empty folder, with the locked limits beside it
and an empty build folder, and built by ``make release`` at four
threads. Its build inputs are those of run 09: the RTL of commit
614f2d5, the flow of commit b5bcd98 and the configuration with the
power goal of commit 028028f. Its summary, ``build/release.txt``, reads:

::

    commit  f539214304abcad8dc08494734e0fd6b8b583920
    changes 0 files
    start   2026-12-21 19:43:34 UTC
    minutes 61
    status  0

The final DEF had the same MD5 sum as run 09's
(84f559992fd8bad6e94ee900e078f8a1), so the layout is that of run 09.
The sign-off command's last lines were:

::

    PASS  ir           2 of 2 items passed, 2993 s
    PASS  mutants      2 of 2 items passed, 3146 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       7 of 7 items passed, 49 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wigton_tq: 31 passed; not applicable: frozen, rebuilt, levels

The own checks then passed on the same layout:

::

    scan: 8 chains of 1372, 1372, 1372, 1371, 1372, 1372, 1372, 79 flops
    rtl: reset: coef_ready, lvl_valid, ahb_hreadyout, ahb_hresp and every SRAM's enables known through reset and 64 idle cycles
    netlist: reset: coef_ready, lvl_valid, ahb_hreadyout, ahb_hresp and every SRAM's enables known through reset and 64 idle cycles
    ports: every state-file port has positive setup and hold slack at both corners
    targets: every target met
    PASS lef check: build/backend/views/wigton_tq.lef
    handoff: 12 files from commit f539214, no uncommitted changes

The goals include the power goal of 70 mW, met with 58.59 mW, and the
record check found every figure within 2% of run 09's. Release 1.1 is
signed off. The run took 61 minutes, with another release run and CI
beside it on the same machine.

CI (``.ci/run``) passed from a clean clone of the same commit in 16
minutes at four threads, beside the release run.

Left unchecked, as in run 08: the kit's extra DRC rules, which the
release bars leave out above 10,000 cells, and density. IR drop was
computed at the TopMetal2 crossings of the integration notes and power
without glitches. The RTL check of this run left 217 of 30,511 compare points to
20,000 random cycles.
