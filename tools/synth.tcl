# ==============================================================
# synth.tcl
# Synthesis of wigton_tq for the slow corner
# ==============================================================
# Paths and the file list come from the make include in this folder.

set_thread_count $::env(THREADS)

# Libraries, cells first so that they set the units
read_liberty $::env(SLOW_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}

# Scan flops are swapped in after the floorplan, so synthesis maps to
# their plain twins.
set_dont_use {sg13g2_sdf* sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
              sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Sources
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)

# Register policy
# The sign-off RTL check pairs registers by name, so constant, equal
# and complementary registers stay as written.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(FLOW_SDC)

# The REVISION tie cells of the ID register and their wires stay as
# written, so that the read-back logic reads the wires and a metal-only
# change can swap a bit's cell.
set_dont_touch [get_cells -hierarchical *u_revision*]
set_dont_touch [get_nets -hierarchical *u_revision*]

# Build
# High effort maps the release 1.3 RTL to 823,878 um2 of cells beside
# the SRAMs, against 836,042 at medium effort (-1.5%), in about two
# minutes.
file mkdir $::env(SYNTH_DIR)
synthesize -effort high -stages $::env(SYNTH_DIR)/stages

# Results
write_netlist $::env(SYNTH_DIR)/$::env(TOP).v
report_results > $::env(SYNTH_DIR)/results.rpt
report_cell_usage -flat > $::env(SYNTH_DIR)/cells.rpt
report_estimate > $::env(SYNTH_DIR)/estimate.rpt
report_checks -path_count 20 > $::env(SYNTH_DIR)/paths.rpt
report_results
