# ==============================================================
# check_floorplan.tcl
# Floorplan and scan targets of a placed layout
# ==============================================================
# Reads the DEF named by CHECK_DEF (the placed layout by default) with
# the flow's settings and pin order, prints one line for each target,
# and fails when any target is missed or cannot be judged.

source flow/common.tcl

set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$flow_dir/placed.def"}]
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $layout

set failures 0
proc verdict {target passed figure} {
    puts [format "%-4s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $target $figure]
    if {!$passed} {
        incr ::failures
    }
}

# Each target is judged on its own, so that one that cannot be judged
# fails alone and the others still report.
proc judge {target body} {
    if {[catch {uplevel 1 $body} message]} {
        verdict $target 0 "could not be judged: $message"
    }
}

set die        [[block] getDieArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set core       [[block] getCoreArea]

# --------------------------------------------------------------
# Settings
# --------------------------------------------------------------
# The outline's utilization and aspect are those that sized it
# (Wigton-TQ specification, sections 8.1 and 8.8).
set outline_sizing {3x2 {0.53 1.5} wide {0.525 2.0}}

judge settings {
    set layers [split $signal_layers -]
    lassign [dict get $outline_sizing $outline] sized_utilization sized_aspect
    set passed [expr {$target_utilization == $sized_utilization && $die_aspect == $sized_aspect
                      && $sram_halo >= 20 && $sram_halo <= 40
                      && $scan_chains eq {clk 7 hclk 1}
                      && [lindex $layers end] eq "Metal5" && $top_signal_layer eq "Metal5"
                      && $supply_pin_layer eq "TopMetal1"}]
    verdict settings $passed [format "outline %s, utilization %.3f, aspect %.2f, halo %.0f um, chains %s, signals %s, supply pins %s" \
        $outline $target_utilization $die_aspect $sram_halo $scan_chains $signal_layers $supply_pin_layer]
}

# --------------------------------------------------------------
# Outline and utilization
# --------------------------------------------------------------
judge outline {
    set ratio [expr {$die_width / $die_height}]
    verdict outline [expr {abs($ratio - $die_aspect) <= 0.01 * $die_aspect && $die_width > $die_height}] \
        [format "%s: die %.2f x %.2f um, %.3f:1 against %.3f:1, long side %s" $outline \
             $die_width $die_height $ratio $die_aspect \
             [expr {$die_width > $die_height ? "south" : "west"}]]
}

judge utilization {
    set cells 0.0
    set srams 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set srams [expr {$srams + $area}]
        } elseif {![$master isFiller]} {
            set cells [expr {$cells + $area}]
        }
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set used [expr {($cells + $srams) / $core_area}]
    verdict utilization [expr {$used <= $target_utilization}] \
        [format "%.1f%% of %.0f um2 (cells %.0f, SRAMs %.0f um2), target %.1f%% with trees and repair" \
             [expr {100 * $used}] $core_area $cells $srams [expr {100 * $target_utilization}]]
}

# --------------------------------------------------------------
# SRAMs
# --------------------------------------------------------------
# Orientation and corner of each SRAM, as the floorplan arranges them.
set arrangement {
    u_coef_bank_0 RM_IHPSG13_1P_256x64_c2_bm_bist MX south west
    u_coef_bank_1 RM_IHPSG13_1P_256x64_c2_bm_bist R0 south west
    u_surv_bank_0 RM_IHPSG13_1P_256x32_c2_bm_bist MX south east
    u_surv_bank_1 RM_IHPSG13_1P_256x32_c2_bm_bist R0 south east
    u_line_buffer RM_IHPSG13_1P_256x48_c2_bm_bist R0 north west
    u_token_table RM_IHPSG13_1P_256x32_c2_bm_bist R0 north east
}

judge orientation {
    set faults {}
    foreach inst [macros] {
        if {[$inst getOrient] ni {R0 MX}} {
            lappend faults "[plain_name $inst] [$inst getOrient]"
        }
    }
    foreach {unit master orient north_south east_west} $arrangement {
        set inst [find_macro $unit $master]
        set box [$inst getBBox]
        set y [expr {[um [$box yCenter]] > $die_height / 2 ? "north" : "south"}]
        set x [expr {[um [$box xCenter]] > $die_width / 2 ? "east" : "west"}]
        if {[$inst getOrient] ne $orient || $y ne $north_south || $x ne $east_west} {
            lappend faults "$unit [$inst getOrient] in the $y $x"
        }
    }
    verdict orientation [expr {![llength $faults] && [llength [macros]] == 6}] \
        [expr {[llength $faults] ? [join $faults {, }] : "[llength [macros]] SRAMs, R0 or MX, pin edges as arranged"}]
}

judge keep-outs {
    set halo [dbu $sram_halo]
    set faults {}
    foreach inst [macros] {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $halo + 1}]
        set y0 [expr {[$box yMin] - $halo + 1}]
        set x1 [expr {[$box xMax] + $halo - 1}]
        set y1 [expr {[$box yMax] + $halo - 1}]
        foreach other [[block] getInsts] {
            if {[[$other getMaster] isBlock]} continue
            set near [$other getBBox]
            if {[$near xMax] > $x0 && [$near xMin] < $x1 && [$near yMax] > $y0 && [$near yMin] < $y1} {
                lappend faults "[plain_name $other] near [plain_name $inst]"
            }
        }
        foreach row [[block] getRows] {
            set near [$row getBBox]
            if {[$near xMax] > $x0 && [$near xMin] < $x1 && [$near yMax] > $y0 && [$near yMin] < $y1} {
                lappend faults "row [$row getName] near [plain_name $inst]"
            }
        }
    }
    verdict keep-outs [expr {![llength $faults]}] \
        [expr {[llength $faults] ? "[llength $faults] within the halo: [join [lrange $faults 0 4] {, }]" \
                                 : "no cell or row within $sram_halo um of an SRAM"}]
}

