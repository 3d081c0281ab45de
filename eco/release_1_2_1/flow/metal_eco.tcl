# ==============================================================
# metal_eco.tcl
# Metal-only change on the routed release database
# ==============================================================

source flow/common.tcl
source flow/backend_settings.tcl

set eco_dir   $::env(ECO_DIR)
set eco_patch $::env(ECO_PATCH)

# The base is the release's final database. Every result goes into the
# ECO's folder, under the back end's names, so that the views, the
# own checks and the hand-off read it as they read the back end.
set backend_dir $::env(BASE_BACKEND_DIR)
load_backend 10_eco
set backend_dir $eco_dir

# --------------------------------------------------------------
# Lookup
# --------------------------------------------------------------
# A patch names instances and nets as the synthesized netlist does,
# and the database keeps their brackets escaped.
set ::touched_nets [dict create]
set ::used_spares  [dict create]

proc escaped {name} {
    return [string map {\[ \\\[ \] \\\]} $name]
}

proc find_instance {name} {
    set inst [[block] findInst [escaped $name]]
    if {$inst eq "NULL"} {
        set inst [[block] findInst $name]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc find_pin {name pin} {
    set term [[find_instance $name] findITerm $pin]
    if {$term eq "NULL"} {
        error "eco: $name has no pin $pin"
    }
    return $term
}

proc find_net {name} {
    set net [[block] findNet [escaped $name]]
    if {$net eq "NULL"} {
        set net [[block] findNet $name]
    }
    return $net
}

proc driver_term {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

proc load_count {net} {
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - ([driver_term $net] ne "" ? 1 : 0)}]
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [um $x] [um $y]]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# The source of a net through buffers and inverters, with the number
# of inversions on the way.
proc net_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set term [driver_term $net]
        if {$term eq ""} {
            return [list [lmap port [$net getBTerms] {$port getName}] $inversions]
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {_(buf|inv)_\d+$} $master -> kind]} {
            return [list [$inst getName] $inversions]
        }
        if {$kind eq "inv"} {
            incr inversions
        }
        set net [[$inst findITerm A] getNet]
    }
    error "eco: [$net getName] has no source within 64 buffers"
}

# --------------------------------------------------------------
# Edits
# --------------------------------------------------------------
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched_nets [$net getName] $net
    }
}

# The REVISION cells and their wires are dont_touch, as are the spare
# gates, and the database enforces it on every edit, so the mark is
# lifted for the one edit and set again.
proc without_dont_touch {objects body} {
    set marked [lmap object $objects {
        if {$object eq "NULL" || ![$object isDoNotTouch]} continue
        $object setDoNotTouch 0
        set object
    }]
    uplevel 1 $body
    foreach object $marked {
        $object setDoNotTouch 1
    }
}

# The pin leaves its net for the named one, which is made if it does
# not exist yet. A new net must not take an instance's name, because
# the sign-off netlist reader refuses a cell and a wire of one name.
proc connect_pin {net_name inst_name pin} {
    set term [find_pin $inst_name $pin]
    set net [find_net $net_name]
    if {$net eq "NULL"} {
        if {![catch {find_instance $net_name}]} {
            error "eco: new net $net_name has the name of an instance"
        }
        set net [odb::dbNet_create [block] $net_name]
        puts "eco: new net $net_name"
    }
    set old [$term getNet]
    touch $old
    touch $net
    without_dont_touch [list [$term getInst] $old $net] {
        $term disconnect
        $term connect $net
    }
    puts "eco: $inst_name/$pin to $net_name"
}

proc disconnect_pin {inst_name pin} {
    set term [find_pin $inst_name $pin]
    set old [$term getNet]
    touch $old
    without_dont_touch [list [$term getInst] $old] {
        $term disconnect
    }
    puts "eco: $inst_name/$pin left open"
}

# A spare takes the nets of its pins as pairs of pin and net, and the
# RTL signal that it makes is kept for the report.
proc use_spare {inst_name signal connections} {
    if {![regexp {^spare_\d{3}_} $inst_name]} {
        error "eco: $inst_name is not a spare cell"
    }
    if {[dict exists $::used_spares $inst_name]} {
        error "eco: spare $inst_name is used twice"
    }
    foreach {pin net_name} $connections {
        connect_pin $net_name $inst_name $pin
    }
    dict set ::used_spares $inst_name $signal
}

