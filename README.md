# CPR port tracker

The pilot-aided phase and polarization tracker of one 200G coherent PON OLT receive port.
It takes 16 dual-polarization symbols a cycle from the equalizer on its west side, removes the
polarization mixing and the carrier phase of the burst in flight, and hands 8-bit soft symbols
with an ONU tag to the demapper on its east side. Every ONU's taps, phase and frequency are kept
in SRAM between bursts. The block is built on ASAP7 with the core clock at 1.4 GHz, as three
hardened levels: the top (`cpr_top`), a lane group placed four times (`cpr_lane_group`) and
the loop partition with four SRAMs (`cpr_loop`).

![Routed top: four lane groups around the loop band, control at the west end of the band and under the grant pins at the north-west corner](doc/images/cpr_top_routed.png)

The picture is the routed top of run R19 (`make picture`, which also draws the lane group and
the loop partition in doc/images/).

## Revisions

| Revision | What it is | Loop filter rounding |
|---|---|---|
| base | the frozen design, built by `make` from rtl/ | round to nearest, ties away from zero |
| ECO | the base with eco/rtl.patch, on the base layout by the scripted stage eco/rounding.tcl | selected by LOOP_CTRL bit 2 (`round_zero`, reset 0 = base rounding); 1 rounds toward zero |

Only the loop partition differs: the ECO adds 119 cells beside the loop control register and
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
revision, all from the clean `make signoff` of run R19 (commit 14fc5c5), which rebuilt every
level with the mended descriptor store. Sign-off figures come from the sign-off command's
whole runs, flow figures from the routed flow, and flat figures from `make flat-timing
skew-check` on the whole runs' layouts (runs/runs.rst, runs/r19_descriptor_rebuild.rst). The
ECO revision's figures follow the table.

| Target | Limit | Measured (lane group / loop / top) | Run |
|---|---|---|---|
| Core clock at SS with OCV, setup | 0.714 ns | +6.18 ps / +4.88 ps / +33.72 ps (sign-off) | R19 |
| Hold, worst over the corners | 0 ps | +5.37 ps / +8.73 ps / +8.95 ps (sign-off) | R19 |
| Flat timing across the hierarchy | 0 ps | func SS setup +7.35 ps, FF hold +8.95 ps; shift SS +6226 ps, FF hold +8.95 ps | R19 |
| Skew at the crossings | within each crossing's bound; partitions within 25 ps of the top | every crossing within its bound at SS and FF, both modes; partitions' registers at SS within -8.3 to +3.8 ps of the top's on clk (loop partition +3.8 ps, lane groups -8.3 to +3.1 ps) and +0.9 to +12.8 ps on ring_clk | R19 |
| Outline | 12,100 / 15,900 / 89,000 um2 | 11,825 / 15,732 / 84,214 um2 (188.8 x 62.6, 364.2 x 43.2, 410.4 x 205.2 um, 2:1) | R19 |
| Throughput | 22.4 GBd | 22.409 GBd (bench workload run) | R19 |
| West-to-east latency | 9 cycles, constant | 9 cycles, asserted on every beat by the bench | bench |
| Loop latency | 14 cycles | 14 cycles, matched cycle for cycle against the model | bench |
| SLVT share | 32% a level | 24.3% / 27.5% / 15.7% routed | R19 |
| Utilization | 68% lane group, 62% loop | 68.1% / 63.7% placed, spares counted | R19 |
| Spare cells | 1 to 2% of the cell area | 41 / 36 / 13 clusters, 1.66% / 1.54% / 1.43% | R19 |
| Top channels | 12 um at most | 8.64, 10.78 and 8.64 um | R19 |
| Static IR drop | 3% a rail over the levels, 1.5% a level | VDD 0.262% / 0.350% / 0.998%, sum 1.610%; VSS 0.304% / 0.414% / 1.007%, sum 1.724% | R19 |
| Power in the sustained workload | no limit set | 33.62 mW a lane group, 28.50 mW loop, 184.7 mW the whole top (TT) | R19 |
| Cells | 130,000 / 60,000 / 40,000 (sign-off ceiling) | 58,455 / 52,599 / 7,736 (294,155 over all levels) synthesized, spares not counted | R19 |
| ECO size | 250 cells added, moved or resized | 119 added, 0 moved, 0 resized (loop partition); none at the lane group and the top | R19 |
| Carrier offset range | 75 MHz at 16QAM (24 dB), 60 MHz at 64QAM (30 dB) from a first burst (specification 6.9) | missed: a first burst meets 1.2 MHz at 16QAM and 0.25 MHz at 64QAM, and with F preset over the ring within 0.25 and 0.1 MHz, 27.5 and 20 MHz, each met by all 480 bursts of the check; with F preset, 476 of 480 bursts meet at 45 MHz (16QAM) and 470 of 480 at 35 MHz (64QAM), the misses having offset and carrier start phase of opposite signs (sp 2, si 5, mu_p 2, mu_d 8, err_mode 0, samples at 0.62 of the slicer scale, carrier 0.5 rad from acc at the start) | model-check, R21 |

