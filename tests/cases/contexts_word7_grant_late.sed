# ==============================================================
# contexts_word7_grant_late.sed
# Deliberate test bug: word 7 bank reads granted late
# ==============================================================
# A bank read of word 7 is granted no earlier than gap LOAD_FIRST + 2,
# so that a read under way by LOAD_FIRST - 1 returns after gap 17.
s/read_want\[c\] = parity != read_bank\[c\];/read_want[c] = parity != read_bank[c] \&\& gap >= 5'(LOAD_FIRST + 2);/
