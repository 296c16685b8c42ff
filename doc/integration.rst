.. ============================================================================
.. integration.rst
.. Integration notes for the chip
.. ============================================================================

=======================================
CPR port tracker integration notes
=======================================

1. Design
=========

The port tracker (``cpr_top``) is placed in the chip as one hard block. It contains four
instances of the lane group (``cpr_lane_group``) and one loop partition (``cpr_loop``) with
four SRAMs, each a hardened level of its own. Symbols enter on the west edge from the
equalizer and leave on the east edge to the demapper. Grants, the register ring, clocks,
resets and scan come in on the north edge. The ports and their behaviour are given in the
interface document (doc/interface.rst). The block exists in two revisions, the base and the
rounding change (section 6).

Every level carries clusters of spare cells, so that a later change of the loop can be made in
metal and vias alone (section 7).

Release 1.3 is commit 14fc5c5. The layout figures below are read from the routed layouts of
run R19, which ``make signoff`` built from a clean checkout of commit 14fc5c5
(build/flow/LEVEL/final.def and LEVEL.lef, with LEVEL one of the three level names;
runs/r19_descriptor_rebuild.rst). The sign-off command's whole runs of R19 gave SIGNOFF PASS at
every level of both revisions. The items of section 9 stay open. Each row that gives a sign-off
figure names its run.

2. Outline and pins
===================

2.1 Outline
-----------

The outlines of the three levels and the places of the partitions in the top are given
below (R19, DEF ``DIEAREA`` and the ``COMPONENTS`` of the top's DEF,
build/flow/cpr_top/final.def). Positions are the lower-left corners of the placed instances in
top coordinates.

================  ===================  ==========  ====================  ===========
Level, instance   Outline (um)         Area (um2)  Origin in top (um)    Orientation
================  ===================  ==========  ====================  ===========
cpr_top           410.400 x 205.200    84,214
u_lane_group_0    188.784 x 62.640     11,825      (12.096, 133.920)     R0
u_lane_group_1    188.784 x 62.640     11,825      (209.520, 133.920)    R0
u_lane_group_2    188.784 x 62.640     11,825      (12.096, 8.664)       MX
u_lane_group_3    188.784 x 62.640     11,825      (209.520, 8.664)      MX
u_loop            364.176 x 43.200     15,732      (22.896, 82.080)      R0
================  ===================  ==========  ====================  ===========

The ingress and egress strips are 12.096 um wide, the north and south margins 8.64 and
8.664 um. The channel between the two columns of lane groups and the one between the loop
partition and the north row are 8.64 um wide, and the one between the loop partition and the
south row is 10.776 um wide. The top uses M1 to M7, so M8 and above are free for the chip's
routes over the block. The top's abstract (cpr_top.lef, section 10) has the same outline.

2.2 Pins
--------

The pins were counted from each level's R19 DEF. Every pin shape was moved to its placed
location, assigned to the die edge that it touches and counted by its layer. The supply pins
are counted apart (section 3). The LEF of each partition lists the same number of pins as
its DEF (699 and 1,607). The pins of the top are listed below.

=====  =====  =====  ==============================================================
Edge   Layer  Pins   Content
=====  =====  =====  ==============================================================
west   M4     513    ``sym_in_data`` (lane 0 at the north end), ``sym_in_valid``
east   M4     555    ``sym_out_data`` and its valid, first, last, ONU, mask and pilot
                     flags
north  M5     141    ``grant_`` (x = 2.3 to 5.9 um), clocks, resets and ``scan_en``
                     (x = 205.0 to 205.4 um), ``ring_`` (x = 245.2 to 247.3 um), 84
                     scan pins in four groups
south         0
=====  =====  =====  ==============================================================

Side pins are on M4 and end pins on M5 at a pitch of 0.096 um. The scan pins stand over the
columns that their chains come from: ports 0 to 7 and 16 to 23 at x = 101.1 to 104.1 um, 8
to 15 and 24 to 31 at x = 306.3 to 309.3 um, the loop partition's 32 to 37 at x = 184.1 to
185.2 um and the top's own 38 to 41 at x = 143.3 to 144.0 um.

The partitions' pins face the top only, and are listed below for reference.

================  =====  =====  =====  =======================================================
Level             Edge   Layer  Pins   Content
================  =====  =====  =====  =======================================================
cpr_lane_group    west   M4     143    ``lane_in_``
cpr_lane_group    east   M4     128    ``lane_out_data``
cpr_lane_group    south  M5     387    ``grad_`` and ``tap_``
cpr_lane_group    north  M5     39     clocks, resets, ring, scan
cpr_loop          north  M5     831    groups 0 and 1 (``grad0_``, ``grad1_``, ``tap0_``,
                                       ``tap1_``), ``burst_``, ``desc_``, clocks, resets,
                                       ring, scan
cpr_loop          south  M5     774    groups 2 and 3
================  =====  =====  =====  =======================================================

The loop partition's clock, reset and ring pins stand at x = 158.9 to 161.4 um of its north
edge.

3. Supply
=========

3.1 Straps and supply pins
--------------------------

The supply pins of the top are its vertical M7 straps, which run over the whole height of
the die. The chip connects its own grid to every strap of each net from M8 or above. The
straps of every level, read from the R19 DEFs and from the top's grid
settings (flow/settings/cpr_top.tcl, ``GRID_STRAPS``), are given below.

================  =====  ==========  ==========  ===========  =====================================
Level             Layer  Direction   Width (um)  Pitch (um)   Straps and position
================  =====  ==========  ==========  ===========  =====================================
cpr_top (pins)    M7     vertical    0.544       10.8         37 VSS at x = 10.400 + 10.8 k,
                                                              37 VDD at x = 11.200 + 10.8 k
                                                              (centres), y = 1.071 to 204.129
