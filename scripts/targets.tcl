# ==============================================================
# targets.tcl
# Layout targets that sign-off does not measure
# ==============================================================
# Reads the final database given as TARGETS_ODB at both corners with
# extracted parasitics, or only its DEF, TARGETS_DEF, where no database
# is given, and compares the pins of that DEF with those of the placed
# DEF, TARGETS_PLACED. Prints one line for each target and fails when
# any is missed or cannot be judged. TARGETS_EDIT may add timing
# commands before the clocks are judged, and TARGETS_DB_EDIT Tcl that
# edits the database as read, before any target is judged.
#
# The open-items list, TARGETS_PENDING (signoff/pending), may hold the
# project's own utilization row of the outline, a key without a colon,
# which the sign-off command leaves to the project. While it stands, a
# missed utilization up to the row's own figure prints as OPEN with the
# row's reason and does not fail the check; a utilization that is met
# fails it, since the row is then stale. No other target can be listed.

source flow/common.tcl
source flow/backend_settings.tcl

# --------------------------------------------------------------
# Listed targets
# --------------------------------------------------------------
# Rows are "KEY REASON"; '#' starts a comment line. Each outline reads
# only its own keys, targets-TARGET for the 3:2 outline and
# targets-wide-TARGET for the wide one, so that a row of one layout
# never opens a target of the other. Only the utilization can be
# listed, and its reason must begin with the utilization it was listed
# at (52.94% of the core ...). Any other key of the outline, a row
# without a reason or without that figure, or a repeated key stops the
# check.
set row_prefix [dict get {3x2 targets- wide targets-wide-} $outline]
set listed [dict create]
set listed_figures [dict create]
set pending_file [expr {[info exists ::env(TARGETS_PENDING)] && $::env(TARGETS_PENDING) ne ""
                        ? $::env(TARGETS_PENDING) : "signoff/pending"}]
if {[file exists $pending_file]} {
    set channel [open $pending_file]
    set number 0
    foreach line [split [read $channel] "\n"] {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {![regexp {^(\S+)\s*(.*)$} $line -> key reason]} {
            error "targets: $pending_file line $number is not a row: $line"
        }
        if {![string match targets-* $key]} continue
        if {[string match targets-wide-* $key] != ($outline eq "wide")} continue
        if {$key ne "${row_prefix}utilization"} {
            error "targets: $pending_file line $number lists $key; only ${row_prefix}utilization can be listed for the $outline outline"
        }
        if {$reason eq ""} {
            error "targets: $pending_file line $number lists $key without a reason"
        }
        if {![regexp {^(\d+(?:\.\d+)?)%} $reason -> figure]} {
            error "targets: $pending_file line $number lists $key without the utilization it was listed at, which must begin its reason"
        }
        if {[dict exists $listed $key]} {
            error "targets: $pending_file line $number lists $key again"
        }
        dict set listed $key $reason
        dict set listed_figures $key $figure
    }
    close $channel
}
puts "targets: rows of the $outline outline in $pending_file: [expr {[dict size $listed] ? [join [dict keys $listed] {, }] : {none}}]"

load_corners
if {[info exists ::env(TARGETS_ODB)] && $::env(TARGETS_ODB) ne ""} {
    read_db $::env(TARGETS_ODB)
} else {
    read_def $::env(TARGETS_DEF)
}

# TARGETS_DB_EDIT, a Tcl file of database edits, makes a bad case.
if {[info exists ::env(TARGETS_DB_EDIT)] && $::env(TARGETS_DB_EDIT) ne ""} {
    source $::env(TARGETS_DB_EDIT)
}

set failures 0
set opened {}
# A listed target is open while it is missed within the bounds of its
# row, given as beyond when the figure passes them, and its row is
# stale once the target is met.
proc verdict {target passed figure {beyond ""}} {
    set key "$::row_prefix[string map {" " -} $target]"
    if {[dict exists $::listed $key]} {
        if {$passed} {
            puts [format "%-4s %-16s %s; listed as %s in %s, which is stale now that the target is met" \
                      FAIL $target $figure $key $::pending_file]
            incr ::failures
        } elseif {$beyond ne ""} {
            puts [format "%-4s %-16s %s; listed as %s, which does not hold it: %s" FAIL $target $figure $key $beyond]
            incr ::failures
        } else {
            puts [format "%-4s %-16s %s; listed as %s: %s" OPEN $target $figure $key [dict get $::listed $key]]
            lappend ::opened $key
        }
        return
    }
    puts [format "%-4s %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $target $figure]
    if {!$passed} {
        incr ::failures
    }
}

# A target that cannot be judged fails, listed or not.
proc judge {target body} {
    if {[catch {uplevel 1 $body} message]} {
        puts [format "%-4s %-16s %s" FAIL $target "could not be judged: $message"]
        incr ::failures
    }
}

# --------------------------------------------------------------
# Outline and utilization
# --------------------------------------------------------------
set die  [[block] getDieArea]
set core [[block] getCoreArea]

judge outline {
    set width  [um [$die dx]]
    set height [um [$die dy]]
    set ratio  [expr {$width / $height}]
    verdict outline [expr {abs($ratio - $die_aspect) <= $outline_tolerance * $die_aspect && $width > $height}] \
        [format "die %.2f x %.2f um, %.3f:1, long side %s" $width $height $ratio \
             [expr {$width > $height ? "south" : "west"}]]
}

# Cells count with their scan flops, trees, repair and hold buffers
# and diodes, and without fill.
judge utilization {
    set cells 0.0
    set srams 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set srams [expr {$srams + $area}]
        } elseif {![$master isFiller]} {
            set cells [expr {$cells + $area}]
        }
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set used [expr {($cells + $srams) / $core_area}]

    # A listed row holds the utilization up to its own figure, compared
    # at the precision that the row writes, and never above 53%, the
    # requirements' utilization of the outline.
    set ceiling 0.53
    set beyond {}
    set key ${row_prefix}utilization
    if {[dict exists $listed_figures $key]} {
        set figure [dict get $listed_figures $key]
        set decimals [string length [lindex [split $figure .] 1]]
        if {[format %.${decimals}f [expr {100 * $used}]] > $figure} {
            lappend beyond "above the $figure% of its reason"
        }
        if {$used > $ceiling} {
            lappend beyond [format "above %.0f%%, beyond which no row is honoured" [expr {100 * $ceiling}]]
        }
    }
    verdict utilization [expr {$used <= $utilization_target}] \
        [format "%.2f%% of %.0f um2 (cells %.0f, SRAMs %.0f um2), target at most %.1f%%, cells at most %.0f um2" \
             [expr {100 * $used}] $core_area $cells $srams [expr {100 * $utilization_target}] \
             [expr {$utilization_target * $core_area - $srams}]] \
        [join $beyond " and "]
}

