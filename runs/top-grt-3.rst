Third global route of the top: pins four tracks apart, and pins found on the straps
===================================================================================

Run on commit e1c51a3 (request and result pins ``port_track_step`` = 4
M6 tracks apart, from y = 53.3 to 152.9 um) with the lane's views of
lane-signoff-2, from the top's floorplan to its global route.

After the tree and its repair: setup at SS -109.4 ps, hold at FF -1.8 ps,
utilization 63.27%.

A global route of the same tree database with one congestion iteration
(a probe outside the flow, 4 threads) overflowed by 647 tracks (339
horizontal, 283 vertical), against about 1,300 at the same point in
top-grt-1. The die-edge gcells still overflowed, many with no free M6
track at all. Reading the power grid there showed the cause: the M6 and
M7 straps run to the die's edge, and the pins had been placed on tracks
without regard to them. On this database 188 pins lay on a strap or within
one track of it, the clk pin among them (on an M7 strap of VSS). Such a pin
is shorted to the supply, or has no track to leave by. The earlier
floorplans had the same fault.

The global-route stage was stopped after about 45 minutes, since its
input was known to be wrong.

Fix
---

* Pins take only the tracks that keep a free track between them and a
  strap of their layer, computed from the grid's own settings, and the
  request and result stretch grows until it holds four free tracks a pin
  (y = 43.0 to 163.3 um). The clk and rst_n pins take the free tracks
  nearest the south midpoint.
* The top's power-grid stage fails if any pin lies on or within a track of
  a strap of its own layer (``flow/pin_straps.tcl``). On this run's
  database it finds the 188 pins; ``make top-pin-straps-negative`` moves
  one pin onto a strap of a clean database and sees the check fail.
