# CPR port tracker

The pilot-aided phase and polarization tracker of one 200G coherent PON OLT receive port.
It takes 16 dual-polarization symbols a cycle from the equalizer on its west side, removes the
polarization mixing and the carrier phase of the burst in flight, and hands 8-bit soft symbols
with an ONU tag to the demapper on its east side. Every ONU's taps, phase and frequency are kept
in SRAM between bursts. The block is built on ASAP7 with the core clock at 1.4 GHz, as three
hardened levels: the top (`cpr_top`), a lane group placed four times (`cpr_lane_group`) and
the loop partition with four SRAMs (`cpr_loop`).

![Routed top: four lane groups around the loop band, control at the west end of the band and under the grant pins at the north-west corner](doc/images/cpr_top_routed.png)

The picture is the routed top of run R14 (`make picture`, which also draws the lane group and
the loop partition in doc/images/).

## Revisions

| Revision | What it is | Loop filter rounding |
|---|---|---|
| base | the frozen design, built by `make` from rtl/ | round to nearest, ties away from zero |
| ECO | the base with eco/rtl.patch, on the base layout by the scripted stage eco/rounding.tcl | selected by LOOP_CTRL bit 2 (`round_zero`, reset 0 = base rounding); 1 rounds toward zero |

Only the loop partition differs: the ECO adds 121 cells beside the loop control register and
the rounding registers and moves or resizes none. The lane group and the top keep their base
databases (doc/specification.rst, section 11; doc/integration.rst).

## Targets and results

The table compares the specification's targets with the measured figures of the base
revision, all from the clean `make signoff` of run R14 (commit 7651e1d): the lane group as laid
out since R09 (commit adcff82), and the loop partition and the top as R14 rebuilt them, with
the loop partition's clock pins over its root buffers, its repair counting port budgets as
sign-off does, and the top's leaves by the partition pins. Sign-off figures come from the
sign-off command's whole runs, flow figures from the routed flow, and flat figures from
`make flat-timing skew-check` on the whole runs' layouts (runs/runs.rst,
runs/r09_closure.rst, runs/r12_control_region.rst, runs/r14_pins_and_budgets.rst). The ECO
revision's figures follow the table.

| Target | Limit | Measured (lane group / loop / top) | Run |
|---|---|---|---|
| Core clock at SS with OCV, setup | 0.714 ns | +6.30 ps / +2.07 ps / +45.38 ps (sign-off) | R14 |
| Hold, worst over the corners | 0 ps | +5.52 ps / +11.73 ps / +7.66 ps (sign-off) | R14 |
| Flat timing across the hierarchy | 0 ps | func SS setup +5.17 ps, FF hold +9.80 ps; shift SS +6109 ps, FF hold +9.80 ps | R14 |
| Skew at the crossings | within each crossing's bound; partitions within 25 ps of the top | every crossing within its bound at SS and FF, both modes; partitions' registers at SS within -5.3 to +18.4 ps of the top's on clk (loop partition +3.0 ps, lane group 0 +18.4 ps) and -0.3 to +16.7 ps on ring_clk; every level's insertion inside its timing view | R14 |
| Outline | 12,100 / 15,900 / 89,000 um2 | 11,825 / 15,695 / 84,214 um2 (188.8 x 62.6, 363.3 x 43.2, 410.4 x 205.2 um, 2:1) | R14 |
| Throughput | 22.4 GBd | 22.409 GBd (bench workload run) | R14 |
| West-to-east latency | 9 cycles, constant | 9 cycles, asserted on every beat by the bench | bench |
| Loop latency | 14 cycles | 14 cycles, matched cycle for cycle against the model | bench |
| SLVT share | 32% a level | 28.0% / 27.6% / 15.4% routed | R14 |
| Utilization | 68% lane group, 62% loop | 66.9% / 62.9% placed | R14 |
| Top channels | 12 um at most | 8.64, 10.78 and 8.64 um | R14 |
| Static IR drop | 3% a rail over the levels, 1.5% a level | VDD 0.282% / 0.545% / 0.990%, sum 1.817%; VSS 0.285% / 0.418% / 0.999%, sum 1.701% | R14 |
| Power in the sustained workload | no limit set | 33.36 mW a lane group, 28.75 mW loop, 184.4 mW the whole top (TT) | R14 |
| Cells | 130,000 / 60,000 / 40,000 (sign-off ceiling) | 58,455 / 52,597 / 7,736 (293,722 over all levels) synthesized | R14 |
| ECO size | 250 cells added, moved or resized | 121 added, 0 moved, 0 resized (loop partition); none at the lane group and the top | R14 |
| Carrier offset range | specification 6.9 | 75 MHz at 16QAM (24 dB), 60 MHz at 64QAM (30 dB) | model-check |

