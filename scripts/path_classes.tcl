# ==============================================================
# path_classes.tcl
# Setup misses of a routed layout by path class
# ==============================================================
# Reads the database given as CLASSES_ODB, extracts it with the
# sign-off rules and times functional mode at the slow corner with the
# grade's CLK_PERIOD. Every endpoint below CLASSES_SLACK is counted in
# the first class that its path matches.

source flow/common.tcl
source flow/backend_settings.tcl

set backend_dir [file dirname $::env(CLASSES_ODB)]
set out_dir $::env(CLASSES_DIR)
file mkdir $out_dir
load_backend [file rootname [file tail $::env(CLASSES_ODB)]]
extract_corners $out_dir/classes
set ::clock_tree_built 1
read_constraints $view_sdc
set_propagated_clock [all_clocks]

set slack_bound $::env(CLASSES_SLACK)

# --------------------------------------------------------------
# Classes
# --------------------------------------------------------------
# Each class is a test on the start and end instance names, in order.
set classes {
    "SRAM read"              {[string match *.u_macro $start]}
    "SRAM input"             {[string match *.u_macro $end]}
    "port"                   {$start eq "" || $end eq ""}
    "AHB-Lite handshake"     {[string match u_ahb_slave.* $end] || [string match u_ahb_slave.* $start]}
    "ACS and state-file loop" {[regexp {^(u_state_file|g_acs)} $end]}
    "branch cost"            {[string match u_branch_cost.* $end]}
    "terminal cost"          {[string match u_terminal_cost.* $end]}
    "traceback"              {[string match u_traceback.* $end]}
    "formatter"              {[string match u_output_format.* $end]}
    "input buffer"           {[string match u_input_buffer.* $end]}
    "BIST"                   {[string match u_bist.* $end]}
    "other"                  {1}
}

proc instance_of {pin} {
    set object [sta::sta_to_db_pin $pin]
    if {$object eq "NULL"} {
        return ""
    }
    return [plain_name [$object getInst]]
}

set ends [find_timing_paths -path_delay max -scenes slow -sort_by_slack -slack_max $slack_bound \
              -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]

set counts [dict create]
set worst  [dict create]
set total  [dict create]
set report [open $out_dir/paths.rpt w]
foreach path_end $ends {
    set slack [get_property $path_end slack]
    set start_pin [get_property $path_end startpoint]
    set end_pin   [get_property $path_end endpoint]
    set start [expr {[$start_pin is_top_level_port] ? "" : [instance_of $start_pin]}]
    set end   [expr {[$end_pin is_top_level_port] ? "" : [instance_of $end_pin]}]
    foreach {name test} $classes {
        if {[expr $test]} break
    }
    dict incr counts $name
    if {![dict exists $total $name]} {
        dict set total $name 0.0
    }
    dict set total $name [expr {[dict get $total $name] + $slack}]
    if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list $slack [get_full_name $start_pin] [get_full_name $end_pin]]
    }
    puts $report [format "%8.3f  %-24s %s -> %s" $slack $name [get_full_name $start_pin] [get_full_name $end_pin]]
}
close $report

# --------------------------------------------------------------
# Table
# --------------------------------------------------------------
puts [format "classes: period %.3f ns, slow corner, endpoints below %.3f ns: %d" \
          $::env(CLK_PERIOD) $slack_bound [llength $ends]]
puts [format "%-26s %9s %9s %10s  %s" class endpoints worst total "worst path"]
foreach {name test} $classes {
    if {![dict exists $counts $name]} continue
    lassign [dict get $worst $name] slack from to
    puts [format "%-26s %9d %9.3f %10.2f  %s -> %s" $name [dict get $counts $name] $slack \
              [dict get $total $name] $from $to]
}