# --------------------------------------------------------------
# Pins
# --------------------------------------------------------------
proc pin_place {port} {
    set term [[block] findBTerm $port]
    if {$term eq "NULL"} {
        error "$port is no port"
    }
    set pins [$term getBPins]
    if {![llength $pins]} {
        error "$port has no pin"
    }
    set box [[lindex $pins 0] getBBox]
    return [list [um [$box xCenter]] [um [$box yCenter]] [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]]
}

judge pin-order {
    set faults {}
    set listed {}
    foreach {span words} [read_pin_order $pin_order_file] {
        lassign $span edge from to
        set ports [expand_ports $words]
        set pitch [expr {double($to - $from) / [llength $ports]}]
        set last -1
        foreach port $ports {
            lassign [pin_place $port] x y
            lappend listed $port
            set on_edge [expr {$edge eq "south" ? $y < 1.0 : $y > $die_height - 1.0}]
            if {!$on_edge || $x < $from - $pitch || $x > $to + $pitch} {
                lappend faults "$port at ($x, $y) is off the $edge span $from to $to"
            }
            if {$x <= $last} {
                lappend faults "$port is out of order"
            }
            set last $x
        }
    }
    verdict pin-order [expr {![llength $faults]}] \
        [expr {[llength $faults] ? [join [lrange $faults 0 4] {; }] : "[llength $listed] ports on their spans, in the file's order"}]
}

