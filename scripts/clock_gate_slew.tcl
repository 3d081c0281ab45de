# ==============================================================
# clock_gate_slew.tcl
# Worst clock gate CLK slew, typical corner
# ==============================================================
# Reads the routed database GATE_SLEW_ODB with the nominal parasitics
# GATE_SLEW_READ at the typical corner and the functional constraints,
# as sign-off times its clock slew, and fails when a clock gate's CLK
# pin passes gate_slew_limit or cannot be judged.

source flow/common.tcl
source flow/backend_settings.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_liberty $::env(TYP_LIB)
foreach lib $::env(SRAM_TYP_VIEWS) {
    read_liberty $lib
}
read_db $::env(GATE_SLEW_ODB)
use_signoff_rc
read_spef $::env(GATE_SLEW_READ)
set ::clock_tree_built 1
read_constraints $view_sdc
set_propagated_clock [all_clocks]

# --------------------------------------------------------------
# Gates
# --------------------------------------------------------------
# A CLK net without parasitics would read as a short wire, so every
# one must have been annotated.
set gates [get_cells -hierarchical -filter "ref_name =~ *lgcp*"]
if {![llength $gates]} {
    error "gate: the layout has no clock gates"
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}

set slews {}
foreach gate $gates {
    set pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] && [string first " [get_full_name $driver] " " [string map {\n " "} $annotation] "] >= 0} {
        error "gate: the CLK net of [get_full_name $gate] has no parasitics"
    }
    lappend slews [list [get_property $pin slew_max] [get_full_name $gate] [get_full_name $net]]
}

# --------------------------------------------------------------
# Verdict
# --------------------------------------------------------------
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach entry $slews {
    if {[lindex $entry 0] > $gate_slew_limit} {
        incr over
    }
}
foreach entry [lrange $slews 0 4] {
    lassign $entry slew gate net
    puts [format "gate: %6.1f ps  %s on %s" [expr {1000 * $slew}] $gate $net]
}
lassign [lindex $slews 0] worst where
puts [format "%-4s clock gate slew  %.1f ps at %s, %d of %d CLK pins over %.0f ps" \
          [expr {$over ? "FAIL" : "PASS"}] [expr {1000 * $worst}] $where $over [llength $slews] \
          [expr {1000 * $gate_slew_limit}]]
if {$over} {
    error "gate: $over clock gates over the slew limit"
}
