# Wigton-TQ

Wigton-TQ is the trellis quantizer of a 1080p30 H.264 encoder. It takes
4x4 luma and chroma AC blocks of scaled coefficients from the quantizer,
chooses each block's levels by a Viterbi search over distortion and exact
CAVLC level lengths, and sends them to the CAVLC coder. It is built flat
as one level, `wigton_tq`, in IHP SG13G2, with six SRAMs, two
interleaved block contexts and 60,606 placed cells against a planned
size of 60,000, of which 1,387 are spare cells for metal-only fixes.

Release 1.4 (commit 4bbf596, run 27) is the current release. It is a
second layout of the release 1.3 RTL (the release 1.2.1 RTL) on the
outline, pins, SRAM placement and power grid of release 1.2, signed
off at 178.2 MHz and at the standard 148.5 MHz from one layout, with
more margin than release 1.3 (specification section 9.1): 116.7 ps of
clock pin slew against 149.6 ps, +0.152 ns of setup at 178.2 MHz
against +0.052 ns, and 1.680 ns of insertion against 1.789 ns. It
passes every check of the sign-off command at both grades under the
release bars, and every target of section 9.1 but one: utilization,
52.94% against 52.5%, which three kinds of attempt missed. That miss is
listed in `signoff/pending` and release 1.4 is **not signed off against
its utilization target**. Release 1.3 (commit efe6003, run 22) is the
last release that met every target of its own.

![Floorplan of wigton_tq](doc/layout.png)

The picture shows the final layout of release 1.4 (run 27, commit
4bbf596): the six
SRAMs with their pin edges, the trellis region and the SRAM capture
bands (dashed), the registers and clock gates coloured by unit, the 73
spare clusters (squares), the REVISION tie cells (red), the other cells
in grey and the pin groups on the north and south edges.

## Targets

Each target of the specification is listed below with the figure that
the sign-off command or one of the project's own checks measured on the
layout of release 1.4 at each grade (run 27, the release run from a
clean clone of commit 4bbf596) and, beside it, on that of release 1.3
(run 21 on the layout of commit 81a18d4, rebuilt by the release run,
run 22, of commit efe6003). The limits are those of the requirements
and of the releases before; the tighter targets of release 1.4 follow
in the next section. Coverage and mutants of release 1.4 are those of
the release bars, which count the design's own bench alone.