## ECO revision

| Figure | Limit | Loop partition | Lane group | Top | Run |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | R19 |
| Setup at SS, hold | 0 ps | +4.87 ps, +8.79 ps | +6.18 ps, +5.37 ps | +33.72 ps, +8.95 ps | R19 |
| Cells added, moved, resized | 250 | 119, 0, 0 | 0, 0, 0 | 0, 0, 0 | R19 |
| Frozen items kept | all | 7 of 7 | 29 of 29 | 29 of 29 | R19 |

The revision's loop partition is the base one with the scripted ECO stage, its lane group the
base one, and its top the base top's layout read with the revised loop partition (its GDS
takes in the new partition). Its routed netlist is proved equal to the patched RTL
(`make eco-equiv`), and its scan chains shift (`make eco-scan-shift`). The rounding change
adds its own cells and leaves the spare cells in place.

## Status

One `make signoff SIGNOFF_RECORD=--record SIGNOFF_PARALLEL=2` from a clean checkout of
commit 14fc5c5 (run R19, runs/r19_descriptor_rebuild.rst) rebuilt every level of both
revisions with the mended descriptor store and gave SIGNOFF PASS in all six whole runs: the
base revision's lane group, loop partition and top, and the ECO revision's loop partition,
lane group and top. It ran with `--record`, so each run wrote its figures to runs/signoff.csv
instead of comparing them. The slacks, power, wire length and cell area of every run moved,
by up to 5.1 ps of setup (the top, +38.80 to +33.72 ps) and 7.2 ps of hold (the top, +1.71 to
+8.95 ps). The loop partition came out one width step wider (363.3 to 364.2 um, 15,732 um2),
since its cell area at 62% utilization sets the width. In the same target the project's own
checks pass with no row listed: flat timing, the skew check, the IR sum and SRAM power, the
floorplan check with its spare checks and the routed-level checks, equivalence, scan shift and
the four-state simulation, and the hand-off of both revisions is gathered. The summaries are
in runs/reports/. Every level of the base and ECO revisions is signed off.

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

- The top's clk insertion at SS is 280.4 to 334.2 ps in its view in R19, whose middle lies
  about 7 ps above the 300 ps or so that the floorplan allows (doc/specification.rst, section
  9.1), and its own registers see 320.4 to 355.5 ps in the flat timing. The tree builder
  balances the top to the partitions' views. Three changes of the top's tree did not hold on
  both R14's and R15's layouts, and a trunk built by the flow is left for a later release
  (runs/r16_clock_insertion.rst, finding R4-2 open).
- The loop partition's SLVT share moves by several points between layouts of nearly the same
  netlist: 27.6% in R14, 31.0% in R15 and 27.5% in R19, against a 32% limit. The setup repair
  after the clock tree sets it (runs/r18_slvt_share.rst, finding R5-2), and power recovery
  was not tried.
