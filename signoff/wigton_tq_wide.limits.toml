# ==============================================================
# wigton_tq_wide.limits.toml
# Sign-off limits of the Wigton-TQ wide outline
# ==============================================================
# The same block at the standard grade on a 2:1 outline for a second
# chip: the standard grade's clocks and port budgets, its workload
# power bound and an outline of its own.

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
figure = "power_mw"             # workload power of the standard grade
max    = 70.0

# ==============================================================
# Outline
# ==============================================================
# 2,420.16 x 1,210.02 um, 2:1 with the long side south: the 2:1
# outline whose rows, 10 um inside the die, hold the routed cells of
# the 3:2 layout of release 1.4 (1,085,071 um2) grown by the 4,565 um2
# spread between layouts of one netlist, with the six SRAMs, at 52.5%
# utilization. Sides are rounded up to the pin layers' track pitches
# (0.48 um across, 0.42 um up).

[[goal]]
figure = "die_area_um2"
min    = 2928442
max    = 2928443

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.999
max    = 2.001
