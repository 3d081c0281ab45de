# ==============================================================
# targets_slow_trunk.tcl
# Bad case of the targets check: a slow clk trunk
# ==============================================================
# The clk trunk buffers take three times their delay, as a trunk of
# weak cells would, which delays every register behind the trunk, so
# the mean clk insertion delay passes its limit.

set trunk [get_cells clk_trunk_*]
set_timing_derate -late -cell_delay 3.0 $trunk
set_timing_derate -early -cell_delay 3.0 $trunk
puts "case: [llength $trunk] clk trunk buffers at three times their delay"
