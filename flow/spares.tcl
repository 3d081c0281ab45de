# ==============================================================
# spares.tcl
# Spare cell clusters and REVISION tie cells
# ==============================================================
# Sourced by stitch.tcl after the scan chains are stitched, so that no
# spare flop joins a chain.

# --------------------------------------------------------------
# Register positions
# --------------------------------------------------------------
proc register_points {} {
    set masters [dict values $::scan_twins]
    set points {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        lassign [$inst getLocation] x y
        lappend points [list [um $x] [um $y] [plain_name $inst]]
    }
    return $points
}

# Points are split in two along the longer side of their box, the
# halves in proportion to the clusters each gets, down to one group a
# cluster, so that every cluster serves the same number of registers.
proc bisect {points count} {
    if {$count <= 1} {
        return [list $points]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$wide >= $tall ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set low    [expr {$count / 2}]
    set split  [expr {[llength $sorted] * $low / $count}]
    return [concat [bisect [lrange $sorted 0 [expr {$split - 1}]] $low] \
                   [bisect [lrange $sorted $split end] [expr {$count - $low}]]]
}

proc centroid {points} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    set n [llength $points]
    return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# --------------------------------------------------------------
# Reach of a cluster
# --------------------------------------------------------------
proc near {site points reach} {
    lassign $site cx cy
    set limit [expr {$reach * $reach}]
    foreach point $points {
        set dx [expr {[lindex $point 0] - $cx}]
        set dy [expr {[lindex $point 1] - $cy}]
        if {$dx * $dx + $dy * $dy <= $limit} {
            return 1
        }
    }
    return 0
}

proc cluster_mix {index} {
    set mix $::spare_mix
    foreach pair $::spare_alternates {
        lappend mix [lindex $pair [expr {$index % 2}]] 1
    }
    return $mix
}

# Spares of each master within reach of a unit's registers
proc unit_spares {sites points} {
    set counts [dict create]
    set index 0
    foreach site $sites {
        if {[near $site $points $::spare_site_reach]} {
            foreach {master count} [cluster_mix $index] {
                dict incr counts $master $count
            }
        }
        incr index
    }
    return $counts
}

proc shortfall {counts needs} {
    set short {}
    foreach {kinds need} $needs {
        set have 0
        foreach kind $kinds {
            if {[dict exists $counts $kind]} {
                incr have [dict get $counts $kind]
            }
        }
        if {$have < $need} {
            lappend short "$kinds $have of $need"
        }
    }
    return $short
}

# --------------------------------------------------------------
# Cluster sites
# --------------------------------------------------------------
set points [register_points]
set sites  [lmap group [bisect $points $spare_clusters] { centroid $group }]

# A unit whose registers have too few spares within reach for the
# change that the specification sizes the mix for gets another cluster
# where its registers have the fewest clusters near them. The sites are
# judged at spare_site_reach, short of spare_reach, because the
# legalizer spreads a cluster's cells by up to 40 um.
set unit_points [dict create]
foreach point $points {
    foreach {unit needs} $spare_needs {
        if {[string match $unit [lindex $point 2]]} {
            dict lappend unit_points $unit $point
        }
    }
}
foreach {unit needs} $spare_needs {
    if {![dict exists $unit_points $unit]} {
        error "spares: no registers match $unit"
    }
    set own   [dict get $unit_points $unit]
    set added 0
    while {[llength [shortfall [unit_spares $sites $own] $needs]]} {
        if {$added == $spare_top_up} {
            error "spares: $unit still lacks [shortfall [unit_spares $sites $own] $needs]"
        }
        set best {}
        foreach group [bisect $own 8] {
            set site   [centroid $group]
            set crowd  0
            foreach other $sites {
                if {[near $other [list $site] $spare_site_reach]} {
                    incr crowd
                }
            }
            if {$best eq "" || $crowd < [lindex $best 0]} {
                set best [list $crowd $site]
            }
        }
        lappend sites [lindex $best 1]
        incr added
    }
    if {$added} {
        puts "spares: $added clusters added for $unit"
    }
}

# Registers along the SRAMs' edges lie far from the groups' centres,
# so a cluster goes beside the farthest register until every register
# has one within spare_flop_reach.
proc farthest {points sites} {
    set worst {0 {}}
    foreach point $points {
        lassign $point x y
        set best Inf
        foreach site $sites {
            set distance [expr {hypot($x - [lindex $site 0], $y - [lindex $site 1])}]
            if {$distance < $best} {
                set best $distance
            }
        }
        if {$best > [lindex $worst 0]} {
            set worst [list $best [list $x $y]]
        }
    }
    return $worst
}

set added 0
while {[lindex [set worst [farthest $points $sites]] 0] > $spare_flop_reach} {
    if {$added == $spare_top_up} {
        error "spares: a register lies [format %.1f [lindex $worst 0]] um from the nearest cluster"
    }
    lappend sites [lindex $worst 1]
    incr added
}
puts "spares: $added clusters added beside far registers, which now lie at most [format %.1f [lindex $worst 0]] um from one"

# --------------------------------------------------------------
# Cells
# --------------------------------------------------------------
# Cells start at the cluster's site, a few sites apart, and the
# legalizer spreads them. Inputs are tied low in groups of at most
# eight pins, the library's fanout limit, and outputs stay open.
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set spare_count 0
set tie_count   0
set index 0
foreach site $sites {
    lassign $site cx cy
    set name  [format "spare_%03d" $index]
    set pins  {}
    set kept  {}
    set step  0
    foreach {master count} [cluster_mix $index] {
        set lib [[ord::get_db] findMaster $master]
        if {$lib eq "NULL"} {
            error "spares: no master $master"
        }
        for {set n 0} {$n < $count} {incr n} {
            set kind [string map {sg13g2_ ""} $master]
            set inst [odb::dbInst_create [block] $lib "${name}_${kind}_$n"]
            $inst setLocation [dbu [expr {$cx + 2.4 * ($step % 6)}]] [dbu [expr {$cy + 3.78 * ($step / 6)}]]
            $inst setPlacementStatus PLACED
            if {![string match *df* $master]} {
                lappend kept $inst
            }
            foreach term [$inst getITerms] {
                if {[$term isInputSignal]} {
                    lappend pins $term
                }
            }
            incr spare_count
            incr step
        }
    }
    set tie 0
    for {set first 0} {$first < [llength $pins]} {incr first 8} {
        set cell [odb::dbInst_create [block] $tie_master "${name}_tielo_$tie"]
        $cell setLocation [dbu [expr {$cx + 2.4 * ($step % 6)}]] [dbu [expr {$cy + 3.78 * ($step / 6)}]]
        $cell setPlacementStatus PLACED
        lappend kept $cell
        set net [odb::dbNet_create [block] "${name}_low_$tie"]
        [$cell findITerm L_LO] connect $net
        foreach term [lrange $pins $first [expr {$first + 7}]] {
            $term connect $net
        }
        $net setDoNotTouch 1
        incr tie
        incr tie_count
        incr step
    }
    foreach inst $kept {
        $inst setDoNotTouch 1
    }
    incr index
}
puts "spares: [llength $sites] clusters, $spare_count spare cells and $tie_count input ties"

# --------------------------------------------------------------
# REVISION tie cells
# --------------------------------------------------------------
# Both cells of a bit are kept from the tie repair, which would replace
# them, and from buffering.
set revision 0
foreach inst [[block] getInsts] {
    if {![string match *u_revision.* [plain_name $inst]]} continue
    $inst setDoNotTouch 1
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
            [$term getNet] setDoNotTouch 1
        }
    }
    incr revision
}
if {$revision != 16} {
    error "spares: $revision REVISION tie cells, not 16"
}

