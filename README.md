# CPR port tracker

The pilot-aided phase and polarization tracker of one 200G coherent PON OLT receive port.
It takes 16 dual-polarization symbols a cycle from the equalizer on its west side, removes the
polarization mixing and the carrier phase of the burst in flight, and hands 8-bit soft symbols
with an ONU tag to the demapper on its east side. Every ONU's taps, phase and frequency are kept
in SRAM between bursts. The block is built on ASAP7 with the core clock at 1.4 GHz, as three
hardened levels: the top (`cpr_top`), a lane group placed four times (`cpr_lane_group`) and
the loop partition with four SRAMs (`cpr_loop`).

![Routed top: four lane groups around the loop band, control at the west end of the band and under the grant pins at the north-west corner](doc/images/cpr_top_routed.png)

The picture is the routed top of run R15 (`make picture`, which also draws the lane group and
the loop partition in doc/images/).

## Revisions

| Revision | What it is | Loop filter rounding |
|---|---|---|
| base | the frozen design, built by `make` from rtl/ | round to nearest, ties away from zero |
| ECO | the base with eco/rtl.patch, on the base layout by the scripted stage eco/rounding.tcl | selected by LOOP_CTRL bit 2 (`round_zero`, reset 0 = base rounding); 1 rounds toward zero |

Only the loop partition differs: the ECO adds 121 cells beside the loop control register and
the rounding registers and moves or resizes none. The lane group and the top keep their base
databases (doc/specification.rst, section 11; doc/integration.rst).

The frequency hold change (DESC bit 30 `f_hold`, made in metal on the spares of the release 1.2
layout) is not built here. Its patches, metal-only stage and sign-off configurations stay in
eco/hold*, tools/hold.mk, designs/ and signoff/, outside the build and CI, and run at commit
bea9990 (doc/specification.rst, section 12; runs/r17_frequency_hold.rst).

Every level carries clusters of spare cells for later metal-only changes of the loop: two scan
flops, AO22, NAND2, NOR2, AOI and OAI gates, an XOR2, inverters, two buffer drives and tie
cells in each cluster, inputs tied low and outputs open, on a grid over each core and denser
by the logic that loop changes touch (41 clusters in each lane group, 36 in the loop partition
and 13 at the top, 1.4 to 1.7% of each level's cell area; doc/specification.rst, section 8.5).

## Targets and results

The table compares the specification's targets with the measured figures of the base
revision, all from the clean `make signoff` of run R15 (commit 71410ab), which rebuilt every
level with its spare cells. Sign-off figures come from the sign-off command's whole runs, flow
figures from the routed flow, and flat figures from `make flat-timing skew-check` on the
whole runs' layouts (runs/runs.rst, runs/r15_spares.rst, runs/r16_clock_insertion.rst). The
ECO revision's figures follow the table.

| Target | Limit | Measured (lane group / loop / top) | Run |
|---|---|---|---|
| Core clock at SS with OCV, setup | 0.714 ns | +4.56 ps / +3.92 ps / +38.80 ps (sign-off) | R15 |
| Hold, worst over the corners | 0 ps | +4.30 ps / +9.60 ps / +1.71 ps (sign-off) | R15 |
| Flat timing across the hierarchy | 0 ps | func SS setup +10.03 ps, FF hold +6.73 ps; shift SS +6145 ps, FF hold +6.73 ps | R15 |
| Skew at the crossings | within each crossing's bound; partitions within 25 ps of the top | every crossing within its bound at SS and FF, both modes; partitions' registers at SS within -6.5 to +12.1 ps of the top's on clk (loop partition -6.5 ps, lane groups +6.0 to +12.1 ps) and -3.2 to +12.3 ps on ring_clk | R15 |
| Outline | 12,100 / 15,900 / 89,000 um2 | 11,825 / 15,695 / 84,214 um2 (188.8 x 62.6, 363.3 x 43.2, 410.4 x 205.2 um, 2:1), unchanged by the spares | R15 |
| Throughput | 22.4 GBd | 22.409 GBd (bench workload run) | R15 |
| West-to-east latency | 9 cycles, constant | 9 cycles, asserted on every beat by the bench | bench |
| Loop latency | 14 cycles | 14 cycles, matched cycle for cycle against the model | bench |
| SLVT share | 32% a level | 24.3% / 31.0% / 13.8% routed | R15 |
| Utilization | 68% lane group, 62% loop | 68.1% / 63.6% placed, spares counted | R15 |
| Spare cells | 1 to 2% of the cell area | 41 / 36 / 13 clusters, 1.66% / 1.55% / 1.43% | R15 |
| Top channels | 12 um at most | 8.64, 10.78 and 8.64 um | R15 |
| Static IR drop | 3% a rail over the levels, 1.5% a level | VDD 0.262% / 0.362% / 0.998%, sum 1.622%; VSS 0.304% / 0.434% / 1.006%, sum 1.744% | R15 |
| Power in the sustained workload | no limit set | 33.61 mW a lane group, 28.97 mW loop, 185.6 mW the whole top (TT) | R15 |
| Cells | 130,000 / 60,000 / 40,000 (sign-off ceiling) | 58,455 / 52,597 / 7,736 (293,722 over all levels) synthesized, spares not counted | R15 |
| ECO size | 250 cells added, moved or resized | 121 added, 0 moved, 0 resized (loop partition); none at the lane group and the top | R15 |
| Carrier offset range | 75 MHz at 16QAM (24 dB), 60 MHz at 64QAM (30 dB) from a first burst (specification 6.9) | missed: a first burst meets 1.25 MHz at 16QAM and 0.25 MHz at 64QAM, and with F preset over the ring within 0.25 and 0.1 MHz, 45 and 35 MHz (sp 2, si 5, mu_p 2, mu_d 8, err_mode 0, samples at 0.62 of the slicer scale, carrier 0.5 rad from acc at the start) | model-check |

## ECO revision

| Figure | Limit | Loop partition | Lane group | Top | Run |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | R15 |
| Setup at SS, hold | 0 ps | +4.08 ps, +9.52 ps | +4.56 ps, +4.30 ps | +38.80 ps, +1.71 ps | R15 |
| Cells added, moved, resized | 250 | 121, 0, 0 | 0, 0, 0 | 0, 0, 0 | R15 |
| Frozen items kept | all | 7 of 7 | every item | 29 of 29 | R15 |

The revision's loop partition is the base one with the scripted ECO stage, its lane group the
base one, and its top the base top's layout read with the revised loop partition (its GDS
takes in the new partition). Its routed netlist is proved equal to the patched RTL
(`make eco-equiv`), and its scan chains shift (`make eco-scan-shift`). The rounding change
adds its own cells and leaves the spare cells in place.

