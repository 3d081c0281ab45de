# ==============================================================
# floorplan.tcl
# Outline, rows, tracks, SRAMs and the trellis region
# ==============================================================

source flow/common.tcl

load_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $top_module
read_constraints $::env(FLOW_SDC)
check_constraints

# --------------------------------------------------------------
# Area of the synthesized design
# --------------------------------------------------------------
set cell_area  0.0
set scan_area  0.0
set sram_area  0.0
set flop_count 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
        set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
        incr flop_count
    }
    set scan_area [expr {$scan_area + $area}]
}

# --------------------------------------------------------------
# Outline
# --------------------------------------------------------------
# The core holds the scan-counted cells, grown for trees and repair,
# and the SRAMs at the target utilization. The die has the outline's
# aspect a (1.5 or 2) with the long side south and the core lies inside
# it by a fixed margin m, so the die height h solves
# (a h - 2m)(h - 2m) = core area. Both sides are rounded up to the
# track pitches of the pin layers.
set core_area  [expr {($scan_area * $tree_repair_growth + $sram_area) / $target_utilization}]
set span       [expr {2 * $core_margin * ($die_aspect + 1)}]
set die_height [expr {($span + sqrt($span ** 2 - 4 * $die_aspect * (4 * $core_margin ** 2 - $core_area)))
                      / (2 * $die_aspect)}]
set die_height [expr {ceil($die_height / 0.42) * 0.42}]
set die_width  [expr {ceil($die_aspect * $die_height / 0.48) * 0.48}]
puts [format "floorplan: sized die %.2f x %.2f um" $die_width $die_height]

