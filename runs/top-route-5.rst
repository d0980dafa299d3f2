Top detailed route on the present outline
=========================================

The route stage (24 passes at most, 8 threads) ran on top-grt-15's
database, commit bbb6278, from 15:02. Its markers after each pass, from
the stage's log, beside those of the two earlier top routes:

======  ============  ============  ============
Pass    top-route-3   top-route-4   top-route-5
======  ============  ============  ============
0       47,620        73,881        78,501
1       15,030        35,849        39,135
2       13,351        33,737        37,853
3       2,030         about 19,300  18,838
4                                   12,986
5                                   10,271
6                                   8,534
7                                   7,131
8                                   6,300
9                                   5,330
10                                  3,806
11                                  2,774
12                                  2,523
======  ============  ============  ============

Passes 0 to 5 took 17 to 21 minutes each and later ones 12 to 17 minutes.
The markers fell by 12 to 17% a pass from pass 5 to pass 9, then by 28%
a pass. The stage was still running when this record was written, so no
routed database of the present outline exists yet.

Of pass 7's 7,131 markers, 3,098 were end-of-line keep-outs, 2,081 shorts
and 657 spacing, on M3 (2,375), M2 (2,197) and M4 (1,278), nearly all in
the column's logic strip (x 125 to 180 um). The worst 10 um squares lay
at the east side of the middle band (x 160 to 180 um, y 100 to 110 um,
2,135 markers) and at the strip's south end (x 130 to 140 um, y 10 to
20 um, 854).

The standard-cell area per 10 um square of top-grt-15's placement shows
why. The strip holds 80 to 97 um2 of cells in most of its 100 um2
squares, while the top's cells cover 64.7% of the free core on average,
because the floorplan sizes the column for 61% of the free area, banks'
sides included, and the logic packs into the strip between them::

   y \ x   120   130   140   150   160   170
   110    88.0  89.0  96.7  87.3  72.9  76.0
   100    86.4  78.1  85.4  87.5  68.3  79.8
    90    81.9  86.1  79.9  83.0  82.8  83.4
    10    16.1  88.6  74.8  69.8  97.5   5.7
     0    15.1  92.6  93.7  93.7  95.5   6.0

A trial with the column widened to the aspect check's limit is recorded
in top-grt-17. Not run on this database: the end of detailed routing, the
ECO, the final stages and the sign-off.
