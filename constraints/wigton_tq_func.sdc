# ==============================================================
# wigton_tq_func.sdc
# Functional mode constraints
# ==============================================================

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------
create_clock -name clk  -period 6.734 [get_ports clk]
create_clock -name hclk -period 10.0  [get_ports hclk]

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
