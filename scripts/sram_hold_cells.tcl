# ==============================================================
# sram_hold_cells.tcl
# Hold delay cells before SRAM inputs and their setup
# ==============================================================
# Reads the routed database given as PORTS_ODB with its extraction at
# both corners and the functional constraints, lists every delay cell
# whose output reaches an SRAM input through buffers alone, and gives
# the worst setup slack at the slow corner of the paths through it.
# Fails when such a path misses setup or a report cannot be read.
# HOLD_SDC may add constraints after the functional ones.

source flow/common.tcl
source flow/backend_settings.tcl

set backend_dir [file dirname $::env(PORTS_ODB)]
load_backend [file rootname [file tail $::env(PORTS_ODB)]]
extract_corners $::env(CHECKS_DIR)/sram_hold_cells
set ::clock_tree_built 1
read_constraints $view_sdc
if {[info exists ::env(HOLD_SDC)] && $::env(HOLD_SDC) ne ""} {
    source $::env(HOLD_SDC)
}
set_propagated_clock [all_clocks]

# --------------------------------------------------------------
# Delay cells ahead of SRAM pins
# --------------------------------------------------------------
proc reaches_sram {net} {
    if {$net eq "NULL"} {
        return {}
    }
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            return [list [plain_name $inst] [[$term getMTerm] getName]]
        }
        if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
            set found [reaches_sram [[$inst getFirstOutput] getNet]]
            if {[llength $found]} {
                return $found
            }
        }
    }
    return {}
}

set found 0
set failed 0
foreach inst [[block] getInsts] {
    if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
    set output [[$inst getFirstOutput] getNet]
    set sram [reaches_sram $output]
    if {![llength $sram]} continue
    incr found
    set paths [find_timing_paths -through [get_pins [$inst getName]/X] -path_delay max -scenes slow \
                   -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        puts "hold: [plain_name $inst] reaches [join $sram /] on no timed path"
        incr failed
        continue
    }
    set slack [get_property [lindex $paths 0] slack]
    puts [format "hold: %-40s %-22s to %s/%s, setup slack %.3f ns" [plain_name $inst] \
              [[$inst getMaster] getName] {*}$sram $slack]
    if {$slack < 0} {
        incr failed
    }
}

if {$failed} {
    error "hold: $failed of $found delay cells before SRAM inputs are on paths that miss setup or are not timed"
}
puts "hold: $found delay cells before SRAM inputs, every path through them meets setup at the slow corner"
