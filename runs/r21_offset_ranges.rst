==============================================================
R21 Carrier offset ranges over 480 bursts
==============================================================

1. Cause
========

Specification 6.9 gave the ranges met as +-1.25 MHz (16QAM) and +-0.25 MHz (64QAM) from a
first burst and +-45 and +-35 MHz with F preset, each the largest offset tried at which all
96 bursts of the 12 edge trains met the SER limit (R20). Run over 60 edge trains (480 bursts,
the 12 trains of R20 among them), 476 of 480 bursts meet the limit at +-45 MHz and 470 at
+-35 MHz with F preset, and 479 at +-1.25 MHz from a first burst. At a miss rate of 1 to 3 in
100, a sample of 96 bursts often holds no miss, so the ranges of R20 did not hold as stated.

2. Change
=========

``model/check_algorithm.py``:

- The range checks (``offset range first burst`` and ``offset range preset`` of each format)
  run 60 edge trains (``RANGE_TRAINS``) in place of 12. The edge checks at the target edges,
  the lane spread and the random-phase checks keep 12 trains and their figures.
- The ranges checked are those that all 480 bursts meet (section 3): +-1.2 and +-0.25 MHz
  from a first burst, +-27.5 and +-20 MHz with F preset within 0.25 and 0.1 MHz.
- A check that misses prints how many of its misses lie at plus and at minus the offset
  (carrier at +0.5 rad), and ``--trains N`` sets the number of trains in ``--edges`` mode.

The rows of signoff/pending keep their figures; the text of four rows names the new ranges.
Specification 6.9, integration notes section 8, the design review's DR-5 and the README row
state the new ranges.

3. Ranges met
=============

Each setting was run with ``cd model && OMP_NUM_THREADS=1 python3 check_algorithm.py --edges
MHZ_16QAM MHZ_64QAM --preset-error MHZ --trains 60``, twelve runs side by side and then five.
Each run gives the first-burst and the preset figure at one offset per format; the figures
used are those whose start matches the row (preset error 0.25 MHz for 16QAM, 0.1 MHz for
64QAM). The table gives the bursts of 480 that meet the limit.

==========  ======================  ====================================  ===========
Format      Start                   Offset in MHz (bursts that meet)      Range met
==========  ======================  ====================================  ===========
16QAM       first burst             0.5, 0.75, 0.9, 1.0, 1.1, 1.2 (480),  +-1.2 MHz
                                    1.25 (479)
64QAM       first burst             0.05, 0.1, 0.15, 0.2, 0.25 (480),     +-0.25 MHz
                                    0.3 (479)
16QAM       F off by +-0.25 MHz     20, 25, 27.5 (480), 30 (479),         +-27.5 MHz
                                    35 (477), 40 (477), 45 (476)
64QAM       F off by +-0.1 MHz      10, 15, 20 (480), 22.5 (478),         +-20 MHz
                                    25 (477), 30 (474), 35 (470)
==========  ======================  ====================================  ===========

An error of E is taken above the offset on the even trains and below it on the odd ones. At
+-20 MHz, 64QAM with F 0.15 MHz off meets the limit in 479 of 480 bursts and with F 0.5 MHz
off in 464. 16QAM at +-25 MHz with F 0.5 MHz off meets it in 480 of 480. The tolerances of
specification 6.9 were left as they were.

Every burst that misses with F preset lies at minus the offset, with the carrier starting at
+0.5 rad, so offset and start phase have opposite signs. That holds at every preset setting
above (1 to 10 misses each) and at the target edges of ``make model-check`` (3 of 3 misses
at 16QAM, 11 of 11 at 64QAM). The worst burst at each preset setting beyond the range is in
train 37, 40 or 41 (train 47 at 64QAM with F 0.15 MHz off), pilots in lane 1 or 3. The two
first-burst misses lie one at each sign: 16QAM at +1.25 MHz (train 28, SER 0.0015) and 64QAM
at -0.3 MHz (train 4, SER 0.0015).

A range met by all 480 bursts bounds the miss rate there below 0.62% at 95% confidence, if the
bursts are taken as independent draws.

With ``--random-phase 1`` and F 0.1 MHz off at the preset ranges (``--edges 27.5 20
--preset-error 0.1 --random-phase 1 --trains 60``), 400 of 480 bursts meet the limit at 16QAM
and 404 at 64QAM; the misses start 0.7 to 3.0 rad from acc.

4. The check
============

The range check is the same function as the edge checks of ``--edges`` mode. At the former
ranges it fails over 480 bursts: ``--edges 45 0.25 --preset-error 0.25 --trains 60`` printed
``FAIL offset range edge 16QAM, F preset`` with 476 of 480, and ``--edges 1.25 35
--preset-error 0.1 --trains 60`` printed FAIL lines for 16QAM first bursts (479 of 480) and
64QAM with F preset (470 of 480).

``make model-check`` on this change: 28 checks run, 11 failed, every failure a listed row and
every listed row failing; it took 5 min 3 s with four sweep runs beside it (1 min 45 s with
12 trains and nothing beside it).

5. Not done
===========

The testbench was not run on the new settings; the block's outputs are those of the model
cycle by cycle in every bench case, and no RTL, constraint or layout changed. Offsets between
the settings tried were not run, so each range is met at its edge and assumed inside it.
