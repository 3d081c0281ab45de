==================================
Run 14: release 1.2
==================================

With the figures of run 13 recorded in runs/signoff.csv, commit 4009430
was cloned afresh into an empty folder, with the locked limits beside it
and an empty build folder, and built by ``make release`` at four
threads, beside other runs. Its summary, ``build/release.txt``, reads:

::

    commit  4009430a0f9046fcd273ddec941a3fba26e1d3f6
    changes 0 files
    start   2026-12-22 01:28:04 UTC
    minutes 55
    status  0

The final DEF had the same MD5 sum as run 13's
(59b57fdab88ea15fd249481840ce9424), so the layout is that of run 13.
The sign-off command's last lines were:

::

    PASS  rtl          7 of 7 items passed, 2602 s
    PASS  mutants      2 of 2 items passed, 2664 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       10 of 10 items passed, 94 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wigton_tq: 31 passed; not applicable: frozen, rebuilt, levels

The release bars left the kit's extra DRC rules out, as the drc check
noted ("the kit's extra rules were not run: this is a release of over
10,000 cells"), and its 590 rules found nothing. The own checks then
passed on the same layout: scan shift through the eight chains, the
four-state reset of the RTL and the netlist, the 33 state-file ports,
the targets, the spares and the clock gate slew (83.8 ps), followed by
the abstract check and the hand-off package of 13 files from commit
4009430 with no uncommitted changes.

The drc check with the extra rules then ran in a run of its own in the
same clone, from the same commit, on the release layout (``signoff run
signoff/wigton_tq.toml --only drc``, started when the GDS was written):

::

    start 2026-12-22 01:36:56 UTC commit 4009430a0f9046fcd273ddec941a3fba26e1d3f6
    59b57fdab88ea15fd249481840ce9424  build/backend/final.def
    PASS  drc          3 of 3 items passed, 4603 s
            ran 862 KLayout rules; markers in .../rel12_build/signoff/drc_extra/drc
    SIGNOFF PARTIAL wigton_tq (not signed off): 1 passed; not run: lock, design, ...
    end 2026-12-22 02:53:43 UTC status 0

Every marker database of the deck, the extra rules' six included, is
empty (drc_violations 0). No rule of the kit's cells or SRAMs fired, so
nothing is listed as open.

The same check had already run on run 13's build of this layout, from
the working tree, and passed:

::

    PASS  drc          3 of 3 items passed, 5102 s
            ran 862 KLayout rules; markers in .../r12/signoff/drc_extra/drc

CI (``.ci/run``) passed from another clean clone of the same commit in
17 minutes.
