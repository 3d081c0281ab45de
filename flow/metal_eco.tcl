# ==============================================================
# metal_eco.tcl
# Metal-only change on the routed database
# ==============================================================

source flow/common.tcl
source flow/backend_settings.tcl
load_backend 10_eco

set eco_dir   $::env(ECO_DIR)
set eco_patch $::env(ECO_PATCH)

# --------------------------------------------------------------
# Patch commands
# --------------------------------------------------------------
# A patch names instances and nets as the RTL and the synthesized
# netlist do, and the database keeps their brackets escaped.
set ::touched_nets [dict create]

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

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched_nets [$net getName] $net
    }
}

# The REVISION cells and their wires are dont_touch, which the
# database enforces on every edit, so the mark is lifted for the one
# edit and set again.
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
    set net [[block] findNet [escaped $net_name]]
    if {$net eq "NULL"} {
        set net [[block] findNet $net_name]
    }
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

# --------------------------------------------------------------
# Reconnection
# --------------------------------------------------------------
# Fill stays in the rows, because the base layers must not change,
# and the routing layers are those of the routed design.
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

global_route -start_incremental
source $eco_patch

# A net that the patch leaves with two drivers is a fault of the patch.
foreach net [dict values $touched_nets] {
    set drivers [lmap term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set term
    }]
    if {[llength $drivers] > 1} {
        error "eco: [$net getName] has [llength $drivers] drivers"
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
# Results
# --------------------------------------------------------------
write_db $eco_dir/metal.odb
write_def $eco_dir/final.def
write_verilog -remove_cells $fill_cells $eco_dir/$top_module.v
puts "eco: $eco_dir/final.def written"
