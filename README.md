# Wigton-TQ

Wigton-TQ is the trellis quantizer of a 1080p30 H.264 encoder. It takes
4x4 luma and chroma AC blocks of scaled coefficients from the quantizer,
chooses each block's levels by a Viterbi search over distortion and exact
CAVLC level lengths, and sends them to the CAVLC coder. It is one flat
hard block, `wigton_tq`, in IHP SG13G2, with six SRAMs, two interleaved
block contexts and 60,606 placed cells, 1,387 of them spare cells for
metal-only fixes.

| 3:2 layout, release 1.4 | Wide 2:1 layout |
|---|---|
| <img src="doc/layout.png" width="300" alt="Floorplan of the 3:2 layout"> | `doc/layout_wide.png`, added with release 1.5 |

The 3:2 picture is release 1.4's final layout (run 27): SRAMs, trellis
region and capture bands (dashed), registers and clock gates by unit,
spare clusters (squares), REVISION ties (red) and pin groups.

## Targets and results

One netlist is laid out on two outlines. The 3:2 layout (2,083.68 x
1,388.94 um) of release 1.4 is signed off at 178.2 and 148.5 MHz; its
figures are those of run 27, the release run from a clean clone of
commit 4bbf596. The wide outline (2,420.16 x 1,210.02 um, long side
south, die area 2,928,442 um2) is offered at 148.5 MHz only and has not
been laid out yet, so its column holds no figure (—). Release 1.5 will
hold the 3:2 package at both grades and the wide package, with its
figures, at 148.5 MHz. Limits are the locked sign-off limits and, where
tighter, the layout targets of specification section 9.1.

| Target | Limit | 3:2, 178.2 MHz | 3:2, 148.5 MHz | Wide, 148.5 MHz | Check |
|---|---|---|---|---|---|
| Power on the workload, typical | 84 mW at 178.2 MHz, 70 mW at 148.5 MHz | 71.7 mW | 60.6 mW | — | sign-off power |
| Setup, slow, func (shift passes too) | +0.050 ns (sign-off 0 ns) | +0.152 ns (clk 5.612 ns) | +0.789 ns (clk 6.734 ns) | — | sign-off slack, goals |
| Hold, both modes | +0.025 ns fast (sign-off 0 ns) | +0.037 ns fast, +0.076 ns slow | the same | — | sign-off slack, goals |
| Throughput, latency at two contexts | 18 cycles a block, 76 cycles | 18, 73 | 18, 73 | — | bench goals |
| State-file ports | +0.25 ns setup, +0.04 ns hold at 178.2 MHz | all 33 met, worst +0.288 ns, +0.053 ns | not run at this grade | — | port report |
| Outline, long side south | 3:2: 2,894,106 um2, aspect 1.499 to 1.501; wide: 2,928,442 um2, aspect 1.999 to 2.001 | 2,083.68 x 1,388.94 um | the same | — | sign-off goals, targets check |
| Pins against release 1.2 | every pin's layer, shape and place | equal, antenna figures new | the same | — | LEF comparison |
| Utilization | 52.5% (requirement 53%) | **52.94%, missed and listed** | the same | — | targets check |
| Mean clk insertion, slow | 1.871 ns | 1.680 ns (sign-off goal 1.677 ns) | the same | — | targets check, goals |
| Port-register skew, slow | 0.3 ns (sign-off 0.5 ns on clk) | clk 0.128 ns, hclk 0.029 ns | the same | — | targets check, sign-off clocks |
| Clock pin and clock gate CLK slew, typical | 135 ps (sign-off 150 ps on pins) | 116.7 ps, 88.3 ps | the same | — | sign-off clocks, clock gate slew check |
| Static IR drop, fed at the TopMetal2 crossings | 3% | 0.36% | 0.30% | — | sign-off ir |
| Layers, DRC, LVS | signals on Metal1 to Metal5, clean | none above Metal5, 0 violations, 0 opens, 0 shorts, LVS clean, and 0 violations in 862 rules with the kit's extra rules (own run on the release GDS) | the same GDS | — | sign-off routing, drc, lvs |
| Size | synthesized cells (buffers and ties aside) at most 1.5 times the limits' 60,000 | 44,627 (46,532 synthesized, 60,606 placed) | the same | — | sign-off size |
| Spare cells | about 2%, the mix of specification section 8.7 near each unit | 1,387 in 73 clusters (2.29%) | the same | — | spare check |
| Hold cells before SRAM inputs | none costing setup | 137, worst path +2.854 ns | not run at this grade | — | hold cell check |
| Coverage, mutants | 90%, and 85% (control logic 70%) | 99.7% lines, 99.0% branches, and 86.7% (control 90%) | the same | — | sign-off coverage, mutants |
| Own checks fail on bad inputs | every check | 14 of 14 | 14 of 14 | — | sign-off faults |

Coverage and mutants count the design's own bench alone, as the release
bars do (90% of mutants with the scan-gate bench, run 24). Release 1.3's
figures stand beside these in the integration notes, section 14.6.

## Status

Closed. For release 1.4 (commit 4bbf596, run 27) `make release` ran at
four threads from a clean clone in 53 minutes. Both configurations,
`signoff/wigton_tq_178.toml` and `signoff/wigton_tq.toml`, gave
**SIGNOFF PASS** under the release bars on the same layout, the own
checks passed and the hand-off package was written at both grades.
`make signoff` on commit 7413417 (same layout, with the extra DRC rules
and the scan-gate bench) gave SIGNOFF PASS in both as well (run 27).

