# ==============================================================
# lambda_c.tcl
# LAMBDA_C and REVISION 1 on the release 1.2 spares
# ==============================================================
# Nets are named as in the release 1.2 database. New nets start with
# eco_. Each block makes one change of the RTL, and each connection is
# commented with the RTL signal that it makes. The spares were picked
# by hand from the clusters nearest the logic that they join;
# spares_used.rpt gives each one's distance to it.

proc pin_net {inst_name pin} {
    return [[[find_pin $inst_name $pin] getNet] getName]
}

# --------------------------------------------------------------
# ID: REVISION 1
# --------------------------------------------------------------
# Bit 0 moves from its tie-low cell to the tie-high cell beside it.
connect_pin {u_ahb_slave.u_revision.g_bit[0].value_net} {u_ahb_slave.u_revision.g_bit[0].g_low.u_other} L_HI
connect_pin {u_ahb_slave.u_revision.g_bit[0].other_net} {u_ahb_slave.u_revision.g_bit[0].g_low.u_value} L_LO

# --------------------------------------------------------------
# Fabric decode: in_registers = word <= 6
# --------------------------------------------------------------
# _001007_ is ~(haddr[4] & haddr[3]) into the decode of word <= 5, and
# net5 is haddr[2] from its input buffer.
use_spare spare_066_inv_1_0 {haddr[4] & haddr[3]} {
    A _001007_
    Y eco_word_high
}
use_spare spare_066_nand2_1_0 {~(haddr[4:2] == 7), so that word 6 is in the register map} {
    A eco_word_high
    B net5
    Y eco_word_below_7
}
move_loads eco_word_below_7 {_039223_/B}

# --------------------------------------------------------------
# Register code of LAMBDA_C
# --------------------------------------------------------------
# _001113_ is ~request_index[0], and _001117_ is
# ~(request_index[6:2] == 1). Two copies of the code drive the twelve
# read multiplexers.
use_spare spare_064_nand2_1_0 {~(request_index[1:0] == 2)} {
    A {u_ahb_slave.request_index[1]}
    B _001113_
    Y eco_index_low_not_2
}
use_spare spare_064_nor2_1_0 {request_index == CODE_LAMBDA_C} {
    A _001117_
    B eco_index_low_not_2
    Y eco_index_lambda_c_a
}
use_spare spare_064_a21oi_1_0 {request_index == CODE_LAMBDA_C} {
    A1 _001117_
    A2 _001117_
    B1 eco_index_low_not_2
    Y  eco_index_lambda_c_b
}

# _001122_ is request_index == CODE_LAMBDA. scan_en joins the inverted
# code, so that in shift mode the new register bits hold their values
# and take no word from the fabric side, whose synchronizers are then
# scan chains.
set scan_enable [pin_net {u_ahb_slave.cfg_lambda[0]$_DFFE_PP0P_} SCE]
use_spare spare_029_inv_1_0 {~scan_en} [list \
    A [nearest_like $scan_enable spare_029_inv_1_0 SCE] \
    Y eco_scan_enable_not]
use_spare spare_029_o21ai_1_0 {~(request_index == CODE_LAMBDA || request_index == CODE_LAMBDA_C), or scan_en} {
    A1 _001122_
    A2 eco_index_lambda_c_a
    B1 eco_scan_enable_not
    Y  eco_lambda_codes_not
}

# --------------------------------------------------------------
# LAMBDA_C register
# --------------------------------------------------------------
# _001377_ is ~write_ok. Each bit holds through D from its own Q and
# loads request_wdata through the scan multiplexer, on the
# free-running clock and the compute reset, as the RTL's enable
# register maps to.
use_spare spare_029_a21oi_1_0 {write_ok && (request_index == CODE_LAMBDA || request_index == CODE_LAMBDA_C)} {
    A1 _001377_
    A2 _001377_
    B1 eco_lambda_codes_not
    Y  eco_lambda_c_load_a
}
use_spare spare_065_nor2_1_0 {write_ok && (request_index == CODE_LAMBDA || request_index == CODE_LAMBDA_C)} {
    A _001377_
    B eco_lambda_codes_not
    Y eco_lambda_c_load_b
}

