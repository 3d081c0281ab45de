==================
Wigton-TQ runs
==================

1 Run table
===========

Each run that decided something is listed below, newest last, with a
record of its own in this folder. Slack figures are for clk at the slow
corner in functional mode with 5% derates, and hold figures are the worst
of both corners once the clock tree exists. Placement figures use ideal
clocks and estimated wires.

====  =========================  ==========  ========  =========  =========  =========  =====  =================
Run   Stage reached              Commit      WNS (ns)  TNS (ns)   Hold (ns)  Overflow   DRC    Area (um2)
====  =========================  ==========  ========  =========  =========  =========  =====  =================
01    Synthesis, C = 2, 3, 4     2eeb232     -1.17     n/a        n/a        n/a        n/a    1,217,720 (C = 2)
02    Global placement           2eeb232     -1.10     -71.06     -0.66      n/a        n/a    core 2,906,108
03    Routed, ECO                dab4f92     +0.454    0.00       +0.027     135        0      core 2,977,370
04    Routed, ECO                dab4f92     +0.617    0.00       +0.036     not kept   0      core 2,768,483
05    Sign-off                   dab4f92     +0.530    0.00       +0.051     116        0      core 2,795,939
06    Sign-off, passed           715fe27     +0.536    0.00       +0.067     133        0      core 2,825,054
07    Release, record failed     5778cc7     +0.536    0.00       +0.067     133        0      core 2,825,054
08    Release 1.0, passed        c5014f2     +0.536    0.00       +0.067     133        0      core 2,825,054
09    Sign-off, passed           614f2d5     +0.507    0.00       +0.032     153        0      core 2,815,838
10    Release 1.1, passed        f539214     +0.507    0.00       +0.032     153        0      core 2,815,838
11    Release 1.0 again, passed  c5014f2     +0.536    0.00       +0.067     133        0      core 2,825,054
12    Sign-off, failed           9b943b8     +0.552    0.00       +0.034     45         0      core 2,815,838
13    Sign-off, drc apart        e9cddca     +0.497    0.00       +0.039     122        0      core 2,815,838
14    Release 1.2, passed        4009430     +0.497    0.00       +0.039     122        0      core 2,815,838
15    ECO, slack and clocks      a6cadf2     +0.528    0.00       +0.039     122        0      core 2,815,838
16    Metal ECO, sign-off        ab00140     +0.496    0.00       +0.039     n/a        0      core 2,815,838
17    Release 1.2.1, record      ab00140     +0.496    0.00       +0.039     n/a        0      core 2,815,838
      failed
18    Release 1.2.1, passed      043dad3     +0.496    0.00       +0.039     n/a        0      core 2,815,838
19    Plan at 5.612 ns on the    0b6f410     +0.258    0.00       +0.032     184        0      core 2,815,838
      release 1.2 placement
20    Routed, ECO, own checks    81a18d4     +0.056    0.00       +0.032     86         0      core 2,815,838
21    Sign-off at both grades    81a18d4     +0.052    0.00       +0.029     86         0      core 2,815,838
22    Release 1.3, passed        efe6003     +0.052    0.00       +0.029     86         0      core 2,815,838
23    Area trials, routed, ECO   c1fa270     record    0.00       record     not kept   0      core 2,815,838
24    Layouts of the 1.4 flow,   7fec02e     +0.152    0.00       +0.037     not kept   0      core 2,815,838
      sign-off
25    Build path guard           4d32f62     n/a       n/a        n/a        n/a        n/a    n/a
26    Listed miss, own checks    b538040     +0.152    0.00       +0.037     not kept   0      core 2,815,838
27    Release 1.4, passed        4bbf596     +0.152    0.00       +0.037     not kept   0      core 2,815,838
28    Wide layout, ECO           c906934     +0.488    0.00       record     0          0      core 2,848,608
29    Wide sign-off, passed      97a2522     +0.492    0.00       +0.056     0          0      core 2,848,608
30    Release 1.5, passed        273172b     +0.152,   0.00       +0.037,    not kept   0      both cores
                                             +0.492               +0.056
31    Layouts of the mended RTL  e0926cd     +0.070    0.00       +0.042     not kept   0      core 2,815,838
32    Sign-off of both outlines  e0926cd     +0.072,   0.00       +0.049,    not kept   0      both cores
                                             +0.454               +0.074
33    Release 1.6, passed        5024a98     +0.077,   0.00       +0.049,    not kept   0      both cores
                                             +0.454               +0.074
34    Layouts of the word 7      bfca327     record    0.00       record     not kept   0      both cores
      mend, tree root
35    Sign-off, 3:2 extraction   d3d4a8d     +0.146,   0.00       +0.073,    not kept   0      both cores
      failed on one net                      +0.414               +0.040
36    Release, mutants failed    a4807fd     +0.146,   0.00       +0.073,    not kept   0      both cores
                                             +0.414               +0.040
37    Release 1.7, passed        e44420d     +0.146,   0.00       +0.073,    not kept   0      both cores
                                             +0.414               +0.040
====  =========================  ==========  ========  =========  =========  =========  =====  =================

