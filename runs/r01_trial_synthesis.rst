===================================
R01 Trial synthesis at full size
===================================

1. Result
=========

Each level was synthesized at full size with LANES = 4, the clock at 0.714 ns and the SS
libraries in three threshold flavours. The cell counts below come from the synthesis cell
report of that run (``make synth``).

=================  =========  ===========  ==============
Level              Cells      SLVT share   Planned cells
=================  =========  ===========  ==============
cpr_lane_group     59,142     17.5%        65,000
cpr_loop           51,071     18.9%        30,000
cpr_top (own)      7,733      0.3%         20,000
=================  =========  ===========  ==============

2. Decision
===========

LANES stays at 4. A lane group of 59,142 cells is the nearest of the accepted values to the
planned 65,000 (a LANES of 3 would remove about a quarter of the lane logic and move further
away), so no other value was synthesized. The 22.4 GBd goal therefore stands.

The loop partition is 70% over its plan. The tap rotation of 16 complex taps for four groups
(128 byte-split products) dominates it. It stays below the 1.5 times limit of its sign-off
configuration (90,000 cells), and its outline follows the measured area at 62%.

The top's own logic is well under its plan. After placement the repeaters on the 200 um
symbol buses bring it to about 20,600 cells.
