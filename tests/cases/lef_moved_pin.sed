# ==============================================================
# lef_moved_pin.sed
# Deliberate test bug: coef_data[10] moved east
# ==============================================================
# The pin lands between coef_data[11] and coef_data[12], off its
# place in the final DEF and out of the quantizer's order.
/^  PIN coef_data\[10\]$/,/^  END coef_data\[10\]$/s/RECT .*$/RECT  900.02 0 900.22 0.72 ;/
