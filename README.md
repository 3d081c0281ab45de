# Wigton-TQ

Wigton-TQ is the trellis quantizer of a 1080p30 H.264 encoder. It takes
4x4 luma and chroma AC blocks of scaled coefficients from the quantizer,
chooses each block's levels by a Viterbi search over distortion and exact
CAVLC level lengths, and sends them to the CAVLC coder. It is built flat
as one level, `wigton_tq`, in IHP SG13G2 at 148.5 MHz, with six SRAMs,
two interleaved block contexts and 60,284 placed cells against a planned
size of 60,000, of which 1,349 are spare cells for metal-only fixes.
Release 1.2.1 adds a lambda register for chroma blocks, LAMBDA_C, as a
change of the metal and via layers alone on the layout of release 1.2.

![Floorplan of wigton_tq](doc/layout.png)

The picture shows the final layout of release 1.2.1 (run 18): the six
SRAMs with their pin edges, the trellis region and the SRAM capture
bands (dashed), the registers and clock gates coloured by unit, the 71
spare clusters (squares, filled where release 1.2.1 used spares), the
REVISION tie cells (red), the other cells in grey and the pin groups on
the north and south edges. Every cell stands where release 1.2 placed
it, and the outline, SRAMs, regions and pins are those of releases 1.0
to 1.2.

## Targets

Each target of the specification is listed below with the figure that
the sign-off command or one of the project's own checks measured on the
layout of release 1.2.1 (the release run, run 18, from commit
043dad3) and, beside it, on that of release 1.2 (run 13, rebuilt
by run 14 from commit 4009430).

| Target | Limit | Release 1.2.1 | Release 1.2 | Source |
|---|---|---|---|---|
| Power on the workload, typical corner | 70 mW | 58.2 mW | 58.2 mW | sign-off power, goal |
| Setup at the slow corner, clk 6.734 ns and hclk 10 ns | 0 ns slack | +0.496 ns | +0.497 ns | sign-off slack |
| Modes | func and shift | both pass | both pass | sign-off slack, clocks |
| Hold, both corners | 0 ns | +0.039 ns fast, +0.197 ns slow | +0.039 ns fast, +0.198 ns slow | sign-off slack |
| Throughput | 18 cycles a block | 18 | 18 | bench goal |
| Latency, two contexts | 76 cycles | 73 | 73 | bench goal |
| Contexts | 2 to 4 | 2 | 2 | bench figure |
| State-file ports | all positive | all 33, worst setup +1.022 ns, hold +0.076 ns | all 33, worst setup +1.023 ns, hold +0.076 ns | port report |
| Outline | 2,894,106 to 2,894,107 um2, aspect 1.499 to 1.501, long side south | 2,083.68 x 1,388.94 um, 1.500:1 | the same | sign-off goals, targets check |
| Utilization | 53% | 52.8% | 52.8% | targets check |
| Port-register skew, clk at the slow corner | 0.3 ns (own), 0.5 ns (sign-off) | 0.116 ns own, 0.117 ns sign-off | 0.116 ns own, 0.117 ns sign-off | targets check, sign-off clocks |
| Port-register skew, hclk | 0.3 ns | 0.048 ns | 0.048 ns | targets check |
| Clock pin slew, typical corner | 150 ps | 143.8 ps | 134.6 ps | sign-off clocks |
| Clock gate CLK slew, typical corner | 150 ps | 83.8 ps | 83.8 ps | clock gate slew check |
| Static IR drop, fed at the TopMetal2 crossings | 3% | 0.21% VDD, 0.15% VSS | 0.21% VDD, 0.15% VSS | sign-off ir |
| Layers | signals Metal1 to Metal5 | none above Metal5 | none above Metal5 | sign-off routing |
| DRC, LVS | clean | 0 violations with the kit's extra rules (862 rules), 0 opens, 0 shorts | 0 violations with the kit's extra rules, 0 opens, 0 shorts | sign-off drc, lvs |
| Size | synthesized cells (buffers and ties aside) at most 1.5 times the planned 60,000 | 46,414 (48,048 synthesized, 60,284 placed) | 46,581 (48,138, 60,284) | sign-off size, placement |
| Spare cells | about 2% of the placed cells, the mix of specification section 8.7 near each unit | 1,349 in 71 clusters, 58 used in 15 clusters | 1,349 in 71 clusters, every unit's share met | spare check |
| Metal-only change | cells added, removed, resized and moved 0; base layers, pins and TopVia1 to TopMetal2 unchanged | 0 cells added, removed, resized or moved; 168 nets rerouted; base layers, pins, pin order, outline and TopVia1 to TopMetal2 unchanged | not applicable | sign-off frozen |
| Coverage | 90% | 99.7% lines, 99.0% branches | 99.7% lines, 99.0% branches | sign-off coverage |
| Mutants | 85%, control 70% | 86.7%, control 90% (90% with the scan-gate bench) | 86.7%, control 90% | sign-off mutants |
| Own checks still fail on bad inputs | every check | 12 of 12 faults caught | 10 of 10 | sign-off faults |
| Abstract against outline, pin order and release 1.2 | every pin | the same as release 1.2's, all 399 signal pins as placed | all 399 signal pins as placed, supplies on TopMetal1, TopMetal2 free | abstract check, LEF comparison |

