# ==============================================================
# synth_unit.tcl
# Synthesis of one trellis unit alone
# ==============================================================
# The settings are those of synth.tcl. The unit, its parameters and
# its folder come from the make include in this folder.

set_thread_count $::env(THREADS)

# Libraries
read_liberty $::env(SLOW_LIB)
read_lef -tech $::env(TECH_LEF)
read_lef $::env(CELL_LEF)

set_dont_use {sg13g2_sdf* sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
              sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Sources
set parameters {}
foreach setting $::env(UNIT_PARAMETERS) {
    lappend parameters -parameter $setting
}
read_rtl -top $::env(UNIT) {*}$parameters {*}$::env(RTL_FILES)

# Register policy
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc $::env(UNIT_SDC)

# Build
file mkdir $::env(UNIT_DIR)
synthesize -effort medium

# Results
report_results > $::env(UNIT_DIR)/results.rpt
report_cell_usage -flat > $::env(UNIT_DIR)/cells.rpt
report_checks -path_count 5 > $::env(UNIT_DIR)/paths.rpt
report_results
