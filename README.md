# Wigton-TQ

Wigton-TQ is the trellis quantizer of a 1080p30 H.264 encoder. It takes
4x4 luma and chroma AC blocks of scaled coefficients from the quantizer,
chooses each block's levels by a Viterbi search over distortion and exact
CAVLC level lengths, and sends them to the CAVLC coder. It is one flat
hard block, `wigton_tq`, in IHP SG13G2, with six SRAMs, two interleaved
block contexts and 59,100 placed cells, 1,349 of them spare cells for
metal-only fixes.

| 3:2 layout | Wide 2:1 layout |
|---|---|
| <img src="doc/layout.png" width="300" alt="Floorplan of the 3:2 layout"> | <img src="doc/layout_wide.png" width="300" alt="Floorplan of the wide layout"> |

The pictures are the final layouts of release 1.7 (commit e44420d, run
37; drawn from run 36's build, whose final DEFs are the same): SRAMs,
trellis region and capture bands (dashed), registers by unit, spares
(squares), REVISION ties (red).

## Targets and results

One netlist is laid out on two outlines: the 3:2 outline (2,083.68 x
1,388.94 um), signed off at 178.2 and 148.5 MHz, and the wide outline
(2,420.16 x 1,210.02 um, long side south, die area 2,928,442 um2),
offered at 148.5 MHz only. The figures are those of release 1.7, run
37: `make release` from a clean clone of commit e44420d with the locked
limits beside it, which signed off all three configurations. Limits are
the locked sign-off limits and, where tighter, the layout targets of
specification sections 9.1 and 9.2.

| Target | Limit | 3:2, 178.2 MHz | 3:2, 148.5 MHz | Wide, 148.5 MHz | Check |
|---|---|---|---|---|---|
| Power on the workload, typical | 84 mW at 178.2 MHz, 70 mW at 148.5 MHz | 68.5 mW | 57.8 mW | 58.4 mW | sign-off power |
| Setup, slow, func (shift passes too) | +0.050 ns (sign-off 0 ns) | +0.146 ns (clk 5.612 ns) | +0.865 ns (clk 6.734 ns) | +0.414 ns (clk 6.734 ns) | sign-off slack, goals |
| Hold, both modes | +0.025 ns fast (sign-off 0 ns) | +0.073 ns fast, +0.280 ns slow | the same | +0.040 ns fast, +0.249 ns slow | sign-off slack, goals |
| Throughput, paced, queued and waiting | 18 cycles a block, every waiting block 18 cycles after the one before | 18 and 18 | 18 and 18 | 18 and 18 | bench goals and context run, `make contexts` |
| Latency at two contexts (three, four) | 76 cycles (92, 108) | 73 (90, 107 in the contexts bench) | 73 | 73 | bench goals, `make contexts` |
| State-file ports | +0.25 ns setup, +0.04 ns hold at 178.2 MHz | all 33 met | not run at this grade | all 33 met at 148.5 MHz | port report |
| Outline, long side south | 3:2: 2,894,106 um2, aspect 1.499 to 1.501; wide: 2,928,442 um2, aspect 1.999 to 2.001 | 2,083.68 x 1,388.94 um | the same | 2,420.16 x 1,210.02 um | sign-off goals, targets check |
| Pins against release 1.2 | every pin's layer, shape and place | equal, antenna figures new | the same | south equal, north at the new edge, antenna figures new | LEF comparison |
| Utilization | 52.5% (requirement 53%) | 52.40%, met | the same | 51.69%, met | targets check |
| Mean clk insertion, slow | 1.871 ns | 1.733 ns (sign-off 1.724 ns) | the same | 1.813 ns (sign-off 1.806 ns) | targets check, goals |
| Port-register skew, slow | 0.3 ns (sign-off 0.5 ns on clk) | clk 0.128 ns, hclk 0.010 ns | the same | clk 0.072 ns, hclk 0.027 ns | targets check, sign-off clocks |
| Clock pin and clock gate CLK slew, typical | 135 ps (sign-off 150 ps on pins) | 100.4 ps, 113.0 ps | the same | 101.6 ps, 93.9 ps | sign-off clocks, clock gate slew check |
| Static IR drop, fed at the TopMetal2 crossings | 3% | 0.09% | 0.07% | 0.11% | sign-off ir |
| Layers, DRC, LVS | signals on Metal1 to Metal5, clean | none above Metal5, 0 violations, LVS clean; the kit's extra rules clean, run on their own (run 37) | the same GDS | the same, extra rules included | sign-off routing, drc, lvs |
| Size | synthesized cells (buffers and ties aside) at most 1.5 times the limits' 60,000 | 44,922 (46,493 synthesized, 59,100 placed) | the same | 44,922 (58,436 placed) | sign-off size |
| Spare cells | about 2%, the mix of specification section 8.7 near each unit | 1,349 in 71 clusters (2.28%) | the same | 1,444 in 76 clusters (2.47%) | spare check |
| Hold cells before SRAM inputs | none costing setup | 154, every path through them meets setup | not run at this grade | 107, the same | hold cell check |
| Coverage, mutants | 90%, and 85% (control logic 70%) | 99.7% lines, 98.7% branches; 26 of 30 (86.7%), control 18 of 20 (90%) | the same | the same as 3:2 | sign-off coverage, mutants |
| Own checks fail on bad inputs | every check | 17 of 17 | 17 of 17 | 18 of 18 | sign-off faults |

Coverage and mutants count the design's own bench alone, as the release
bars do. The design's bench holds waiting blocks to the dispatch rule
at two contexts (verification document, section 2), and `make contexts`
at two, three and four, where it also measures the latencies (section
8.2); CI runs both. Earlier releases' figures are in the
integration notes, sections 14.6 and 15.

## Status

Closed. **Release 1.7** (commit e44420d, run 37) is the latest release.
`make release` from a clean clone of that commit, with the locked
limits beside it, ran in 30 minutes and gave SIGNOFF PASS under the
release bars for all three configurations (3:2 at 178.2 and 148.5 MHz,
wide at 148.5 MHz), passed the own checks of both layouts with no
listed row, and built both hand-off packages. Its RTL dispatches every
block that is complete before its turn exactly 18 cycles after the one
before, at C = 2, 3 and 4 (stream units document, section 5.4), and
the design's bench holds that rule in its context run. Release 1.6
(commit 5024a98) is replaced whole (integration notes, section 15.6).
The kit's extra DRC rules (862 rules), which the release bars leave
out, passed on run 37's GDS of both outlines, each run on its own. CI
passed from a clean clone of commit 3d21e4c with an empty home in 481
s; later commits change documents and comments only.

Open:

* On the 3:2 layout eight `scan_out` port buffers drive nothing, and
  the token table's SRAM clock offset is 0.871 ns at the tree stage
  against an aim of 0.60 ns.
* That a bank read of word 7 returns in time rests on the bound of the
  stream units document, section 5.4, and on an assertion that every
  simulation checks, not on a proof.
* Four mutants survive the locked bench (9, 20, 25 and 29), and two of
  the control-logic draw (92 and 97); verification document, section 4.
* Release 1.3 was not built again.
* Both packages' timing models name the library `wigton_tq_148_slow`
  (or `_fast`), so a chip must read one package's models only.
* What the chip must check or allow for (density, IR drop of its own
  grid, glitch power, equivalence with scan at 0, surviving mutants, the
  random start, untested spares, blocks beyond 65,535) is listed in the
  integration notes, sections 7 and 8.

Scripts of earlier ECOs stay in `eco/`, outside the build and CI, and
run only at the commit named here:

* `eco/release_1_2_1/`: the metal-only ECO of release 1.2.1 (netlist
  patch `lambda_c.tcl`, stage, make include, reports and sign-off
  configuration, at their paths of that commit below the folder; bad
  inputs `tests/cases/metal_*`). It runs at commit 043dad3.
  `eco/revision_bit0.patch` there, the RTL patch of the REVISION bit 0
  trial, runs at commit b5aa20b with `revision_bit0.tcl`.
* `eco/wide_metal2_nets.tcl`: the Metal2 reroute of one spare tie net
  of the wide layout, run by the ECO stage up to release 1.5 (commit
  273172b). The ECO's Metal2 step in `flow/eco.tcl` now serves the 3:2
  layout's net.

## Building and testing

    make                     # synthesis, flow through placement, floorplan check, equivalence
    make ci                  # the test command, which CI runs through .ci/run
    make signoff             # both outlines to GDS, sign-off at each grade, own checks
    make release             # the same under the release bars, then both hand-off packages
    make OUTLINE=wide eco    # any target for the wide outline alone

`make ci` runs two chains side by side after the synthesis: for the 3:2
layout the bench with coverage and mutants, placement, equivalence,
early sign-off and the floorplan check; for the wide layout the 178.2
MHz bench, the BLOCKS, ACS, random-start and contexts benches, the same layout
steps, and the wide layout judged as 3:2, which must fail.

`make signoff` runs both outlines side by side, each with the sign-off command at its grades,
then the own checks (scan shift, four-state reset, state-file ports,
targets, spares, clock gate slew, hold cells before SRAM inputs, the
abstract against release 1.2) and the open items, and ends `signoff:
PASS`, `signoff: OPEN` naming the listed rows, or `signoff: FAIL`.
`make release` stops on any failure, an OPEN verdict of the sign-off
command or a stale row, and writes its summary to `build/release_1.7.txt`.

`OUTLINE` is `3x2` by default or `wide`. The wide layout builds in
`build/wide` at 148.5 MHz and is signed off with
`signoff/wigton_tq_wide.toml` alone. Both share the synthesis and the
release 1.2 layout, and their makes can run side by side. A stage reruns only when its inputs'
content changes, and runs repeat exactly at a fixed `THREADS`. The 3:2
layout is built for 5.612 ns from a netlist synthesized for 6.734 ns
(back-end document, section 11.6). The other targets follow.

| Target | Does |
|---|---|
| `make handoff`, `make open-items` | The hand-off package in `build/handoff/` or, for the wide outline, `build/wide/handoff/` (integration notes, sections 1 and 16), and each own row of `signoff/pending` for the outline held to the OPEN line of its check; wide rows are keyed CHECK-wide-TARGET (back-end document, section 12.10) |
| `make base` | The release 1.2 layout from commit 4009430, for its abstract, failing on a shallow clone or a final DEF without the MD5 sum 59b57fdab88ea15fd249481840ce9424. `BASE_BUILT=DIR` takes it from an earlier build |
| `make compare-lef`, `make check-lef` | The abstract against release 1.2's, and against the final pins and pin order |
| `make def-compare`, `make path-classes` | Two final DEFs (`COMPARE_OLD`, `COMPARE_NEW`) record by record, and setup misses of a routed database by path class |
| `make sram-hold-cells`, `make sram-offsets` | Delay cells before SRAM inputs, and each SRAM's routed early clock offset |
| `make random-start`, `make acs-units` | The design from random registers at five seeds, and the ACS unit test |
| `make contexts` | The design at C = 2, 3 and 4, for the rate of queued blocks, coef_ready under paced beats, latency, and the dispatch of waiting blocks |
| `make spares`, `make clock-gate-slew` | Spares by kind and unit with REVISION, and the worst gate CLK slew, failing above 135 ps |
| `make area-breakdown`, `make power-breakdown` | Cell area of a final DEF (`AREA_DEF`), and power of a grade (`POWER_GRADE`), by unit and kind |
| `make unit-sizes`, `make power-sources` | The trellis units alone at C = 2, 3 and 4 (trellis units document, section 4.6), and the IR check's feed points at the chip's TopMetal2 crossings for the outline |
| `make picture`, `make check-package` | The floorplan picture of the outline, and a built package's LEF and Liberty sizes against the outline of its manifest |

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
