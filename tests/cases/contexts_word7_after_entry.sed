# ==============================================================
# contexts_word7_after_entry.sed
# Deliberate test bug: word 7 read starts after entry 7 changes
# ==============================================================
# A newest block whose entry 7 the next beat 7 replaces starts its bank
# read only in the cycle after, so that a read started at gap 17 - 2C
# can return after gap 17 and the block leaves 19 cycles after the one
# before.
s/(!last_held || last_leaving)/!last_held/
