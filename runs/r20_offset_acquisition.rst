==============================================================
R20 Carrier offset range from a first burst
==============================================================

1. Cause
========

The offset range edge checks and the DR-5 runs preloaded every ONU with state-valid 1, acc at
the channel's carrier phase (0.5 rad) and F at the channel's exact offset. Each burst therefore
started locked in phase and frequency, and the checks could not see acquisition, although
specification 6.9 stated the range for a first burst. A first burst has no valid state and
starts from identity taps and acc = F = 0 (specification 7.1). The checks now start from the
state that their claims name. The offset range edge checks and the DR-5 checks run from
state-valid 0, and a separate set of checks runs the preset procedure of specification 6.9
(identity taps, acc = 0, F at the calibrated offset, STATE_VALID 1). The bench case
dr5_offsets keeps its locked start, since ``case_dr5_offsets(start="locked")`` is the default,
and ``gen_cases.py`` still writes every committed case unchanged (diff of a fresh
``--root`` run against tests/cases, with the bad cases left out as check-cases leaves them).

The other checks were read for the start state that they claim. R2-1 starts from taps away
from identity with acc = F = 0 and no offset, R2-2, R2-3 and the seed sweep start from
identity with acc = F = 0, DR-4 starts from state-valid 0, and DR-10 claims the carry of a
stored state between bursts, which its first burst writes. None of them changed.

2. Checks before and after
==========================

The table compares ``make model-check`` at commit 14fc5c5 (locked start) with the same target
on this change. Crosstalk is that of the taps at the end of the burst, and the SER is over the
data symbols of the second half.

=======================================  ====================  ==============================
Check                                    Locked start          First burst (F preset)
=======================================  ====================  ==============================
offset range edge 16QAM, +-75 MHz        96 of 96 meet         0 of 96 (93 of 96)
offset range edge 64QAM, +-60 MHz        96 of 96 meet         0 of 96 (85 of 96)
offset range lane spread                 2.09 lane steps       no first burst meets (2.25)
DR-5 taps converge at 0.5 GHz            -37.1 dB              -10.3 dB (-36.2 dB)
DR-5 taps converge at 1.0 GHz            -36.8 dB              -12.7 dB (-39.0 dB)
DR-5 symbol errors at 0.5 GHz            SER 0.0186            0.9849 (0.4042)
DR-5 symbol errors at 1.0 GHz            SER 0.4052            0.9768 (0.3987)
DR-5 at 0 GHz, crosstalk and SER         -39.3 dB, 0           -38.9 dB, 0
first burst at 0 MHz, random phase       not checked           86 and 76 of 96 meet
checks run, failed                       18, 2                 28, 11
=======================================  ====================  ==============================

From a first burst at 0.5 GHz the frequency word ends at -0.03 MHz, so the loop never
acquires the offset. The eleven failing checks are listed in signoff/pending with these
figures. The new checks are ``offset range first burst`` and ``offset range preset`` for each
format at the ranges met (section 3), ``offset range edge ..., F preset`` at the target edges,
``offset range first burst ..., random phase`` at 0 MHz with seed 1 (section 3), and
``DR-5 taps converge at ... GHz, F preset``.

3. Ranges met
=============

The edge trains (12 trains of 8 bursts of 4,095 symbols, plus and minus the offset, pilots in
each lane position of a group, descriptor sp 2, si 5, mu_p 2, mu_d 8, err_mode 0, samples at
0.62 of the slicer scale, carrier 0.5 rad from acc at the start) were run at the offsets
below with ``cd model && python3 check_algorithm.py --edges MHZ_16QAM MHZ_64QAM
--preset-error MHZ``, up to four at a time. Each run gives the first-burst figure and the
preset figure at one offset per format. The table gives the bursts of 96 that meet the limit.

==========  ====================  ===================================  =================
Format      Start                 Offset (bursts that meet, of 96)     Range met
==========  ====================  ===================================  =================
16QAM       first burst           0 (96), 0.5 (96), 1 (96),            +-1.25 MHz
                                  1.25 (96), 1.5 (94), 2 (46),
                                  40 to 75 (0)
64QAM       first burst           0 (96), 0.25 (96), 0.4 (95),         +-0.25 MHz
                                  0.5 (95), 1 (19), 2 (0),
                                  30 to 60 (0)
