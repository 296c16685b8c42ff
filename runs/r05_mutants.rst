=====================================
R05 Mutants and the directed content
=====================================

1. First result
===============

The first mutant runs of the sign-off command, with the twelve bench runs as they were,
missed the bar at every level.

=================  ================  ================  ================
Level              All (26 of 30)    Control (14/20)   After
=================  ================  ================  ================
cpr_lane_group     24                13                27, 18
cpr_loop           25                17                29, 18
cpr_top            24                18                28, 19
=================  ================  ================  ================

2. Cause and fix
================

The survivors sat in logic that no case reached: negative tap saturation, exact ties between
the two components of a pilot correlation, gain shifts other than those of the cases, output
saturation of the butterfly, the clear of CLIP_COUNT, unknown register addresses and the
echo of write data. The lane group's burst-first flag was read by nothing, and its registers
were removed from the RTL as dead logic. Directed bursts were added to the dr3, dr4, dr7 and
dr8 cases, and the bench now compares write echoes and answers at every node while the core
is in reset. Every mutant level passes since then.

3. Survivors left
=================

The survivors that remain change nothing that the ports can show under the interface's
rules (a quadrant tag's reset value while no pilot is valid, a rounding-constant bit below
the phase error's step of 16, a repeated ring request). The lane group's saturating counters
are not driven to 65,535 by any case.
