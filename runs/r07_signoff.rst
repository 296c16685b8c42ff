=====================================
R07 Loop reduce and full sign-off
=====================================

1. Loop partition: from -114 ps to -32 ps
=========================================

R06 left the loop partition 114 ps short at SS on the port paths into its 16-lane reduce.
The flow runs below tried the budget first, then the structure. Each ran from synthesis or
the floorplan to the ECO stage at six threads, beside the lane group's sign-off run.

=======  ==========================================  =============  ============  ===============
Run      Change                                      Global route   Router        Result
=======  ==========================================  =============  ============  ===============
run11    group-sum ports keep 60% inside             -117 ps        35 shorts     not extracted
run12    as run11, SRAM pin channel 8.64 um          -117 ps        1,856 left    stopped
run13    group-sum ports keep 50% inside             -160 ps        0, then 8     not extracted
trial    as run11, placement density 0.64            -106 ps        30 shorts     not extracted
run14    pair sums by half, 30% budgets again        -50 ps         0             -31.7 ps
=======  ==========================================  =============  ============  ===============

A looser budget did not bring the port registers nearer their pins. The placer kept them
beside the reduce, east of the SRAM row, 130 um from the pins of groups 0 and 2 (x = 9 to 27
um, registers at x = 148 to 169 um). Two groups' words, 534 wires, then crossed the row on M6,
the only horizontal layer above the SRAMs, or in the corridor under them. The last shorts
stood in the 6 um channel between the west pair of SRAMs, where the inner SRAM's 139 pins are
reached.

In run14 each half sums its own pair of groups, and the pair sums are kept as nets of their
own, all within cycle 6 (specification, section 6.1). The port registers stand at their pins
(grad_6_q[28] at x = 16 um, pin at 9 um), one sum a field crosses the row, and the router left
no marker. The ends that still miss, by up to 31.7 ps, are cycle-6 paths from the west pair
sum over the SRAM row (a BUFx6f drives the crossing, 143 ps into the AO22 beyond it) into the
final add and the cycle-7 registers east of the row. The RTL change is the one that these
reports called for; the bench runs pass bit for bit, since the sums wrap at the same widths.

2. Other fixes found by the first whole runs
============================================

The first whole run of the lane group failed three checks. Structure found two drivers on each
scan output: scan stitching had left the tie and buffer that held the output low before
stitching, on a net that kept the port's name; stitching now removes them. Crossings found
the ring node's handshake unlisted (220 crossings in the lane group, 109 in the loop
partition, 514 at the top); each level now lists its synchronized request and acknowledge,
the words that they qualify, and at the top the two reset inputs. Record needed a first row
of figures in runs/signoff.csv. The loop partition's run also found its unread beat-flag
inputs of groups 1 to 3, which are now listed with their reason.

3. Sign-off runs
================

Each level ran the sign-off command's every check, in func and shift, at SS, TT and FF, one
level at a time at four to six jobs beside the other work. The runs read the layouts of
commit f29afc2 (the loop partition and top from run14 and the top run after it).

================  =======================  =========================================  =========
Level             Verdict                  Figures                                    Time
================  =======================  =========================================  =========
cpr_lane_group    SIGNOFF PASS, 26 checks  setup +1.44 ps, hold +6.42 ps, 33.32 mW    56 min
cpr_loop          SIGNOFF FAIL on slack    setup -25.05 ps (85 of 12,713 ends),       41 min
                  alone, 26 checks pass    hold +10.77 ps, 29.03 mW
================  =======================  =========================================  =========

The loop partition's first run ended FAIL, since its slack miss was listed in signoff/pending
only while the run was under way; its second run, with the same figures, ended SIGNOFF OPEN
with slack as the one open check, and its record check passed against the figures of the
first. The second runs of the lane group and the top are in section 6.

The lane group's mutant run leaves five survivors and the loop partition's two; the top's
three are in section 5. Coverage passes at every level. The DRC deck ran on 36 windows of
each die and found nothing beyond the rule classes that stock blocks break too; the LVS
check traced the GDS's metal to the cells' pins, since the kit has no LVS deck.

4. The project's own checks
===========================

