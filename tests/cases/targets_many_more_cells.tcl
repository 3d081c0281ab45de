# ==============================================================
# targets_many_more_cells.tcl
# Bad case of the targets check: cells past 53%
# ==============================================================
# Sixty-six unconnected flip-flops (3,233 um2) are added to the
# database as read, which takes the 3:2 layout from 52.94% to 53.06%.

set master [[ord::get_db] findMaster sg13g2_dfrbpq_1]
for {set index 0} {$index < 66} {incr index} {
    odb::dbInst_create [ord::get_db_block] $master case_added_$index
}
puts "case: 66 [$master getName] added"
