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
148.5 MHz too, so one mask set serves both grades. Release 1.3 is the
current release.

The work after release 1.3 aimed at release 1.4, a layout of the same
RTL with more margin (specification section 9.1): 52.5% utilization,
135 ps of clock pin slew, 1.871 ns of insertion delay and the timing
margins of release 1.3. Release 1.4 was not made, because no layout met
the 52.5% utilization (section "Release 1.4 targets" below). The flow
of commit 7fec02e lays out a block that meets every other target of
release 1.4 (run 24), and it is the flow that `make` builds, but its
layout is not a release.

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
043dad3), which has only the standard grade. The limits are those that
release 1.3 was built to; the tighter targets of release 1.4 follow in
the next section.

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

## Release 1.4 targets

The targets of release 1.4 (specification section 9.1) are listed below
with the figures of release 1.3 (runs 21 and 22) and of the best layout
of the flow after it (run 24, layout 3, commit 7fec02e, which the flow
rebuilds byte for byte at four and at eight threads). Release 1.4 was
not made, because the utilization target was missed.

| Target | Bound | Release 1.3 | Best layout, commit 7fec02e | Check |
|---|---|---|---|---|
| Utilization | 52.5%, cells at most 1,072,639 um2 | 52.97%, 1,085,931 um2 | missed: 52.94%, 1,085,071 um2 | targets check |
| Clock pin slew, typical | 135 ps | 149.6 ps | 116.7 ps | sign-off clocks |
| Clock gate CLK slew, typical | 135 ps | 111.4 ps | 88.3 ps | clock gate slew check |
| Mean clk insertion, slow | 1.871 ns | 1.789 ns | 1.680 ns | targets check, sign-off goal |
| Setup at 178.2 MHz, slow | +0.050 ns | +0.052 ns | +0.152 ns | sign-off goal |
| Hold, fast, both modes | +0.025 ns | +0.029 ns | +0.037 ns | sign-off goals |
| State-file ports at 178.2 MHz | +0.25 ns setup, +0.04 ns hold | +0.295 ns, +0.050 ns | +0.288 ns, +0.053 ns | state-file port check |
| Port-register skew, clk | 0.3 ns | 0.143 ns | 0.128 ns | targets check |
| Hold cells before SRAM inputs | none costing setup | 91, worst path +3.78 ns | 137, worst path +2.854 ns | hold cell check |
| Spare cells | about 2%, the mix near each unit | 1,387 in 73 clusters | the same | spare check |
| Power on the workload, typical | beside release 1.3's | 71.2 mW, 60.2 mW | 71.7 mW, 60.6 mW: the clock tree of the 135 ps slew draws 0.6 and 0.5 mW more | sign-off power |

What limits the utilization is the register area and the repair that
5.612 ns needs (back-end document, section 12). The 9,695 scan
flip-flops alone hold 615,824 um2, 56.7% of the cells, and the spare
cells 21,454 um2. Six layouts that each removed a cause of area found
in the area table (the placement's repair buffers three ways, wider
leaf clusters, slack given back for area, synthesis at high effort)
gained at most 2,663 um2, within the 4,565 um2 by which layouts of one
netlist differ, while the clock tree grew by 5,011 um2 under the 135 ps
aim. The best layout stands 12,432 um2 over the target.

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

Since release 1.3 the project has gained the following, on main:

* The targets of release 1.4 in the checks: `clock_slew_ps = 135` under
  `[limits]` of both sign-off configurations, goals on setup at 178.2
  MHz, hold in both modes and the mean insertion delay, the targets
  check at 52.5% and 1.871 ns, the state-file port check at +0.25 and
  +0.04 ns, and the clock gate check at 135 ps. Release 1.3's layout
  fails the first and the targets check, as it should (run 23).
* `make area-breakdown`, the cell area of a layout by kind and unit
  (back-end document, section 12.2), and `make sram-offsets`, each
  SRAM's early clock offset on the routed layout beside the tree
  stage's.
* The flow's changes of section 12: synthesis at high effort, ECO aims
  for 135 ps and for the timing goals, the state-file port margins in
  the ECO, and the 256x32 SRAM clock offset at 0.60 ns.
* `make signoff` and `make release` stop before any check when the
  build folder is absolute or outside the project, and every sign-off
  fault refuses to plant into such a folder (run 25).
* The area and margin plan was reviewed (design review R28 to R44).

The following were not checked or remain open:

* `make signoff` on the flow's layout fails, and will until a layout
  meets 52.5%: the targets check fails on utilization, and with it the
  sign-off faults check, whose targets case needs that check to pass on
  the clean layout. Every other check of both configurations passed on
  it (run 24).
* Release 1.3's own margins stay as they were: its clock pin slew is
  149.6 ps against 150 ps, and its cells stand 787 um2 under the 53%
  utilization. The layout of commit 7fec02e has 116.7 ps and 52.94%,
  but it misses the 52.5% target of release 1.4 and is not a release.
* The ECO holds the 135 ps through the slow corner, with an aim of
  0.165 ns that stands for a slow-to-typical ratio of 1.25. It sizes up
  some 400 leaf drivers where the typical corner would ask for a few
  (design review R34).
* On the layout of commit 7fec02e u_surv_bank_0's routed SRAM clock
  offset is 0.592 ns, 0.008 ns under its aim of 0.60 ns, with a read
  slack of +0.255 ns (`make sram-offsets`).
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
passed in 15 minutes from a clean clone of commit 0afeee8 at four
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
| `make clock-gate-slew` | The worst clock gate CLK slew at the typical corner, failing above 135 ps |
| `make area-breakdown` | The cell area of a final DEF (`AREA_DEF`) by kind and unit, into `build/area_breakdown.txt` |
| `make sram-offsets` | Each SRAM's early clock offset at the slow and fast corners on the routed layout, beside the tree stage's, and its read slack |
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
