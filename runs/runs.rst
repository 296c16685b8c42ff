=============
Run register
=============

1. Runs
=======

Every flow run that decided something is listed below, newest last. Slacks are at the SS
corner (0.63 V, 100 C) with scan flops, 5% OCV derates and 20 ps setup uncertainty. Clocks
are ideal before the clock tree, so hold figures at placement carry no weight. Overflow and
router DRC counts are blank until the run reaches global and detailed routing. Hold of the
routed runs is the FF figure. R06 slacks are the flow's own timer's; R07 slacks are the
sign-off command's, and the top's rests on the partitions' timing views. R08 flow rows are
the flow's own timer with both corners in one session and the router's extraction, as the
flow stood when they ran; R08 sign-off rows are the sign-off command's. From R09 on, flow
rows time one corner a session on the extraction of the final DEF, and the top's DRC column
counts the flow router's markers (the sign-off routing check of the same tops passes).

.. list-table::
   :header-rows: 1
   :widths: 6 16 14 9 9 9 8 8 11 20

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R01
     - every level
     - synthesis
     -
     -
     -
     -
     -
     -
     - r01_trial_synthesis.rst
   * - R02
     - cpr_top
     - detailed placement
     - -163
     -
     -
     -
     -
     -
     - r02_top_placement.rst
   * - R03
     - cpr_lane_group
     - detailed placement
     - +5.2
     - 0
     - -10.8
     -
     -
     - 7,630
     - r03_placement.rst
   * - R03
     - cpr_loop
     - detailed placement
     - +12.5
     - 0
     - -9.0
     -
     -
     - 9,397
     - r03_placement.rst
   * - R03
     - cpr_top
     - detailed placement
     - +23.0
     - 0
     - -8.7
     -
     -
     - 66,341
     - r03_placement.rst

   * - R04
     - model
     - algorithm checks
     -
     -
     -
     -
     -
     -
     - r04_unwrap_pilots.rst
   * - R05
     - every level
     - mutants
     -
     -
     -
     -
     -
     -
     - r05_mutants.rst
   * - R06
     - cpr_lane_group
     - routed, GDS
     - -9.0
     -
     - +7.8
     - 0
     - 0
     - 7,789
     - r06_routing.rst
   * - R06
     - cpr_loop
     - routed, GDS
     - -114.3
     -
     - +4.1
     - 0
     - 0
     - 9,663
     - r06_routing.rst
   * - R06
     - cpr_top
     - routed, GDS
     - +27.2
     -
     - +10.3
     - 0
     - 0
     - 66,188
     - r06_routing.rst
   * - R07
     - cpr_lane_group
     - sign-off, whole run
     - +1.44
     - 0
     - +6.42
     - 0
     - 0
     - 7,777
     - r07_signoff.rst
   * - R07
     - cpr_loop
     - sign-off, whole run
     - -25.05
     - -774
     - +10.77
     - 0
     - 0
     - 9,894
     - r07_signoff.rst
   * - R07
     - cpr_top
     - sign-off, whole run
     - +29.19
     - 0
     - +8.07
     - 0
     - 0
     - 66,171
     - r07_signoff.rst
   * - R08
     - cpr_lane_group
     - routed flow
     - +4.96
     - 0
     - +6.57
     - 6
     - 0
     - 7,797
     - r08_loop_band.rst
   * - R08
     - cpr_loop
     - global route
     - -21.08
     - -48
     - +8.25
     - 4
     -
     - 
     - r08_loop_band.rst
   * - R08
     - cpr_loop
     - routed flow
     - +0.46
     - 0
     - +10.47
     - 4
     - 0
     - 9,760
     - r08_loop_band.rst
   * - R08
     - cpr_top
     - routed flow
     - +9.93
     - 0
     - +9.41
     - 5
     - 0
     - 
     - r08_loop_band.rst
   * - R08
     - cpr_loop
     - sign-off, whole run
     - +0.48
     - 0
     - +9.27
     - 4
     - 0
     - 7,249
     - r08_loop_band.rst
   * - R08
     - cpr_lane_group
     - sign-off, whole run
     - +6.30
     - 0
     - +5.52
     - 6
     - 0
     - 
     - r08_loop_band.rst
   * - R08
     - cpr_top
     - sign-off, slack and IR
     - +15.63
     - 0
     - +8.91
     - 5
     - 0
     - 
     - r08_loop_band.rst
   * - R09
     - cpr_lane_group
     - sign-off, whole run
     - +6.30
     - 0
     - +5.52
     - 6
     - 0
     - 7,761
     - r09_closure.rst
   * - R09
     - cpr_loop
     - sign-off, whole run
     - +3.44
     - 0
     - +9.47
     - 9
     - 0
     - 7,331
     - r09_closure.rst
   * - R09
     - cpr_top
     - sign-off, whole run
     - +27.41
     - 0
     - +7.30
     - 
     - 1
     - 
     - r09_closure.rst
   * - R09
     - cpr_loop (ECO revision)
     - sign-off, whole run
     - +3.27
     - 0
     - +9.23
     - 
     - 0
     - 
     - r09_closure.rst
   * - R09
     - cpr_lane_group (ECO revision)
     - sign-off, whole run
     - +6.30
     - 0
     - +5.52
     - 
     - 0
     - 
     - r09_closure.rst
   * - R10
     - cpr_top
     - routed (flow), top tree balanced against the partitions
     - +25.99
     - 0
     - +9.44
     - 1
     - 1
     - 
     - r10_balance.rst
   * - R10
     - cpr_top, control region trial
     - global route (stopped, GRT-0232)
     - 
     - 
     - 
     - 176%
     - 
     - 
     - r10_balance.rst
   * - R10
     - cpr_top
     - sign-off, whole run
     - +25.99
     - 0
     - +9.44
     - 
     - 1
     - 
     - r10_balance.rst
   * - R10
     - cpr_top (ECO revision)
     - sign-off, whole run
     - +25.99
     - 0
     - +9.44
     - 
     - 1
     - 
     - r10_balance.rst
   * - R11
     - cpr_top, control region kept whole
     - routed (flow); sign-off failed its IR check (taken back)
     - +14.80
     - 0
     - +6.11
     - 7
     - 1
     - 
     - r11_control_region.rst
   * - R12
     - cpr_top
     - routed (flow), control region kept whole off the channels
     - +31.67
     - 0
     - +7.57
     - 9
     - 1
     - 
     - r12_control_region.rst
   * - R12
     - cpr_top
     - sign-off, whole run
     - +32.18
     - 0
     - +8.09
     - 
     - 1
     - 
     - r12_control_region.rst
   * - R12
     - cpr_top (ECO revision)
     - sign-off, whole run
     - +32.18
     - 0
     - +8.09
     - 
     - 1
     - 
     - r12_control_region.rst
   * - R13
     - every level, both revisions
     - clean make signoff at 958be03, six whole runs
     - +3.27 (cpr_loop_eco)
     - 0
     - +5.52 (cpr_lane_group)
     - 
     - 1 (cpr_top)
     - 
     - r13_clean_signoff.rst
   * - R14
     - cpr_loop
     - routed, pins over the root buffers (R14-1)
     - -9.48
     - -126.90
     - -0.79
     - 
     - 0
     - 
     - r14_pins_and_budgets.rst
   * - R14
     - cpr_loop
     - routed, with -skip_size_down (R14-2, taken back)
     - -17.66
     - -124.13
     - -5.27
     - 
     - 0
     - 
     - r14_pins_and_budgets.rst
   * - R14
     - cpr_loop
     - routed, budgets per corner in repair (R14-3)
     - +1.80
     - 0
     - +11.50
     - 
     - 0
     - 
     - r14_pins_and_budgets.rst
   * - R14
     - cpr_top
     - routed, leaves by the partition pins (R14-4)
     - +41.85
     - 0
     - +7.53
     - 
     - 0
     - 
     - r14_pins_and_budgets.rst
   * - R14
     - every level, both revisions
     - clean make signoff at 7651e1d, six whole runs
     - +1.86 (cpr_loop_eco)
     - 0
     - +5.52 (cpr_lane_group)
     - 
     - 0 (cpr_top)
     - 
     - r14_pins_and_budgets.rst
   * - R15
     - cpr_lane_group
     - routed, spare cells, references by corner (R15-1)
     - -7.70
     - -88.06
     - +6.40
     - 
     - 0
     - 
     - r15_spares.rst
   * - R15
     - cpr_lane_group
     - routed, references chosen on the wires (R15-2; ECO stage)
     - -13.27
     - -106.21
     - 
     - 
     - 
     - 
     - r15_spares.rst
   * - R15
     - cpr_lane_group
     - routed, 15 ps port margin before detailed routing (R15-3)
     - +4.35
     - 0
     - +4.29
     - 
     - 0
     - 
     - r15_spares.rst
   * - R15
     - cpr_loop
     - routed, spare cells, references without SRAM pins (R15-3)
     - +4.06
     - 0
     - +9.62
     - 
     - 0
     - 
     - r15_spares.rst
   * - R15
     - cpr_top
     - routed, spare cells (R15-3)
     - +38.58
     - 0
     - +1.65
     - 
     - 0
     - 
     - r15_spares.rst
   * - R16
     - cpr_top
     - routed, partition drivers sized (R16-1)
     - +38.58
     - 0
     - +1.65
     - 
     - 0
     - 
     - r16_clock_insertion.rst
   * - R16
     - cpr_top
     - routed, no BUFx4 in the tree (R16-2, port buffer lost)
     - +29.05
     - 0
     - +6.24
     - 
     - 0
     - 
     - r16_clock_insertion.rst
   * - R16
     - cpr_top
     - tree stage, tree chosen among cluster sizes (R16-3, stopped)
     - 
     - 
     - 
     - 
     - 
     - 
     - r16_clock_insertion.rst
   * - R15
     - every level, both revisions
     - clean make signoff at 71410ab, six whole runs
     - +3.92 (cpr_loop)
     - 0
     - +1.71 (cpr_top)
     - 
     - 0
     - 
     - r15_spares.rst
   * - R17
     - cpr_loop, hold revision
     - metal-only change routed in a scratch session (R17-1 to R17-5, OpenROAD's Python)
     -
     -
     -
     -
     - 10, 0 after rounds
     -
     - r17_frequency_hold.rst
   * - R17
     - cpr_loop, hold revision
     - stage in the flow (R17-7), final, views; sign-off whole run on the working build
     - +4.39 (flow), +4.08 (sign-off)
     - 0
     - +9.40 (flow), +9.56 (sign-off)
     -
     - 0
     -
     - r17_frequency_hold.rst
   * - R18
     - cpr_loop
     - SLVT share of R14 and R15 by stage, tree to ECO stages rerun with either revision's scripts
     -
     -
     -
     -
     -
     -
     - r18_slvt_share.rst
   * - R19
     - cpr_loop, both revisions
     - clean make signoff at 39b6e86, stopped after the layouts; routed repair and final timing
     - -5.63 (repair stage), -4.90 (rounding revision, final)
     - -7.88
     - +9.16
     -
     - 0
     -
     - r19_descriptor_rebuild.rst
   * - R19
     - every level, both revisions
     - clean make signoff at 14fc5c5 (repair rounds), six whole runs
     - +4.87 (cpr_loop_eco)
     - 0
     - +5.37 (cpr_lane_group)
     -
     - 0
     -
     - r19_descriptor_rebuild.rst
   * - R20
     - model
     - algorithm checks from a first burst and with F preset; make model-check
     -
     -
     -
     -
     -
     -
     - r20_offset_acquisition.rst
   * - R21
     - model
     - offset ranges over 480 bursts; check_algorithm.py --edges --trains 60 and make model-check
     -
     -
     -
     -
     -
     -
     - r21_offset_ranges.rst

Areas are the placed standard-cell and macro area inside the level's core. The top's figure
counts the five partition instances as macros.
