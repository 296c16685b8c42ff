==========================================
R08 Loop band with the SRAMs at its ends
==========================================

1. Cause
========

R07 left the loop partition 25.05 ps short at SS (85 ends) in its sign-off run and 31.70 ps
short by the flow's timer. Every miss was a cycle-6 path from the west pair sum to the final
add east of the SRAM row. The four SRAMs stood side by side at the middle of the band, so the
crossing ran about 130 um over them, where no buffer can stand (a BUFx6f drove 143 ps into
the AO22 beyond them). The 17 um corridor beneath the SRAMs, added in R06 for the nets that
crossed them, made the band 62.64 um tall. The lane groups' outline follows the band, and
the top came out 436.3 x 218.2 um (95,188 um2), over the 89,000 um2 outline goal.

2. Change
=========

The SRAMs are read and written only at burst start and end, so they moved to the band's two
ends, flush with its north edge and with their pins facing inward (specification, section
8.2): state store 0 and the descriptor store in MY at the west end, state stores 1 and 2 in
R0 at the east end, each end with a 6.048 um pin channel. The band is 43.20 um tall, the
SRAM's 42 um and 1.2 um beneath it. The ``burst_`` and ``desc_`` pins moved from the west
edge to the north edge, just east of the west SRAMs. The floorplan script re-derived every
outline from the new height. Of the heights that fit an SRAM and its halo on the row grid,
45.36 and 47.52 um leave the top a north and south margin of 7.3 and 6.2 um once the lane
group snaps to whole row pairs, and 43.20 um leaves 8.36 um.

The floorplan check now measures a partition's core over its rows and macros, since rows
stop at an SRAM that stands at a core edge, and checks that the SRAMs stand within 2 um of
the band's ends (``macro ends``). Its bad placement case was changed to the new plan and
still fails on every listed check.

3. Results
==========

Every stage ran at the levels' pinned thread counts (4, 6 and 8). Global routing left 4 to 6
tracks of overflow at each level, all cleared by the router, which left no rule marker.
The table gives the flow's own figures (both corners in one session) before and after.

==========================  =================  =================  =================
Figure                      cpr_lane_group     cpr_loop           cpr_top
==========================  =================  =================  =================
die, R07 (um)               201.2 x 58.9       248.4 x 62.6       436.3 x 218.2
die, R08 (um)               188.8 x 62.6       362.0 x 43.2       410.4 x 205.2
die area, R08 (um2)         11,825             15,639             84,214
die area goal (um2)         12,100             15,900             89,000
setup SS, R07 flow (ps)     -2.67              -31.70             
setup SS, R08 flow (ps)     +4.96              +0.46              +9.93
hold FF, R08 flow (ps)      +6.57              +10.47             +9.41
global route overflow       6                  4                  5
router rule markers         0                  0                  0
SLVT share                  28.0%              29.6%              13.5%
utilization (check)         66.9%              62.4%              
channels (check, um)                                              8.64, 10.78, 8.64
==========================  =================  =================  =================

At global route the loop partition's worst ends were no longer cycle-6 paths but input
ports into the reduce's port registers (``grad0_quad[0]`` to ``u_reduce.quad_6_q[0]``,
-21.08 ps, 33 ps of clock skew against the budget's reference register and a hold buffer on
the port). The tree and the routed repair closed them (+0.46 ps).

4. Sign-off runs
================

The loop partition's whole run (``signoff run signoff/cpr_loop.toml -j 5``) ended SIGNOFF
FAIL on three checks, none of them the layout's. Slack passed every item; it failed only
because the open list still held the R07 row of the cycle-6 miss, now removed.

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 875 s
           fail pending/setup/func/SS: nothing fails under the pending row cpr_loop:slack:setup/func/SS: remove the row
   FAIL  record       15 of 19 items passed, 0 s
           fail core_area_um2: 13638, recorded as 15158 (within 303)
           fail power_mw: 28.409, recorded as 29.028 (within 0.581)
           fail setup_slack_ns: 0.000484, recorded as -0.025049 (within 0.0143)
           fail wire_length_um: 4.3711e+05, recorded as 4.688e+05 (within 9.38e+03)
   ERROR coverage     1 of 2 items passed, 86 s
           error run: make exited with 2: Vbench___024root__0.cpp:1316:14: error: '__Vfork_1__sync' was not declared in this scope

