=================================================
R10 The top's clock tree against the partitions
=================================================

1. Cause
========

R09 left the project's skew check with two listed misses of the same cause: the loop
partition's registers stood 39.5 ps (predicted from its clock pin and view) and 43.7 ps
(measured, flat SS) later than the mean of the top's own registers, against the 25 ps balance
limit. The tree builder hangs every partition's clock pin on a leaf buffer of its own and
gives all five pins about the same arrival (R09 flat SS: 148 to 161 ps late), whatever the
insertion of the partition's own tree. The loop partition's tree is about 20 ps longer than a
lane group's (its SS view: 186 to 208 ps at a 21 ps slew, a lane group's 176 to 195 ps), and
its leaf was the weakest tree buffer (BUFx4) driving 75 um of wire into an 11.8 fF pin, which
gave the pin a 48 ps slew and lengthened the partition's insertion further.

The R09 top's tree from the clock port to the loop partition's pin (SS, late):

::

   clkbuf_0_clk       BUFx16f  out  57.6 ps
   clkbuf_1_0__f_clk  BUFx12f  out 100.9 ps
   clkbuf_leaf_2_clk  BUFx4    out 157.4 ps   (fanout 1)
   u_loop/clk                       158.8 ps, slew 44.7 ps (estimate at the tree)

2. Change
=========

flow/cts.tcl: after the tree is built, each partition's clock leaf takes the size, among the
tree's buffers, that brings the partition's pin arrival plus its view's middle insertion
(read from the partition's SS Liberty view at the pin's slew) nearest to the mean arrival of
the top's own registers, with the derates set aside as the skew check measures. A leaf is
changed only where it stands more than 10 ps off, and a size that gives the pin a slew over
the tree's 50 ps limit is left out. The placement estimate reads the partitions 9 to 21 ps
(15 on average) earlier against the top than the flat timing of the routed R09 top did
(the top's registers came 28 ps earlier after routing, the partitions' pins 13 ps earlier),
so the target for clk is the top's mean less 15 ps (flow/settings/cpr_top.tcl). Moving a leaf
one level up the tree was tried in the same script and dropped: it loads the root net and
moves the top's own registers with it (the target rose from 327 to 357 ps over five such
moves).

The stage's choices (estimate, ps):

===================  ==========  ==========  ===========  ==========
clk leaf             before      after       off before   off after
===================  ==========  ==========  ===========  ==========
u_lane_group_0       BUFx4       BUFx12f     23.42        6.00
u_lane_group_1       BUFx4       BUFx12f     25.34        9.60
u_lane_group_2       BUFx12f     kept        17.20        17.20
u_lane_group_3       BUFx12f     kept        15.50        15.50
u_loop               BUFx4       BUFx12f     37.48        12.23
===================  ==========  ==========  ===========  ==========

All ring_clk leaves stood within 10 ps and were kept.

3. Trials that failed
=====================

* R3-2, second attempt (not kept): every scan twin stays in its flop's group
  (flow/scan_swap.tcl), the control region gains a second box up the ingress strip from the
  middle row to the north edge, and the grant pins move to the north-west corner (share 0.01
  of the north edge). 799 cells then stood in the group, and global routing stopped with
  GRT-0232: 6% of the die over capacity, up to 176% near (74.1, 134.5) um, the mouth of the
  channel between the loop band and u_lane_group_0, where the region's nets leave the west end
  eastward. The R09 attempt (twins in the middle-row region alone) had routed but missed
  setup by 16.02 ps on the grant inputs. R3-2 stays open, with its row in signoff/pending.

4. Results
==========

The flow's routed figures of the top (``make route-cpr_top``, one session a corner on the
extraction of the final DEF; the partitions are R09's, unchanged):

==========================  =================  =================
Figure                      R09 top            R10 top
==========================  =================  =================
setup SS (ps)               +13.02             +25.99
hold FF (ps)                +7.22              +9.44
setup TT / FF (ps)          +112.71 / +159.61  +122.15 / +174.92
timing repair buffers       15,669             16,035
router rule markers         1                  1 (the same abstract marker)
SLVT share                  13.3%              12.5%
==========================  =================  =================

Flat timing (``make flat-timing skew-check`` on a partial sign-off run of the R10 top,
lock, design, levels, slack and electrical, with the R09 partitions' whole runs):

==========================  =================  =================
Figure                      R09                R10
==========================  =================  =================
func SS setup (ps)          +2.58              +4.93
func FF hold (ps)           +6.74              +9.44
loop partition, SS          +43.72 (+39.50)    +16.81 (+12.72)
lane groups, SS             +10.4 to +22.7     +4.7 to +17.6
==========================  =================  =================

The partitions' figures are each one's register mean less the top's (flat SS), and in
brackets its clock pin's arrival plus its view's middle insertion less the top's mean, which
the skew check holds to 25 ps. The loop
partition's balance rows are closed. The loop partition's ring_clk insertion at FF still
lies 0.02 ps past its view (46.45 against 42.70 to 46.43 ps), unchanged, since the
partition is unchanged; it stays listed.

The sign-off command's whole runs of the R10 top (``signoff run signoff/cpr_top.toml -j 4
--record`` and ``signoff run signoff/cpr_top_eco.toml -j 3 --record``, made side by side on
the working build, the partitions' R09 runs read as they stand) gave these figures. Their
summaries are in runs/reports/.

==========================  =================  =================
Sign-off figure             cpr_top            cpr_top_eco
==========================  =================  =================
verdict                     SIGNOFF PASS       SIGNOFF PASS
setup slack (ps)            +25.99             +25.99
hold slack (ps)             +9.44              +9.44
IR drop VDD / VSS           0.99% / 1.00%      0.99% / 1.00%
power (mW, TT)              184.77             184.77
frozen                      (none)             29 of 29, 0 cells
==========================  =================  =================

The project's own checks on the base layouts: ``make flat-timing skew-check power-check`` pass
(flat func SS setup +4.93 ps, FF hold +9.44 ps; IR sum 1.62% VDD, 1.60% VSS; SRAMs 0.140 to
0.145 mW), the skew check with the two ring_clk rows listed. The hand-off of both revisions
(``make handoff``) was gathered from the same layouts.

5. Open and unchecked
=====================

The control region (R3-2) is open after two attempts here and a third in R11
(runs/r11_control_region.rst). The top keeps the router marker at the
loop partition's ``scan_in[1]`` (``route_cpr_top_drc``). No ``make signoff`` from a clean
checkout was run: it takes about six hours for both revisions; the whole runs above used its
commands on the working build, one top at a time.
