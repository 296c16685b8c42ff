===================================================
R13 Full sign-off from a clean checkout (958be03)
===================================================

1. Purpose
==========

Every level of both revisions had passed its whole run (R09, R09 ECO, R12), but each run had
been started by hand on the working build. R13 runs ``make signoff`` once, as a user of the
repository would, to show that the committed files alone give what the README states.

2. The run
==========

Commit 958be03 was cloned into a new folder, its build/ a link to an empty folder, and
``make signoff`` was started there with nothing else (15 cores, 47 GB). That commit makes the
target run the whole runs that do not read each other side by side (``SIGNOFF_PARALLEL``, 4,
tests/tests.mk): both revisions' lane group and loop partition together, then each
revision's top once its two partitions have passed. Each whole run keeps ``-j 4``.

========================================================  ===========  ===========
Step (2026-12-25)                                          From         To
========================================================  ===========  ===========
synthesis, layout, views, ECO stage, base hand-off          05:42        06:01
whole runs of the four partitions                           06:02        06:59-07:09
whole runs of the two tops                                  07:09        08:17
own checks, equivalence, hand-off of both revisions         08:17        08:23
========================================================  ===========  ===========

The target ended with exit status 0 after 9,626 s (2 h 40 min). Sampled once a minute, the
four partition runs together used at most 45.0 GB of memory; a 24 GB swap file had been
added to the machine beforehand as a guard, and at most 1.5 GB of it was used. The two tops
together used about 17 GB (26.9 GB while the landing checks ran beside them). On a machine
with less memory, ``SIGNOFF_PARALLEL=2`` runs two whole runs at a time.

3. Results
==========

All six whole runs end in SIGNOFF PASS, and each one's record check passes: its main figures
lie within 2% of runs/signoff.csv, written by the R09, R09 ECO and R12 runs. The figures are
those of the README's tables:

===================  ============  ============  ============  =======  ======================
Run                  Verdict       Setup SS      Hold          Record   Frozen
===================  ============  ============  ============  =======  ======================
cpr_lane_group       SIGNOFF PASS  +6.30 ps      +5.52 ps      19 / 19  (none)
cpr_loop             SIGNOFF PASS  +3.44 ps      +9.47 ps      19 / 19  (none)
cpr_top              SIGNOFF PASS  +32.18 ps     +8.09 ps      19 / 19  (none)
cpr_lane_group_eco   SIGNOFF PASS  +6.30 ps      +5.52 ps      20 / 20  every item, 0 cells
cpr_loop_eco         SIGNOFF PASS  +3.27 ps      +9.23 ps      20 / 20  123 cells added
cpr_top_eco          SIGNOFF PASS  +32.18 ps     +8.09 ps      20 / 20  29 of 29, 0 cells
===================  ============  ============  ============  =======  ======================

The final DEF of every level of both revisions is byte-identical to the working build's,
from which the earlier runs were made. The project's own checks pass in the same target:
flat timing (func SS setup +4.93 ps, FF hold +9.57 ps; shift SS +6143.55 ps), the skew check
with its two listed ring_clk rows, the IR sum (VDD 1.620%, VSS 1.604%) and SRAM power (0.140
to 0.145 mW), the route check with ``route_cpr_top_drc`` listed, the floorplan check, scan
shift of every chain (8, 6 and 42 at the lane group, loop partition and top), the four-state simulation and the equivalence proofs. The summaries
in runs/reports/ are this run's (``make excerpts``).

The landing checks (``.ci/run``) passed on a clean clone of the same commit in 36 min, beside
the tops' whole runs.

4. The loop partition's ring_clk row at FF
==========================================

The skew check lists ``skew_func_ff_view_u_loop_ring_clk`` and
``skew_shift_ff_view_u_loop_ring_clk``: in the flat session at FF the loop partition's
registers stand a mean 46.47 ps after the partition's ring_clk pin, 0.04 ps past the range of
its FF view, 42.70 to 46.43 ps at the pin's 11.4 ps slew. R10 ruled out the sign-off
parasitics and the joint-input setting. Two probe sessions on the R12 databases (scripts
kept out of the repository, run in the router with four threads) then read the wire between
the pin and the partition's root buffer:

- The partition alone at FF, read as ``flow/abstract.tcl`` reads it for its view (its final
  database and SPEF, the view constraints): the ring_clk pin stands on the north edge at
  x = 108 um, and its only load, the root buffer ``clkbuf_0_ring_clk`` (BUFx16f), at
  x = 155 um, y = 38 um, on a wire of 10.4 fF. From the ideal port the buffer's input is
  reached 10.0 ps early and 12.0 ps late, at a 36.2 ps slew (47.6 ps with an 11.4 ps slew at
  the port). The view's ``min_clock_tree_path`` and ``max_clock_tree_path`` tables are this
  session's earliest and latest register arrivals with the 5% derates taken off (41.40 and
  45.28 ps at 0 ps slew, against 39.33 / 0.95 and 47.54 / 1.05).
- The flat session at FF in the func mode, as ``make flat-timing`` reads it: the top's leaf
  buffer ``clkbuf_leaf_1_ring_clk`` drives the pin, and the partition's root buffer input is
  reached 12.08 ps early and 14.45 ps late after that buffer's output, at a 45.1 ps slew.

The wire into the partition thus takes about 2.3 ps longer in the flat session than in the
view: the view gives the pin a lumped capacitance and times the partition's own wire from an
ideal source, while in the flat session the top's driver charges it through its output
resistance and the top's wire. The skew check counts the partition's insertion from the top
driver's output (scripts/flat_skew.tcl). The partition alone, with an 11.4 ps slew set at
its port, gives a register mean of 44.68 ps, its earliest and latest arrivals giving the
view's 42.70 and 46.43 ps; the flat session's mean of 46.47 ps lies 1.79 ps above it (the
2.3 ps of the wire, less what the root buffer gains from the flat session's smaller input
slew), against 1.75 ps from that mean to the view's maximum. The lane groups' root buffers stand by their
pins, where the same wire takes 1.1 ps, and their rows pass. The loop partition's clk pin
also stands 73 um from its root buffer; its row passes, since its view spans 21 ps.

The fix is in the loop partition's layout: its clock root buffers placed at their pins (or
the pins moved to the ring node's registers), so that the view's lumped pin holds. It needs
the loop partition rebuilt, both revisions' loop and top runs again and a further
``make signoff``, which this run's time did not leave; the two rows stay listed with this
cause.

5. Open and unchecked
=====================

Five rows stay on the open list: the two algorithm checks at 0.5 and 1.0 GHz (known limit),
the flow router's marker at the loop partition's ``scan_in[1]`` on the top, and the two
ring_clk rows above. The fix for the ring_clk rows was not tried. The swap file is a setting
of this machine, not of the repository.
