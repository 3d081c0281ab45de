# ==============================================================
# wide_metal2_nets.tcl
# Wide layout of release 1.5: one spare tie net on Metal2
# ==============================================================
# Part of the ECO stage (flow/eco.tcl, after the rounds) from commit
# 97a2522 to release 1.5 (commit 273172b), where it ran for the wide
# outline with eco_metal2_nets set to spare_013_low_1. Sign-off's
# extraction read that net open where its Metal3 segment starts at the
# top of a via written after it, though routing and LVS found it whole.
# The build no longer sources this file: the wide layouts of releases
# 1.6 and 1.7 extract whole without it, and the same step, now in
# flow/eco.tcl, routes the one such net of the 3:2 layout of release 1.7.

if {[llength $eco_metal2_nets]} {
    remove_fillers
    global_route -start_incremental
    foreach name $eco_metal2_nets {
        set net [[block] findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            error "eco: $name is no routed net of the layout"
        }
        odb::dbWire_destroy [$net getWire]
    }
    keep_nets_on_layers $eco_metal2_nets Metal2
    global_route -end_incremental
    detailed_route -output_drc $backend_dir/eco_drc.rpt -verbose 1
    filler_placement $fill_cells
    global_connect
    extract_corners $backend_dir/10_eco
    report_corners "eco nets"
    puts "eco: [llength $eco_metal2_nets] nets routed again on Metal2: $eco_metal2_nets"
}

