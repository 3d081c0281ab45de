# Wigton-TQ

Wigton-TQ is the trellis quantizer of a 1080p30 H.264 encoder. It takes
4x4 luma and chroma AC blocks of scaled coefficients from the quantizer,
chooses each block's levels by a Viterbi search over distortion and exact
CAVLC level lengths, and sends them to the CAVLC coder. It is built flat
as one level, `wigton_tq`, in IHP SG13G2 at 148.5 MHz, with six SRAMs,
two interleaved block contexts and 60,284 placed cells against a planned
size of 60,000, of which 1,349 are spare cells for metal-only fixes.

![Floorplan of wigton_tq](doc/layout.png)

The picture shows the final layout of release 1.2 (run 13): the six
SRAMs with their pin edges, the trellis region and the SRAM capture
bands (dashed), the registers and clock gates coloured by unit, the 71
spare clusters (squares), the REVISION tie cells (red), the other cells
in grey and the pin groups on the north and south edges. Release 1.2
keeps the outline, the SRAMs, the regions and the pins of releases 1.0
and 1.1.

## Targets

Each target of the specification is listed below with the figure that
the sign-off command or one of the project's own checks measured on the
layout of release 1.2 (run 13, rebuilt by the release run 14 from
commit 4009430) and, beside it, on that of release 1.1 (run 09, commit
f539214).

| Target | Limit | Release 1.2 | Release 1.1 | Source |
|---|---|---|---|---|
| Power on the workload, typical corner | 70 mW | 58.2 mW | 58.6 mW | sign-off power, goal |
| Setup at the slow corner, clk 6.734 ns and hclk 10 ns | 0 ns slack | +0.497 ns | +0.507 ns | sign-off slack |
| Modes | func and shift | both pass | both pass | sign-off slack, clocks |
| Hold, both corners | 0 ns | +0.039 ns fast, +0.198 ns slow | +0.032 ns fast, +0.174 ns slow | sign-off slack |
| Throughput | 18 cycles a block | 18 | 18 | bench goal |
| Latency, two contexts | 76 cycles | 73 | 73 | bench goal |
| Contexts | 2 to 4 | 2 | 2 | bench figure |
| State-file ports | all positive | all 33, worst setup +1.023 ns, hold +0.076 ns | all 33, worst setup +0.968 ns, hold +0.090 ns | port report |
| Outline | 2,894,106 to 2,894,107 um2, aspect 1.499 to 1.501, long side south | 2,083.68 x 1,388.94 um, 1.500:1 | the same | sign-off goals, targets check |
| Utilization | 53% | 52.8% | 52.3% | targets check |
| Port-register skew, clk at the slow corner | 0.3 ns (own), 0.5 ns (sign-off) | 0.116 ns own, 0.117 ns sign-off | 0.154 ns own, 0.169 ns sign-off | targets check, sign-off clocks |
| Port-register skew, hclk | 0.3 ns | 0.048 ns | 0.011 ns | targets check |
| Clock pin slew, typical corner | 150 ps | 134.6 ps | 137.7 ps | sign-off clocks |
| Clock gate CLK slew, typical corner | 150 ps | 83.8 ps | not measured | clock gate slew check |
| Static IR drop, fed at the TopMetal2 crossings | 3% | 0.21% VDD, 0.15% VSS | 0.32% VDD, 0.19% VSS | sign-off ir |
| Layers | signals Metal1 to Metal5 | none above Metal5 | none above Metal5 | sign-off routing |
| DRC, LVS | clean | 0 violations with the kit's extra rules, 0 opens, 0 shorts | 0 violations without the extra rules, 0 opens, 0 shorts | sign-off drc, lvs |
| Size | synthesized cells (buffers and ties aside) at most 1.5 times the planned 60,000 | 46,581 (48,138 synthesized, 60,284 placed) | 46,335 (48,038, 59,652) | sign-off size, placement |
| Spare cells | about 2% of the placed cells, the mix of specification section 8.7 near each unit | 1,349 in 71 clusters, 2.25%, every unit's share met | none | spare check |
| Coverage | 90% | 99.7% lines, 99.0% branches | 99.7%, 99.0% | sign-off coverage |
| Mutants | 85%, control 70% | 86.7%, control 90% | 90%, control 90% | sign-off mutants |
| Own checks still fail on bad inputs | every check | 10 of 10 faults caught | 7 of 7 | sign-off faults |
| Abstract against outline and pin order | every pin | all 399 signal pins as placed, supplies on TopMetal1, TopMetal2 free | the same | abstract check |

