Fifth global route of the top: no overflow
==========================================

Run on commit 4b0c6e7 (layer adjustment 0.25 on M2 and M4, 0.15 on M3 and
M5, 0.05 on M6 and none on M7), from the repaired tree of top-grt-4, with
the lane's views of lane-signoff-2.

The global route ended with no overflow after 17.5 minutes (the stage,
with its repair, took 35.5 minutes). Its final usage: M2 59.6%, M3 58.2%,
M4 64.4%, M5 45.8%, M6 39.5%, M7 15.2%.

==========================  ===================  ===================
Global-route parasitics     before repair        after repair
==========================  ===================  ===================
Setup at SS                 -135.6 ps            -121.2 ps
TNS at SS                   -27,941 ps           -16,445 ps
Hold at SS                  -34.8 ps             +19.0 ps
Hold at FF                  -42.0 ps             -0.5 ps
Setup at FF                 +56.7 ps             +65.2 ps
==========================  ===================  ===================

After repair: 52,946 cells, 9,335.5 um2 of cells, utilization 64.44%,
SLVT 3.4%, overflow 0.

The worst setup endpoint is u_lane1/scan_in[3] (-121.2 ps), reached from
the top's scan_in port, in the flow's functional constraints with scan_en
free. Next come the request-queue entries of lane 3
(g_lane[3].u_queue.entry[*], -77.6 ps and less), whose data come from the
request pins on the west edge, the far side from lane 3. Timing is not
nearly met, but the first full pass takes the top to detailed routing as
it stands, to see every class of violation.
