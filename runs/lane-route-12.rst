Lane with a wire channel above the replay files
===============================================

lane-route-12 ran commit 693f33b with the change that commit 6d92299
then took in its working tree: the replay files sit 4.32 um below the
core's north edge, and the rows in the channel above them, from the core's
west edge to the third file's halo, are taken out after cutting the rows
at the macros. lane-route-11 had the same channel with its rows left in,
and the placer filled them with the replay logic.

=====================================  ===============  ===============  ===============
Figure                                 lane-route-10    lane-route-11    lane-route-12
=====================================  ===============  ===============  ===============
Channel above the replay files         none             4.32 um, rows    4.32 um, no rows
Register clock, late spread, clock     53.6 ps          30.5 ps          34.6 ps
Detailed route                         0 markers        0 markers        0 markers
ECO route                              0 markers        199 markers      0 markers
Pins over the slew limit after ECO     1                n/a              0
Register clock, late spread, final     116.4 ps         n/a              44.0 ps
Latest register clock at SS            301.7 ps         n/a              242.4 ps
SS setup / FF hold, final              +0.9 / +9.0 ps   n/a              +1.0 / +8.8 ps
=====================================  ===============  ===============  ===============

The ECO's route went from 266 markers to none in four passes. The own
checks on its layout, run one at a time: utilization 62.10% of the core
less its macros, SLVT 15.2% of cells, hold buffers 1.74% of cell area,
each passing.

lane-signoff-9 ran the sign-off command on it at commit 0d7c16c, whose
configuration still held the lane's two pending rows, with the lock
compared.
Every check on the layout passed. The run failed only on the two
pending rows that no longer matched a miss and on the record, whose
wire length (193,910 um) lay 3.5% under runs/signoff.csv::

  fail pending/port_skew/*: nothing fails under the pending row mkv_lane:clocks:port_skew/*: remove the row
  fail pending/slew/*: nothing fails under the pending row mkv_lane:electrical:slew/*: remove the row
  fail wire_length_um: 1.9391e+05, recorded as 2.0101e+05 (within 4.02e+03)

Commit 6d92299 removes the two rows and takes the run's figures into
runs/signoff.csv. lane-signoff-10 then ran the command again on the same
layout at that commit::

  SIGNOFF PASS mkv_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout picture is ``runs/mkv_lane-route.png``.

The top's tree stage on this lane (top-grt-21) estimates flat skew at
60.6 ps at SS and 49.6 ps at FF, insertion at 530.7 and 291.5 ps, and the
taps 2.2 and 1.7 ps apart, against 118.3 ps of flat skew at SS on the lane
of lane-route-10.

top-grt-21 then ran the top's tree, clock and global-route stages of
commit 8833dea, with this lane's working-tree change, on top-grt-20's
stitched placement and this lane's views. The global route has no
overflow (2 gcells over in its 2D stage). Setup at SS stood at -76.3 ps
after the first route, -21.3 ps after legalization and -43.7 ps (TNS
-1,012.3 ps) after the second repair, worst on the result port registers
``res0_data[9]_reg`` to ``res0_data[68]_reg``; FF hold ended at -1.8 ps.
On the lane of lane-route-10, top-grt-20 had ended at -1.9 ps. The
cause, which lies in the paths from the lanes' result outputs through the
merge with the new lane views, was not read in this session, and the top
was not routed on this lane.