Specification section 11 breaks the power down by unit and kind for
release 1.2. The integration notes, section 13, list the figures of
release 1.2.1 that differ.

## Status

Release 1.2.1 is commit 043dad3, and it is signed off. It adds the
register LAMBDA_C at 0x018, the lambda of chroma AC blocks, and sets
REVISION to 1, so ID reads 0x5451_0102. A write to LAMBDA also writes
LAMBDA_C, so software that never writes LAMBDA_C gets the results of
release 1.2, which the 19 directed cases of release 1.2 show unchanged
(interface specification, sections 4.2 and 6). The change was made in
the metal and via layers alone on the layout of release 1.2, with 58
spare cells in 15 clusters and the REVISION tie cells of bit 0
(back-end document, section 10).

The release run (run 18) cloned commit 043dad3 afresh with the locked
limits beside it and ran `make release` at four threads in 57 minutes.
It rebuilt the release 1.2 layout from commit 4009430 and checked that
its final DEF has release 1.2's MD5 sum, ran the metal-only patch
`eco/lambda_c.tcl` on it, and gave SIGNOFF PASS under the release bars,
with the frozen check against the release 1.2 DEF, the equivalence to
the new RTL, timing in both modes at every corner, power, IR, routing,
antennas, LVS, DRC, coverage, mutants, the lock, the goals, the record
and the faults of the own checks. The own checks then passed on the same
layout, and the hand-off package was written. The release bars leave out
the kit's extra DRC rules for a design of this size, so the drc check
ran with them in a run of its own: SIGNOFF PASS on drc, 862 rules, 0
violations, in 68 minutes. That run read the layout of run 17 (commit
ab00140, which failed only its record), whose final DEF is run 18's byte
for byte and whose GDS has the same geometry on every layer
(`scripts/metal_diff.py` between the two: no net and no mask differs).
No open-items list is kept.

The change costs 169 rerouted nets, 58 of them new, and
the masks Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5 (the
integration notes, section 13.2). The 13 new flip-flops are on no scan
chain, and the integration notes, section 13.3, list what scan leaves
untested. Release 1.2 is commit 4009430 (run 14), release 1.1 commit
f539214 (run 10) and release 1.0 commit c5014f2 (run 08). Each stays
buildable with `make release` from a clean clone of its commit.

The review of release 1.2's flow found the following (run 15). The
ECO's feed of a slow clock gate took its copy of the driver from a net
near the clock root, which moved other gates' arrivals and cost hold.
It now places a buffer at the gate and removes it again if it lowers
the worst slack (back-end document, section 6). The 0.90 ns setup loss
once blamed on the feed came before any feed in that run. The flow's
port-register list and sign-off's are the same on run 14's layout; the
1,126 was the tree stage's count before repair. The targets check no
longer counts SRAM clock pins in its mean. Of release 1.2's 100 extra
synthesized cells, 19 are due to the AHB-Lite slave's RTL, and the rest
are synthesis variation (specification, section 10.1). The flow of main
no longer rebuilds release 1.2's layout byte for byte, which is why the
base of release 1.2.1 is built from commit 4009430.

The following were not checked or remain open:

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
  prove every compare point: 214 of 30,550 compare points rested on 20,000 random cycles
  in run 18.
* Five mutants survive the benches in run 16 (20, 24 and 28 of the
  whole RTL, 92 and 96 of the control logic). doc/verification.rst gives
  each one's change. Four were found to change no output by reading
  alone. Survivor 92 can change a block's header cost, and the unit test
  of the ACS units, run in CI, catches it. Mutant 9, the lane gate's
  test enable inverted, is caught only by the scan-gate bench, which the
  release bars do not count.
* The shift-mode crossing of the bus gate's enable is listed with a
  reason (scheme other), because the crossing check searches shift mode
  now that the new flip-flops hold in it. scan_en holds that gate open
  in shift mode, as the scan-gate bench shows.
* The new flip-flops are on no scan chain, so scan neither loads nor
  observes them, and their clocks load existing leaf nets, whose
  clock pin slew rose to 143.8 ps at the typical corner.
* The AHB-Lite slave has fewer spare flip-flops left near it than its
  share after the change, which the spare report lists.
* The ECO of the release 1.1 netlist still misses setup in run 15, for
  a cause before the gate feed (a hold delay cell on an SRAM enable).
  Release 1.1 itself is unchanged.
* The port-register balancing of the tree acts only at the tree stage.
  Routing moved port registers by up to about 0.17 ns against the mean
  on the layouts tried (back-end document, section 3.4).
