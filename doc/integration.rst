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

The layout figures below are read from the routed layouts of run R14: the lane group of R09,
unchanged, and the loop partition and the top as R14 rebuilt them (build/flow/LEVEL/final.def
and LEVEL.lef, with LEVEL one of the three level names; runs/r09_closure.rst,
runs/r12_control_region.rst, runs/r14_pins_and_budgets.rst). Each row that gives a sign-off
figure names its run.

Release 1.1 is commit 7651e1d. Its ``make signoff`` from a clean checkout (R14,
runs/r14_pins_and_budgets.rst) built these layouts and gave SIGNOFF PASS at every level of
both revisions; the items of section 8 stay open.

2. Outline and pins
===================

2.1 Outline
-----------

The outlines of the three levels and the places of the partitions in the top are given
below (R14, DEF ``DIEAREA`` and the top's ``COMPONENTS``; unchanged since R12). Positions are the lower-left
corners of the placed instances in top coordinates.

================  ===================  ==========  ====================  ===========
Level, instance   Outline (um)         Area (um2)  Origin in top (um)    Orientation
================  ===================  ==========  ====================  ===========
cpr_top           410.400 x 205.200    84,214
u_lane_group_0    188.784 x 62.640     11,825      (12.096, 133.920)     R0
u_lane_group_1    188.784 x 62.640     11,825      (209.520, 133.920)    R0
u_lane_group_2    188.784 x 62.640     11,825      (12.096, 8.664)       MX
u_lane_group_3    188.784 x 62.640     11,825      (209.520, 8.664)      MX
u_loop            363.312 x 43.200     15,695      (23.328, 82.080)      R0
================  ===================  ==========  ====================  ===========

The ingress and egress strips are 12.096 um wide, the north and south margins 8.64 and
8.664 um. The channel between the two columns of lane groups and the one between the loop
partition and the north row are 8.64 um wide, and the one between the loop partition and the
south row is 10.776 um wide. The top uses M1 to M7, so M8 and above are free for the chip's
routes over the block. The top's abstract (cpr_top.lef, section 9) has the same outline.

2.2 Pins
--------

The pins were counted from each level's R14 DEF (the same counts as R08; R12 moved the
``grant_`` pins to the north-west corner, and R14 the loop partition's clocks, resets and ring
pins to x = 158.8 to 161.3 um of its north edge, over its clock trees' root buffers). Every pin shape was moved to its placed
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

3. Supply
=========

3.1 Straps and supply pins
--------------------------

The supply pins of the top are its vertical M7 straps, which run over the whole height of
the die. The chip connects its own grid to every strap of each net from M8 or above. The
straps of every level, read from the R09 DEF and from the top's grid settings
(flow/settings/cpr_top.tcl, ``GRID_STRAPS``), are given below.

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
each of its supply pins at the top. The shares and the figures of the whole runs of R14 are
given below.

================  =========  ============  ============
Level             Limit      VDD, R14      VSS, R14
================  =========  ============  ============
cpr_top           1.5%       0.990%        0.999%
cpr_lane_group    1.5%       0.282%        0.285%
cpr_loop          1.5%       0.545%        0.418%
sum               3.0%       1.817%        1.701%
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

The insertion delay from the top's clock pins to its registers, rising edge at 0 ps input
transition, is given below. It is read from the top's Liberty views of the R14 layout
(``min_clock_tree_path`` and ``max_clock_tree_path`` of cpr_top_ss.lib, cpr_top_tt.lib and
cpr_top_ff.lib, written by ``make handoff``). The rounding change's top views give the same
figures to 0.1 ps.

==========  ===================  ===================  ===================
Clock       SS (ps)              TT (ps)              FF (ps)
==========  ===================  ===================  ===================
clk         303.4 to 353.3       230.0 to 269.0       186.8 to 221.7
ring_clk    201.9 to 233.6       153.3 to 180.2       125.5 to 149.8
==========  ===================  ===================  ===================

The top balances the partitions' insertion delays against its own registers: after the
tree is built, each partition's clock leaf is sized so that the pin's arrival plus the
partition's own insertion meets the top's register mean. The leaf that drives each
partition's clock pin stands by that pin, so that the partition's view, which times its clock
from the pin, holds in the flat design. In the flat timing of the R14 layouts
(``make skew-check``) the partitions' mean clock arrival at SS lies -5.3 to +18.4 ps from the
top's registers on clk (loop partition +3.0 ps, lane group 0 +18.4 ps) and -0.3 to +16.7 ps
on ring_clk, against a 25 ps balance limit; every level's insertion lies inside its timing
view, and every crossing between the levels meets its skew bound at SS and FF in both modes
(runs/r14_pins_and_budgets.rst, runs/reports/flat_skew.txt).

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
Layout                          R14 routed databases                  the base with the scripted ECO stage
                                                                      eco/rounding.tcl on the loop
                                                                      partition: 121 cells added, none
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
(``make eco-bench``), and on the layout (``make eco-layout``): the scripted stage
eco/rounding.tcl adds 121 cells to the routed loop partition of the base revision beside the
loop control register and the rounding registers, joins the new flops to existing clock
leaves and to an existing scan chain, and routes them incrementally. ``make eco-equiv``
proves the routed netlist equal to the patched RTL, and ``make eco-scan-shift`` shifts a
pattern through every chain of the revised partition. The sign-off figures of both revisions
are in the README (targets and results), and the whole runs in
runs/r14_pins_and_budgets.rst. The revision's clock pins, pins, pin order, outline, clock tree and the
placement of every base cell are those of the base (``[frozen]`` in
signoff/cpr_loop_eco.toml), so the chip's floorplan and grid take either revision unchanged.

7. Known limits
===============

The carrier offset range is stated in the specification (section 6.9). All four lanes of a
group share one phase, so the outer lanes drift apart as the offset grows. The limit is a
symbol error rate of 1e-3 over the 1,984 data symbols in the second half of a 4,095-symbol
burst, and it is met within the ranges below.

=========  ===============  ==================
Format     Es/N0            Carrier offset
=========  ===============  ==================
16QAM      24 dB            +-75 MHz
64QAM      30 dB            +-60 MHz
=========  ===============  ==================

64QAM misses the limit at 24 dB even without offset. At 0.5 and 1 GHz of offset (finding
DR-5) the taps converge but the symbol error rate in the second half of the burst is 0.019
and 0.405 (signoff/pending). Both SRAM views are typical only, so every SRAM timing and power
figure is an estimate.

8. Open items
=============

Every level of both revisions is signed off (R14). The items below stay open: they are the
rows of signoff/pending, the project's own algorithm checks at carrier offsets outside the
range that the block tracks (section 7), which is also what finding DR-5 of the design review
leaves open; every other finding passes (doc/design_review.rst).

==========================================  ==================================================
Item                                        Figure and state
==========================================  ==================================================
algorithm_dr_5_symbol_errors_at_0_5_ghz     SER 0.019 in the second half of the burst (known
                                            limit, section 7)
algorithm_dr_5_symbol_errors_at_1_0_ghz     SER 0.405 in the second half of the burst
==========================================  ==================================================

9. Hand-off files
=================

``make handoff`` gathers the files of each revision and level into
build/handoff/REVISION/LEVEL/ (REVISION ``base`` or ``eco``) and ends with a SHA256SUMS file
over all of them. The files of each level are listed below. None of them is committed.

================================  ==================================================
File                              Source
================================  ==================================================
LEVEL.odb                         routed database (build/flow/LEVEL/final.odb; the
                                  revision's loop partition from build/eco/flow/)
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
included because the top's views and GDS are built on them. The revision's lane group files
are the base ones. Its top keeps the base top's netlist, wires and parasitics; its GDS takes
in the revised loop partition, and its timing views are written again over the revised
loop partition's views. The timing views are written from constraints without the ports'
driving cells, so each arc counts only the level's own delay.
