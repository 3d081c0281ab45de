# ==============================================================
# stitch.tcl
# Scan chains by location, scan enable tree, legal placement
# ==============================================================

source flow/common.tcl
load_stage 6_place

set_routing_layers -signal $signal_layers
set scan_masters [dict values $scan_twins]

# --------------------------------------------------------------
# Clock domains
# --------------------------------------------------------------
set flops {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        set root [clock_root [[$inst findITerm CLK] getNet]]
        if {![dict exists $scan_chains $root]} {
            error "scan: [plain_name $inst] is clocked from $root, which has no chains"
        }
        dict lappend flops $root $inst
    }
}

# --------------------------------------------------------------
# Chain order
# --------------------------------------------------------------
# Flops are visited in bands of rows, west to east and back. The first
# stage of every synchronizer is followed by its second stage, so that
# no chain ends on a first stage and no first stage feeds anything but
# its second stage.
proc ordered {insts band clock} {
    set domain [dict create]
    foreach inst $insts {
        dict set domain $inst 1
    }
    set follows [dict create]
    set led     [dict create]
    foreach inst $insts {
        if {![first_stage $inst $clock]} continue
        set next [successor $inst]
        if {[dict exists $domain $next] && ![dict exists $led $next]
            && [clock_root [[$next findITerm CLK] getNet]] eq $clock} {
            dict set follows $inst $next
            dict set led $next $inst
        }
    }
    set heads {}
    foreach inst $insts {
        if {![dict exists $led $inst]} {
            lassign [$inst getLocation] x y
            set row [expr {int([um $y] / $band)}]
            set key [expr {$row % 2 ? -$x : $x}]
            lappend heads [list $row $key $inst]
        }
    }
    set groups {}
    foreach head [lsort -integer -index 0 [lsort -integer -index 1 $heads]] {
        set inst [lindex $head 2]
        set group {}
        while {1} {
            lappend group $inst
            if {![dict exists $follows $inst]} break
            set inst [dict get $follows $inst]
        }
        lappend groups $group
    }
    if {[llength [concat {*}$groups]] != [llength $insts]} {
        error "scan: $clock has flops in a ring of single loads"
    }
    return $groups
}

# Groups are dealt out to the chains in order, each chain taking its
# share of the flops.
proc split_chains {groups count} {
    set total [llength [concat {*}$groups]]
    set chains {}
    set chain {}
    set done 0
    foreach group $groups {
        set goal [expr {round(double($total) * ([llength $chains] + 1) / $count)}]
        if {[llength $chain] && $done + [llength $group] / 2.0 > $goal && [llength $chains] < $count - 1} {
            lappend chains $chain
            set chain {}
        }
        lappend chain {*}$group
        incr done [llength $group]
    }
    lappend chains $chain
    return $chains
}

# --------------------------------------------------------------
# Stitching
# --------------------------------------------------------------
set buffer_master [[ord::get_db] findMaster $port_buffer]

proc new_net {name} {
    return [odb::dbNet_create [block] $name]
}

proc place_at_port {inst port} {
    set box [[lindex [[[block] findBTerm $port] getBPins] 0] getBBox]
    $inst setLocation [$box xMin] [expr {min(max([$box yMin], [[[block] getCoreArea] yMin]),
                                               [[[block] getCoreArea] yMax])}]
    $inst setPlacementStatus PLACED
}

proc output_net {inst} {
    set term [$inst findITerm Q]
    if {[$term getNet] eq "NULL"} {
        $term connect [new_net "[plain_name $inst]_scan"]
    }
    return [$term getNet]
}

