# ==============================================================
# place.tcl
# Port buffers and global placement
# ==============================================================

source flow/common.tcl
load_stage 5_grid

set_routing_layers -signal $signal_layers

# --------------------------------------------------------------
# SRAM capture flops
# --------------------------------------------------------------
# Each flop that takes an SRAM output straight from its pin is fixed
# beside that pin, in the two rows nearest the pin edge outside the
# halo. Neighbouring bits alternate between the rows, since a scan flop
# is wider than the pin pitch.
proc rows_beside {macro} {
    set box  [$macro getBBox]
    set gap  [dbu $::sram_halo]
    set near {}
    foreach row [[block] getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMax] <= [$box xMin] || [$rbox xMin] >= [$box xMax]} continue
        if {[$macro getOrient] eq "MX"} {
            set distance [expr {[$rbox yMin] - [$box yMax]}]
        } else {
            set distance [expr {[$box yMin] - [$rbox yMax]}]
        }
        if {$distance >= $gap} {
            lappend near [list $distance $row]
        }
    }
    return [lmap pair [lrange [lsort -integer -index 0 $near] 0 1] { lindex $pair 1 }]
}

proc fits {row x0 x1} {
    foreach span [dict get $::taken $row] {
        if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
            return 0
        }
    }
    return 1
}

set site   [dbu 0.48]
set fixed  0
set taken  [dict create]
foreach macro [macros] {
    set rows [rows_beside $macro]
    foreach row $rows {
        dict set taken $row {}
    }
    set bit 0
    foreach term [lsort -dictionary -command {apply {{a b} {
            expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [$macro getITerms]] {
        if {![string match A_DOUT* [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} continue
        set loads [lmap load [[$term getNet] getITerms] {
            if {$load eq $term} continue
            set load
        }]
        if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
        set flop  [[lindex $loads 0] getInst]
        set width [[$flop getMaster] getWidth]
        set row   [lindex $rows [expr {$bit % [llength $rows]}]]
        set rbox  [$row getBBox]
        set x     [expr {[$rbox xMin] + ([[$term getBBox] xCenter] - $width / 2 - [$rbox xMin]) / $site * $site}]
        while {![fits $row $x [expr {$x + $width}]]} {
            incr x $site
        }
        dict lappend taken $row [list $x [expr {$x + $width}]]
        $flop setOrient [$row getOrient]
        $flop setLocation $x [$rbox yMin]
        $flop setPlacementStatus FIRM
        incr fixed
        incr bit
    }
}
puts "place: $fixed SRAM capture flops fixed beside their pins"

# --------------------------------------------------------------
# Global placement
# --------------------------------------------------------------
# Every switching port gets a buffer of its own. buffer_ports passed
# over coef_valid, whose port then met logic at sign-off, so a port
# still without one gets it by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

set added 0
foreach port [[block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$port getName] in $clock_ports} continue
    set others [lmap term [$net getITerms] { set term }]
    if {![llength $others]} continue
    set buffered 0
    foreach term $others {
        if {[[[$term getInst] getMaster] getName] eq $port_buffer} {
            set buffered 1
        }
    }
    if {$buffered} continue
    set box [[lindex [$port getBPins] 0] getBBox]
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
        -location [list [um [$box xCenter]] [um [$box yCenter]]] \
        -buffer_name port_buffer -net_name port_buffer
    incr added
}
puts "place: $added ports buffered by hand"

global_placement -timing_driven \
    -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 6_place
