# ==============================================================
# wigton_tq.limits.toml
# Sign-off limits of the Wigton-TQ block
# ==============================================================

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
period_ns      = 6.734         # 148.5 MHz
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

[[timing.port]]
name      = "coef_*"
modes     = ["func"]
input_ns  = [0.0, 2.7]
output_ns = [0.0, 2.7]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "lvl_*"
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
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
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ==============================================================
# Throughput and latency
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

# ==============================================================
# Outline
# ==============================================================
# Fixed at RTL freeze: 2,083.68 x 1,388.94 um, 3:2 with the long side
# south, sized for 53% utilization of the core.

[[goal]]
figure = "die_area_um2"
min    = 2894106
max    = 2894107

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.499
max    = 1.501
