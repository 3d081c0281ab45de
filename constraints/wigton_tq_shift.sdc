# ==============================================================
# wigton_tq_shift.sdc
# Scan shift mode constraints
# ==============================================================

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------
# Shift runs at 25 MHz at either grade. The port budgets keep the
# functional grade's, which the interface constraints derive from
# CLK_PERIOD.
create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]

set_clock_uncertainty -setup 0.2  [get_clocks clk]
set_clock_uncertainty -setup 0.3  [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk hclk}]

# --------------------------------------------------------------
# Mode
# --------------------------------------------------------------
# Shift mode holds both test controls high, so every flop loads from
# its scan input, every clock gate is open and the reset synchronizers
# hold their outputs inactive.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source constraints/wigton_tq_interfaces.sdc
