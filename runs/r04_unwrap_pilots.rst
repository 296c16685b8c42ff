=============================================
R04 Pilot count of the quadrant correction
=============================================

1. Failing check
================

With four consistent pilot beats required, the algorithm check over 16 pilot seeds
(``model/check_algorithm.py``) gave one false half-turn correction on a burst whose
polarizations were swapped and whose carrier phase was already right.

::

  FAIL R2-2 swapped polarizations over pilot seeds: bursts with a quadrant correction 1 of 16 [9]

2. Cause and fix
================

With swapped polarizations the two pilot correlations are conjugates of each other, so both
show the same quadrant (a half turn) exactly when the X and Y pilots are opposite, one pilot
in four. Pilots 6 to 9 of seed 9 were all opposite. The rule now asks for eight consecutive
consistent pilot beats, which a random pilot sequence meets with a probability of 4^-8 per
window. The model, the RTL constant and the specification changed together, and the bench
cases were generated again.

==================================  ===============  ===============
Check                               Four pilots      Eight pilots
==================================  ===============  ===============
R2-2 over 16 seeds                  1 of 16 false    0 of 16
DR-4 first burst at 180 degrees     corrected after  corrected after
                                    317 symbols      445 symbols
DR-4 90 degree slip                 326 symbols      454 symbols
R2-3 largest tap move               0.0595           0.0576
==================================  ===============  ===============

3. Still open
=============

The DR-5 symbol-error checks at 0.5 and 1 GHz fail under either rule. The four lanes of a
group share one phase, so the outer lanes are off by up to three symbols' rotation. They are
listed in signoff/pending.
