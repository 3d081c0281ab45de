# ==============================================================
# wigton_tq.toml
# Sign-off of the Wigton-TQ block at 148.5 MHz
# ==============================================================
# The standard grade. The 178.2 MHz configuration judges the same
# layout, and the constraints of both take the compute clock's period
# from CLK_PERIOD.

include = ["signoff/wigton_tq.limits.toml", "signoff/wigton_tq_sources.toml",
           "signoff/wigton_tq_common.toml", "signoff/wigton_tq_3x2_faults.toml"]
design  = "design.json"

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
# of release 1.3, so that area is not bought with them. At 148.5 MHz
# the same layout has 1.122 ns more period, so the setup goal there is
# the 178.2 MHz one, which the standard grade exceeds.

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
# Power
# ==============================================================
# The encoder's budget for this block on the bench's workload run at
# the typical corner.

[[goal]]
figure = "power_mw"
max    = 70.0

