Hold repair after the timing ECO's full reroute
===============================================

The timing ECO of top-route-15 repaired hold at FF to +3.4 ps on its
estimate of the new nets, then changed more cells (1,949) than the top's
reroute limit of 300 and routed every signal net again. Its extraction
after that route read -28.3 ps of hold at FF (``runs/top-grt-31.rst``).
From commit c568dd3 the path ECO ends with a hold repair on its own
extraction: while hold at FF misses, a delay cell goes in front of a pin
of each path within the hold margin (10 ps at the top), in up to two
rounds, and only the new cells' nets are routed again. The route falls
back to every signal net only where the incremental one fails.

The machine was new, so both levels were rebuilt from synthesis, from a
checkout of commit c568dd3, in the build folder of a new machine.

Lane (lane-route-18, lane-signoff-17)
-------------------------------------

The lane takes no part of the change. Every figure repeated lane-route-17:

=============  ==========  ===============================================
Stage          Time (s)    Result
=============  ==========  ===============================================
synthesis      47          24,319 cells
placement      199
grt            292
route          1,322       0 violations
ECO            674         115 SLVT swaps, 39 hold cells, 90 nets rerouted
final          61          setup +0.5 ps at SS, hold +9.4 ps at FF
=============  ==========  ===============================================

The sign-off command with ``--release`` gave::

  SIGNOFF PASS mkv_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +0.344 ps, hold +9.318 ps, 43.61 mW and 4,148.4 um2 of cell
area, as in lane-signoff-16.

The project's checks that need only the lane, run on its final layout:

=============================  ==========================================
Check                          Result
=============================  ==========================================
utilization                    61.75% of the core less its macros, PASS
SLVT share                     15.89% (4,241 of 26,688 cells), PASS
hold buffer area               1.66%, PASS
queue-pair ordering path       73.53 ps of setup at SS, PASS
four-state simulation          0 unknown control values on 82 edges, PASS
scan shift                     5 chains, 0 wrong, 0 unknown, PASS
=============================  ==========================================

The new hold repair on the lane
-------------------------------

The lane's routed database before its ECO (``5_2_route.odb``) was given
to the path ECO's script as its input, in a folder of its own. Its hold at
FF is +3.2 ps there, so the hold repair did not run. In a copy of the
script whose loop ran while hold at FF was under 5 ps, the repair put in
39 delay cells, routed their 78 nets incrementally with no violation left,
and the extraction after that route read +9.9 ps of hold at FF (from +3.2
ps) and +28.4 ps at SS, with setup unchanged at -17.2 ps at SS. That copy
served this trial alone and is not in the tree.

Top (top-grt-32, top-route-16)
------------------------------

Placement, the tree, global routing and detailed routing repeated
top-grt-31 and top-route-15 figure for figure: 48,635 placed cells at
45.07%, no overflow, -63.5 ps of setup at SS on one endpoint and +5.5 ps of
hold at FF after global routing (59 minutes), the H-tree routed alone to 0
violations in four passes, and the full route clean after six passes (64
minutes). The clock-tree check's layer part gave 0.00 um off M6 and M7 on
all 18 H-tree nets, on the routed database and again on the timing ECO's
database after its full reroute, with the bar at 223.56 um on M6 and 9.18
um on M7 and the trunk at 108.26 um on M7 and 0.81 um on M6 both times.

The timing ECO took the course of top-route-15 up to its full reroute
(255 SLVT swaps, 248 buffers from repair_design, four hold rounds of 1,634
delay cells to +3.4 ps at FF, 1,949 cells changed, 56,680 nets routed
again, clean after six passes). Its extractions then read:

====================  ==============  ==============  ==============
Figure (ps)           routed          after reroute   slew round 1
====================  ==============  ==============  ==============
SS setup WNS          -81.0           -87.6           -129.8
SS setup TNS          -2,394.6        -847.0          -1,012.4
SS hold WNS           +25.8           -4.8            -4.8
FF setup WNS          +65.6           +104.6          +95.4
FF hold WNS           -17.0           -28.3           -28.4
FF hold TNS           -1,869.2        -276.8          -341.2
====================  ==============  ==============  ==============

