=================================================
R16 The top's clock insertion and lane group 0
=================================================

1. Purpose
==========

Release 1.1 (R14) left the top's clk insertion at 303.4 to 353.3 ps at SS (its own timing
view, 0 ps input transition), about half the period and 25 to 33 ps more than R12's 278.6 to
320.5 ps, while its ring_clk insertion fell by 23 to 35 ps. Lane group 0's clk registers stood
18.4 ps after the top's at SS, where the other three lane groups lay within 4.8 ps. R16 finds
the causes on R14's routed top, derives the insertion that the floorplan needs, and tries to
bring the top to it on R14's inputs and on the R15 layouts with spare cells.

Every figure below was read on the R14 clean run's databases or on re-runs of the top's
back end from them (4 threads, the flow's own extraction, the project's flat sessions), or
on the R15 working build (8 threads). "View-like" means the conditions of the top's timing
view: no port driver, no derates, SS. "Balance" is the skew check's column, a partition's
pin arrival plus the middle of its view's insertion, less the top's register mean.

2. The routed tree (R14)
========================

The clk port stands at (205.0, 205.2) um on the north edge. Every partition clock pin sits
behind four buffers: the root (BUFx16f at y = 160.2 um), a second BUFx16f 100 um south in the
channel below the loop partition, a level-2 buffer and the leaf by the pin. The north lane
groups' clock therefore runs south and back north, about 343 um of wire for a pin 108 um
from the port. The pins arrive as given below (view-like).

=================  ==========  ==========  ==========  ==========  ==========
Pin                LG0         LG1         LG2         LG3         loop
=================  ==========  ==========  ==========  ==========  ==========
clk, R14           165.4 ps    150.3 ps    152.1 ps    142.2 ps    134.0 ps
clk, R12           127.0 ps    125.3 ps    130.5 ps    127.2 ps    113.9 ps
=================  ==========  ==========  ==========  ==========  ==========

The top's own 3,324 clk registers arrive at 316.5 / 334.8 / 353.4 ps (min, mean, max) behind
up to eight buffers, 130 to 160 ps later than their distance from the port needs. The tree
builder pads them to the partitions: in three tree-stage runs the latest top register landed
within 0.05 ps of one partition's pin arrival plus its view's ``max_clock_tree_path``. The
top's insertion is therefore the partitions' pin arrival plus their own insertion (184 ps in
a lane group, 205 ps in the loop partition, middle of early and late).

3. Causes
=========

The rise of R14 comes from the loop partition's new views, to which the top is balanced. R14
moved the loop partition's clock pins over its root buffers: its clk ``max_clock_tree_path``
rose from 202.4 to 210.8 ps, and its clk and ring_clk pin loads fell by 7.1 and 9.5 fF. The
tree stage was run again on R14's own placement with R13's loop views in their place.

=================================================  ===============  ==============
Loop views read by the top's tree stage            clk top mean     ring_clk top
                                                   (estimate)       mean
=================================================  ===============  ==============
R14, as built (reproduces the clean run's tree)    378.8 ps         260.6 ps
R14 with R13's clk max_clock_tree_path             367.3 ps         260.6 ps
R13, as handed off                                 348.1 ps         271.0 ps
=================================================  ===============  ==============

With R13's views the clk tree came 30.7 ps earlier and the ring tree 10.4 ps later, the sizes
of R14's changes. The builder also chose another trunk with R14's views (the branch below the
loop partition and one more buffer level to every pin). Placing the partition leaves by their
pins (R14) added about 7 ps to the top's mean, since the moved wire hangs on trunk nets that
also feed top registers. The leaf sizing for balance changed no clk leaf.

Lane group 0's gap was all pin arrival. Its leaf is driven by ``clkbuf_2_0__f_clk``, a BUFx8
with 206 um of wire to two leaves, lane group 0's on the 131 um branch with 85 ps of slew at
the leaf input. Its own tree is the same as the other three's, and no leaf size brought it
nearer than 16.6 ps to its target.

4. Insertion that the floorplan needs
=====================================

On the routed trunk (M6 and M7 with double spacing, about 14 ohm/um and 0.08 fF/um from the
extraction) a BUFx16f driving 100 um into the next takes 34.5 ps and 150 um takes 47.8 ps,
with 25 and 43 ps of slew at the next input. Repeaters therefore stand 100 to 150 um apart at
0.32 to 0.35 ps/um under the 50 ps slew limit. The derivation is given in the specification
(section 9.1). The far lane group pins, 297 um of route from the port, need 110 to 120 ps,
and with a lane group's own 184 ps the top's registers need about 300 ps at SS. R14 stood
about 35 ps over that on the mean and R12 about 13 ps.

5. Attempts
===========

Each attempt below changed the top's tree stage only. The first group was run as the whole
tree stage on R14's placement (top clk register mean after balance, estimate, 385.6 ps as
built).

