# ==============================================================
# cts.tcl
# Clock trees, port budgets and timing repair
# ==============================================================

source flow/common.tcl
source flow/backend_settings.tcl
load_backend 7_stitch
read_backend_constraints

estimate_parasitics -placement
report_corners placed

# --------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------
# Setup repair takes out buffers it finds useless, and once took the
# buffer of coef_valid, which left the port on logic. Repair at the
# stitch stage can also swap a port buffer for an inverter. The one
# buffer or inverter on each port's net is kept as it is.
set kept 0
foreach port [[block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] in $clock_ports} continue
    set terms [$net getITerms]
    foreach term $terms {
        set inst [$term getInst]
        set name [[$inst getMaster] getName]
        if {$name eq $port_buffer
            || ([llength $terms] == 1 && [regexp {^sg13g2_(buf|inv)_\d+$} $name])} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
}
puts "timing: $kept port buffers kept from repair"

# --------------------------------------------------------------
# clk trunk
# --------------------------------------------------------------
# clk enters on the north edge. A chain of large buffers carries it
# down to the centre of the trellis region, near the middle of the die,
# and the tree starts there, so that no branch grows from the edge.
set clk_port [[block] findBTerm clk]
set clk_net  [$clk_port getNet]
set clk_pin  [[lindex [$clk_port getBPins] 0] getBBox]

set region [[[block] findRegion trellis_core] getBoundaries]
set region_box [lindex $region 0]
set tap_x [um [expr {([$region_box xMin] + [$region_box xMax]) / 2}]]
set tap_y [um [expr {([$region_box yMin] + [$region_box yMax]) / 2}]]
set port_x [um [$clk_pin xCenter]]
set port_y [um [[[block] getCoreArea] yMax]]

# Where the trellis region is opened for the trees, it is taken out
# here and put back at the end of the stage around every cell inside
# it, clock and repair cells included.
set trellis_box [list [$region_box xMin] [$region_box yMin] [$region_box xMax] [$region_box yMax]]
if {$open_trellis_for_trees} {
    odb::dbGroup_destroy [[block] findGroup trellis_core]
    odb::dbRegion_destroy [[block] findRegion trellis_core]
}

# The trunk runs south from the port, then east or west to the tap.
set south [expr {$port_y - $tap_y}]
set across [expr {$tap_x - $port_x}]
set length [expr {$south + abs($across)}]
set steps [expr {max(1, int(ceil($length / $trunk_step)))}]

# --------------------------------------------------------------
# SRAM clock pins off the tree
# --------------------------------------------------------------
# The SRAMs are clocked early from a branch of their own (SRAM clock
# branch, below), so their clock pins stay off the net that the tree
# builder balances.
set sram_clock_pins {}
foreach macro [macros] {
    foreach name {A_CLK A_BIST_CLK} {
        set term [$macro findITerm $name]
        if {[$term getNet] ne $clk_net} {
            error "clock: [plain_name $macro]/$name is not on clk"
        }
        $term disconnect
        lappend sram_clock_pins $term
    }
}
set sinks [lmap term [$clk_net getITerms] { set term }]

set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set driven $clk_net
set trunk {}
set trunk_nets [list $clk_net]
for {set step 0} {$step <= $steps} {incr step} {
    set along [expr {$length * $step / $steps}]
    if {$along <= $south} {
        set x $port_x
        set y [expr {$port_y - $along}]
    } else {
        set x [expr {$port_x + ($along - $south) * ($across < 0 ? -1 : 1)}]
        set y $tap_y
    }
    set buffer [odb::dbInst_create [block] $trunk_master clk_trunk_$step]
    set output [odb::dbNet_create [block] clk_trunk_net_$step]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $driven
    [$buffer findITerm X] connect $output
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    lappend trunk $buffer
    lappend trunk_nets $output
    set driven $output
}
foreach term $sinks {
    $term disconnect
    $term connect $driven
}
set tap_net $driven
puts [format "clock: clk trunk of %d buffers over %.0f um, tap at (%.0f, %.0f) with %d sinks" \
          [llength $trunk] $length $tap_x $tap_y [llength $sinks]]