## ECO revision

| Figure | Limit | Loop partition | Lane group | Top | Run |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | R14 |
| Setup at SS, hold | 0 ps | +1.86 ps, +11.94 ps | +6.30 ps, +5.52 ps | +45.38 ps, +7.66 ps | R14 |
| Cells added, moved, resized | 250 | 121, 0, 0 | 0, 0, 0 | 0, 0, 0 | R14 |
| Frozen items kept | all | 7 of 7 | every item | 29 of 29 | R14 |

The revision's loop partition is the base one with the scripted ECO stage, its lane group the
base one, and its top the base top's layout read with the revised loop partition (its GDS
takes in the new partition). Its routed netlist is proved equal to the patched RTL
(`make eco-equiv`), and its scan chains shift (`make eco-scan-shift`).

## Status

One `make signoff` from a clean checkout of commit 7651e1d (run R14,
runs/r14_pins_and_budgets.rst) rebuilt every level of both revisions and gave SIGNOFF PASS in
all six whole runs: the base revision's lane group, loop partition and top, and the ECO
revision's loop partition, lane group and top. It ran with `SIGNOFF_RECORD=--record`, so each
run wrote its figures to runs/signoff.csv instead of comparing them: R14 moved the top's
standard-cell area by 2.3%, past the record's 2%. In the same target the project's own checks
pass with no row listed: flat timing, the skew check, the IR sum and SRAM power, the floorplan
and routed-level checks, equivalence, scan shift and the four-state simulation, and the
hand-off of both revisions is gathered. The summaries are in runs/reports/.

Every level of both revisions is signed off. The open list (signoff/pending) holds two rows
of the project's own algorithm checks, the 0.5 and 1.0 GHz carrier offsets, which stay
failing as a known limit of the group phase: they lie outside the offset range that the block
tracks (doc/specification.rst, section 6.9). R14 closed the three other rows that R13 left: the
loop partition's ring_clk insertion past its view at FF (both modes), by its clock pins over
its root buffers and the top's leaves by the partition pins, and the flow router's marker at
the loop partition's `scan_in[1]` on the top, by a micron of clearance around scan pins.

Weaknesses that R14 found and left: lane group 0's registers stand 18.4 ps after the top's
on clk at SS, within the 25 ps balance limit but nearer to it than in R12 (4.9 ps at most);
the loop partition's own IR drop rose to 0.55% (VDD), inside its 1.5% share; and the top's
clk insertion delay at SS rose by 25 to 33 ps, while its ring_clk insertion fell by 23 to 35 ps
(doc/integration.rst, section 4.2).

The run records are runs/r09_closure.rst, runs/r10_balance.rst, runs/r11_control_region.rst
(a failed attempt, taken back), runs/r12_control_region.rst, runs/r13_clean_signoff.rst and
runs/r14_pins_and_budgets.rst, and the review findings with their state are in
doc/design_review.rst (R3-1 to R3-9 pass).

