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
# buffer of coef_valid, which left the port on logic. The buffers next
# to the ports are kept as they are.
set kept 0
foreach port [[block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[[$inst getMaster] getName] eq $port_buffer} {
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

# The trunk runs south from the port, then east or west to the tap.
set south [expr {$port_y - $tap_y}]
set across [expr {$tap_x - $port_x}]
set length [expr {$south + abs($across)}]
set steps [expr {max(1, int(ceil($length / $trunk_step)))}]
set sinks [lmap term [$clk_net getITerms] { set term }]

set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set driven $clk_net
set trunk {}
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
# A clock gate's output is weak, and placement leaves many gates far
# from the registers they clock, since it follows their enables. A
# gate that stands more than gate_drive_distance from the middle of
# its registers drives them through a large buffer beside it, so that
# the long wire to its tree does not slow the gated branch.
set gate_drivers {}
foreach inst [[block] getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set loads [lmap term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set term
    }]
    if {![llength $loads]} continue
    set x 0
    set y 0
    foreach term $loads {
        lassign [[$term getInst] getLocation] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
    }
    lassign [$inst getLocation] gate_x gate_y
    set distance [um [expr {abs($gate_x - $x / [llength $loads]) + abs($gate_y - $y / [llength $loads])}]]
    if {$distance <= $gate_drive_distance} continue
    lappend gate_drivers [insert_buffer -buffer_cell $gate_drive_buffer -net [get_nets [$net getName]] \
                              -location [list [um $gate_x] [um $gate_y]] \
                              -buffer_name clock_gate_drive -net_name clock_gate_drive]
}
puts "clock: [llength $gate_drivers] clock gates far from their registers get a driver"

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
balance_clock_trees $tree_max_skew

# --------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------
# The port delays count from the mean clock arrival, which the
# constraints find only once the tree stands and its wires are
# estimated.
estimate_parasitics -placement
set ::clock_tree_built 1
read_backend_constraints
set_propagated_clock [all_clocks]

# Port registers that the tree reaches early are moved toward the mean
# arrival at the slow corner by a buffer in front of their clock pins,
# grouped by leaf net. The tree cannot make a late one earlier.
set port_pins [port_registers]
foreach clock {clk hclk} {
    set latencies [dict get [::clock_arrival::sinks $clock] slow]
    set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
    set early [dict create]
    dict for {pin latency} $latencies {
        if {$latency >= $mean - $port_skew_aim || ![dict exists $port_pins [get_full_name $pin]]} continue
        dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
    }
    dict for {net pins} $early {
        insert_buffer -buffer_cell $port_skew_buffer -load_pins $pins \
            -buffer_name ${clock}_port_skew -net_name ${clock}_port_skew
    }
    puts [format "clock: %s mean arrival %.3f ns, %d early port registers on %d leaf nets delayed" \
              $clock $mean [llength [concat {*}[dict values $early]]] [dict size $early]]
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
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners repaired

global_connect
check_supplies
save_backend 8_cts
