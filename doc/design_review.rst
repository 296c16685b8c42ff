.. ============================================================================
.. design_review.rst
.. Review findings, fixes and covering tests
.. ============================================================================

=======================================
CPR port tracker design review
=======================================

1. Findings
===========

The plan was reviewed against the requirements before any design work, and each finding came
with a failing case. A second review of the loop algorithm added R2-1 to R2-3, and a review of the loop band
with its SRAMs at the ends (R08) added R3-1 to R3-5, and its first whole runs R3-6; the skew check on R09 added R3-7, and the skew check on R12 and R14's probes added R3-8 and R3-9. R09 closed R3-1 and R3-6, R10 closed R3-7, R12 closed R3-2 and R14 closed R3-8 and R3-9. The review of release 1.1 added R4-1 to R4-6, which R15 and R16 answer, and the review of release 1.2 added R5-1 and R5-2, which R17 and R18 answer; R4-2 stays open. Bench tests are testbench runs selected with
``+case=NAME``, algorithm checks are in model/check_algorithm.py, and flow runs are recorded
in runs/. A finding stays open until its test or run exists and passes. "Passes" means that every bench
run named matches the reference model cycle for cycle and that the algorithm checks named
pass (``make bench`` and ``make model-check`` at the commit of this table). The findings are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 26 18 8

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-1
     - serious
     - East-west buses crossing a full-height loop column had only vertical M7 above it. The 466 um
       detour missed the cycle by about 30 ps.
     - Loop partition as a band between two rows of lane groups, buses on M6 over the lane groups,
       far groups' stage-2 and stage-7 registers in the centre channel.
     - top global route with the partition abstracts, SS setup of stages 2 to 3 and 6 to 7 (runs/)
     - passes: the flat timing of R07 meets every west-to-east symbol path at SS by 102 ps or
       more and every loop crossing by 273 ps or more
   * - DR-2
     - serious
     - The pilot seed lived only in the loop partition, and every pilot reference at the top was
       wrong.
     - Registered ``desc_`` output with the seed read at the load.
     - dr2_seeds
     - passes
   * - DR-3
     - serious
     - The valid bit sat in the ring-written descriptor. Stored state was never used, or a first
       burst loaded unwritten rows.
     - 256-bit state-valid register, set by the write-back and by STATE_VALID.
     - dr3_state
     - passes
   * - DR-4
     - serious
     - A lock half a turn away gives zero phase error, and every soft symbol came out negated.
       Pilots in flight reported a slip again.
     - Complex pilot correlation, quadrant judged against the phase the pilot beat used.
     - dr4_quadrant, check_algorithm.py
     - passes
   * - DR-5
     - serious
     - Group gradients summed in different frames turned the update by 48 degrees at 500 MHz of
       offset.
     - Each lane de-rotates its sample by the group phase for the gradient.
     - dr5_offsets (the bench case starts at the carrier's phase and offset), and
       check_algorithm.py from a first burst and with F preset over the ring
     - with F preset (acc 0) the taps converge at 0.5 and 1 GHz (-36.2 and -39.0 dB). A first
       burst acquires only a small offset and meets the SER limit up to 1.2 MHz at 16QAM and
       0.25 MHz at 64QAM (specification, section 6.9), so from a first burst the taps
       converge at 0 GHz only (-10.3 and -12.7 dB at 0.5 and 1 GHz, listed). Symbol errors at
       0.5 and 1 GHz remain (listed)
   * - DR-6
     - serious
     - Start times on the port's own counter had no shared reference, and a core reset alone shifted
       later bursts by 16 symbols.
     - Delay counted from acceptance, with lead, order and gap rules and dropped grants counted.
     - dr6_grants, resets
     - passes
   * - DR-7
     - serious
     - Rounding toward zero needs a sign-dependent constant, and adding the select in the ECO puts
       about 120 ps on a cycle-7 path.
     - Sign-selected pair registered at load in the base. The ECO changes only the pair.
     - dr7_rounding, ECO cycle-7 timing, cell count and equivalence with bit 2 at 0 (runs/)
     - base mode passes; ECO mode passes: cpr_loop_eco whole run (R14: SS setup +1.86 ps, 121
       cells added, its bench of every case against the reference model, which rounds as
       the base with bit 2 at 0) and ``make eco-equiv`` (routed netlist equal to the patched
       RTL)
   * - DR-8
     - serious
     - Ring and core copies of a register disagreed after one reset alone.
     - The core copy is the only one, status 2 while the core is in reset.
     - dr8_registers, resets, ring_traffic +ringresets
     - passes
   * - DR-9
     - minor
     - An SRAM clocked every cycle takes about 3.9 mW against the 2 mW counted for IR.
     - Each SRAM is clocked only in its access cycles.
     - SRAM instance power and loop IR (runs/)
     - passes: 0.139 to 0.145 mW an SRAM in the workload (R07), an estimate from the typical-only
       SRAM view
   * - DR-10
     - minor
     - SRAM C could not hold three state fields, and a shorter stored phase is rounded at each
       write-back.
     - SRAM C holds acc and F, the frequency word is F[31:16].
     - dr10_carry
     - passes
   * - DR-11
     - minor
     - At 90,000 cells a lane group the sizing rule picks LANES = 3 and 16.8 GBd, though the level
       would fit.
     - No change. The plan's size is the target, and a lower LANES is a listed miss.
     - trial cell counts per LANES (runs/)
     - done (R01, LANES = 4)
   * - R2-1
     - serious
     - The update ``h + mu grad`` moves the taps along the gradient of the squared error, so they
       diverge from the first pilots on.
     - ``h - mu grad``.
     - review2, check_algorithm.py
     - passes
   * - R2-2
     - serious
     - A correction from one pilot beat turned both polarizations when one pilot was disturbed or X
       and Y disagreed.
     - Eight consecutive pilot beats with one nonzero quadrant in both polarizations. Four were
       not enough: one seed in 16 gave a false half turn with swapped polarizations.
     - review2, check_algorithm.py
     - passes with 8 pilot beats
   * - R2-3
     - serious
     - Before the unwrap acted, pilots a quarter turn away pulled good taps toward the rotated
       solution.
     - Discard the gradient of a pilot beat whose pilots show one nonzero quadrant in both.
     - review2, check_algorithm.py
     - passes
   * - R3-0
     - serious
     - With the SRAMs side by side at the middle of the band, the cycle-6 pair sum crossed 130 um
       over them with no room for a buffer (-25.05 ps at SS, R07), and the corridor beneath
       them made the top 95,188 um2, over its 89,000 um2 goal.
     - SRAMs at the band's two ends, pins facing inward, band 43.20 um tall (specification,
       section 8.2).
     - R08 loop whole run, check-floorplan
     - slack passes (R08)
   * - R3-1
     - moderate
     - 18 of 268 SRAM input pins have a slew over 227 ps at SS, the last point of the SRAM
       view's tables (state store 2 ``addr_in[0]`` 293.7 ps). The address net runs 297 um from
       one buffer at the west end to both east SRAMs. Sign-off's electrical check holds them to
       320 ps only.
     - Every net of the loop partition is held to 227 ps (``set_max_transition`` on the design,
       since the timer takes no pin there). Only the SRAM address nets reached it, and repair
       buffered them: the worst SRAM input slew at SS is 109 ps (R09).
     - the SRAM input slews on the routed R09 database (runs/r09_closure.rst)
     - passes
   * - R3-2
     - minor
     - The scan swap deletes each flop and creates its scan twin outside the top's control
       region, so 6 of the 361 control cells stand in it (R08 top, R07 alike).
     - Putting each scan twin into the old flop's group (R09 trial) pulled the scheduler's
       registers about 80 um from the grant pins: -16 ps at SS after routing and four router
       faults after the repair. Extending the region up the ingress strip to grant pins at the
       north-west corner (R10 trial, runs/r10_balance.rst) overflowed global routing at the
       mouth of the channel by u_lane_group_0 (176%). A 24 um box under the grant pins
       instead (R11, runs/r11_control_region.rst) put all 361 cells in the region and met
       timing, but the top's IR drop reached 1.74% against 1.5% where the clock leaves of the
       middle-row box gather; taken back. R12 (runs/r12_control_region.rst) keeps that
       box 6 um off the channels: 361 of 361 in the region, IR 0.99%, timing met.
     - check_floorplan.py ``control region`` (failed on R08 to R10; 361 of 361 on R11 and R12), and the top's whole run of R12 (ir)
     - passes
   * - R3-3
     - minor
     - The 10% SRAM derate covers the SRAMs' delays, not their 50 ps setup and hold checks.
       With 55 ps the worst FF hold into an SRAM falls from 22.06 to about 17 ps.
     - Specification section 3 now says so. Both margins still pass.
     - R08 loop whole run (slack)
     - passes
   * - R3-4
     - minor
     - The specification gave 9 to 11 um channels; the R08 top has 8.64, 10.78 and 8.64 um.
     - Text corrected (section 9).
     - check-floorplan (channel width)
     - passes
   * - R3-5
     - minor
     - A pin may stand over an SRAM (scan_out[4] 0.06 um inside state store 2), since the pin
       tracks skip supply straps only. The pin is on M5, above the SRAM's M1 to M4.
     - None needed while the pins stay on M5.
     - R08 loop routing, 0 rule markers
     - passes
   * - R3-6
     - serious
     - Found by the R08 top whole run, not by the review: the static drop at the top reaches
       2.49% on VDD and 2.23% on VSS at the loop partition, against the top's 1.5% share
       (1.24% in R07). The 43.20 um band has 8 M6 supply pins a rail instead of 12.
     - The analysis feeds a partition's whole current into the middle of each supply pin. The
       nearest M7 strap stood 3.9 um from the loop partition's middle, and 5 mA a pin over that
       much M6 gave the drop. The top's M7 pairs now straddle the loop's middle and its M6
       pairs stand within 0.72 um of the lane groups' middles.
     - the top's whole run (ir), runs/r09_closure.rst
     - passes (R09 0.99% VDD, 1.00% VSS, worst at a lane group)
   * - R3-7
     - minor
     - Found by the project's skew check on R09, not by the review: the top's tree gives every
       partition's clock pin the same arrival, so the loop partition, whose own tree is about
       20 ps longer than a lane group's, stood 43.7 ps after the top's registers at SS (25 ps
       balance limit).
     - After the tree, each partition's clock leaf takes the size that brings its pin arrival
       plus its view's insertion nearest the top's register mean (flow/cts.tcl).
     - skew-check on the R10 top, runs/r10_balance.rst
     - passes (R10: loop partition +16.8 ps, lane groups +4.7 to +17.6 ps at SS)
   * - R3-8
     - minor
     - Found by the project's skew check on R12, not by the review: the loop partition's
       ring_clk registers stood 0.04 ps past its FF view. Its clock pins stood 52 and 73 um
       from their root buffers, a wire that the view times from an ideal source, and the top's
       leaves for the partition pins stood up to 68 um from them once the top was rebuilt.
     - The partition's clock pins stand over its root buffers, and the top places each
       partition pin's leaf by that pin (specification, section 9.1).
     - skew-check on the R14 layouts, runs/r14_pins_and_budgets.rst
     - passes (R14: every level inside its view, no row listed)
   * - R3-9
     - moderate
     - Found in R14's probe sessions, not by the review: with both corners in one session the
       port budgets count from another reference register than sign-off's one-corner sessions
       take, so the repair stages judged the loop partition's tap outputs 17.6 ps better than
       sign-off, and left them 9 to 18 ps short.
     - Repair counts the late budgets from the slow corner's reference register and the early
       ones from the fast corner's (flow/open.tcl, loop partition).
     - the loop partition's ECO stage and final timing against its sign-off slack,
       runs/r14_pins_and_budgets.rst
     - passes (R14: +0.23 ps in the ECO stage, +1.80 ps final, +2.07 ps at sign-off)
   * - R4-1
     - moderate
     - Loop changes are approved after a field trial, so they arrive when masks exist. With no
       spare cells, the smallest such change (the rounding change added 121 cells) needs new
       masks on every layer.
     - Spare clusters at every level, by the logic that loop changes touch, inputs tied, flops on
       their clock and a scan chain (specification, section 8.5; flow/spares.tcl).
     - check-floorplan's spare checks on the R19 placements, and its bad case
       tests/cases/floorplan_bad/cpr_lane_group_spares; runs/r15_spares.rst
     - passes (R19: 41, 36 and 13 clusters, 1.66, 1.54 and 1.43% of the cell area)
   * - R4-2
     - moderate
     - The top's clk insertion at SS was 303.4 to 353.3 ps in R14, about half the period, and
       rose 25 to 33 ps with no stated cause. The chip times the block's ports against its own
       clock, so a long trunk costs OCV at those crossings.
     - Cause found: the tree builder balances the top to the partitions' views, and the loop
       partition's new views and a four-level trunk added the rise. The floorplan allows about
       300 ps (specification, section 9.1). Three changes of the top's tree were tried; none held
       on both R14's and R15's layouts, and the top keeps its tree. A trunk built by the flow is
       left for a later release.
     - runs/r16_clock_insertion.rst, and the insertion of every level in the integration notes
     - open (R19: 280.4 to 334.2 ps at SS in the top's view, its middle about 7 ps above
       300 ps; 320.4 to 355.5 ps at the top's registers in the flat timing)
   * - R4-3
     - minor
     - Lane group 0's clk registers stood 18.4 ps after the top's at SS in R14, where the other
       lane groups lay within 4.8 ps.
     - Cause found: its leaf was driven by a BUFx8 on a 131 um branch, too late for any leaf
       size. R15's tree no longer has that branch, and sizing such drivers changed nothing on it.
     - skew-check on the R19 layouts, runs/r16_clock_insertion.rst
     - passes (R19: lane groups -8.3 to +3.1 ps on clk at SS, lane group 0 +3.1 ps)
   * - R4-4
     - minor
     - Port budgets counted from per-corner reference registers in the loop partition only, and
       the repairs chose those registers before any wire was estimated.
     - References by corner at every level, chosen again on the estimated wires, SRAM clock pins
       left out as sign-off leaves out blocks; the lane group's repairs ahead of detailed
       routing keep 15 ps in hand on its ports (flow/open.tcl).
     - each level's final timing against its sign-off slack, runs/r15_spares.rst and
       runs/r19_descriptor_rebuild.rst
     - passes (R19 sign-off and flow final timing: lane group +6.18 / +5.37 and +5.76 / +5.36 ps, loop partition +4.88 / +8.73 and +5.08 / +8.71 ps, top +33.72 / +8.95 and +33.83 / +8.95 ps)
   * - R4-5
     - minor
     - The loop partition's own IR drop rose from 0.35 to 0.55% (VDD) in R14 with no stated
       cause.
     - Cause found: three clock buffers of 61 uW on one rail piece mid-way between M5 straps, in
       a tree with fewer, larger drivers. No change, since the drop lies inside the 1.5% share.
     - the R14 drop map, runs/r15_spares.rst
     - passes (R19: 0.350% VDD and 0.414% VSS, 1.5% share)
   * - R4-6
     - minor
     - The notes did not say what the sign-off command leaves out on this kit: DRC on a sample of
       windows, no antenna rules, LVS without device extraction, one set of RC rules, no glitch
       power, typical-only SRAM views, compare points left to random cycles, and the surviving
       mutants' arguments.
     - The integration notes and the README state them per level, with the counts of R19 and
       the extra DRC draws made at the release.
     - doc/integration.rst, section 11
     - passes
   * - R5-1
     - moderate
     - The base and rounding revisions store DESC bits 31:30 and read them back as written
       (cpr_loop_regs.sv passes the write word to the descriptor SRAM whole), while the
       interface gives them as not stored, reading 0, and the model masks them. No case wrote
       those bits, so no run saw it.
     - The register block writes bits 31:30 to the descriptor SRAM as 0 and returns 0 there on
       a read, in the base RTL and so in both revisions. The other registers return only
       their fields. The loop partition of both revisions was laid out again (R19).
     - ``+case=dr8_registers`` writes DESC of ONU 0x81 with bits 31:30 set, reads it back at
       once and after the stream, and runs the ONU's burst, on both revisions. It fails on the
       descriptor store of commit bea9990
     - passes
   * - R5-2
     - minor
     - The loop partition's SLVT share rose from 27.6% (R14) to 31.0% (R15), a point from the
       32% limit, when the spares came in, with no stated cause.
     - Cause found: the setup repair after the clock tree resizes the whole partition, and on
       R15's inputs (spare flops on the tree, references chosen again) it left about 2,300 more
       SLVT cells on met tap rotation paths, which the global routing repair did not give back.
       The spare clusters did not push critical logic into SLVT. R19's rebuild came out at
       27.5%. Power recovery after global routing is left for later.
     - runs/r18_slvt_share.rst (stage databases of R14 and R15, stage reruns with either
       revision's scripts)
     - passes (R19: 27.5% of 32%); recovery not tried

2. Status
=========

Every bench test above ran, and passed, in the sign-off command's whole runs of R07 at the RTL
freeze (commit f29afc2), and again in those of R19 (commit 14fc5c5) with the descriptor steps
of dr8_registers. The algorithm checks run in the landing test, where the eleven checks of the
offset range and DR-5 fail as listed misses (signoff/pending). The
sustained workload (``+case=workload``) measures the throughput and gives the activity for
DR-9. Every bench test compares all outputs with the reference model in every cycle.