| Target | Limit | Release 1.4 at 178.2 MHz | Release 1.4 at 148.5 MHz | Release 1.3, 178.2 and 148.5 MHz | Source |
|---|---|---|---|---|---|
| Power on the workload, typical corner | 84 mW at 178.2 MHz, 70 mW at 148.5 MHz | 71.7 mW | 60.6 mW | 71.2 mW, 60.2 mW | sign-off power, goal |
| Setup at the slow corner, clk and hclk 10 ns | 0 ns slack | +0.152 ns (clk 5.612 ns) | +0.789 ns (clk 6.734 ns) | +0.052 ns, +0.843 ns | sign-off slack |
| Modes | func and shift | both pass | both pass | both pass | sign-off slack, clocks |
| Hold, both corners | 0 ns | +0.037 ns fast, +0.076 ns slow | the same | +0.029 ns fast, +0.179 ns slow | sign-off slack |
| Throughput | 18 cycles a block | 18 | 18 | 18 | bench goal |
| Latency, two contexts | 76 cycles | 73 | 73 | 73 | bench goal |
| State-file ports | all positive | all 33 at 178.2 MHz, worst setup +0.288 ns, hold +0.053 ns | not run at this grade, whose period is 1.122 ns longer | +0.295 ns, +0.050 ns at 178.2 MHz | port report |
| Outline | 2,894,106 to 2,894,107 um2, aspect 1.499 to 1.501, long side south | 2,083.68 x 1,388.94 um, 1.500:1 | the same | the same | sign-off goals, targets check |
| Pins against release 1.2 | every pin's layer, shape and place | equal, pin antenna figures new | the same | the same | LEF comparison |
| Utilization | 53% (release 1.4: 52.5%, next section) | 52.94% | the same | 52.97% | targets check |
| Insertion delay, clk, slow (own) | 2.245 ns (release 1.4: 1.871 ns) | 1.680 ns | the same | 1.789 ns | targets check |
| Port-register skew, clk at the slow corner | 0.3 ns (own), 0.5 ns (sign-off) | 0.128 ns own and sign-off | the same | 0.143 ns own, 0.144 ns sign-off | targets check, sign-off clocks |
| Port-register skew, hclk | 0.3 ns | 0.029 ns | the same | 0.013 ns | targets check |
| Clock pin slew, typical corner | 150 ps (release 1.4: 135 ps) | 116.7 ps | the same | 149.6 ps | sign-off clocks |
| Clock gate CLK slew, typical corner | 150 ps (release 1.4: 135 ps) | 88.3 ps | the same | 111.4 ps | clock gate slew check |
| Static IR drop, fed at the TopMetal2 crossings | 3% | 0.36% | 0.30% | 0.47%, 0.40% | sign-off ir |
| Layers | signals Metal1 to Metal5 | none above Metal5 | the same | the same | sign-off routing |
| DRC, LVS | clean | 0 violations, 0 opens, 0 shorts, LVS clean | the same | the same | sign-off drc, lvs |
| DRC with the kit's extra rules | clean | 0 violations, 862 rules (run 27, a run of its own on the release GDS) | the same GDS | 0 violations (run 21) | sign-off drc |
| Size | synthesized cells (buffers and ties aside) at most 1.5 times the planned 60,000 | 44,627 (46,532 synthesized, 60,606 placed) | the same | 46,414 (48,048 synthesized, 61,394 placed) | sign-off size, placement |
| Spare cells | about 2% of the placed cells, the mix of specification section 8.7 near each unit | 1,387 in 73 clusters (2.29%), every unit's share met | the same | 1,387 in 73 clusters (2.26%) | spare check |
| Hold cells before SRAM inputs | no path through one misses setup | 137 cells, worst path +2.854 ns | not run at this grade | 91 cells, worst path +3.78 ns at 178.2 MHz | hold cell check |
| Coverage | 90% | 99.7% lines, 99.0% branches | the same | 99.7%, 99.2% (run 21, with the scan-gate bench) | sign-off coverage |
| Mutants | 85%, control 70% | 86.7%, control 90% (90% with the scan-gate bench, run 24) | the same | 90%, control 90% (run 21; 86.7% in its release run) | sign-off mutants |
| Own checks still fail on bad inputs | every check | 14 of 14 faults caught | 14 of 14 | 14 of 14 | sign-off faults |

The integration notes, section 14.6, set the margins of the two
releases side by side and tell how to tell their views apart; section
14.5 compares release 1.3 with release 1.2.1, and specification section
11 breaks the power down by unit and kind for release 1.2.

## Release 1.4 targets

The targets of release 1.4 (specification section 9.1) are listed below
with the figures of release 1.3 (runs 21 and 22) and of release 1.4
(run 27, commit 4bbf596, whose layout is run 24's layout 3, rebuilt
byte for byte at four and at eight threads).

| Target | Bound | Release 1.3 | Release 1.4 | Check |
|---|---|---|---|---|
| Utilization | 52.5%, cells at most 1,072,639 um2 | 52.97%, 1,085,931 um2 | **missed, listed: 52.94%, 1,085,071 um2; not signed off** | targets check (OPEN line) |
| Clock pin slew, typical | 135 ps | 149.6 ps | 116.7 ps | sign-off clocks |
| Clock gate CLK slew, typical | 135 ps | 111.4 ps | 88.3 ps | clock gate slew check |
| Mean clk insertion, slow | 1.871 ns | 1.789 ns | 1.680 ns (sign-off goal 1.677 ns) | targets check, sign-off goal |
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
aim. The best layout stands 12,432 um2 over the target. After these
three kinds of attempt the target stays listed with that figure and
cause (row `targets-utilization` of `signoff/pending`), and no further
area attempt is made (back-end document, section 12.9; design review
R45).

## Status