# --------------------------------------------------------------
# Clock gate drivers
# --------------------------------------------------------------
# A clock gate's output is weak, so every gate drives its branch
# through a large buffer beside it. The tree builder places a branch's
# first cell near the middle of its registers, which can stand far from
# the gate even when the middle of the registers does not. One gate
# without a driver took 0.44 ns into 0.064 pF of wire on its own
# output, and its registers, a chain end among them, came 0.5 ns after
# the mean.
set gate_drivers {}
foreach inst [[block] getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {[llength [$net getITerms]] < 2} continue
    lassign [$inst getLocation] gate_x gate_y
    lappend gate_drivers [insert_buffer -buffer_cell $gate_drive_buffer -net [get_nets [$net getName]] \
                              -location [list [um $gate_x] [um $gate_y]] \
                              -buffer_name clock_gate_drive -net_name clock_gate_drive]
}
puts "clock: [llength $gate_drivers] clock gates get a driver"

global_connect
detailed_placement
foreach buffer [concat [lmap inst $trunk { $inst getName }] [lmap cell $gate_drivers { get_full_name $cell }]] {
    set_dont_touch [get_cells $buffer]
}

# --------------------------------------------------------------
# Trees
# --------------------------------------------------------------
# The tree builder starts the clk tree at the end of the trunk, which
# it keeps, and balances the branches behind the clock gates against
# the free ones. It may spend skew on purpose on data paths, up to
# tree_max_skew. The trees are evened out once more afterwards. On
# this design that took the port registers' worst offset from the mean
# at sign-off from 0.31 to 0.20 ns.
set_cts_config -sink_clustering_size $tree_fanout -buf_list $tree_buffers \
    -sink_clustering_max_diameter $tree_cluster_span
build_clock_trees $tree_max_skew $tree_leaf_buffers

# --------------------------------------------------------------
# Clock gate feeds
# --------------------------------------------------------------
# The tree builder hangs the gates of the largest branches, such as the
# state-file slots, on its first nets, whose wires span the core. Once
# routed, those gates' CLK pins read 177 ps at the typical corner. A
# gate over gate_slew_aim on the estimated wires gets a feed of its own
# before the trees are evened out, so that its branch is evened out as
# it will stay.
#
# The wires are those of a global route, because a gate's CLK net can
# run round an SRAM, which placement's estimate does not see. On the
# first layout of the release 1.3 netlist an input-buffer gate above a
# coefficient buffer hung on a leaf below it, read under 0.145 ns on
# the estimate and 176 ps at the typical corner once routed, and its
# late branch, buffered in the ECO, held port registers 0.33 ns from
# the mean.
proc inverting {inst} {
    return [string match *_inv_* [[$inst getMaster] getName]]
}

proc tree_cell {inst} {
    return [regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]
}

# A feed is a copy of the cell that drives the gate, placed beside the
# gate and fed from that cell's input, so that the long wire moves to
# the copy's input. None is added where that input has the full fanout.
proc feed_clock_gate {gate name} {
    set term [$gate findITerm CLK]
    set driver [[driver_of [$term getNet]] getInst]
    set source [[$driver findITerm A] getNet]
    if {[llength [lmap load [$source getITerms] { if {![$load isInputSignal]} continue; set load }]] >= $::tree_fanout} {
        return 0
    }
    set copy [odb::dbInst_create [block] [$driver getMaster] $name]
    set net [odb::dbNet_create [block] ${name}_net]
    $net setSigType CLOCK
    [$copy findITerm A] connect $source
    [$copy getFirstOutput] connect $net
    $term disconnect
    $term connect $net
    $copy setLocation {*}[$gate getLocation]
    $copy setPlacementStatus PLACED
    return 1
}

use_signoff_rc
set_global_route_layers
global_route -allow_congestion
estimate_parasitics -global_routing
set fed 0
set slow 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ *lgcp*"] {
    set pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[get_property $pin slew_max] <= $gate_slew_aim || ![llength $driver]
        || ![tree_cell [sta::sta_to_db_inst [get_cells -of_objects $driver]]]} continue
    incr slow
    incr fed [feed_clock_gate [sta::sta_to_db_inst $gate] clock_gate_feed_[expr {$fed + 1}]]
}
puts [format "clock: %d clock gates over %.3f ns of CLK slew, %d of them get a feed of their own" $slow $gate_slew_aim $fed]
if {$fed} {
    detailed_placement
}

balance_clock_trees $tree_max_skew

