# ==============================================================
# backend_settings.tcl
# Back-end settings by stage, and corner loading
# ==============================================================

set backend_dir $::env(BACKEND_DIR)

# Steps that only the router offers
source $::env(ROUTER_HOOKS)

# --------------------------------------------------------------
# Corners
# --------------------------------------------------------------
# Setup is repaired at the slow corner and hold at both. The SRAMs
# have no fast view at -40 C, so their -55 C view stands in. Their
# views come from the PDK's own folder, because the flow platform's
# copies state the read data's capacitance limit in farads, which no
# driver meets.
set timing_corners {slow fast}

# Cells that repairs never pick: scan and test cells, fill, clock
# gates and the tristate drivers.
set repair_dont_use {
    sg13g2_sdf* sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
    sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_1 sg13g2_slgcp_1
}

# --------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------
# The clk trunk runs from the port down to the middle of the trellis
# region, with at most trunk_step um of wire between its buffers.
set trunk_buffer        sg13g2_buf_16
set trunk_step          700.0

# Legalizing and the tree builder keep every cell out of the trellis
# region that is not in its group. The trunk's last buffer then lands
# on the region's north edge, 318 um from the tap on the wide outline
# and 407 um on the 3:2 one, and 747 clock cells stand on the region's
# edges. On the 3:2 outline the tree builder once put its root beside
# the port and ran its first nets 800 to 1,260 um back south, two
# levels deeper than before, and the mean clk arrival came to 1.958 ns.
# The region is therefore opened from the trunk to the end of the tree
# stage on both outlines.
set open_trellis_for_trees 1

