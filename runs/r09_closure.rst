=========================================
R09 Closure of the three levels on R08
=========================================

1. Cause
========

The R08 whole runs left three misses. The top's static drop reached 2.49% on VDD and 2.23%
on VSS at the loop partition (R3-6), 18 SRAM inputs of the loop partition had slews past
the 227 ps end of the SRAM view's tables (R3-1), and the scan twins of the top's control
registers stood outside their region (R3-2). Every level also failed coverage, because the
bench of that day did not compile in the simulator's coverage build (fixed before R09).

The drop analysis feeds a partition's whole current into the middle of each of its supply
pins. Its current report of R08 shows the loop partition's 40 mA entering its eight M6 VDD
pins at x = 205.2 um and leaving them through the top's nearest M7 straps, 3.9 and 6.9 um
away:

::

   M6 205.2000 84.0570   M6 209.0800 84.0570   3.223e-03
   M6 209.0800 84.0570   M7 209.0800 83.9510   3.159e-03

5 mA a pin over 3.9 um of 0.288 um M6 is 16.5 mV, which is the 17.4 mV found. The real
current spreads along the pins, so the figure is an upper bound, but it is the one that
sign-off judges.

2. Changes
==========

* Top grid (flow/settings/cpr_top.tcl): the M7 offset puts a VSS and VDD pair either side of
  the loop partition's middle (0.2 and 0.6 um away), and the M6 offset puts a pair within
  0.72 um of the lane groups' middles in both rows, where their current enters in the same
  way.
* Loop constraints: ``set_max_transition 227`` on the design, since the timer takes no pin
  there. Only the SRAM address nets reached it, and repair buffered them.
* Routed repair (flow/eco.tcl): the loop partition's port paths that stayed under the 5 ps
  margin run through hold buffers that the repair leaves alone. Each such buffer now takes
  the low threshold flavour of its cell, in the same outline, where its end keeps 8 ps of hold
  at FF. The case analysis on ``scan_en`` is lifted for the electrical count and repair, since
  sign-off holds scan_en's tree to the slew limit in both modes. A net that a rule marker
  names loses its wires and is routed again.
* Top reset pins: their input delays count from the clock edge at the pin. With the mean
  arrival's reference pin, ``-ignore_clock_latency`` still left 370 to 400 ps of that pin's
  tree in the arrival, and ``rst_n`` missed its one-period bound by 32.82 ps once the top's
  tree grew by 26 ps.

3. Trials that failed
=====================

* Scan twins into the control group (flow/scan_swap.tcl). All 361 control registers then
  stood in the region, 80 um from the grant pins: the top fell to -16.02 ps at SS after
  detailed routing, and the routed repair left four router faults, which extraction refused.
  Reverted; R3-2 stays open with the floorplan check's ``control region`` listed.
* A full repair of all 73 loop ends under the margin, with the repair's area trade raised
  (``ECO_FULL_REPAIR_ENDS`` 100 and a larger area weight). The repair gave up after 21
  resizes, and the loop partition ended at -1.19 ps against -0.94 ps before. Reverted in
  favour of the hold buffer swap.
* The first hold buffer swap looked only at paths under 0 ps in the repair's own session,
  where they met, and swapped nothing (-0.94 ps). It now takes the paths under the 5 ps
  margin, as the repair does.
* The R08 M6 offset at the top. It left the same router marker at the loop partition's
  ``scan_in[1]`` as the new one (section 5), so the M6 pairs stay on the lane groups'
  middles.

4. Results
==========

The flow's routed figures come from one session a corner on the extraction of the final DEF
(``make route``). The table gives them before and after.

==========================  =================  =================  =================
Figure                      cpr_lane_group     cpr_loop           cpr_top
==========================  =================  =================  =================
setup SS, R08 flow (ps)     +4.96              +0.46              +9.93
setup SS, R09 flow (ps)     +6.22              +2.53              +13.02
hold FF, R09 flow (ps)      +5.60              +9.33              +7.22
worst SRAM input slew, SS                      293.7 -> 109.0 ps
scan_en pins over 227 ps                       25 -> 0
hold buffers swapped                           64
router rule markers         0                  0                  1 (section 5)
SLVT share                  28.0%              29.0%              13.3%
==========================  =================  =================  =================

The sign-off command's whole runs (``signoff run signoff/LEVEL.toml -j 3 --record``, the
top with ``-j 4``, as ``make signoff`` runs them, one layout at a time) gave these figures.
Their summaries are in runs/reports/.

==========================  =================  =================  =================
Sign-off figure             cpr_lane_group     cpr_loop           cpr_top
==========================  =================  =================  =================
verdict                     SIGNOFF PASS       SIGNOFF PASS       SIGNOFF PASS
setup slack (ps)            +6.30              +3.44              +27.41
hold slack (ps)             +5.52              +9.47              +7.30
IR drop VDD / VSS           0.28% / 0.28%      0.35% / 0.32%      0.99% / 1.00%
power (mW, TT)              33.36              28.66              184.48
die area (um2)              11,825             15,695             84,214
==========================  =================  =================  =================

The loop partition's outline grew to 363.3 x 43.2 um with the buffers of the address nets
(the floorplan script re-derives it from the cell area). The ECO revision's loop partition
passed its own whole run (SIGNOFF PASS, setup +3.27 ps, hold +9.23 ps, 123 cells added, none
moved, resized or removed, frozen 7 of 7), and so did its lane group (SIGNOFF PASS, frozen
against the base with every item kept and nothing changed). The ECO revision's top has no
whole run yet; its checks of lock, design, frozen (29 of 29), levels, slack and electrical pass
on the ECO views (setup +27.41 ps, hold +7.30 ps).

The project's own checks on the same layouts: flat timing passes (func SS setup +2.58 ps, FF
hold +6.74 ps), the IR sum over the levels is 1.62% on VDD and 1.60% on VSS, every SRAM draws
0.140 to 0.145 mW. The skew check passes only with four listed misses: the top's tree balances
the loop partition's clk pin as it does a lane group's, while the loop partition's own tree is
about 20 ps longer, so its registers stand 39.5 ps from the top's mean arrival against the 25 ps
limit; and its ring_clk insertion at FF lies 0.02 ps past its view. Every crossing still meets
its bound.

5. Open and unchecked
=====================

The loop partition's clock balance at the top is open: the top's tree must be built against
the partitions' view insertion, which was not attempted in R09. The top keeps one router marker: M5 spacing between the ``scan_in[1]`` wire and the loop
partition's abstract at 127.66 / 125.20 um. The abstract's edge detail draws the metal that
abuts the pin as an obstruction, so every access to the pin touches it. The sign-off command's
routing check of the same top passes, and the row ``route_cpr_top_drc`` lists it. The
control region (R3-2) is open.
