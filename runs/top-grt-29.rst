H-tree on M6 and M7, on the lane with the acknowledged crossing
================================================================

The requirements ask for an H-tree on M6 and M7 to a tap at each lane.
Every routing stage gave clock nets M4 to M7, the H-tree's wire rule
covered M4 to M7, and no check read the layers on which the trunk and bars
were routed. From commit c804ddd the global routing stage routes the
H-tree's 22 nets (from the root's output to each lane's clock pin) again
in an incremental round with both of the router's layer ranges set to
M6-M7, and stops when a guide of theirs lies below M6 away from a pin. The
H-tree's wire rule covers M6 and M7 alone, and the ECO stages keep the
rule, the guides and the sizes of its buffers. The clock-tree check reads
each H-tree net's routed wire by layer and fails on wire off M6 and M7
more than 1 um from a pin of its net.

The top was rebuilt on the lane of lane-route-15 from an empty build
folder. Its stages from synthesis to stitching ran on commit 2d5db70,
and from the tree stage on with commit c804ddd. The stages of the two
commits read the same files up to stitching.

Clock stage (top-grt-29)
------------------------

The tree is that of top-grt-28, built on the new lane's views. The stage
gave the H-tree's 22 nets and 155 other clock nets double width and
spacing.

==============================  ==============  ==============
Figure                          top-grt-28      top-grt-29
==============================  ==============  ==============
flat skew, late and early (ps)  82.0, 48.8      81.0, 49.5
insertion, late (ps)            551.3           579.1
tap spread, SS and FF (ps)      2.2, 1.7        2.4, 1.7
setup at SS (ps)                +1.9            -8.4
hold at FF (ps)                 +9.3            +9.9
worst flip-flop clock slew at   37.0            41.8
TT on placement estimates (ps)
==============================  ==============  ==============

The tree stage lists 24 of the 1,046 port registers more than 30 ps after
their mean, all of them in result port 0 (worst ``res0_data[55]_reg``,
+53.4 ps). Their clock runs from the port's gate
(``u_merge.g_port[0].u_port_gate``) through the tree builder's buffers to
a leaf that the clock stage cut off beside the east pins, at x = 301 um,
and that hangs on a parent BUFx12 at x = 184 um, 117 um of wire away::

  u_merge.g_port\[0\].u_port_gate.u_icg          ICGx4_ASAP7_75t_R  at (218.3,86.7)  arr 410.4
  clkbuf_0_u_merge.g_port\[0\].port_clock        BUFx12_ASAP7_75t_L at (183.3,81.8)  arr 456.6
  clkbuf_2_3_0_u_merge.g_port\[0\].port_clock    BUFx12_ASAP7_75t_L at (184.4,111.0) arr 499.3
  clkbuf_4_15__f_u_merge.g_port\[0\].port_clock_part4  BUFx12_ASAP7_75t_L at (301.1,108.8) arr 579.2

This is the cause of the port skew miss that the sign-off command's
clocks check found on top-route-12, and it is listed in
``signoff/pending``. No fix was made in this build.

Global routing (top-grt-29)
---------------------------

The stage took 51 minutes, most of it in the hold repair. The H-tree's
incremental round printed::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_htree_bar
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_clkbuf_htree_u_lane3_pad_3
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_clkbuf_htree_u_lane2_pad_3
  [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
  Routed the H-tree's 22 nets again on M6-M7

The router counts those three nets' guides at single width in that round
(a soft rule). The nets keep their rule in the database, so the detailed
router still routes them at double width and four times the spacing. The
round's congestion report, which a later round of the stage replaced,
listed five gcells of the 2D grid near the tree's centre (x 126 to 162 um,
y 84 to 117 um) at one to three tracks over. After the repair the guides
overflowed by 11 tracks in 10 gcells, and after the second repair by none,
which is the stage's figure.

==============================  ==============  ==============
Figure                          top-grt-28      top-grt-29
==============================  ==============  ==============
overflow                        0               0
setup at SS (ps)                -14.4           -49.6
endpoints under 0 at SS         1               1
hold at FF (ps)                 +9.4            +9.4
cell area (um2)                 9,577.6         9,616.5
worst flip-flop clock slew at   46.0            50.8
TT, global routing (ps)
==============================  ==============  ==============