Release 1.4 is commit 4bbf596. The release run (run 27) cloned it
afresh with the locked limits beside it and ran `make release` at four
threads in 53 minutes, from synthesis to the hand-off package. Both
configurations, `signoff/wigton_tq_178.toml` at 178.2 MHz and
`signoff/wigton_tq.toml` at 148.5 MHz, gave **SIGNOFF PASS** under the
release bars on the same layout, with timing in both modes at every
corner, clocks at 135 ps, electrical, power, IR, routing, antennas, LVS,
DRC, coverage, mutants, the lock, the goals (11 of 11), the record and
the 14 faults of the own checks. The own checks then passed on that
layout, the targets check printing its utilization line OPEN with the
listed row, and the hand-off package was written at both grades; its
manifest names the open target. `make signoff` and `make release` end
with `signoff: OPEN, own rows listed in signoff/pending:
targets-utilization`. The release bars leave out the kit's extra DRC
rules for a design of this size; a sign-off drc run of its own on the
release GDS read them (862 rules) with 0 violations. `make signoff` on
main (commit 7413417, same layout, outside the release bars, with the
extra rules and the scan-gate bench) gave SIGNOFF PASS in both
configurations and ended with the same OPEN line (run 27).

What is signed off and what is not:

* Signed off (SIGNOFF PASS at both grades, release bars): every check of
  the sign-off command, whose limits are the requirements'.
* Met by the own checks: every target of specification section 9.1 but
  utilization, and the targets of earlier releases.
* Not signed off: the utilization target of release 1.4, 52.5%, missed
  at 52.94% (12,432 um2 of cells over). It is listed, and the targets
  check fails if it is ever met while the row stands.

Release 1.3 (commit efe6003, run 22) is the last release that met every
target of its own; it lays out the same RTL, and it was built by
`make release` from a clean clone of its commit in run 22 (not rebuilt
since). Both releases lay out the release 1.2.1 RTL, so their function,
registers, ID (0x5451_0102) and port timing are those of release 1.2.1.
Each SRAM is clocked early from a chain of its own, so that its read
data meets the capture register at 5.612 ns (back-end document, section
11). Synthesis maps for 6.734 ns and the layout's repair closes 5.612
ns. The constraints take the period from one variable, `CLK_PERIOD`,
from which the clk port budgets and the crossing bounds follow, and the
178.2 MHz configuration runs the bench at 5.612 ns, so that its power is
that of 178.2 MHz. Release 1.2.1 is commit 043dad3 (run 18), release 1.2
commit 4009430 (run 14), release 1.1 commit f539214 (run 10) and release
1.0 commit c5014f2 (run 08). Each was built with `make release` from a
clean clone of its commit in its release run.

Since release 1.3 the project has gained the following:

* The targets of release 1.4 in the checks: `clock_slew_ps = 135` under
  `[limits]` of both sign-off configurations, goals on setup at 178.2
  MHz, hold in both modes and the mean insertion delay, the targets
  check at 52.5% and 1.871 ns, the state-file port check at +0.25 and
  +0.04 ns, and the clock gate check at 135 ps. Release 1.3's layout
  fails the first and the targets check, as it should (run 23).
* The listed miss: `signoff/pending` holds the project's own row
  `targets-utilization`, which the targets check honours for its
  utilization line alone; a stale row, any other missed target and an
  unlisted or unshown own row fail (`make open-items`), each seen on a
  bad input (run 26).
* `make area-breakdown`, the cell area of a layout by kind and unit
  (back-end document, section 12.2), `make sram-offsets`, each SRAM's
  early clock offset on the routed layout beside the tree stage's, and
  `make def-compare`, two final DEFs compared record by record.
* The flow's changes of section 12: synthesis at high effort, ECO aims
  for 135 ps and for the timing goals, the state-file port margins in
  the ECO, and the 256x32 SRAM clock offset at 0.60 ns.
* `make signoff` and `make release` stop before any check when the
  build folder is absolute or outside the project, and every sign-off
  fault refuses to plant into such a folder (run 25).
* The area and margin plan and the release plan were reviewed (design
  review R28 to R49).

The following were not checked or remain open:

* Utilization of release 1.4: 52.94% against 52.5%, listed and not
  signed off (above).
