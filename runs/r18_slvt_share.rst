==============================================================
R18 SLVT share of the loop partition, R14 against R15
==============================================================

1. Cause
========

The loop partition's SLVT share rose from 27.6% (17,215 of 62,388 cells) in R14 to 31.0%
(19,503 of 62,935) in R15, counted as the route check counts it in each clean build's
``final.v``. Both runs start from the same synthesized netlist and the same global placement,
so the rise was made in layout. It was made by the setup repair that follows the clock tree.
That repair sizes every cell of the partition together, on met paths as well as failing ones,
so a small change of its inputs can move thousands of cells between flavours. In R15 it left
the tap rotation paths with more slack than they need (median 108.7 ps at their registers
after the tree stage, against 92.6 ps in R14). The repair after global routing then changed
no cell in R15, so the surplus was never given back.

Two changes of R15 reached that repair. The spare clusters added 68 spare flops to the clk
tree and changed the placement it was built on, and the tree came out with 235 buffers
instead of 349. The port budgets' reference registers were also chosen again on estimated
wires before the tree's and global routing's repairs, with the SRAM clock pins left out
(commit e5ae516). Each change alone raised the final share by 0.5 to 1.0 point, and the two
together by 3.4 points (section 5). The spare clusters did not crowd critical logic into
SLVT. The cells near the filter and config clusters kept their SLVT count, and the extra
SLVT cells lie on the tap rotation multipliers in the four rotation quadrants, away from
those clusters.

2. Share by stage
=================

The counts below were taken from each stage's database of the two clean builds, with fill,
tap and decap cells left out, as the route check does. The spare cells and their ties are
counted, as they are in the route check. The area share is that of the same cells' area.

============================  ==============================  ==============================
Stage (database)              R14 SLVT, share, area share     R15 SLVT, share, area share
============================  ==============================  ==============================
synthesis (``synth.v``)       11,486 of 52,597, 21.8%         11,486 of 52,597, 21.8%
global placement              11,461 of 55,981, 20.5%, 16.6%  11,461 of 55,981, 20.5%, 16.6%
placement repair              19,090 of 57,848, 33.0%, 27.0%  18,742 of 59,020, 31.8%, 26.1%
clock tree and its repair     17,519 of 61,947, 28.3%, 22.5%  19,498 of 62,830, 31.0%, 25.7%
global routing repair         17,219 of 62,374, 27.6%, 21.3%  19,502 of 62,932, 31.0%, 25.7%
ECO stage and final           17,215 of 62,388, 27.6%, 21.3%  19,503 of 62,935, 31.0%, 25.7%
============================  ==============================  ==============================

The placement repair gave R15 348 fewer SLVT cells than R14, although the spares were already
in place there. The clock tree stage turned 2,903 SLVT cells to LVT and 1,020 LVT cells to
SLVT in R14 (net -1,571), against 1,558 and 1,997 in R15 (net +756). The global routing
stage took a further 300 off in R14 and changed 4 cells in R15. The ECO stage moved the count
by 4 or less in both runs. SLVT area in the final layouts is 1,572.5 um2 in R14 and
1,929.1 um2 in R15.

3. Where the cells went
=======================

Each logic cell was given the group of the registers or output ports that its outputs reach
first in the flat netlist. The table gives the final SLVT cells by that group.

===========================  ===============  ===============  ========
Group (registers reached)    R14 SLVT (um2)   R15 SLVT (um2)   Change
===========================  ===============  ===============  ========
tap rotation (g_rotate)      10,305 (937.1)   12,564 (1255.8)  +2,259
reduce (u_reduce)            3,286 (291.4)    3,543 (340.0)    +257
nco (u_nco)                  128 (12.8)       162 (16.2)       +34
tap update (u_tap_update)    237 (17.7)       266 (20.2)       +29
registers (u_regs)           126 (9.7)        136 (10.9)       +10
loop filter (u_filter)       493 (39.2)       494 (38.9)       +1
config (u_config)            71 (8.4)         59 (7.7)         -12
state store (u_state_store)  228 (16.7)       193 (14.2)       -35
tap output ports             694 (40.7)       646 (40.7)       -48
group phase (u_group_phase)  1,471 (188.8)    1,277 (175.3)    -194
all others                   176              163              -13
===========================  ===============  ===============  ========