judge pin-sides {
    set faults {}
    set coef_east 0
    set lvl_west  1e9
    set buses [dict create]
    foreach term [[block] getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set port [$term getName]
        lassign [pin_place $port] x y
        set stream [regexp {^(coef|lvl)_} $port]
        set side [expr {$y < 1.0 ? "south" : ($y > $die_height - 1.0 ? "north" : "other")}]
        if {$stream && $side ne "south" || !$stream && $side ne "north"} {
            lappend faults "$port on the $side edge"
        }
        if {[string match coef_* $port]} {
            set coef_east [expr {max($coef_east, $x)}]
        }
        if {[string match lvl_* $port]} {
            set lvl_west [expr {min($lvl_west, $x)}]
        }
        if {[regexp {^(\w+)\[(\d+)\]$} $port -> bus bit]} {
            dict lappend buses $bus [list $bit $x]
        }
    }
    if {$coef_east >= $lvl_west} {
        lappend faults "coef_* reach x $coef_east, east of lvl_* from x $lvl_west"
    }
    dict for {bus bits} $buses {
        set xs [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
        if {$xs ne [lsort -real $xs]} {
            lappend faults "$bus is not in index order west to east"
        }
    }
    verdict pin-sides [expr {![llength $faults]}] \
        [expr {[llength $faults] ? [join [lrange $faults 0 4] {; }] \
                                 : [format "streams south, coef_* to x %.0f west of lvl_* from x %.0f, %d buses in index order, the rest north" \
                                        $coef_east $lvl_west [dict size $buses]]}]
}

# --------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------
# Scan inputs and scan outputs that a net reaches, looked for behind
# buffers.
proc scan_loads {net} {
    set found {}
    foreach port [$net getBTerms] {
        if {[string match {scan_out\[*\]} [$port getName]]} {
            lappend found port [$port getName]
        }
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        set name [[$inst getMaster] getName]
        if {[regexp {_buf_} $name]} {
            lappend found {*}[scan_loads [[$inst getFirstOutput] getNet]]
        } elseif {[[$term getMTerm] getName] eq "SCD"} {
            lappend found flop $inst
        }
    }
    return $found
}

judge chains {
    set faults {}
    set counts [dict create]
    set stitched [dict create]
    set lengths {}
    set first_stages 0
    set index 0
    while {[[block] findBTerm "scan_in\[$index\]"] ne "NULL"} {
        set loads [scan_loads [[[block] findBTerm "scan_in\[$index\]"] getNet]]
        set clocks {}
        set length 0
        while {1} {
            if {[llength $loads] != 2} {
                lappend faults "chain $index forks or stops after $length flops"
                break
            }
            lassign $loads kind item
            if {$kind eq "port"} {
                if {$item ne "scan_out\[$index\]"} {
                    lappend faults "chain $index ends at $item"
                }
                break
            }
            set clock [clock_root [[$item findITerm CLK] getNet]]
            lappend clocks $clock
            dict set stitched $item 1
            incr length
            set loads [scan_loads [[$item findITerm Q] getNet]]
            if {[first_stage $item $clock]} {
                incr first_stages
                set next [expr {[lindex $loads 0] eq "flop" ? [lindex $loads 1] : "NULL"}]
                if {$next ne [successor $item]} {
                    lappend faults "chain $index leaves the first stage [plain_name $item] for another than its second stage"
                }
            }
        }
        set clocks [lsort -unique $clocks]
        if {[llength $clocks] != 1} {
            lappend faults "chain $index mixes clocks $clocks"
        }
        dict incr counts [lindex $clocks 0]
        lappend lengths $length
        incr index
    }
    # Spare flops stay off the chains, with every input tied low.
    set flops  0
    set spares 0
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ni [dict values $scan_twins]} continue
        if {[string match spare_* [$inst getName]]} {
            incr spares
            if {[dict exists $stitched $inst]} {
                lappend faults "spare [plain_name $inst] is in chain"
            }
            foreach term [$inst getITerms] {
                if {![$term isInputSignal]} continue
                if {[$term getNet] eq "NULL" || ![string match spare_*_low_* [[$term getNet] getName]]} {
                    lappend faults "spare [plain_name $inst] has [[$term getMTerm] getName] off its tie"
                }
            }
            continue
        }
        incr flops
        if {![dict exists $stitched $inst]} {
            lappend faults "[plain_name $inst] is in no chain"
        }
    }
    set summary [lmap {clock count} $counts { string cat "$count on $clock" }]
    if {[lsort -stride 2 $counts] ne [lsort -stride 2 $scan_chains]} {
        lappend faults "chains [join $summary {, }] against $scan_chains"
    }
    verdict chains [expr {![llength $faults]}] \
        [expr {[llength $faults] ? "[llength $faults] faults: [join [lrange $faults 0 4] {; }]" \
                                 : "[join $summary {, }], lengths [join $lengths { }], $flops flops, $first_stages synchronizer first stages each followed by its second, $spares spare flops on no chain"}]
}

# --------------------------------------------------------------
# Layers
# --------------------------------------------------------------
judge layers {
    set tech [[ord::get_db] getTech]
    set top_signal [[$tech findLayer $top_signal_layer] getRoutingLevel]
    set top_supply [[$tech findLayer $supply_pin_layer] getRoutingLevel]
    set faults {}
    foreach term [[block] getBTerms] {
        set supply [expr {[$term getSigType] in {POWER GROUND}}]
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                set level [[$box getTechLayer] getRoutingLevel]
                if {$supply && [[$box getTechLayer] getName] ne $supply_pin_layer
                    || !$supply && $level > $top_signal} {
                    lappend faults "pin [$term getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    foreach net [[block] getNets] {
        set supply [expr {[$net getSigType] in {POWER GROUND}}]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                if {[[$box getTechLayer] getRoutingLevel] > ($supply ? $top_supply : $top_signal)} {
                    lappend faults "[$net getName] on [[$box getTechLayer] getName]"
                    break
                }
            }
        }
        set wire [$net getWire]
        if {!$supply && $wire ne "NULL"} {
            foreach shape [odb::getWireShapes $wire] {
                if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_signal} {
                    lappend faults "[$net getName] routed on [[$shape getTechLayer] getName]"
                    break
                }
            }
        }
    }
    verdict layers [expr {![llength $faults]}] \
        [expr {[llength $faults] ? [join [lrange [lsort -unique $faults] 0 4] {; }] \
                                 : "signals up to $top_signal_layer, supply pins and grid up to $supply_pin_layer"}]
}

if {$failures} {
    error "floorplan check: $failures targets missed in $layout"
}
puts "floorplan check: every target met in $layout"
