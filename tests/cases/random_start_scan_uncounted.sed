# ==============================================================
# random_start_scan_uncounted.sed
# Deliberate test bug: a terminal scan is not recorded
# ==============================================================
# The record count takes no account of a scan, so the first terminal
# result arrives while no scan is waiting for one.
s/^\([[:space:]]*record_count <= record_count\) + 2'(scan_setup) - 2'(res_valid);$/\1 - 2'(res_valid);/