# Each outline is fixed (flow/settings.tcl). The sized die is still
# printed so that a netlist that outgrows the outline shows here.
lassign $frozen_die die_width die_height
set core_box   [list $core_margin $core_margin \
                    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

puts [format "floorplan: cells %d, flops %d" [llength [[block] getInsts]] $flop_count]
puts [format "floorplan: cell area %.0f um2, with scan flops %.0f um2, SRAM area %.0f um2" \
          $cell_area $scan_area $sram_area]
puts [format "floorplan: core area needed %.0f um2 = (%.0f x %.2f + %.0f) / %.2f" \
          $core_area $scan_area $tree_repair_growth $sram_area $target_utilization]
puts [format "floorplan: outline $outline, die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height \
          [expr {$die_width - 2 * $core_margin}] [expr {$die_height - 2 * $core_margin}]]

initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] -core_area $core_box

# Tracks of Metal1 to Metal5 follow the cell grid (0.48 by 0.42 um)
# rather than the technology pitches, which miss the cells' pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# --------------------------------------------------------------
# SRAMs
# --------------------------------------------------------------
# The coefficient banks fill the south-west corner with their pin edges
# facing each other across the coefficient channel, the survivor banks
# do the same in the south-east corner above the output band, and the
# line buffer and table take the north corners, pins facing south.
set coef_bank_0   [find_macro u_coef_bank_0 RM_IHPSG13_1P_256x64_c2_bm_bist]
set coef_bank_1   [find_macro u_coef_bank_1 RM_IHPSG13_1P_256x64_c2_bm_bist]
set surv_bank_0   [find_macro u_surv_bank_0 RM_IHPSG13_1P_256x32_c2_bm_bist]
set surv_bank_1   [find_macro u_surv_bank_1 RM_IHPSG13_1P_256x32_c2_bm_bist]
set line_buffer   [find_macro u_line_buffer RM_IHPSG13_1P_256x48_c2_bm_bist]
set token_table   [find_macro u_token_table RM_IHPSG13_1P_256x32_c2_bm_bist]

set sram_height [um [[$coef_bank_0 getMaster] getHeight]]
set east_width  [um [[$surv_bank_0 getMaster] getWidth]]
set core        [[block] getCoreArea]
set core_x0     [um [$core xMin]]
set core_y0     [um [$core yMin]]
set west_x      [expr {max($sram_edge_gap, $core_x0)}]
set south_y     [expr {max($sram_edge_gap, $core_y0)}]
set east_x      [expr {min($die_width - $sram_edge_gap, [um [$core xMax]]) - $east_width}]
set north_y     [expr {min($die_height - $sram_edge_gap, [um [$core yMax]]) - $sram_height}]

# Origins are kept on the site and row grid of the core, rounded
# toward the core's middle.
proc on_rows {x y} {
    set column [expr {($x - $::core_x0) / 0.48}]
    set row    [expr {($y - $::core_y0) / 3.78}]
    set column [expr {$x < $::die_width / 2 ? ceil($column - 1e-6) : floor($column + 1e-6)}]
    set row    [expr {$y < $::die_height / 2 ? ceil($row - 1e-6) : floor($row + 1e-6)}]
    return [list [format %.2f [expr {$::core_x0 + $column * 0.48}]] \
                 [format %.2f [expr {$::core_y0 + $row * 3.78}]]]
}

set arrangement [list \
    $coef_bank_0 MX [on_rows $west_x $south_y] \
    $coef_bank_1 R0 [on_rows $west_x [expr {$south_y + $sram_height + $coef_channel}]] \
    $surv_bank_0 MX [on_rows $east_x [expr {$south_y + $output_band}]] \
    $surv_bank_1 R0 [on_rows $east_x [expr {$south_y + $output_band + $sram_height + $traceback_channel}]] \
    $line_buffer R0 [on_rows $west_x $north_y] \
    $token_table R0 [on_rows $east_x $north_y]]

foreach {inst orient origin} $arrangement {
    place_macro -macro_name [$inst getName] -location $origin -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %-28s %s at (%.2f, %.2f)" [$inst getName] [$inst getOrient] \
              [um [$box xMin]] [um [$box yMin]]]
}

cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
check_macros $sram_halo

# --------------------------------------------------------------
# SRAM capture bands
# --------------------------------------------------------------
# The read data of an SRAM arrives late in the cycle, so the flops of
# each wrapper are held in a band of rows along its pin edge, just
# outside the halo.
foreach {inst orient origin} $arrangement {
    set unit [string range [plain_name $inst] 0 end-[string length .u_macro]]
    set box  [$inst getBBox]
    set x0   [um [$box xMin]]
    set x1   [um [$box xMax]]
    if {$orient eq "MX"} {
        set y0 [expr {[um [$box yMax]] + $sram_halo}]
        set y1 [expr {$y0 + $capture_depth}]
    } else {
        set y1 [expr {[um [$box yMin]] - $sram_halo}]
        set y0 [expr {$y1 - $capture_depth}]
    }
    set band  [odb::dbRegion_create [block] ${unit}_capture]
    odb::dbBox_create $band [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    $band setRegionType INCLUSIVE
    set group [odb::dbGroup_create $band ${unit}_capture]
    set count 0
    foreach cell [[block] getInsts] {
        if {$cell ne $inst && [string match "$unit.*" [plain_name $cell]] && [[$cell getMaster] isSequential]} {
            $group addInst $cell
            incr count
        }
    }
    puts [format "floorplan: %-14s capture band (%.0f, %.0f) to (%.0f, %.0f), %d cells" \
              $unit $x0 $y0 $x1 $y1 $count]
}

# --------------------------------------------------------------
# Trellis core region
# --------------------------------------------------------------
# The state file and the ACS units are held in one region in the band
# between the south and north SRAMs, centred on the die. The region
# takes their cells and the logic that feeds nothing else, and its
# width follows from their area at the target local density.
set members [dict create]
foreach inst [[block] getInsts] {
    foreach pattern $trellis_members {
        if {[string match $pattern [plain_name $inst]]} {
            dict set members $inst 1
            break
        }
    }
}

foreach pattern $trellis_members {
    if {![llength [lmap inst [dict keys $members] {
            if {![string match $pattern [plain_name $inst]]} continue
            set inst }]]} {
        error "floorplan: no instance matches the trellis pattern $pattern"
    }
}

# Logic in the input cones of the members, stopping at registers,
# clock gates, macros and ports
set cones [dict create]
set work [dict keys $members]
while {[llength $work]} {
    set next {}
    foreach inst $work {
        foreach term [$inst getITerms] {
            if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
            set driver [driver_of [$term getNet]]
            if {$driver eq "NULL"} continue
            set source [$driver getInst]
            if {[dict exists $members $source] || [dict exists $cones $source]} continue
            if {[[$source getMaster] isSequential] || [[$source getMaster] isBlock]} continue
            dict set cones $source 1
            lappend next $source
        }
    }
    set work $next
}

# Cone cells that also feed logic outside stay in the region. The ACS
# select drives the survivor codes to the traceback as well, and leaving
# it outside pushed it to the region's edge, 0.4 ns late on the loop.

set member_area 0.0
set member_flops 0
foreach inst [concat [dict keys $members] [dict keys $cones]] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
        incr member_flops
    }
    set member_area [expr {$member_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set south_top    [expr {max([um [[$coef_bank_1 getBBox] yMax]], [um [[$surv_bank_1 getBBox] yMax]])}]
set north_bottom [expr {min([um [[$line_buffer getBBox] yMin]], [um [[$token_table getBBox] yMin]])}]
set region_y0    [expr {$south_top + $trellis_clearance}]
set region_y1    [expr {$north_bottom - $trellis_clearance}]
set region_area  [expr {$member_area * $tree_repair_growth / $trellis_density}]
set region_width [expr {min($region_area / ($region_y1 - $region_y0), 0.8 * $die_width)}]
set region_x0    [expr {($die_width - $region_width) / 2}]
set region_x1    [expr {($die_width + $region_width) / 2}]

set region [odb::dbRegion_create [block] trellis_core]
odb::dbBox_create $region [dbu $region_x0] [dbu $region_y0] [dbu $region_x1] [dbu $region_y1]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region trellis_core]
foreach inst [concat [dict keys $members] [dict keys $cones]] {
    $group addInst $inst
}
puts [format "floorplan: trellis region (%.0f, %.0f) to (%.0f, %.0f), %.0f x %.0f um" \
          $region_x0 $region_y0 $region_x1 $region_y1 $region_width [expr {$region_y1 - $region_y0}]]
puts [format "floorplan: trellis region holds %d cells (%d flops, %d of their input logic), %.0f um2 with scan flops" \
          [expr {[dict size $members] + [dict size $cones]}] $member_flops [dict size $cones] $member_area]

save_stage 2_floorplan
