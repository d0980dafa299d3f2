Static drop of the top: feed points over the pads, and straps over the lanes' current lines
==========================================================================================

top-ir-2 is ``signoff run --only ir`` on top-signoff-2's layouts (commit
19744b0, top-route-10), with a copy of the top's configuration whose feed
points cover each pad's height: eight points a strap's width apart on
every M9 strap under a 16 um pad, in place of one point at the bump's
centre. The layout and the power are those of top-signoff-2.

========  ===========================  =====================
Net       One point a strap (signoff)  Points over the pad
========  ===========================  =====================
VDD       1.73%                        1.54%, 10.8 mV
VSS       1.86%                        under 1.4% (passes)
========  ===========================  =====================

The check's own analysis script of that run was then run again with one
layer's resistance, or a pair's, set to 0.0001 ohm, to find where the
remaining VDD drop builds. These runs are not part of the repository.

===========================  ==========
Ideal layers                 VDD drop
===========================  ==========
none                         1.54%
M8, M9 and V8                1.40%
M7 and V7                    0.96%
M6 and V6                    1.20%
M6, M7, V6 and V7            0.77%
V5                           1.51%
M5                           0.55%
===========================  ==========

About 1.0 point of the 1.54% is along the lanes' M5 pins. The currents of
the same run show why: the lane's current enters at the centres of its
pin shapes, which are three to each M5 strap (the strap, centred at mid
height, and a short shape at each end). In lane 2 the M5 segments within
5 um of mid height or of the two edges carry 84% of the summed segment
current on M5, and those in between almost none. The nearest M6 strap of the grid lies up to
5 um from those lines, and M5 (0.120 um wide) has about 3.9 ohm a micron.

The fix is a pair of M6 straps, one of each supply, over each of the
three lines of every lane, from a macro grid of the lane (commit of this
record). The request and result pins keep clear of the new straps.
top-ir-3 compares the grids with the lanes' current alone (43.7 mW a
lane, as top-signoff-2's power gave it), on the grid stage's databases
of this commit and of the one before it, with the analysis script of
top-ir-2 and its feed points.

=======================================  ==========
Grid                                     VDD drop
=======================================  ==========
M6 at 5.44 um only                       1.54%
with the pairs over the lanes' lines     0.89%
=======================================  ==========

The cells of the top and the banks add to this. On top-signoff-2's
layout the worst node was in a lane with or without them.
