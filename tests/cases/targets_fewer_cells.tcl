# ==============================================================
# targets_fewer_cells.tcl
# Bad case of the targets check: a layout that meets utilization
# ==============================================================
# The spare cells and their input ties are taken out of the database
# as read, about 21,500 um2, so the cells fall under the 52.5% target
# while the open-items list (pending_utilization_52_55 on the 3:2
# outline, pending_wide_utilization on the wide one) lists the
# utilization. The row is then stale and the check must fail.

set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL"} {
                [$term getNet] setDoNotTouch 0
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "case: $removed spare cells and ties taken out"