Open. Release 1.4 is **not signed off against its utilization target**:
52.94% against 52.5%, 12,432 um2 of cells over after three kinds of
attempt (back-end document, sections 12.8 and 12.9). The miss stands as
row `targets-utilization` of `signoff/pending`, and the targets check
prints it OPEN and fails if it is ever met with the row standing. Release 1.3
(commit efe6003, run 22) is the last release that met every target of
its own. The wide layout has no figures yet, and the covers of its
review rows W1 to W5 are still to run. On release 1.4 also:

* Eight `scan_out` port buffers drive nothing (130.6 um2 with ties), and
  sharing the 4,086 um2 of SRAM tie cells was not tried.
* u_surv_bank_0's routed SRAM clock offset is 0.592 ns against its aim
  of 0.60 ns, with +0.255 ns of read slack (run 24).
* The ECO holds 135 ps through the slow corner (aim 0.165 ns), so it
  sized up 419 clock drivers where the typical corner would need a few.
* Port registers are balanced only at the tree stage, and the ECO's
  gate buffers can move a gated branch after it.
* What the chip must check or allow for (density, IR drop of its own
  grid, glitch power, equivalence with scan at 0, surviving mutants, the
  random start, untested spares, blocks beyond 65,535) is listed in the
  integration notes, sections 7 and 8.

## Building and testing

    make                     # synthesis, flow through placement, floorplan check, equivalence
    make ci                  # the test command, which CI runs through .ci/run
    make signoff             # layout to GDS, sign-off command at each grade, own checks
    make release             # the same under the release bars, then the hand-off package
    make signoff OUTLINE=wide

`make ci` runs the sign-off command's lock, design, bench, coverage and
mutant checks, the bench at 178.2 MHz, the BLOCKS counter and ACS unit
tests, the random start, the flow through global placement, equivalence
of the placed netlist, the early sign-off and the floorplan and scan
check. It passed (`.ci/run`, exit 0, empty HOME) in 18 minutes from a
clean clone of commit 6a74c70 at four threads. Commit 02a3997 added
`OUTLINE` and rebuilt the 3:2 layout to the same final DEF; no CI run
from a clean clone is recorded since.

`make signoff` runs the sign-off command at each grade side by side,
then the own checks (scan shift, four-state reset, state-file ports,
targets, spares, clock gate slew, hold cells before SRAM inputs, the
abstract against release 1.2) and the open items, and ends `signoff:
PASS`, `signoff: OPEN` naming the listed rows, or `signoff: FAIL`.
`make release` stops on any failure, an OPEN verdict of the sign-off
command or a stale row, and writes its summary to `build/release.txt`.

`OUTLINE` is `3x2` by default or `wide`. The wide layout builds in
`build/wide` at 148.5 MHz and is signed off with
`signoff/wigton_tq_wide.toml` alone. Both share the synthesis and the
release 1.2 layout, and their makes can run side by side. No run of the
wide outline is recorded yet. A stage reruns only when its inputs'
content changes, and runs repeat exactly at a fixed `THREADS`. The 3:2
layout is built for 5.612 ns from a netlist synthesized for 6.734 ns
(back-end document, section 11.6). The other targets follow.

| Target | Does |
|---|---|
| `make handoff`, `make open-items` | The hand-off package in `build/handoff/` (integration notes, section 1), and each own row of `signoff/pending` for the outline held to the OPEN line of its check; wide rows are keyed CHECK-wide-TARGET (back-end document, section 12.10) |
| `make base` | The release 1.2 layout from commit 4009430, for its abstract, failing on a shallow clone or a final DEF without the MD5 sum 59b57fdab88ea15fd249481840ce9424. `BASE_BUILT=DIR` takes it from an earlier build |
| `make compare-lef`, `make check-lef` | The abstract against release 1.2's, and against the final pins and pin order |
| `make def-compare`, `make path-classes` | Two final DEFs (`COMPARE_OLD`, `COMPARE_NEW`) record by record, and setup misses of a routed database by path class |
| `make sram-hold-cells`, `make sram-offsets` | Delay cells before SRAM inputs, and each SRAM's routed early clock offset |
| `make random-start`, `make acs-units` | The design from random registers at five seeds, and the ACS unit test |
| `make spares`, `make clock-gate-slew` | Spares by kind and unit with REVISION, and the worst gate CLK slew, failing above 135 ps |
| `make area-breakdown`, `make power-breakdown` | Cell area of a final DEF (`AREA_DEF`), and power of a grade (`POWER_GRADE`), by unit and kind |
| `make unit-sizes`, `make power-sources` | The trellis units alone at C = 2, 3 and 4 (trellis units document, section 4.6), and the IR check's feed points at the chip's TopMetal2 crossings for the outline |
| `make picture` | The 3:2 floorplan picture, `doc/layout.png` |

The project's sign-off is the machine's `signoff` command, whose SIGNOFF
PASS alone signs the design off. The synthesis tool, router, simulator
and equivalence checker are named, with their versions, in
[tools/README.rst](tools/README.rst). OpenROAD, KLayout, Verilator,
ImageMagick, git and Python 3 are needed too, with the IHP SG13G2 PDK
under `$PDK_ROOT` and the flow platform under `$FLOW_HOME`.

## Documents

* [doc/specification.rst](doc/specification.rst): search, units, memories, clocks, floorplan, constraints, targets, size
* [doc/interface.rst](doc/interface.rst): ports, registers, resets and conflicts
* [doc/design_review.rst](doc/design_review.rst): review findings and what covers them
* [doc/verification.rst](doc/verification.rst): benches, coverage, mutants and what is not covered
* [doc/backend.rst](doc/backend.rst): trees, routing, views, own checks, the 178.2 MHz grade, release 1.4's area work
* [doc/integration.rst](doc/integration.rst): the datasheet for chip integration and the release history (section 15)
* [runs/index.rst](runs/index.rst): the run table and each run's record
