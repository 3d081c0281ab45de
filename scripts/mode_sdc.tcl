# ==============================================================
# mode_sdc.tcl
# Constraints of one mode, resolved on the final layout
# ==============================================================
# The mode's SDC sources the interface constraints, and those take the
# port budgets from the mean clock arrival through the sign-off
# command's helper. Written out again after reading, every command
# stands alone, with the reference pins that the helper chose on this
# layout and its parasitics, and the file sources nothing.

source flow/common.tcl
source flow/backend_settings.tcl

set mode   $::env(SDC_MODE)
set output $::env(SDC_OUTPUT)
set views_dir $backend_dir/views
set ::clock_tree_built 1

load_backend 10_eco
foreach corner $timing_corners {
    read_spef -corner $corner $views_dir/${top_module}_$corner.spef
}

read_constraints constraints/${top_module}_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 4 $output

puts [format "handoff: %s constraints, setup wns %.3f, hold wns %.3f" $mode [worst_slack -max] [worst_slack -min]]
