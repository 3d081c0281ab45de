# Wigton-TQ

Wigton-TQ is the trellis quantizer of a 1080p30 H.264 encoder. It takes
4x4 luma and chroma AC blocks of scaled coefficients from the quantizer,
chooses each block's levels by a Viterbi search over distortion and exact
CAVLC level lengths, and sends them to the CAVLC coder. It is built flat
as one level, `wigton_tq`, in IHP SG13G2 at 148.5 MHz, with six SRAMs,
two interleaved block contexts and about 60,000 placed cells.

![Layout of wigton_tq](doc/layout.png)

## Status

The design is signed off. The frozen RTL (commit dab4f92) on the frozen
outline of 2,083.68 x 1,388.94 um, which is 2,894,106 um2 of die area,
gave SIGNOFF PASS in both modes at every corner (run 06, flow of commit
f8ddadf and configuration of commit 715fe27), and the project's own
checks passed on the same layout: the scan shift through all eight
chains, the four-state reset simulation of the RTL and the netlist,
the state-file port report (all 33 ports positive at both corners) and
the targets check. A clean clone of commit ef0a16c rebuilt the layout
with `make signoff` in 45.5 minutes at four threads, with the same
figures, SIGNOFF PASS and passing own checks. The lock comparison was
not applicable there, since the clone had no locked limits beside it.
signoff/pending is therefore empty and not kept. The
die area can join the limits as the outline's goal.

The following were not checked or remain open:

* The sign-off command ran the kit's DRC deck without its extra rules,
  which it leaves out above 10,000 cells, and did not check density.
* IR drop was computed with ideal supplies on every TopMetal1 pin shape,
  since the chip's own feed points are not known to the block. Power
  leaves glitches out.
* The equivalence checks compare the design with scan_en and scan_mode
  at 0. The scan ports are exercised only by the scan shift check, not
  by the testbench. 202 of 30,454 compare points of the RTL check rest
  on 20,000 random cycles, not on a proof.
* The design has 48,529 synthesized and 59,823 placed cells against
  the plan's 30,000, because it has about twice the flip-flops that the
  plan counted. CONTEXTS = 2, the smallest setting, comes nearest
  (run 01).
* Six mutants survive the top-level bench (5, 9, 19, 23, 95, 98), and
  the mutant scores are above their limits with them.
  doc/verification.rst gives each one's change and the reading of the
  RTL for it. Survivor 98 is caught by the unit test of the BLOCKS
  counter, and the other five were found to change no output by reading
  alone.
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

## Targets

Each target of the specification is listed below with the figure that
the sign-off command or one of the project's own checks measured on the
final layout of run 06, made from commit 715fe27 (RTL of commit dab4f92).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at the slow corner, clk 6.734 ns and hclk 10 ns | 0 ns slack | +0.536 ns, worst of both clocks and modes | sign-off slack |
| Modes | func and shift | both pass | sign-off slack, clocks |
| Hold, both corners | 0 ns | +0.067 ns fast, +0.191 ns slow | sign-off slack |
| Throughput | 18 cycles a block | 18 | bench goal |
| Latency, two contexts | 76 cycles | 73 | bench goal |
| Contexts | 2 to 4 | 2 | bench figure |
| State-file ports | all positive | all 33 positive, worst setup +1.016 ns, worst hold +0.093 ns | port report |
| Outline | 3:2, long side south | 2,083.68 x 1,388.94 um, 1.500:1 | targets check |
| Utilization | 53% | 52.8% | targets check |
| Port-register skew | 0.3 ns | clk 0.109 ns, hclk 0.012 ns | targets check |
| Static IR drop | 3% | 0.34% VDD, 0.17% VSS | sign-off ir |
| Layers | signals Metal1 to Metal5 | none above Metal5 | sign-off routing |
| DRC, LVS | clean | 0 violations, 0 opens, 0 shorts | sign-off drc, lvs |
| Placed cells | about 30,000 (limit 60,000) | 59,823 | sign-off placement |
| Power | none set | 83.2 mW on the workload | sign-off power |
| Coverage | 90% | 99.6% lines, 99.1% branches | sign-off coverage |
| Mutants | 85%, control 70% | 86.7%, control 90% | sign-off mutants |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the unit test of the BLOCKS counter, synthesis and the flow through global placement, the equivalence
proof of the placed netlist against the RTL, the early sign-off on the
placed layout and the floorplan and scan check. It took 10.5 minutes from a
clean clone of commit ca12ff4 at four threads, 8 of them in the mutant
check.

`make signoff` rebuilds every result from the committed files, through
the clock trees, routing, the ECO stage, the GDS and the hand-off views
(netlist, LEF, Liberty for the slow and fast corners, SPEF and SDC under
`build/backend/views/`), and runs the whole sign-off command and the
project's own checks: the scan shift through every chain, the four-state
reset simulation, the state-file port report, and the targets that the
command does not measure. The design is one level, so flat timing across
a hierarchy does not apply. `make picture` renews the layout picture.
Runs repeat exactly at a fixed `THREADS`, which is part of each stage's
fingerprint.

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
* [doc/integration.rst](doc/integration.rst): hand-off views, pins,
  supplies, clocks, scan chains and the state-file port report
* [runs/index.rst](runs/index.rst): the run table and the record of each run
* [signoff/pending](signoff/pending): what is not met yet, with its figure
