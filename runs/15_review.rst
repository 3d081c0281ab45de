==================================================
Run 15: ECO gate feed, port registers, cell counts
==================================================

Three questions on the release 1.2 flow were taken up at four threads.
The ECO's feed of a slow clock gate was tried on two netlists rebuilt
with the flow of commit fca0c70 from their stitched placements: the
release 1.1 netlist (run 10's placement, commit f539214) and the first
layout of the release 1.1 RTL, whose sign-off port skew had read
0.501 ns. The step was then reworked and run again on the release 1.1
netlist and on the routed database of run 14 (release 1.2). The port
register sets of the flow and of sign-off were compared on the layout
of runs 13 and 14, and the release 1.1 and 1.2 RTL were synthesized
again and counted by unit.

Gate feed
=========

The first 1.1 layout never reached the feed. Its ECO closed after three
rounds at +0.336 ns of setup and +0.040 ns of hold, with no gate fed.
On the release 1.1 netlist the ECO did not close, and the log showed
the loss before any gate was fed:

::

    timing: routed     slow setup wns   0.329 tns      0.00  hold wns   0.015 tns     0.00
    eco: round 1 upsizes 114 clock drivers
    eco: round 1 feeds 0 clock gates
    timing: eco 1      slow setup wns  -1.307 tns     -1.37  hold wns   0.219 tns     0.00
    ...
    eco: round 5 feeds 2 clock gates
    timing: eco 5      slow setup wns  -0.151 tns     -0.25  hold wns   0.219 tns     0.00
    eco: timing or design rules still fail after 5 rounds

The worst path after round 1 ran from u_input_buffer.bank_men[0] to
A_MEN of coefficient bank 0 through three long wires, one of them the
output of a new hold delay cell that stood about 200 um from its
driver, away from the SRAM:

::

     1    0.258    1.654    1.361    3.629 ^ _071634_/Y (sg13g2_nor2b_2)
     2    0.224    1.412    1.504    5.133 ^ rebuffer4649/X (sg13g2_buf_1)
     1    0.246    1.552    2.182    7.315 ^ hold24364/X (sg13g2_dlygate4sd3_1)
                   2.104    0.167    7.483 ^ u_coef_bank_0.u_macro/A_MEN
                                    -1.307   slack (VIOLATED)

The feed's own effect was measured on the database of round 4, with the
two feeds placed, routed and extracted and nothing repaired. Setup went
from -0.314 to -0.220 ns and hold from +0.219 to -0.005 ns at the slow
corner and from -0.038 to -0.101 ns at the fast one. The copies hung on
clknet_1_0__f_clk_trunk_net_1, one level below the clk trunk, and on
clknet_leaf_0_clk_trunk_net_1 below it. The early arrivals at the slow
corner moved as listed below, in ns.

==================================================  ======  ======
Clock pin                                           Before  After
==================================================  ======  ======
u_bist.g_group[0].u_gate, GCLK (fed)                1.036   0.820
u_input_buffer.g_bank[1].u_data_gate, GCLK (fed)    1.299   1.238
u_bist.u_north_gate, CLK                            0.780   0.880
u_input_buffer.g_recent[0].u_entry_gate, CLK        0.775   0.875
==================================================  ======  ======

The copy moves the long wire and the large input of an sg13g2_buf_16
onto a net higher in the tree, so the fed branch comes earlier and
every branch under that net later, and nothing evens the tree out after
routing. The step now places an sg13g2_buf_4 beside the gate at the end
of the long wire, which leaves the driver's net as it was, times it at
once, and takes it out where a worst slack falls by more than 1 ps and
ends below the aim of the round's repair (commit a6cadf2). On the
release 1.1 netlist it refused one gate:

::

    eco: buffer of u_input_buffer.g_bank[1].u_data_gate.u_cell refused, worst slacks
         -0.314/0.163/2.321/-0.038 ns would become -0.473/0.111/2.321/-0.116 ns
    eco: round 5 buffers 1 clock gates, refuses 1
    eco: clock gate u_input_buffer.g_bank[1].u_data_gate.u_cell keeps 0.267 ns of CLK slew
         at the slow corner, its buffer refused

The figures before and after are listed below. Setup and hold are the
flow's extraction at the slow and fast corner, and the gate slew that
of ``make clock-gate-slew`` at the typical corner. The release 1.2
column before is run 14.

====================================  ===============  ===============
Figure                                Release 1.2      Release 1.1
                                      before, after    before, after
====================================  ===============  ===============
Gates fed or buffered                 1, 1             2, 1
Gates refused                         0, 0             0, 1
Setup, slow (ns)                      +0.395, +0.427   -0.151, -0.389
Hold, fast (ns)                       +0.042, +0.043   +0.011, +0.060
Treated gate's CLK slew, slow (ns)    0.043, 0.052     not kept
Worst gate CLK slew, typical (ps)     83.8, 83.8       143.5, 227.2
ECO rounds, closed                    3 yes, 3 yes     5 no, 5 no
====================================  ===============  ===============

The release 1.2 layout of the reworked flow has the final DEF MD5
2801f141946e6a1f22e7cc0d3bf0a4a5, so it is no longer the release
layout, which stays that of commit 4009430. Sign-off's slack and clocks
checks on it are given at the end.

Port registers
==============

Sign-off lists its port registers in the audit of its timing check
(``port_register`` lines of ``timing/func/slow_1p08V_125C/audit.tsv``).
On run 14's layout they are 1,109 clk and 67 hclk registers once the
clock gates are set aside. The flow's ``port_registers`` read the same
database gave the same 1,109 and 67, name by name, with the flow
constraints and with the functional ones. The tree stage reads the set
before its repair: on run 14's stitched placement it holds 1,126 clk
port registers, and on the placement of commit fb1f776, built again,
the same 1,126. The other 17 are context registers of the input buffer:

::

    u_input_buffer.context_fetch[0..1]      u_input_buffer.context_pending[0..1]
    u_input_buffer.context_index[0..1][0..2] u_input_buffer.context_since[0..1][0..2]
    u_input_buffer.fetching

In the placement coef_valid reaches them, for example through
_038963_ (sg13g2_nor2b_2) and _038964_ (sg13g2_or2_1) to fetching with
2.698 ns of slack. Both cells are gone from the database after the
tree stage's repair, and from the routed layout no input reaches the
17 registers. The layouts of the release 1.1 RTL (first and release)
hold 1,110 and 1,109 clk port registers and differ in 25, all of them
scan chain ends.

The targets check took the SRAMs' clock pins into its means, because
sign-off's SDC procedures return them in the router. They are now
left out. On run 14's layout the mean moved by less than 0.1 ps and
the check read as before:

::

    PASS port skew clk    0.116 ns over 1109 port registers, limit 0.300 ns; worst
         u_input_buffer.g_recent[3].entry[13]$_DFF_P_/CLK at 1.661 ns against 1.545 ns (slow)

Sign-off read 0.117 ns at the same register against its mean of
1.541 ns. With ``tests/cases/targets_bad_layout.def`` copied over the
final DEF, as the fault targets_bad_layout plants it, the check failed
as it must (``FAIL pins 401 of 401 ports differ``), and with the DEF
alone and no database every target failed or could not be judged.

Cell counts
===========

Synthesis of commits f539214 and 4009430 gave the release netlists
byte for byte (48,044 and 48,144 cells). ``scripts/unit_cells.py``
counted them by unit. The AHB-Lite slave gained 19 cells, the 16
REVISION ties and 3 of logic, and the other 81 lie in units whose RTL
is unchanged. The same two RTLs synthesized with seed 1 in a scratch
copy of the synthesis script gave 48,185 and 48,096 cells, and the
slave gained 28. The release 1.2 RTL alone moved by up to 77 cells in
one unit between the two seeds. Specification section 10.1 gives the
table.

Sign-off on the reworked 1.2 layout
===================================

``signoff run signoff/wigton_tq.toml --only slack,clocks`` on the
release 1.2 netlist with the reworked ECO ended as below:

::

    PASS  slack        42 of 42 items passed, 343 s
    PASS  clocks       16 of 16 items passed, 602 s
    figures: period_ns=6.734 setup_slack_ns=0.52785 hold_slack_ns=0.038888

Its figures are listed below against run 14's sign-off of the release
layout.

====================================  ==========  ==========
Figure                                Run 14      Run 15
====================================  ==========  ==========
Setup, slow (ns)                      +0.497      +0.528
Hold, fast (ns)                       +0.039      +0.039
Hold, slow (ns)                       +0.198      +0.196
Port skew, clk, slow (ns)             0.117       0.128
Clock pin slew, typical (ps)          134.65      134.97
Port registers, clk and hclk          1,109, 67   1,109, 67
====================================  ==========  ==========

Not checked
===========

* The ECO still fails on the release 1.1 netlist, with either step and
  without one, and its gate slew check fails there with the buffer
  refused. The hold cell placement and the repairs that follow setup
  repair in a round are not mended.
* No loss of setup from the feed itself was seen on these netlists:
  it cost hold, and setup moved by +0.09 ns.
* Only sign-off's slack and clocks checks ran on the reworked 1.2
  layout. DRC, LVS, equivalence, power and the own checks other than
  the clock gate slew were not run on it, and no run went through the
  release flow.
* The buffer size of drive 4 was the only one tried.
