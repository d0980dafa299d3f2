Nets left by removed cells routed again, and the ring clock's leaves
======================================================================

From commit f0b3152 the ECO stages' incremental route (``reroute_changes``
in the timing ECO's script, which the path ECO reads) removes the wires of
every net that a removed cell was on, as well as those of the nets on new,
moved or widened cells. Removing a buffer merges its input and output nets
into one, which keeps the wires of the net that remains. Those wires end at
the removed buffer's pin. Where a removed chain's driver was not a buffer,
nothing routed the merged net again, and on top-eco-5 the path ECO's
detailed route stopped on DRT-0206 (``runs/top-route-18.rst``).
``cell_places`` now keeps each cell's signal nets, so the nets of a cell
that is gone can be found by name.

All runs below were made on a new machine, from a clean checkout and an
empty build folder. ``make signoff`` ran on commit f0b3152 and stopped at
the top's clock-slew check after global routing (top-grt-35). Commit
270bfcf mends that stop, and the top was built again from its clock tree
(top-grt-36).

Lane (lane-route-21, lane-signoff-19)
-------------------------------------

The lane was built from synthesis on commit f0b3152.

================  ==========  =============================================
Stage             Time (s)    Result
================  ==========  =============================================
synthesis         73          24,319 cells
place             209
grt               403         no overflow; setup 0.0 ps at SS, hold +9.1 ps
                              at FF
route             1,696       0 violations
ECO               1,056       115 SLVT swaps, 42 hold cells, 0 cells
                              removed, 96 nets rerouted, 0 violations
final             90          setup +0.5 ps at SS, hold +9.4 ps at FF
views             100
================  ==========  =============================================

The ECO ran beside the probe below, so its time is longer than on
lane-route-20 (625 s). Its first timing on the extracted wires (setup
-17.2 ps at SS, hold +25.5 ps at SS and +3.2 ps at FF) and every figure
after it repeat lane-route-20. The sizing repair removed no buffer on the
lane.

``signoff run signoff/mkv_lane.toml -j 4 --release`` on the checkout, with
the lock compared (lane-signoff-19, 27 minutes), gave::

  SIGNOFF PASS mkv_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the figures of lane-signoff-18: setup +0.344 ps at SS, hold +9.422
ps at FF and +28.491 ps at SS, shift setup +6.949 ns at SS, IR drop
0.506% on VDD, clock slew 21.1 ps at TT, 43.61 mW and 4,148.5 um2 of cell
area. The lane's own checks on the same final layout, run by their
scripts: utilization 61.75% (PASS), SLVT share 15.89% of 26,691 cells
(PASS), hold buffers 1.67% of cell area (PASS), queue-pair ordering path
+73.53 ps at SS (PASS), scan shift through 5 chains with 0 wrong and 0
unknown bits (PASS).

Removed buffers on the routed lane (eco-removal-1)
--------------------------------------------------

A probe script, not kept in the repository, read the lane's routed
database (``5_2_route.odb`` of lane-route-21) in the ECO's session set-up,
took the ECO's procedures from its script as the path ECO does, and
removed with ``remove_buffers`` 20 buffers, each driven by a cell that is
not a buffer and each the only load of its driver's net. It then called
``reroute_changes`` on the cell places kept before the removal:

======================================  ==================================
Run                                     Result
======================================  ==================================
commit f0b3152 as it stands             20 cells removed, their 20 merged
                                        nets unrouted; the detailed route
                                        ended after four passes with 0
                                        violations (8 minutes)
the removed cells' nets left out, as    no net unrouted; the detailed
before commit f0b3152                   route stopped on DRT-0206, with
                                        ``1 pin not visited`` on 9 nets
======================================  ==================================

The second run gives top-eco-5's error on the lane; the first shows that
the mend routes the same removals clean. The probe has not been run on the
top. The top's path ECO, which removes chains there, has not yet run on
commit f0b3152 or later (see below).

Top on commit f0b3152 (top-grt-35)
----------------------------------

