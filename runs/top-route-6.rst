Detailed routes on the 1.45:1 outline, and the outline that follows
=================================================================

Two detailed routes ran side by side at 8 threads each, from the
global-route databases of top-grt-17 (top-route-6) and top-grt-18
(top-route-7, commit 647a788). Both were stopped with every other run when
the machine was shut down, so neither wrote a routed database. Their
markers after each pass, from the stages' logs:

======  ============  ============
Pass    top-route-6   top-route-7
======  ============  ============
0       59,635        56,934
1       23,494        20,746
2       22,361        19,460
5       1,696         1,330 (p. 6)
10      561           n/a
13      125           179
15      36            n/a
16-18   30            n/a
======  ============  ============

Passes took 10 to 30 minutes each. top-route-6 stood at 30 markers
from its 16th to its 18th pass, all around the H-tree's centre and in
the middle band (x 150 to 178 um, y 100 to 112 um). They were end-of-line
keep-outs on M2 and M3 and shorts, some of them against VDD. The
markers of top-route-7 lay at the east side of the middle band (x 165 to
180 um, y 95 to 110 um), among AO22, AO221 and AO222 multiplexer cells,
where cells covered 70 to 80 um2 of each 100 um2 square.

Cause
-----

The cell area per 10 um square of top-grt-18's placement, rebuilt at
commit 8a0bebe with the same flow content, shows the whole column
packed, not one spot. Of the squares with rows, 133 hold 60 to 79% of
their row area in cells and 18 (the channels beside the lanes, left to
the H-tree) under 10%::

   share of row area   squares
   0 to 9%             18
   50 to 59%           4
   60 to 69%           57
   70 to 79%           76
   80 to 89%           1

The clock tree, the repairs and the hold buffers then add about 10% to
the cell area. A route of 24 passes at 10 to 30 minutes each cannot
finish in one run of ``make signoff`` beside the other stages.

top-route-3 (commit 4babc69) routed clean in 95 minutes, with layer
adjustments of 0.25 on M2 and M4 and 0.15 on M3 and M5. Those were
lowered by 10 points in four steps since (top-grt-8 to -10), each time to
clear a few gcells that global routing reported over, so global routing
now passes with less margin than the detailed router needs.

Fix
---

Commit e660d41 plans the lane taller and narrower at the same area
(88.344 x 104.760 um in place of 91.800 x 100.440 um, 56.8% at its
floorplan) and sizes the top's column for 45.4% of its free area. The
column widens by about 12 um and the middle band grows by about 9 um,
inside the die goal of 68,000 um2. A second build adds the layer
adjustments of top-route-3 and a placement density of 0.60 (see
top-grt-19).
