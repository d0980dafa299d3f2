Top with a wider column, to global route
========================================

top-route-5 stalled in the column's logic strip, where cells fill 80 to
97% of most 10 um squares. This trial ran commit e2287f4 with one change
in the working tree: the floorplan sizes the column for 56.7% of its free
area in place of 61%, which widens it by 4.752 um to the aspect check's
limit. From its floorplan log::

  Top outline 305.208 x 210.600 um (1.45:1, plan 285 x 205), column 121.608 um, channels 9.72 um, middle band 42.6 um, cells at 56.6% of the free area

The die grows from 63,276 to 64,277 um2, inside the 68,000 um2 goal, and
the bump feed points stay the same 100 and 95.

====================================  ============  ============
Figure                                top-grt-15    top-grt-17
====================================  ============  ============
Column                                116.856 um    121.608 um
Placement, SS setup                   +25.2 ps      +6.9 ps
Flat skew at SS / FF, tree estimate   66.0 / 48.7   61.2 / 47.0 ps
Insertion at SS, tree estimate        542.1 ps      516.0 ps
Extra GRT iterations                  14            12
GRT 2D gcells over                    10            4
First route, SS setup                 -87.7 ps      -60.2 ps
First route, FF hold                  -10.8 ps      -10.6 ps
After legalization, SS setup          -193.4 ps     -245.6 ps
After the second repair, SS setup     -1.2 ps       -122.4 ps
After the second repair, FF hold      -13.1 ps      -7.0 ps
Top cells over the free core          64.73%        60.28%
====================================  ============  ============

Every endpoint but two meets setup at SS after the stage. The worst is
one update input::

  Startpoint: upd_data[21] (input port clocked by clk)
    59.5  478.6  354.6 1322.0 ^ upd_data[21] (in)
          809.1    0.0 1322.0 ^ input547/A (BUFx12f_ASAP7_75t_SL)
                     -122.4   slack (VIOLATED)

The pin lies at x = 108.2 um on the south edge, under the south-west
bank, so its port buffer was placed at (129.2, 15.7) um, the nearest rows
in the logic strip, 36.7 um away along a port net that the repair leaves
alone. The pin drives 59.5 fF with an 809 ps slew. In both builds most
update port buffers stand 35 to 50 um from their pins, since the update
pins spread over the column's whole south edge, banks included. The
second miss is ``scan_out[7]`` at -5.6 ps. Of the 269 pins on the
south edge, 156 lie under the two south banks (x 93.8 to 127.0 um and
178.1 to 211.4 um), whose rows start only beyond their halos. Keeping the update pins, or
their buffers, within reach of free rows is the next change. It was not
made in this session.

The route stage started on this database at 18:46, beside top-route-5,
and its first passes left about 40% fewer markers than top-route-5's on
the narrower column:

======  ============  ===================
Pass    top-route-5   top-grt-17's route
======  ============  ===================
0       78,501        59,635
1       39,135        23,494
2       37,853        22,361
======  ============  ===================

top-route-5 stood at 2,523 markers after pass 12. Neither route had ended
when this record was written.
