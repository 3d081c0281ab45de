=====================================
Run 01: trial synthesis of CONTEXTS
=====================================

The complete RTL was synthesized at the slow corner at each accepted value
of CONTEXTS, with registers kept, to choose the value that brings the
design nearest 30,000 placed cells. The RTL was that of commit 2eeb232
with the input buffer fixes that followed it, and the synthesis script of
tools/ with the parameter set on the command line.

The counts are listed below. Cells include the six SRAMs.

=========  =======  ===========  ===============  ==================
CONTEXTS   Cells    Flip-flops   Area (um2)       Estimated WNS (ns)
=========  =======  ===========  ===============  ==================
2          47,491   9,176        1,217,720        n/a
3          50,611   10,408       1,297,453        -1.17
4          53,192   11,648       1,372,145        -1.35
=========  =======  ===========  ===============  ==================

Every setting is above the planned 30,000 cells, so CONTEXTS is 2, the
nearest. The flip-flop count is about twice the plan's estimate of 4,200
to 5,700. The largest shares at C = 2 are the traceback (1,885, of which
its own branch-cost copy is about 600 and the survivor bank map 256), the
state file (1,569), the ACS stage registers (1,478) and the input buffer
(1,297). The sizing ceiling of the limits is 60,000 cells, so the design
stays within it.

Not run: placement at C = 3 and 4.
