# Wigton-TQ

Wigton-TQ is the trellis quantizer of a 1080p30 H.264 encoder. It takes
4x4 luma and chroma AC blocks of scaled coefficients from the quantizer,
chooses each block's levels by a Viterbi search over distortion and exact
CAVLC level lengths, and sends them to the CAVLC coder. It is built flat
as one level, `wigton_tq`, in IHP SG13G2, with six SRAMs, two
interleaved block contexts and 61,394 placed cells against a planned
size of 60,000, of which 1,387 are spare cells for metal-only fixes.
Release 1.3 is a new layout of the release 1.2.1 RTL that closes the
compute clock at 178.2 MHz, on the outline, pins, SRAM placement and
power grid of release 1.2. The same layout is signed off at the standard
148.5 MHz too, so one mask set serves both grades.

![Floorplan of wigton_tq](doc/layout.png)

The picture shows the final layout of release 1.3 (run 21): the six
SRAMs with their pin edges, the trellis region and the SRAM capture
bands (dashed), the registers and clock gates coloured by unit, the 73
spare clusters (squares), the REVISION tie cells (red), the other cells
in grey and the pin groups on the north and south edges.

## Targets

Each target of the specification is listed below with the figure that
the sign-off command or one of the project's own checks measured on the
layout of release 1.3 at each grade (run 21 on the layout of commit
81a18d4, rebuilt from a clean clone by the release run, run 22, of
commit efe6003) and, beside it, on that of release 1.2.1 (run 18, commit
043dad3), which has only the standard grade.

| Target | Limit | Release 1.3 at 178.2 MHz | Release 1.3 at 148.5 MHz | Release 1.2.1 | Source |
|---|---|---|---|---|---|
| Power on the workload, typical corner | 84 mW at 178.2 MHz, 70 mW at 148.5 MHz | 71.2 mW | 60.2 mW | 58.2 mW | sign-off power, goal |
| Setup at the slow corner, clk and hclk 10 ns | 0 ns slack | +0.052 ns (clk 5.612 ns) | +0.843 ns (clk 6.734 ns) | +0.496 ns | sign-off slack |
| Modes | func and shift | both pass | both pass | both pass | sign-off slack, clocks |
| Hold, both corners | 0 ns | +0.029 ns fast, +0.179 ns slow | the same | +0.039 ns fast, +0.197 ns slow | sign-off slack |
| Throughput | 18 cycles a block | 18 | 18 | 18 | bench goal |
| Latency, two contexts | 76 cycles | 73 | 73 | 73 | bench goal |
| State-file ports | all positive | all 33 at 178.2 MHz, worst setup +0.295 ns, hold +0.050 ns | not run at this grade, whose period is 1.122 ns longer | all 33 at 148.5 MHz, worst setup +1.022 ns, hold +0.076 ns | port report |
| Outline | 2,894,106 to 2,894,107 um2, aspect 1.499 to 1.501, long side south | 2,083.68 x 1,388.94 um, 1.500:1 | the same | the same | sign-off goals, targets check |
| Pins against release 1.2 | every pin's layer, shape and place | equal, pin antenna figures new | the same | equal | LEF comparison |
| Utilization | 53% | 52.97% (787 um2 of cells under) | the same | 52.8% | targets check |
| Insertion delay, clk, slow (own) | 2.245 ns | 1.789 ns | the same | 1.546 ns | targets check |
| Port-register skew, clk at the slow corner | 0.3 ns (own), 0.5 ns (sign-off) | 0.143 ns own, 0.144 ns sign-off | the same | 0.116 ns own, 0.117 ns sign-off | targets check, sign-off clocks |
| Port-register skew, hclk | 0.3 ns | 0.013 ns | the same | 0.048 ns | targets check |
| Clock pin slew, typical corner | 150 ps | 149.6 ps (margin 0.4 ps) | the same | 143.8 ps | sign-off clocks |
| Clock gate CLK slew, typical corner | 150 ps | 111.4 ps | the same | 83.8 ps | clock gate slew check |
| Static IR drop, fed at the TopMetal2 crossings | 3% | 0.47% | 0.40% | 0.21% | sign-off ir |
| Layers | signals Metal1 to Metal5 | none above Metal5 | the same | none above Metal5 | sign-off routing |
| DRC, LVS | clean | 0 violations, 0 opens, 0 shorts | 0 violations with the kit's extra rules, LVS clean | 0 violations with the extra rules | sign-off drc, lvs |
| Size | synthesized cells (buffers and ties aside) at most 1.5 times the planned 60,000 | 46,414 (48,048 synthesized, 61,394 placed) | the same | 46,414 | sign-off size, placement |
| Spare cells | about 2% of the placed cells, the mix of specification section 8.7 near each unit | 1,387 in 73 clusters (2.26%), every unit's share met | the same | 1,349, 58 used | spare check |
| Hold cells before SRAM inputs | no path through one misses setup | 91 cells, worst path +3.78 ns | not run at this grade, whose period is 1.122 ns longer | not checked | hold cell check |
| Coverage | 90% | 99.7% lines, 99.2% branches | the same | 99.7%, 99.0% | sign-off coverage |
| Mutants | 85%, control 70% | 90%, control 90% | the same | 86.7%, control 90% | sign-off mutants |
| Own checks still fail on bad inputs | every check | 14 of 14 faults caught | 14 of 14 | 12 of 12 | sign-off faults |