# --------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------
# The port delays count from the mean clock arrival, which the
# constraints find only once the tree stands and its wires are
# estimated with the sign-off via resistance. The wire settings that
# come with the constraints can drop the estimates, so the wires are
# estimated again before any arrival is read.
use_signoff_rc
estimate_parasitics -placement
set ::clock_tree_built 1
read_backend_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# --------------------------------------------------------------
# Port registers
# --------------------------------------------------------------
# Port registers outside port_skew_aim of the mean arrival at the slow
# corner are moved toward it in groups. A group is hung from a new
# buffer or inverter, whichever keeps the clock's sense, fed from its
# own net when it is early or from a net further up its own branch when
# it is late, never above its clock gate. Most late groups are scan
# chain ends deep in a gated branch. Each choice is tried on every group
# at once, and each group keeps the one that brings it nearest the mean.

# Mean clock arrival of the pins at the slow corner, midway between
# early and late as sign-off takes it
proc slow_arrival {clock terms} {
    set sum 0.0
    foreach term $terms {
        with_output_to_variable text [list report_arrival -scene slow -digits 6 [sta::db_to_sta_pin $term]]
        set head "($clock ^) r "
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            error "clock: no arrival of $clock at [[$term getInst] getName]"
        }
        set sum [expr {$sum + ($early + $late) / 2}]
    }
    return [expr {$sum / [llength $terms]}]
}

# Nets a group can hang from, with the cell that keeps the clock's
# sense there: its leaf net, then each net up its branch to the output
# of its clock gate.
proc group_sources {terms early} {
    set net [[lindex $terms 0] getNet]
    set invert 0
    set sources {}
    if {$early} {
        lappend sources [list $net 0]
    }
    for {set level 1} {$level <= $::port_skew_levels && !$early} {incr level} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![tree_cell [$driver getInst]]} break
        set invert [expr {$invert != [inverting [$driver getInst]]}]
        set net [[[$driver getInst] findITerm A] getNet]
        if {[llength [$net getBTerms]]} break

        # A clock gate's own output is weak, and a group hung on it
        # through a long wire came 0.42 ns late once routed.
        set above [driver_of $net]
        if {$above eq "NULL" || ![tree_cell [$above getInst]]} break
        lappend sources [list $net $invert]
    }
    set options {}
    foreach source $sources {
        lassign $source net invert
        foreach size $::port_skew_sizes {
            lappend options [list $net [expr {$invert ? "sg13g2_inv_$size" : "sg13g2_buf_$size"}]]
        }
    }
    return $options
}

# A late group can also take a larger leaf driver, which loads no net
# above it.
proc leaf_sizes {terms} {
    set driver [driver_of [[lindex $terms 0] getNet]]
    if {$driver eq "NULL" || ![tree_cell [$driver getInst]]} {
        return {}
    }
    set master [[[$driver getInst] getMaster] getName]
    regexp {^(sg13g2_(?:buf|inv)_)(\d+)$} $master -> stem size
    return [lmap larger {4 8 16} {
        if {$larger <= $size} continue
        list [$driver getInst] $master $stem$larger
    }]
}

# Moves the pins onto a new cell fed from the source net, or returns
# NULL where that net is full
proc hang_group {terms source master} {
    set loads 0
    set cells 0
    foreach term [$source getITerms] {
        if {![$term isInputSignal]} continue
        incr loads
        incr cells [string match port_skew_* [[$term getInst] getName]]
    }
    if {$source ne [[lindex $terms 0] getNet] && ($loads >= $::tree_fanout || $cells >= $::port_skew_per_net)} {
        return NULL
    }
    set number [incr ::port_skew_cells]
    set cell [odb::dbInst_create [block] [[ord::get_db] findMaster $master] port_skew_$number]
    set net [odb::dbNet_create [block] port_skew_net_$number]
    $net setSigType CLOCK
    [$cell findITerm A] connect $source
    [$cell getFirstOutput] connect $net
    set x 0.0
    set y 0.0
    foreach term $terms {
        lassign [[$term getInst] getLocation] load_x load_y
        set x [expr {$x + double($load_x) / [llength $terms]}]
        set y [expr {$y + double($load_y) / [llength $terms]}]
        $term disconnect
        $term connect $net
    }
    $cell setLocation [expr {round($x)}] [expr {round($y)}]
    $cell setPlacementStatus PLACED
    return $cell
}