# Ahead of legal placement, the eight pairs are put in one row, in bit
# order, at the row and site nearest the middle of where placement left
# them, each bit's cell with the cell of the other value beside it, and
# are held there.
proc place_revision_pairs {} {
    set cells {}
    set sx 0
    set sy 0
    for {set bit 0} {$bit < 8} {incr bit} {
        foreach role {u_value u_other} {
            set found {}
            foreach inst [[block] getInsts] {
                if {[string match "*u_revision.g_bit\\\[$bit\\\].*.$role" [plain_name $inst]]} {
                    set found $inst
                }
            }
            if {$found eq ""} {
                error "spares: no $role cell for REVISION bit $bit"
            }
            lappend cells $found
            lassign [$found getLocation] x y
            incr sx $x
            incr sy $y
        }
    }
    set x [expr {$sx / 16}]
    set y [expr {$sy / 16}]
    set best {}
    foreach row [[block] getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x >= [$box xMax]} continue
        set distance [expr {abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row]
        }
    }
    set row  [lindex $best 1]
    set box  [$row getBBox]
    set site [[$row getSite] getWidth]
    set x    [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
    foreach cell $cells {
        $cell setOrient [$row getOrient]
        $cell setLocation $x [$box yMin]
        $cell setPlacementStatus FIRM
        incr x [[$cell getMaster] getWidth]
    }
    puts [format "spares: REVISION cells in one row at (%.2f, %.2f) um" [um [lindex [[lindex $cells 0] getLocation] 0]] [um [$box yMin]]]
}
