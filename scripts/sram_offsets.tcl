# ==============================================================
# sram_offsets.tcl
# SRAM clock offsets of a routed layout
# ==============================================================
# The tree stage sets each SRAM's early clock offset on estimated
# wires (back-end document, section 11.2). This report measures it on
# the routed database OFFSETS_ODB, extracted at both corners and timed
# in functional mode, and prints the tree stage's figures from
# OFFSETS_TREE_LOG beside it. An offset under its aim is noted, not
# failed. OFFSETS_EDIT may name a Tcl file of database edits, sourced
# before extraction.

source flow/common.tcl
source flow/backend_settings.tcl

# --------------------------------------------------------------
# Tree stage
# --------------------------------------------------------------
set tree_log $::env(OFFSETS_TREE_LOG)
if {![file readable $tree_log]} {
    error "offsets: the tree stage log $tree_log cannot be read"
}
set channel [open $tree_log]
set tree [dict create]
foreach line [split [read $channel] \n] {
    if {![regexp {^clock: (\S+) A_CLK late } $line -> sram]} continue
    if {![regexp {A_CLK late (-?[\d.]+) ns, earliest capture register early (-?[\d.]+) ns, offset (-?[\d.]+) ns \(aim } \
              $line -> late earliest offset]} {
        error "offsets: unparsed line of $tree_log: $line"
    }
    dict set tree $sram [list $late $earliest $offset]
}
close $channel
if {![dict size $tree]} {
    error "offsets: $tree_log has no SRAM clock lines of the tree stage"
}

# --------------------------------------------------------------
# Routed layout
# --------------------------------------------------------------
set backend_dir [file dirname $::env(OFFSETS_ODB)]
load_backend [file rootname [file tail $::env(OFFSETS_ODB)]]
if {[info exists ::env(OFFSETS_EDIT)] && $::env(OFFSETS_EDIT) ne ""} {
    source $::env(OFFSETS_EDIT)
}
extract_corners $::env(CHECKS_DIR)/sram_offsets
set ::clock_tree_built 1
read_constraints $view_sdc
set_propagated_clock [all_clocks]

# Capture registers by unit, found as the tree stage finds them
set capture_pins [dict create]
foreach inst [[block] getInsts] {
    if {[regexp {^(.*)\.rdata\[\d+\]} [plain_name $inst] -> unit] && [$inst findITerm CLK] ne "NULL"} {
        dict lappend capture_pins $unit [$inst findITerm CLK]
    }
}

# --------------------------------------------------------------
# Measures
# --------------------------------------------------------------
# A clock net without parasitics would be timed as a bare pin, so the
# net of every pin measured must have wire capacitance at both corners.
proc term_name {term} {
    return "[plain_name [$term getInst]]/[[$term getMTerm] getName]"
}

set checked_nets [dict create]
proc check_parasitics {term} {
    set net [$term getNet]
    if {$net eq "NULL"} {
        error "offsets: [term_name $term] is on no net"
    }
    if {[dict exists $::checked_nets [$net getName]]} {
        return
    }
    foreach corner $::timing_corners {
        with_output_to_variable text [list report_net -scene $corner -digits 6 [sta::db_to_sta_pin $term]]
        if {![regexp {Wire capacitance: ([-+\d.eE]+)} $text -> wire]} {
            error "offsets: no wire capacitance of the net [$net getName] at the $corner corner"
        }
        if {$wire <= 0.0} {
            error "offsets: the net [$net getName] of [term_name $term] has no parasitics at the $corner corner"
        }
    }
    dict set ::checked_nets [$net getName] 1
}

# Early and late arrival of the rising clk edge at a pin
proc clock_edges {term corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 [sta::db_to_sta_pin $term]]
    set at [string first "(clk ^) r " $text]
    if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} {
        error "offsets: no $corner arrival of clk at [term_name $term]"
    }
    return [list $early $late]
}

