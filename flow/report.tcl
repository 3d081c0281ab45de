# ==============================================================
# report.tcl
# Timing of the placed layout by path class
# ==============================================================
# The placed layout is timed in functional mode, with ideal clocks,
# estimated wires, 5% derates and the scan flops in place.

source flow/common.tcl
load_libraries
read_db $flow_dir/7_stitch.odb
read_constraints constraints/wigton_tq_func.sdc
estimate_parasitics -placement

set report $flow_dir/placed_timing.rpt
set state_file_clocks [get_pins {u_state_file.*/CLK}]
set state_file_data   [get_pins {u_state_file.*/D}]
set acs_clocks        [get_pins {g_acs*/CLK}]
set acs_data          [get_pins {g_acs*/D}]
set srams             [get_cells {*.u_macro}]

set classes [list \
    "ACS loop, state file to ACS"  [list -from $state_file_clocks -to $acs_data] \
    "ACS loop, ACS to state file"  [list -from $acs_clocks -to $state_file_data] \
    "SRAM reads"                   [list -from $srams] \
    "SRAM writes"                  [list -to $srams] \
    "Input ports"                  [list -from [all_inputs -no_clocks]] \
    "Output ports"                 [list -to [all_outputs]]]

# Summary
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report

# Worst path of each class
foreach {name options} $classes {
    with_output_to_variable text {report_checks -path_delay max {*}$options -format end}
    regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack
    puts [format "report: %-28s worst setup slack %6.2f ns" $name $slack]
    puts $text
    report_checks -path_delay max {*}$options -fields {fanout cap slew} >> $report
}
