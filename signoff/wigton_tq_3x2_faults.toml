# ==============================================================
# wigton_tq_3x2_faults.toml
# Own-check faults of the 3:2 layout alone
# ==============================================================
# Included by both grades of the 3:2 layout. The abstract is held to
# that of release 1.2, which the encoder chip places; the wide outline
# has no such abstract, so its comparison fails on every pin there.

[[fault]]
name    = "compare_lef_moved_pin"
build   = "sh scripts/build_path_guard.sh $build && sed -i -f tests/cases/lef_moved_pin.sed $build/backend/views/wigton_tq.lef"
command = "sh scripts/build_path_guard.sh $build && make --no-print-directory KEEP_BUILT=1 OUTLINE=$outline BUILD=$build compare-lef"
says    = "FAIL the abstracts differ"
needs   = ["$build/backend/views/wigton_tq.lef", "$build/backend/release_1_2.lef"]
