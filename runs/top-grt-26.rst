Port buffers spread along the channel, and straps over the lanes' current lines
================================================================================

top-grt-26 ran the top from scan insertion on the changes of top-grt-25,
with two more in the working tree of commit 1927d29, on the lane of
lane-route-12:

- the port buffers stand one each 1.8 um along each channel row, the
  buffers of the pins farthest from the channel nearest the edge, so
  that the 388 buffers of an edge take about 35 um of the channel;
- each lane gets a pair of M6 straps over its north edge, its south edge
  and its middle, and the request and result pins keep clear of them
  (see ``top-ir-2.rst``). The pins now span 47.5 to 171.7 um of each
  edge, against 50.0 to 169.2 um.

top-grt-27 ran the same with 2.7 um a buffer (about 52 um of channel). It
was stopped during global routing once top-grt-26 had passed.

=========================  ===================  ===================
Figure                     top-grt-22           top-grt-26
=========================  ===================  ===================
placement, SS setup        +54.3 ps             +1.0 ps
clock stage, SS setup      n/a                  -10.9 ps
crowded leaves split       n/a                  102
global route overflow      0                    0
after repair, SS setup     -28.0 ps             +0.1 ps
after repair, FF hold      +7.7 ps              +1.1 ps
cell area                  9,351.6 um2          9,450.6 um2
=========================  ===================  ===================

The port buffers took 0.6 to 34.7 um of the channel at the west edge, and
global routing ended without overflow in 32 minutes. Before repair its
worst setup was -49.5 ps at SS, and after repair the ten worst endpoints
are request data registers of lane 0's queue within 2.3 ps of zero, and
two clock gate enables of lane 3's queue.