set report [open $flow_dir/scan_chains.rpt w]
puts $report "chain clock length first last"
set index 0
foreach {clock count} $scan_chains {
    set chains [split_chains [ordered [dict get $flops $clock] $scan_band $clock] $count]
    foreach chain $chains {
        set in_port  "scan_in\[$index\]"
        set out_port "scan_out\[$index\]"

        # Input buffer at the port
        set in_buffer [odb::dbInst_create [block] $buffer_master scan_in_buffer_$index]
        [$in_buffer findITerm A] connect [[[block] findBTerm $in_port] getNet]
        [$in_buffer findITerm X] connect [new_net scan_in_buffered_$index]
        place_at_port $in_buffer $in_port
        set previous [[$in_buffer findITerm X] getNet]

        foreach inst $chain {
            [$inst findITerm SCD] connect $previous
            set previous [output_net $inst]
        }

        # Output buffer in place of the tie cell
        set out_net [[[block] findBTerm $out_port] getNet]
        foreach term [$out_net getITerms] {
            set tie [$term getInst]
            $term disconnect
            if {![llength [lmap other [$tie getITerms] {
                    if {[$other getNet] eq "NULL" || [[$other getMTerm] getSigType] in {POWER GROUND}} continue
                    set other }]]} {
                odb::dbInst_destroy $tie
            }
        }
        # The output buffer stands beside the last flop, so that the
        # long wire to the port does not load a flop's own output.
        set out_buffer [odb::dbInst_create [block] $buffer_master scan_out_buffer_$index]
        [$out_buffer findITerm A] connect $previous
        [$out_buffer findITerm X] connect $out_net
        $out_buffer setLocation {*}[[lindex $chain end] getLocation]
        $out_buffer setPlacementStatus PLACED

        puts $report [format "%d %s %d %s %s" $index $clock [llength $chain] \
                          [plain_name [lindex $chain 0]] [plain_name [lindex $chain end]]]
        puts [format "scan: chain %d on %s, %d flops" $index $clock [llength $chain]]
        incr index
    }
}
close $report

set scan_ports [llength [lmap term [[block] getBTerms] {
    if {![string match {scan_in\[*\]} [$term getName]]} continue
    set term
}]]
if {$index != $scan_ports} {
    error "scan: $index chains stitched for $scan_ports scan inputs"
}

# --------------------------------------------------------------
# Scan enable tree
# --------------------------------------------------------------
# The enable pins are split along the longer side of their spread,
# in shares that fill groups of eight, and each group gets a
# buffer at its centre. The buffers are grouped the same way, level by
# level, up to the port's own buffer.
proc location {term} {
    lassign [[$term getInst] getLocation] x y
    return [list $x $y]
}

proc split_groups {terms limit} {
    if {[llength $terms] <= $limit} {
        return [list $terms]
    }
    set xs [lmap term $terms { lindex [location $term] 0 }]
    set ys [lmap term $terms { lindex [location $term] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -command [list apply {{axis a b} {
        expr {[lindex [location $a] $axis] - [lindex [location $b] $axis]}
    }} $axis] $terms]
    set groups [expr {int(ceil(double([llength $sorted]) / $limit))}]
    set half   [expr {int(round(double([llength $sorted]) * ($groups / 2) / $groups))}]
    return [concat [split_groups [lrange $sorted 0 $half-1] $limit] \
                   [split_groups [lrange $sorted $half end] $limit]]
}

proc build_tree {root master limit} {
    set loads [lmap term [$root getITerms] {
        if {[$term isOutputSignal]} continue
        set term
    }]
    set level 0
    set count 0
    while {[llength $loads] > $limit} {
        set inputs {}
        foreach group [split_groups $loads $limit] {
            set buffer [odb::dbInst_create [block] $master "scan_en_buffer_${level}_$count"]
            set net [odb::dbNet_create [block] "scan_en_${level}_$count"]
            set x 0
            set y 0
            foreach term $group {
                lassign [location $term] tx ty
                set x [expr {$x + $tx}]
                set y [expr {$y + $ty}]
                $term disconnect
                $term connect $net
            }
            [$buffer findITerm X] connect $net
            [$buffer findITerm A] connect $root
            $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            lappend inputs [$buffer findITerm A]
            incr count
        }
        set loads $inputs
        incr level
    }
    return [list $count $level]
}

# Buffers and inverter pairs that placement put on the net are taken
# out first, and the port's own buffer drives the new tree.
proc flatten_tree {root} {
    set removed {}
    set sinks   {}
    set level   [list $root 0]
    while {[llength $level]} {
        set next {}
        foreach {net inverted} $level {
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} continue
                set inst [$term getInst]
                set name [[$inst getMaster] getName]
                if {[regexp {_buf_} $name]} {
                    lappend next [[$inst getFirstOutput] getNet] $inverted
                    lappend removed $inst
                } elseif {[regexp {_inv_} $name]} {
                    lappend next [[$inst getFirstOutput] getNet] [expr {!$inverted}]
                    lappend removed $inst
                } elseif {$inverted} {
                    error "scan: [plain_name $inst] takes $::scan_en_port inverted"
                } else {
                    lappend sinks $term
                }
            }
        }
        set level $next
    }
    foreach term $sinks {
        $term disconnect
        $term connect $root
    }
    foreach inst $removed {
        set output [[$inst getFirstOutput] getNet]
        odb::dbInst_destroy $inst
        if {![llength [$output getITerms]]} {
            odb::dbNet_destroy $output
        }
    }
    return [llength $removed]
}

