# ==============================================================
# eco.tcl
# Timing ECO rounds on the routed database
# ==============================================================

source flow/common.tcl
source flow/backend_settings.tcl
load_backend 9_route

# The parasitics come before the constraints, so that the port delays
# count from the mean clock arrival of the routed tree.
extract_corners $backend_dir/10_eco
set ::clock_tree_built 1
read_backend_constraints
state_file_margins
set hold_margin $eco_hold_margin
set_propagated_clock [all_clocks]
set_repair_effort $repair_effort
report_corners routed
set port_pins [port_registers]

# --------------------------------------------------------------
# Change tracking
# --------------------------------------------------------------
# A net is rerouted when a cell on it is new, resized or moved, or
# when its pins changed. Each net is described by its pins with their
# cells' masters and places, before and after a round.
proc net_pins {net} {
    set pins {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        lappend pins [list [$inst getName] [[$term getMTerm] getName] \
                          [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return [lsort $pins]
}

proc signal_nets {} {
    return [lmap net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        set net
    }]
}

# Drivers of clock pins whose slew at the slow corner passes the aim of
# their kind, gate_slew_aim at clock gates and clock_slew_aim at
# flip-flops and SRAMs
proc slow_clock_drivers {} {
    set drivers {}
    foreach pin [get_pins -hierarchical {*/CLK */A_CLK */A_BIST_CLK}] {
        set gate [string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]
        if {[get_property $pin slew_max] <= ($gate ? $::gate_slew_aim : $::clock_slew_aim)} continue
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {![llength $driver]} continue
        set cell [get_cells -of_objects $driver]

        # The SRAM clock chains are kept as the tree stage built them,
        # for their early offset, and the sign-off checks judge their
        # slew against the SRAMs' own limit.
        if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
        if {[dict exists $::clock_upsize [get_property $cell ref_name]]} {
            dict set drivers [get_full_name $cell] $cell
        }
    }
    return [dict values $drivers]
}

# Clock gates over gate_slew_aim whose driver has no larger size get a
# buffer of their own. On one layout a gate hung 275 um from its
# sg13g2_buf_16 leaf driver and read 156.9 ps at the typical corner.
# Gates whose buffer was refused are left as they are.
set refused_gates [dict create]

proc slow_gates {} {
    set gates {}
    foreach pin [get_pins -hierarchical */CLK] {
        set cell [get_cells -of_objects $pin]
        if {![string match *lgcp* [get_property $cell ref_name]]} continue
        if {[get_property $pin slew_max] <= $::gate_slew_aim} continue
        if {[dict exists $::refused_gates [get_full_name $cell]]} continue
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {![llength $driver]} continue
        set master [get_property [get_cells -of_objects $driver] ref_name]
        if {[dict exists $::clock_upsize $master] || ![regexp {^sg13g2_(buf|inv)_\d+$} $master]} continue
        lappend gates [sta::sta_to_db_inst $cell]
    }
    return $gates
}

# The buffer stands beside the gate at the end of the long wire, so
# that the driver and the other loads of its net keep their timing. A
# copy of the driver fed from the driver's input would hang the wire
# and a large input on a net near the root of the tree. On the release
# 1.1 netlist such a copy loaded a net one level below the clk trunk,
# whose other branches then came up to 0.10 ns later while the fed
# gate's branch came 0.22 ns earlier, and nothing evens the tree out
# after routing.
proc buffer_gate {gate name} {
    set term   [$gate findITerm CLK]
    set old    [$term getNet]
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $::gate_buffer] $name]
    set net    [odb::dbNet_create [block] ${name}_net]
    $net setSigType CLOCK
    $term disconnect
    [$buffer findITerm A] connect $old
    [$buffer getFirstOutput] connect $net
    $term connect $net
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    return [list $buffer $old]
}

proc unbuffer_gate {gate buffer old} {
    set term [$gate findITerm CLK]
    set net  [$term getNet]
    $term disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $term connect $old
}

# Worst setup and hold slack at the slow and the fast corner
proc worst_slacks {} {
    set slacks {}
    foreach corner $::timing_corners {
        lappend slacks [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]
    }
    return $slacks
}

# Timing is closed when every setup slack keeps eco_setup_goal and
# every hold slack eco_hold_goal, and the design rules when every slew
# and load keeps half of the repair's margin to its limit and no clock
# pin passes the slew aim.
proc closed {} {
    if {[llength [slow_clock_drivers]] || [llength [slow_gates]]} {
        return 0
    }
    foreach corner $::timing_corners {
        if {[worst_slack -max -corner $corner] < $::eco_setup_goal
            || [worst_slack -min -corner $corner] < $::eco_hold_goal} {
            return 0
        }
    }
    set margin [expr {$::limit_margin / 200.0}]
    return [expr {[sta::max_slew_check_slack_limit] >= $margin && [sta::max_capacitance_check_slack_limit] >= $margin
                  && ![sta::max_fanout_violation_count]}]
}

