Top global route with the first layer adjustments
=================================================

The layer adjustments of M2 to M5 had been lowered twice (to 0.15 on M2
and M4 and 0.05 on M3 and M5) to quiet GRT's 2D congestion report. The
grt stage now judges GRT's final table, and top-route-4's detailed route
on the lower settings kept about twice top-route-3's markers at each of
its first four passes. This probe ran the grt stage of commit 528ef20 on
top-grt-13's clock database with 0.25 on M2 and M4 and 0.15 on M3 and
M5, and was stopped once its first route and first timing were in.

From the stage's log::

  [INFO GRT-0102] Start extra iteration 19/50
  Total          4244983       1679681           39.57%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 1114811 um
  GRT's 2D stage left 27 gcells over, listed in build/mkv_top/reports/congestion_2d.rpt; its last table shows no overflow

=====================  ==============  ==============
Figure                 top-grt-13      top-grt-14
=====================  ==============  ==============
M2, M4 / M3, M5        0.15 / 0.05     0.25 / 0.15
Extra iterations       11              19
Final overflow         0               0
Wirelength             1,070,589 um    1,114,811 um
M4 usage               61.33%          65.39%
SS setup, first route  -94.2 ps        -82.7 ps
=====================  ==============  ==============

The probe read lane-route-9's views while its clock stage had been built
on lane-route-8's, so its hold figures (-24.8 ps at FF) do not compare.
Commit 1859be4 took the first settings back, and commit 54a3705 undid it
after top-grt-16 (see top-grt-15). No repair, detailed route
or sign-off ran on this probe.
