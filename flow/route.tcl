# ==============================================================
# route.tcl
# Global and detailed routing with antenna repair
# ==============================================================

source flow/common.tcl
source flow/backend_settings.tcl
load_backend 8_cts
estimate_parasitics -placement
set ::clock_tree_built 1
read_backend_constraints
set_propagated_clock [all_clocks]
set_repair_effort $repair_effort

# --------------------------------------------------------------
# Layers
# --------------------------------------------------------------
# Metal2 and Metal3 keep back the most global-route capacity, because
# pin access and the SRAMs' pin edges crowd them.
set_global_route_layers

# --------------------------------------------------------------
# Global route
# --------------------------------------------------------------
# Without -allow_congestion the router fails on overflow. Edges over
# the capacity kept back, where tracks are still free, are reported and
# accepted.
global_route -congestion_report_file $backend_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners global

# Repairs on the global routes, rerouted where cells moved
global_route -start_incremental
repair_all $groute_setup_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_corners repaired

# --------------------------------------------------------------
# Judgement
# --------------------------------------------------------------
# Detailed routing takes most of the run, so it starts only from a
# global route whose timing is nearly met.
save_backend 9_global
set setup_wns [worst_slack -max -corner slow]
set hold_wns  [tcl::mathfunc::min {*}[lmap corner $timing_corners { worst_slack -min -corner $corner }]]
if {$setup_wns < $groute_setup_floor || $hold_wns < 0} {
    error [format "route: global route has setup %.3f ns (floor %.3f) and hold %.3f ns, see 9_global.odb" \
               $setup_wns $groute_setup_floor $hold_wns]
}

# --------------------------------------------------------------
# Antennas and fill
# --------------------------------------------------------------
# Diodes go in on the global routes. The rows are filled before
# detailed routing, so that the router checks its wires against the
# fill cells.
global_route -start_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental

filler_placement $fill_cells
global_connect
check_placement -verbose

# --------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------
file delete $backend_dir/route_drc.rpt
detailed_route -output_drc $backend_dir/route_drc.rpt -verbose 1

# Antenna violations left by the router are cured with diodes and
# routed again, a few rounds at most.
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set antennas [check_antennas -report_file $backend_dir/antenna.rpt]
    puts "route: antenna round $round, $antennas violations"
    if {!$antennas} break
    remove_fillers
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $backend_dir/route_drc.rpt -verbose 1
}

global_connect
check_supplies
puts "route: [count_markers $backend_dir/route_drc.rpt] router markers, [check_antennas] antenna violations"

# The database and the DEF are written before extraction, so that they
# hold the layout exactly as routed.
save_backend 9_route
write_def $backend_dir/9_route.def

# --------------------------------------------------------------
# Routed timing
# --------------------------------------------------------------
extract_corners $backend_dir/9_route
report_corners routed