cpr_top           M6     horizontal  0.288       5.4          over the lane groups, to their M5
                                                              pins, VSS at y = 2.520 + 5.4 k,
                                                              VDD at y = 2.904 + 5.4 k
cpr_top           M5     vertical    0.120       5.4          strips and channels
cpr_lane_group    M5     vertical    0.120       5.4          35 a net, the lane group's pins
cpr_loop          M6     horizontal  0.288       5.4          8 a net, the loop partition's pins
================  =====  ==========  ==========  ===========  =====================================

The net names are ``VDD`` and ``VSS`` at every level. Each VSS strap of the top stands west of its
VDD strap with a gap of 0.256 um between their edges. The loop partition's M6 pins are joined by the top's M7 straps, and
its abstract also carries 11 short M5 pin shapes a net on its north edge.

3.2 IR drop
-----------

The static IR-drop limit of 3% a rail covers the three levels, whose drops add. It is shared
out as 1.5% to the top and 1.5% to each partition (signoff/LEVEL.limits.toml,
``ir_drop_pct``). The sign-off analysis of a level takes its own supply pins as ideal
sources, so the drop of the chip's grid down to the top's M7 straps is not part of the 3%.
The analysis counts 2 mW for each SRAM and feeds each partition's current into the middle of
each of its supply pins at the top. The shares and the figures of the whole runs of R19 are
given below.

================  =========  ============  ============
Level             Limit      VDD, R19      VSS, R19
================  =========  ============  ============
cpr_top           1.5%       0.998%        1.007%
cpr_lane_group    1.5%       0.262%        0.304%
cpr_loop          1.5%       0.350%        0.414%
sum               3.0%       1.610%        1.724%
================  =========  ============  ============

4. Clocks and resets
====================

4.1 Clocks
----------

Both clocks enter on the north edge of the top, and each is buffered by the top's own tree
down to the clock pins of the partitions. The requirements on them are given below.

==========  =============  ===========  ============================================================
Clock       Period, func   Period,      Requirement
                           shift
==========  =============  ===========  ============================================================
clk         714 ps         10 ns        core clock, 1.4 GHz
ring_clk    4.0 ns         10 ns        register ring, 250 MHz at most, asynchronous to ``clk``
                                        and independent of it in phase and frequency
==========  =============  ===========  ============================================================

The constraints add 20 ps of setup and 10 ps of hold uncertainty to each clock and derate
cells and nets by 5% for on-chip variation. ``scan_en`` is held low in func and high in
shift. The two clocks meet only inside the ring nodes, whose handshakes are synchronized.
Those paths are bounded to one ``clk`` period (one shift period in shift) and have no hold
check. ``ring_clk`` may run slower than 250 MHz, but ``rst_n`` must then still cover five of
its periods (section 4.3).

4.2 Insertion delay
-------------------

Each level is timed from its own clock pins, and its insertion delay from those pins to its
registers is given below. The figures are the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs (rising edge at 0 ps input transition, the first entry of each
table) of the clk and ring_clk pins in the levels' Liberty views of the R19 layouts
(build/flow/LEVEL/LEVEL_ss.lib, LEVEL_tt.lib and LEVEL_ff.lib, which ``make handoff`` gathers,
section 10). The rounding change's loop partition views (build/eco/flow/cpr_loop/) give the
same figures to within 0.1 ps.

================  ==========  ===================  ===================  ===================
Level             Clock       SS (ps)              TT (ps)              FF (ps)
================  ==========  ===================  ===================  ===================
cpr_lane_group    clk         167.5 to 191.8       126.0 to 143.6       100.5 to 117.6
cpr_lane_group    ring_clk    68.7 to 75.1         53.6 to 58.7         44.8 to 49.3
cpr_loop          clk         166.3 to 203.8       122.5 to 148.8       97.8 to 120.5
cpr_loop          ring_clk    41.9 to 46.5         31.9 to 35.6         26.2 to 29.5
cpr_top           clk         280.4 to 334.2       216.6 to 249.6       173.9 to 209.0
cpr_top           ring_clk    196.4 to 217.4       150.8 to 169.2       124.6 to 141.5
================  ==========  ===================  ===================  ===================

The top balances the partitions' insertion delays against its own registers: after the
tree is built, each partition's clock leaf is sized so that the pin's arrival plus the
partition's own insertion meets the top's register mean. The leaf that drives each
partition's clock pin stands by that pin, so that the partition's view, which times its clock
from the pin, holds in the flat design. In the flat timing of the R19 layouts
(``make skew-check``) the partitions' mean clock arrival at SS lies -8.3 to +3.8 ps from the
top's registers on clk (loop partition +3.8 ps, lane groups -8.3 to +3.1 ps) and +0.9 to
+12.8 ps on ring_clk, against a 25 ps balance limit. Every level's insertion lies inside its
timing view, and every crossing between the levels meets its skew bound at SS and FF in both
modes (runs/r19_descriptor_rebuild.rst, runs/reports/flat_skew.txt).

The top's clk insertion stands above the about 300 ps at SS that the floorplan allows
(specification, section 9.1). In R19 its view gives 280.4 to 334.2 ps at SS, whose middle lies
about 7 ps above that, and in the flat timing the top's own registers see clk at 320.4 to
355.5 ps. The far lane group pins need 110 to 120 ps of trunk and a lane group's own tree adds
about 185 ps, but the tree builder chooses its own trunk to the partition pins (three buffer
levels in R19) and delays the top's registers to the latest partition. No setting of the tree
builder that was tried held from one layout to the next, so the top keeps its tree
(runs/r16_clock_insertion.rst).

4.3 Resets
----------

