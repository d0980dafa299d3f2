Second global route of the top: request and result pins in the middle band
===========================================================================

Run on the top's flow with the floorplan change below and the lane's views
of lane-signoff-2 (the lane ECO of commit 0b4044c), from the top's
floorplan to its global route. The run was made on commit 0b4044c with the
change below in the working tree, its pin spacing then fixed at 2.2
tracks; the commit that lands this record carries the same code with the
spacing as the setting ``port_track_step``, at 4.0 for top-grt-3.

Change
------

In top-grt-1 the request pins (west edge) and result pins (east edge) were
spread over the whole edge, eight M6 tracks apart. A third of them crossed
a bank on M6, the only east-west layer over a bank, beside the lane pins
that face it, and the overflow lay over the banks. The pins were moved into
the middle band between the banks, 2.2 tracks apart (the pin placer
allows two at least), from y = 75.8 to 130.5 um.

Result
------

Placement setup at SS improved from +0.6 ps (top-place-2) to +31.1 ps with
ideal clocks. After the tree and its repair, setup at SS was -106.4 ps
(the result-ready path to the port clock gates, as in top-tree-3) and hold
at FF +7.2 ps.

Global route took 76 minutes and ended with 517 tracks of overflow (425 on
M6), against 28 in top-grt-1. The overflow over the banks was nearly gone
(about 20 tracks), but 453 tracks of it lay in the two gcells next to the
west and east die edges, where M6 keeps three tracks a gcell and the pins,
about two tracks apart, bring four or five wires a gcell.

Next
----

The pins went four tracks apart, centred on the band (top-grt-3).
