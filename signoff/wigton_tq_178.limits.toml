# ==============================================================
# wigton_tq_178.limits.toml
# Sign-off limits of the Wigton-TQ 178.2 MHz grade
# ==============================================================
# The faster grade of the same block: compute clock 1.2 times the
# standard 148.5 MHz, the fabric clock unchanged, and the compute
# ports' budgets kept at their fraction of the period.

kind  = "block"
kit   = "ihp-sg13g2"
cells = 60000                  # twice the planned 30,000 placed cells

[limits]
ir_drop_pct = 3                # static drop on each rail

[routing]
top_layer        = "Metal5"    # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

# ==============================================================
# Clocks
# ==============================================================

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 5.612         # 178.2 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0          # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = "hclk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.3]

# ==============================================================
# Port budgets
# ==============================================================
# clk ports: the standard grade's delays times 5.612 / 6.734, rounded
# down to 10 ps

[[timing.port]]
name      = "coef_*"
modes     = ["func"]
input_ns  = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "lvl_*"
modes     = ["func"]
input_ns  = [0.0, 2.50]
output_ns = [0.0, 2.50]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.5]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "bist_*"
modes     = ["func"]
input_ns  = [0.0, 2.83]
output_ns = [0.0, 2.83]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ==============================================================
# Throughput, latency and power
# ==============================================================

[[goal]]
figure = "bench_cycles_per_block"
max    = 18.0

[[goal]]
figure = "bench_backlog_cycles_per_block"  # input queued without pace
max    = 18.0

[[goal]]
figure = "latency_over_budget"  # 76 cycles at two contexts, 16 more for each added context
value  = "bench_latency_cycles - 44 - 16 * bench_contexts"
max    = 0

[[goal]]
figure = "power_mw"             # the standard grade's 70 mW times 1.2
max    = 84.0

# ==============================================================
# Outline
# ==============================================================
# The outline and pins of the standard grade: 2,083.68 x 1,388.94 um,
# 3:2 with the long side south.

[[goal]]
figure = "die_area_um2"
min    = 2894106
max    = 2894107

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.499
max    = 1.501
