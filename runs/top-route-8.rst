Detailed route of the top on the wider column
=============================================

The route stage (24 passes at most, 8 threads) ran on top-grt-20's
database (commit e660d41 with the settings that commit 8833dea took),
beside a lane run. It ended with no
marker after its eighth pass, in 52 minutes for the stage (47 minutes of
detailed routing, peak memory 16.1 GB). Wire length 941,345 um, 711,748
vias.

======  ============  ============  ============  ============
Pass    top-route-3   top-route-6   top-route-7   top-route-8
======  ============  ============  ============  ============
0       47,620        59,635        56,934        28,666
1       15,030        23,494        20,746        4,853
2       13,351        22,361        19,460        3,946
3       2,030         n/a           n/a           223
4       745           n/a           n/a           7
5       451           1,696         n/a           2
6       277           n/a           1,330         2
7       214           n/a           n/a           0
======  ============  ============  ============  ============

Passes 0 to 3 took 13.6, 16.0, 10.4 and 5.0 minutes, and the last four
under 2 minutes together. After pass 2, most markers lay in the middle
band east of the strip's centre line (x 140 to 200 um, y 100 to 120 um,
1,028 of 3,946), as on the narrower column, and 199 at the strip's south
end. They were end-of-line keep-outs (1,951), spacing (565 and 438) and
shorts (542).

Against top-route-6, the pass-0 markers halved and pass 4 left 7 in
place of about 1,500. The wider column, the lower placement density and
the larger layer adjustments came together in this run, so their shares
are not separated.

ECO stage
---------

The ECO stage ran on this route and was stopped after 70 minutes. On
the route's extraction it read -43.5 ps SS setup (TNS -2,543.5 ps) and
-7.5 ps FF hold (TNS -274.6 ps). It swapped 403 cells to SLVT, inserted
927 hold delay cells in four rounds, and its slew repair found 212 pins
over the limit on the routed wires and inserted 223 buffers in 163 nets.
It then unrouted 1,771 nets. Each route after that stopped on a
scan-enable pin without access::

  Route attempt 1 stopped at g_lane\[2\].u_queue.entry\[715\]_reg, which loses its wires too
  Route attempt 2 stopped at res1_data\[186\]_reg, which loses its wires too
  Route attempt 3 stopped at g_lane\[2\].u_queue.entry\[1100\]_reg, which loses its wires too

The three pins hang on scan-enable distribution nets of 55 pins, each
driven by a BUFx24 that the placement repair inserted. The fourth attempt
stood at 3,479 markers for 21 passes. Each retry frees one flop's wires,
so at one flop a retry of about eight minutes the stage cannot end within
its six attempts. No final layout of the top exists on this outline yet.
Whether the slew repair's buffers sit on those nets was not checked. If
they do, repairing the scan-enable nets' slew with margin before routing,
so that the ECO leaves them routed, is the next change to try.
