# ==============================================================
# random_start_scans_17_apart.sed
# Deliberate test bug: fast dispatch one cycle early
# ==============================================================
# A block from the port is dispatched 17 cycles after the one before,
# so its terminal scan starts before the previous result is known.
s/^\([[:space:]]*assign dispatch_fast = .*\) gap >= 5'd18 /\1 gap >= 5'd17 /
