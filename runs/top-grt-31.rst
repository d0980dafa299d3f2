H-tree drops kept within their pins' windows
============================================

On top-route-14 the clock-tree check's layer part failed on one drop of
the bar, 2.39 um on M5 beside the input of the pad buffer in front of lane
2's leaf. The H-tree had been routed alone, and the global router's
guides below M6 were single gcells at its pins, but the detailed router
still ran the drop outside the allowance. From commit d193960 the route
of the H-tree alone blocks M2 to M5 in a band of 6 um round each pin of
its nets, outside a window of 0.75 um round the pin, so that every drop
stays within the check's 1 um. The blockages are removed before the other
nets are routed. That route runs in an OpenROAD session of its own and
writes its database for the full route, because the detailed router keeps
the design that it first read for every later route in a session.

The machine was new, so both levels were rebuilt from synthesis, from a
checkout of commit 558d071, whose flow files are those of d193960.

Lane (lane-route-17, lane-signoff-16)
-------------------------------------

The lane takes no part of the change, and every figure repeated
lane-route-16: no violation after detailed routing (20 minutes), +0.5 ps
of setup at SS and +9.4 ps of hold at FF in the final stage. The sign-off
command with ``--release`` gave::

  SIGNOFF PASS mkv_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the same figures as lane-signoff-15 (setup +0.344 ps, hold +9.318 ps,
43.61 mW, cell area 4,148.4 um2).

Top (top-grt-31, top-route-15)
------------------------------

Placement, the tree and global routing repeated top-grt-30 figure for
figure: 48,635 placed cells, flat skew estimate 81.0 and 49.5 ps, insertion
579.1 ps, no clock-pin slew over 54 ps at TT, no overflow, -63.5 ps of
setup at SS on one endpoint and +5.5 ps of hold at FF. Global routing took
58 minutes.

The route of the H-tree alone printed::

  Blocked 4080 boxes below M6-M7 round 40 pins of the H-tree
  [INFO DRT-0199]   Number of violations = 30.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.
  Routed the H-tree's 18 nets on their own, with 0 violations left

and the full route ended clean after six passes (29,692, 3,150, 2,033,
113, 2 and 0 violations). The stage took 68 minutes.

The clock-tree check's layer part on the routed database
(``CHECK_DB`` set to a copy of ``5_2_route.odb``)::

  clock_tree layers: clknet_htree_bar M3 0.46  M4 0.72  M5 0.58  M6 223.56  M7 9.18 um drawn, 37 vias
  clock_tree layers: clknet_htree_bar off M6-M7               0.00 um  limit <= 0.00 um  PASS
  clock_tree layers: clknet_htree_trunk M3 0.47  M4 0.08  M5 0.08  M6 0.81  M7 108.26 um drawn, 12 vias
  clock_tree layers: clknet_htree_trunk off M6-M7             0.00 um  limit <= 0.00 um  PASS
  clock_tree layers: PASS

==============================  ==============  ==============
Figure                          top-route-14    top-route-15
==============================  ==============  ==============
H-tree nets off M6 and M7       1 of 18         0 of 18
wire off M6 and M7 (um)         2.44            0.00
bar on M6 and M7 (um)           223.21, 7.04    223.56, 9.18
trunk on M7 and M6 (um)         108.26, 0.81    108.26, 0.81
full route, violations left     0               0
==============================  ==============  ==============

The same part gave the same figures on the H-tree's own database before
the full route, so the full route left the H-tree's wires as they were.
The 16 nets of the pad chains in front of the leaves join neighbouring
buffers, and each is drawn on M2 to M4 within 1 um of its two pins (0.5
to 2.1 um of wire), which the check's allowance covers.

On the timing ECO's extraction the routed top reads -81.0 ps of setup at
SS and -17.0 ps of hold at FF, as top-route-14 did. The ECO then took the
course of top-route-14 (255 SLVT swaps, four hold rounds of 1,634 delay
cells to +3.4 ps at FF, 1,949 cells changed and a full reroute of 56,680
nets). The route after it ended at 12 violations after its fourth pass and
went on into its later passes. On the ECO's extraction after that route::

  eco SS setup: WNS -87.6 ps, TNS -847.0 ps
  eco SS hold: WNS -4.8 ps, TNS -4.8 ps
  eco FF setup: WNS 104.6 ps, TNS 0.0 ps
  eco FF hold: WNS -28.3 ps, TNS -276.8 ps
  Slew round 1: 10 pins over the limit on the rerouted wires

The full reroute took back much of what the hold rounds had gained at FF
(+3.4 ps before the reroute, -28.3 ps after). The stage went on to its slew
rounds, and had not ended when this record was written.

Not run on this build when this record was written: the end of the timing
ECO, the path ECO, the final stage and GDS, flat timing, the project's own
checks and the top's sign-off. The clock-tree check's skew, insertion and
spread parts have not been run on this build.