# The tree is built mainly of inverters, and its leaves are driven by
# inv_2 or buf_2, because an inverter draws about half the internal
# power of a buffer of the same drive. With buf_4 leaves bounded to
# 80 um, the release tree had 2,143 leaf buffers for 9,596 sinks and
# drew 17.1 mW; a span of 150 um lets the leaf clusters fill up to the
# fan-out limit of 8.
set tree_buffers        {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
                         sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_leaf_buffers   {sg13g2_inv_2 sg13g2_buf_2}
set tree_fanout         8
set tree_cluster_span   150
set tree_max_skew       0.15
set gate_drive_buffer   sg13g2_buf_8

# Each SRAM's late A_CLK arrival comes at least the offset of its type
# before the early arrival at its earliest capture register, at the
# slow corner, so that the read data meets the capture flop's setup at
# 178.2 MHz. The offsets are those of 0.35 ns of A_CLK slew (back-end
# document, section 11.2), but for the 256x32 type. On the release 1.3
# layout the read of survivor bank 0 was the worst path at 178.2 MHz
# (+0.059 ns in this flow's extraction), because the routed chain came
# 0.26 ns later than its estimate and left an offset of 0.383 ns, where
# the tree stage had measured 0.471. The paths into the SRAMs kept over
# 2 ns of setup, and an earlier A_CLK only eases their hold, so the
# 256x32 aim takes 0.17 ns of that slack: 0.60 ns, which the first
# trunk net gives the survivor banks (back-end document, section 12.5).
# The chains have a buffer at most sram_clock_step um apart and end in
# sram_clock_driver beside the pins.
set sram_clock_early {
    256x32 0.60
    256x64 0.46
    256x48 0.57
}
set sram_clock_step     400.0
set sram_clock_buffer   sg13g2_buf_16
set sram_clock_driver   sg13g2_buf_8

# Port registers that the tree reaches more than port_skew_aim from the
# mean at the slow corner are hung from a new buffer or inverter of one
# of port_skew_sizes, on their own leaf net or up to port_skew_levels
# nets further up their branch, in at most port_skew_rounds rounds.
set port_skew_aim       0.10
set port_skew_sizes     {2 4 8}
set port_skew_levels    4
set port_skew_rounds    3

# At most port_skew_per_net late groups hang from one net of a branch,
# because each one loads that net and makes the rest of its branch
# later.
set port_skew_per_net   2

# --------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------
# Hold into the SRAM inputs, whose hold times are 0.85 to 1.05 ns at
# the slow corner, is repaired with 0.1 ns of margin, and every other
# hold check with 0.03 ns.
set setup_margin        0.0
set hold_margin         0.03
set sram_hold_margin    0.07
set state_read_margin   0.20
set state_write_margin  0.20
set state_write_hold_margin 0.01

# Area is recovered after the tree's repair on every path that keeps
# recover_setup_margin of setup slack.
set recover_percent      100
set recover_setup_margin 0.10

# High effort takes setup repair after the tree from -0.46 to -0.08 ns
# on this design, in about four times the time.
set repair_effort       high
set hold_buffer_percent 30

# Slew and capacitance are repaired to 10% inside their limits, because
# sign-off read an SRAM input's slew 2.5% above this flow's reading.
set limit_margin        10

# --------------------------------------------------------------
# Routing
# --------------------------------------------------------------
# Global routing keeps back most capacity on Metal2 and Metal3, where
# pin access crowds.
set layer_adjustments {
    Metal2 0.50
    Metal3 0.35
    Metal4 0.15
    Metal5 0.15
}

# Repairs on global routes aim 0.1 ns past zero, because the routed
# slow corner carries 12% more capacitance than the estimates.
set groute_setup_margin 0.10
set groute_setup_floor  -0.10

set antenna_margin      10
set antenna_rounds      3
set antenna_diode       sg13g2_antennanp
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# --------------------------------------------------------------
# ECO
# --------------------------------------------------------------
# The ECO aims 0.07 ns past zero and ends only once the routed setup
# slack at the slow corner is at least 0.065 ns and the hold slack at
# both corners at least 0.036 ns, so that the specification's goals of
# +0.050 and +0.025 ns (section 9.1) hold at sign-off, whose setup read
# 4 ps under this extraction's on the release 1.3 layout (+0.052
# against +0.056 ns). A round that repairs hold can leave a slew miss
# for the next.
#
# Its hold repair aims at eco_hold_margin, because on the first layout
# of the release 1.4 flow sign-off read the worst hold 8 ps under this
# extraction's (+0.024 against +0.032 ns, a scan input of the state
# file).
set eco_rounds          5

# Sign-off's extraction reads the final DEF through a reader that left
# one spare tie net of the 3:2 layout of release 1.7 open, as it did on
# the wide layout up to release 1.5, though routing and LVS find the net
# whole. Routed again on Metal2 alone, such a net reads whole.
set eco_metal2_nets     [expr {[info exists outline] && $outline eq "3x2" ? {spare_046_low_1} : {}}]

set eco_setup_margin    0.07
set eco_setup_goal      0.065
set eco_hold_margin     0.04
set eco_hold_goal       0.036

# The specification holds register clock pins to 135 ps of slew at the
# typical corner, 10% under sign-off's 150 ps (section 9.1), and the
# tree builder does not see that corner. On the release 1.3 routed tree
# the slow-corner slew of a register clock pin was 1.31 to 1.72 times
# its typical one (median 1.58), and the pins nearest the limit had the
# smallest ratio, 1.31 (194.9 against 149.2 ps); ratios down to 1.25
# have been read on this design. A leaf driver whose sinks exceed
# 0.165 ns at the slow corner is therefore given the next size, which
# keeps a pin of ratio 1.25 at 132 ps at the typical corner. On the
# release 1.3 tree that aim takes about 200 leaf drivers, some 900 um2.
# The SRAMs' clock pins are held to the same aim. The survivor banks'
# pins hang on a drive-2 leaf through a long wire and read up to
# 0.69 ns, past their Liberty limit of 0.595 ns.
set clock_slew_aim      0.165
set clock_upsize {
    sg13g2_inv_2 sg13g2_inv_4   sg13g2_inv_4 sg13g2_inv_8
    sg13g2_buf_2 sg13g2_buf_4   sg13g2_buf_4 sg13g2_buf_8   sg13g2_buf_8 sg13g2_buf_16
}

# A clock gate's CLK pin hangs on a large tree buffer through a long
# wire. On the release 1.3 routed tree the gates' slow-corner slew was
# 1.39 to 1.67 times their typical one, and on an earlier layout two
# gates read 0.181 ns slow against 0.145 ns typical (1.25). Gate pins
# are held to the registers' aim, which keeps a gate of ratio 1.25
# under 135 ps at the typical corner. A tighter aim buffered five gates
# of release 1.3 that read 101 to 111 ps, and such a buffer cost 0.073
# ns of fast hold on one layout of run 20.
set gate_slew_aim       0.165

# A gate over its aim whose driver has the largest size gets a buffer
# of its own beside it.
set gate_buffer         sg13g2_buf_4

# --------------------------------------------------------------
# Views
# --------------------------------------------------------------
# Extraction uses the rules that sign-off reads. They are nominal, so
# the capacitance is scaled by the spread of the kit's other rule sets
# at each corner, as sign-off scales it. The views are of functional
# mode.
set extraction_rules    $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_scale   {slow 1.12 fast 0.88}
set view_sdc            constraints/wigton_tq_func.sdc
set picture_width       800

# --------------------------------------------------------------
# Own checks
# --------------------------------------------------------------
# The mean insertion delay at the slow corner stays under a third of
# the clock's period at the faster grade, 5.612 / 3 = 1.871 ns, so that
# the 5% early and late derates on the branches that two registers do
# not share cost at most about 0.19 ns, inside the setup uncertainty of
# 0.2 ns (Wigton-TQ specification, section 9.1). Port registers are held
# to the bar of a block without macros, 2% of the period or 0.3 ns,
# whichever is more, because every register at a port is a flop and no
# SRAM sits on a port path.
set outline_tolerance   0.01
set insertion_limit     {clk 1.871 hclk 3.333}
set port_skew_share     0.02
set port_skew_floor     0.30

# The specification holds register clock pins to 135 ps of slew at the
# typical corner, and the clock gates' CLK pins are held to the same.
set gate_slew_limit     0.135

# Every state-file port keeps at least release 1.3's margins at
# 178.2 MHz, +0.25 ns of setup and +0.04 ns of hold, so that area is
# not bought with them (Wigton-TQ specification, section 9.1).
set state_port_margin   {max 0.25 min 0.04}

# --------------------------------------------------------------
# Loading
# --------------------------------------------------------------
# Every back-end stage times both corners in one session, so the
# libraries are read per corner before the database.
proc load_corners {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(SRAM_LEFS) {
        read_lef $lef
    }
    define_corners {*}$::timing_corners
    read_liberty -corner slow $::env(SLOW_LIB)
    foreach lib $::env(SRAM_SLOW_VIEWS) {
        read_liberty -corner slow $lib
    }
    read_liberty -corner fast $::env(FAST_LIB)
    foreach lib $::env(SRAM_FAST_VIEWS) {
        read_liberty -corner fast $lib
    }
}

proc load_backend {name} {
    load_corners
    read_db $::backend_dir/$name.odb
    set_dont_use $::repair_dont_use
}

# The SRAMs' data, address and enable inputs get the extra hold margin,
# their clocks, tied pins and BIST enable none.
#
# scan_en and scan_mode are constants in both sign-off modes, but the
# flow constraints time them from the ideal clock edge, about 2 ns
# ahead of the registers' clock once the tree stands. Their hold is
# not repaired, because padding some 9,000 scan enables and resets
# would buy nothing at sign-off.
proc read_backend_constraints {} {
    read_constraints $::env(FLOW_SDC)
    use_signoff_rc
    set_false_path -hold -from [get_ports {scan_en scan_mode}]
    set sram_inputs [lmap pin [get_pins -of_objects [get_cells *.u_macro] -filter "direction == input"] {
        if {[regexp {/(A_DLY|A_CLK|A_BIST_CLK|A_BIST_EN|A_BM\[\d+\]|A_BIST_BM\[\d+\])$} [get_full_name $pin]]} continue
        set pin
    }]
    set_path_margin -hold -to $sram_inputs $::sram_hold_margin
}

# The ECO repairs the state file's read ports, from its entries into
# the ACS units, to state_read_margin past its own aim, its write ports
# to state_write_margin past it, and their hold to
# state_write_hold_margin past its hold margin, so that
# the routed ports keep the specification's +0.25 ns of setup and
# +0.04 ns of hold at 178.2 MHz (section 9.1). On the first layout of
# the release 1.4 flow, repaired like any other path, read port 11 kept
# +0.204 ns. The same margins from the tree stage on cost 11,828 um2
# and left write port 11 at +0.198 ns (run 24), so only the ECO, on the
# routed wires, takes them. The write ports kept the ECO's own aim until
# write port 10 of the first release 1.6 layout read +0.249 ns (run 32).
proc state_file_margins {} {
    set entries {}
    set acs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] findMTerm D] eq "NULL"} continue
        set name [plain_name $inst]
        if {[regexp {^u_state_file\.g_slot\[\d+\]\.(g_entry\[\d+\]\.value|origin_metric)\[} $name]} {
            lappend entries [$inst getName]
        } elseif {[string match {g_acs\[*} $name]} {
            lappend acs [$inst getName]
        }
    }
    if {![llength $entries] || ![llength $acs]} {
        error "constraints: no state-file entries or ACS registers to give margins"
    }
    set_path_margin -setup -from [get_pins [lmap cell $entries { string cat $cell /CLK }]] \
        -to [get_pins [lmap cell $acs { string cat $cell /D }]] $::state_read_margin
    set_path_margin -setup -to [get_pins [lmap cell $entries { string cat $cell /D }]] $::state_write_margin
    set_path_margin -hold -to [get_pins [lmap cell $entries { string cat $cell /D }]] $::state_write_hold_margin
}

