Port nets of the top: handshake pins at the middle of each span
===============================================================

Route of top-grt-21 (top-route-9)
---------------------------------

The top's database of top-grt-21 (commit 8833dea with the lane's change
of 6d92299 in its working tree, on the lane of lane-route-12) was routed
by the route stage. The route ended clean after seven passes, in 61
minutes beside one other run:

=====  ======  =====  =====  ===  ===  ===  ===
Pass   1       2      3      4    5    6    7
=====  ======  =====  =====  ===  ===  ===  ===
DRC    29,781  4,985  4,411  275  8    8    0
=====  ======  =====  =====  ===  ===  ===  ===

The antenna check found no net or pin violations. The ECO stage's
extraction of this route gave:

===================  ==============================
Figure               top-route-9, extracted
===================  ==============================
SS setup             -111.8 ps, TNS -10,848.6 ps
SS hold              -0.6 ps
FF setup             +104.9 ps
FF hold              -10.2 ps, TNS -512.7 ps
===================  ==============================

Every one of the worst setup paths starts at the input ``res0_ready``.
Its port net carries 57.3 fF of routed wire at a 343.2 ps slew and takes
220.8 ps, against 47.5 fF and 192.2 ps in the global route's estimate.

Cause of top-grt-21's setup miss
--------------------------------

Read from top-grt-21's database with global-route parasitics, at SS:

- ``res0_ready`` enables the hold of the 192 result data registers of port
  0: the input, its port buffer, an OR2, two buffers of 18 and 19 loads,
  then an OA211 and an AO21 at each register's D.
- Its pin stood at (309.80, 50.26) um, at the south end of the east
  edge's span, since the result pins were in the order ``res0_valid``,
  ``res0_ready``, ``res0_data*``, ``res1_valid``, ``res1_ready``,
  ``res1_data*``, from south to north. The middle band runs from 84.0 to
  135.2 um.
- The port buffer ``input387`` stood at (198.61, 105.57) um in the middle
  band, beside its loads. The port net, driven by the port's own driver
  in the budget, carried 47.5 fF at a 282.1 ps slew and took 192.2 ps of
  the cycle, after an input delay of 311.0 ps.
- The clock of ``res0_data[9]_reg`` arrives at 486.9 ps at SS (late),
  21.4 ps before the budget's reference register at 508.3 ps, inside the
  tree stage's port window of 30 ps.

So the pin's place, not the clock tree, was the cause.

Handshake pins at the middle (top-grt-22)
-----------------------------------------

Commit c1bdffc puts each port's valid and ready pins at the middle of its
span on the west and east edges, with its data pins beyond them. The
run, top-grt-22, ran commit ddd97c6 with, in its working tree, the
floorplan change that c1bdffc commits and the ECO change that 2389daa
commits (which changes no stage before the ECO), from synthesis to global
route, on the lane of lane-route-12. Its flow files equal those of
2389daa.

=====================================  ============  ============
Figure                                 top-grt-21    top-grt-22
=====================================  ============  ============
Placement, SS setup                    n/a           +54.3 ps
Tree stage, flat skew estimate, SS     60.6 ps       71.8 ps
Tree stage, flat skew estimate, FF     49.6 ps       54.5 ps
Tap spread, SS / FF                    2.2 / 1.7 ps  2.2 / 1.7 ps
Clock stage, SS setup                  -21.5 ps      -4.0 ps
First global route, SS setup           -76.3 ps      -65.6 ps
First global route, SS TNS             -7,958.3 ps   -271.8 ps
After legalization, SS setup           -21.3 ps      -90.4 ps
After the second repair, SS setup      -43.7 ps      -28.0 ps
After the second repair, SS TNS        -1,012.3 ps   -28.0 ps
After the second repair, FF hold       -1.8 ps       +7.7 ps
GRT final table overflow               0             0
Top cells over the free core           49.31%        49.14%
=====================================  ============  ============

The one endpoint left, ``g_lane[0].u_queue.port1_data[147]_reg/D``, is
fed from the input ``req1_data[147]``: an input delay of 400.0 ps, then a
port net of 58.0 fF at a 472.6 ps slew, 331.0 ps long, to the port buffer
``input246`` beside the register. The pin stands at y 156 um on the west
edge, beyond lane 0 and bank 0, and the global placer put the buffer
beside its one load in the logic strip.

The detailed route of top-grt-22 started at once (top-route-10).

Input port buffers at the nearest rows (top-grt-23)
---------------------------------------------------

top-grt-23 ran top-grt-22's working tree with, in addition, a placement step that
moves each input port buffer of the west and east edges, after global
placement, to the nearest point of the nearest row level with its pin
(386 buffers), so that the port's driver would drive only the wire over
the lane and the bank. The placement's setup was unchanged (+54.3 ps at
SS), and ``req1_data[147]``'s port net fell from 36.3 fF and 186.1 ps to
27.3 fF and 127.6 ps by placement estimate, with the buffer at
(125.71, 156.06) um at the strip's west edge.

