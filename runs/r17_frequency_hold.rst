=====================================================
R17 Frequency hold, a metal-only change on the spares
=====================================================

1. Purpose
==========

R17 makes the third revision of the block, the frequency hold revision (doc/specification.rst,
section 12), as a change in metal and vias alone on the spare cells that R15 placed. It starts
from the rounding revision's routed loop partition. The lane group and the top keep their
layouts. The revision's whole runs were made on the working build of R15 (router at 4 threads
for the change, sign-off command at ``-j 4``).

2. Mapping onto the spares
==========================

The patched RTL adds one register and three small pieces of logic. Each was traced in the
routed netlist from registers and SRAM pins, so that the stage names no gate.

===========================  ===============================================================
Function                     Netlist of the rounding revision, and the spares that take it
===========================  ===============================================================
f_hold register              SDFHx1 and INVx2 of config cluster 2, with an AO22 as the load
                             multiplexer on descriptor read bit 30 and the load strobe
integral term gated          valid reaches the 25 integral term registers through three gates
                             (two NAND2, one OR2) that nothing else uses; they take
                             valid and not held from a NAND2 and an INVx2 of the same cluster
DESC bit 31 written as 0     the SRAM input is driven by two inverters that serve it alone;
                             the first takes a tie net of grid cluster 17
ID revision byte 0x03        AO22 of ring cluster 0 adds data_q[0]'s ID term (address 0 and
                             no byte absorbed) to data_q[1] under its load enable
===========================  ===============================================================

The config cluster stands 1 to 3 um from the three filter gates and the ring cluster 4 um from
data_q[1]. Six spare cells of 1,044 are used.

3. Attempts
===========

The stage was built up on the working build. The first rounds routed in a scratch session of
OpenROAD's own Python, the later ones in the router's Tcl, which the flow runs.

=======  ==================================================================  ====================
Step     Change                                                              Outcome
=======  ==================================================================  ====================
R17-1    DESC bit 31 cut at the SRAM pin; trimmed nets cut back to their     the trim cut M5, M6,
         next junction on every layer                                        V4 and V5 (the pin's
                                                                             net runs on M6)
R17-2    cut stops below M5; old wires of nets that gain pins left out of    10 rule markers:
         the scratch session, new pins routed to the nearest old pin         shorts and cut shorts
                                                                             with those old wires,
                                                                             M4 minimum area
R17-3    old wires of those nets as special wires of their own               the global router
                                                                             took them as routed,
                                                                             one net unrouted
R17-4    old wires below M5 as the shapes of one pin of the net; DESC bit    TIELO pin hemmed in
         31 at the chain's first inverter, from the spare TIELO cell; held   by a neighbour's M2
         vias keep the wire that they land on                                over three rounds
R17-5    R17-4 with the cluster's least loaded tie net in place of the free  clean after one round
         tie cell                                                            of kept-clear places
R17-6    R17-5 in the router's Tcl                                           clean in round 1,
                                                                             386 um of new wire
                                                                             (197 um on bit 30)
R17-7    R17-6 with only the old shapes within 2 um of the nearest one as    clean in round 1,
         the pin                                                             112 um of new wire
=======  ==================================================================  ====================

In R17-2 the markers lay where a new wire crossed or touched the old wires of another changed
net, which the scratch session did not hold:

::

   Short         hold_id_next net2201     (162.000, 29.497) - (162.018, 29.597) on M3
   Cut Short     spare_config_2_0_scan_QN (197.928, 15.066) - (197.946, 15.084) on V1
   Min Area      net4331                  (33.877, 35.376) - (33.923, 35.400) on M4

The router heads for the middle of a pin's shapes, so in R17-6 the new branch of descriptor
read bit 30 ran 197 um back to the SRAM, where the old wires below M5 begin. R17-7 keeps the
old shapes within 2 um of the nearest one, and the branch is 39.4 um, the distance to the
nearest old shape below M5.

4. Result
=========

The stage's per-layer count of the wires and vias that it cut and added (R17-7, elements of
the DEF routing):

======  =====  ===
Layer   Added  Cut
======  =====  ===
M2      47     9
M3      60     4
M4      40     0
V1      22     17
V2      35     7
V3      65     2
======  =====  ===

The change re-cuts M2, M3 and M4 and V1, V2 and V3. M1 keeps its shapes, since the new pins are
reached by vias, and M5 and above are unchanged. 21 nets changed: six new, eight trimmed, and
nine that gained pins (two of them also lost some). The flow's final timing of the loop
partition against the rounding revision's, both from the routed database with extracted wires:

=========================  ==================  ==================
Figure                     Rounding revision   Hold revision
=========================  ==================  ==================
Setup at SS                +4.10 ps            +4.39 ps
Hold at SS                 +29.21 ps           +29.21 ps
Hold at FF                 +9.61 ps            +9.40 ps
Rule markers               0                   0
=========================  ==================  ==================

No buffer was needed.

The revision's whole runs on the working build gave the figures below. The first run of the
loop partition passed every check but ``record``, since runs/signoff.csv had no row for it,
and the second ran with ``--record`` and wrote its 18 figures there.

==============================  ============================  ============================
Check                           cpr_loop_hold                 cpr_top_hold
==============================  ============================  ============================
Verdict                         SIGNOFF PASS, 29 passed       SIGNOFF PASS, 30 passed
Setup at SS, hold               +4.08 ps, +9.56 ps            +38.80 ps, +1.71 ps
Frozen                          11 of 11 items                29 of 29 items
Bench, coverage, mutants        16 of 16, 3 of 3, 2 of 2      16 of 16, 3 of 3, 2 of 2
DRC windows                     37 of 185                     177 of 882
==============================  ============================  ============================

The top's figures equal the ECO revision's top, since its own layout is the base one and the
loop partition's ports and their timing did not move. Flat timing across the revision's
hierarchy (``make hold-flat``) gives func SS setup +10.03 ps and FF hold +6.72 ps, against
+10.03 and +6.73 ps for the base, and the skew check passes. The summaries are in
runs/reports/cpr_loop_hold_signoff.txt, cpr_top_hold_signoff.txt, hold_flat_timing.txt and
hold_flat_skew.txt.

Two more draws of the loop partition's DRC windows (``--only drc --seed 1`` and ``--seed 2``,
37 windows each) passed as well. Whether the drawn windows hold the changed wires was not
checked; the router's full rule check of the whole partition after the splice found no marker.

5. Not checked
==============

The per-layer counts are elements of the DEF routing, not mask polygons, and no mask
comparison of the two GDS files was made beyond the sign-off command's frozen check of M5, V4,
V5 and M6. In the scratch session the new wires saw only the old wires of their own net that
lie below M5 within 2 um of the nearest one. The full rule check after the splice covers the
rest, and found none. The hold revision's top was not rebuilt: it is the base top's layout
read with the new partition, as for the ECO revision.