* Two RTL assertions (tq_terminal_cost.sv, tq_input_buffer.sv) fail at
  the first clk edge when the bench is run by hand with registers
  started at random values, because rst_n is low from time 0 without a
  falling edge. The sign-off bench and its gate-level runs pass.
* More than 65,535 blocks are simulated only in the unit test of the
  BLOCKS counter, not at the top level.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks with the scan-gate bench, the unit tests of the BLOCKS counter
and the ACS units, synthesis and the flow through global placement, the
equivalence proof of the placed netlist against the RTL, the early
sign-off on the placed layout and the floorplan and scan check. It
passed in 14 minutes from a clean clone of commit efa4943
at four threads, beside the release run.

Release 1.2.1 is a metal-only change of release 1.2. Its base layout is
rebuilt from commit 4009430 in a clone inside the build folder, and the
ECO, the views, the checks and the hand-off run on the current sources
(back-end document, section 10). The other targets are listed below.
Each rebuilds what it needs from the committed files, and a stage runs
again only when the content of its inputs changes. Runs repeat exactly
at a fixed `THREADS`, which is part of each stage's fingerprint. The
base is always built at four threads.

| Target | Does |
|---|---|
| `make signoff` | The working run of release 1.2.1: the base, the ECO lambda_c, its GDS and views, then the sign-off command with `signoff/wigton_tq_metal.toml` and the own checks (scan shift through every chain, four-state reset, state-file port report, targets, spare cells, clock gate slew) |
| `make release` | The same under the sign-off command's release bars, then the hand-off package, with a summary of commit, base and time in `build/release.txt` |
| `make base` | The release 1.2 layout, built from commit 4009430 by its own Makefile in `build/base/source`, failing if the commit is missing (a shallow clone) or its final DEF lacks the MD5 sum 59b57fdab88ea15fd249481840ce9424 |
| `make metal-eco` | The ECO `eco/$(ECO).tcl` (ECO=lambda_c) on the base, and its GDS, in `build/metal/NAME/` |
| `make metal-report` | The new flip-flops' clocks and the slack through every spare that the ECO used, one corner a session, into `build/metal/NAME/metal_eco_CORNER.rpt` |
| `make metal-diff` | The nets and masks that differ from release 1.2, into `build/metal/NAME/metal_diff.rpt` |
| `make metal-signoff` | The sign-off command alone on that layout, with METAL_FLAGS such as `--only frozen` |
| `make handoff` | The hand-off package in `build/handoff/`: GDS, LEF, Liberty slow and fast, netlist, SPEF of each corner, SDC of both modes, pin order, state-file port report, spare report, the ECO's reports, the abstract comparison and a manifest with sizes, SHA-256, commit, base and REVISION |
| `make compare-lef` | The ECO's abstract against that of release 1.2, failing on any difference |
| `make spares` | The spare cells of the ECO layout, used and left, by kind and by unit, and the REVISION value of the tie cells |
| `make clock-gate-slew` | The worst clock gate CLK slew at the typical corner on the ECO layout, failing above 150 ps |
| `make acs-units` | The unit test of the 16 ACS units, run in CI |
| `make check-lef` | The built abstract held to the outline, the final pin shapes and the pin order |
| `make picture` | The floorplan picture above |
| `make power-breakdown` | The power of the last sign-off run by unit and kind, into `build/power_breakdown.txt` |
| `make unit-sizes` | Each trellis unit synthesized alone at C = 2, 3 and 4, with the size table of the trellis units document, section 4.6, in `build/units/sizes.txt` |
| `make power-sources` | The IR check's feed points at the chip's TopMetal2 crossings, into `signoff/wigton_tq_sources.toml` |

BASE_BUILT=DIR takes the base from the build folder DIR of an earlier
release 1.2 build and only checks its MD5 sum.

The project needs these installed tools:

* `signoff`, the sign-off command, whose SIGNOFF PASS alone signs the
  design off
* the synthesis tool, the router, the simulator and the equivalence
  checker named in [tools/README.rst](tools/README.rst), with their versions
* OpenROAD, KLayout, Verilator, ImageMagick, git and Python 3
* the IHP SG13G2 PDK under `$PDK_ROOT`

## Documents

* [doc/specification.rst](doc/specification.rst): the search, the units,
  memories, schedule, clocks, floorplan, constraints and size
* [doc/interface.rst](doc/interface.rst): ports, beats, registers, resets
  and conflicts
* [doc/design_review.rst](doc/design_review.rst): the review findings and
  what covers them
* [doc/verification.rst](doc/verification.rst): testbench runs,
  coverage, mutants and what is not covered
* [doc/backend.rst](doc/backend.rst): clock trees, routing, finishing,
  views, the metal-only ECO and the project's own checks
* [doc/integration.rst](doc/integration.rst): the datasheet for chip
  integration: hand-off package, outline and pins, the TopMetal2 grid,
  clocks and budgets, reset and table load, scan and BIST, what the
  chip must check, and what changed in each release
* [runs/index.rst](runs/index.rst): the run table and the record of each run