# Loads move from one net to another, each named as INSTANCE/PIN.
proc move_loads {net_name loads} {
    foreach load $loads {
        regexp {^(.*)/([^/]+)$} $load -> inst_name pin
        connect_pin $net_name $inst_name $pin
    }
}

# A new flip-flop's clock or reset comes from the leaf net of the same
# source and polarity as the reference net, whose loads are all pins
# of that name, that has room for one more load and whose driver lies
# nearest.
proc nearest_like {reference inst_name pin} {
    set reference_net [find_net $reference]
    if {$reference_net eq "NULL"} {
        error "eco: no net $reference"
    }
    set source [net_source $reference_net]
    set place [location [find_instance $inst_name]]
    set best ""
    set best_distance 1e9
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set term [driver_term $net]
        if {$term eq "" || [load_count $net] >= $::max_fanout} continue
        set master [[[$term getInst] getMaster] getName]
        if {![regexp {_(buf|inv)_\d+$} $master]} continue
        set leaf 1
        foreach load [$net getITerms] {
            if {$load ne $term && [[$load getMTerm] getName] ne $pin} {
                set leaf 0
                break
            }
        }
        if {!$leaf || [net_source $net] ne $source} continue
        set gap [distance $place [location [$term getInst]]]
        if {$gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    if {$best eq ""} {
        error "eco: no net like $reference with room near $inst_name"
    }
    return [$best getName]
}

# --------------------------------------------------------------
# Reconnection
# --------------------------------------------------------------
# Fill stays in the rows, because the base layers must not change,
# and the routing layers are those of the routed design.
set max_fanout 8
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

global_route -start_incremental
source $eco_patch

# A net that the patch leaves with two drivers, or with more loads than
# the library allows, is a fault of the patch.
foreach net [dict values $touched_nets] {
    set drivers [lmap term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set term
    }]
    if {[llength $drivers] > 1} {
        error "eco: [$net getName] has [llength $drivers] drivers"
    }
    if {[load_count $net] > $max_fanout} {
        error "eco: [$net getName] has [load_count $net] loads"
    }
}

# Nets that the patch left without pins are removed.
set rerouted 0
set removed 0
foreach net [dict values $touched_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset touched_nets [$net getName]
        odb::dbNet_destroy $net
        incr removed
    }
}
global_route -end_incremental
puts "eco: [dict size $touched_nets] nets touched, wires taken off $rerouted, $removed empty nets removed"

# --------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------
file delete $eco_dir/route_drc.rpt
route_metal_only -output_drc $eco_dir/route_drc.rpt -top_routing_layer $top_signal_layer -verbose 1
check_supplies
puts "eco: [count_markers $eco_dir/route_drc.rpt] router markers, [check_antennas -report_file $eco_dir/antenna.rpt] antenna violations"

# --------------------------------------------------------------
# Spares used
# --------------------------------------------------------------
# Each spare is reported with the RTL signal that it makes and the
# distances to the nearest and the farthest cell on its nets.
set channel [open $eco_dir/spares_used.rpt w]
puts $channel [format "%-24s %-20s %-10s %8s %8s  %s" Spare Cell Place "Near um" "Far um" Signal]
dict for {inst_name signal} $used_spares {
    set inst [find_instance $inst_name]
    set place [location $inst]
    set distances {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend distances [distance $place [location [$other getInst]]]
            }
        }
    }
    set distances [lsort -real $distances]
    puts $channel [format "%-24s %-20s %-10s %8.1f %8.1f  %s" [string range $inst_name 0 23] \
                       [string range [[$inst getMaster] getName] 7 end] [format "%.0f,%.0f" {*}$place] \
                       [lindex $distances 0] [lindex $distances end] $signal]
}
close $channel
puts "eco: [dict size $used_spares] spares used, listed in $eco_dir/spares_used.rpt"

# --------------------------------------------------------------
# Results
# --------------------------------------------------------------
# The parasitics come before the constraints, as in the back end's ECO
# stage, so that the port delays count from the routed tree.
extract_corners $eco_dir/10_eco
set ::clock_tree_built 1
read_backend_constraints
set_propagated_clock [all_clocks]
report_corners metal

save_backend 10_eco
write_def $eco_dir/final.def
write_verilog -remove_cells $fill_cells $eco_dir/$top_module.v
puts "eco: $eco_dir/final.def written"
