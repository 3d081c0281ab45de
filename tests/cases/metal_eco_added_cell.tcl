# ==============================================================
# metal_eco_added_cell.tcl
# Bad metal-only patch that adds a cell
# ==============================================================
# The REVISION bit 0 change, with a new buffer placed beside the bit's
# cells, which the frozen check must report. The buffer has only its
# supplies and overlaps the fill, so only the frozen check is of
# interest.

source eco/revision_bit0.tcl

set neighbour [find_instance {u_ahb_slave.u_revision.g_bit[0].g_low.u_other}]
set added [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_buf_1] eco_added_buffer]
lassign [$neighbour getLocation] x y
$added setOrient [$neighbour getOrient]
$added setLocation $x [expr {$y + [[$neighbour getMaster] getHeight]}]
$added setPlacementStatus PLACED
foreach supply {VDD VSS} {
    [$added findITerm $supply] connect [[block] findNet $supply]
}
puts "eco: eco_added_buffer placed"
