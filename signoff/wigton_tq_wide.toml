# ==============================================================
# wigton_tq_wide.toml
# Sign-off of the Wigton-TQ wide outline at 148.5 MHz
# ==============================================================
# The same netlist as the 3:2 layout, laid out on the 2:1 outline of
# the locked limits for a second chip, at the standard grade only. The
# locked limits hold the outline, the clocks, the port budgets and the
# workload power bound of 70 mW.

include = ["signoff/wigton_tq_wide.limits.toml", "signoff/wigton_tq_wide_sources.toml",
           "signoff/wigton_tq_common.toml"]
design  = "design.json"

# The wide layout's build folder and outline
[vars]
build   = "build/wide"
outline = "wide"

# ==============================================================
# Targets of the wide outline
# ==============================================================
# The targets of the 3:2 layout at 148.5 MHz (Wigton-TQ specification,
# section 9.2): clock pin slew 135 ps at the typical corner, setup and
# hold margins, and a mean clk insertion of at most 1.871 ns, a third
# of the faster grade's period, so that the 5% derates on unshared
# branches stay inside the 0.2 ns setup uncertainty.

[limits]
clock_slew_ps = 135

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min    = 0.050

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min    = 0.025

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min    = 0.025

[[goal]]
figure = "clock_arrival_clk_func_slow_1p08V_125C_ns"
max    = 1.871                  # section 9.2

# ==============================================================
# Modes
# ==============================================================

[[mode]]
name = "func"
sdc  = ["constraints/wigton_tq_func.sdc"]
vars = { CLK_PERIOD = "6.734" }

[[mode]]
name = "shift"
sdc  = ["constraints/wigton_tq_shift.sdc"]
vars = { CLK_PERIOD = "6.734" }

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
# Faults of the wide outline
# ==============================================================
# The faults of the common file, but the abstract's comparison with
# release 1.2, which only the 3:2 outline keeps. Here the flow's
# settings are made to ignore OUTLINE, so the wide placed layout is
# judged with the 3:2 figures and the floorplan check must fail on its
# outline line.

[[fault]]
name    = "floorplan_wide_as_3x2"
build   = "sh scripts/build_path_guard.sh $build && sed -i 's/^set outline .*$/set outline 3x2/' flow/settings.tcl"
command = "sh scripts/build_path_guard.sh $build && make --no-print-directory KEEP_BUILT=1 OUTLINE=$outline BUILD=$build check-floorplan"
says    = "2.000:1 against 1.500:1"
needs   = ["$build/flow/placed.def"]

# The wide abstract is held to release 1.2's pins from the west edge,
# with the north pins on the new north edge.
[[fault]]
name    = "compare_lef_wide_moved_pin"
build   = "sh scripts/build_path_guard.sh $build && sed -i -f tests/cases/lef_moved_pin.sed $build/backend/views/wigton_tq.lef"
command = "sh scripts/build_path_guard.sh $build && make --no-print-directory KEEP_BUILT=1 OUTLINE=$outline BUILD=$build compare-lef"
says    = "differences from release 1.2's abstract on the new outline"
needs   = ["$build/backend/views/wigton_tq.lef", "$build/backend/release_1_2.lef"]
