# CPR port tracker

The pilot-aided phase and polarization tracker of one 200G coherent PON OLT receive port.
It takes 16 dual-polarization symbols a cycle from the equalizer on its west side, removes the
polarization mixing and the carrier phase of the burst in flight, and hands 8-bit soft symbols
with an ONU tag to the demapper on its east side. Every ONU's taps, phase and frequency are kept
in SRAM between bursts. The block is built on ASAP7 with the core clock at 1.4 GHz, as three
hardened levels: the top (`cpr_top`), a lane group placed four times (`cpr_lane_group`) and
the loop partition with four SRAMs (`cpr_loop`).

![Routed top: four lane groups around the loop band, control at the west end of the band](doc/images/cpr_top_routed.png)

The picture is the routed top of run R06 (`make picture`).

## Targets and results

The table compares the specification's targets with the latest measured figures. Each figure
names the run that produced it (runs/runs.rst). Figures before the clock tree use ideal clocks.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS with OCV, setup | 0.714 ns | routed, sign-off slack check: lane group +1.77 ps, loop -110.95 ps, top +27.07 ps (flow's own timer -9.0 / -114.3 / +27.2) | R06 |
| Hold at FF | 0 ps | routed: +7.8 / +4.1 / +10.3 ps | R06 |
| Throughput | 22.4 GBd | 22.409 GBd (bench workload run) | bench |
| West-to-east latency | 9 cycles, constant | 9 cycles, asserted on every beat by the bench | bench |
| Loop latency | 14 cycles | 14 cycles, matched cycle for cycle against the model | bench |
| SLVT share | 32% a level | 24.0% / 28.4% / 6.0% placed | R03 |
| Utilization | 68% lane group, 62% loop | 66.8% / 62.4% | R03 |
| Top channels | 12 um at most | 8.64 um and 10.78 um | R03 |
| Top outline | 2:1 | 414.7 x 207.4 um | R03 |
| Static IR drop | 3% total, 1.5% a level | not yet run | |
| Cells | 65,000 / 30,000 / 20,000 planned | 59,142 / 51,071 / 7,733 synthesized | R01 |

The figures come from commit 096a3d0 and the runs recorded after it.

## Status

The design is **not signed off**. The RTL, the reference model, the bench and the flow through
detailed placement are in place at full size, and every bench run matches the model cycle for
cycle. The sign-off command's lock, design, bench and mutant checks pass at every level
(mutants 27, 29 and 28 of 30 caught, run R05), and its coverage check gives 99.7% of lines and
99.5% of branches over the whole RTL. The scan shift simulation passes on all 42 chains and
the four-state reset simulation finds no unknown control output. Every level is routed to GDS with no overflow and no router marker
(run R06); the loop partition misses setup at SS by 114 ps on the port paths into its 16-lane
reduce. The full sign-off runs, flat timing and the ECO are still open. Every known miss is listed with its figure
in `signoff/pending`, including two algorithm checks at 0.5 and 1 GHz of frequency offset that
fail because the lanes of a group share one phase.

## Using the repository

The test command, which CI runs, is

    make -j2 test

It checks that the committed bench cases are what the model generates, runs the algorithm checks,
the four-state reset simulation and the sign-off command's lock, design, bench and mutant checks
for every level, places and routes every level at full size, holds the placement to the
floorplan and scan targets and the routed slack and rule figures to the open list, shifts a
pattern through every scan chain, and runs the sign-off command's early checks on each placed
level. A run from a clean checkout took 26 minutes on 15 cores. `make place` builds through
detailed placement, `make route` to GDS and the partitions' views, and `make bench` runs the
bench alone in Verilator.

Tools needed: the sign-off command `signoff`, Verilator 5, Yosys, OpenROAD, Python 3.11 with
NumPy, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`. Synthesis, the router,
the simulator and the equivalence check are named, with their versions and the step each one
runs, in [tools/README.rst](tools/README.rst).

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review |
| model/ | cycle-exact reference model, channel, case generator, algorithm checks |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level bench, four-state bench, SRAM simulation models |
| tests/cases/ | generated bench cases and the floorplan check's bad input |
| constraints/ | SDC by level and mode |
| flow/ | layout stages and settings |
| tools/ | tool command lines, synthesis script, versions |
| signoff/, designs/ | sign-off configurations, locked limits, open items |
| runs/ | run register and run records |
