# ==============================================================
# targets_more_cells.tcl
# Bad case of the targets check: cells past the listed figure
# ==============================================================
# One hundred unconnected flip-flops (4,899 um2) are added to the
# database as read, which takes the 3:2 layout from 52.40% to 52.58%.
# Under the row of pending_utilization_52_55 that is past the row's
# figure but under 53%.

set master [[ord::get_db] findMaster sg13g2_dfrbpq_1]
for {set index 0} {$index < 100} {incr index} {
    odb::dbInst_create [ord::get_db_block] $master case_added_$index
}
puts "case: 100 [$master getName] added"
