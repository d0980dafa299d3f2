First detailed route of the top
===============================

The route stage (24 passes at most, 8 threads) started from top-grt-5's
database on commit 4b0c6e7. This record was written while the run was
still going, after its fifth pass; the run was not carried to its end,
so the top has no routed database yet.

==========  ==========  ==============
Pass        Markers     Elapsed
==========  ==========  ==============
0           59,529      about 14 min
1           25,966      about 13 min
2           23,561      about 13 min
3           11,673      12.7 min
4           10,058      8.2 min
==========  ==========  ==============

For comparison, the lane's route (lane-route-3) began at 14,465 markers
and reached 0 in eight passes of about 2 minutes each.

After pass 3 most markers lay on M4 and M5:

=================  ======  ======
Marker             M4      M5
=================  ======  ======
eolKeepOut         1,662   2,637
Short              1,197   378
Metal spacing      1,175   279
Rect only          1,096   0
End of line        27      491
=================  ======  ======

Pass 0 took 12 GB of memory (peak 14.3 GB by pass 3). The rect-only
markers on M4 are a class that the lane's route did not show. The M4 pins
of the banks and the lanes are the first place to look, once a finished
route writes its marker file.
