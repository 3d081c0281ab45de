# ==============================================================
# wigton_tq_interfaces.sdc
# Port budgets, crossings and derates for every mode
# ==============================================================

# --------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# --------------------------------------------------------------
# On-chip variation
# --------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers,
# which the helper finds once the clock tree is built.
source /opt/signoff/sdc.tcl
set clk_edge  [at_mean_arrival clk]
set hclk_edge [at_mean_arrival hclk]

# --------------------------------------------------------------
# clk budgets of the grade
# --------------------------------------------------------------
# The clk ports, scan ports on clk among them, keep the share of the
# period that they have at 148.5 MHz (6.734 ns), in shift mode too.
# Each delay is rounded up to 0.1 ps, so that it is never below the
# grade's budget, which is rounded down to 10 ps.
set clk_period $::env(CLK_PERIOD)

proc clk_share {delay} {
    return [expr {ceil($::clk_period * $delay / 6.734 * 10000.0) / 10000.0}]
}

set coef_delay [clk_share 2.7]
set lvl_delay  [clk_share 3.0]
set bist_delay [clk_share 3.4]
set scan_delay [clk_share 2.0]

# Crossings and the reset are bounded to 90% of a clk period, rounded
# down to 0.1 ns: 6.0 ns at 148.5 MHz and 5.0 ns at 178.2 MHz.
set crossing_bound [expr {floor($clk_period * 0.9 * 10.0) / 10.0}]

# --------------------------------------------------------------
# clk: coefficient input
# --------------------------------------------------------------
set coef_in  [get_ports {coef_valid coef_data[*]}]
set coef_out [get_ports coef_ready]
set_input_delay  {*}$clk_edge -max $coef_delay $coef_in
set_input_delay  {*}$clk_edge -min 0.0 $coef_in
set_output_delay {*}$clk_edge -max $coef_delay $coef_out
set_output_delay {*}$clk_edge -min 0.0 $coef_out

# --------------------------------------------------------------
# clk: level output
# --------------------------------------------------------------
set lvl_in  [get_ports lvl_ready]
set lvl_out [get_ports {lvl_valid lvl_data[*]}]
set_input_delay  {*}$clk_edge -max $lvl_delay $lvl_in
set_input_delay  {*}$clk_edge -min 0.0 $lvl_in
set_output_delay {*}$clk_edge -max $lvl_delay $lvl_out
set_output_delay {*}$clk_edge -min 0.0 $lvl_out

# --------------------------------------------------------------
# clk: SRAM test access
# --------------------------------------------------------------
set bist_in  [get_ports {bist_en bist_sel[*] bist_men bist_wen bist_ren bist_addr[*] bist_din[*]}]
set bist_out [get_ports {bist_dout[*]}]
set_input_delay  {*}$clk_edge -max $bist_delay $bist_in
set_input_delay  {*}$clk_edge -min 0.0 $bist_in
set_output_delay {*}$clk_edge -max $bist_delay $bist_out
set_output_delay {*}$clk_edge -min 0.0 $bist_out

# --------------------------------------------------------------
# clk: scan chains 0 to 6
# --------------------------------------------------------------
set scan_clk_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_clk_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$clk_edge -max $scan_delay $scan_clk_in
set_input_delay  {*}$clk_edge -min 0.0 $scan_clk_in
set_output_delay {*}$clk_edge -max $scan_delay $scan_clk_out
set_output_delay {*}$clk_edge -min 0.0 $scan_clk_out

# --------------------------------------------------------------
# hclk: AHB-Lite slave
# --------------------------------------------------------------
set ahb_in  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
                        ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*] hresetn}]
set ahb_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay  {*}$hclk_edge -max 5.0 $ahb_in
set_input_delay  {*}$hclk_edge -min 0.0 $ahb_in
set_output_delay {*}$hclk_edge -max 5.5 $ahb_out
set_output_delay {*}$hclk_edge -min 0.0 $ahb_out

# --------------------------------------------------------------
# hclk: scan chain 7
# --------------------------------------------------------------
set_input_delay  {*}$hclk_edge -max 2.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$hclk_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_edge -max 2.0 [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_edge -min 0.0 [get_ports {scan_out[7]}]

# --------------------------------------------------------------
# Asynchronous reset
# --------------------------------------------------------------
# rst_n has no clock and reaches only the reset synchronizer. Its
# assertion is bounded to less than one clk period, and its removal is
# not checked because the synchronizer releases the reset in step with
# clk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# --------------------------------------------------------------
# Crossings between clk and hclk
# --------------------------------------------------------------
# The clocks are asynchronous, and each crossing is either a word held
# stable behind a request and acknowledge handshake or the handshake
# itself into a two-flop synchronizer. Each path is bounded to less
# than one clk period without clock latency, and hold is not checked.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
