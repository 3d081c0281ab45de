# ==============================================================
# grid.tcl
# Power grid with SRAM macro grids
# ==============================================================

source flow/common.tcl
load_stage 4_scan

# --------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------
# The SRAMs take their periphery and array supplies from VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------
# Core grid
# --------------------------------------------------------------
# Rails on Metal1 feed the north-south TopMetal1 straps, which are the
# block's supply pins. The core has no Metal5 straps: a strap over the
# rows cuts the via stacks of the rails beneath it from the TopMetal1
# straps, since the two run parallel.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width \
    -pitch $strap_tm1_pitch -offset $strap_tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# --------------------------------------------------------------
# SRAM grids
# --------------------------------------------------------------
# Each SRAM has its supplies as upright Metal4 stripes, periphery in
# the lower third and array above. Metal5 straps at a short pitch cross
# both parts and are joined to the TopMetal1 straps above them.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE \
    -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width \
    -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage 5_grid
