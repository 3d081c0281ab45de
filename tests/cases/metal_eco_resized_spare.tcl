# ==============================================================
# metal_eco_resized_spare.tcl
# Bad metal-only patch that resizes a spare cell
# ==============================================================
# The REVISION bit 0 change, with the first spare multiplexer swapped
# for the drive-2 multiplexer, which is not in the spare mix and is
# wider. The frozen check must report it. The spare is dont_touch, so
# the mark is lifted for the swap.

source eco/revision_bit0.tcl

set spare [find_instance spare_000_mux2_1_0]
without_dont_touch [list $spare] {
    if {![$spare swapMaster [[ord::get_db] findMaster sg13g2_mux2_2]]} {
        error "eco: spare_000_mux2_1_0 was not swapped"
    }
}
puts "eco: spare_000_mux2_1_0 swapped for sg13g2_mux2_2"
