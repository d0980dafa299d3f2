First global route of the top
==============================

The top's global-route stage ran on the repaired tree of top-tree-3 (commit
1a04a7c, the lane's views of lane-route-2 and, from commit 11e2246, of
lane-route-3). It did not finish: the router's extra iterations to remove
overflow ran for over 25 minutes at a time.

Cause
-----

A global route of the same database with one congestion iteration wrote
its congestion report. Summed by 20 x 20 um window, the overflow lies in
the column: east-west over the banks at its south end (windows at x 100 to
140 and 160 to 200 um, y 0 to 60 um) and north-south in the logic strip
and the middle band (x 140 to 180 um, y 60 to 120 um).

Over a bank and over a lane the only free east-west layer is M6, since the
banks block M1 to M4 and the lanes M1 to M5, and M8 and M9 carry power.
Every lane pin that faces a bank across the 2 um gap (the bank covers
84 um of the lane's 98 um pin edge) crosses the bank on M6, beside the requests and
results that cross the lanes. The gcells are 0.57 um, and a flat layer
adjustment of 0.25 left six M6 tracks in each.

Fix
---

Layer adjustments can now be given layer by layer; the top keeps 0.25 on
M2 to M5 and takes 0.05 on M6 and M7, which carry only long wires.

=================================  ==================  ==================
After one congestion iteration     0.25 on every layer  0.05 on M6 and M7
=================================  ==================  ==================
Overflowing gcells                 8,555               1,042
Overflow, horizontal / vertical    7,613 / 4,217       700 / 618
=================================  ==================  ==================

The global-route stage with the new adjustment was still in its overflow
iterations when this pass ended, so the top has no routed database yet.
If overflow remains, the next steps are a wider gap between the lanes and
the banks, or pins of the lanes gathered towards the middle band.
