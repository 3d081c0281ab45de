# ==============================================================
# clock_gate_slew_heavy_wires.sed
# Deliberate test bug: every wire four times as heavy
# ==============================================================
# The capacitance unit of the nominal parasitics goes from 1 to 4 pF,
# which slows every clock net as a much longer wire would.
s/^\*C_UNIT 1 PF$/*C_UNIT 4 PF/
