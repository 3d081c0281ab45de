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
====  =========================  ==========  ========  =========  =========  =========  =====  =================

Area is the synthesized cell and SRAM area for synthesis runs, and the
core area for layout runs.
