# ==============================================================
# router.tcl
# Router commands that the flow calls by neutral names
# ==============================================================
# The flow scripts keep to OpenROAD's commands. The few steps that only
# this router offers are reached through these procedures, which the
# back end sources from the ROUTER_HOOKS file that tools/backend.mk names.

# --------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------
# The tree builder spends skew on data paths unless -max_skew bounds it.
# The leaf clusters' drivers are picked from leaf_buffers when given.
proc build_clock_trees {max_skew {leaf_buffers {}}} {
    set leaves [expr {[llength $leaf_buffers] ? [list -sink_clustering_buffer $leaf_buffers] : {}}]
    clock_tree_synthesis -max_skew $max_skew {*}$leaves
}

proc balance_clock_trees {max_skew} {
    repair_clock_tree -no_timing -judge_by skew -max_skew $max_skew -rounds 4
}

# --------------------------------------------------------------
# Routing layers of single nets
# --------------------------------------------------------------
proc keep_nets_on_layers {names layers} {
    set_net_routing -layers $layers [get_nets $names]
}

# --------------------------------------------------------------
# Repair
# --------------------------------------------------------------
proc set_repair_effort {effort} {
    set_effort $effort
}

# Repair would otherwise buffer long nets against crosstalk, which no
# limit asks for.
proc leave_out_noise_repair {} {
    set_signoff_parts -noise_cures 0
}