Both resets are active low and asynchronous at the top pins. Each passes a two-flop
synchronizer in its own clock domain at the top (asynchronous assert, synchronous release)
and then one top register, which drives the reset port of every partition and a second top
register. Each partition registers its reset port once, so all levels enter and leave reset
in the same cycle. Each ring node also sees its level's core reset through a two-flop
``ring_clk`` synchronizer. The resets are given below.

============  ============================  ======================  ==========================
Reset         Minimum time low              Synchronized in         Internal reset
============  ============================  ======================  ==========================
rst_n         32 clk cycles and 5 ring_clk  ``clk`` at the top,     from 2 cycles after the
              periods                       and ``ring_clk`` in     pin falls to 4 cycles
                                            each ring node          after its last low cycle
ring_rst_n    5 ring_clk periods            ``ring_clk`` at the     as for ``rst_n``, in
                                            top                     ``ring_clk`` cycles
============  ============================  ======================  ==========================

The two resets may be asserted alone or together, and their release needs no relation to
the clocks. The wire from each reset pin to its synchronizer is bounded to one period of its
clock. The interface document (section 7) gives what each reset alone does at the ports.

5. Port budgets
===============

The top's input and output delays are set against the mean clock arrival of its registers
(constraints/cpr_top.func.sdc and cpr_top.shift.sdc). Every input is driven by a
BUFx4_ASAP7_75t_R and every output drives 5 fF, except ``sym_out_`` at 10 fF. The minimum
delay of every port is 0 ps. The reset pins are the exception to the mean arrival: their
delays count from the clock edge at the pin, and each pin's wire to its synchronizer is bound
to one period of its clock less that delay. The maximum delays are given below.

=====================================  ==========  ====================  ==================
Ports                                  Clock       func                  shift
=====================================  ==========  ====================  ==================
``sym_in_data``, ``sym_in_valid``      clk         input 290 ps          input 3.0 ns
``sym_out_`` (all)                     clk         output 320 ps         output 3.0 ns
``grant_data``, ``grant_valid``        clk         input 340 ps          input 3.0 ns
``grant_ready``                        clk         output 340 ps         output 3.0 ns
``ring_in_``                           ring_clk    input 2.0 ns          input 3.0 ns
``ring_out_``                          ring_clk    output 2.0 ns         output 3.0 ns
``scan_in``, ``scan_out``, clk chains  clk         214 ps                3.0 ns
``scan_in``, ``scan_out``, ring_clk    ring_clk    1.2 ns                3.0 ns
chains
``rst_n``                              clk         input 214 ps          input 3.0 ns
``ring_rst_n``                         ring_clk    input 1.2 ns          input 3.0 ns
``scan_en``                                        held at 0             held at 1
=====================================  ==========  ====================  ==================

The ring_clk chains are ports 7, 15, 23, 31, 37 and 41, and every other scan port is on clk.

Each reset pin is also held to a maximum delay of one period of its clock in func (714 ps
and 4.0 ns) and of 10 ns in shift, and has no hold check.

6. Revisions
============

6.1 Base and rounding change
----------------------------

The rounding change makes one functional difference, in the loop filter of the loop
partition. Everything outside the loop partition and its clock tree stays as it is. The two
revisions are compared below.

==============================  ====================================  =====================================
Item                            Base                                  Rounding change
==============================  ====================================  =====================================
LOOP_CTRL bit 2                 reserved, reads 0, writes ignored     ``round_zero``, reset 0
P and I term rounding           to nearest                            to nearest with bit 2 at 0, toward
                                                                      zero with bit 2 at 1
LOOP_CTRL after a core reset    0x03                                  0x03, so bit 2 is 0
LOOP_CTRL after a ring reset    kept                                  kept, bit 2 included
Sources                         rtl/, model/, tb/, tests/cases/       the base with eco/rtl.patch,
                                                                      model.patch, tb.patch and
                                                                      cases.patch (``make eco-src``)
Layout                          R19 routed databases, with the        the base with the scripted ECO stage
                                spare cells of section 7              eco/rounding.tcl on the loop
                                                                      partition: 119 cells added, none
                                                                      moved or resized; the lane group
                                                                      and the top's own layout unchanged
==============================  ====================================  =====================================

With bit 2 at 0 the rounding change behaves as the base revision cycle for cycle. Only the
read-back of LOOP_CTRL differs, since bit 2 then reads as written.

6.2 Selecting the rounding
--------------------------

The rounding is selected by a ring write of LOOP_CTRL (hop 5, address 0x01). A value of 0x07
selects rounding toward zero and keeps quadrant corrections and the tap update on, and 0x03
returns to round to nearest. Bit 2 is read at each burst's load, in cycle tB-7 of the burst.
A write that lands in cycle tB-8 or earlier applies to that burst, and a later one from the
next load, so a burst in flight always keeps the rounding of its own load.

6.3 Status of the rounding change
---------------------------------

The rounding change exists as the four patches of eco/, as the bench of the patched RTL
(``make eco-bench``), and on the layout (``make eco-layout``). The scripted stage
eco/rounding.tcl adds 119 cells of its own to the routed loop partition of the base
revision beside the loop control register and the rounding registers, joins the new flops to
existing clock leaves and to an existing scan chain, and routes them incrementally. It leaves
the spare cells in place, so the revision carries the spares of section 7 as well. ``make eco-equiv``
proves the routed netlist equal to the patched RTL, and ``make eco-scan-shift`` shifts a
pattern through every chain of the revised partition. The sign-off figures of both revisions
are in the README (targets and results), and the whole runs of R19 in
runs/r19_descriptor_rebuild.rst.
The revision's clock pins, pins, pin order, outline, clock tree and the placement of every
base cell are those of the base (``[frozen]`` in signoff/cpr_loop_eco.toml), so the chip's
floorplan and grid take either revision unchanged. In R19 the frozen check of the revision's
whole runs passed every item: 7 of 7 at the loop partition, where one clock-tree change is
allowed and none was found, and 29 of 29 at the lane group and at the top.

