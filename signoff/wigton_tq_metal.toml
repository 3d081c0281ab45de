# ==============================================================
# wigton_tq_metal.toml
# Sign-off configuration of a metal-only ECO
# ==============================================================
# The ECO is judged against the release layout that it starts from,
# under the same limits. The variable eco names it (make metal-signoff
# ECO=NAME passes it on), and every file is in that ECO's build folder.
# The sections below the frozen table are those of wigton_tq.toml.

include = ["signoff/wigton_tq.limits.toml", "signoff/wigton_tq_sources.toml"]
design  = "$build/metal/$eco/design.json"

[vars]
build = "build"
eco   = "revision_bit0"

[files]
synth = "$build/metal/$eco/synth/wigton_tq.v"
def   = "$build/metal/$eco/final.def"
gds   = "$build/metal/$eco/wigton_tq.gds"

# ==============================================================
# Frozen layout
# ==============================================================
# Cells, fill, pins and outline stay as the release DEF has them, and
# so do the supply layers above Metal5, which the chip joins.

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
# The kit's extra DRC rules run on one core and take over an hour on
# this die, so they are left out as in the release configuration.
[decks]
extra_rules = false