* Eight port buffers of the `scan_out` ports drive nothing (130.6 um2
  with their tie cells). The stitch stage leaves them when it gives the
  ports the chains' output buffers; removing them there changed the
  whole layout (run 26), so they stay in release 1.4.
* The ECO holds the 135 ps through the slow corner, with an aim of
  0.165 ns that stands for a slow-to-typical ratio of 1.25. It sizes up
  some 400 leaf drivers where the typical corner would ask for a few
  (design review R34).
* In release 1.4 u_surv_bank_0's routed SRAM clock offset is 0.592 ns,
  0.008 ns under its aim of 0.60 ns, with a read slack of +0.255 ns
  (`make sram-offsets` on layout 3, run 24).
* SRAM tie cells take 4,086 um2, about one a tied SRAM pin; sharing
  them was not tried.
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
  and 96 of the control logic), and under the release bars, which count
  the main bench alone, a sixth (9, a clock gate's test enable
  inverted), which the scan-gate bench catches. doc/verification.rst
  gives the first five's changes. Survivor 92 can change a block's
  header cost, and the unit test of the ACS units, run in CI, catches
  it.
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
* Releases 1.3, 1.2.1, 1.2, 1.1 and 1.0 were not rebuilt since their
  release runs.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks with the scan-gate bench, the bench again at 178.2 MHz, the unit
tests of the BLOCKS counter and the ACS units, the run from a random
start, synthesis and the flow through global placement, the equivalence
proof of the placed netlist against the RTL, the early sign-off on the
placed layout and the floorplan and scan check. It
passed (`.ci/run`, exit 0, with an empty HOME) in 18 minutes from a
clean clone of commit 6a74c70 at four threads; later commits change
only documents and the picture.

The other targets are listed below. Each rebuilds what it needs from
the committed files, and a stage runs again only when the content of
its inputs changes. Runs repeat exactly at a fixed `THREADS`, which is
part of each stage's fingerprint. The layout is built for `CLK_PERIOD`
5.612 ns from a netlist synthesized for `SYNTH_CLK_PERIOD` 6.734 ns
(back-end document, section 11.6).

| Target | Does |
|---|---|
| `make signoff` | The layout, its GDS and views, then the sign-off command with `signoff/wigton_tq_178.toml` and `signoff/wigton_tq.toml` side by side, the own checks (scan shift through every chain, four-state reset, state-file port report, targets, spare cells, clock gate slew, hold cells before SRAM inputs, abstract against release 1.2) and the open items; the last line is `signoff: PASS`, `signoff: OPEN` naming the listed rows, or `signoff: FAIL` |
| `make release` | The same under the sign-off command's release bars, then the hand-off package, with a summary of commit, grades, open rows and time in `build/release.txt`; it stops on any failure, on an OPEN verdict of the sign-off command and on a stale row |
| `make handoff` | The hand-off package in `build/handoff/`: GDS, LEF, Liberty slow and fast for each grade, netlist, SPEF of each corner, SDC of both modes for each grade, pin order, state-file port report, spare report, targets report, the abstract comparison and a manifest with sizes, SHA-256, commit, REVISION, the sign-off verdicts of `SIGNOFF_OUT`'s runs and any open target |
| `make open-items` | Each own row of `signoff/pending` (a key without a colon) of the outline held to the OPEN line of the check that honours it on that outline's layout; wide rows are keyed CHECK-wide-TARGET (back-end document, section 12.10) |
| `make def-compare` | Two final DEFs (`COMPARE_OLD`, `COMPARE_NEW`) compared record by record, optionally allowing differences in the components that `COMPARE_CELLS` matches |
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
  metal-only ECO, the project's own checks, and the area work and
  listed utilization miss of release 1.4 (section 12)
* [doc/integration.rst](doc/integration.rst): the datasheet for chip
  integration: hand-off package, outline and pins, the TopMetal2 grid,
  clocks and budgets, reset and table load, scan and BIST, what the
  chip must check, the grades of release 1.3, release 1.4 beside it, and what changed in each
  release
* [runs/index.rst](runs/index.rst): the run table and the record of each run