========================================================  ==========  ===================================
Attempt (R14 inputs, tree stage)                          Top mean    Outcome
========================================================  ==========  ===================================
leaf buffers placed by the pins before the tree           +45.4 ps    the builder adds a leaf of its own
                                                                      in front of each
trunk built first (BUFx16f at the port and the centre)    +8.4 ps     ring_clk +93 ps
tree buffers BUFx8, BUFx12f, BUFx16f (no BUFx4)           -16.2 ps
tree buffers BUFx12f, BUFx16f                             -39.6 ps    lane groups 24 to 37 ps past their
                                                                      target, no leaf can reach them
buffer distance 100 um                                    +13.0 ps
cluster diameter 20 / 35 um                               -4.6 /      ring_clk +35 to +41 ps
                                                          -35.9 ps
cluster size 20, 40, 50 (with the driver sizing below)    -10.0,      the order reverses on R13's loop
                                                          -12.8,      views
                                                          -12.7 ps
========================================================  ==========  ===================================

The builder's response to its settings is large and uneven (-40 to +45 ps). Two changes that
did not depend on one setting were then built through the whole back end.

*Driver sizing.* A buffer whose net feeds only partition leaves takes the tree buffer that
brings its partitions nearest their target. On R14's inputs this made ``clkbuf_2_0__f_clk`` a
BUFx16f and took lane group 0 from +17.5 to +2.0 ps (largest clk row 7.2 ps), without
changing the top's insertion. On the R15 working top (R16-1) the clk leaves' drivers also
drive top registers, so only three ring_clk drivers changed, and the top's final timing and
sign-off slack were the same as without it (+38.58 / +1.65 ps flow, +38.80 / +1.71 ps
sign-off).

*Tree chosen among cluster sizes.* The tree is built at cluster sizes 30, 40 and 50, each
with the driver sizing and balance, and the earliest tree whose partitions all lie within a
5 ps tolerance is kept. On R14's inputs it chose 40 and took the top's view from 303.4 to
353.3 ps to 281.3 to 329.8 ps, lane group 0 to +4.6 ps and the largest clk balance row to
4.6 ps at SS, with flat timing and the skew check passing. On the R15 working top (R16-3) the
same rule found no balanced tree at size 30 (top registers 365.0 ps, lane group 0 21.0 ps
off) and chose 40, whose top registers stood at 443.5 ps, 78 ps later. It was stopped at the
tree stage.

*No BUFx4 in the top's tree* (with the driver sizing, R16-2). On the R15 working top the flow
gave +29.05 ps at SS and +6.24 ps of hold at FF (+1.65 ps before), and the sign-off command's
slack check passed (+27.3 / +6.43 ps). Its electrical check failed: repair had left input
``grant_data[17]`` meeting logic with no port buffer. It was not taken further.

========  =======================================  ===================  =========================
Run       Top tree                                 Flow SS / FF hold    Outcome
========  =======================================  ===================  =========================
R15       as R14 (cluster size 30)                 +38.58 / +1.65 ps    signed off in R15
R16-1     driver sizing                            +38.58 / +1.65 ps    no clk driver changed
R16-2     driver sizing, no BUFx4                  +29.05 / +6.24 ps    port buffer lost
R16-3     driver sizing, tolerance 5, sizes        (tree stage)         top registers 443.5 ps
          30, 40, 50
========  =======================================  ===================  =========================

6. Outcome
==========

The top keeps R14's tree settings, and its insertion stays above the derived need. What stops
it is the tree builder: it aligns the top's latest register with a partition's pin arrival
plus that partition's view insertion, and it reaches the partition pins through a trunk of
its own choosing, four buffer levels where the floorplan needs two or three. Its settings move
that trunk by -40 to +45 ps from one layout to the next, so no setting held on both R14's and
R15's inputs. A trunk to the partition pins built by the flow itself, at 100 to 150 um
between BUFx16f repeaters, is the fix that the derivation points to. It was not attempted in
this release.

In R15 the lane groups lie +6.0 to +12.1 ps from the top's registers on clk at SS (lane group
0 +8.8 ps, the loop partition -6.5 ps; flat skew check of the clean run), so lane group 0's gap of R14 is gone with R15's tree, not by a change aimed at it.
The insertion of every level at SS, TT and FF is given in the integration notes (section 4.2).

7. Open and unchecked
=====================

- The top's clk insertion stays about 30 ps over the derived need at SS (R15 view 307.1 to
  351.6 ps, middle 329 ps, against about 300 ps).
- The tree-stage attempts were judged on placement estimates, which read about 30 ps later
  than the routed tree. R16-3 was not routed.
- The sign-off command's whole run was not made on any R16 variant. R16-2's slack and
  electrical check was.
- ring_clk's R14 fall was traced to the loop partition's views for 10.4 of its 29 ps. The
  rest was not separated.
