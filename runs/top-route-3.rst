Third detailed route of the top: the first without markers
==========================================================

The route stage (24 passes at most, 8 threads) ran on commit 4babc69 from
top-grt-6's database, with the banks' pins on their M4 tracks. It ended
with no marker and no antenna violation, in 94.7 minutes (peak memory
14.4 GB). Wire length 941,897 um, 824,227 vias.

Markers after each pass, from the stage's log:

======  ========  ======  ========  ======  ========
Pass    Markers   Pass    Markers   Pass    Markers
======  ========  ======  ========  ======  ========
0       47,620    8       193       16      13
1       15,030    9       172       17      14
2       13,351    10      140       18      11
3       2,030     11      141       19      11
4       745       12      43        20      10
5       451       13      39        21      10
6       277       14      39        22      0
7       214       15      33
======  ========  ======  ========  ======  ========

Passes 0 to 3 took 16, 18, 13 and 10 minutes; from pass 5 on, each took
under 4 minutes. top-route-2 had 25,444 markers after pass 1 and
top-route-1 10,058 after pass 4, against 15,030 and 745 here.

After pass 3, 1,370 of the 2,030 markers lay at the south end of the
logic strip (x 120 to 180 um, y 0 to 40 um). The top's south edge holds
271 pins (the update port among them), 0.38 um apart over the whole
column, and their wires enter the strip between the two south banks. The
last ten markers before pass 22 were shorts and spacing against VDD and
VSS on M3.

The ECO stage extracts the routed database before it changes anything.
Its timing of that extraction (flow's own, both corners in one session):
setup at SS -118.5 ps (TNS -7,240.0 ps), hold at SS -9.2 ps, setup at FF
+65.5 ps, hold at FF -31.2 ps (TNS -113.8 ps).
