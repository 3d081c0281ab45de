# ==============================================================
# revision_bit0.tcl
# REVISION bit 0 from 0 to 1
# ==============================================================
# The bit's wire moves to the tie-high cell beside its tie-low cell,
# and the open wire of the tie-high cell takes the tie-low output.

connect_pin {u_ahb_slave.u_revision.g_bit[0].value_net} {u_ahb_slave.u_revision.g_bit[0].g_low.u_other} L_HI
connect_pin {u_ahb_slave.u_revision.g_bit[0].other_net} {u_ahb_slave.u_revision.g_bit[0].g_low.u_value} L_LO
