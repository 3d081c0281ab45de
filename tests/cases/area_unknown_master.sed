# Bad input for the area breakdown: the second flip-flop of the reset
# synchronizer becomes a sg13g2_sdfrbpq_3, which no cell LEF holds.
/^ *- u_reset_sync\.chain\\\[1\\\]\$_DFF_PP0_ sg13g2_sdfrbpq_1 /s/sg13g2_sdfrbpq_1/sg13g2_sdfrbpq_3/
