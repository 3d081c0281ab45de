# ==============================================================
# wigton_tq_common.toml
# Sign-off settings shared by both grades
# ==============================================================

# The build folder and the outline, build and outline under [vars],
# are set by each configuration: build/ and 3x2 for the 3:2 layout,
# build/wide and wide for the wide one. The Makefile passes the build
# folder on as -D build=...

# Both outlines lay out the one synthesized netlist in build/synth.
[files]
synth = "build/synth/wigton_tq.v"
def   = "$build/backend/final.def"
gds   = "$build/backend/wigton_tq.gds"

# ==============================================================
# SRAMs
# ==============================================================
# Timing views come from the kit's SRAM folder, whose read data limit
# is in the library's unit.

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib"

# ==============================================================
# Netlist structure
# ==============================================================

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]",
          "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]",
          "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
          "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
          "coef_data[68]", "coef_data[69]", "coef_data[70]", "coef_data[71]"]
reason = "unused by the interface: burst, protection and lock, the sequential bit of htrans, write data above the widest register, and the reserved header bits (Wigton-TQ interface specification, sections 2.1 and 4.1)"

# ==============================================================
# Crossings
# ==============================================================
# Register accesses cross between hclk and clk by a request and
# acknowledge handshake. Each toggle passes a two-flop synchronizer,
# and the words beside it are held until the other side has taken
# them.

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.request", "u_ahb_slave.acknowledge"]
reason = "request and acknowledge toggles of the register handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.request_tag", "u_ahb_slave.request_write", "u_ahb_slave.request_wdata",
          "u_ahb_slave.request_index", "u_ahb_slave.request_table"]
reason = "request words, held from the request toggle until its acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.response_tag", "u_ahb_slave.response_error", "u_ahb_slave.response_rdata"]
reason = "response words, held from the acknowledge toggle until the next request"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.chain"]
modes  = ["func"]
reason = "rst_n is asserted asynchronously and released through the reset synchronizer"

# ==============================================================
# Scan
# ==============================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ==============================================================
# Clock gates in shift mode
# ==============================================================
# The bench leaves the scan ports at rest. This one holds scan_en and
# scan_mode at 1, then drops scan_en alone, and checks every clock gate
# against the top-level scan_en rather than the test enable that its
# unit gives it.

[[extra_bench]]
top   = "scan_gates_tb"
files = ["tests/scan_gates_tb.sv"]

# ==============================================================
# Decks
# ==============================================================
# The kit's extra DRC rules run on every sign-off run of this
# configuration. A release of over 10,000 cells leaves them out, so the
# release layout gets a drc run of its own with them as well.
[decks]
extra_rules = true

# ==============================================================
# Faults of the own checks
# ==============================================================
# Each own check runs on its built inputs in a copy of the build, once
# as built and once with the bad input of tests/cases planted, which
# it must report.
#
# Every build and command starts with scripts/build_path_guard.sh,
# which stops the fault when $build is absolute or leaves the project.
# Such a path names the real build folder from inside sign-off's copy,
# so the fault would be planted there and the check would write there.
#
# The faults of one outline alone stand in its own configurations.

[[fault]]
name    = "scan_shift_cut_chain"
build   = "sh scripts/build_path_guard.sh $build && cp tests/cases/scan_shift_cut_chain.v $build/backend/views/wigton_tq.v && cp tests/cases/scan_shift_cut_chain.rpt $build/flow/scan_chains.rpt"
command = "sh scripts/build_path_guard.sh $build && make --no-print-directory KEEP_BUILT=1 OUTLINE=$outline BUILD=$build scan-shift"
says    = "bits wrong"
needs   = ["$build/backend/views/wigton_tq.v", "$build/flow/scan_chains.rpt"]

[[fault]]
name    = "reset_xcheck_unreset_ready"
build   = "sh scripts/build_path_guard.sh $build && sed -i -f tests/cases/reset_xcheck_unreset_ready.sed rtl/tq_input_buffer.sv"
command = "sh scripts/build_path_guard.sh $build && make --no-print-directory KEEP_BUILT=1 OUTLINE=$outline BUILD=$build reset-xcheck"
says    = "unknown control outputs"
needs   = ["$build/backend/views/wigton_tq.v"]

[[fault]]
name    = "state_file_ports_uncertainty"
build   = "sh scripts/build_path_guard.sh $build && cat tests/cases/state_file_ports_uncertainty.sdc >> constraints/wigton_tq_func.sdc"
command = "sh scripts/build_path_guard.sh $build && make --no-print-directory KEEP_BUILT=1 OUTLINE=$outline BUILD=$build state-file-ports"
says    = "under 0.250 ns of setup"
needs   = ["$build/backend/10_eco.odb"]

[[fault]]
name    = "sram_hold_cells_uncertainty"
build   = "sh scripts/build_path_guard.sh $build && cat tests/cases/state_file_ports_uncertainty.sdc >> constraints/wigton_tq_func.sdc"
command = "sh scripts/build_path_guard.sh $build && make --no-print-directory KEEP_BUILT=1 OUTLINE=$outline BUILD=$build sram-hold-cells"
says    = "miss setup or are not timed"
needs   = ["$build/backend/10_eco.odb"]

