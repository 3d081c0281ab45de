# ==============================================================
# views.tcl
# Hand-off views of the final layout
# ==============================================================
# VIEW names the session. design writes the netlist, abstract and
# parasitics of each corner, constraints the grade's constraints at
# CLK_PERIOD, and slow or fast the grade's timing model of that corner.
# Each corner has a session of its own, because with both loaded the
# fast model takes the slow clock-to-output delays.

source flow/common.tcl
source flow/backend_settings.tcl

set view      $::env(VIEW)
set views_dir $backend_dir/views
file mkdir $views_dir
set ::clock_tree_built 1

if {$view eq "design"} {
    # ----------------------------------------------------------
    # Netlist, abstract and parasitics
    # ----------------------------------------------------------
    load_backend 10_eco
    write_verilog -remove_cells $fill_cells $views_dir/$top_module.v
    write_abstract_lef -bloat_occupied_layers $views_dir/$top_module.lef
    extract_corners $views_dir/$top_module
    puts "views: netlist, abstract and parasitics written"
} elseif {$view eq "constraints"} {
    # ----------------------------------------------------------
    # Constraints of the grade
    # ----------------------------------------------------------
    # The port delays count from the mean clock arrival with the
    # parasitics, so they are read first.
    set grade_dir $views_dir/$::env(GRADE)
    file mkdir $grade_dir
    load_backend 10_eco
    foreach corner $timing_corners {
        read_spef -corner $corner $views_dir/${top_module}_$corner.spef
    }
    read_constraints $view_sdc
    set_propagated_clock [all_clocks]

    # The models are timed from the same constraints without the
    # inputs' driving cell, which would otherwise be counted into
    # every arc from an input.
    write_sdc -digits 4 $grade_dir/$top_module.sdc
    set channel [open $grade_dir/$top_module.sdc]
    set lines [lmap line [split [read $channel] \n] {
        if {[string match set_driving_cell* $line]} continue
        set line
    }]
    close $channel
    set channel [open $grade_dir/${top_module}_model.sdc w]
    puts $channel [join $lines \n]
    close $channel
    puts [format "views: constraints at %s ns written" $::env(CLK_PERIOD)]
} elseif {$view in $timing_corners} {

    # ----------------------------------------------------------
    # Timing model of one corner
    # ----------------------------------------------------------
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(SRAM_LEFS) {
        read_lef $lef
    }
    if {$view eq "slow"} {
        read_liberty $::env(SLOW_LIB)
        set sram_views $::env(SRAM_SLOW_VIEWS)
    } else {
        read_liberty $::env(FAST_LIB)
        set sram_views $::env(SRAM_FAST_VIEWS)
    }
    foreach lib $sram_views {
        read_liberty $lib
    }
    read_db $backend_dir/10_eco.odb
    set grade_dir $views_dir/$::env(GRADE)
    read_sdc $grade_dir/${top_module}_model.sdc
    set_propagated_clock [all_clocks]
    read_spef $views_dir/${top_module}_$view.spef

    write_timing_model -library_name ${top_module}_$::env(GRADE)_$view -cell_name $top_module \
        $grade_dir/${top_module}_$view.lib
    puts [format "views: %s model at %s ns, setup wns %.3f, hold wns %.3f" $view $::env(CLK_PERIOD) \
              [worst_slack -max] [worst_slack -min]]

} else {
    error "views: VIEW is $view, not design, constraints or one of $timing_corners"
}
