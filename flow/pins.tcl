# ==============================================================
# pins.tcl
# Port placement from the pin order file
# ==============================================================

source flow/common.tcl
load_stage 2_floorplan

# --------------------------------------------------------------
# Placement
# --------------------------------------------------------------
set die        [[block] getDieArea]
set die_width  [um [$die xMax]]
set die_height [um [$die yMax]]
set placed     {}

foreach {span words} [read_pin_order $pin_order_file] {
    lassign $span edge from to
    set ports [expand_ports $words]
    if {$from < 0 || $to > $die_width} {
        error "pins: span $from to $to of $edge lies outside the die"
    }
    set pitch [expr {double($to - $from) / [llength $ports]}]
    set y [expr {$edge eq "south" ? 0.0 : $die_height}]
    set index 0
    foreach port $ports {
        if {[[block] findBTerm $port] eq "NULL"} {
            error "pins: $port of the pin order is no port of $top_module"
        }
        if {$port in $placed} {
            error "pins: $port is listed twice"
        }
        set x [expr {round(($from + ($index + 0.5) * $pitch) / 0.48) * 0.48}]
        place_pin -pin_name $port -layer $pin_layer -location [list $x $y] -force_to_die_boundary
        lappend placed $port
        incr index
    }
    puts [format "pins: %-5s %7.1f to %7.1f um, %3d ports at %.2f um" $edge $from $to [llength $ports] $pitch]
}

foreach term [[block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[$term getName] ni $placed} {
        error "pins: [$term getName] has no place in the pin order"
    }
}
puts "pins: [llength $placed] ports placed"

save_stage 3_pins