The worst setup end at SS is now a port path, ``grad3_g[30]`` into the reduce's port
register (+0.48 ps); hold keeps +9.27 ps, the static drop is 0.39% on VDD and 0.35% on VSS,
and the workload takes 28.41 mW. The mutant run leaves two survivors (loop 28 and 98), as in
R07.

The coverage error came from the bench as it stood while the runs started: the clip window
phase made the test sequence long enough that the simulator's coverage build split it
between a fork and its join. The phase now runs as a process of its own and the reset release
waits without a join (commit f8e5444). A run of lock, design, bench and coverage on the loop
partition then passed (``PASS coverage 3 of 3``). The record check fails because the figures
moved with the new layout; they are renewed only by a whole run with ``--record``.

The lane group's whole run (``-j 3``, beside the loop partition's) passed slack (30 of 30),
electrical, power, IR and the equivalence and RTL checks; it hit the same coverage error.
Its worst setup end at SS keeps +6.30 ps and its worst hold end +5.52 ps at FF, which is
at the edge of the 4 to 6 ps that flat timing loses inside a block. The run ended SIGNOFF FAIL on
coverage alone (27 checks passed, record included: its figures stayed within 2%, with
33.36 mW in the workload).

The top's whole run was started while the lane group's was still under way. Its slack passed at every corner (42 of 42), with the
partitions' R08 views. Its power counted the loop partition's 28.41 mW but, for the lane
groups, only what their Liberty views state, because the lane group's report did not exist
yet, so its power and drop figures are low. Even so the static drop fails at the loop
partition:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1700 s
           fail drop/VDD: 2.49 % (at most 1.5), 17.4 mV at u_loop (211.954, 115.873)
           fail drop/VSS: 2.2284 % (at most 1.5), 15.6 mV at u_loop (211.843, 115.712)

In R07 the top's drop was 1.24% and 1.13%. The 43.20 um band has 8 M6 supply pins a rail,
where the 62.64 um band had 12. The cause is not yet diagnosed (R3-6 of the review table).
Its worst setup end keeps +15.63 ps at SS and its worst hold end +8.91 ps at FF. Its
mutant, levels, goals and record checks were still running when this record was written.

5. Review of the new floorplan
==============================

A review of the new floorplan, made from the specification and the requirements by someone
with no part in it, timed the routed loop partition on its own. The SRAM paths pass at SS
with the typical view derated by 10% (read data 93.1 ps, write data 48.97 ps, address
89.9 ps of slack), and hold into the SRAMs at FF keeps 22.06 ps. Pin counts fit the edges,
and each lane group's 387 loop pins stand within 1.2 um of the matching top pins. Its
findings are R3-1 to R3-5 of doc/design_review.rst. R3-1 (SRAM input slew up to 293.7 ps at
SS, beyond the SRAM view's tables) and R3-2 (the top's control registers fall outside their
region after the scan swap) are open.

6. Other items of this round
============================

- Top mutant 6 (a ring node that repeats its request) is caught: the bench counts the clips
  around each CLIP_COUNT clear against the window that doc/interface.rst now states. The
  top's mutant run caught 29 of 30. Top 8 and top 105 survive, as argued in R07.
- The carrier offset range is 75 MHz at 16QAM (24 dB) and 60 MHz at 64QAM (30 dB),
  specification section 6.9. Its algorithm checks pass at those edges with 96 bursts each,
  and fail at 1.5 and 2 times them (run by hand, not part of the landing test).
- Skew and insertion delay are measured in the flat timing session (make skew-check). On the
  R07 layouts every crossing lies within its bound at SS and FF in both modes, and the
  partitions' mean clock arrival lies within 21 ps of the top's registers. The table for the
  R08 layouts needs their sign-off parasitics at every level and is still to be made.

7. Not run
==========

- Whole runs with ``--record`` of the R08 layouts, one level at a time, the top last; the
  flat timing, skew and IR sum over the levels on them.
- The top's drop at the loop partition (R3-6), the SRAM input slew (R3-1) and the control
  region (R3-2).
- The layout stage of the rounding change. A first trial synthesized the patched RTL and
  compared its cones with the base synthesis: synthesis restructures far more than the change
  (4,308 of 6,741 endpoints differ in structure), so the cones to copy must be chosen from
  what the RTL changed, and the read-back of bit 2 needs a hand-made edit to stay within the
  250 cells.
- The flow's routed figures with the new per-corner timing were checked on the R07 layouts
  against sign-off (within 0.65 ps at SS), not yet on the R08 ones.