16QAM       F exact, acc 0        40 (96), 45 (96), 50 (95),           +-45 MHz
                                  60 (94), 75 (93)
64QAM       F exact, acc 0        30 (96), 35 (96), 40 (94),           +-35 MHz
                                  50 (86), 60 (85)
16QAM       F off by +-E, acc 0   45 MHz: E 0.1 (96), 0.15 (96),       F within 0.25 MHz
                                  0.25 (96), 0.5 (94). 40 MHz: E 0.1
                                  (96), 0.25 (96), 0.5 (95)
64QAM       F off by +-E, acc 0   35 MHz: E 0.1 (96), 0.15 (93),       F within 0.1 MHz
                                  0.25 (93), 0.5 (83). 30 MHz: E 0.1
                                  (96), 0.25 (93), 0.5 (88). 25 MHz:
                                  E 0.25 (95)
==========  ====================  ===================================  =================

An error of E is taken above the offset on the even trains and below it on the odd ones.
The worst misses at the 64QAM tolerance limit are bursts of train 1 (pilots in lane 3) and
train 4 (pilots in lane 1). That burst of train 4 is also the one miss from a first burst at
0.4 and 0.5 MHz.

With ``--random-phase 1`` the carrier of each burst starts at a random phase. At 0 MHz 86 of
96 first bursts meet the limit at 16QAM and 76 at 64QAM, at the first-burst ranges 79 and 74,
and at the preset ranges with F 0.1 MHz off 75 and 81. Most misses at 0 MHz start 2.2 to
3.0 rad from acc in either direction, and the rest 0.8 to 1.1 rad. The ranges above
therefore hold for the 0.5 rad start of the edge trains only.

Later bursts do not acquire what the first missed. Five bursts of one 16QAM ONU at 10 MHz in
a row, each loading what the one before wrote back, were run with the script below (not
committed). Each missed, with an SER of 0.985 to 0.9995 in the second half, and F ended
between -1,138 and 9,669 units, against the 1,917,396 that 10 MHz needs.

::

  case = gen_cases.Case("later_bursts", 4000, 4000)
  case.describe(0xD0, gen_cases.DEFAULT_16QAM._replace(seed=0xD00))
  channel = gen_cases.Channel(gain=gen_cases.BACKOFF, pol_angle=0.3, pol_phase=0.4,
                              phase=0.5, frequency=10e6, snr_db=24.0)
  case.resize(gen_cases.burst_train(case, 20, [(0xD0, 4095, 0, channel)] * 5))
  case.simulate()

4. The target's own check
=========================

``make model-check`` ran the script with ``|| true`` and needed only a PASS or FAIL line and
every FAIL line in signoff/pending. A script that printed a PASS line and a listed FAIL line
and then raised passed it. The script now prints a closing line with the number of checks run
and failed and exits 3 when a check fails, so a crash (Python's status 1) is told apart. The
target fails on any other status, on a closing line that is missing or disagrees with the
PASS and FAIL lines, on an unlisted failure, and on a row of signoff/pending whose check
does not fail. ``make model-check-selftest`` runs the same
recipe on tests/cases/model_check_bad, which prints a PASS and a listed FAIL line and raises,
with a pending file that also lists the passing check. Its log holds the lines below, and the
self-test passes because the target fails.

::

  check_algorithm.py stopped with exit status 1
  no closing line for 2 checks run, 1 failed
  listed miss: algorithm_offset_range_edge_16qam
  listed but not failing: algorithm_dr_4_first_burst_at_180_degrees

The old recipe's steps on the same case printed
``listed miss: algorithm_offset_range_edge_16qam`` and ended with status 0.

5. Not checked
==============

The RTL was not run. The bench cases are unchanged, and the RTL matches the model cycle for
cycle on them, so the block is expected to behave as the model does. Only one start phase
(0.5 rad) holds the ranges met in ``make model-check``. The random-phase figures come from one
seed, and their checks at 0 MHz fail as listed misses. Offsets between those in the table were not tried, so each range met is
the largest offset tried that passes. The tolerance was tried at its two ends (plus and
minus E on alternate trains), not at values between. Other descriptors, sample levels,
polarization states and Es/N0 were not run.