The integration notes, section 14, give the figures of release 1.3
that replace those of earlier releases, and specification section 11
breaks the power down by unit and kind for release 1.2.

## Status

Release 1.3 is commit efe6003, and it is signed off at both grades.
The release run (run 22) cloned commit efe6003 afresh with the locked
limits beside it and ran `make release` at four threads in 41 minutes.
Both configurations, `signoff/wigton_tq_178.toml` at 178.2 MHz and
`signoff/wigton_tq.toml` at 148.5 MHz, gave SIGNOFF PASS under the
release bars on the same layout, with timing in both modes at every
corner, clocks, electrical, power, IR, routing, antennas, LVS, DRC,
coverage, mutants with the scan-gate bench, the lock, the goals, the
record and the 14 faults of the own checks. The own checks then passed
on that layout, and the hand-off package was written with the timing
models and constraints of both grades. The release bars leave out the
kit's extra DRC rules for a design of this size. They ran in the
148.5 MHz sign-off of run 21, on a GDS whose geometry equals the
release's (only the date fields differ), with 0 violations. No
open-items list is kept.

Release 1.3 lays out the release 1.2.1 RTL again, so its function,
registers, ID (0x5451_0102) and port timing are those of release 1.2.1.
Each SRAM is clocked early from a chain of its own, so that its read
data meets the capture register at 5.612 ns (back-end document, section
11). Synthesis maps for 6.734 ns and the layout's repair closes 5.612 ns,
because synthesis at 5.612 ns left the layout at 53.2% utilization (run
20). The constraints take the period from one variable, `CLK_PERIOD`,
from which the clk port budgets and the crossing bounds follow, and the
178.2 MHz configuration runs the bench at 5.612 ns, so that its power is
that of 178.2 MHz. Release 1.2.1 is commit 043dad3 (run 18), release 1.2
commit 4009430 (run 14), release 1.1 commit f539214 (run 10) and release
1.0 commit c5014f2 (run 08). Each stays buildable with `make release`
from a clean clone of its commit.

The following were not checked or remain open:

* The clock pin slew at the typical corner is 149.6 ps against 150 ps,
  and the cells stand 787 um2 under the 53% utilization, a margin
  smaller than the spread seen between layouts of the same netlist (run
  20). Both hold for this layout, which the flow rebuilds exactly at four
  threads, and not for the flow in general.
* The worst setup path at 178.2 MHz, +0.052 ns, is a survivor bank's
  read into its capture register. The SRAM clock offsets are measured
  at the tree stage on estimated wires.
* Metal and active density were not checked. They are left to the chip
  (integration notes, section 7).
* IR drop was computed with the block fed only where the chip's
  TopMetal2 grid of the integration notes, section 3.2, crosses its
  TopMetal1 straps. The drop in the chip's own grid comes on top. Power
  leaves glitches out, and it is measured on the testbench's workload
  only.
* The equivalence checks compare the design with scan_en and scan_mode
  at 0. The scan ports are exercised only by the scan shift check and
  the scan-gate bench, not by the main testbench. The RTL check does not
  prove every compare point.
* Five mutants survive the benches (20, 24 and 28 of the whole RTL, 92
  and 96 of the control logic). doc/verification.rst gives each one's
  change. Survivor 92 can change a block's header cost, and the unit
  test of the ACS units, run in CI, catches it.
* From a random start the design runs clean only when every clock gate
  opens for the reset (`make random-start`), and other assertions than
  the two mended ones can still fire at the first clk edge in Verilator
  (doc/verification.rst, section 9).
* The spare flip-flops are on no scan chain, and the spare cells are
  untested by scan.
* The port-register balancing of the tree acts only at the tree stage,
  and the ECO's gate buffers can move a gated branch after it.
