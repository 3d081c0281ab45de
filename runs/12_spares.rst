==================================
Run 12: first layout with spares
==================================

The RTL with the REVISION tie cells and scan_en on the AHB-Lite slave's
clock gates (commit 289b8ab) was laid out with the spare clusters of
specification section 8.7 and taken through ``make signoff`` at four
threads, with the kit's extra DRC rules on. The flow was that of commit
9b943b8, whose clock tree is release 1.1's.

A first try stopped early. A spare tie cell and its net had one name,
and the sign-off command's Verilog reader refused the final netlist:

::

    ERROR equiv        0 of 1 items passed, 39 s
            error run: yosys exited with 1: .../layout/final.v:225248: ERROR: Cannot add
            cell `\spare_000_tie_0' because a signal with the same name was already created

The ties were renamed (cells ``spare_NNN_tielo_K``, nets
``spare_NNN_low_K``) and the run started again. It ended as below.

::

    FAIL  electrical   18 of 19 items passed, 1129 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: coef_valid
    PASS  drc          3 of 3 items passed, 5810 s
    PASS  mutants      2 of 2 items passed, 5956 s
    ERROR faults       8 of 9 items passed, 31 s
            error floorplan_bad_layout: the command fails without the fault: ...
            floorplan check: 1 targets missed in build/r12/flow/placed.def
    FAIL  record       19 of 20 items passed, 0 s
            fail wire_length_um: 4.3896e+06, recorded as 4.5059e+06 (within 9.01e+04)
    SIGNOFF FAIL wigton_tq (not signed off): 28 passed; failed: electrical, faults, record

Three causes were found:

* coef_valid. Repair at the stitch stage puts an inverter (rebuffer9109,
  sg13g2_inv_8) between the port and its loads in place of the port
  buffer, as it did in release 1.1. The tree stage keeps only sg13g2_buf_2
  port buffers from setup repair, and this time repair took the
  inverter out. The tree stage now keeps whatever single buffer or
  inverter stands on a port's net.
* The floorplan check wanted every flip-flop on a chain, the 142 spare
  flops too. It now wants every spare flop on no chain with each input
  on its tie net, and every other flop on a chain.
* The wire length moved by 2.6%, past the record's 2%, and is recorded
  again on the release layout.

The spares themselves passed every other check: LVS compared them at
their pins, the structure check found no unlisted constant or unread
item, every endpoint was constrained, and the DRC deck with its extra
rules (862 rules) found nothing in 97 minutes. The spare report gave
1,349 spare cells in 71 clusters (2.24% of 60,206 placed cells), 14
spare flops within 100 um of the AHB-Lite slave's registers, and 223.6 um
from the farthest register to a cluster with a flip-flop.

========================================  ==========  ==========
Figure                                    Run 09      Run 12
========================================  ==========  ==========
Placed cells                              59,652      60,220
Utilization                               52.3%       52.8%
Power, typical corner (mW)                58.59       57.66
Setup, slow (ns)                          +0.507      +0.552
Hold, fast (ns)                           +0.032      +0.034
Port skew, clk, slow (ns)                 0.169       0.117
Clock pin slew, typical (ps)              137.7       135.5
IR drop, VDD                              0.32%       0.25%
========================================  ==========  ==========

A new survivor of the mutant check, number 9 of the whole RTL, inverts
the test enable of the output formatter's lane gate, which then stays
open in functional mode. The lane being filled then takes the level
input on every clk edge, but the position moves only on a valid level,
and a beat is sent only at the fourth level, so each of its three lanes
holds the valid level written last. Only power changes.
The RTL check left 209 of 30,511 compare points to random cycles.