## Status

One `make signoff SIGNOFF_RECORD=--record SIGNOFF_PARALLEL=2` from a clean checkout of
commit 71410ab (run R15, runs/r15_spares.rst) rebuilt every level of both revisions with their
spare cells and gave SIGNOFF PASS in all six whole runs: the base revision's lane group, loop
partition and top, and the ECO revision's loop partition, lane group and top. It ran with `--record`, so each run wrote its figures to
runs/signoff.csv instead of comparing them. Every renewed figure lies within 2% of the one it
replaced (slacks within 2% of the period); the largest changes are the partitions' cell area,
+1.9% with the spares. In the same target the project's own checks pass with no row listed:
flat timing, the skew check, the IR sum and SRAM power, the floorplan check with its spare
checks and the routed-level checks, equivalence, scan shift and the four-state simulation, and
the hand-off of both revisions is gathered. The summaries are in runs/reports/.

The frequency hold revision (R17) was built on the working build of R15, whose base and ECO
databases it starts from, and its whole runs there gave SIGNOFF PASS at the loop partition (29 passed) and the top (30
passed). Its own checks pass on that
build: the equivalence proof, scan shift, the floorplan check with its used spares, and flat
timing and skew across its hierarchy. It has not yet been rebuilt by a clean `make signoff`
with the other two revisions, so release 1.3 is not declared. Release 1.2 stays the signed-off
release of the base and ECO revisions.

The open list (signoff/pending) holds eleven rows of the project's own algorithm checks. A
first burst acquires only a small carrier offset and the block has no frequency acquisition
aid, so first bursts miss the target edges of 75 and 60 MHz and the DR-5 offsets of 0.5 and
1.0 GHz. With the frequency word preset over the ring, 3 of 96 bursts at the 16QAM edge and 11
of 96 at the 64QAM edge still miss, and the farthest lane there lies 2.25 lane steps from the
settled phase against 2.2. First bursts whose carrier starts 2.2 rad or more from acc = 0 can
miss even without offset (10 of 96 at 16QAM and 20 of 96 at 64QAM with random start phases).
The specification's section 6.9 gives the ranges that the block meets and the preset
procedure.

Weaknesses found and left:

- The top's clk insertion at SS is 307.1 to 351.6 ps in its view, about 30 ps above the
  300 ps or so that the floorplan allows (doc/specification.rst, section 9.1). The tree
  builder balances the top to the partitions' views through a trunk of four buffer levels.
  Three changes of the top's tree did not hold on both R14's and R15's layouts, and a trunk
  built by the flow is left for a later release (runs/r16_clock_insertion.rst, finding R4-2
  open).
