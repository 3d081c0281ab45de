# ==============================================================
# reset_xcheck.tcl
# File lists of the reset simulations
# ==============================================================
# Usage: tclsh scripts/reset_xcheck.tcl WORK_DIR NETLIST [EDIT]
# Writes rtl.f for the RTL of design.json and netlist.f for NETLIST,
# each with the kit's models and the testbench. An EDIT, a sed script,
# is applied to a copy of every RTL file first, and must change one.

package require json

lassign $argv work netlist edit
file mkdir $work

proc contents {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

set design [json::json2dict [contents design.json]]

# --------------------------------------------------------------
# RTL
# --------------------------------------------------------------
set sources [dict get $design files]
if {$edit ne ""} {
    set copy $work/rtl_copy
    file delete -force $copy
    set changed {}
    foreach source $sources {
        file mkdir [file join $copy [file dirname $source]]
        exec sed -f $edit $source > [file join $copy $source]
        if {[contents $source] ne [contents [file join $copy $source]]} {
            lappend changed $source
        }
    }
    if {![llength $changed]} {
        error "reset: $edit changes no RTL file"
    }
    puts "reset: $edit changes [join $changed {, }]"
    set sources [lmap source $sources { file join $copy $source }]
}

set models $::env(CELL_MODELS)
set common [concat +define+FUNCTIONAL $models/sg13g2_udp.v $models/sg13g2_stdcell.v $::env(SRAM_MODELS)]
set tb [file normalize scripts/reset_xcheck_tb.sv]

set channel [open $work/rtl.f w]
puts $channel [join [concat $common [lmap source $sources { file normalize $source }] $tb] \n]
close $channel

# --------------------------------------------------------------
# Netlist
# --------------------------------------------------------------
if {![file readable $netlist]} {
    error "reset: $netlist cannot be read"
}
set channel [open $work/netlist.f w]
puts $channel [join [concat $common [file normalize $netlist] $tb] \n]
close $channel
puts "reset: file lists for the RTL[expr {$edit ne "" ? " with $edit" : ""}] and $netlist"