set free_clock    [pin_net {u_ahb_slave.cfg_pic_width[0]$_DFFE_PP0P_} CLK]
set compute_reset [pin_net {u_ahb_slave.cfg_lambda[0]$_DFFE_PP0P_} RESET_B]
set flops {
    spare_064_sdfrbpq_1_0 spare_064_sdfrbpq_1_1 spare_029_sdfrbpq_1_0 spare_029_sdfrbpq_1_1
    spare_066_sdfrbpq_1_0 spare_066_sdfrbpq_1_1 spare_065_sdfrbpq_1_0 spare_065_sdfrbpq_1_1
    spare_031_sdfrbpq_1_0 spare_031_sdfrbpq_1_1 spare_030_sdfrbpq_1_0 spare_030_sdfrbpq_1_1
}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} flop $flops {
    set load [expr {$bit < 6 ? "eco_lambda_c_load_a" : "eco_lambda_c_load_b"}]
    use_spare $flop "cfg_lambda_c\[$bit\]" [list \
        Q       eco_lambda_c_$bit \
        D       eco_lambda_c_$bit \
        SCD     "u_ahb_slave.request_wdata\[$bit\]" \
        SCE     $load \
        CLK     [nearest_like $free_clock $flop CLK] \
        RESET_B [nearest_like $compute_reset $flop RESET_B]]
}

# --------------------------------------------------------------
# Read-back of LAMBDA_C
# --------------------------------------------------------------
# The read multiplexer's LAMBDA term takes LAMBDA_C when the code is
# LAMBDA_C, and its select widens to both codes. Bits 0 to 3 select by
# the code alone (_001122_), bits 4 to 11 by the code and register_done
# (_001175_, from _001101_, which is ~register_done).
use_spare spare_064_inv_1_0 {request_index == CODE_LAMBDA || request_index == CODE_LAMBDA_C} {
    A eco_lambda_codes_not
    Y eco_lambda_codes
}
move_loads eco_lambda_codes {_039338_/B2 _039368_/B2 _039375_/B2 _039382_/B2}

use_spare spare_066_nor2_1_0 {register_done && (request_index == CODE_LAMBDA || request_index == CODE_LAMBDA_C)} {
    A _001101_
    B eco_lambda_codes_not
    Y eco_lambda_read
}
move_loads eco_lambda_read {
    _039391_/B2 _039403_/B2 _039409_/B2 _039415_/B1 _039419_/A _039423_/B2 _039425_/A _039430_/B2
}

set read_muxes {
    spare_064_mux2_1_0 spare_064_mux2_1_1 spare_029_mux2_1_0 spare_029_mux2_1_1
    spare_066_mux2_1_0 spare_066_mux2_1_1 spare_065_mux2_1_0 spare_065_mux2_1_1
    spare_031_mux2_1_0 spare_031_mux2_1_1 spare_030_mux2_1_0 spare_030_mux2_1_1
}
set read_pins {
    _039338_/B1 _039368_/B1 _039375_/B1 _039382_/B1 _039391_/B1 _039403_/B1
    _039409_/B1 _039415_/B2 _039419_/B  _039423_/B1 _039425_/B  _039430_/B1
}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} mux $read_muxes pin $read_pins {
    set select [expr {$bit < 6 ? "eco_index_lambda_c_a" : "eco_index_lambda_c_b"}]
    use_spare $mux "register_rdata\[$bit\] term: CODE_LAMBDA_C ? cfg_lambda_c\[$bit\] : cfg_lambda\[$bit\]" [list \
        A0 "u_ahb_slave.cfg_lambda\[$bit\]" \
        A1 eco_lambda_c_$bit \
        S  $select \
        X  eco_lambda_read_$bit]
    move_loads eco_lambda_read_$bit [list $pin]
}

# --------------------------------------------------------------
# Chroma flag of the last beat
# --------------------------------------------------------------
# block_chroma is the XOR of the kind bits in entry 0. last_chroma is
# clocked by a leaf of entry 7's gate, like the entry, and has no
# reset, so its reset pin takes a tie-high net of the entry's own, as
# synthesis gives every flip-flop without a reset. In shift mode it
# holds its value through the scan multiplexer, as it is on no chain.
use_spare spare_008_xor2_1_0 {block_chroma = chroma_kind(recent_word[0][59:58])} {
    A {u_input_buffer.g_recent[0].entry[59]}
    B {u_input_buffer.g_recent[0].entry[58]}
    X eco_block_chroma
}
set entry_clock [pin_net {u_input_buffer.g_recent[7].entry[0]$_DFF_P_} CLK]
set entry_reset [pin_net {u_input_buffer.g_recent[7].entry[0]$_DFF_P_} RESET_B]
use_spare spare_008_sdfrbpq_1_0 {last_chroma} [list \
    Q       eco_last_chroma \
    D       eco_block_chroma \
    SCD     eco_last_chroma \
    SCE     [nearest_like $scan_enable spare_008_sdfrbpq_1_0 SCE] \
    CLK     [nearest_like $entry_clock spare_008_sdfrbpq_1_0 CLK] \
    RESET_B [nearest_like $entry_reset spare_008_sdfrbpq_1_0 RESET_B]]