Of the cells that carry one name in both netlists, 4,297 are SLVT in R15 alone and 2,009 in
R14 alone. By launch and capture group, the net gain is 1,887 on the paths from the sine and
cosine registers to the tap rotation products (u_group_phase to g_rotate, cycles 9 to 10),
283 inside the tap rotation and 269 inside the reduce. The cell types that gained most are
FAx1 (495 to 1,294) and AOI322xp5 (499 to 809), the adders of the rotation multipliers.

The rise is spread over the band rather than gathered at the clusters. The table sums the
final SLVT cells by position along the band.

====================================================  =================  =================
Region (x of the cell)                                R14 SLVT, share    R15 SLVT, share
====================================================  =================  =================
west rotation quadrants, 30 to 150 um                 7,282, 28.0%       8,294, 31.8%
centre, filter and config clusters, 150 to 210 um     2,656, 23.4%       2,871, 24.6%
east rotation quadrants, 210 to 330 um                7,273, 29.1%       8,332, 33.3%
====================================================  =================  =================

4. The spare clusters
=====================

The filter and config clusters sit at x = 132 to 200 um, among the u_filter, u_config and
u_tap_update registers. Those registers are not setup critical in either run. On the routed
databases with their SPEF, timed at SS without the port budgets, the worst u_filter end has
32.6 ps (R14) and 33.7 ps (R15) of slack and the worst u_config end 113.5 and 146.6 ps.

Placement near the clusters changed little. Legal placement moved the 2,485 cells within
5 um of a filter or config cluster by 0.53 um on average in R14 and 0.57 um in R15, and 45
and 55 of them by more than 1 um. Over the whole partition the legalizer reported a total
displacement of 9,750.2 and 10,338.4 um and a largest move of 1.2 and 2.8 um, and the
legalized wire length rose 0.8% (405,786 to 408,842 um). In a 10 x 10 um window on each of
the six filter and config clusters the cells fill 3.0 to 6.4 points more of the area in
R15, of which 3.1 points are the cluster itself. Those six windows hold 869 SLVT cells in R14
and 888 in R15. The 2,463 same-named cells within 5 um of these clusters went from 587 to 593
SLVT, while those more than 20 um away went from 11,271 to 13,055.

5. Why the repair landed differently
====================================

The clk tree was built on different sinks and placement. Its log lines differ as follows.

::

   R14  Clock net "clk" has 6161 sinks.  Created 349 clock buffers.
        Fanout distribution ... 17:23, 18:43, 19:77, 20:74, 21:50 ...  Max level 6.
        Latency 223.2 - 236.4 ps, skew 13.2 ps
   R15  Clock net "clk" has 6229 sinks.  Created 235 clock buffers.
        Fanout distribution ... 28:7, 29:12, 30:182 ...  Max level 5.
        Latency 212.9 - 234.9 ps, skew 22.0 ps

The setup repair of the tree stage ended as follows in ``logs/cts.log`` (the column of the
worst end is left out). R14's finishing step was taken back (row 30fx), while R15's was kept
and resized 11,806 more cells.

::

   Iter | Removed | Resized | Inserted | Cloned | Pin swaps | Area | WNS | TNS | Failing ends
   R14   12b | 1002 | 46043 | 1327 | 0 | 241 | +0.0% |  5.081 | -122.8 | 84
        30fx | 1002 | 46043 | 1327 | 0 | 241 | +0.0% |  5.081 | -122.8 | 84
       final | 1002 | 46072 | 1327 | 0 | 258 | +0.0% |  1.780 |    0.0 |  0
   R15   21b |  812 | 45720 | 1179 | 0 | 241 | +0.4% |  6.365 |  -23.5 | 11
         26f |  812 | 57526 | 1179 | 0 | 354 | +0.5% |  8.735 |   -2.4 |  2
       final |  812 | 57526 | 1179 | 0 | 354 | +0.5% | 11.463 |    0.0 |  0

The repair began at output port ends (``desc_valid`` in R14, ``tap1_h[66]`` in R15), and the
worst end left after R15's finishing step was the output ``tap1_h[81]``. The worst paths of
the stage reports are the gradient inputs into the reduce registers in both runs, as in these
lines of ``reports/final_ss.setup.rpt``.

