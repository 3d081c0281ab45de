# ==============================================================
# state_file_ports_uncertainty.sdc
# Deliberate test bug: clk setup uncertainty of one period
# ==============================================================

# Read after the functional constraints, it leaves every setup path
# of clk without slack, at either grade and on either outline.
set_clock_uncertainty -setup [get_property [get_clocks clk] period] [get_clocks clk]
