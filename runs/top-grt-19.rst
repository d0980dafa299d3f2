Top on the wider column, to global route
========================================

Two builds of commit e660d41 ran side by side from a clean build folder,
on the lane of lane-route-10 (88.344 x 104.760 um). top-grt-19 kept the
placement density of 0.66 and the layer adjustments of 0.15 on M2 and M4
and 0.05 on M3 and M5. top-grt-20 had, in its working tree, the density
of 0.60 and the adjustments of top-route-3 (0.25 on M2 and M4, 0.15 on
M3 and M5), which commit 8833dea then took. From the floorplan log::

  Top outline 309.960 x 219.240 um (1.41:1, plan 285 x 205), column 133.272 um, channels 9.72 um, middle band 51.2 um, cells at 45.3% of the free area
  Logic strip from 123.592 to 186.354 um

Cell area per 10 um square at placement, as a share of the square's row
area, over every square with rows (the squares under 10% are the
channels beside the lanes, which hold the H-tree):

===============  ============  ============  ============
Share            top-place-3   top-grt-19    top-grt-20
===============  ============  ============  ============
0 to 9%          18            28            19
10 to 49%        0             40            37
50 to 59%        4             45            107
60 to 69%        57            86            37
70 to 79%        76            1             0
===============  ============  ============  ============

At 0.66 the placer packs the middle of the column to 60 to 67% and leaves
the strip's north and south ends nearly empty. At 0.60 nearly every square
of the column holds 50 to 62%.

====================================  ============  ============
Figure                                top-grt-19    top-grt-20
====================================  ============  ============
Placement, SS setup                   +24.4 ps      +8.5 ps
Clock stage, SS setup                 +0.5 ps       -2.0 ps
GRT 2D gcells over                    4             2
Fullest layer in GRT's final table    M4 53.4%      M4 55.1%
First route, SS setup                 -65.7 ps      -77.5 ps
First route, FF hold                  -2.5 ps       -3.5 ps
After the first repair, SS setup      -32.3 ps      -5.9 ps
After legalization, SS setup          n/a           -32.2 ps
After the second repair, SS setup     n/a           -1.9 ps
After the second repair, FF hold      n/a           +10.0 ps
Top cells over the free core          n/a           49.16%
====================================  ============  ============

top-grt-19 was stopped in its hold repair once top-grt-20 had ended,
since the second build was ahead on every figure that decides the route.
top-grt-20's stage took 30 minutes beside other runs, its placement 17.
No overflow in GRT's final table of either build. The worst setup
endpoint after the stage is one result port register at -1.9 ps, which
the ECO stage repairs after routing.

The tree stage's estimate of flat skew rose to 118.3 ps at SS (63.1 ps in
top-grt-18), and its cause lies in the lane: one of its clock nets runs
round a replay file, and its registers arrive up to 301.7 ps late
(lane-route-10). The taps stay 1.9 ps apart at SS and 1.5 ps at FF.

The detailed route of top-grt-20 started at once (top-route-8).
