# ==============================================================
# contexts_late_start_reads.sed
# Deliberate test bug: job start reads urgent three cycles early
# ==============================================================
# The first three words of a traceback job become urgent only three
# cycles before it is due, so at three contexts a job can start late and
# the latency passes 92 cycles.
s/(countdown != '0 && countdown <= 5'd7)/(countdown != '0 \&\& countdown <= 5'd3)/
