# ==============================================================
# reset_xcheck_unreset_ready.sed
# Deliberate test bug: coef_ready loses its reset
# ==============================================================
/^[[:space:]]*coef_ready[[:space:]]*<=[[:space:]]*1'b0;/d
