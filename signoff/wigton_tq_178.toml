# ==============================================================
# wigton_tq_178.toml
# Sign-off of the Wigton-TQ block at 178.2 MHz
# ==============================================================
# The faster grade judges the same layout as the standard one. Its
# design description runs the bench at the grade's period, so that the
# workload's power is that of 178.2 MHz.

include = ["signoff/wigton_tq_178.limits.toml", "signoff/wigton_tq_sources.toml",
           "signoff/wigton_tq_common.toml", "signoff/wigton_tq_3x2_faults.toml"]
design  = "design_178.json"

# The 3:2 layout's build folder and outline
[vars]
build   = "build"
outline = "3x2"

# ==============================================================
# Targets of release 1.4
# ==============================================================
# The specification's targets (section 9.1) tighten sign-off's clock pin
# slew to 135 ps at the typical corner, 10% under the 150 ps limit, so
# that a later metal-only fix keeps room, and keep the timing margins
# of release 1.3, so that area is not bought with them.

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
max    = 1.871                  # a third of 5.612 ns, section 9.1

# ==============================================================
# Modes
# ==============================================================

[[mode]]
name = "func"
sdc  = ["constraints/wigton_tq_func.sdc"]
vars = { CLK_PERIOD = "5.612" }

[[mode]]
name = "shift"
sdc  = ["constraints/wigton_tq_shift.sdc"]
vars = { CLK_PERIOD = "5.612" }

# ==============================================================
# Port budgets
# ==============================================================
# The grade's budgets hold in functional mode. Shift mode keeps the
# same port delays, and the ports that the specification leaves out get
# the budgets of their interface or clock. The scan ports take the
# standard grade's 2.0 ns times 5.612 / 6.734, rounded down to 10 ps,
# which the hclk chain's 2.0 ns also meets.

[[timing.port]]
name      = "coef_*"
modes     = ["shift"]
input_ns  = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "lvl_*"
modes     = ["shift"]
input_ns  = [0.0, 2.50]
output_ns = [0.0, 2.50]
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
input_ns  = [0.0, 2.83]
output_ns = [0.0, 2.83]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "hresetn"
input_ns  = [0.0, 5.0]
driver    = "sg13g2_buf_4"

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 1.66]
output_ns = [0.0, 1.66]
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

