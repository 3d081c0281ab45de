# ==============================================================
# state_file_ports_uncertainty.sdc
# Deliberate test bug: clk setup uncertainty of 4 ns
# ==============================================================

# Read after the functional constraints, it leaves the state file's
# setup paths at the slow corner without slack.
set_clock_uncertainty -setup 4.0 [get_clocks clk]
