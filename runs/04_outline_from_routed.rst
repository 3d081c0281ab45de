===================================================
Run 04: outline sized from the routed cell area
===================================================

The outline of run 03 was sized again from that layout's routed cell
area (1,060,479 um2) and the SRAMs at 53%, to 2,063.04 x 1,375.08 um,
and the same frozen RTL was taken from synthesis to the routed ECO
database. The level, clock, BIST and scan pins moved with the east SRAMs
and the middle of the north edge.

Routing finished with no router marker and no antenna violation. After
routing, slow setup was +0.619 ns. Three ECO rounds met setup (+0.617
ns) and hold (+0.279 ns slow, +0.036 ns fast), but the third round left
two slew misses behind.

The sign-off command's first checks on this layout failed one item:
port_buffers (coef_valid meets logic with no buffer). Setup repair had
taken the port's buffer out. Slack passed in every mode at every corner
before the run was stopped for the next layout.

Cause and fix. On the smaller die repair grew the cells to 1,075,380
um2, which is 53.6% of the core. The outline was sized once more from
that area, to 2,073.12 x 1,381.80 um. The port buffers are now kept out
of repair, and the ECO may take up to five rounds. The global routing
overflow of this run was not kept.
