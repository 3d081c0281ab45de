# ==============================================================
# random_start_scans_17_apart.sed
# Deliberate test bug: loaded blocks dispatched one cycle early
# ==============================================================
# A block whose word 7 is loaded ahead of time is dispatched 17 cycles
# after the one before, so its terminal scan starts before the previous
# result is known.
s/^\([[:space:]]*assign fetch_activate = fetched &&\) gap >= 5'd18 /\1 gap >= 5'd17 /
