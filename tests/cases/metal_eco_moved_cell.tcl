# ==============================================================
# metal_eco_moved_cell.tcl
# Bad metal-only patch that moves a cell
# ==============================================================
# The REVISION bit 0 change, with the bit's tie-high cell moved one
# site east, which the frozen check must report. The cell is fixed in
# place, so it is freed for the move, and it then overlaps its
# neighbour, so only the frozen check is of interest.

source eco/revision_bit0.tcl

set moved [find_instance {u_ahb_slave.u_revision.g_bit[0].g_low.u_other}]
set site [[[lindex [[block] getRows] 0] getSite] getWidth]
lassign [$moved getLocation] x y
set status [$moved getPlacementStatus]
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + $site}] $y
$moved setPlacementStatus $status