set enable_root [[[block] findBTerm $scan_en_port] getNet]
set port_loads [lmap term [$enable_root getITerms] {
    if {[$term isOutputSignal]} continue
    set term
}]
if {[llength $port_loads] == 1 && [regexp {_buf_} [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    set enable_root [[[[lindex $port_loads 0] getInst] getFirstOutput] getNet]
}
set removed [flatten_tree $enable_root]
lassign [build_tree $enable_root [[ord::get_db] findMaster $enable_buffer] 8] buffers levels
puts "scan: $removed buffers of placement taken off $scan_en_port"
puts "scan: $scan_en_port tree of $buffers buffers in $levels levels"

source flow/spares.tcl

# --------------------------------------------------------------
# Repair
# --------------------------------------------------------------
global_connect
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# The tree is walked again from the port after repair.
proc fanout_tree {net} {
    set buffers 0
    set sinks   0
    set widest  0
    set depth   0
    set level   [list $net]
    while {[llength $level]} {
        set next {}
        foreach net $level {
            set loads [lmap term [$net getITerms] {
                if {[$term isOutputSignal]} continue
                set term
            }]
            set widest [expr {max($widest, [llength $loads])}]
            foreach term $loads {
                if {[regexp {_(buf|inv)_} [[[$term getInst] getMaster] getName]]} {
                    incr buffers
                    lappend next [[[$term getInst] getFirstOutput] getNet]
                } else {
                    incr sinks
                }
            }
        }
        set level $next
        incr depth
    }
    return [list $buffers $sinks $widest $depth]
}

lassign [fanout_tree [[[block] findBTerm $scan_en_port] getNet]] buffers sinks widest depth
puts "scan: $scan_en_port reaches $sinks pins through $buffers buffers, $depth levels, at most $widest loads a net"
if {$widest > 8} {
    error "scan: a net of the $scan_en_port tree drives $widest pins"
}

# --------------------------------------------------------------
# Legal placement
# --------------------------------------------------------------
# The legalizer keeps every cell that is no member out of a region,
# which would push the trellis logic, its repair buffers and the
# logic beside the SRAM capture flops out of their places. Every cell
# that placement put inside a region joins its group first.
foreach group [[block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    set joined 0
    foreach box [$region getBoundaries] {
        foreach inst [[block] getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
            lassign [$inst getLocation] x y
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $group addInst $inst
                incr joined
            }
        }
    }
    puts "region: [$group getName] takes $joined cells that placement put inside"
}

place_revision_pairs
global_connect
detailed_placement
check_placement -verbose

# Each REVISION pair abuts.
foreach inst [[block] getInsts] {
    if {![string match *u_revision.*.u_other [$inst getName]]} continue
    set value [[block] findInst [string map {.u_other .u_value} [$inst getName]]]
    set gap [expr {abs([lindex [$inst getLocation] 0] - [lindex [$value getLocation] 0]) - [[$value getMaster] getWidth]}]
    set rows [expr {abs([lindex [$inst getLocation] 1] - [lindex [$value getLocation] 1])}]
    puts [format "spares: %s gap %.2f um, %.2f um apart in y" [plain_name $value] [um $gap] [um $rows]]
    if {$gap != 0 || $rows != 0} {
        error "spares: REVISION cells of [plain_name $value] are not side by side"
    }
}

check_macros $sram_halo
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}
check_constraints

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 7_stitch
write_def     $flow_dir/placed.def
write_verilog $flow_dir/placed.v
