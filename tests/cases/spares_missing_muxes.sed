# Bad input for the spare cell report: every spare MUX2 of a layout is
# turned into a spare NAND2, so that no unit has its multiplexers.
/^ *- spare_[0-9]*_mux2_1_[0-9]* sg13g2_mux2_1 /s/sg13g2_mux2_1/sg13g2_nand2_1/
