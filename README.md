# CPR port tracker

The pilot-aided phase and polarization tracker of one 200G coherent PON OLT receive port.
It takes 16 dual-polarization symbols a cycle from the equalizer on its west side, removes the
polarization mixing and the carrier phase of the burst in flight, and hands 8-bit soft symbols
with an ONU tag to the demapper on its east side. Every ONU's taps, phase and frequency are kept
in SRAM between bursts. The block is built on ASAP7 with the core clock at 1.4 GHz, as three
hardened levels: the top (`cpr_top`), a lane group placed four times (`cpr_lane_group`) and
the loop partition with four SRAMs (`cpr_loop`).

![Routed top: four lane groups around the loop band, control at the west end of the band](doc/images/cpr_top_routed.png)

The picture is the routed top of run R07 (`make picture`).

## Targets and results

The table compares the specification's targets with the latest measured figures. Each figure
names the run that produced it (runs/runs.rst); R07 figures come from the sign-off command's
whole runs unless the row says otherwise.

| Target | Limit | Measured (lane group / loop / top) | Run |
|---|---|---|---|
| Core clock at SS with OCV, setup | 0.714 ns | +1.44 ps / -25.05 ps (85 ends) / +29.19 ps with the partitions' views, whose loop view gives -31.8 ps of minimum period | R07 |
| Flat timing across the hierarchy | 0 ps | func SS setup -25.26 ps (84 ends, all inside the loop partition), FF hold +8.46 ps; crossings +273 ps or more | R07 |
| Hold at FF | 0 ps | +6.42 ps / +10.77 ps / +8.07 ps (worst over the corners) | R07 |
| Throughput | 22.4 GBd | 22.409 GBd (bench workload run) | R07 |
| West-to-east latency | 9 cycles, constant | 9 cycles, asserted on every beat by the bench | bench |
| Loop latency | 14 cycles | 14 cycles, matched cycle for cycle against the model | bench |
| SLVT share | 32% a level | 25.3% / 30.4% / 13.9% routed | R07 |
| Utilization | 68% lane group, 62% loop | 67.0% / 62.8% placed | R07 |
| Top channels | 12 um at most | 10.80, 10.78 and 6.05 um | R07 |
| Static IR drop | 3% a rail over the levels, 1.5% a level | VDD 1.99% (top 1.24%, lane group 0.26%, loop 0.48%), VSS 1.89% | R07 |
| SRAM power (DR-9) | 2 mW an SRAM | 0.139 to 0.145 mW, estimates from the typical-only SRAM view | R07 |
| Power in the sustained workload | no limit set | 33.3 mW a lane group, 29.0 mW loop, 156.6 mW the whole top (TT) | R07 |
| Cells | 65,000 / 30,000 / 20,000 planned | 58,455 / 52,367 / 7,736 synthesized | R07 |

## Status

The design is **not signed off**. The lane group is: its whole sign-off run in both modes at
SS, TT and FF ends in SIGNOFF PASS (R07). The loop partition's run passes every check but
setup at SS, where 85 cycle-6 paths from the west pair sum over the SRAM row miss by up to
25 ps; the top's run inherits that miss through the loop's timing view, and its last run
also failed the levels and record checks because it ran while the partitions' runs rewrote
their reports (runs/r07_signoff.rst, section 6); a top run after them is still to be made. Both misses, and
every other known one, are listed with their figures in `signoff/pending`, including two
algorithm checks at 0.5 and 1 GHz of frequency offset that fail because the lanes of a group
share one phase. The flat timing, the scan shift simulation on every chain, the four-state
reset simulation, the equivalence proofs of the routed netlists and the IR and SRAM power
check ran on the same layouts (runs/r07_signoff.rst). The functional ECO has not started.

**RTL freeze** is declared at commit f29afc2, the loop reduce's change that the R06 and R07
reports called for. From here on an RTL change needs a reason from a report, a review or a
failing test, written in its commit message.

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
and `make bench` runs the bench alone in Verilator.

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
| doc/ | specification, interface, design review |
| model/ | cycle-exact reference model, channel, case generator, algorithm checks |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level bench, four-state bench, SRAM simulation models |
| tests/cases/ | generated bench cases, and hand-written bad inputs of the floorplan, route, flat timing and power checks |
| constraints/ | SDC by level and mode |
| flow/ | layout stages and settings |
| tools/ | tool command lines, synthesis script, versions |
| signoff/, designs/ | sign-off configurations, locked limits, open items |
| runs/ | run register, run records, sign-off figures (signoff.csv) and report excerpts |