The one setup miss is an output budget path. The result port register
``res1_data[167]_reg`` (SDFHx1) drives 49.1 fF on its QN net, with a
slew of 637 ps at the first wire buffer::

  Startpoint: res1_data[167]_reg (rising edge-triggered flip-flop clocked by clk)
  Endpoint: res1_data[167] (output port clocked by clk)
       3   49.1  637.1  274.0  816.6 ^ res1_data[167]_reg/QN (SDFHx1_ASAP7_75t_L)
                 702.5  112.5  929.0 ^ wire16638/A (BUFx4f_ASAP7_75t_L)
       1   16.2   80.4   49.6 1140.7 v output949/Y (BUFx2_ASAP7_75t_L)
                              1103.0   data required time
                               -49.6   slack (VIOLATED)

This is the kind of slow port driver that the path ECO stage sizes up,
not an effect of the H-tree. The worst flip-flop clock pin at TT,
``ring_in_q_reg/CLK`` on ``ring_clk`` at 50.8 ps, stays under the flow's
54 ps limit for global routing.

A run of the same global routing stage with the script of commit
2d5db70, on the same clock stage database and with the H-tree left on M4
to M7, ended at +0.0 ps of setup at SS. The one output path above is
therefore the difference that the H-tree's round made in this run. How
the round moves that path was not traced.

Detailed route (top-route-13)
-----------------------------

The route ran once, in a second build folder, on a global routing
database byte for byte equal to the build's (``cmp``), with the scripts of
commit c804ddd apart from the place of the H-tree's settings. Its database
was copied into the build folder without a stamp, so ``make`` will route
again. It took 1 hour 45 minutes with the machine loaded about twice over,
and it is clean after six passes::

  pass          0       1       2       3       4       5
  violations    30,154  5,027   4,213   187     18      0

The clock-tree check's layer part, run on that database
(``CHECK_DB=build/mkv_top/5_2_route.odb``), reads the H-tree's 22 nets and
fails on four of them::

  clock_tree layers: clknet_htree_bar M2 0.34  M3 0.73  M4 1.82  M5 3.14  M6 222.59  M7 13.12 um drawn, 54 vias
  clock_tree layers: clknet_htree_bar off M6-M7               4.82 um  limit <= 0.00 um  FAIL
  clock_tree layers: clknet_htree_trunk M2 1.10  M3 2.30  M4 0.50  M5 5.26  M6 57.42  M7 104.58 um drawn, 50 vias
  clock_tree layers: clknet_htree_trunk off M6-M7             7.84 um  limit <= 0.00 um  FAIL
  clock_tree layers: clknet_htree_u_lane1 off M6-M7           2.09 um  limit <= 0.00 um  FAIL
  clock_tree layers: clknet_htree_u_lane2 off M6-M7           1.13 um  limit <= 0.00 um  FAIL
  clock_tree layers: FAIL (4 figures miss their limits)

The bar runs on M6 and the trunk on M7 (and M6 for its jogs), as the
integration notes say. The 15.9 um off M6 and M7 are access wire at pins
of the H-tree's buffers and at the lanes' clock pins, each piece more than
1 um from the pin that it serves, so the check's allowance does not cover
it. The two leaf nets to lanes 1 and 2 (buffer output to the lane's M5
pin) have no wire on M6 or M7 at all. Whether those leaf nets belong to the
H-tree, which ends at each lane's tap, and how the access wire is to be
bounded, are open. With 10 um of the trunk dropped to M5
(``tests/cases/htree_on_m5.tcl``), the trunk's figure rises from 7.84 to
17.92 um.

Not run on this build: the timing ECO, the path ECO, the final stage and
GDS, flat timing in both modes, the project's own checks and the sign-off
command. The port skew rows in ``signoff/pending`` rest on the clocks
check of top-route-12 and on this build's tree stage, not on a sign-off of
this build.