[[fault]]
name    = "targets_bad_layout"
build   = "sh scripts/build_path_guard.sh $build && cp tests/cases/targets_bad_layout.def $build/backend/final.def"
command = "sh scripts/build_path_guard.sh $build && make --no-print-directory KEEP_BUILT=1 OUTLINE=$outline BUILD=$build targets"
says    = "FAIL pins"
needs   = ["$build/backend/10_eco.odb", "$build/backend/final.def", "$build/flow/placed.def"]

[[fault]]
name    = "floorplan_bad_layout"
build   = "sh scripts/build_path_guard.sh $build && cp tests/cases/floorplan_bad_layout.def $build/flow/placed.def"
command = "sh scripts/build_path_guard.sh $build && make --no-print-directory KEEP_BUILT=1 OUTLINE=$outline BUILD=$build check-floorplan"
says    = "FAIL orientation"
needs   = ["$build/flow/placed.def"]

[[fault]]
name    = "blocks_count_early_carry"
build   = "sh scripts/build_path_guard.sh $build && sed -i -f tests/cases/blocks_count_early_carry.sed rtl/tq_ahb_slave.sv"
command = "sh scripts/build_path_guard.sh $build && make --no-print-directory OUTLINE=$outline BUILD=$build blocks-count"
says    = "blocks: FAIL"

[[fault]]
name    = "random_start_scans_17_apart"
build   = "sh scripts/build_path_guard.sh $build && sed -i -f tests/cases/random_start_scans_17_apart.sed rtl/tq_input_buffer.sv"
command = "sh scripts/build_path_guard.sh $build && make --no-print-directory OUTLINE=$outline BUILD=$build random-start"
says    = "terminal scans less than 18 cycles apart"

[[fault]]
name    = "random_start_scan_uncounted"
build   = "sh scripts/build_path_guard.sh $build && sed -i -f tests/cases/random_start_scan_uncounted.sed rtl/tq_input_buffer.sv"
command = "sh scripts/build_path_guard.sh $build && make --no-print-directory OUTLINE=$outline BUILD=$build random-start"
says    = "terminal result without a scan"

[[fault]]
name    = "contexts_late_start_reads"
build   = "sh scripts/build_path_guard.sh $build && sed -i -f tests/cases/contexts_late_start_reads.sed rtl/tq_traceback.sv"
command = "sh scripts/build_path_guard.sh $build && make --no-print-directory OUTLINE=$outline BUILD=$build contexts"
says    = "above the limit of 92"

[[fault]]
name    = "contexts_word7_after_entry"
build   = "sh scripts/build_path_guard.sh $build && sed -i -f tests/cases/contexts_word7_after_entry.sed rtl/tq_input_buffer.sv"
command = "sh scripts/build_path_guard.sh $build && make --no-print-directory OUTLINE=$outline BUILD=$build contexts"
says    = "dispatched late (first at block"

[[fault]]
name    = "contexts_word7_grant_late"
build   = "sh scripts/build_path_guard.sh $build && sed -i -f tests/cases/contexts_word7_grant_late.sed rtl/tq_input_buffer.sv"
command = "sh scripts/build_path_guard.sh $build && make --no-print-directory OUTLINE=$outline BUILD=$build contexts"
says    = "too late for the dispatch at gap 18"

[[fault]]
name    = "acs_state11_zero_carry"
build   = "sh scripts/build_path_guard.sh $build && sed -i -f tests/cases/acs_state11_zero_carry.sed rtl/tq_acs.sv"
command = "sh scripts/build_path_guard.sh $build && make --no-print-directory OUTLINE=$outline BUILD=$build acs-units"
says    = "acs: FAIL"

[[fault]]
name    = "lef_moved_pin"
build   = "sh scripts/build_path_guard.sh $build && sed -i -f tests/cases/lef_moved_pin.sed $build/backend/views/wigton_tq.lef"
command = "sh scripts/build_path_guard.sh $build && make --no-print-directory KEEP_BUILT=1 OUTLINE=$outline BUILD=$build check-lef"
says    = "FAIL pin shapes"
needs   = ["$build/backend/views/wigton_tq.lef", "$build/backend/final.def"]

[[fault]]
name    = "spares_missing_muxes"
build   = "sh scripts/build_path_guard.sh $build && sed -i -f tests/cases/spares_missing_muxes.sed $build/backend/final.def"
command = "sh scripts/build_path_guard.sh $build && make --no-print-directory KEEP_BUILT=1 OUTLINE=$outline BUILD=$build spares"
says    = "too few spares near"
needs   = ["$build/backend/final.def"]

[[fault]]
name    = "clock_gate_slew_heavy_wires"
build   = "sh scripts/build_path_guard.sh $build && sed -i -f tests/cases/clock_gate_slew_heavy_wires.sed $build/backend/10_eco.spef"
command = "sh scripts/build_path_guard.sh $build && make --no-print-directory KEEP_BUILT=1 OUTLINE=$outline BUILD=$build clock-gate-slew"
says    = "FAIL"
needs   = ["$build/backend/10_eco.odb", "$build/backend/10_eco.spef"]