* More than 65,535 blocks are simulated only in the unit test of the
  BLOCKS counter, not at the top level.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks with the scan-gate bench, the bench again at 178.2 MHz, the unit
tests of the BLOCKS counter and the ACS units, the run from a random
start, synthesis and the flow through global placement, the equivalence
proof of the placed netlist against the RTL, the early sign-off on the
placed layout and the floorplan and scan check. It
passed in 15 minutes from a clean clone of commit 60a256e at four
threads; later commits changed only the README.

The other targets are listed below. Each rebuilds what it needs from
the committed files, and a stage runs again only when the content of
its inputs changes. Runs repeat exactly at a fixed `THREADS`, which is
part of each stage's fingerprint. The layout is built for `CLK_PERIOD`
5.612 ns from a netlist synthesized for `SYNTH_CLK_PERIOD` 6.734 ns
(back-end document, section 11.6).

| Target | Does |
|---|---|
| `make signoff` | The layout, its GDS and views, then the sign-off command with `signoff/wigton_tq_178.toml` and `signoff/wigton_tq.toml` side by side, and the own checks (scan shift through every chain, four-state reset, state-file port report, targets, spare cells, clock gate slew, hold cells before SRAM inputs, abstract against release 1.2) |
| `make release` | The same under the sign-off command's release bars, then the hand-off package, with a summary of commit, grades and time in `build/release.txt` |
| `make handoff` | The hand-off package in `build/handoff/`: GDS, LEF, Liberty slow and fast for each grade, netlist, SPEF of each corner, SDC of both modes for each grade, pin order, state-file port report, spare report, the abstract comparison and a manifest with sizes, SHA-256, commit and REVISION |
| `make base` | The release 1.2 layout, built from commit 4009430 by its own Makefile in `build/base/source`, for its abstract; it fails if the commit is missing (a shallow clone) or its final DEF lacks the MD5 sum 59b57fdab88ea15fd249481840ce9424 |
| `make compare-lef` | The abstract's outline, pins and obstructions against release 1.2's, failing on any difference but the pins' antenna figures |
| `make check-lef` | The built abstract held to the outline, the final pin shapes and the pin order |
| `make path-classes` | Setup misses of a routed database by path class at `CLK_PERIOD`, into `build/classes/` |
| `make sram-hold-cells` | Delay cells before SRAM inputs and the setup slack of the paths through them |
| `make random-start` | The design from random registers with both resets low from time 0, at five seeds |
| `make spares` | The spare cells of the layout by kind and by unit, and the REVISION value of the tie cells |
| `make clock-gate-slew` | The worst clock gate CLK slew at the typical corner, failing above 150 ps |
| `make acs-units` | The unit test of the 16 ACS units |
| `make picture` | The floorplan picture above |
| `make power-breakdown` | The power of the last sign-off run of a grade (`POWER_GRADE`, 178 or 148) by unit and kind |
| `make unit-sizes` | Each trellis unit synthesized alone at C = 2, 3 and 4, with the size table of the trellis units document, section 4.6 |
| `make power-sources` | The IR check's feed points at the chip's TopMetal2 crossings, into `signoff/wigton_tq_sources.toml` |

BASE_BUILT=DIR takes the release 1.2 layout from the build folder DIR of
an earlier build and only checks its MD5 sum.

The project needs these installed tools:

* `signoff`, the sign-off command, whose SIGNOFF PASS alone signs the
  design off
* the synthesis tool, the router, the simulator and the equivalence
  checker named in [tools/README.rst](tools/README.rst), with their versions
* OpenROAD, KLayout, Verilator, ImageMagick, git and Python 3
* the IHP SG13G2 PDK under `$PDK_ROOT`

## Documents

* [doc/specification.rst](doc/specification.rst): the search, the units,
  memories, schedule, clocks and grades, floorplan, constraints and size
* [doc/interface.rst](doc/interface.rst): ports, beats, registers, resets
  and conflicts
* [doc/design_review.rst](doc/design_review.rst): the review findings and
  what covers them
* [doc/verification.rst](doc/verification.rst): testbench runs,
  coverage, mutants, the random-start runs and what is not covered
* [doc/backend.rst](doc/backend.rst): clock trees, the SRAM clock plan of
  the 178.2 MHz grade, routing, finishing, views, release 1.2.1's
  metal-only ECO and the project's own checks
* [doc/integration.rst](doc/integration.rst): the datasheet for chip
  integration: hand-off package, outline and pins, the TopMetal2 grid,
  clocks and budgets, reset and table load, scan and BIST, what the
  chip must check, the grades of release 1.3, and what changed in each
  release
* [runs/index.rst](runs/index.rst): the run table and the record of each run
