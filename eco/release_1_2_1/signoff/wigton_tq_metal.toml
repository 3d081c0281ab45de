# ==============================================================
# wigton_tq_metal.toml
# Sign-off configuration of release 1.2.1
# ==============================================================
# Release 1.2.1 is a metal-only ECO on the layout of release 1.2. The
# ECO layout is judged against the current sources and their synthesis,
# under the same limits as the main configuration, and against the
# release 1.2 DEF that it starts from. The variable eco names the ECO
# (make passes ECO on), and the layout's files are in its folder.

include = ["signoff/wigton_tq.limits.toml", "signoff/wigton_tq_sources.toml"]
design  = "design.json"

[vars]
build = "build"
eco   = "lambda_c"

[files]
synth = "$build/synth/wigton_tq.v"
def   = "$build/metal/$eco/final.def"
gds   = "$build/metal/$eco/wigton_tq.gds"

# ==============================================================
# Frozen layout
# ==============================================================
# Cells, fill, pins and outline stay as the release 1.2 DEF has them,
# and so do the supply layers above Metal5, which the chip joins.

[frozen]
start  = "$build/metal/$eco/start.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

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
# Modes
# ==============================================================

[[mode]]
name = "func"
sdc  = ["constraints/wigton_tq_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wigton_tq_shift.sdc"]

# ==============================================================
# Port budgets
# ==============================================================
# The specification's budgets hold in functional mode. Shift mode keeps
# the same port delays, and the ports that the specification leaves
# out get the budgets of their interface or clock.

[[timing.port]]
name      = "coef_*"
modes     = ["shift"]
input_ns  = [0.0, 2.7]
output_ns = [0.0, 2.7]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "lvl_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.5]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "bist_*"
modes     = ["shift"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "hresetn"
input_ns  = [0.0, 5.0]
driver    = "sg13g2_buf_4"

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "clk"
driver    = "sg13g2_buf_4"

[[timing.port]]
name      = "hclk"
driver    = "sg13g2_buf_4"

[[timing.port]]
name      = "rst_n"
driver    = "sg13g2_buf_4"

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

# In shift mode scan_en holds the bus clock gate's test enable at 1, so
# the gate passes hclk whatever its enable, which the response tag
# reaches, and the synchronizers are scan chains.
[[crossing]]
scheme = "other"
from   = ["u_ahb_slave.response_tag"]
modes  = ["shift"]
reason = "the bus clock gate's enable is not used in shift mode, where scan_en holds its test enable at 1"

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
# Power
# ==============================================================
# The encoder's budget for this block on the bench's workload run at
# the typical corner.

[[goal]]
figure = "power_mw"
max    = 70.0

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
# Each own check runs on the ECO folder's files in a copy of the
# build, once as built and once with the bad input of tests/cases
# planted, which it must report.

[[fault]]
name    = "scan_shift_cut_chain"
build   = "cp tests/cases/scan_shift_cut_chain.v $build/metal/$eco/views/wigton_tq.v && cp tests/cases/scan_shift_cut_chain.rpt $build/metal/$eco/start_scan_chains.rpt"
command = "make --no-print-directory KEEP_BUILT=1 BUILD=$build ECO=$eco scan-shift"
says    = "bits wrong"
needs   = ["$build/metal/$eco/views/wigton_tq.v", "$build/metal/$eco/start_scan_chains.rpt"]

[[fault]]
name    = "reset_xcheck_unreset_ready"
build   = "sed -i -f tests/cases/reset_xcheck_unreset_ready.sed rtl/tq_input_buffer.sv"
command = "make --no-print-directory KEEP_BUILT=1 BUILD=$build ECO=$eco reset-xcheck"
says    = "unknown control outputs"
needs   = ["$build/metal/$eco/views/wigton_tq.v"]

[[fault]]
name    = "state_file_ports_uncertainty"
build   = "cat tests/cases/state_file_ports_uncertainty.sdc >> constraints/wigton_tq_func.sdc"
command = "make --no-print-directory KEEP_BUILT=1 BUILD=$build ECO=$eco state-file-ports"
says    = "not positive"
needs   = ["$build/metal/$eco/10_eco.odb"]

[[fault]]
name    = "targets_bad_layout"
build   = "cp tests/cases/targets_bad_layout.def $build/metal/$eco/final.def"
command = "make --no-print-directory KEEP_BUILT=1 BUILD=$build ECO=$eco targets"
says    = "FAIL pins"
needs   = ["$build/metal/$eco/10_eco.odb", "$build/metal/$eco/final.def", "$build/metal/$eco/start_placed.def"]

[[fault]]
name    = "floorplan_bad_layout"
build   = "cp tests/cases/floorplan_bad_layout.def $build/metal/$eco/start_placed.def"
command = "make --no-print-directory KEEP_BUILT=1 BUILD=$build ECO=$eco CHECK_DEF=$build/metal/$eco/start_placed.def check-floorplan"
says    = "FAIL orientation"
needs   = ["$build/metal/$eco/start_placed.def"]

[[fault]]
name    = "blocks_count_early_carry"
build   = "sed -i -f tests/cases/blocks_count_early_carry.sed rtl/tq_ahb_slave.sv"
command = "make --no-print-directory BUILD=$build blocks-count"
says    = "blocks: FAIL"

[[fault]]
name    = "acs_state11_zero_carry"
build   = "sed -i -f tests/cases/acs_state11_zero_carry.sed rtl/tq_acs.sv"
command = "make --no-print-directory BUILD=$build acs-units"
says    = "acs: FAIL"

[[fault]]
name    = "lef_moved_pin"
build   = "sed -i -f tests/cases/lef_moved_pin.sed $build/metal/$eco/views/wigton_tq.lef"
command = "make --no-print-directory KEEP_BUILT=1 BUILD=$build ECO=$eco check-lef"
says    = "FAIL pin shapes"
needs   = ["$build/metal/$eco/views/wigton_tq.lef", "$build/metal/$eco/final.def"]

[[fault]]
name    = "lef_changed_abstract"
build   = "sed -i -f tests/cases/lef_moved_pin.sed $build/metal/$eco/views/wigton_tq.lef"
command = "make --no-print-directory KEEP_BUILT=1 BUILD=$build ECO=$eco compare-lef"
says    = "FAIL the abstracts differ"
needs   = ["$build/metal/$eco/views/wigton_tq.lef", "$build/metal/$eco/start.lef"]

[[fault]]
name    = "spares_missing_muxes"
build   = "sed -i -f tests/cases/spares_missing_muxes.sed $build/metal/$eco/final.def"
command = "make --no-print-directory KEEP_BUILT=1 BUILD=$build ECO=$eco spares"
says    = "too few spares near"
needs   = ["$build/metal/$eco/final.def"]

[[fault]]
name    = "spares_release_revision"
build   = "cp $build/metal/$eco/start.def $build/metal/$eco/final.def"
command = "make --no-print-directory KEEP_BUILT=1 BUILD=$build ECO=$eco spares"
says    = "in the layout, not"
needs   = ["$build/metal/$eco/final.def", "$build/metal/$eco/start.def"]

[[fault]]
name    = "clock_gate_slew_heavy_wires"
build   = "sed -i -f tests/cases/clock_gate_slew_heavy_wires.sed $build/metal/$eco/10_eco.spef"
command = "make --no-print-directory KEEP_BUILT=1 BUILD=$build ECO=$eco clock-gate-slew"
says    = "FAIL"
needs   = ["$build/metal/$eco/10_eco.odb", "$build/metal/$eco/10_eco.spef"]
