# ==============================================================
# targets_many_more_cells.tcl
# Bad case of the targets check: cells past 53%
# ==============================================================
# Three hundred and sixty unconnected flip-flops (17,636 um2) are added
# to the database as read, which takes the 3:2 layout from 52.40% to
# 53.03%.

set master [[ord::get_db] findMaster sg13g2_dfrbpq_1]
for {set index 0} {$index < 360} {incr index} {
    odb::dbInst_create [ord::get_db_block] $master case_added_$index
}
puts "case: 360 [$master getName] added"