proc unhang_group {terms leaf cell} {
    set net [[$cell getFirstOutput] getNet]
    foreach term $terms {
        $term disconnect
        $term connect $leaf
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
}

# The clock gate nearest above a clock pin, or NULL on a free branch
proc gate_above {term} {
    set net [$term getNet]
    while {[set driver [driver_of $net]] ne "NULL"} {
        set inst [$driver getInst]
        if {[string match *lgcp* [[$inst getMaster] getName]]} {
            return $inst
        }
        if {![tree_cell $inst]} break
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# Flops behind a clock gate, through the tree cells of its branch
proc gate_flops {gate} {
    set count 0
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[tree_cell $inst]} {
                lappend nets [[$inst getFirstOutput] getNet]
            } elseif {[[$term getMTerm] getName] eq "CLK"} {
                incr count
            }
        }
    }
    return $count
}

set port_skew_cells 0
set port_pins [port_registers]
foreach clock {clk hclk} {
    for {set round 1} {$round <= $port_skew_rounds} {incr round} {
        set arrivals [flop_arrivals $clock slow]
        set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]

        # A gated branch whose port registers lie outside the aim on
        # average is moved as a whole by its gate's CLK pin, and the
        # rest in groups by leaf net. Each group is its moved pins and
        # the clock pins it is judged by.
        set gated [dict create]
        dict for {pin latency} $arrivals {
            if {![dict exists $port_pins [get_full_name $pin]]} continue
            set term [sta::sta_to_db_pin $pin]
            set gate [gate_above $term]
            if {$gate ne "NULL"} {
                dict lappend gated $gate [list $term [expr {$latency - $mean}]]
            }
        }
        set groups [dict create]
        set whole [dict create]
        dict for {gate entries} $gated {
            set offset [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 1 }]] / [llength $entries]}]
            if {abs($offset) <= $port_skew_aim || 2 * [llength $entries] < [gate_flops $gate]} continue
            set clock_pin [$gate findITerm CLK]
            dict set groups [list [$clock_pin getNet] [expr {$offset < 0}]] \
                [list [list $clock_pin] [lmap entry $entries { lindex $entry 0 }]]
            foreach entry $entries {
                dict set whole [lindex $entry 0] 1
            }
        }
        set early 0
        set late  0
        dict for {pin latency} $arrivals {
            if {![dict exists $port_pins [get_full_name $pin]] || abs($latency - $mean) <= $port_skew_aim} continue
            incr [expr {$latency < $mean ? "early" : "late"}]
            set term [sta::sta_to_db_pin $pin]
            if {[dict exists $whole $term]} continue
            set key [list [$term getNet] [expr {$latency < $mean}]]
            if {[dict exists $groups $key]} {
                lassign [dict get $groups $key] moved judged
                dict set groups $key [list [lappend moved $term] [lappend judged $term]]
            } else {
                dict set groups $key [list [list $term] [list $term]]
            }
        }
        if {![dict size $groups]} {
            puts [format "clock: %s round %d, mean arrival %.3f ns, every port register within %.2f ns" \
                      $clock $round $mean $port_skew_aim]
            break
        }

        # Every group tries its n-th choice in trial n.
        set best [dict create]
        set choices [dict create]
        dict for {key group} $groups {
            lassign $group moved judged
            dict set best $key [list [expr {abs([slow_arrival $clock $judged] - $mean)}] {}]
            set sizes [expr {[lindex $key 1] || [llength $moved] < [llength $judged] ? {} : [leaf_sizes $moved]}]
            dict set choices $key [concat [group_sources $moved [lindex $key 1]] $sizes]
        }
        set trials [tcl::mathfunc::max {*}[lmap list [dict values $choices] { llength $list }]]
        for {set trial 0} {$trial < $trials} {incr trial} {
            set tried [dict create]
            dict for {key group} $groups {
                set choice [lindex [dict get $choices $key] $trial]
                if {![llength $choice]} continue
                if {[llength $choice] == 3} {
                    [lindex $choice 0] swapMaster [[ord::get_db] findMaster [lindex $choice 2]]
                    dict set tried $key {}
                } elseif {[set cell [hang_group [lindex $group 0] {*}$choice]] ne "NULL"} {
                    dict set tried $key $cell
                }
            }
            estimate_parasitics -placement
            dict for {key cell} $tried {
                set offset [expr {abs([slow_arrival $clock [lindex [dict get $groups $key] 1]] - $mean)}]
                if {$offset < [lindex [dict get $best $key] 0]} {
                    dict set best $key [list $offset [lindex [dict get $choices $key] $trial]]
                }
            }
            dict for {key cell} $tried {
                set choice [lindex [dict get $choices $key] $trial]
                if {$cell eq ""} {
                    [lindex $choice 0] swapMaster [[ord::get_db] findMaster [lindex $choice 1]]
                } else {
                    unhang_group [lindex [dict get $groups $key] 0] [lindex $key 0] $cell
                }
            }
        }

        # Best choices, and drivers left without loads
        set moved 0
        set branches 0
        dict for {key group} $groups {
            set choice [lindex [dict get $best $key] 1]
            if {[llength $choice] == 3} {
                [lindex $choice 0] swapMaster [[ord::get_db] findMaster [lindex $choice 2]]
                incr moved [llength [lindex $group 1]]
                continue
            }
            if {![llength $choice] || [hang_group [lindex $group 0] {*}$choice] eq "NULL"} continue
            incr moved [llength [lindex $group 1]]
            if {[string match *lgcp* [[[[lindex $group 0 0] getInst] getMaster] getName]]} {
                incr branches [llength [lindex $group 1]]
            }
            set leaf [lindex $key 0]
            if {[llength [$leaf getITerms]] == 1} {
                odb::dbInst_destroy [[driver_of $leaf] getInst]
                odb::dbNet_destroy $leaf
            }
        }
        puts [format "clock: %s round %d, mean arrival %.3f ns, %d early and %d late port registers, %d moved, %d of them with their gate" \
                  $clock $round $mean $early $late $moved $branches]
        if {!$moved} break
        detailed_placement
        estimate_parasitics -placement
    }
}
estimate_parasitics -placement