7. Spare cells
==============

7.1 Clusters
------------

Changes to the loop are approved only after a field trial, so they will arrive when masks
already exist. Every level therefore carries clusters of spare cells, and such a change of the
loop partition can be made in metal and vias alone (specification, section 8.5). A cluster
holds 29 spare cells and the four TIELOx1 cells that tie their inputs low, 33 cells in all.
Its cells are numbered as given below.

=========  ==============  ===============================================
Cell no.   Cell            Use
=========  ==============  ===============================================
0, 1       SDFHx1          register bit, on a scan chain
2 to 5     AO22x1          multiplexer bit, AND2, AND-OR
6 to 9     NAND2xp5        two-input logic
10 to 13   NOR2xp67        two-input logic
14, 15     AOI21xp5        AND-OR, inverted
16, 17     OAI21xp5        OR-AND, inverted
18, 19     AOI22xp5        inverted multiplexer bit
20         XOR2xp5         parity, compare, toggle
21 to 24   INVx2           inversion, select of an AO22 multiplexer
25, 26     BUFx2, BUFx4    two drives, for a long net or a repair
27, 28     TIEHIx1,        constant for a changed input
           TIELOx1
=========  ==============  ===============================================

The cells are named ``spare_REGION_N_K``, where REGION is the region of the cluster, N the
cluster's number in that region from 0, and K the cell number above. The ties are
``spare_REGION_N_tieT`` with T from 0 to 3, and each drives the net ``spare_REGION_N_lowT``,
because the sign-off command's netlist reader refuses a net and a cell of one name. Each
level's spares are in its own netlist and layout, so the partitions' spares lie inside the
partition instances of the top.

7.2 Spares of each level
------------------------

Clusters stand on a grid over each level's core (region ``grid``), and more of them stand among
the registers of the logic that a loop change touches. Those regions are found by register
name: ``ring`` (``u_ring_node``), ``filter`` (``u_filter``), ``config`` (``u_config`` and
``u_regs``), ``burst`` (``u_burst``), and at the top ``control`` (``u_scheduler``,
``u_registers``, ``u_pilot_gen`` and ``u_reset``). The spares of each level in R19 are given
below, as the spare stage placed them (build/flow/LEVEL/reports/spares.txt) and as they stand in
the final DEF.

================  ========  ===========================  ======  ===========  ==========  ======
Level             Clusters  Regions                      Cells   Spare flops  Area (um2)  Share
================  ========  ===========================  ======  ===========  ==========  ======
cpr_lane_group    41        grid 40, ring 1              1,353   80 clk,      127.3       1.66% 
                                                                 2 ring_clk
cpr_loop          36        grid 26, filter 3, config    1,188   68 clk,      111.8       1.54% 
                            3, burst 2, ring 2                   4 ring_clk
cpr_top           13        grid 8, ring 2, control 3    429     22 clk,      40.4        1.43% 
                                                                 4 ring_clk
================  ========  ===========================  ======  ===========  ==========  ======

The cells are counted with their ties, and the share is the spares' area over the level's
cell area at placement (the floorplan check, scripts/check_floorplan.py, which holds it
between 1% and 2%). Each of the four lane groups carries the lane group's 41 clusters, so the block
holds 213 clusters and 7,029 cells, of which 164 clusters stand in the lane groups, 36 in the
loop partition and 13 in the top's own area.

7.3 Connections
---------------

Every input of a spare gate, and the D pin of each spare flop, is tied low by one of its own
cluster's TIELOx1 cells, at most 16 inputs to a tie. The gates' outputs are left open. The
gates and the ties are kept from the repair stages, so each stands as placed and is neither
sized nor buffered.

A spare flop's clock pin is on the clock net of its domain (``ring_clk`` in the ring clusters,
``clk`` in all others), and the tree builder buffers and balances it with the level's other
registers of that clock. Its SE pin is on ``scan_en``, and it sits in a scan chain of its
clock, where its output drives the next scan input. In function mode it holds 0. A flop that a
later change takes up therefore needs no new clock or scan wiring and is already testable.

A metal-only change of the loop partition cuts each input that it needs from its tie and joins
it to its new net, and it takes output nets from the spares' open outputs. The rounding change
of section 6 was not made that way. Its scripted stage adds cells of its own and leaves every
spare in place (section 6.3). The frequency hold change of the specification's section 12
was made that way on the release 1.2 layout.

7.4 Spare stock
---------------

No spare is used in either revision. The loop partition's stock by region is given below.

=======  ========  =====  ======  ====  =====  =====  ===========  =====  =============
Region   Clusters  Cells  SDFHx1  AO22  NAND2  NOR2   AOI21,       INVx2  BUFx2, BUFx4,
                                                      OAI21,              XOR2, TIEHI,
                                                      AOI22               TIELO
=======  ========  =====  ======  ====  =====  =====  ===========  =====  =============
grid     26        754    52      104   104    104    52 each      104    26 each
filter   3         87     6       12    12     12     6 each       12     3 each
config   3         87     6       12    12     12     6 each       12     3 each
burst    2         58     4       8     8      8      4 each       8      2 each
ring     2         58     4       8     8      8      4 each       8      2 each
=======  ========  =====  ======  ====  =====  =====  ===========  =====  =============

7.5 Next metal-only change
--------------------------

The next change of the loop partition starts from the rounding revision's routed database.
Its sources are patches that apply after the rounding ones, to a copy of the sources, with a
case that fails on the revision before it and a self-test that shows the failure. Its stage
is a script on that database that names registers, SRAM pins and spares only, and traces
every gate that it touches from them. The frequency hold change's files (eco/hold.mk and
tools/hold.mk, which run at commit bea9990) show the steps:

