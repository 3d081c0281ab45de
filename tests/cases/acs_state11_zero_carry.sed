# ==============================================================
# acs_state11_zero_carry.sed
# Deliberate test bug: mutant 92 of the release 1.1 sign-off
# ==============================================================
# The zero branch of state (2, 3) takes its sum from a copy of
# prefix_sum whose pass flag of bits 3 and 2 ignores bit 3.
/^[[:space:]]*import tq_pkg::\*;/a\
\
  function automatic logic [COST_W:0] open_pass_sum(input logic [COST_W-1:0] a,\
                                                    input logic [COST_W-1:0] b);\
    logic [COST_W-1:0] carry;\
    logic [COST_W-1:0] pass;\
    logic [COST_W-1:0] half;\
    half  = a ^ b;\
    carry = a & b;\
    pass  = half;\
    for (int span = 1; span < COST_W; span = 2 * span) begin\
      for (int i = 0; i < COST_W; i++) begin\
        if ((i & span) != 0) begin\
          carry[i] = carry[i] | (pass[i] & carry[(i & ~(2 * span - 1)) + span - 1]);\
          pass[i]  = ((span == 1 && i == 3) ? 1'b1 : pass[i]) & pass[(i & ~(2 * span - 1)) + span - 1];\
        end\
      end\
    end\
    open_pass_sum = {carry[COST_W-1] | pass[COST_W-1], half ^ {carry[COST_W-2:0], 1'b0}};\
  endfunction
s/^\([[:space:]]*\)assign total = prefix_sum(\(.*\));$/\1assign total = (STATE == 4'd11 \&\& c == 0) ? open_pass_sum(\2) : prefix_sum(\2);/