The first slew round (10 pins over the limit) resized 18 cells and put 130
buffers on 99 nets; their 267 nets routed incrementally to 0 violations,
and setup at SS fell by 42.2 ps. The second round (8 pins over) changed
38 cells, and its extraction read -168.0 ps of setup at SS (TNS -1,185.6
ps), -4.8 ps of hold at SS and -28.3 ps at FF (TNS -358.4 ps). The third
round found 6 pins over and changed 29 cells.

The database and extraction of the second slew round were timed in a
session of their own. The worst setup path at SS, into
``g_lane[0].u_queue.port1_data[152]_reg/D``, ends in a chain of eight wire
buffers from the slew rounds (``wire19370`` to ``wire14367``, BUFx2 to
BUFx12f, each driving only the next, about 20 ps each), the chains that
the path ECO removes near setup misses. The worst hold path at FF, -28.3
ps into ``g_lane[2].u_result_buffer.entry[109]_reg/D``, is a flop, an
inverter and the flop behind result buffer 2's entry clock gate, whose
clock arrives 80.4 ps after the launching flop's (345.6 ps against 265.2
ps); both clock nets are marked as clock nets in the database and kept
their wires through the full reroute.

The third slew round's extraction read -205.6 ps of setup at SS (TNS
-1,468.6 ps), with 6 pins still over the limit, and the late swaps (178
cells to SLVT) ended the stage at:

====================  ==============
Figure                timing ECO end
====================  ==============
SS setup WNS, TNS     -125.1, -515.6 ps
SS hold WNS           -4.8 ps
FF setup WNS          +75.8 ps
FF hold WNS, TNS      -28.3, -358.7 ps
SLVT swaps            433
hold delay cells      1,634
cells changed         2,164
nets routed again     57,070
router violations     0
slew pins over        6
====================  ==============

Every setup miss at SS ends at lane 0's request queue inputs
(``g_lane[0].u_queue.port0_data`` and ``port1_data``), the worst two at
-125.1 and -122.1 ps and the next at -49.6 ps. The stage took 159 minutes.

Path ECO (top-route-16)
-----------------------

On its own extraction of the timing ECO's database the path ECO read the
timing ECO's last figures (-125.1 ps of setup at SS, -28.3 ps of hold at
FF). Its first round removed 77 chained buffers near setup misses, sized
22 chain drivers up to BUFx6f and one slow driver two steps, changed 23
cells and routed their 44 nets incrementally. Its extraction after that
route read:

  path_eco SS setup: WNS -3.8 ps, TNS -7.2 ps
  path_eco SS hold: WNS -4.8 ps, TNS -4.8 ps
  path_eco FF setup: WNS 156.9 ps, TNS 0.0 ps
  path_eco FF hold: WNS -28.3 ps, TNS -358.5 ps

so the slew rounds' chains held 121.3 ps of the setup miss at SS. The
second round found nothing to change. The new hold repair then ran: its
first round put in 800 delay cells in two passes of 400 paths each (hold
at FF -19.5 ps and then -8.3 ps on the estimate of the new nets, with
paths within the margin still left), and routed the 1,364 nets of the 800
changed cells incrementally.

That route ended clean (982 violations after its first pass, then 8, and
0), and the extraction after it read:

  path_eco SS setup: WNS -3.8 ps, TNS -7.2 ps
  path_eco SS hold: WNS 20.0 ps, TNS 0.0 ps
  path_eco FF setup: WNS 156.8 ps, TNS 0.0 ps
  path_eco FF hold: WNS -3.4 ps, TNS -3.4 ps

so the hold repair on the extracted wires took hold at FF from -28.3 to
-3.4 ps (TNS from -358.5 to -3.4 ps) and at SS from -4.8 to +20.0 ps
without a loss of setup. Its second round put in 102 delay cells (hold at
FF +9.1 ps on the estimate) and was routing their 191 nets when this
record was written; its figures, the final stage, GDS, flat timing, the
project's checks of the top and the top's sign-off were not run. Setup at
SS still misses by 3.8 ps at lane 0's request queue inputs.
