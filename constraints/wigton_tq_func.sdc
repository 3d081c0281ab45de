# ==============================================================
# wigton_tq_func.sdc
# Functional mode constraints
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
# Mode
# --------------------------------------------------------------
# Functional mode holds both test controls low, so scan shift paths
# and the reset bypass of the synchronizers are not timed here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/wigton_tq_interfaces.sdc