# --------------------------------------------------------------
# Word 7 in the bank: write_word[58]
# --------------------------------------------------------------
# _007957_ is ~write_word[58] of release 1.2, from entries 0 and 1, and
# net4759 is write_beat == 7.
use_spare spare_008_nand2_1_0 {~(write_beat == 7 && last_chroma)} {
    A net4759
    B eco_last_chroma
    Y eco_last_word_chroma_not
}
use_spare spare_008_nand2_1_1 {write_word[58]} {
    A _007957_
    B eco_last_word_chroma_not
    Y eco_write_word_58
}
move_loads eco_write_word_58 {
    {u_input_buffer.g_bank[0].data[58]$_DFF_P_/D}
    {u_input_buffer.g_bank[1].data[58]$_DFF_P_/D}
}

# --------------------------------------------------------------
# Dispatch chroma select
# --------------------------------------------------------------
# net24062 is beat == 7 && coef_ready, beside entry 7's gate. The
# multiplexer stands there, and a buffer drives its output across to
# the dispatch logic.
use_spare spare_009_mux2_1_0 {fast_chroma} {
    A0 eco_last_chroma
    A1 eco_block_chroma
    S  net24062
    X  eco_fast_chroma_near
}
use_spare spare_009_buf_4_0 {fast_chroma, to the dispatch logic} {
    A eco_fast_chroma_near
    X eco_fast_chroma
}
use_spare spare_005_mux2_1_0 {context_chroma = context_word[next_context][58]} {
    A0 {u_input_buffer.g_context[0].word[58]}
    A1 {u_input_buffer.g_context[1].word[58]}
    S  u_input_buffer.next_context
    X  eco_context_chroma
}
use_spare spare_005_mux2_1_1 {dispatch_chroma} {
    A0 eco_fast_chroma
    A1 eco_context_chroma
    S  u_input_buffer.fetch_done
    X  eco_dispatch_chroma
}

# The select crosses the input buffer from its dispatch logic to the
# lambda loads beside the AHB-Lite slave, so it is driven there by one
# buffer and shared out by two near the multiplexers.
use_spare spare_005_buf_4_0 {dispatch_chroma, to the north} {
    A eco_dispatch_chroma
    X eco_dispatch_chroma_trunk
}
use_spare spare_023_buf_4_0 {dispatch_chroma, bits 3, 4, 6, 7, 9 and 11} {
    A eco_dispatch_chroma_trunk
    X eco_dispatch_chroma_a
}
use_spare spare_025_buf_4_0 {dispatch_chroma, bits 0, 1, 2, 5, 8 and 10} {
    A eco_dispatch_chroma_trunk
    X eco_dispatch_chroma_b
}

# --------------------------------------------------------------
# Dispatch lambda
# --------------------------------------------------------------
# Every input-buffer load of cfg_lambda[i] lies behind one buffer,
# whose input moves to the multiplexer.
set lambda_buffers {
    rebuffer2823 rebuffer2826 rebuffer2827 rebuffer2828 rebuffer2829 rebuffer2830
    rebuffer2831 rebuffer2832 rebuffer2833 rebuffer2834 rebuffer2824 rebuffer2825
}
set lambda_muxes {
    spare_025_mux2_1_0 spare_020_mux2_1_0 spare_025_mux2_1_1 spare_019_mux2_1_0
    spare_022_mux2_1_0 spare_020_mux2_1_1 spare_022_mux2_1_1 spare_023_mux2_1_0
    spare_028_mux2_1_0 spare_019_mux2_1_1 spare_028_mux2_1_1 spare_023_mux2_1_1
}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} buffer $lambda_buffers mux $lambda_muxes {
    set select [expr {$bit in {3 4 6 7 9 11} ? "eco_dispatch_chroma_a" : "eco_dispatch_chroma_b"}]
    if {[pin_net $buffer A] ne "u_ahb_slave.cfg_lambda\\\[$bit\\\]"} {
        error "eco: $buffer is not on cfg_lambda\[$bit\]"
    }
    use_spare $mux "dispatch_lambda\[$bit\] = dispatch_chroma ? cfg_lambda_c\[$bit\] : cfg_lambda\[$bit\]" [list \
        A0 "u_ahb_slave.cfg_lambda\[$bit\]" \
        A1 eco_lambda_c_$bit \
        S  $select \
        X  eco_dispatch_lambda_$bit]
    move_loads eco_dispatch_lambda_$bit [list $buffer/A]
}
