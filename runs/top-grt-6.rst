Sixth global route of the top: banks on the M4 tracks
=====================================================

Run on commit 4babc69, from the floorplan on: the banks moved inward by
36 nm (south) and 12 nm (north), so that all 2,092 bank pins on M4 lie on
M4 tracks (see top-route-2). Everything else is as in top-grt-5, with the
lane's views of lane-signoff-2.

The global route ended with no overflow after 14.1 minutes (the stage,
with its repair, took 30.5 minutes). Final usage: M2 59.8%, M3 57.8%,
M4 64.4%, M5 45.2%, M6 39.3%, M7 15.5%. Placement before it: 46,475 cells,
utilization 57.30%, setup +2.7 ps and hold +29.9 ps on estimated wires.

==========================  ===================  ===================
Global-route parasitics     before repair        after repair
==========================  ===================  ===================
Setup at SS                 -131.0 ps            -129.8 ps
TNS at SS                   -2,281.9 ps          -482.3 ps
Hold at SS                  -16.9 ps             +14.2 ps
Hold at FF                  -22.2 ps             -40.0 ps
Setup at FF                 +62.0 ps             +98.3 ps
==========================  ===================  ===================

After repair: 53,038 cells, 9,342.4 um2 of cells, utilization 64.49%,
SLVT 3.4%, overflow 0.

The repair reached -74.9 ps at SS before its legalization, which moved one
cell by 98.3 um; after it, setup is -129.8 ps and hold at FF -40.0 ps. The
worst setup endpoints are the enable of port 0's result clock gate
(u_merge.g_port[0].u_port_gate.u_icg/ENA, -129.8 ps), a write-data
register of bank 0 (-82.7 ps) and lane 1's and lane 2's scan_in[3]
(-75.0 and -56.3 ps). The worst hold endpoints at FF are lane 0's
request-queue registers of port 1 (g_lane[0].u_queue.port1_data[*],
-40.0 ps and less). Which cell the legalization moved so far was not
read.