- The port budgets count from the register nearest the mean clock arrival, and the slack of a
  port path depends on whether that register shares the launch register's clock branch. On
  the same wires the loop partition's tap output paths read +11.6 ps with the base's
  reference and -4.9 ps with the ECO revision's, 16.4 ps of reconvergence credit apart. The
  routed repair's extra rounds closed them in R19 (runs/r19_descriptor_rebuild.rst), but a
  later layout can choose another reference.
- The lane group's 15 ps port margin in its repairs ahead of detailed routing was derived
  from one group of paths (``grad_g``).
- That the rounding change would fit in about twelve clusters is still an estimate by count.
- The loop partition's clock buffers stand where the tree builder put them, some mid-way
  between supply straps; its drop is 0.350% (VDD) against a 1.5% share.

The run records are runs/r09_closure.rst to runs/r21_offset_ranges.rst, and the review
findings with their state are in doc/design_review.rst (R4-1 to R4-6 added by the review of
release 1.1, R5-1 and R5-2 by the review of release 1.2; R4-2 open).

**RTL freeze** is declared at commit f29afc2, and the descriptor store's mend (commit 39b6e86)
is the one RTL change since. **Netlist freeze** of the base revision is declared at commit
14fc5c5 (R19) for every level. The ECO revision starts from these. **Release 1.3** is declared
at commit 14fc5c5, whose clean `make signoff` (R19) gave what this README states. The commits
after it change the algorithm checks and their target (runs/r20_offset_acquisition.rst and
runs/r21_offset_ranges.rst), the documents, the report excerpts, the pictures and
runs/signoff.csv as that run wrote it, and nothing that the layouts or the whole runs read. Release 1.2 (commit 71410ab, R15) stored and
returned DESC bits 31:30 and is superseded, as are release 1.1 (commit 7651e1d, R14), the last
without spare cells, and release 1.0 (commit 958be03, R13).

## What sign-off checked

The sign-off command's pass is narrower on ASAP7 than its check names suggest
(doc/integration.rst, section 11). Its DRC runs the flow's deck on a sample of windows, 36 of
133 in the lane group, 37 of 185 in the loop partition and 177 of 882 at the top in R19.
`signoff run ... --seed N` draws other windows but never more. At the release two more draws
of each partition (`--only drc --seed 1` and `--seed 2`) passed with 0 violations, so 83 of
the lane group's 133 windows and 81 of the loop partition's 185 have been checked on R19.
One more draw of the top (`--seed 1`) passed as well, and 281 of its 882 windows have been
checked. The kit
has no antenna rules and no LVS deck, so LVS traces metal and vias to the cells' pins and
extracts no device. One set of RC rules serves the slow and the fast corner, the workload
power leaves glitches out, and the SRAMs have typical views only, so every SRAM timing and
power figure is an estimate. The RTL comparison leaves 3,115 of 18,900 compare points of the lane
group and 2,204 of 19,491 of the loop partition to random cycles, which the project's own equivalence proof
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
`SIGNOFF_PARALLEL=2` it took 2 h 7 min on 15 cores in R19, with a landing check beside it for
25 minutes and up to 25 GB of memory in use on the machine; the default runs four whole runs at a time, which took 2 h 50 min in R14 with up to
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
| tests/cases/ | generated bench cases, and hand-written bad inputs of the floorplan, route, flat timing, skew, clip window, power and algorithm check targets |
| eco/ | the rounding change: RTL, model, bench and case patches, applied to a copy by `make eco-src`, and its layout stage; the frequency hold change's files, which run at commit bea9990 |
| constraints/ | SDC by level and mode |
| flow/ | layout stages and settings |
| tools/ | tool command lines, synthesis script, versions |
| signoff/, designs/ | sign-off configurations, locked limits, open items |
| runs/ | run register, run records, sign-off figures (signoff.csv) and report excerpts |