# --------------------------------------------------------------
# SRAM ties
# --------------------------------------------------------------
# The scan stage's tie repair gives every tied SRAM pin a cell of its
# own, some 560 of them along the pin edges. On the routed layout an
# SRAM's pins of one value share a tie in runs of at most eight
# neighbours, the library's fanout limit, and the other ties are
# removed. Tie nets carry no timing, so the placement, tree and repairs
# stay as routed. The shared nets are kept from the rounds' repairs,
# which would give each pin its own tie again.
file delete $backend_dir/eco_drc.rpt
remove_fillers
global_route -start_incremental
set sram_ties_kept    0
set sram_ties_removed 0
foreach macro [macros] {
    foreach master {sg13g2_tielo sg13g2_tiehi} {
        set loads {}
        foreach term [$macro getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} continue
            set tie [driver_of $net]
            if {$tie eq "NULL" || [[[$tie getInst] getMaster] getName] ne $master} continue
            lappend loads [list [[$term getBBox] xCenter] [[$term getBBox] yCenter] $term $tie]
        }
        set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
        for {set first 0} {$first < [llength $loads]} {incr first 8} {
            set group [lrange $loads $first [expr {$first + 7}]]
            set shared_net [[lindex $group 0 3] getNet]
            foreach load [lrange $group 1 end] {
                lassign $load x y term tie
                set old_net [$tie getNet]
                $term disconnect
                $term connect $shared_net
                odb::dbInst_destroy [$tie getInst]
                odb::dbNet_destroy $old_net
                incr sram_ties_removed
            }
            if {[llength $group] > 1 && [$shared_net getWire] ne "NULL"} {
                odb::dbWire_destroy [$shared_net getWire]
            }
            $shared_net setDoNotTouch 1
            incr sram_ties_kept
        }
    }
}
global_route -end_incremental
detailed_route -output_drc $backend_dir/eco_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
extract_corners $backend_dir/10_eco
report_corners "ties"
puts "eco: SRAM pins tied by $sram_ties_kept shared ties, $sram_ties_removed ties removed"

# --------------------------------------------------------------
# Rounds
# --------------------------------------------------------------
set round 0
set gate_buffers 0
while {![closed] && $round < $eco_rounds} {
    incr round
    set before [dict create]
    foreach net [signal_nets] {
        dict set before [$net getName] [net_pins $net]
    }
    set placed [dict create]
    foreach inst [[block] getInsts] {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    remove_fillers
    global_route -start_incremental
    set upsized [slow_clock_drivers]
    foreach cell $upsized {
        replace_cell $cell [dict get $clock_upsize [get_property $cell ref_name]]
    }
    puts "eco: round $round upsizes [llength $upsized] clock drivers"

    # A gate buffer still delays the gate's branch by some 0.1 ns. It is
    # taken out again where a worst setup slack falls by more than a
    # picosecond and ends below eco_setup_margin, the aim of this
    # stage's repair. A hold miss that it causes is left to the hold
    # repair that follows, because the gate's slew is a limit and hold
    # is mended at the flops' inputs. On the first layout of the
    # release 1.3 netlist a refused buffer left a gate at 176 ps of CLK
    # slew at the typical corner, over the limit of 150 ps.
    set buffered 0
    set refused 0
    foreach gate [slow_gates] {
        set worst_before [worst_slacks]
        set trial [buffer_gate $gate eco_gate_buffer_[expr {$gate_buffers + 1}]]
        set worst_after [worst_slacks]
        foreach old $worst_before new $worst_after aim [list $eco_setup_margin -inf $eco_setup_margin -inf] {
            if {$new < $old - 0.001 && $new < $aim} {
                unbuffer_gate $gate {*}$trial
                puts [format "eco: buffer of %s refused, worst slacks %s ns would become %s ns" [plain_name $gate] \
                          [join [lmap value $worst_before { format %.3f $value }] /] \
                          [join [lmap value $worst_after { format %.3f $value }] /]]
                dict set refused_gates [plain_name $gate] 1
                incr refused
                set trial {}
                break
            }
        }
        if {[llength $trial]} {
            incr gate_buffers
            incr buffered
        }
    }
    puts "eco: round $round buffers $buffered clock gates, refuses $refused"
    repair_all $eco_setup_margin

    # Cells that the repair left alone are locked, so that the
    # legalizer moves only new and resized ones.
    set locked {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name] && [$inst getPlacementStatus] eq "PLACED"
            && [dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set touched 0
    foreach net [signal_nets] {
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
    global_route -end_incremental
    puts "eco: round $round reroutes $touched nets"

    # Rerouted long nets can break the antenna rules again, so the
    # diodes are repaired once more ahead of the fill.
    detailed_route -output_drc $backend_dir/eco_drc.rpt -verbose 1
    for {set pass 1} {$pass <= $antenna_rounds} {incr pass} {
        if {![check_antennas -report_file $backend_dir/eco_antenna.rpt]} break
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        detailed_placement
        detailed_route -output_drc $backend_dir/eco_drc.rpt -verbose 1
    }
    filler_placement $fill_cells
    global_connect

    extract_corners $backend_dir/10_eco
    report_corners "eco $round"
}

# --------------------------------------------------------------
# Nets on Metal2
# --------------------------------------------------------------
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

# --------------------------------------------------------------
# Results
# --------------------------------------------------------------
if {[closed]} {
    puts "eco: timing and design rules met at both corners after $round rounds"
} else {
    puts "eco: timing or design rules still fail after $round rounds"
}
dict for {gate _} $refused_gates {
    puts [format "eco: clock gate %s keeps %.3f ns of CLK slew at the slow corner, its buffer refused" \
              $gate [get_property [get_pins $gate/CLK] slew_max]]
}
foreach clock {clk hclk} {
    lassign [worst_port_offset $clock slow $port_pins] offset pin mean
    puts [format "clock: %s port registers within %.3f ns of the mean arrival %.3f ns at the slow corner, worst %s" \
              $clock [expr {abs($offset)}] $mean $pin]
}
check_placement -verbose
check_supplies
puts "eco: [count_markers $backend_dir/eco_drc.rpt] router markers, [check_antennas] antenna violations"

save_backend 10_eco
write_def $backend_dir/final.def
