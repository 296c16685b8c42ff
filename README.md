# CPR port tracker

The pilot-aided phase and polarization tracker of one 200G coherent PON OLT receive port.
It takes 16 dual-polarization symbols a cycle from the equalizer on its west side, removes the
polarization mixing and the carrier phase of the burst in flight, and hands 8-bit soft symbols
with an ONU tag to the demapper on its east side. Every ONU's taps, phase and frequency are kept
in SRAM between bursts. The block is built on ASAP7 with the core clock at 1.4 GHz, as three
hardened levels: the top (`cpr_top`), a lane group placed four times (`cpr_lane_group`) and
the loop partition with four SRAMs (`cpr_loop`).

![Routed top: four lane groups around the loop band, control at the west end of the band](doc/images/cpr_top_routed.png)

The picture is the routed top of run R08 (`make picture`, which also draws the lane group and
the loop partition in doc/images/).

## Targets and results

The table compares the specification's targets with the latest measured figures. Each figure
names the run that produced it (runs/runs.rst). R08 is the layout with the SRAMs at the
loop band's ends (commit 0794952 and later); its sign-off figures come from the sign-off
command's whole runs, and its flow figures from the routed flow. R07 figures are from the
previous layout and are kept where R08 has none yet.

| Target | Limit | Measured (lane group / loop / top) | Run |
|---|---|---|---|
| Core clock at SS with OCV, setup | 0.714 ns | +6.30 ps / +0.48 ps / +15.63 ps with the partitions' R08 views (sign-off) | R08 |
| Hold at FF | 0 ps | +5.52 ps / +9.27 ps / +8.91 ps (sign-off, worst over the corners) | R08 |
| Flat timing across the hierarchy | 0 ps | func SS setup -25.26 ps inside the old loop band, FF hold +8.46 ps; still to be run on R08 | R07 |
| Skew at the crossings | within the trees' bound | every crossing within its bound at SS and FF, both modes (make skew-check) | R07 layouts |
| Outline | 12,100 / 15,900 / 89,000 um2 | 11,825 / 15,639 / 84,214 um2 (188.8 x 62.6, 362.0 x 43.2, 410.4 x 205.2 um, 2:1) | R08 |
| Throughput | 22.4 GBd | 22.409 GBd (bench workload run) | R08 |
| West-to-east latency | 9 cycles, constant | 9 cycles, asserted on every beat by the bench | bench |
| Loop latency | 14 cycles | 14 cycles, matched cycle for cycle against the model | bench |
| SLVT share | 32% a level | 28.0% / 29.6% / 13.5% routed | R08 |
| Utilization | 68% lane group, 62% loop | 66.9% / 62.4% placed | R08 |
| Top channels | 12 um at most | 8.64, 10.78 and 8.64 um | R08 |
| Static IR drop | 3% a rail over the levels, 1.5% a level | loop partition VDD 0.39%, VSS 0.35% (R08); sum over the levels VDD 1.99%, VSS 1.89% (R07) | R08, R07 |
| SRAM power (DR-9) | 2 mW an SRAM | 0.139 to 0.145 mW, estimates from the typical-only SRAM view | R07 |
| Power in the sustained workload | no limit set | 33.4 mW a lane group, 28.4 mW loop (R08); 156.6 mW the whole top (R07) (TT) | R08, R07 |
| Cells | 130,000 / 60,000 / 40,000 (sign-off ceiling) | 58,455 / 52,367 / 7,736 synthesized | R08 |
| Carrier offset range | specification 6.9 | 75 MHz at 16QAM (24 dB), 60 MHz at 64QAM (30 dB) | model-check |

## Status

The design is **not signed off**. The R08 layout closes the loop partition's setup miss at
its cause: with the SRAMs at the band's ends, the loop partition's whole run passes setup
(+0.48 ps at SS) and every other check except record, whose figures moved with the new
layout, and coverage, which the bench's build could not compile during that run (fixed
since, commit f8e5444). The lane group's whole run passes every check but coverage, which hit the
same error. The top's run
passes slack at every corner but fails the static drop at the loop partition (2.49% on VDD
against its 1.5% share, R3-6), and it ran beside the lane group's run, so its power counts
only the lane groups' Liberty figures. The figures still have to be recorded by whole
runs with `make signoff SIGNOFF_RECORD=--record`, after which the flat timing, skew and IR
sum over the levels follow on the same layouts. Every known miss is listed with its figure
in `signoff/pending`, and the open review findings (R3-1, SRAM input slew beyond the SRAM
view's tables, and R3-2, the top's control registers outside their region) in
doc/design_review.rst. The run record is runs/r08_loop_band.rst.

The rounding change (the ECO revision) exists as RTL, model and bench patches in eco/:
`make eco-bench` passes every bench run on the patched copy, including the dead-band case
in which the toward-zero ONU comes to rest. Its layout stage and sign-off are still to be
made, so only the base revision has databases.

**RTL freeze** is declared at commit f29afc2. The netlist freeze of the base revision follows
once every level passes.

## Using the repository

The test command, which CI runs, is

    make -j2 test

It checks that the committed bench cases are what the model generates, runs the algorithm checks,
the four-state reset simulation and the sign-off command's lock, design, bench, coverage and
mutant checks for every level, places and routes every level at full size, holds the placement
to the floorplan and scan targets and the routed slack, rule and SLVT figures to the open list,
proves each level's routed netlist equal to the RTL, shifts a pattern through every scan chain,
and runs the sign-off command's early checks on each placed level. Each of the project's own
checks is first run on a bad input in tests/cases/ and must fail there.

`make signoff` rebuilds every level from a clean checkout to GDS and its views, runs the
sign-off command on the lane group, the loop partition and the top in turn (each takes 30 to
60 minutes and most of the machine), then the flat timing across the hierarchy, the IR drop
summed over the levels and the SRAM power check. `make handoff` gathers each level's GDS, LEF,
Liberty at SS, TT and FF, routed netlist, parasitics and constraints in build/handoff/.
`make place` builds through detailed placement, `make route` to GDS and the partitions' views,
and `make bench` runs the bench alone in Verilator. `make eco-bench` runs the bench of the
rounding change on a patched copy of the sources.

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
| eco/ | the rounding change: RTL, model, bench and case patches, applied to a copy by `make eco-src` |
| constraints/ | SDC by level and mode |
| flow/ | layout stages and settings |
| tools/ | tool command lines, synthesis script, versions |
| signoff/, designs/ | sign-off configurations, locked limits, open items |
| runs/ | run register, run records, sign-off figures (signoff.csv) and report excerpts |