Specification section 11 breaks the power down by unit and kind, for
release 1.2 in section 11.5, and lists each measure of release 1.1 with
its expected and measured saving.

## Status

Release 1.2 is commit 4009430, and it is signed off. It adds 1,349
spare cells in 71 clusters, so that a later logic fix needs only metal
masks, the REVISION field of the ID register (bits 15:8, 0 in this
release) held in tie cells that a metal-only change can swap, and scan
test of the AHB-Lite slave's clock-gate enables, with the function,
ports, pins, outline, clocks, modes and limits of release 1.1. The
release run (run 14) built it from a clean clone with the locked limits
beside it, using `make release` at four threads in 55 minutes. The
sign-off command under the release bars gave SIGNOFF PASS in both modes
at every corner, with the lock, the goals, the record against
runs/signoff.csv and the ten faults of the project's own checks judged.
The own checks then passed on the same layout, and the hand-off package
was written. The release bars leave out the kit's extra DRC rules for a
design of this size, so the drc check ran with them in a run of its own
on the release layout from the same commit, and passed: 862 rules, 0
violations, in 77 minutes (run 14). No open-items list is kept. The RTL
is that of commit 289b8ab.

Release 1.1 is commit f539214 (run 10) and release 1.0 commit c5014f2
(run 08). Both stay buildable with `make release` from a clean clone of
their commit, as runs 10 and 11 showed.

The deliverables of release 1.2 are the hand-off package of `make
handoff`, which now also holds the spare report (`spares.rpt`), and
these documents. Specification section 8.7 gives the spare mix, its
sizing and its placement, the interface specification section 4.2 the
REVISION field, and the integration notes, section 11, how a metal-only
fix uses the spares and section 12 what changed for the chip. `make
metal-eco` and `make metal-signoff` (back-end document, section 10) make
and judge a metal-only change on the release database. A trial that
flipped REVISION bit 0 passed the frozen, equiv, routing, drc and lvs
checks, and the frozen check failed when one base cell was moved; the
trial is not a release.

The following were not checked or remain open:

* Metal and active density were not checked. They are left to the chip
  (integration notes, section 7).
* IR drop was computed with the block fed only where the chip's
  TopMetal2 grid of the integration notes, section 3.2, crosses its
  TopMetal1 straps. The drop in the chip's own grid comes on top. Power
  leaves glitches out, and it is measured on the testbench's workload
  only.
* The equivalence checks compare the design with scan_en and scan_mode
  at 0. The scan ports are exercised only by the scan shift check, not
  by the testbench. The RTL check does not prove every compare point,
  and the share left to 20,000 random cycles varies between runs of the
  same netlist: 202 of 30,454 in run 06, 217 of 30,511 in run 09 and
  227 of 30,511 in run 13.
* Six mutants survive the top-level bench in run 13 (9, 19, 23, 27 of
  the whole RTL, 92 and 96 of the control logic), and the mutant scores
  are above their limits with them. doc/verification.rst gives each
  one's change. Five were found to change no output by reading alone;
  survivor 9, new in this draw, inverts the test enable of one clock
  gate and changes only power. Survivor 92, a bit of the carry chain of
  one ACS sum, can change a block's header cost. The bench did not catch
  it, and the unit test of the ACS units, run in CI, does.
* The metal-only ECO stage was tried on one change, the REVISION bit,
  with the frozen, equiv, routing, drc (without the extra rules) and lvs
  checks. Timing, power and the other checks of an ECO were not run on
  the trial, and no change that uses a spare cell was tried.