Area is the synthesized cell and SRAM area for synthesis runs, and the
core area for layout runs. Overflow is in tracks over the adjusted
capacity after global routing, and DRC counts the router's markers.
Commit dab4f92 is the frozen RTL. Runs 03 to 05 differ in the flow's
settings, as each record says, and run 06 names the commit of the flow
and configuration that it signed off. Runs 07 and 08 are runs of
``make release`` from a clean clone, which rebuilt the layout of run 06
with the same figures. Run 08 signed off release 1.0. Run 09 is the
layout of the release 1.1 RTL of commit 614f2d5 with the flow of commit
b5bcd98, and run 10, a run of ``make release`` from a clean clone,
rebuilt it with the same figures and signed off release 1.1. Run 11
built release 1.0 again from a clean clone of its commit. Run 12 is
the first layout with the spare cells of release 1.2, run 13 the
signed-off layout of release 1.2 with the reworked clock tree, and run
14 the run of ``make release`` that rebuilt it from a clean clone of
commit 4009430. Run 15 took the release 1.2 routing of run 14 through
the reworked ECO of commit a6cadf2, with sign-off's slack and clocks
checks alone, and tried the ECO on the release 1.1 netlist. Runs 16 to
18 are the metal-only change of release 1.2.1 on the release 1.2
layout, which has no global route of its own, so no overflow is given:
run 16 its trials and sign-off checks, and runs 17 and 18 runs of
``make release`` from clean clones, which rebuilt the release 1.2 base
from commit 4009430 with its MD5 sum. Run 18 signed off release 1.2.1.
Runs 19 to 22 are the 178.2 MHz grade of release 1.3, whose slack and
hold figures are at 5.612 ns: run 19 timed release 1.2.1 at that period
and tried the SRAM clock plan on the release 1.2 placement, run 20
built the first layouts of the release 1.3 netlist, run 21 signed its
last layout off at both grades, and run 22 is the run of ``make
release`` that rebuilt it from a clean clone. From run 23 the 3:2
figures are at 5.612 ns and the wide ones at 6.734 ns, and a run of
both gives the 3:2 figure first. "record" marks a run of several
trials, whose figures stand in its record, and "both cores" the 3:2
and wide cores of 2,815,838 and 2,848,608 um2. The sign-off figures
are in signoff.csv, which the sign-off command writes.

2 Records
=========

The records of the runs are the following files.

====  ==============================  ====================================================
Run   Record                          Decided
====  ==============================  ====================================================
01    01_contexts.rst                 CONTEXTS = 2 from the cell counts
02    02_trial_placement.rst          Placed timing of the trial netlist
03    03_first_routed.rst             First routed layout, outline to be sized again
04    04_outline_from_routed.rst      Outline from the routed cell area, port buffers
05    05_frozen_outline.rst           First whole sign-off, three misses and their fixes
06    06_final.rst                    Sign-off passed on the frozen outline
07    07_release_record.rst           Release bars met but for a figure missing from the record
08    08_release.rst                  Release 1.0 signed off under the release bars
09    09_power.rst                    Power breakdown, clock tree and clock gates for 1.1
10    10_release.rst                  Release 1.1 signed off under the release bars
11    11_release_1_0_again.rst        Release 1.0 still builds and passes beside 1.1
12    12_spares.rst                   Spares pass sign-off; port buffer, chain check, record
13    13_release_layout.rst           Tree rework and gate feed; 1.2 layout signed off
14    14_release.rst                  Release 1.2 under the release bars, extra DRC rules
15    15_review.rst                   ECO gate buffer, port register sets, cell counts
16    16_metal_eco.rst                LAMBDA_C on the spares: trials, shift-mode crossings
17    17_release_record.rst           Release 1.2.1 met every bar but two unrecorded figures
18    18_release.rst                  Release 1.2.1 signed off under the release bars
19    19_clock_plan.rst               1.2.1 paths at 5.612 ns by class; SRAM clock plan tried
20    20_first_layouts.rst            Synthesis period, gate slew, port skew, utilization
21    21_signoff.rst                  Both grades signed off on one layout
22    22_release.rst                  Release 1.3 under the release bars
23    23_area_trials.rst              Area trials for release 1.4; new bounds seen to fail
24    24_margin_layouts.rst           Layouts of the 1.4 flow; utilization target missed
25    25_build_path.rst               Sign-off and faults refuse a build path outside
26    26_listed_miss.rst              Utilization miss listed; dead port buffers traced
27    27_release.rst                  Release 1.4 under the release bars, miss listed
28    28_wide_layout.rst              Wide outline laid out; trellis region opened for the tree
29    29_wide_signoff.rst             Wide layout signed off; CI of both chains; 1.4 built again
30    30_release.rst                  Release 1.5 under the release bars, both outlines
31    31_queued_input.rst             Dispatch on queued input mended; layouts, SRAM ties
32    32_signoff.rst                  Both outlines signed off; state-file write port repaired
33    33_release.rst                  Release 1.6 under the release bars, both outlines
34    34_word7_read.rst               Word 7 read of a waiting block mended; tree root moved
35    35_signoff.rst                  Both outlines signed off; one spare tie net on Metal2
36    36_release.rst                  Release 1.7 under the release bars, both outlines
37    37_release.rst                  Release 1.7 made with the bench's waiting blocks
====  ==============================  ====================================================
