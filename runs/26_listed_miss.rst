======================================================
Run 26: the utilization miss listed; dead port buffers
======================================================

Listed miss
===========

Commit b538040 lists the utilization miss of layout 3 (run 24) as the
project's own row ``targets-utilization`` of ``signoff/pending``, under a
key without a colon, and makes the targets check honour it for its
utilization line alone (back-end document, section 12.9). The checks
below ran in the worktree of that commit with ``build/`` holding a copy
of layout 3's build folder (final DEF MD5 ccc17e45...), at four
threads.

``make targets`` passed with the row standing and printed the line open:

::

    OPEN utilization      52.94% of 2815838 um2 (cells 1085071, SRAMs 405676 um2),
                          target at most 52.5%, cells at most 1072639 um2;
                          listed as targets-utilization: 52.94% of the core ...
    PASS pins             401 ports as placed, shapes and layers unchanged
    PASS insertion clk    mean slow 1.680 ns, fast 0.743 ns, limit 1.871 ns
    PASS port skew clk    0.128 ns over 1105 port registers, limit 0.300 ns
    targets: every target met but targets-utilization, listed in signoff/pending

(lines shortened here). Each bad input failed it with the row standing:

* ``TARGETS_EDIT=tests/cases/targets_slow_trunk.tcl``: FAIL insertion
  clk, mean slow 2.359 ns against 1.871 ns; utilization OPEN.
* ``TARGETS_DB_EDIT=tests/cases/targets_fewer_cells.tcl``: FAIL
  utilization at 52.18% (cells 1,063,618 um2), the row being stale now
  that the target is met.
* ``TARGETS_DEF=tests/cases/targets_bad_layout.def``: FAIL pins, 401 of
  401 ports differ; utilization OPEN.

The slow-trunk case read 2.404 ns on the release 1.3 layout (run 23)
and 2.359 ns on layout 3, whose tree is shorter.

``make open-items`` passed with ``signoff/pending`` (one row, shown open
in ``targets.rpt``) and failed with
``OPEN_PENDING=tests/cases/pending_unhonoured_row``: ``lef-antennas is
listed ... but no check shows it open``.

``signoff run signoff/wigton_tq.toml --only faults`` on the same build
caught 14 of 14 faults in 37 s, ``targets_bad_layout`` among them: the
targets check now passes on the clean copy, so the fault plants and is
caught on its pins line (run 24 caught 13 of 14). The run was partial
(``SIGNOFF PARTIAL``); the whole sign-off is run 27.

Eight port buffers that drive nothing
=====================================

The area table of back-end section 12.2 counts eight port buffers that
drive nothing. In layout 3's final DEF they are ``port_buffer357`` to
``port_buffer371`` (odd numbers), each an ``sg13g2_buf_2`` whose input
net comes from an ``sg13g2_tielo`` of its own (``port_buffer357_14148``
and so on) and whose output is on no net: 130.6 um2 with the ties.

Cause: the RTL ties ``scan_out[7:0]`` low until the chains are stitched.
Placement (``flow/place.tcl``) buffers every output port, so each
``scan_out`` port is driven by a port buffer fed by the RTL's tie cell.
The stitch stage (``flow/stitch.tcl``) then gives each ``scan_out`` port
the chain's output buffer: it disconnects the port's driver and removes
it only when no other pin of it is connected. That step was written for
the tie cell, which had no other pin; the port buffer's input is still
on the tie net, so the buffer and its tie both stay, the buffer's output
open.

Removal at the cause was tried in a worktree of commit b7a197a, which
lays out as layout 3: the stitch stage removed the driver and then, one
after the other, each cell that had fed only it. The flow ran from the
stitch stage on, with the stages before it taken from layout 3's build.
``scripts/def_compare.py`` (``make def-compare``) then compared the
final DEF with layout 3's, allowing differences in the eight buffers,
their ties and their nets:

::

    compare: COMPONENTS   52800 only in layout 3, 52306 only in the new layout,
                          26117 changed, 131207 of them outside the cells allowed
    compare: NETS         7384 only in layout 3, 8078 only in the new layout,
                          47502 changed, 62964 of them outside the cells allowed
    compare: FAIL ... differs ... outside the cells allowed

(paths shortened). The freed sites changed the tree stage's
legalization, and with it the tree, routing and repair: the new layout
has 1,090,286 um2 of cells (``make area-breakdown``), 5,215 um2 more than
layout 3, within the spread of back-end section 12.4. So the fix is not
taken and the eight buffers stay, listed with their area in back-end
section 12.9. The same comparison of layout 3 with its THREADS=8
rebuild (run 24) passed: the files are equal.