- The loop partition's SLVT share is 31.0%, near the 32% limit (27.6% in R14). The setup
  repair after the clock tree left about 2,300 more SLVT cells on met tap rotation paths in
  R15, on inputs that the spare flops and the changed port references moved; the spare
  clusters did not push critical logic into SLVT. A metal-only change leaves the share as it
  is, and power recovery in a rebuild was not tried (runs/r18_slvt_share.rst, finding R5-2).
- The lane group's 15 ps port margin in its repairs ahead of detailed routing was derived
  from one group of paths (``grad_g``).
- That the rounding change would fit in about twelve clusters is still an estimate by count.
- The loop partition's clock buffers stand where the tree builder put them, some mid-way
  between supply straps; its drop is 0.36% (VDD) against a 1.5% share.

The run records are runs/r09_closure.rst to runs/r14_pins_and_budgets.rst,
runs/r15_spares.rst and runs/r16_clock_insertion.rst, and the review findings with their state
are in doc/design_review.rst (R4-1 to R4-6 added by the review of release 1.1, R5-1 and R5-2
by the review of release 1.2; R4-2 open, R5-1 open as an erratum of the base and ECO
revisions). runs/r17_frequency_hold.rst and runs/r18_slvt_share.rst record the hold revision
and the SLVT share.

**RTL freeze** is declared at commit f29afc2. **Netlist freeze** of the base revision is
declared at commit 71410ab (R15) for every level, which R15 rebuilt with spare cells. The ECO
revision starts from these. **Release 1.2** is declared at commit 71410ab, whose clean
`make signoff` (R15) gave what this README states; the commits after it change only the
documents, the report excerpts, the pictures and runs/signoff.csv as that run wrote it.
Release 1.1 (commit 7651e1d, R14) is the last release without spare cells. Release 1.0
(commit 958be03, R13) is superseded.

## What sign-off checked

The sign-off command's pass is narrower on ASAP7 than its check names suggest
(doc/integration.rst, section 11). Its DRC runs the flow's deck on a sample of windows, 36 of
133 in the lane group, 37 of 185 in the loop partition and 177 of 882 at the top in R15.
`signoff run ... --seed N` draws other windows but never more; at the release two more draws of each partition (`--only drc --seed 1` and `--seed 2`) passed with 0 violations, so 83 of the lane group's 133 windows and 80 of the loop partition's 185 have been checked on R15. One more draw of the top passed as well, and 278 of its 882 windows
have been checked. The kit
has no antenna rules and no LVS deck, so LVS traces metal and vias to the cells' pins and
extracts no device. One set of RC rules serves the slow and the fast corner, the workload
power leaves glitches out, and the SRAMs have typical views only, so every SRAM timing and
power figure is an estimate. The RTL comparison leaves 3,115 of 18,900 compare points of the lane
group and 2,207 of 19,494 of the loop partition to random cycles, which the project's own equivalence proof
(tools/) covers. The nine surviving mutants (lane group 0, 11, 28, 93 and 97, loop 28 and 98,
top 8 and 105) cannot change a port of the top under the interface's rules; their arguments
are in doc/integration.rst, section 11.4.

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
and loop partition of the base and ECO revisions, then
each revision's top once its partitions have passed. It then runs the flat timing across the hierarchy, the skew check, the IR
drop summed over the levels and the SRAM power check, the route and floorplan checks, scan
shift, the four-state simulation and the equivalence proofs, and gathers the hand-off. From a clean checkout with
`SIGNOFF_PARALLEL=2` it took 3 h 0 min on 15 cores for the two revisions of R15, with up to
28.1 GB of memory; the default runs four whole runs at a time, which took 2 h 50 min in R14 with up to
45.7 GB of memory and 0.8 GB of swap. `make handoff` gathers, for each
revision and level, the routed database, GDS, LEF, Liberty at SS, TT and FF, routed netlist,
SPEF for each corner and both modes' constraints in build/handoff/REVISION/LEVEL/, with the
top's own abstracts for the chip top (doc/integration.rst, section 10).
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
| eco/ | the rounding change: RTL, model, bench and case patches, applied to a copy by `make eco-src`, and its layout stage; the frequency hold change's files, which run at commit bea9990 |
| constraints/ | SDC by level and mode |
| flow/ | layout stages and settings |
| tools/ | tool command lines, synthesis script, versions |
| signoff/, designs/ | sign-off configurations, locked limits, open items |
| runs/ | run register, run records, sign-off figures (signoff.csv) and report excerpts |
