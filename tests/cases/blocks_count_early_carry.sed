# ==============================================================
# blocks_count_early_carry.sed
# Deliberate test bug: lower_full loads on idle cycles
# ==============================================================
/^[[:space:]]*lower_full[[:space:]]*<=[[:space:]]*(blocks_lower == 16'hfffe);/{
  s/^\([[:space:]]*\)  \(lower_full.*\)$/\1end\
\1if (!block_done_q) begin\
\1  \2/
}