The flat timing (make flat-timing) read every level's routed netlist and extracted
parasitics from the sign-off runs, each partition's with -path for each instance, in one
session a mode and corner. Its table is in runs/reports/flat_timing.txt.

==================  =============  ============  =============  ============
Paths               func SS setup  func SS hold  func FF setup  func FF hold
==================  =============  ============  =============  ============
whole design        -25.26         +26.01        +162.72        +8.46
grad crossings      +283.9         +154.6        +474.9         +79.7
tap crossings       +273.3         +110.7        +475.7         +45.4
lane_in, symbols    +113.2         +106.0        +404.3         +34.7
lane_out, symbols   +102.0         +61.9         +370.6         +40.4
==================  =============  ============  =============  ============

All 84 failing ends lie inside the loop partition and are its own cycle-6 paths; no endpoint
is unconstrained. The shift mode meets by 6.1 ns.

The IR drop, summed over the levels, and each SRAM's power in the workload come from the
whole runs (make power-check). VDD drops 1.99% in all (top 1.24%, lane group 0.26%, loop
partition 0.48%) and VSS 1.89% (1.13%, 0.28%, 0.48%), against 3%; the loop partition's
figure counts the 2 mW of each SRAM that the limits set. The SRAMs take 0.139 to 0.145 mW each, almost all of it the
typical view's leakage, against the 2 mW that the IR analysis counts. Their internal power,
16 uW, is under one percent of what a clock on every cycle would give, which is the gating
of DR-9 at work. The route check holds SLVT at 25.3%, 30.4% and 13.9%, the floorplan check
the utilization at 67.0% and 62.8% and the top channels at 10.80, 10.78 and 6.05 um. The
equivalence check proves each routed netlist equal to the RTL in about a minute a level.

5. Surviving mutants
====================

The bench gained one test for a survivor: dr8_registers now turns the unwrap on in mid-burst,
one consistent pilot short of a correction, which kills the loop mutant that skipped the
counter's clear (unwrap, line 56). The survivors left were each rebuilt by hand and run
against every bench run. Eight cannot change a top-level output from reset:

- lane group 0 and 11 (reset value of quad_0_q, quad_3_q): the tag is read only on pilot
  beats, whose flags the same reset clears;
- lane group 28 (out_frame_q without its ring reset): every node is in reset for at least
  seven periods, and the loop partition's node, which drives ring_out, is still in reset when
  a stray frame byte could reach it;
- lane group 93 (error_q loaded a cycle early): reg_addr cannot change between the two
  cycles;
- lane group 97 (grad_valid stuck at 1): idle beats carry zero sums, and a zero sum gives
  zero P, I and LMS terms for every descriptor;
- loop 28 (freq_next updated outside the window): the integral term is zero outside it;
- loop 98 (unwrap candidate not cleared at load): with the counter at zero the next
  consistent beat sets the candidate in both designs;
- top 8 (bit 3 of the positive rounding constant): bit 3 is set only for sp = 4, and every
  phase error is a multiple of 16.

Top 105 (lane group 3's packet start ignoring its state) matters only for a packet that
reaches a busy node, which the ring protocol never sends. Top 6 (lane group 2's request edge
register stuck at 0) is a real change that this bench cannot see: a CLIP_COUNT clear repeats
over the handshake and drops the clip events in it, and the specification leaves the landing
cycle to the crossing, so the result looks like a later landing. It stays a listed weakness.
The arguments for lane group 0, 11, 28 and 97 and loop 28 rest on how the top drives the
partitions, not on the partitions' own ports.

6. Second runs
==============

The lane group's second whole run, on the frozen RTL, ended SIGNOFF PASS with 27 checks, the
record check included. The top's first run ended FAIL on levels (the lane group's run was
older than the RTL change) and on its inherited slack miss; its second run, started while
the partitions' second runs were under way, ended SIGNOFF FAIL on levels and record, with
slack open: it found the lane group's folder emptied by that run, so it judged no lane group
run and counted the lane groups' power as nothing (52.37 mW against the first run's
156.63 mW). Both items are listed in signoff/pending. A top run after the partitions' runs,
as make signoff orders them, has not been made. The summaries of the last runs are in
runs/reports/.