================  ==========  =============================================
Stage             Time (s)    Result
================  ==========  =============================================
synthesis         74          45,738 cells
place             1,917       48,630 cells, 45.07%, setup -5.2 ps at SS
stitch            137
tree              366
clock             274         setup +3.2 ps at SS, hold +9.8 ps at FF;
                              clock-pin slew at TT 48.5 ps worst
                              (ring_in_q_reg)
grt               4,336       no overflow; setup 0.0 ps at SS, hold +25.1
                              ps at SS and +9.6 ps at FF
clock-slew check  47          failed: ring_in_q_reg/CLK 54.4 ps at TT on
                              the global routes, over the level's 54.0 ps
================  ==========  =============================================

The top's place ran beside the lane's runs and took longer than on
top-grt-31 (1,279 s). It placed 48,630 cells, where top-grt-31 to -34
placed 48,635 from the same RTL and the same lane views; the cause of the
difference was not looked into. Global routing met setup at SS after its
second repair, where top-grt-34 ended at -63.5 ps.

The clock-slew check stops the flow after global routing unless every
register clock pin is under 54.0 ps at TT on the global routes, so that no
detailed route starts over sign-off's limit of 60 ps. The eight worst pins
were all on ``ring_clk``, in the ring node at the north of the column. The
tree builder gives ring_clk's registers a tree of their own
(``ring_clk_regs``) and left its leaves at their parents: the leaf BUFx12
``clkbuf_2_1__f_ring_clk_regs`` at (133.5, 174.2) um drove 17 registers
from y 192 to 216 um, ``ring_in_q_reg`` at (125.9, 216.0) um the
farthest. The clk leaves are placed at their sinks' centres by the tree
stage; ring_clk's were not. ``make signoff`` stopped here.

Top on commit 270bfcf (top-grt-36)
----------------------------------

Commit 270bfcf runs the tree stage's ``place_leaves`` on ring_clk's
register tree too, with the clk leaves' limits (16 sinks within 25 um);
the lanes' branch of ring_clk keeps its place. The top ran again from its
tree on the same build folder:

================  ==========  =============================================
Stage             Time (s)    Result
================  ==========  =============================================
tree              409         4 ring_clk leaves placed at their sinks'
                              centres, 8 buffers added
clock             299         setup +3.2 ps at SS, hold +9.8 ps at FF;
                              register clock-pin slew at TT 24.8 ps
                              worst (a clk pin), no ring_clk register
                              among the worst
grt               4,090       no overflow; setup +0.1 ps at SS, hold +28.3
                              ps at SS and +10.0 ps at FF
clock-slew check  40          passed: 0 register clock pins over 54.0 ps
                              at TT on the global routes, worst 29.2 ps
                              (a clk pin); no ring_clk register among the
                              worst
================  ==========  =============================================

ring_clk's registers arrive from 366.9 to 405.1 ps at SS in the tree
stage's report, against 358.9 to 436.4 ps on top-grt-35.

Not run
-------

The top's detailed route on commit 270bfcf was started by ``make signoff``
in the same build folder; it had not finished when this record was
written. The top's ECOs, its final layout, flat timing, the top's
sign-off and the project's checks on the top have not run on commit
f0b3152 or later. The top's hold miss at FF (scan_in[27], -3.574 ps in
``make signoff`` on commit 83057b0) is therefore not yet shown mended, and
the pending rows of that run stay.

The ring clock's pins on the four lanes, which the clock-slew check does
not count since they are block pins, read 66.5 to 66.6 ps at TT on the
placement estimates of both clock stages and 42.3 to 48.5 ps on the
global routes of top-grt-36. Sign-off judges the lanes' own register
pins.

On this machine the lane took about 75 minutes from synthesis to its
views, and the top 2.9 hours from synthesis to global routing. With the
route (about an hour), the timing ECO (about 2.2 hours on top-eco-4), the
path ECO and both sign-off runs, ``make signoff`` from a clean checkout
takes longer than eight hours.
