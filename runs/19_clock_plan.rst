=====================================================
Run 19: the 178.2 MHz clock plan on the 1.2 placement
=====================================================

Release 1.3 must close clk at 5.612 ns. Before any new placement, the
release 1.2.1 layout (metal-only ECO of commit 043dad3 on the release
1.2 base of commit 4009430, final DEF MD5 8826d7e3...) was timed at
5.612 ns with ``make path-classes`` of commit 0b6f410, and the clock
plan of back-end section 11 was tried on the stitched placement of the
release 1.2 base. All ran at four threads.

Release 1.2.1 at 5.612 ns
=========================

997 endpoints missed setup at the slow corner. The classes are listed
below, each endpoint in the first class that its path matches.

========================  =========  ==========  ==========  =====================================================
Class                     Endpoints  Worst (ns)  Total (ns)  Worst path
========================  =========  ==========  ==========  =====================================================
SRAM read                 272        -0.486      -90.29      u_line_buffer A_DOUT[16] to rdata[16]
Ports                     1          -0.009      -0.01       lvl_ready to u_output_format.lvl_data[16]
AHB-Lite handshake        9          -0.227      -0.86       table_valid[22] to a spare flop's SCE pin
ACS and state-file loop   145        -0.604      -22.42      u_state_file.select_q[8][1] to g_acs[12] sum_q[23]
Branch cost               274        -0.727      -81.96      error_q[52] to cost_q[96]
Terminal cost             12         -0.528      -3.42       u_state_file.pick_q[1] to extra_length_q[4]
Traceback                 73         -0.674      -20.90      u_input_buffer.fetch_done to fetch_seq[5]
Formatter                 126        -0.587      -15.66      u_terminal_cost.res_state[2] to lvl_data[58]
Input buffer              85         -0.398      -13.03      u_bist.enable_delay2 to slot_header[1][3]
========================  =========  ==========  ==========  =====================================================

Every logic class missed by 0.4 to 0.73 ns, about the 1.12 ns by which
the period shrank less the 0.5 ns of slack that the layout had at
148.5 MHz. Their paths were sized for 6.734 ns and no class stands out,
so they were left to synthesis and repair at the new period. The SRAM
reads are the one class that no sizing mends, because the SRAM's own
read time with its derate, the capture setup and the uncertainty exceed
the period. The AHB-Lite path ends on a spare flip-flop that release
1.2.1's patch used, which the new layout does not have.

The clock plan on the release 1.2 placement
===========================================

The stitched placement of the release 1.2 base, synthesized at
6.734 ns, was taken through the tree, routing and ECO stages at
5.612 ns with the SRAM clock chains of the plan (commit b3ce883, whose
offset was read against the mean flip-flop arrival). Four SRAMs took
their chain from the trunk's first net and two from its second. The
layout closed, and sign-off's slack, clocks, sdc, constrained and
exceptions checks of the 178.2 MHz configuration passed on it.

========================================  ===========  ===========
Figure                                    Slow         Fast
========================================  ===========  ===========
Setup after the tree's repair (ns)        +0.235       +1.838
Setup routed (ns)                         +0.187       +1.817
Setup after the ECO, 3 rounds (ns)        +0.189       +1.817
Hold after the ECO (ns)                   +0.183       +0.034
Sign-off setup, 178.2 MHz (ns)            +0.258
Sign-off hold, 178.2 MHz (ns)                          +0.032
Mean clk insertion, tree stage (ns)       1.638
Mean clk insertion, routed (ns)           1.767
Port skew after the ECO (ns)              0.127
========================================  ===========  ===========

The sign-off run recorded max_delays_ns 5, the new crossing bound. Its
worst setup path was a read of u_coef_bank_1 into rdata[3].

The review of the plan (design review rows R22 to R27) found that the
offset had been measured against the mean, while the capture registers
of the line buffer came 0.081 ns before it, and that the fixed 0.09 ns
allowance for derate was short for chains from the first trunk net.
With the offset measured against each SRAM's earliest capture register
and both branches' derates (commit of the fix), the tree stage on the
same placement read offsets of 0.489 to 0.817 ns against aims of 0.43
to 0.57 ns, and setup after repair of +0.162 ns.

Not run here: the power, IR and physical checks, which wait for the
layout of the release 1.3 netlist.