# The SRAM's late arrival, the earliest capture register's early one
# and the offset between them
proc sram_offset {clock_pin captures corner} {
    set late [lindex [clock_edges $clock_pin $corner] 1]
    set earliest [tcl::mathfunc::min {*}[lmap term $captures { lindex [clock_edges $term $corner] 0 }]]
    return [list $late $earliest [expr {$earliest - $late}]]
}

# Worst setup slack of the paths that start at the SRAM's clock pin
proc read_slack {clock_pin} {
    set paths [find_timing_paths -from [sta::db_to_sta_pin $clock_pin] -path_delay max -scenes slow \
                   -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        error "offsets: no read path starts at [term_name $clock_pin]"
    }
    return [get_property [lindex $paths 0] slack]
}

# --------------------------------------------------------------
# Report
# --------------------------------------------------------------
set srams [lsort [lmap macro [macros] { list [plain_name $macro] $macro }]]
if {![llength $srams]} {
    error "offsets: $::env(OFFSETS_ODB) has no SRAMs"
}

# Every SRAM is measured before anything is printed, so that a failed
# report prints no partial table.
set lines {}
set routed {}
set tree_offsets {}
set slacks {}
set notes {}
foreach entry $srams {
    lassign $entry name macro
    set unit [regsub {\.u_macro$} $name {}]
    if {![dict exists $capture_pins $unit]} {
        error "offsets: $name has no capture registers $unit.rdata"
    }
    if {![dict exists $tree $name]} {
        error "offsets: $tree_log has no tree stage line of $name"
    }
    set type [regsub {^.*_(\d+x\d+)_.*$} [[$macro getMaster] getName] {\1}]
    if {![dict exists $sram_clock_early $type]} {
        error "offsets: $name of type $type has no early offset aim"
    }
    set aim [dict get $sram_clock_early $type]
    set captures [dict get $capture_pins $unit]
    set clock_pin [$macro findITerm A_CLK]
    foreach term [concat [list $clock_pin] $captures] {
        check_parasitics $term
    }

    lassign [dict get $tree $name] tree_late tree_earliest tree_offset
    lassign [sram_offset $clock_pin $captures slow] slow_late slow_earliest slow_offset
    lassign [sram_offset $clock_pin $captures fast] fast_late fast_earliest fast_offset
    set slack [read_slack $clock_pin]
    set verdict [expr {$slow_offset >= $aim ? "met" : "under"}]
    if {$verdict eq "under"} {
        lappend notes [format "note: %s routed offset %.3f ns is %.3f ns under its aim of %.2f ns" \
                           $name $slow_offset [expr {$aim - $slow_offset}] $aim]
    }
    lappend routed $slow_offset
    lappend tree_offsets $tree_offset
    lappend slacks $slack
    lappend lines [format "offset: %-21s %-6s tree late %.3f earliest %.3f offset %.3f  slow late %.3f earliest %.3f offset %.3f aim %.2f %-5s  fast late %.3f earliest %.3f offset %.3f  read slack %+.3f" \
                       $name $type $tree_late $tree_earliest $tree_offset $slow_late $slow_earliest $slow_offset $aim $verdict \
                       $fast_late $fast_earliest $fast_offset $slack]
}

puts [format "offsets: %s extracted, tree stage from %s, clk %s ns, times in ns" \
          $::env(OFFSETS_ODB) $tree_log $::env(CLK_PERIOD)]
foreach line [concat $lines $notes] {
    puts $line
}
puts [format "offsets: %d SRAMs, slow offsets %.3f to %.3f routed and %.3f to %.3f at the tree stage, %d under aim, worst read slack %+.3f" \
          [llength $srams] [tcl::mathfunc::min {*}$routed] [tcl::mathfunc::max {*}$routed] \
          [tcl::mathfunc::min {*}$tree_offsets] [tcl::mathfunc::max {*}$tree_offsets] [llength $notes] \
          [tcl::mathfunc::min {*}$slacks]]
