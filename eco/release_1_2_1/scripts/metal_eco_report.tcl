# ==============================================================
# metal_eco_report.tcl
# Clocks and slack of the cells of a metal-only change
# ==============================================================
# Runs for one corner a session (slow, typical or fast), on the ECO's
# database and its own extraction, and writes metal_eco_CORNER.rpt
# beside them. The base extraction gives each new flip-flop's clock
# net as it was.

source flow/common.tcl
source flow/backend_settings.tcl

set eco_dir   $::env(ECO_DIR)
set base_dir  $::env(BASE_BACKEND_DIR)
set corner    $::env(REPORT_CORNER)
set backend_dir $eco_dir

# --------------------------------------------------------------
# One corner
# --------------------------------------------------------------
set libraries [dict create \
    slow    [list $::env(SLOW_LIB) {*}$::env(SRAM_SLOW_VIEWS)] \
    typical [list $::env(TYP_LIB) {*}$::env(SRAM_TYP_VIEWS)] \
    fast    [list $::env(FAST_LIB) {*}$::env(SRAM_FAST_VIEWS)]]
set extraction [dict create slow 10_eco_slow.spef typical 10_eco.spef fast 10_eco_fast.spef]
if {![dict exists $libraries $corner]} {
    error "report: no corner $corner"
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
define_corners $corner
foreach lib [dict get $libraries $corner] {
    read_liberty -corner $corner $lib
}
read_db $eco_dir/10_eco.odb
read_spef -corner $corner $eco_dir/[dict get $extraction $corner]
set ::clock_tree_built 1
read_backend_constraints
set_propagated_clock [all_clocks]

# --------------------------------------------------------------
# Spares used
# --------------------------------------------------------------
set used {}
set channel [open $eco_dir/spares_used.rpt]
gets $channel
while {[gets $channel line] >= 0} {
    if {[regexp {^(spare_\S+)\s+(\S+)\s+\S+\s+\S+\s+\S+\s+(.*)$} $line -> name cell signal]} {
        lappend used $name $cell $signal
    }
}
close $channel
if {![llength $used]} {
    error "report: no spare listed in $eco_dir/spares_used.rpt"
}

# Total capacitance of a net in a SPEF, in pF, or -1 when absent
proc spef_capacitance {file net} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set names [dict create]
    foreach {match index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $text] {
        dict set names $name $index
    }
    set key [string map {\[ \\\[ \] \\\]} $net]
    foreach candidate [list $net $key] {
        if {[dict exists $names $candidate]} {
            set index [dict get $names $candidate]
            if {[regexp -line "^\\*D_NET \\*$index (\\S+)" $text -> total]} {
                return $total
            }
        }
    }
    return -1
}

proc slack_text {value} {
    if {$value eq "" || abs($value) > 1e20} {
        return "unconstrained"
    }
    return [format "%+.3f" $value]
}

set report [open $eco_dir/metal_eco_$corner.rpt w]
puts $report "Cells of the metal-only change at the $corner corner, from [file tail $eco_dir]/10_eco.odb"
puts $report ""

# --------------------------------------------------------------
# New flip-flops
# --------------------------------------------------------------
set eco_spef  $eco_dir/10_eco.spef
set base_spef $base_dir/10_eco.spef
puts $report "New flip-flops: clock net, its loads and nominal capacitance before and after, and the clock pin"
puts $report [format "%-22s %-16s %-32s %9s %15s %9s %9s" Flip-flop Signal "Clock net" Loads "Cap pF" "Slew ns" "Arrival"]
foreach {name cell signal} $used {
    if {![string match "sdfrbpq*" $cell]} continue
    set inst [[ord::get_db_block] findInst $name]
    set net [[$inst findITerm CLK] getNet]
    set after [expr {[llength [$net getITerms]] - 1}]
    set added 0
    foreach term [$net getITerms] {
        if {[string match "spare_*" [[$term getInst] getName]] && [[$term getMTerm] getName] eq "CLK"} {
            incr added
        }
    }
    set clock_pin [get_pins $name/CLK]
    puts $report [format "%-22s %-16s %-32s %4d->%-4d %7s->%-7s %9.3f %9.3f" $name $signal [$net getName] \
                      [expr {$after - $added}] $after \
                      [spef_capacitance $base_spef [$net getName]] [spef_capacitance $eco_spef [$net getName]] \
                      [get_property $clock_pin slew_max] [get_property $clock_pin arrival_max_rise]]
}
puts $report ""

# --------------------------------------------------------------
# Slack through every cell used
# --------------------------------------------------------------
# Setup and hold slack at each signal pin of a spare that is used:
# the worst of the paths through that pin.
set worst_setup {1e30 none}
set worst_hold  {1e30 none}
puts $report "Worst setup and hold slack of the paths through each pin of the cells used, in ns"
puts $report [format "%-30s %-10s %-10s  %s" Pin Setup Hold Signal]
foreach {name cell signal} $used {
    foreach pin [get_pins $name/*] {
        set pin_name [get_full_name $pin]
        if {[regexp {/(VDD|VSS|CLK|RESET_B|L_HI|L_LO)$} $pin_name]} continue
        set setup [get_property $pin slack_max]
        set hold  [get_property $pin slack_min]
        if {$setup ne "" && $setup < [lindex $worst_setup 0]} {
            set worst_setup [list $setup $pin_name]
        }
        if {$hold ne "" && $hold < [lindex $worst_hold 0]} {
            set worst_hold [list $hold $pin_name]
        }
        puts $report [format "%-30s %-10s %-10s  %s" $pin_name [slack_text $setup] [slack_text $hold] $signal]
    }
}
puts $report ""
puts $report [format "Worst setup %s at %s, worst hold %s at %s" \
                  [slack_text [lindex $worst_setup 0]] [lindex $worst_setup 1] \
                  [slack_text [lindex $worst_hold 0]] [lindex $worst_hold 1]]
close $report
puts [format "report: %s worst setup %s at %s, worst hold %s at %s" $corner \
          [slack_text [lindex $worst_setup 0]] [lindex $worst_setup 1] \
          [slack_text [lindex $worst_hold 0]] [lindex $worst_hold 1]]
