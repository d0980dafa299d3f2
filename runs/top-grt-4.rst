Fourth global route of the top: pins clear of the straps, and the layer derating
================================================================================

Run on commit 64c17bb (pins kept a free track away from the power straps;
request and result pins four free tracks apart from y = 43.0 to 163.3 um),
with the lane's views of lane-signoff-2, from the floorplan to the global
route.

After the tree and its repair: setup at SS -138.9 ps (TNS -553.8 ps),
hold at SS +17.0 ps and at FF +2.8 ps, utilization 63.32%. The worst setup
endpoints are the lanes' scan_in pins, reached from the top's scan_in
ports in the flow's functional constraints, where scan_en is left free.

A global route of the same database with one congestion iteration (a
probe outside the flow, 4 threads) overflowed by 835 tracks. The die-edge
gcells were nearly clear (about 40 tracks). The rest lay in the column:

* north-south in the middle band and the logic strip (x 120 to 200 um,
  y 60 to 100 um), on M3 and M5 (215 and 163 tracks);
* east-west over the south banks (x 120 to 200 um, y 0 to 60 um), on M6.

M7 carried 16% of its tracks. The same probe with a layer adjustment of
0.15 on M3 and M5 and none on M7 (M2 and M4 at 0.25, M6 at 0.05)
overflowed by 174 tracks:

=====  ==================  ==================
Layer  0.25, 0.25, 0.05    0.15, 0.15, 0.0
       (M3, M5, M7)        (M3, M5, M7)
=====  ==================  ==================
M2     22                  2
M3     215                 21
M4     139                 22
M5     163                 25
M6     216                 83
M7     80                  21
Total  835                 174
=====  ==================  ==================

The flow's global-route stage with the first setting was stopped at its
20th extra iteration of 50 (24 minutes), and the second setting went into
the top's setup (run top-grt-5).
