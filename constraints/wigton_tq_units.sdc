# ==============================================================
# wigton_tq_units.sdc
# Constraints of one trellis unit synthesized alone
# ==============================================================

# --------------------------------------------------------------
# Clock
# --------------------------------------------------------------
# The clock, uncertainty, derates and port drive are those of the
# block's implementation constraints.
create_clock -name clk -period 6.734 [get_ports clk]

set_clock_uncertainty -setup 0.2  [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# --------------------------------------------------------------
# Ports
# --------------------------------------------------------------
# The neighbour units drive and take the ports from and to registers,
# so each port path gets the whole period from the register clock.
# The logic of a neighbour on the same path is not counted.
create_clock -name unit_ports -period 6.734

set unit_inputs [all_inputs -no_clocks]

set_input_delay  0.0 -clock unit_ports $unit_inputs
set_output_delay 0.0 -clock unit_ports [all_outputs]

set_clock_uncertainty -setup 0.2 [get_clocks unit_ports]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X $unit_inputs
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]
