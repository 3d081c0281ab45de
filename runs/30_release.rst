==========================================
Run 30: release 1.5, both outlines
==========================================

Commit 273172b was cloned afresh with the locked limits beside it, and
``make release THREADS=4`` ran from an empty build folder: the shared
synthesis and release 1.2 layout (4 minutes, final DEF MD5 59b57fda...
as required), then the 3:2 and the wide outline side by side, each
through its flow, GDS, views, the sign-off command under the release
bars at its grades, the own checks, open items and hand-off package.
The summary, ``build/release_1.5.txt``, reads in part:

::

    release 1.5
    commit  273172bdba5f320a0667f86adb18bc14bd99ea18
    changes 0 files
    threads 4
    minutes 59
    == 3x2, package build/handoff
    open    1 listed in signoff/pending for the 3x2 outline: targets-utilization
    status  0
    == wide, package build/wide/handoff
    open    none listed in signoff/pending for the wide outline
    status  0
    signoff: OPEN, 3x2 own rows listed in signoff/pending for the 3x2 outline: targets-utilization

All three configurations passed under the release bars, with goals 11
of 11, record 20 of 20 and the faults of each (14, 14 and 15, the last
with compare_lef_wide_moved_pin caught on its moved pin):

::

    SIGNOFF PASS wigton_tq_178: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS wigton_tq: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS wigton_tq_wide: 31 passed; not applicable: frozen, rebuilt, levels

The 3:2 final DEF is layout 3's (MD5 ccc17e45...), and the wide final
DEF equals that of the main build of run 29 (MD5 542e8320...). The
release bars leave the kit's extra DRC rules out at this size; they
passed on the same wide layout in run 29 and on layout 3 in run 27.

Packages
========

The 3:2 package has the 20 files of release 1.4's, 19 and the manifest.
Seventeen equal release 1.4's byte for byte, among them the netlist (a4594f47...), abstract
(41c2ac4b...), both grades' models and the parasitics. The manifest
names release 1.5 and its commit, the targets report gains the line
that names the 3:2 rows it read, and the GDS differs only in the dates
of its structure records, as in run 29.

The wide package holds 16 files, each with ``_wide`` in its name:
GDS (SHA-256 e49890af...), LEF (2bc7deb4...), netlist (845a3a54...),
the slow and fast models and both modes' constraints at 148.5 MHz, the
three parasitics files, the pin file, the state-file port, spare,
targets and abstract comparison reports and ``MANIFEST_wide.txt``,
which names the outline. The abstract comparison passed with 140 south
pins in place and 259 north pins at the new north edge. The hand-off
step's size check passed on both packages. On the wide package with a
3:2 view swapped in it failed:

::

    make OUTLINE=wide check-package PACKAGE=build/wide/handoff PACKAGE_SWAP=tests/cases/package_3x2_lef.swap
    FAIL lef   wigton_tq_wide.lef SIZE 2083.68 BY 1388.94, where the wide outline is 2420.16 BY 1210.02
    make OUTLINE=wide check-package PACKAGE=build/wide/handoff PACKAGE_SWAP=tests/cases/package_3x2_lib.swap
    FAIL lib   wigton_tq_wide_148_slow.lib area 2685263.76 um2, 94.01% of the wide core of 2856238 um2

CI
==

``.ci/run`` with an empty HOME passed from a clean clone of commit
14cc988 in 979 s (16 min 20 s), beside the release run: the 3:2 chain
took 897 s and the wide chain 345 s. Later commits change documents
only.

Not run
=======

``make signoff`` of both outlines together, with the extra DRC rules,
was not run on main this session; each layout's run outside the
release bars stands (run 27 for the 3:2 layout, run 29 for the wide
one). Release 1.3 was not built again.
