==============================================================
R19 Descriptor store mended, every level laid out again
==============================================================

1. Purpose
==========

The descriptor store of the base and rounding revisions wrote DESC bits 31:30 to the SRAM and
returned them on a read, where the interface reserves them (finding R5-1). The register block
now writes 0 there and reads 0 there, and the other registers were read against the register
map for the same fault (none found). The RTL change alters the loop partition's netlist, so
every level of both revisions was rebuilt and signed off by one ``make signoff`` from a clean
checkout. The frequency hold change's metal-only stage names spares and nets of the release
1.2 layout, so it left the build and stays in the tree for commit bea9990.

The case dr8_registers writes DESC of ONU 0x81 as 0xE8252387 and expects 0x28252387 on the two
reads that follow. On the store of commit bea9990 both reads returned 0xE8252387 on the base
and the rounding revision, and the bench failed with two errors, while the ONU's burst matched
the model in every cycle. On the mended store the case passes on both revisions.

2. First attempt (commit 39b6e86)
=================================

The rebuilt loop partition came out with 52,599 cells, two more than R15. It met timing at
global routing (+0.03 ps at SS). The routed repair stage read -4.77 ps, repaired 123 ends
with 38 threshold swaps, 6 resizes, 4 hold buffers and 103 hold buffers taken to the low
threshold flavour, and estimated +5.03 ps. Routing the 369 nets of the changed cells again
left -5.63 ps at three tap output ports, all launched from the late clock leaf
clkbuf_leaf_208:

::

   g_rotate[1].u_tap_rotate.tap_h_q[33]  CLK 225.12  QN 289.31  (SDFHx1, L)
   rebuffer13080                         BUFx2 SL   327.27
   _060943_                              INVx2 SL   360.37
   output11437                           BUFx2 SL   396.65
   tap1_h[33]                                       397.22    required 391.59, slack -5.63

The final extraction of the same base layout read +5.08 ps for the whole level, but the
rounding revision, whose stage adds its cells to that layout, read -4.90 ps on the same path
with the same wires. The port budgets count from the register whose arrival lies nearest the
mean, and the two layouts chose different ones:

==================  ======================================  ===========  ==============  ========
Layout              Reference register of the budgets       Arrival      Reconvergence   Slack
                                                            (ps)         credit (ps)     (ps)
==================  ======================================  ===========  ==============  ========
base, final         u_group_phase.taps_10_q[215]            905.19       22.88           +11.61
rounding, final     g_rotate[0].u_tap_rotate.tap_h_q[27]    905.06       6.51            -4.90
==================  ======================================  ===========  ==============  ========

The base's reference hangs from the same clock branch as the launch flop (clkbuf_4_14__f_clk),
so 22.9 ps of the branch's derate comes back as reconvergence credit, and the rounding
revision's hangs from another branch. The repair stage's own reference gave the low credit,
so the paths that it left short were the ones that the rounding revision fails. The run was
stopped before its whole runs.

3. Fix (commit 14fc5c5)
=======================

The routed repair (flow/eco.tcl) runs again where its first round leaves paths short of the
5 ps margin after its new wires are routed and extracted, up to three rounds in all, each
changing only the cells of what is still short. On the same loop partition the second round
resized 18 cells and left +5.02 ps with 0 rule markers. The lane group took three rounds
(+3.72, +2.94 and +4.71 ps), the top none.

4. Clean run (commit 14fc5c5)
=============================

``make signoff SIGNOFF_RECORD=--record SIGNOFF_PARALLEL=2`` from a clean clone of commit
14fc5c5 took 2 h 7 min, with a landing check (``.ci/run``) beside it for 25 minutes. All six
whole runs gave SIGNOFF PASS, and the project's own checks in the same target passed with no
row listed. The excerpts are in runs/reports/, and runs/signoff.csv holds the figures that the
runs wrote.

==================  ============  ==========  =========  ==============================
Whole run           Verdict       Setup (ps)  Hold (ps)  Frozen items, cells changed
==================  ============  ==========  =========  ==============================
cpr_lane_group      SIGNOFF PASS  +6.18       +5.37
cpr_loop            SIGNOFF PASS  +4.88       +8.73
cpr_top             SIGNOFF PASS  +33.72      +8.95
cpr_lane_group_eco  SIGNOFF PASS  +6.18       +5.37      29 of 29, 0 cells
cpr_loop_eco        SIGNOFF PASS  +4.87       +8.79      7 of 7, 119 cells added
cpr_top_eco         SIGNOFF PASS  +33.72      +8.95      29 of 29, 0 cells
==================  ============  ==========  =========  ==============================

The figures against R15 are given below. Every level's slacks, power, wire length and cell
area moved. The loop partition came out one width step wider, because its cell area at 62%
utilization sets the width, and the top's channels and outline stayed as they were.

================================  ====================  ====================
Figure                            R15                   R19
================================  ====================  ====================
lane group setup / hold (ps)      +4.56 / +4.30         +6.18 / +5.37
loop partition setup / hold (ps)  +3.92 / +9.60         +4.88 / +8.73
top setup / hold (ps)             +38.80 / +1.71        +33.72 / +8.95
rounding revision's loop (ps)     +4.08 / +9.52         +4.87 / +8.79
rounding stage cells added        121                   119
loop partition cells              52,597                52,599
loop partition outline (um)       363.312 x 43.200      364.176 x 43.200
loop partition SLVT share         31.0%                 27.5%
top SLVT share                    13.8%                 15.7%
flat timing, func SS / FF hold    +10.03 / +6.73        +7.35 / +8.95
IR drop sum, VDD / VSS            1.622% / 1.744%       1.610% / 1.724%
power, lane group / loop / top    33.61 / 28.97 /       33.62 / 28.50 /
(mW, TT)                          185.6                 184.7
================================  ====================  ====================

The proofs of the base levels' routed netlists against the RTL, scan shift through every chain
of the base levels, the four-state simulation, the
floorplan check with its spare checks (41, 36 and 13 clusters, 1.66, 1.54 and 1.43% of the
cell area) and the route checks passed in the same target. The surviving mutants are those of
R15 (lane group 0, 11, 28, 93 and 97, loop 28 and 98, top 8 and 105). On the same build,
``make eco-equiv eco-scan-shift`` then proved the rounding revision's routed loop partition equal
to the patched RTL and shifted a pattern through its six chains.

5. Not checked
==============

The DRC of each whole run sampled 36 of 133 windows in the lane group, 37 of 185 in the loop
partition and 177 of 882 at the top; the extra draws are given in the README. The frequency
hold change was not rebuilt, since its stage names spares and nets of the release 1.2 layout,
and its rows in runs/signoff.csv (cpr_loop_hold, cpr_top_hold) are still those of R17.
The port budget's reference register was not pinned, so a later layout can again give a tap
output path the low reconvergence credit of section 2.
