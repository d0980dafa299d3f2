Clock leaves at their sinks, and hold at global routing
=======================================================

Release 1.0 left 19 of the top's 14,401 flip-flop clock pins over the 60
ps slew limit at TT (64 ps, top-signoff-4). Three gated leaves drove 16
sinks each from a BUFx12 that the tree builder had placed 35 to 38 um
from the sinks' centre, where its own tree branched. This build moves the
fix into the top's clock stage. It ran on a new machine with an empty
build folder, so the lane and the top were rebuilt from synthesis.

Lane rebuilt (lane-route-14) and signed off (lane-signoff-12)
-------------------------------------------------------------

``make lane-gds lane-views`` rebuilt the lane from an empty folder in 51
minutes, the detailed route taking 24 of them. Its final summary gives the
figures of lane-route-13 (setup +1.0 ps at SS, hold +8.8 ps at FF, 51,848
cells). The sign-off of that build, run from the project's root with
``--release``, gives SIGNOFF PASS with 29 checks passed, and its record
check finds all 24 figures within 2% of ``runs/signoff.csv``
(lane-signoff-12). The worst setup path at SS, as the sign-off's timer
prints it::

  Startpoint: u_input.head_valid_reg (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_replay.next[280]_reg (rising edge-triggered flip-flop clocked by clk)
                      0.0186    0.0006    0.2154 ^ u_input.head_valid_reg/CLK (SDFHx4_ASAP7_75t_SL)
                      0.0139    0.0001    1.0335 v u_replay.next[280]_reg/D (SDFHx1_ASAP7_75t_L)
                                          1.0345   data required time
                                          0.0010   slack (MET)

The worst hold path at FF, an input budget path::

  Startpoint: fill_data[255] (input port clocked by clk)
  Endpoint: fill_data_q[255]_reg (rising edge-triggered flip-flop clocked by clk)
                                0.0000    0.1130 v input external delay
       1   14.2240    0.0417    0.0223    0.1353 v fill_data[255] (in)
       1    0.7412    0.0065    0.0174    0.1527 v input173/Y (BUFx2_ASAP7_75t_L)
                      0.0102    0.0003    0.1316 ^ fill_data_q[255]_reg/CLK (SDFHx1_ASAP7_75t_L)
                                0.0047    0.1443   library hold time
                                          0.0084   slack (MET)

Clock stage (top-grt-28)
------------------------

The tree builder's settings stay as they were. After it, the stage cuts
each leaf of the ``clk`` trees to at most 16 sinks within 25 um on each
side and fixes a BUFx12 at the centre of each part (``place_leaves`` in
``flow/htree.tcl``). Of 1,234 leaves, the cuts added 273 buffers. Three
more changes came from reading the first tree of this build:

- The cut parts load their leaf's input net. On lane 0's queue head
  clock, the tree builder's root BUFx12 then fed 45 parts over 43 x 35 um,
  and the placement estimate gave their inputs 133.6 ps at TT. Each placed
  parent of more than 16 parts now becomes a BUFx24 (21 of them), which
  left 121.6 ps there. No limit applies to these inputs, and the leaves'
  outputs stay under 40 ps.
- The ``ring_clk`` chain to each lane's ``ring_clk`` pin ended in the
  nearest row that spans the pin's x, 63 um south of the pin, with 114.1
  ps at the pin. The chain's buffers now take the nearest spot in any row,
  38 um east of the pin beyond a bank, which gives 68.8 ps. A BUFx24 there
  gave 62.0 ps in the estimate, so the wire sets it, and the chain keeps
  the BUFx8 that the lane's constraints assume. Sign-off's limit counts the
  flip-flops' pins and not the lanes'.
- A trial tree fixed every clock gate where the placer had put it, beside
  its enable logic, instead of north of the die centre. Its figures
  decided against it:

===============================  ======================  ======================
Tree estimate, SS and FF         gates at the centre     gates where placed
===============================  ======================  ======================
top registers' mean at SS        516.0 ps                562.1 ps
flat insertion at SS             551.3 ps                592.6 ps (limit 595)
flat skew                        82.0 ps, 48.8 ps        71.8 ps, 47.3 ps
tap spread                       2.2 ps, 1.7 ps          2.8 ps, 1.9 ps
setup at SS, clock stage         +1.9 ps                 -2.6 ps
===============================  ======================  ======================

The clock-slew check (``flow/clock_slew.tcl``) reads the clock stage's
database at TT alone. On the placement estimates the worst of the 14,401
flip-flop clock pins is 37.0 ps (``ring_in_q_reg/CLK``), and no ``clk``
flip-flop comes near it.

Global routing's first route of this tree ends with no overflow in GRT's
final table (9 gcells over in its 2D stage), at -50.8 ps of setup at SS
and -22.8 ps of hold at FF before repair, the same in each of the runs
below. With release 1.0's hold repair the stage took 64 minutes, 30 of
them in the hold repair of 556 endpoints, and ended as follows:

============================  ============  ==============================
Global routing stage          top-grt-28    top-grt-26 (release 1.0's flow)
============================  ============  ==============================
overflow after repair         0             0
setup at SS                   -14.4 ps      +0.1 ps
hold at FF                    +9.4 ps       +1.1 ps
cell area                     9,577.6 um2   9,450.6 um2
============================  ============  ==============================

The second setup repair after legalization ended at -14.4 ps on one
endpoint, ``g_lane[0].u_queue.port1_data[163]_reg/D``, where release
1.0's stage had closed.

On global routing's parasitics at TT the worst flip-flop clock pin is
46.0 ps, ``ring_in_q_reg/CLK`` on the ``ring_clk`` tree, and the worst on
the ``clk`` trees is 27.3 ps (``g_lane[0].u_queue.in_data[18]_reg/CLK``),
so the check passed its 54 ps limit. On a copy with the leaf of lane 2's
queue entry 0 of bank 1 moved 80 um away (``make
top-clock-slew-negative``, its two commands run by hand on this build),
the check failed on 16 flip-flops at up to 123.8 ps. The lanes' ``ring_clk`` pins read
43.5 to 46.8 ps, against 68.8 ps on the placement estimates. The inputs
of the buffers below lane 0's queue head gate read up to 164.3 ps, which
no limit judges.

Detailed route (top-route-12)
-----------------------------

The route stage on top-grt-28's database ended clean after six passes in
54 minutes:

=====  ======  =====  =====  ===  ==  =
Pass   0       1      2      3    4   5
=====  ======  =====  =====  ===  ==  =
DRC    30,202  5,481  4,196  240  11  0
=====  ======  =====  =====  ===  ==  =

The routed database, extracted by the flow's extraction session
(``flow/extract.tcl``) and read by the clock-slew check at TT, gives:

================================  ===============  ===============  ============
Worst clock-pin slew at TT        placement        global routing   routed
================================  ===============  ===============  ============
flip-flops, both clocks           37.0 ps          46.0 ps          44.3 ps
flip-flops on the ``clk`` trees   n/a              27.3 ps          26.2 ps
lanes' ``ring_clk`` pins          68.8 ps          46.8 ps          51.1 ps
================================  ===============  ===============  ============

The worst flip-flop is ``ring_in_q_reg/CLK`` on the ``ring_clk`` tree at
every step.

The sign-off command's clocks check, run alone on this routed database
through a copy of the top's configuration that names ``5_2_route.odb``
(a probe, SIGNOFF FAIL as a partial run, not a sign-off), gives the same
figure and a new miss::

  slew/func/TT: 44.273 ps (at most 60), ring_in_q_reg/CLK; 0 of 14401 pins over
  fail port_skew/func/SS/clk: 0.052085 ns (at most 0.0444), res0_data[178]_reg/CLK at 0.5414, mean 0.4893; 38 of 1065 port registers over
  fail port_skew/func/TT/clk: 0.045957 ns (at most 0.0444), res0_data[178]_reg/CLK at 0.412, mean 0.3661; 30 of 1065 port registers over

The clock slew passes on every flip-flop. The port registers of result
port 0 (``res0_data``) arrive up to 52.1 ps after the port registers'
mean at SS, against 44.4 ps. The tree stage had already listed 30 of them
as more than 30 ps after the mean (up to +35.3 ps), and its pads can only
delay a register. The branch of the tree that clocks them was not traced.
Release 1.0's tree passed this item, so the next build must bring those
registers earlier. On the flip-flops the routed figure stands 1 to 2 ps under
global routing's estimate, where release 1.0's sign-off stood about 4 ps
over the tree's. No sign-off has run on this layout yet. With the same
extraction, setup at SS is -46.4 ps and hold at FF -8.3 ps before the ECO
(-78.1 ps and -3.7 ps on top-route-11).

The timing ECO was started on this database and had not ended when the
session closed. Its log shows the same course as top-route-11's: 205
SLVT swaps took setup at SS to -22.0 ps, four hold rounds inserted 1,634
delay cells to reach +6.6 ps of its 20 ps margin at FF, and with 2,000
cells changed it passed its reroute limit and unrouted all 56,406 signal
nets for a full route.

Hold at global routing
----------------------

The hold repair at global routing was tried three ways.

- A hold margin of 35 ps for the resizer's repair, with the scan enable
  freed as before, found 19,137 endpoints under the margin, and after 10
  minutes it had not finished its first pass. The run was stopped.
- Global routing's estimates on the clock stage's database, before any
  repair, give these counts of endpoints under each hold slack (the
  worse of SS and FF, scan enable freed):

  =========  =========  ===========
  Below      Endpoints  Scan inputs
  =========  =========  ===========
  0 ps       26         8
  10 ps      555        335
  15 ps      2,991      2,304
  20 ps      11,745     10,165
  25 ps      14,845     12,136
  35 ps      19,127     13,057
  =========  =========  ===========

  Most scan paths from one flip-flop to the next hold by 15 to 20 ps, and
  the SI pins' hold checks stay with the scan enable at 0.
- The resizer's repair to 10 ps with the scan enable freed (as in 1.0)
  took 30 minutes for 556 endpoints and 575 buffers. A second pass of the
  resizer to 25 ps with the scan enable at 0 found 14,245 endpoints, the
  scan inputs among them, and was stopped.
- Delay cells inserted up to 25 ps in front of every endpoint but the
  scan inputs, after the 10 ps repair, by the ECO's own procedure (now
  shared in ``flow/hold.tcl`` as ``insert_hold_cells``), went at about
  2.7 s a cell on global routing's parasitics: 157 cells in 7 minutes of a
  round that had about 2,700 to place. The run was stopped.

The stage keeps release 1.0's repair, the resizer to 10 ps with the scan
enable freed, and the ECO keeps its 20 ps margin. Hold margin at global
routing stays open. Why each insertion takes seconds on global routing's
parasitics, where the ECO inserts on extracted ones, was not found; the
next attempt must find it or place the cells by another means.
