# ==============================================================
# common.tcl
# Libraries, constraints and checks shared by the stages
# ==============================================================

source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)

# --------------------------------------------------------------
# Libraries
# --------------------------------------------------------------
proc load_libraries {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(SRAM_LEFS) {
        read_lef $lef
    }
    read_liberty $::env(SLOW_LIB)
    foreach lib $::env(SRAM_SLOW_LIBS) {
        read_liberty $lib
    }
}

proc load_stage {name} {
    load_libraries
    read_db $::flow_dir/$name.odb
    read_constraints $::env(FLOW_SDC)
}

proc save_stage {name} {
    write_db $::flow_dir/$name.odb
}

# --------------------------------------------------------------
# Constraints
# --------------------------------------------------------------
# The SDC is read with queries that fail when they match nothing, so
# that a stale constraint stops the flow instead of a warning.
proc read_constraints {sdc} {
    set queries {get_ports get_pins get_cells get_nets get_clocks}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::loose_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query $queries {
        rename ::$query {}
        rename ::loose_$query ::$query
    }
    if {$failed} {
        error "constraints: $message"
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# Spare flops have every input tied low, their clocks too, so their
# pins are the only ones that may be listed.
proc check_constraints {} {
    sta::redirect_string_begin
    set clean [check_setup -verbose -unconstrained_endpoints -no_clock \
                   -multiple_clock -generated_clocks -loops]
    set text [sta::redirect_string_end]
    set spares 0
    set others {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match "Warning: There are *" $line]} continue
        if {[string match "spare_*" $line]} {
            incr spares
        } else {
            lappend others $line
        }
    }
    if {!$clean && ($spares == 0 || [llength $others])} {
        puts $text
        error "constraints: check_setup found unconstrained or unclocked endpoints"
    }
    puts "constraints: every endpoint is constrained, but $spares tied pins of spare flops"
}

# --------------------------------------------------------------
# Queries
# --------------------------------------------------------------
proc block {} {
    return [[[ord::get_db] getChip] getBlock]
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db] getDbuPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db] getDbuPerMicron])}]
}

# Instance names as the RTL gives them, without the escapes of the
# Verilog reader.
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# The one macro whose instance path ends in the given unit and master.
proc find_macro {unit master} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master
            && [string match "*$unit.u_macro" [plain_name $inst]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master named *$unit.u_macro"
    }
    return [lindex $found 0]
}

proc macros {} {
    return [lmap inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set inst
    }]
}

# --------------------------------------------------------------
# Pin order file
# --------------------------------------------------------------
# Lines that start with blanks continue the group above.
proc read_pin_order {file} {
    set groups {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        set line [string trim [regsub {#.*} $line {}] " \t"]
        if {$line eq ""} continue
        if {[lindex $line 0] in {north south east west}} {
            lappend groups [lrange $line 0 2] [lrange $line 3 end]
        } else {
            lset groups end [concat [lindex $groups end] $line]
        }
    }
    close $channel
    return $groups
}

proc expand_ports {words} {
    set ports {}
    foreach word $words {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> bus first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend ports "$bus\[$bit\]"
            }
        } else {
            lappend ports $word
        }
    }
    return $ports
}

# --------------------------------------------------------------
# Clock domains
# --------------------------------------------------------------
# A flop belongs to the port at the root of its clock, traced back
# through buffers, inverters and clock gates.
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

proc clock_root {net} {
    while {1} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "scan: clock net [$net getName] has no driver"
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *lgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match *buf* $master] || [string match *inv* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan: clock net [$net getName] is driven by [plain_name $inst] ($master)"
        }
    }
}

# The flop whose data pin is the only load of this flop's output,
# scan inputs aside and buffers passed through.
proc successor {inst} {
    set net [[$inst findITerm Q] getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads [lmap term [$net getITerms] {
            if {[$term isOutputSignal] || [[$term getMTerm] getName] eq "SCD"} continue
            set term
        }]
        if {[llength $loads] != 1} {
            return NULL
        }
        set load [lindex $loads 0]
        if {[[$load getMTerm] getName] eq "D"} {
            return [$load getInst]
        }
        if {![regexp {_buf_} [[[$load getInst] getMaster] getName]]} {
            return NULL
        }
        set net [[[$load getInst] getFirstOutput] getNet]
    }
    return NULL
}

# A synchronizer's first stage feeds only its second stage, and takes
# its data from a flop of the other clock or from a constant.
proc first_stage {inst clock} {
    if {[successor $inst] eq "NULL"} {
        return 0
    }
    set source [driver_of [[$inst findITerm D] getNet]]
    while {$source ne "NULL" && [regexp {_(buf|inv)_} [[[$source getInst] getMaster] getName]]} {
        set source [driver_of [[[$source getInst] findITerm A] getNet]]
    }
    if {$source eq "NULL"} {
        return 0
    }
    set master [[[$source getInst] getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
        return 1
    }
    if {$master in [concat $::scan_twins]} {
        return [expr {[clock_root [[[$source getInst] findITerm CLK] getNet]] ne $clock}]
    }
    return 0
}

# --------------------------------------------------------------
# Checks
# --------------------------------------------------------------
# Every macro lies inside the core, unrotated, on the manufacturing
# grid, and clear of every other macro's halo.
proc check_macros {halo} {
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [[block] getCoreArea]
    set faults {}
    set placed [macros]
    foreach inst $placed {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getOrient] ni {R0 MX}} {
            lappend faults "$name is turned [$inst getOrient]"
        }
        if {![$inst isPlaced]} {
            lappend faults "$name is not placed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach other $placed {
            if {$other eq $inst} continue
            set near [$other getBBox]
            if {[$box xMax] + [dbu $halo] > [$near xMin] && [$near xMax] + [dbu $halo] > [$box xMin]
                && [$box yMax] + [dbu $halo] > [$near yMin] && [$near yMax] + [dbu $halo] > [$box yMin]} {
                lappend faults "$name lies within the halo of [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "macros: [join $faults {; }]"
    }
    puts "macros: [llength $placed] placed legally"
}

# Every supply pin of every instance is on a supply net of its kind.
proc check_supplies {} {
    set faults 0
    foreach inst [[block] getInsts] {
        foreach term [$inst getITerms] {
            set kind [[$term getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                incr faults
                if {$faults <= 10} {
                    puts "supply: [$inst getName]/[[$term getMTerm] getName] is not on a $kind net"
                }
            }
        }
    }
    if {$faults} {
        error "supply: $faults supply pins are unconnected"
    }
    puts "supply: every supply pin is connected"
}