* The port-register balancing of the tree acts only at the tree stage.
  Routing moved port registers by up to about 0.17 ns against the mean
  on the layouts tried (back-end document, section 3.4), and nothing
  balances them again; run 13 reads 0.117 ns against the 0.5 ns limit.
* Two RTL assertions (tq_terminal_cost.sv, tq_input_buffer.sv) fail at
  the first clk edge when the bench is run by hand with registers
  started at random values. rst_n is low from time 0 without a falling
  edge, so the simulator resets the registers only at that edge, and
  the assertions sample their random start values there. A flip-flop
  held by a low asynchronous reset does not behave so, and the sign-off
  bench, which starts at zero, and its gate-level runs from random
  starts pass.
* More than 65,535 blocks are simulated only in the unit test of the
  BLOCKS counter, not at the top level.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the unit tests of the BLOCKS counter and the ACS units,
synthesis and the flow through global placement, the equivalence proof
of the placed netlist against the RTL, the early sign-off on the placed
layout and the floorplan and scan check. It passed in 17 minutes from a
clean clone of commit 4009430 at four threads, beside the release run
and three sign-off runs, most of it in the mutant check.

The other targets are listed below. Each rebuilds what it needs from the
committed files, and a stage runs again only when the content of its
inputs changes. Runs repeat exactly at a fixed `THREADS`, which is part
of each stage's fingerprint.

| Target | Does |
|---|---|
| `make signoff` | The working run: clock trees, routing, the ECO stage, the GDS and the hand-off views, then the whole sign-off command and the own checks (scan shift through every chain, four-state reset, state-file port report, targets, spare cells, clock gate slew) |
| `make release` | The same under the sign-off command's release bars, then the hand-off package, with a summary of commit and time in `build/release.txt` |
| `make handoff` | The hand-off package in `build/handoff/`: GDS, LEF, Liberty slow and fast, netlist, SPEF of each corner, SDC of both modes, pin order, state-file port report, spare report and a manifest with sizes, SHA-256 and commit |
| `make spares` | The spare cells of the final layout by kind and by unit, failing when a unit lacks its share (`build/backend/checks/spares.rpt`) |
| `make clock-gate-slew` | The worst clock gate CLK slew at the typical corner on the routed layout, failing above 150 ps |
| `make acs-units` | The unit test of the 16 ACS units, run in CI |
| `make metal-eco ECO=NAME` | A metal-only change (`eco/NAME.tcl`, with `eco/NAME.patch` for the RTL) on the routed release database, into `build/metal/NAME/`, and `make metal-signoff` its sign-off with `signoff/wigton_tq_metal.toml` |
| `make check-lef` | The built abstract held to the outline, the final pin shapes and the pin order |
| `make picture` | The floorplan picture above |
| `make power-breakdown` | The power of the last sign-off run by unit and kind, with the registers clocked on every cycle that rarely change, into `build/power_breakdown.txt` |
| `make unit-sizes` | Each trellis unit synthesized alone at C = 2, 3 and 4, with the size table of the trellis units document, section 4.6, in `build/units/sizes.txt` |
| `make power-sources` | The IR check's feed points at the chip's TopMetal2 crossings, into `signoff/wigton_tq_sources.toml` |

The project needs these installed tools:

* `signoff`, the sign-off command, whose SIGNOFF PASS alone signs the
  design off
* the synthesis tool, the router, the simulator and the equivalence
  checker named in [tools/README.rst](tools/README.rst), with their versions
* OpenROAD, KLayout, Verilator, ImageMagick and Python 3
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
  views and the project's own checks
* [doc/integration.rst](doc/integration.rst): the datasheet for chip
  integration: hand-off package, outline and pins, the TopMetal2 grid,
  clocks and budgets, reset and table load, scan and BIST, and what the
  chip must check
* [runs/index.rst](runs/index.rst): the run table and the record of each run
