# ==============================================================
# targets_more_cells.tcl
# Bad case of the targets check: cells past the listed figure
# ==============================================================
# Eighteen unconnected flip-flops (882 um2) are added to the database
# as read, which takes the 3:2 layout from 52.85% to 52.88%, past the
# figure of its listed row but under 53%.

set master [[ord::get_db] findMaster sg13g2_dfrbpq_1]
for {set index 0} {$index < 18} {incr index} {
    odb::dbInst_create [ord::get_db_block] $master case_added_$index
}
puts "case: 18 [$master getName] added"
