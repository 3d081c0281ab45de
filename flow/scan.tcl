# ==============================================================
# scan.tcl
# Swap every flop for its scan twin
# ==============================================================
# The swap comes before the power grid because the scan edits of the
# router crash on IHP once the grid is built.

source flow/common.tcl
load_stage 3_pins

# The scan twins have two more pins, so each flop is replaced by a new
# instance of the same name, connections and group.
proc replace_flop {inst twin} {
    set name  [$inst getName]
    set group [$inst getGroup]
    set pins  {}
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} {
            lappend pins [[$term getMTerm] getName] [$term getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create [block] $twin $name]
    foreach {pin net} $pins {
        [$scan_inst findITerm $pin] connect $net
    }
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    return $scan_inst
}

set enable_net [[[block] findBTerm $scan_en_port] getNet]
set swapped    0
set kept       {}

foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $name]} {
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock] && ![string match *lgcp* $name]} {
            lappend kept [plain_name $inst]
        }
        continue
    }
    set twin [[ord::get_db] findMaster [dict get $scan_twins $name]]
    set scan_inst [replace_flop $inst $twin]
    [$scan_inst findITerm SCE] connect $enable_net
    incr swapped
}

if {[llength $kept]} {
    error "scan: sequential cells without a scan twin: [lrange $kept 0 9]"
}
puts "scan: $swapped flops swapped for scan flops, scan enable on [$enable_net getName]"

save_stage 4_scan