1. Wire the spares and write the plan of every pin that leaves or joins a net.
2. Cut the old wires of each net that loses a pin back to the next junction, never on M5 or
   above (eco/hold_wires.py).
3. Route the changed nets on M2 to M4 in a scratch session, with every other net frozen
   (eco/hold_route.tcl), splice the new wires in, and run the full rule check. Markers
   become places kept clear in the next round.
4. Run the base flow's final stage, stream, extraction, views and timing.

The checks are those of the frequency hold change: the bench of the patched RTL, the
equivalence proof with the used spare flops named after their registers, the scan shift,
the floorplan check with the used spares declared, and whole runs with a ``[frozen]`` table
against the rounding revision's final DEF that keeps ``base_layers``, ``clock_tree``,
``placement``, ``ports``, ``pins``, ``pin_order`` and ``outline``, and holds M5, V4, V5 and
M6. The top is read again with the new partition and keeps everything.

8. Known limits
===============

The carrier offset range is derived in the specification (section 6.9). The limit is a symbol
error rate of 1e-3 over the 1,984 data symbols in the second half of a 4,095-symbol burst. The
target range is +-75 MHz at 16QAM (Es/N0 24 dB) and +-60 MHz at 64QAM (30 dB), and a first
burst does not meet it. From its start at acc = F = 0 the loop filter acquires only a small
frequency offset, later bursts of the ONU load the F that the one before wrote back and miss
as well, and the block has no frequency acquisition aid.

For an ONU whose carrier offset f has been calibrated, software presets the state over the
ring before the ONU's first burst, while no grant of the ONU is queued. It writes the ONU to
ONU_SEL, identity taps to rows A and B (STATE_A_LO 0x00004000, STATE_A_HI 0, STATE_B_LO 0,
STATE_B_HI 0x00004000), acc = 0 to STATE_C_LO and the frequency word
``round(f / 22.4 GHz x 2^32) mod 2^32`` to STATE_C_HI, and then 1 to STATE_VALID. Each
write-back carries the state on to the next burst.

The ranges met from a first burst and with that preset are given below (``make model-check``,
specification section 6.9). All 480 bursts of the check meet the limit at each range. They are
measured with descriptor sp 2, si 5, mu_p 2, mu_d 8, err_mode 0, samples at 0.62 of the slicer
scale and the carrier 0.5 rad from acc at the start of each burst.

=========  ===============  ===============================  ==================
Format     Es/N0            Start of the first burst         Carrier offset
=========  ===============  ===============================  ==================
16QAM      24 dB            state-valid 0                    +-1.2 MHz
64QAM      30 dB            state-valid 0                    +-0.25 MHz
16QAM      24 dB            preset, F within 0.25 MHz        +-27.5 MHz
64QAM      30 dB            preset, F within 0.1 MHz         +-20 MHz
=========  ===============  ===============================  ==================

Beyond these ranges one or two bursts in a hundred miss: with F preset, 476 of 480 meet the
limit at +-45 MHz (16QAM) and 470 of 480 at +-35 MHz (64QAM), and every burst that misses has
an offset of the opposite sign to its carrier's start phase (runs/r21_offset_ranges.rst).

With the carrier's start phase at random, 10 of 96 first bursts at 16QAM and 20 of 96 at 64QAM
miss the limit even without offset, most of them starting 2.2 to 3.0 rad from acc
(``make model-check``, listed). 64QAM misses the limit at 24 dB even
without offset. At 0.5 and 1 GHz of offset (finding DR-5, 16QAM at 24 dB, same descriptor and
sample level) a first burst ends with -10.3 and -12.7 dB of crosstalk and an SER of 0.985 and
0.977 in its second half. With F preset the taps converge, and the SER is 0.404 and 0.399. These
misses, the target edges from a first burst and with F preset, the first bursts with random
start phases and the lane spread at the edges (2.25 lane steps against 2.2) are the algorithm
rows of signoff/pending
(``make model-check``). Both SRAM views are typical only, so every SRAM timing and power
figure is an estimate.

9. Open items
=============

Every level of the base and rounding revisions is signed off (R19). The items below stay open.
They are the rows of signoff/pending, all of them the project's own algorithm checks of the
carrier offset range (section 8), which is also what finding DR-5 of the design review leaves
open. Finding R4-2, the top's clk insertion (section 4.2), also stays open, and every other
finding passes (doc/design_review.rst).

==================================================  ==========================================
Item                                                Figure
==================================================  ==========================================
algorithm_offset_range_edge_16qam                   0 of 96 first bursts at +-75 MHz meet the
                                                    limit
algorithm_offset_range_edge_64qam                   0 of 96 first bursts at +-60 MHz
algorithm_offset_range_edge_16qam_f_preset          93 of 96 bursts with F preset
algorithm_offset_range_edge_64qam_f_preset          85 of 96 bursts with F preset
algorithm_offset_range_first_burst_16qam_random     86 of 96 first bursts at 0 MHz with random
_phase                                              start phases
algorithm_offset_range_first_burst_64qam_random     76 of 96
_phase
algorithm_offset_range_lane_spread                  2.25 lane steps against 2.2
algorithm_dr_5_taps_converge_at_0_5_ghz             -10.3 dB crosstalk from a first burst
algorithm_dr_5_taps_converge_at_1_0_ghz             -12.7 dB
algorithm_dr_5_symbol_errors_at_0_5_ghz             SER 0.985 from a first burst, 0.404 with F
                                                    preset
algorithm_dr_5_symbol_errors_at_1_0_ghz             SER 0.977, 0.399 with F preset
==================================================  ==========================================

10. Hand-off files
==================

