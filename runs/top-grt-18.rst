Top with its south and north pins in the logic strip, to global route
====================================================================

This run took commit 647a788 from its floorplan to the end of the
global-route stage, on the synthesis of top-grt-17 (whose stamps
match, since the synthesis inputs are the same). It is top-grt-17's
outline, the column sized for 56.7% of its free area (commit 8326049,
whose flow content equals top-grt-17's working tree), with one change:
the south and north pins keep to the logic strip between the banks.
From its floorplan log::

  Logic strip from 127.048 to 178.146 um
  Placed 134 pins on M7 along the south edge from 127.0 to 150.6 um, one each 2.3 free tracks of 311
  Placed 2 pins on M7 along the south edge from 151.1 to 154.1 um, one each 31.0 free tracks of 32
  Placed 135 pins on M7 along the south edge from 154.6 to 178.1 um, one each 2.3 free tracks of 310
  Placed 70 pins on M7 along the north edge from 127.0 to 178.1 um, one each 9.7 free tracks of 669

====================================  ============  ============
Figure                                top-grt-17    top-grt-18
====================================  ============  ============
Placement, SS setup                   +6.9 ps       +31.0 ps
Flat skew at SS / FF, tree estimate   61.2 / 47.0   63.1 / 51.0 ps
Insertion at SS, tree estimate        516.0 ps      516.0 ps
Tap spread at SS, tree estimate       n/a           1.7 ps
Extra GRT iterations                  12            15
GRT 2D gcells over                    4             10
First route, SS setup                 -60.2 ps      -62.8 ps
First route, FF hold                  -10.6 ps      -2.3 ps
After legalization, SS setup          -245.6 ps     -33.6 ps
After the second repair, SS setup     -122.4 ps     +0.1 ps
After the second repair, FF hold      -7.0 ps       +0.5 ps
Overflow in GRT's final table         0             0
Top cells over the free core          60.28%        60.19%
====================================  ============  ============

Every endpoint meets setup and hold at SS and FF at the end of the
stage, by the stage's estimate from global-route parasitics. The worst
setup is g_lane[3].u_refill_queue.count[1]_reg/D at +0.15 ps, the worst
FF hold g_lane[0].u_queue.port0_data[163]_reg/D at +0.54 ps. The
update inputs no longer appear among the worst endpoints.

GRT's final table has no overflow; M4 is the fullest layer at 59.2% of
its resource, M7 the emptiest at 13.5%. The 10 gcells that its 2D stage
left over, one or two tracks each, lie in the middle band (x 139 to
175 um, y 83 to 115 um), where the lane queues' clock gates and the
H-tree's centre stand.

The detailed route of this database started at once (top-route-7).
Not run on it yet: detailed routing, the ECO, the final stages and
sign-off.