=====================================  ============  ============
Figure                                 top-grt-22    top-grt-23
=====================================  ============  ============
First global route, SS setup           -65.6 ps      -80.9 ps
First global route, SS TNS             -271.8 ps     -681.7 ps
After legalization, SS setup           -90.4 ps      -47.6 ps
After the second repair, SS setup      -28.0 ps      -42.0 ps
After the second repair, SS TNS        -28.0 ps      -59.2 ps
After the second repair, FF hold       +7.7 ps       +7.5 ps
=====================================  ============  ============

The worst endpoint of top-grt-23, ``g_lane[0].u_queue.port0_data[13]_reg``,
is fed from ``req0_data[13]``, whose pin stands at (0.16, 54.22) um and
whose buffer stood at (125.71, 54.00) um, 125.5 um straight east. The
global route gave that net 133 guide boxes, 501.0 um long in sum, over
the south-west lane and bank, where only M6 runs east-west, and it
carried 63.3 fF at a 511.3 ps slew (347.4 ps). A buffer at the strip's edge does not shorten a port net
that the router sends round the banks' M6, so the change was not taken,
and top-grt-23's detailed route was stopped in its first pass.

Timing-critical nets first in global routing (top-grt-24)
---------------------------------------------------------

top-grt-24 reran only the global-route stage on top-grt-22's clock-stage
database, with ``-critical_nets_percentage 2`` on the first global route
(after a placement estimate of the parasitics) in its working tree, so
that the 2% of nets of worst slack would pass first through the
congested gcells. It did not keep the port nets straight:

=====================================  ============  ============
Figure                                 top-grt-22    top-grt-24
=====================================  ============  ============
First global route, SS setup           -65.6 ps      -107.3 ps
First global route, SS TNS             -271.8 ps     -357.7 ps
After the second repair, SS setup      -28.0 ps      -71.6 ps
After the second repair, SS TNS        -28.0 ps      -73.9 ps
After the second repair, FF hold       +7.7 ps       +7.3 ps
=====================================  ============  ============

The change was not taken.

Route and ECO of top-grt-22 (top-route-10)
------------------------------------------

The route stage on top-grt-22's database ended clean after eight passes
in 60 minutes, with no antenna violation:

=====  ======  =====  =====  ===  ===  ===  ===  ===
Pass   1       2      3      4    5    6    7    8
=====  ======  =====  =====  ===  ===  ===  ===  ===
DRC    29,484  5,234  4,558  250  22   2    2    0
=====  ======  =====  =====  ===  ===  ===  ===  ===

The ECO stage then ran with the change of commit 2389daa in its working
tree (a level's ``eco_reroute_limit``, 300 changed cells at the top):

- Extracted route: SS setup -51.4 ps (TNS -2,610.5 ps), FF hold -5.4 ps
  (TNS -139.9 ps), SS hold +2.3 ps, FF setup +113.8 ps.
- 206 cells swapped to SLVT in one round, to -32.9 ps at SS on one
  endpoint, ``g_lane[0].u_queue.port1_data[147]_reg``.
- Slew repair: 251 buffers in 193 nets, 47 cells resized; sizing resized
  one more cell.
- Hold: 1,408 delay cells in four rounds, to +7.8 ps at FF by the
  extraction of the route.
- 1,707 changed cells, above the limit, so every signal net lost its
  wires (55,152 nets with the touched clock nets) and was routed again
  from new guides: clean after eight passes (32,463, 3,706, 2,433, 162,
  27, 2, 2, 0), where the incremental route of top-route-8's ECO had
  stopped at 3,479 markers.
- Extracted after that route: SS setup -94.2 ps (TNS -1,332.1 ps), FF
  hold +5.5 ps, SS hold +24.0 ps, FF setup +99.0 ps.
- Three slew rounds of 106, 7 and 3 changed cells, each routed
  incrementally and clean (four passes each), left 587 pins over the
  limit by the stage's count, and SS setup at -91.0 ps.
- 50 more cells swapped to SLVT on the rerouted wires: the stage ended at
  SS setup -86.2 ps (TNS -601.4 ps), FF hold +5.5 ps, SS hold +24.0 ps,
  FF setup +98.9 ps, 589 pins over the slew limit, no router marker, in
  132 minutes.

The worst setup paths after the full route are all request data inputs
into ``g_lane[0].u_queue``'s port registers, such as ``req0_data[36]``,
whose port net carries 69.9 fF at a 570.0 ps slew and takes 345.4 ps
after the input delay of 400 ps; ``req1_data[147]``'s carries 72.5 fF.
Of the 595 pins over the limit after the full route (read on that
database and its extraction with the limit at 320 ps), 582 lie on the
request and result port nets: 320 ports, 213 input buffers' inputs and 49
output buffers' outputs. The repair may not buffer those nets
(``keep_port_nets``), since no row stands over a lane or a bank. Five
are ``test_mode`` pins, three wire buffers' inputs, and five pins of
four logic gates and one clock gate's enable. The ECO's full route left
``req1_data[147]``'s port net at 72.5 fF (58.0 fF at global route), and
its register's setup went from -32.9 ps after the swaps to -86.0 ps, so
the ECO lost more setup than its swaps had gained.
