================================================
Run 03: first routed layout of the frozen RTL
================================================

The frozen RTL (commit dab4f92, with the trellis region fix of commit
ff2a5a1) was placed on the die that the plan's sizing rule gave,
2,138.40 x 1,425.48 um, and taken through the clock trees, routing and
one scripted ECO round. The back end's stage logs give the figures
below, with estimated parasitics up to global routing and extracted ones
after it.

===========  ===============  ==============  ===============
Step         Slow setup (ns)  Slow hold (ns)  Fast hold (ns)
===========  ===============  ==============  ===============
Placed       +0.110           -0.758          -0.355
Tree         -0.040           -0.800          -0.391
Repaired     +0.585           +0.148          +0.036
Global       -0.655           0.000           -0.036
Repaired     +0.590           +0.206          +0.052
Routed       +0.456           +0.116          -0.086
ECO round 1  +0.454           +0.183          +0.027
===========  ===============  ==============  ===============

Global routing left 135 tracks of overflow on 95 gcell edges against the
adjusted capacity, all with free tracks, and 0.1% of the die above 100%.
Detailed routing finished with no router marker and no antenna
violation. The ECO round rerouted 949 nets and met setup and hold at
both corners. The clk tree has a trunk of two buffers over 567 um to a
tap in the trellis region with 1,831 sinks below it, and a mean arrival
of 1.58 ns at the slow corner.

The project's own checks passed on this layout: every state-file port
has positive setup and hold slack at both corners (worst slow setup
+1.91 ns on a read port, +2.66 ns on the terminal read port), the
port-register skew of clk is 0.205 ns against 0.300 ns, and the scan
shift and four-state reset checks passed.

Cause and fix. Utilization came to 49.4% of the core (1,060,479 um2 of
cells and 405,676 um2 of SRAM), against 53%, because trees and repair
grew the synthesized cells with scan flip-flops by 1.09 and not the 1.2
that the plan's rule assumes. The outline was therefore sized again from
these routed cells at 53%, to 2,063.04 x 1,375.08 um (run 04).