proc set_global_route_layers {} {
    set_routing_layers -signal $::signal_layers -clock $::signal_layers
    foreach {layer share} $::layer_adjustments {
        set_global_routing_layer_adjustment $layer $share
    }
}

proc save_backend {name} {
    write_db $::backend_dir/$name.odb
}

# --------------------------------------------------------------
# Reports
# --------------------------------------------------------------
# One line for each corner and one of design rule violations, in a
# form that the make targets grep.
proc report_corners {label} {
    foreach corner $::timing_corners {
        puts [format "timing: %-10s %-4s setup wns %7.3f tns %9.2f  hold wns %7.3f tns %8.2f" $label $corner \
                  [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
                  [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    puts [format "limits: %-10s slew %d, capacitance %d, fanout %d" $label \
              [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# Design rules, setup and hold. The design rules are repaired again
# after hold, because delay cells on long wires can break the slew
# limit of an SRAM pin, and hold once more after that, because the
# rebuffering can take out delay cells.
proc repair_all {setup_margin} {
    repair_design -slew_margin $::limit_margin -cap_margin $::limit_margin
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent $::hold_buffer_percent
    repair_design -slew_margin $::limit_margin -cap_margin $::limit_margin
    repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent $::hold_buffer_percent
}

# Vias take the technology LEF's resistance, as sign-off sets it, in
# place of the flow platform's ten times lower value, and estimates
# follow the extraction rules. Estimates then come nearer to the
# routed timing.
proc use_signoff_rc {} {
    set channel [open $::env(TECH_LEF)]
    set lef [read $channel]
    close $channel
    foreach {match layer body} [regexp -all -inline {\nLAYER\s+(\w+)\s*\n(.*?)\nEND\s+\1\M} $lef] {
        if {[regexp {TYPE\s+CUT} $body] && [regexp {\n\s*RESISTANCE\s+([\d.eE+-]+)} $body -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
    }
    set_extraction_rules_file $::extraction_rules
}

# Parasitics of the routed layout at every corner, from one extraction
# written as STEM.spef and a copy for each corner with its own unit of
# capacitance.
proc extract_corners {stem} {
    use_signoff_rc
    extract_parasitics
    write_spef $stem.spef
    set channel [open $stem.spef]
    set text [read $channel]
    close $channel
    foreach {corner scale} $::capacitance_scale {
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
            error "extraction: $stem.spef has no capacitance unit of 1 PF"
        }
        set channel [open ${stem}_$corner.spef w]
        puts -nonewline $channel $scaled
        close $channel
        read_spef -corner $corner ${stem}_$corner.spef
    }
}

# Clock pins of the port registers: those that capture a checked path
# from an input or launch a path to an output, as sign-off counts them
# in functional mode. The first and last flop of every scan chain count
# too, because scan_in and scan_out keep their port delays in that
# mode. Only the test controls are left out, which are constant there
# and reach every flop in the flow constraints.
proc port_registers {} {
    set found [dict create]
    set inputs [lmap port [all_inputs] {
        if {[get_name $port] in {clk hclk scan_en scan_mode}} continue
        set port
    }]
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[sta::PathEnd_is_path_delay $end]} continue
        dict set found [get_full_name [get_property $end endpoint_clock_pin]] 1
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
        dict set found [get_full_name $pin] 1
    }
    return $found
}

# Clock arrival of each flop of the clock at one corner, as sign-off's
# SDC procedures take it, without the SRAMs, which sign-off leaves out
# of the mean.
proc flop_arrivals {clock corner} {
    set arrivals [dict create]
    dict for {pin latency} [dict get [::clock_arrival::sinks $clock] $corner] {
        set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
        if {[$master isBlock]} continue
        dict set arrivals $pin $latency
    }
    return $arrivals
}

# The port register furthest from the mean arrival of its clock, as
# a list of its offset, its clock pin and the mean.
proc worst_port_offset {clock corner port_pins} {
    set arrivals [flop_arrivals $clock $corner]
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set worst [list 0.0 none $mean]
    dict for {pin latency} $arrivals {
        if {![dict exists $port_pins [get_full_name $pin]]} continue
        if {abs($latency - $mean) > abs([lindex $worst 0])} {
            set worst [list [expr {$latency - $mean}] [get_full_name $pin] $mean]
        }
    }
    return $worst
}

# Markers left by the last detailed route, from its report
proc count_markers {report} {
    if {![file exists $report]} {
        error "route: $report is missing"
    }
    set channel [open $report]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $markers
}