# --------------------------------------------------------------
# SRAM clock branch
# --------------------------------------------------------------
# An SRAM's read data comes 5.2 to 5.5 ns after its clock at the slow
# corner, which with the capture flop's setup, the uncertainty and the
# derates is more than the 5.612 ns period. Each SRAM is therefore
# clocked early, from a chain of its own that starts on a trunk net
# and ends in one driver beside its clock pins, so that its A_CLK slew
# stays low. The chain starts on the latest trunk net whose late
# arrival at A_CLK comes at least the type's offset before the early
# arrival at the SRAM's earliest capture register, both at the slow
# corner (back-end document, section 11). Its cells are kept as placed,
# and an SRAM that no trunk net serves stops the flow.
use_signoff_rc
estimate_parasitics -placement

# Early and late arrival of a clock pin at the slow corner
proc slow_edges {term} {
    with_output_to_variable text [list report_arrival -scene slow -digits 6 [sta::db_to_sta_pin $term]]
    set at [string first "(clk ^) r " $text]
    if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} {
        error "clock: no arrival of clk at [[$term getInst] getName]"
    }
    return [list $early $late]
}

# A point outside every SRAM and its halo, nearest to the one given
proc off_macros {x y} {
    set halo [dbu $::sram_halo]
    foreach macro [macros] {
        set box [$macro getBBox]
        set x_min [expr {[$box xMin] - $halo}]
        set x_max [expr {[$box xMax] + $halo}]
        set y_min [expr {[$box yMin] - $halo}]
        set y_max [expr {[$box yMax] + $halo}]
        if {$x <= $x_min || $x >= $x_max || $y <= $y_min || $y >= $y_max} continue
        set moves [list [list $x_min $y [expr {$x - $x_min}]] [list $x_max $y [expr {$x_max - $x}]] \
                        [list $x $y_min [expr {$y - $y_min}]] [list $x $y_max [expr {$y_max - $y}]]]
        lassign [lindex [lsort -real -index 2 $moves] 0] x y
    }
    return [list $x $y]
}

proc sram_chain {source pins name} {
    set driver [driver_of $source]
    if {$driver eq "NULL"} {
        set box [[lindex [[lindex [$source getBTerms] 0] getBPins] 0] getBBox]
        set from_x [$box xCenter]
        set from_y [[[block] getCoreArea] yMax]
    } else {
        lassign [[$driver getInst] getLocation] from_x from_y
    }
    set box [[lindex $pins 0] getBBox]
    set to_x [$box xCenter]
    set to_y [$box yCenter]
    set across [expr {abs($to_x - $from_x)}]
    set length [expr {$across + abs($to_y - $from_y)}]
    set steps [expr {max(1, int(ceil([um $length] / $::sram_clock_step)))}]
    set cells {}
    set driven $source
    for {set step 1} {$step <= $steps} {incr step} {
        set along [expr {double($length) * $step / $steps}]
        if {$along <= $across} {
            set x [expr {$from_x + round($along) * ($to_x < $from_x ? -1 : 1)}]
            set y $from_y
        } else {
            set x $to_x
            set y [expr {$from_y + round($along - $across) * ($to_y < $from_y ? -1 : 1)}]
        }
        set master [expr {$step == $steps ? $::sram_clock_driver : $::sram_clock_buffer}]
        set cell [odb::dbInst_create [block] [[ord::get_db] findMaster $master] ${name}_$step]
        set net [odb::dbNet_create [block] ${name}_net_$step]
        $net setSigType CLOCK
        [$cell findITerm A] connect $driven
        [$cell findITerm X] connect $net
        $cell setLocation {*}[off_macros $x $y]
        $cell setPlacementStatus PLACED
        lappend cells $cell
        set driven $net
    }
    foreach pin $pins {
        $pin connect $driven
    }
    return $cells
}

