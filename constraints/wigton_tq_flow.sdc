# ==============================================================
# wigton_tq_flow.sdc
# Implementation constraints, test controls left free
# ==============================================================

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------
# The compute clock's period is the grade's, given as CLK_PERIOD: 6.734
# ns at 148.5 MHz and 5.612 ns at 178.2 MHz.
set clk_period $::env(CLK_PERIOD)

create_clock -name clk  -period $clk_period [get_ports clk]
create_clock -name hclk -period 10.0        [get_ports hclk]

set_clock_uncertainty -setup 0.2  [get_clocks clk]
set_clock_uncertainty -setup 0.3  [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk hclk}]

# --------------------------------------------------------------
# Test controls
# --------------------------------------------------------------
# scan_en and scan_mode stay free during implementation so that the
# shift paths get hold repair and scan_en gets a buffer tree. They are
# timed as clk inputs, and their paths into hclk flops are bounded by
# the crossing limits below.
set_input_delay -clock clk -max 0.0 [get_ports {scan_en scan_mode}]
set_input_delay -clock clk -min 0.0 [get_ports {scan_en scan_mode}]

source constraints/wigton_tq_interfaces.sdc