``make handoff`` gathers the files of each revision and level into
build/handoff/REVISION/LEVEL/ (REVISION ``base``, or ``eco`` for the rounding change) and ends
with a SHA256SUMS file
over all of them. The files of each level are listed below. None of them is committed.

================================  ==================================================
File                              Source
================================  ==================================================
LEVEL.odb                         routed database (build/flow/LEVEL/final.odb; the
                                  rounding revision's loop partition from
                                  build/eco/flow/)
LEVEL.def                         the revision's top only: its routed layout with the
                                  revised loop partition, in place of a database
LEVEL.gds                         GDS with the partitions' and cells' layouts merged
LEVEL.lef                         abstract
LEVEL_ss.lib, _tt.lib, _ff.lib    timing views, one session a corner
LEVEL.v                           routed netlist
LEVEL_ss.spef, _tt.spef,          parasitics of the final DEF; the kit has one set of
LEVEL_ff.spef                     extraction rules, so the three hold the same
                                  extraction, as the sign-off command's do
LEVEL.func.sdc, LEVEL.shift.sdc   constraints/
================================  ==================================================

The top's LEF and Liberty are its own abstracts for the chip top; the partitions' are
included because the top's views and GDS are built on them. In both revisions the lane group
files are the base ones. The top keeps the base top's netlist, wires and parasitics; its GDS takes
in the revised loop partition, and its timing views are written again over the revised
loop partition's views. The timing views are written from constraints without the ports'
driving cells, so each arc counts only the level's own delay.

11. Sign-off scope
==================

11.1 Checks and their reach
---------------------------

Every level of both revisions passed each sign-off check that applies to it in R19. On ASAP7
several of those checks are narrower than their names, because the kit has no DRC, LVS or
antenna deck and only one set of extraction rules. What the R19 whole runs checked and what
they left out is listed below, read from each run's report (build/signoff/LEVEL/report.json)
and the notes of its log. The ECO revision's runs check the same, and also hold each level to
its base layout (``[frozen]``). Their figures are given where they differ.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Check
     - Checked in R19
     - Left out
   * - DRC
     - The flow's deck on windows of 10 um: 36 of 133 in the lane group, 37 of 185 in
       the loop partition and 177 of 882 at the top (section 11.2). The GDS is first held to
       the database, cell by cell and wire by wire.
     - The other windows. Markers of the rules that stock ASAP7 blocks break too are counted
       and not judged (12,834 markers in 9 rules, 21,540 in 11, 21,542 in the ECO loop
       partition, and 75,507 in 15, 75,508 in the ECO top). The SRAMs have no layout and enter
       as their LEF pins.
   * - LVS
     - Each cell's layout held to its library's, the metal and vias of the GDS traced to every
       pin with the supplies, each n-well traced to a tap and every port label found.
     - No device is extracted, since the kit has no LVS deck. At the top the partitions are
       traced to their pins and not checked inside. The SRAMs are their LEF pins.
   * - Antenna
     - Not applicable, because the kit has no antenna rules.
     - Antenna ratios of every net at every level.
   * - Corners and slack
     - SS with maximum RC and FF with minimum RC in both modes, TT for power and clock slew,
       5% derates and 10% on the SRAMs.
     - The kit has one set of RC rules, so the slow and the fast corner carry the same
       extraction (64.88 pF of wire at both in the lane group, 80.16 pF in the loop partition
       and 69.57 pF at the top). The SRAM paths are timed from typical views only and are
       estimates. The top is timed through the partitions' Liberty views, not flat, which the
       project's flat timing covers.
   * - Power and IR drop
     - The workload run on the final netlist with extracted parasitics at TT, with every pin
       annotated, and the static drop at that power fed from the level's own supply pins.
     - Glitch power, because the activity comes from a simulation without cell delays. SRAM
       power beyond the 2 mW that the limits add for each SRAM. Current density and dynamic
       drop.
   * - Equivalence
     - The final netlist proved equal to the synthesized one at every point, and compared
       with the RTL (section 11.3).
     - Only the functional mode (``scan_en`` at 0) is compared, and the scan outputs are not,
       which the project's scan shift covers. The RTL comparison leaves 3,115 points of the
       lane group and 2,204 of the loop partition to random cycles.
   * - Crossings
     - Each listed crossing has the structure of its scheme in the netlist.
     - Gray coding, pulse widths and data stability, which the bench covers. At the top, the
       crossings inside the partitions, which their own runs check.
   * - Routing
     - The router's checker with the technology LEF's rules, opens, shorts and the top layers.
     - Nets with a non-default rule are held to the LEF's spacing, not to that rule's.
   * - Function
     - Twelve bench runs on the RTL, on the synthesized and the final netlist from three random
       starts and from all ones, line and branch coverage, and 50 drawn mutants.
     - The partitions are tested through the top's bench and not at their own ports. Nine
       mutants survive (section 11.4). The spare cells are outside every bench run, since no
       output of theirs reaches a port in function mode.

What differs from level to level is given below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Level
     - Reach of its R19 run
   * - cpr_lane_group
     - No macro. Tested as the four instances of the top's bench. DRC on 36 of 133 windows,
       3,115 RTL points on random cycles, five surviving mutants. The ECO run reads the base
       GDS with the ECO DEF, keeps 29 of 29 frozen items and changes no cell, and gives the
       same figures.
   * - cpr_loop
     - The four SRAMs are black boxes in DRC and LVS, are timed from typical views and count
       2 mW each in power and IR drop. The unread beat flags and quadrant tags of groups 1 to
       3 (15 input bits) are listed. DRC on 37 of 185 windows, 2,204 RTL points on
       random cycles, two surviving mutants. The ECO run adds 119 cells, keeps 7 of 7 frozen
       items (one clock-tree change allowed, none made), leaves 2,202 points to random cycles
       and counts 21,542 stock DRC markers.
   * - cpr_top
     - Timed through the partitions' Liberty views, not flat. LVS traces the partitions to their
       pins only, crossings inside them are not searched, and their power is taken from their
       own runs. ``rst_n`` and ``ring_rst_n`` are timed by their maximum delays alone. DRC on
       177 of 882 windows, 75 of them on the partitions' layouts. Every RTL point proved, with
       the partitions compared at their pins. Two surviving mutants. The ECO run keeps 29 of 29
       frozen items and changes no cell.

