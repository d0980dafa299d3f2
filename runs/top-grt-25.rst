Port buffers in the channel, the lane master from its views, split clock leaves
===============================================================================

top-grt-25 ran the top from scan insertion to global routing on commit
1927d29 with these changes in the working tree, on the lane of
lane-route-12:

- Every stage reads the lane's routed views, so that the database holds
  the master of the views' LEF (the ``macros`` item of top-signoff-2).
- After global placement, each request and result port buffer moves to
  the row spot nearest its pin, which on this floorplan is the channel
  between the lanes at the die's edge, packed two cell widths apart along
  its 20 rows.
- Each clock leaf of more than 16 sinks is split between two buffers.
- The ECO's hold margin is 20 ps at the top, and the feed points cover
  each bump pad's height (see ``top-ir-2.rst``). Neither acts before
  global routing.

=========================  ===================  ===================
Figure                     top-grt-22           top-grt-25
=========================  ===================  ===================
placement, SS setup        +54.3 ps             +0.7 ps
clock stage, SS setup      n/a                  +5.7 ps
clock stage, FF hold       n/a                  +10.0 ps
crowded leaves split       n/a                  97
global route overflow      0                    541 tracks
=========================  ===================  ===================

The placement stage now times the lanes' scan outputs, which the placed
abstract left without arcs: its worst endpoint is ``scan_out[7]`` at
+0.7 ps. The port buffers stayed where they were put (no legalization
move over 10 um among them).

Global routing ran 41 minutes and ended over capacity:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              467040        226508           48.50%            14 /  0 / 115
  M4              524960        309164           58.89%            11 /  0 / 120
  M6              926896        318899           34.41%            10 /  0 / 152
  Total          4986864       1694085           33.97%            37 / 15 / 541

Of the overflow in the congestion report, 401 tracks lie at the east end
of the channel (x 296 to 300 um) and 110 at its west end, all of it
horizontal, on the port nets and the nets from the column to the port
buffers. The 388 buffers of each edge filled about 10 um of the channel,
so the wires of both kinds ran along the channel into that block, up to
44 in a gcell that holds 24. Six tracks more lay at the die's edges.

The next runs spread the buffers along the channel, one every 1.8 um of
each row (top-grt-26) or 2.7 um (top-grt-27), the buffers of the pins
farthest from the channel nearest the edge, so that the wires enter the
block from above and below.