::

   R14  Startpoint: grad0_g[101]   Endpoint: u_reduce.grad_6_q[101]   1.80 slack (MET)
   R15  Startpoint: grad2_g[101]   Endpoint: u_reduce.grad_6_q[485]   4.06 slack (MET)

Those paths hold little logic, so most of the cells that went to SLVT lie on register paths
that met, which the repair sizes with the rest.

After global routing both setup repairs were taken back whole, since they ended worse than
they began. R14's closing step for near misses then took the slack from -2.34% to -0.08% of
the period, and across the stage 1,095 SLVT cells went to LVT and 790 LVT cells to SLVT.
R15's closing step found nothing to gain, so every SLVT cell of the tree stage stayed. In
R14 that repair also counted the late port budgets from an SRAM clock pin
(``u_state_store.g_sram[1].u_sram.u_ram/clk``), which R15 leaves out. On the routed layouts
the tap rotation registers keep a median setup slack of 85.8 ps in R14 and 109.0 ps in R15,
with 408 and 3 ends under 20 ps.

To separate the two changes, the clock tree, global routing, detailed routing and ECO stages
were run again in scratch folders from each build's ``port_buffers.odb`` with the scripts of
either revision (7651e1d for R14, 71410ab for R15), at 4 threads. Run this way, the tree stage
of both builds and the global routing stage of R15 gave exactly the recorded results (same
report checksums and figures). The rows marked recorded are the builds' own databases. The
table gives the SLVT share after each stage.

=====================================  ==========  ===============  =======================
Placement, scripts                     Tree stage  Global routing   ECO stage
=====================================  ==========  ===============  =======================
R14 (no spares), R14 (recorded)        28.3%       27.6%            27.6% (17,215 of 62,388)
R14 (no spares), R15                   29.2%       28.6%            28.6% (17,870 of 62,503)
R15 (spares), R14                      26.9%       28.1%            28.1% (17,654 of 62,871)
R15 (spares), R15 (recorded)           31.0%       31.0%            31.0% (19,503 of 62,935)
=====================================  ==========  ===============  =======================

Both new cases met setup after their ECO stage in the flow's figures (+3.73 and +3.08 ps at
SS). The effects do not add. With the spares and R14's scripts the tree stage even ended
below R14, so the spare cells change which solution the repair finds rather than pulling it
one way.

6. What it leaves for later changes
===================================

A metal-only change can neither swap a threshold flavour nor add or resize a cell, so it
leaves the share at exactly 31.0%, and the spare cells it wires up are RVT already. The
1,188 spare cells count as cells in that share. Without them it would be 31.6%. Such a
change cannot give back the surplus either. The slack that the surplus bought lies on
the tap rotation paths, and the loop filter and config logic where loop changes land keep
their own slack (worst ends 33.7 and 146.6 ps at SS, and 25.5 ps in u_tap_update), which the
SLVT rise did not change. A later change that does add or swap cells has 636 swaps to SLVT,
or 935 added SLVT cells, in hand before the 32% limit.

A rebuild can recover most of the rise. The tap rotation ends hold some 23 ps more median
slack than in R14, so a power recovery step after the global routing repair, or a limit on
SLVT in the tree stage's repair, is expected to bring the share back near R14's without a
timing loss. Neither was tried. Because the repair moved the share by up to 3.4 points on
small input changes, the share should also be checked after each resizing stage, not only on
the routed netlist. Moving the filter and config clusters out of their regions is not
expected to lower the share by itself, since the cells around them did not gain SLVT.

7. Measurements and what was not checked
========================================

Every figure comes from the clean builds of R14 (commit 7651e1d) and R15 (commit 71410ab):
each stage's database, the final netlist and parasitics, and the stage logs and reports. The
counting and rerun scripts were scratch work on those builds and are not part of the
repository. The group of a cell is an approximation where logic feeds more than one group. The
slacks of sections 4 and 5 come from a timing session without the port budgets and are not
sign-off figures. The rerun cases were not taken through the final stage, extraction or
sign-off, and their detailed routing ran at 4 threads where the builds used 6. Why the tree
builder chose 30-sink leaves in R15 and about 20 in R14 was not traced further.