11.2 DRC windows
----------------

The kit has no sign-off DRC deck, so the sign-off command runs the flow's deck on square
windows of 10 um, each cut from the GDS with the shapes around it. On a die of more than 36
windows it checks 36 of them or a fifth, whichever is more (``signoff help decks``). The draw
favours windows that hold more signal wire (the command's source,
/opt/signoff/signoff/asap7.py), so each new layout draws windows of its own. The draws of R19
are given below. The check time runs from the first window's start to the last window's end,
with four windows at a time.

================  ====================  ===========  =======  ======  ===========
Level             Die (um)              Windows      Checked  Share   Check, R19
================  ====================  ===========  =======  ======  ===========
cpr_lane_group    188.784 x 62.640      19 x 7       36       27%     25.7 min
cpr_loop          364.176 x 43.200      37 x 5       37       20%     23.9 min
cpr_top           410.400 x 205.200     42 x 21      177      20%     34.2 min
================  ====================  ===========  =======  ======  ===========

Each ECO run drew the same windows as its base run, which was confirmed by comparing the places
of the window files. With two whole runs side by side in R19, a window took 168 s on average in
the lane group's run, 152 s in the loop partition's and 45 s in the top's. The top's GDS holds
the partitions' layouts, and 75 of its windows fall on them (53 on the lane groups and 22 on the
loop partition, each window taken by its centre). Counted together with those, R19 checked 48%
of the lane group's area (27% in its own run, the windows on all four copies counted), 28% of
the loop partition's (20%) and 45% of the top's own area outside the partitions.

No key of signoff/LEVEL.toml sets the number of windows or chooses them. The settings list
(``signoff help settings``) has none, and the number follows the rule above. The option
``--seed N`` of ``signoff run`` draws other windows, and other mutants, for a review. A review
of the lane group's deck on another draw is

::

   signoff run signoff/cpr_lane_group.toml --only drc --seed 1 -j 4 \
     --out build/signoff/cpr_lane_group.drc_seed1

The verdict of any ``--only`` run is SIGNOFF PARTIAL. Such draws were run on the R19 layouts
after the whole runs, two of each partition (seeds 1 and 2) and one of the top (seed 1), side
by side with four windows at a time each. Every drc check of those draws passed with 0
violations. The draws are given below. A new window is one
that neither the whole run nor an earlier draw had checked.

================  ====  =======  ============  ==================  ========
Level             Seed  Windows  New           Stock markers       Check
================  ====  =======  ============  ==================  ========
cpr_lane_group    1     36       29            12,723 in 9 rules   8.5 min
cpr_lane_group    2     36       18            12,462 in 9 rules   8.4 min
cpr_loop          1     37       26            20,862 in 11 rules  8.4 min
cpr_loop          2     37       18            20,216 in 11 rules  8.1 min
cpr_top           1     177      104           74,564 in 15 rules  24.6 min
================  ====  =======  ============  ==================  ========

With the whole runs' windows, 83 of the lane group's 133 windows and 81 of the loop
partition's 185 have now been checked, and 281 of the top's 882. The
command has no way to ask for every window, so full coverage takes repeated draws, each at the
cost of one such run.

11.3 Equivalence with the RTL
-----------------------------

The rtl check compares the final netlist with the RTL point by point (outputs, each
register's next state, clock and reset, and the macros' inputs). Where its proof does not
close, the points rest on 64 random runs of 20,000 cycles. The R19 figures are given below.

================  ========  ========  ========  ==================================================
Level             Points    Proved    Random    Points left to random runs
================  ========  ========  ========  ==================================================
cpr_lane_group    18,900    15,785    3,115     the lanes' product and sum registers in the
                                                gradient (1,244), butterfly (1,185) and
                                                de-rotation (460), and the group sums (226)
cpr_loop          19,491    17,287    2,204     tap rotation registers (2,177), group phase sine
                                                and cosine (26), one bit of ``u_regs.rdata_q``
cpr_loop, ECO     19,494    17,292    2,202     as the base, with 2,176 in the tap rotation and
                                                25 in the group phase
cpr_top           13,016    13,016    0         the partitions' inputs compared at their pins
================  ========  ========  ========  ==================================================

The random runs found no difference at any level. The equiv check, final against synthesized
netlist, proved every point at every level. The ECO lane group and top keep the base netlists
and give the base figures.

The project's own proof (tools/equiv.mk, ``make equiv``; tools/eco.mk, ``make eco-equiv`` for
the ECO loop partition) compares each level's routed netlist with the RTL as a whole, with
registers free rather than paired by name. In R19 its checker accepted a complete proof at all
three levels in the clean run, and for the ECO loop partition on the same build (``make
eco-equiv``, which ``make signoff`` does not run), so it also covers the points that the rtl
check left to random runs. Like the sign-off command, it holds
``scan_en`` at 0 and leaves the scan outputs out. It treats the partitions at the top (five
instances) and the SRAMs of the loop partition (four) as boxes compared at their pins, does not
look for glitches on clocks and resets, and lets the RTL start in whatever state matches. Scan
is covered by the scan shift of every chain, and the control outputs after a reset from an
unknown state by the four-state simulation.

11.4 Surviving mutants
----------------------