# --------------------------------------------------------------
# Pins
# --------------------------------------------------------------
# Every port stays where the floorplan put it, so that the block drops
# into the encoder floorplan without moving a neighbour's pin.
proc pin_blocks {def} {
    set channel [open $def]
    set text [read $channel]
    close $channel
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
        error "$def has no PINS section"
    }
    set blocks [dict create]
    foreach block [split [string map {";" "\x01"} $section] "\x01"] {
        set block [regsub -all {\s+} [string trim $block] " "]
        if {[regexp {^- (\S+) } $block -> name]} {
            dict set blocks $name $block
        }
    }
    return $blocks
}

judge pins {
    set placed [pin_blocks $::env(TARGETS_PLACED)]
    set final  [pin_blocks $::env(TARGETS_DEF)]
    set moved {}
    dict for {name block} $placed {
        if {![dict exists $final $name] || [dict get $final $name] ne $block} {
            lappend moved $name
        }
    }
    verdict pins [expr {[dict size $placed] && [dict size $final] == [dict size $placed] && ![llength $moved]}] \
        [expr {[llength $moved] ? "[llength $moved] of [dict size $placed] ports differ: [lrange $moved 0 4]" \
                                : "[dict size $final] ports as placed, shapes and layers unchanged"}]
}

# --------------------------------------------------------------
# Clock insertion delay and port registers
# --------------------------------------------------------------
# Latencies are taken as sign-off's SDC procedures take them: the
# midpoint of early and late arrival at every rising-edge register of
# the clock. In the router those procedures also return the SRAMs'
# clock pins, which sign-off leaves out of the mean, so they are taken
# out here.
set timed [expr {![catch {
    extract_corners $::env(CHECKS_DIR)/targets
    set ::clock_tree_built 1
    read_constraints $view_sdc
    set_propagated_clock [all_clocks]

    # TARGETS_EDIT, a Tcl file of timing commands, makes a bad case.
    if {[info exists ::env(TARGETS_EDIT)] && $::env(TARGETS_EDIT) ne ""} {
        source $::env(TARGETS_EDIT)
    }
    set port_registers [port_registers]
    set arrivals {}
    foreach clock {clk hclk} {
        dict for {corner pins} [::clock_arrival::sinks $clock] {
            dict set arrivals $clock $corner [dict filter $pins script {pin latency} {
                expr {![[[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]] isBlock]}
            }]
        }
    }
} timing_fault]}]

foreach clock {clk hclk} {
    judge "insertion $clock" {
        if {!$timed} {
            error $timing_fault
        }
        set period [get_property [get_clocks $clock] period]
        set worst 0.0
        set words {}
        dict for {corner pins} [dict get $arrivals $clock] {
            set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
            set worst [expr {max($worst, $mean)}]
            lappend words [format "%s %.3f ns" $corner $mean]
        }
        if {![llength $words]} {
            error "no register of $clock has a clock arrival"
        }
        set limit [dict get $insertion_limit $clock]
        verdict "insertion $clock" [expr {$worst <= $limit}] \
            [format "mean %s, limit %.3f ns" [join $words {, }] $limit]
    }

    judge "port skew $clock" {
        if {!$timed} {
            error $timing_fault
        }
        set period [get_property [get_clocks $clock] period]
        set limit  [expr {max($port_skew_share * $period, $port_skew_floor)}]
        set worst 0.0
        set where ""
        set count 0
        set corners 0
        dict for {corner pins} [dict get $arrivals $clock] {
            incr corners
            set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
            dict for {pin latency} $pins {
                set name [get_full_name $pin]
                if {![dict exists $port_registers $name]} continue
                incr count
                if {abs($latency - $mean) > $worst} {
                    set worst [expr {abs($latency - $mean)}]
                    set where [format "%s at %.3f ns against %.3f ns (%s)" $name $latency $mean $corner]
                }
            }
        }
        if {!$count} {
            error "no port register of $clock has a clock arrival"
        }
        verdict "port skew $clock" [expr {$worst <= $limit}] \
            [format "%.3f ns over %d port registers, limit %.3f ns; worst %s" $worst [expr {$count / $corners}] $limit $where]
    }
}

if {$failures} {
    error "targets: $failures targets missed or not judged"
}
if {[llength $opened]} {
    puts "targets: every target met but [join $opened {, }], listed in $pending_file"
} else {
    puts "targets: every target met"
}
