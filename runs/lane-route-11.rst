Lane with a channel north of the replay files, stopped in its ECO
=================================================================

lane-route-11 ran the lane of commit 693f33b with two changes in the
working tree, which are not committed: the replay files moved 4.32 um
below the core's north edge (a setting ``regfile_edge_gap``), so that M4
can pass north of them, and then, for its second ECO run, a full route
of every signal net when the ECO's route leaves markers after a pin
without access (DRT-1231).

======================================  ===============  ===============
Figure                                  lane-route-10    lane-route-11
======================================  ===============  ===============
Register clock, late spread, clock stage  53.6 ps        30.5 ps
Detailed route                          0 markers        0 markers
ECO                                     0 markers        199 markers
======================================  ===============  ===============

The channel did what it was for at the tree: the late spread of the
lane's registers fell from 53.6 to 30.5 ps by the clock stage's estimate.
The ECO then failed. Its first repair found 5 slew violations and
inserted 4 buffers (BUFx16f, ``wire4731`` to ``wire4734``), and its
route stopped on a pin without access::

  [ERROR DRT-1231] Pin u_replay.next\[205\]_reg/SE does not have access point

The stage routed again without that cell's wires and ended with 198
markers, 118 of them on the four new buffers' nets (``net4734`` to
``net4737``): shorts, end-of-line keep-outs and spacing, over most of the
lane. A route of every signal net from new guides left 199 markers on the
same nets, so the cause lies in those buffers or their guides, not in the
order of routing. It was not found in this session, and neither change
was committed. The lane of lane-route-10 stays the flow's lane.

The flop named by DRT-1231 stands at (10.746, 103.410) um, in the rows
that the channel opened above the first replay file's halo (y 101.9 to
104.2 um), among 20 other cells within 2 um. The placer filled the
channel's eight rows with the replay logic, so the channel carries cells
as well as the M4 wires it was made for. A placement blockage over the
channel, so that it holds only wires, is the next change to try.