proc unchain {cells pins} {
    foreach pin $pins {
        $pin disconnect
    }
    foreach cell $cells {
        set net [[$cell findITerm X] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
    }
}

# Clock pins of each SRAM's capture registers
set capture_pins [dict create]
foreach inst [[block] getInsts] {
    if {[regexp {^(.*)\.rdata\[\d+\]} [plain_name $inst] -> unit] && [$inst findITerm CLK] ne "NULL"} {
        dict lappend capture_pins $unit [$inst findITerm CLK]
    }
}

# The earliest capture register's early arrival less the SRAM's late
# arrival
proc sram_offset {pins captures} {
    set late [lindex [slow_edges [lindex $pins 0]] 1]
    set earliest [tcl::mathfunc::min {*}[lmap term $captures { lindex [slow_edges $term] 0 }]]
    return [list [expr {$earliest - $late}] $earliest $late]
}

set sram_cells {}
foreach macro [macros] {
    set pins [lmap term $sram_clock_pins { if {[$term getInst] ne $macro} continue; set term }]
    set unit [regsub {\.u_macro$} [plain_name $macro] {}]
    if {![dict exists $capture_pins $unit]} {
        error "clock: [plain_name $macro] has no capture registers $unit.rdata"
    }
    set captures [dict get $capture_pins $unit]
    set aim [dict get $sram_clock_early [regsub {^.*_(\d+x\d+)_.*$} [[$macro getMaster] getName] {\1}]]
    set name sram_clock_[regsub -all {\W} $unit _]

    # Latest trunk net first, the port's net last
    set chosen {}
    foreach source [lreverse $trunk_nets] {
        set cells [sram_chain $source $pins $name]
        estimate_parasitics -placement
        lassign [sram_offset $pins $captures] offset earliest late
        if {$offset >= $aim} {
            set chosen [list $source $cells]
            break
        }
        unchain $cells $pins
    }
    if {![llength $chosen]} {
        error [format "clock: no trunk net clocks %s %.2f ns before its capture registers" [plain_name $macro] $aim]
    }
    lassign $chosen source cells
    lappend sram_cells {*}$cells
    puts [format "clock: %s A_CLK late %.3f ns, earliest capture register early %.3f ns, offset %.3f ns (aim %.2f), from %s through %d cells" \
              [plain_name $macro] $late $earliest $offset $aim [$source getName] [llength $cells]]
}
detailed_placement
foreach cell $sram_cells {
    set_dont_touch [get_cells [$cell getName]]
}

estimate_parasitics -placement

report_clock_skew
report_clock_latency
report_corners tree

# --------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------
# Cures of crosstalk are left out: no limit asks for them, and they
# buffer every long net into a reset or an SRAM pin.
leave_out_noise_repair
set_repair_effort $repair_effort

repair_all $setup_margin

# Cells on paths with room to spare are given smaller sizes again,
# because repair at 5.612 ns sizes up more than the 53% utilization of
# the outline leaves room for (back-end document, section 11.6).
repair_timing -recover_power $recover_percent -setup_margin $recover_setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners repaired
foreach clock {clk hclk} {
    lassign [worst_port_offset $clock slow $port_pins] offset pin mean
    puts [format "clock: %s port registers within %.3f ns of the mean arrival %.3f ns at the slow corner, worst %s" \
              $clock [expr {abs($offset)}] $mean $pin]
}

if {$open_trellis_for_trees} {
    lassign $trellis_box x0 y0 x1 y1
    set region [odb::dbRegion_create [block] trellis_core]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region trellis_core]
    set count 0
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} continue
        set box [$inst getBBox]
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
            $group addInst $inst
            incr count
        }
    }
    puts "clock: trellis region put back around its $count cells"
}

global_connect
check_supplies
save_backend 8_cts