The mutants check draws 30 mutants over all modules and 20 more in control logic, and the
bench must catch 26 and 14 of them. The counts of R19 are given below. The ECO runs left the
same survivors, at the same lines of the patched sources.

================  ======================  ======================  =================================
Level             All modules             Control logic           Survivors
================  ======================  ======================  =================================
cpr_lane_group    27 of 30 (2 replaced    18 of 20                0, 11, 28 (all), 93, 97 (control)
                  as equivalent)
cpr_loop          29 of 30 (3 replaced)   19 of 20                28 (all), 98 (control)
cpr_top           29 of 30 (1 replaced)   19 of 20 (1 replaced)   8 (all), 105 (control)
================  ======================  ======================  =================================

The lane group meets the all-modules bar with one mutant to spare. Each survivor is listed below with its place in the RTL (base line numbers,
unchanged in the ECO sources) and its change.

================  ====  ==============================  ==================================================
Level             No.   Place                           Change
================  ====  ==============================  ==================================================
cpr_lane_group    0     rtl/cpr_lane_group.sv:139       ``quad_0_q`` resets to 1 instead of 0
cpr_lane_group    11    rtl/cpr_lane_group.sv:234       ``quad_3_q`` resets to 1 instead of 0
cpr_lane_group    28    rtl/cpr_ring_node.sv:218        ``out_frame_q`` loses its ring reset
cpr_lane_group    93    rtl/cpr_lane_regs.sv:53         ``error_q`` loads in every cycle without a
                                                        request and holds in the request cycle
cpr_lane_group    97    rtl/cpr_lane_group.sv:233       ``grad_valid_q`` stuck at 1
cpr_loop          28    rtl/cpr_loop_nco.sv:45          ``freq_next`` takes ``freq + Iterm`` in every
                                                        cycle outside a load, not only in the update
                                                        window
cpr_loop          98    rtl/cpr_loop_unwrap.sv:46       ``candidate_q`` is not cleared at a burst load
cpr_top           8     rtl/cpr_loop_filter.sv:63       bit 3 of the positive P rounding constant stuck
                                                        at 0
cpr_top           105   rtl/cpr_ring_node.sv:81         ``u_lane_group_3``'s node starts a packet in any
                                                        state, not only in ``NODE_IDLE``
================  ====  ==============================  ==================================================

The RTL differs from that of the RTL freeze only in the descriptor store's register block
(rtl/cpr_loop_regs.sv), which lies outside the logic of every survivor, and the arguments below
are those of runs/r07_signoff.rst (section 5) and runs/r05_mutants.rst. None of them can change
a port of the top while the chip keeps the interface's rules, and the bench sees only the top's
ports, so no test was added. Lane group 0, 11 and 97 are real changes at the lane group's own
ports that the loop partition does not read. Lane group 28 and top 105 rest on two rules of
the interface that the chip must keep: ``ring_rst_n`` low for at least 5 ``ring_clk`` periods
(section 7.3 of the interface document) and one ring packet outstanding (section 5.1).

- Lane group 0 and 11. After a core reset the wrong tag reaches ``grad_quad`` for one cycle, in
  the pipeline slot whose beat flags the same reset cleared. The loop partition reads group 0's
  tag only in the unwrap, which acts on pilot beats alone, and it does not read the tags of
  groups 1 to 3.
- Lane group 28. During a ring reset a lane group node that was sending or forwarding a
  packet can still pass a frame byte, and the next node, whose framing is held in reset, passes
  it on. Such a byte moves one node a cycle and reaches the loop partition's node, the last on
  the ring, within four cycles of the reset's start. That node's output register is still
  held in reset (the internal ring reset lasts at least 7 periods), so ``ring_out_frame`` stays
  0. The bit that a stray byte can leave in a node (the write bit) is taken again from the next
  packet's first byte.
- Lane group 93. ``error_q`` takes the address decode of the cycle before the request instead
  of the request cycle. The ring node's address register is written at least five ``ring_clk``
  periods before the request edge reaches ``clk``, and it changes only when the node takes a
  new packet, which it does only when idle, so both cycles decode the same address.
- Lane group 97. The loop partition reads only group 0's ``grad_valid``, and uses it only to
  force the sums and the P, I and LMS terms to zero on beats that are not valid. Such a beat
  has no active lane (the top's lane mask is 0 on it, and each lane gates its products by its
  mask), so its sums are already zero, and a zero sum gives zero terms for every shift, since
  each rounding constant lies below 2 to the power of its shift.
- Loop 28. ``Iterm`` is forced to zero on beats that are not valid, and the gap rule keeps every
  valid beat inside its burst's update window (tB-6 to tA+8). The only other nonzero term is
  the one still held in cycle 8 when a core reset cuts a burst. That burst is dropped without
  write-back, the next load sets F again, and inactive lanes output 0, so no port shows it.
- Loop 98. Both designs clear the counter at load, so the stale candidate matters only at the
  first consistent pilot beat. If that beat's quadrant equals the stale candidate, the mutant
  counts a repeat where the design takes a new candidate, and both end with the same candidate
  and the counter at 1. No correction can come before the counter reaches 7.
- Top 8. The positive constant has bit 3 set only for sp = 4 (2^(sp-1)), and every PE that the
  loop partition sees is a multiple of 16, since each lane group sends its phase-error sum
  shifted left by 4 (``grad_pe_q`` in cpr_lane_reduce.sv). (16k + 8) >>> 4 and 16k >>> 4 are
  both k. With the ECO's rounding toward zero the positive constant is 0. The sign-off
  command's proof left this mutant undecided.
- Top 105. The change shows only when a packet's first byte reaches ``u_lane_group_3``'s node
  while it serves or answers a request. The master keeps one packet outstanding, so no other
  packet is on the ring then.
