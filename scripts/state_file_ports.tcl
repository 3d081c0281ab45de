# ==============================================================
# state_file_ports.tcl
# Worst slack of every state-file port, routed
# ==============================================================
# Reads the routed database given as PORTS_ODB at both corners, with
# parasitics extracted by the sign-off rules and the functional
# constraints, and fails unless every port has paths with at least
# state_port_margin of setup and hold slack at both corners. PORTS_SDC
# may add constraints after the functional ones.

source flow/common.tcl
source flow/backend_settings.tcl

set backend_dir [file dirname $::env(PORTS_ODB)]
load_backend [file rootname [file tail $::env(PORTS_ODB)]]
extract_corners $::env(CHECKS_DIR)/state_file_ports
set ::clock_tree_built 1
read_constraints $view_sdc
if {[info exists ::env(PORTS_SDC)] && $::env(PORTS_SDC) ne ""} {
    source $::env(PORTS_SDC)
}
set_propagated_clock [all_clocks]

# --------------------------------------------------------------
# Registers by entry
# --------------------------------------------------------------
# Entry 0 keeps only its metric, in origin_metric. The other entries
# are value registers of their g_entry block, one set for each slot.
# Every other register that an entry reaches, outside the ACS units,
# captures the terminal read port.
set entry_cells [dict create]
set acs_cells   {}
set other_cells {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] findMTerm D] eq "NULL"} continue
    set name [plain_name $inst]
    if {[regexp {^u_state_file\.g_slot\[\d+\]\.g_entry\[(\d+)\]\.value\[} $name -> entry]} {
        dict lappend entry_cells $entry [$inst getName]
    } elseif {[regexp {^u_state_file\.g_slot\[\d+\]\.origin_metric\[} $name]} {
        dict lappend entry_cells 0 [$inst getName]
    } elseif {[string match {g_acs\[*} $name]} {
        lappend acs_cells [$inst getName]
    } else {
        lappend other_cells [$inst getName]
    }
}

proc pins_of {cells pin} {
    return [get_pins [lmap cell $cells { string cat $cell / $pin }]]
}

set acs_inputs  [pins_of $acs_cells D]
set term_inputs [pins_of $other_cells D]
set all_entries [concat {*}[dict values $entry_cells]]

# --------------------------------------------------------------
# Slack by port
# --------------------------------------------------------------
# One worst slack for each side and corner; a port with no path at
# all reads as missing, which fails like a negative slack.
proc worst {from to side corner} {
    set ends [list -to $to]
    if {$from ne ""} {
        lappend ends -from $from
    }
    set paths [find_timing_paths {*}$ends -path_delay $side -scenes $corner \
                   -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

set ports {}
for {set entry 0} {$entry < 16} {incr entry} {
    if {![dict exists $entry_cells $entry]} {
        error "ports: the state file has no registers of entry $entry"
    }
    set cells [dict get $entry_cells $entry]
    lappend ports "write $entry" {} [pins_of $cells D]
    lappend ports "read $entry" [pins_of $cells CLK] $acs_inputs
}
lappend ports "terminal read" [pins_of $all_entries CLK] $term_inputs

set failed 0
puts [format "%-14s %10s %10s %10s %10s" port "slow setup" "slow hold" "fast setup" "fast hold"]
foreach {port from to} $ports {
    set row [format "%-14s" $port]
    foreach corner $timing_corners {
        foreach side {max min} {
            set slack [worst $from $to $side $corner]
            if {$slack eq ""} {
                append row [format " %10s" missing]
                incr failed
            } else {
                append row [format " %10.3f" $slack]
                if {$slack < [dict get $state_port_margin $side]} {
                    incr failed
                }
            }
        }
    }
    puts $row
}

if {$failed} {
    error [format "ports: %d of %d slacks (33 ports, two sides, two corners) are missing or under %.3f ns of setup or %.3f ns of hold" \
               $failed [expr {4 * [llength $ports] / 3}] [dict get $state_port_margin max] [dict get $state_port_margin min]]
}
puts [format "ports: every state-file port keeps %.3f ns of setup and %.3f ns of hold slack at both corners" \
          [dict get $state_port_margin max] [dict get $state_port_margin min]]