**RTL freeze** is declared at commit f29afc2. **Netlist freeze** of the base revision is
declared at commit 7651e1d (R14) for the loop partition and the top, which R14 rebuilt; the
lane group's netlist is unchanged since commit adcff82 (R09). The ECO revision starts
from these. **Release 1.1** is declared at commit 7651e1d, whose clean `make signoff` (R14)
gave what this README states; the commits after it change only the documents, the report
excerpts, the pictures and runs/signoff.csv as that run wrote it. Release 1.0 (commit
958be03, R13) is superseded.

## Using the repository

The test command, which CI runs, is

    make -j2 test

It checks that the committed bench cases are what the model generates, runs the algorithm checks,
the four-state reset simulation and the sign-off command's lock, design, bench, coverage and
mutant checks for every level, places and routes every level at full size, holds the placement
to the floorplan and scan targets and the routed slack, rule and SLVT figures to the open list,
proves each level's routed netlist equal to the RTL, shifts a pattern through every scan chain,
runs the sign-off command's early checks on each placed level, and runs the ECO revision's
layout stage on the routed loop partition with its equivalence proof and scan shift. Each of
the project's own checks is first run on a bad input in tests/cases/ and must fail there.

`make signoff` rebuilds every level from a clean checkout to GDS and its views, and runs the
sign-off command's whole runs side by side wherever one does not read another: the lane group
and loop partition of both revisions together, then each revision's top once its partitions
have passed. It then runs the flat timing across the hierarchy, the skew check, the IR drop
summed over the levels and the SRAM power check, the route and floorplan checks, scan shift,
the four-state simulation and the equivalence proofs, and gathers the hand-off. From a clean
checkout it took 2 h 50 min on 15 cores (R14), with up to 45.7 GB of memory and 0.8 GB of
swap while the four partition runs went together; `make signoff SIGNOFF_PARALLEL=2` runs two at
a time. `make handoff` gathers, for each
revision and level, the routed database, GDS, LEF, Liberty at SS, TT and FF, routed netlist,
SPEF for each corner and both modes' constraints in build/handoff/REVISION/LEVEL/, with the
top's own abstracts for the chip top (doc/integration.rst, section 9).
`make place` builds through detailed placement, `make route` to GDS and the partitions' views,
and `make bench` runs the bench alone in Verilator. `make eco-bench` runs the bench of the
rounding change on a patched copy of the sources, and `make eco-layout` writes the ECO
revision's loop partition into build/eco/flow/cpr_loop/ (`make eco-equiv` proves it).

The project's own checks cover what the sign-off command does not measure: the floorplan and
scan plan (scripts/check_floorplan.py), the routed slack, rule markers and SLVT share
(scripts/check_route.py), flat timing (scripts/flat_timing.tcl, scripts/check_flat_timing.py),
IR drop over the levels and SRAM power (scripts/check_power.py), the scan shift and four-state
simulations and the equivalence proofs (tools/). A miss of any of them fails unless
signoff/pending lists it under the check's key.

Tools needed: the sign-off command `signoff`, Verilator 5 (bench between sign-off runs),
OpenROAD's `openroad` (layout pictures), KLayout (GDS stream), Python 3.11 with NumPy, and the
ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`. Synthesis, placement and routing,
simulation and the equivalence proofs run on the tools that [tools/README.rst](tools/README.rst)
names, with their versions and the step each one runs.

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, integration notes for the chip team |
| model/ | cycle-exact reference model, channel, case generator, algorithm checks |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level bench, four-state bench, SRAM simulation models |
| tests/cases/ | generated bench cases, and hand-written bad inputs of the floorplan, route, flat timing, skew, clip window and power checks |
| eco/ | the rounding change: RTL, model, bench and case patches, applied to a copy by `make eco-src`, and the scripted layout stage |
| constraints/ | SDC by level and mode |
| flow/ | layout stages and settings |
| tools/ | tool command lines, synthesis script, versions |
| signoff/, designs/ | sign-off configurations, locked limits, open items |
| runs/ | run register, run records, sign-off figures (signoff.csv) and report excerpts |
