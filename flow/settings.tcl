# ==============================================================
# settings.tcl
# Flow settings, by stage
# ==============================================================

set top_module wigton_tq

# --------------------------------------------------------------
# Outline
# --------------------------------------------------------------
# The layout's outline, OUTLINE in the environment: 3x2 by default, or
# wide. Every figure below that depends on it is set here.
set outline [expr {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne "" ? $::env(OUTLINE) : "3x2"}]

switch -- $outline {
    3x2 {
        # Cells and SRAMs fill this share of the core once the design
        # is placed with scan flops, clock trees and repair buffers in.
        set target_utilization  0.53
        set die_aspect          1.5

        # Die fixed at RTL freeze, in um. The first routed layout on
        # the sized die of 2,138.40 x 1,425.48 um came to 49.4%,
        # because trees and repair grew the cells by 1.09 rather than
        # 1.2, so the die is sized from the routed cell area and the
        # SRAMs. Routed cell area varied from 1,058,494 to 1,076,944
        # um2 between layouts of the same netlist, so the outline holds
        # the largest at 52.7%, which leaves the spread inside 53%.
        set frozen_die          {2083.68 1388.94}
    }
    wide {
        # 2:1 with the long side south, for a second chip. The core
        # holds the routed cells of the 3:2 layout of release 1.4
        # (1,085,071 um2), grown by the 4,565 um2 spread between
        # layouts of one netlist, with the six SRAMs at 52.5%, the
        # utilization target, so that the spread lies inside the
        # target (Wigton-TQ specification, section 8.8).
        set target_utilization  0.525
        set die_aspect          2.0
        set frozen_die          {2420.16 1210.02}
    }
    default {
        error "settings: OUTLINE is $outline, which is neither 3x2 nor wide"
    }
}

# --------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------
set tree_repair_growth  1.2
set core_margin         10.0

# The routed layout's cells and SRAMs take at most this share of the
# core, as the targets check measures it. It stands 14,079 um2 of cells
# under the 53% that sized the outline, three times the 4,565 um2 by
# which layouts of one netlist differed, so that a later metal-only fix
# and the flow's own spread keep room (Wigton-TQ specification,
# section 9.1).
set utilization_target  0.525

# Each flop is counted at the area of its scan twin.
set scan_twins {
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
}

# SRAM arrangement, in um
set sram_edge_gap       10.0
set coef_channel        120.0
set traceback_channel   100.0
set output_band         80.0
set sram_halo           20.0
set capture_depth       30.24

# Trellis core region
set trellis_members     {u_state_file.* g_acs*.u_acs.*}
set trellis_density     0.65
set trellis_clearance   12.0

# --------------------------------------------------------------
# Pins
# --------------------------------------------------------------
set pin_order_file      constraints/wigton_tq.pins
set pin_layer           Metal2

# --------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------
set signal_layers       Metal2-Metal5
set top_signal_layer    Metal5
set supply_pin_layer    TopMetal1

# --------------------------------------------------------------
# Power grid
# --------------------------------------------------------------
set rail_width          0.44
set strap_tm1_width     2.2
set strap_tm1_pitch     75.6
set strap_tm1_offset    13.6
set sram_strap_width    2.0
set sram_strap_pitch    20.0
set sram_strap_offset   5.0

# --------------------------------------------------------------
# Placement
# --------------------------------------------------------------
set place_density       0.60
set place_seed          1

# --------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------
# Each cluster holds the mix below, and the two alternates take turns
# between clusters. The clusters split the registers into equal
# groups, and a unit gets more until the spares within reach of its
# registers hold the change that the mix is sized for (Wigton-TQ
# specification, section 8.7).
set spare_clusters      64
set spare_reach         100.0
set spare_site_reach    60.0
set spare_flop_reach    200.0
set spare_top_up        8
set spare_mix {
    sg13g2_sdfrbpq_1     2
    sg13g2_mux2_1        2
    sg13g2_nand2_1       2
    sg13g2_nor2_1        1
    sg13g2_inv_1         1
    sg13g2_a21oi_1       1
    sg13g2_o21ai_1       1
    sg13g2_dlygate4sd3_1 1
    sg13g2_tiehi         1
}
set spare_alternates {
    {sg13g2_xor2_1 sg13g2_xnor2_1}
    {sg13g2_buf_1  sg13g2_buf_4}
}
set spare_logic {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_o21ai_1}
set spare_needs [list \
    u_ahb_slave.*     [list sg13g2_sdfrbpq_1 12 $spare_logic 28] \
    u_input_buffer.*  {sg13g2_mux2_1 12 sg13g2_buf_4 1} \
    u_branch_cost.*   {sg13g2_mux2_1 12 sg13g2_buf_4 1} \
    u_state_file.*    {sg13g2_mux2_1 12 sg13g2_buf_4 1} \
    {g_acs\[*}        {sg13g2_mux2_1 12 sg13g2_buf_4 1} \
    u_terminal_cost.* {sg13g2_mux2_1 12 sg13g2_buf_4 1} \
    u_traceback.*     {sg13g2_mux2_1 12 sg13g2_buf_4 1} \
    u_output_format.* {sg13g2_mux2_1 12 sg13g2_buf_4 1} \
]

# --------------------------------------------------------------
# Scan
# --------------------------------------------------------------
set scan_chains         {clk 7 hclk 1}
set scan_band           60.0
set scan_en_port        scan_en
set port_buffer         sg13g2_buf_2
set clock_ports         {clk hclk}
set enable_buffer       sg13g2_buf_4
