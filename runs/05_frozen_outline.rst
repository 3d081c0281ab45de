=============================================
Run 05: layout on the frozen outline
=============================================

The frozen RTL was taken from synthesis through the whole flow on the
frozen outline of 2,073.12 x 1,381.80 um, with the port buffers kept out
of repair, and then through the whole sign-off command (commit fd3eddb)
and the project's own checks. The stage logs give the timing below, with estimated parasitics
up to global routing and extracted ones after it.

===========  ===============  ==============  ===============
Step         Slow setup (ns)  Slow hold (ns)  Fast hold (ns)
===========  ===============  ==============  ===============
Placed       -0.177           -0.737          -0.346
Tree         -0.352           -0.797          -0.375
Repaired     +0.565           +0.162          +0.036
Global       +0.023           -0.118          -0.087
Repaired     +0.489           +0.224          +0.054
Routed       +0.532           +0.205          -0.031
ECO round 1  +0.530           +0.227          +0.051
===========  ===============  ==============  ===============

Global routing left 116 tracks of overflow on 99 gcell edges against the
adjusted capacity, all with free tracks. Detailed routing finished with
no router marker and no antenna violation, and one ECO round met setup,
hold and the slew, capacitance and fanout limits at both corners. The
stages took 87 s (tree and repair), 58 s (routing) and 20 s (ECO) at four
threads. The clk tree has a trunk of two buffers over 537 um to a tap in
the trellis region, and its mean arrival is 1.79 ns at the slow corner.

The project's own checks all passed, as listed below.

=========================  ====================================================
Check                      Result
=========================  ====================================================
Utilization                52.7% (1,062,289 um2 of cells, 405,676 um2 of SRAM)
Outline                    2,073.12 x 1,381.80 um, 1.500:1, long side south
Port-register skew, clk    0.119 ns over 1,111 port registers (limit 0.300)
Port-register skew, hclk   0.003 ns over 66 port registers (limit 0.300)
Insertion delay            clk 1.79 ns slow, 0.80 ns fast; hclk 0.35 ns slow
State-file ports           every one of the 33 positive at both corners
Scan shift                 every chain shifts its pattern through
Four-state reset           no control output unknown after reset
=========================  ====================================================

The sign-off command passed 26 checks and failed three, as below.

::

    FAIL  electrical   18 of 19 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: coef_valid
    FAIL  clocks       14 of 16 items passed
          fail slew/func/typ_1p20V_25C: 252.19 ps (at most 150),
          u_input_buffer.g_bank[1].data[25]$_DFF_P_/CLK; 4 of 9663 pins over
    FAIL  rtl          7 of 8 items passed
          fail sync/hresetn: the design's JSON says "sync": true, but hresetn
          resets registers only asynchronously
    SIGNOFF FAIL wigton_tq (not signed off): 26 passed; failed: rtl, clocks, electrical

Its figures were setup slack +0.566 ns, hold slack +0.046 ns, 58,267
placed cells, 52.7% utilization, 81.2 mW on the workload, 0.48% static
drop, no router marker, DRC and LVS clean, coverage 99.6% of lines and
99.1% of branches, and 26 of 30 mutants caught. They were written to
runs/signoff.csv.

Cause and fix. The port buffering had never buffered coef_valid, so
keeping port buffers out of repair could not help, and each port without
a buffer now gets one by hand at placement. The four slow clock pins
hung on one leaf cluster whose sinks lay on both sides of coefficient
bank 1, 200 um apart around the SRAM, so no cluster may now span more
than 80 um. hresetn is a synchronous input of the bus, but the bus-side
registers take it at their reset pins, so design.json now calls it an
asynchronous reset.
