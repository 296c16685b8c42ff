=========================================
R02 Top placement with a spread scheduler
=========================================

1. Failing path
===============

The first placement of the top missed setup by 163 ps. Every failing path ran inside the
grant scheduler, from the grant register through the lead and gap arithmetic to the queue.

::

  Startpoint: u_scheduler.grant_q[*]
  Endpoint:   u_scheduler.entry_span_q[*]
  slack (VIOLATED)  -163 ps

2. Cause and fix
================

The placer had split the scheduler between the north margin (near the grant pins) and the
channel between the west lane groups, about 65 um apart across ``u_lane_group_0``. The
scheduler, pilot generator, register block and reset synchronizers were then confined to a
region at the west end of the middle row, beside the loop partition's ``burst_`` and
``desc_`` pins, and the grant pins were moved to the west end of the north edge.

=====================  ===========  ===========
Figure                 Before       After (R03)
=====================  ===========  ===========
Worst setup slack      -163 ps      +23 ps
Worst path             scheduler    grant_data to u_scheduler.legal_q
=====================  ===========  ===========
