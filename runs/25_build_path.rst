====================================================
Run 25: sign-off faults with an absolute build path
====================================================

The two sign-off runs of run 21 were given the build folder as an absolute
path (``-D build=/var/cache/...``). The faults are planted in a copy of
the project, but their build strings name ``$build``, so with an
absolute path they wrote into the real build folder. The faults check
then failed on the damaged build. The commands of the faults pass
``BUILD=$build`` too, so the own checks would also have written their
results there, and the faults of the RTL would have rebuilt their
simulations in it.

Fix
===

Commit 4d32f62 adds ``scripts/build_path_guard.sh``. It fails with a
message on a build path that is absolute or has a ``..`` component. It
runs at two places:

* ``flow/backend.mk`` calls it when the makefile is read for the goals
  ``signoff`` and ``release``. A check in the recipe would come after
  the prerequisites (views, picture, netlist, abstract), which could
  remake the layout in that folder first.
* Every one of the 14 faults of ``signoff/wigton_tq_common.toml`` runs
  it first in its build and in its command. Sign-off runs each command
  once on a clean copy before the fault is planted, so the guard in the
  command is the one that trips first. The guard in the build keeps
  the fault from being planted even if that clean run were left out.

What the faults plant and what they must print are unchanged, and
``signoff validate`` passed on ``signoff/wigton_tq.toml`` and
``signoff/wigton_tq_178.toml``.

Runs
====

The scratch build is a copy of release 1.3's build, made with
``cp -a /var/cache/wigton_tq/rel13/wigton_tq/build
/var/cache/wigton_tq/absdemo`` (8.2 GB, 30 s). The worktree of commit
4d32f62 links it as ``build/``. Every run below was started from the
worktree's root.

Run (a), make with an absolute and a relative-outside build path::

    make signoff BUILD=/var/cache/wigton_tq/absdemo
    make signoff BUILD=../absdemo
    make release BUILD=/var/cache/wigton_tq/absdemo THREADS=4

Each stopped in 0.3 s with exit status 2, before any prerequisite or
check. The file listing of the scratch build taken after them equals
that of release 1.3's build, so they wrote nothing:

::

    flow/backend.mk:315: *** build folder '/var/cache/wigton_tq/absdemo' is absolute
    or leaves the project, so sign-off's faults would be planted in that folder itself
    and not in their copy. Link the folder as build/ and pass build (BUILD=build,
    -D build=build).  Stop.

``make -n signoff`` with the default ``BUILD=build`` went on to its
prerequisites as before.

Run (b), signoff with the absolute path, 00:32:52 to 00:32:57 UTC, 5.6 s::

    signoff run signoff/wigton_tq.toml -D build=/var/cache/wigton_tq/absdemo \
        --only faults --out /var/cache/wigton_tq/absdemo_out/abs -j 4

It ended with SIGNOFF FAIL (exit 1). The faults check gave ERROR, with
0 of 14 items passed, each with the guard's message:

::

    ERROR faults       0 of 14 items passed, 4 s
        error targets_bad_layout: the command fails without the fault: build folder
        '/var/cache/wigton_tq/absdemo' is absolute or leaves the project, ...

No fault reached its build, so nothing was planted. The build string of
``targets_bad_layout`` was also run alone with ``bash -eo pipefail``
on an absolute path to a small folder of its own. It exited with 1 and
the guard's message, and that folder's final.def kept its MD5 sum. The MD5 sums of
every file that a fault plants into, and of the two that the checks
read beside them, were taken before run (b) and compared after it and
again after the relative runs. The table below lists them.

=============================  ================================  =========  ===============
File in the scratch build      MD5 before run (b)                After (b)  After rel. runs
=============================  ================================  =========  ===============
backend/views/wigton_tq.v      e9867c13859c6d5e718b64f728707983  equal      equal
flow/scan_chains.rpt           6c3f23565ff7dc9d8980b95f230dfcb6  equal      equal
backend/final.def              b8657141ba3c7788c1b59ad5cc29bca0  equal      equal
flow/placed.def                45d6e5d1da44b6dc9d4c73eb6e0158f0  equal      equal
backend/views/wigton_tq.lef    5da962dbeff523c95317320368b42138  equal      equal
backend/10_eco.spef            24d6b9210a367dad82da88c8777eb4b4  equal      equal
backend/10_eco.odb             18d2f543c5f6de954c7872cee432c8c0  equal      equal
backend/release_1_2.lef        f876e9c010283595f87485ef59aa56a4  equal      equal
=============================  ================================  =========  ===============

A listing of all 4,199 files of the scratch build with their sizes and
modification times was also equal before and after run (b).

Relative path, same commit, 00:33:06 to 00:33:56 UTC, 50 s::

    signoff run signoff/wigton_tq.toml -D build=build --only faults \
        --out build/signoff/faults_rel -j 4

The faults check passed 13 of 14 items. ``targets_bad_layout`` failed
because its command already fails on the clean copy. The release 1.3
layout misses the utilization target of release 1.4 that this commit
holds, which the guard does not touch:

::

    FAIL utilization      52.97% of 2815838 um2 (cells 1085931, SRAMs 405676 um2),
    target at most 52.5%, cells at most 1072639 um2

Relative path, release 1.3 with the guard, 00:36:00 to 00:36:48 UTC,
48 s. A temporary worktree of efe6003 got the guard script and the same
two prefixes in every fault, and its ``build/`` linked the same scratch
copy. It was removed after the run::

    signoff run signoff/wigton_tq.toml -D build=build --only faults \
        --out build/signoff/faults_rel13 -j 4

::

    PASS  faults       14 of 14 items passed, 47 s

The build log of ``targets_bad_layout`` shows the guard passing on the
relative path before the bad DEF was copied in:
``sh scripts/build_path_guard.sh build && cp tests/cases/targets_bad_layout.def
build/backend/final.def``.

Not checked
===========

Only the faults check was run through sign-off here. The whole
``make signoff`` of run 24 ran with the relative path after the change.
The other ``signoff run`` lines of the Makefile (early, bench, function)
still pass ``-D build=$(BUILD)`` without the guard. They plant no
faults.
