Port budgets read on the extracted wires in both ECO stages
===========================================================

From commit 819fe71 the timing ECO, like the path ECO, extracts its input
database and reads the SPEF, then the SDC, then the SPEF again, before it
times anything. The final stage reads the SPEF again after the SDC. The
SDC's port budgets count from the register nearest the mean clock
arrival (``at_mean_arrival``), which is picked when the SDC is read, so
both ECO stages now pick it on the extracted clock tree, as sign-off does
(the cause is in ``runs/top-budget-1.rst``).

The runs below were made from a clean checkout of commit 819fe71 in the
build folder of commit 83057b0's runs (lane-route-19, top-route-17). The
stages whose inputs had not changed in content were not run again: the
lane through its detailed route, and the top through scan stitching. The
change to the timing ECO's script made the lane's ECO run again, the lane's
new views made the top run again from its clock tree, and ``make
signoff`` was started on that checkout.

Lane (lane-route-20, lane-signoff-18)
-------------------------------------

================  ==========  =============================================
Stage             Time (s)    Result
================  ==========  =============================================
ECO               625         115 SLVT swaps, 42 hold cells (39 on
                              lane-route-19), 96 nets rerouted, 0 violations
final             85          setup +0.5 ps at SS, hold +9.4 ps at FF
views             91          LEF unchanged; netlist and Liberty changed
================  ==========  =============================================

The ECO's first timing on the extracted wires read +25.5 ps of hold at SS
and +3.2 ps at FF (+25.1 and +3.2 on lane-route-19), so the new order
changed three hold cells.

``signoff run signoff/mkv_lane.toml -j 4 --release`` on the checkout, with
the lock compared (lane-signoff-18, 22 minutes), gave::

  SIGNOFF PASS mkv_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +0.344 ps at SS, hold +9.422 ps at FF and +28.491 ps at SS,
shift setup +6.949 ns at SS, IR drop 0.506% on VDD and 0.501% on VSS,
clock slew 21.1 ps at TT, 43.61 mW and 4,148.5 um2 of cell area. The
lane's own checks on the same final layout, run by their scripts:
utilization 61.75% (PASS), SLVT share 15.89% of 26,691 cells (PASS), hold
buffers 1.67% of cell area (PASS), queue-pair ordering path +73.53 ps at
SS (PASS), scan shift through 5 chains with 0 wrong and 0 unknown bits
(PASS). The four-state check reads only the RTL, which did not change, and
was not run again.

Register picked at each corner (lane-budget-2)
----------------------------------------------

Sign-off times each corner in a session of its own, so it picks a register
for each corner. Its effective SDCs of lane-signoff-18 name, for ``clk``,
``fill_data_q[117]_reg`` at SS and ``u_input.queue[0][270]_reg`` at FF, and
for ``ring_clk``, ``u_ring.segment[9]_reg`` at SS and
``u_ring.u_status.captured[2]_reg`` at FF. A session with both corners, as
in the ECO stages, picks one register for both. The lane's final layout
was read in such a session, in the ECO stages' order, and the register
nearest the mean was also ranked at each corner alone:

===========  ======  ==============================  ===================
Clock        Corner  Two-corner pick, off the mean   One-corner pick
===========  ======  ==============================  ===================
clk          SS      context_q[9]_reg, +0.010 ps     fill_data_q[117]_reg
clk          FF      context_q[9]_reg, -0.023 ps     u_input.queue[0][270]_reg
ring_clk     SS      u_ring.config_ring[2]_reg,      u_ring.segment[9]_reg
                     +0.008 ps
ring_clk     FF      u_ring.config_ring[2]_reg,      u_ring.u_status.captured[2]_reg
                     -0.011 ps
===========  ======  ==============================  ===================

The one-corner ranks give the registers that sign-off names. The register
that the ECO stages use lies within 0.023 ps of the mean at each corner,
and sign-off's within 0.006 ps, so the budgets of the two sessions differ
by less than 0.03 ps on the lane. OpenSTA keeps one reference pin for a
port's input delay: a probe that gave a port ``-max`` against one register
and ``-min`` against another timed both checks from the second. The flow
therefore cannot give each corner its own register in one session, and the
remaining difference is this one. The same probe has not been run on the
top.

Top (top-grt-34, top-route-18, top-eco-4)
-----------------------------------------

================  ==========  =============================================
Stage             Time (s)    Result
================  ==========  =============================================
tree              303
clock             251         setup -8.4 ps at SS, hold +9.9 ps at FF
grt               3,030       no overflow; setup -63.5 ps at SS, hold
                              +5.5 ps at FF; clock-pin slew at TT 50.8 ps
                              worst, none over 54.0 ps
route             3,644       0 violations
================  ==========  =============================================

The global route's figures repeat those of top-grt-32, and the route is
clean as top-route-16 and -17 were. The timing ECO's first timing of
the routed top, now in sign-off's order, reads the figures that
top-budget-1 found in that order on top-route-17:

======================  ====================  ====================
Figure                  top-route-16 and -17  top-route-18, ECO
                        ECO, SDC first        at commit 819fe71
======================  ====================  ====================
setup WNS at SS         -81.0 ps              -65.6 ps
hold WNS at SS          +25.8 ps              +16.3 ps
setup WNS at FF         +65.6 ps              +85.9 ps
hold WNS at FF          -17.0 ps              -17.0 ps
======================  ====================  ====================

The swap round took setup at SS to -39.1 ps with 177 SLVT swaps, and four
hold rounds put in 1,632 delay cells, to +2.4 ps at FF on the estimate.
The ECO then routed every signal net again, as on top-route-16. Its
figures on the extracted wires (top-eco-4, 7,892 s):

======================  ===========  =====================================
Figure                  Routed top   After the timing ECO
======================  ===========  =====================================
setup WNS at SS         -65.6 ps     -105.2 ps (TNS -265.1 ps)
hold WNS at SS          +16.3 ps     -4.9 ps (TNS -7.9 ps)
setup WNS at FF         +85.9 ps     +91.8 ps
hold WNS at FF          -17.0 ps     -28.6 ps (TNS -411.9 ps)
SLVT swaps                           304, 127 of them after the reroute
hold delay cells                     1,632
nets routed again                    57,067, 0 violations
slew rounds                          3, 8 pins still over the limit
======================  ===========  =====================================

The first extraction after the full reroute read -75.9 ps of setup at SS,
and each slew round made it worse (-71.8, -106.2, -152.9 ps), which is the
chain of wire buffers that the path ECO removes. The reroute took hold at
FF from +2.4 ps on the estimate to -28.6 ps, which the path ECO's hold
repair on its own extraction mends. These figures are close to those of
top-route-16 (-129.8 ps at SS after its first slew round, -28.4 ps of hold
at FF) and are not sign-off's.

Path ECO (top-eco-5)
--------------------

The path ECO on the timing ECO's database removed 73 chained buffers near
setup misses and sized 28 chain drivers up to BUFx6f. The detailed route
of the changed nets then stopped the stage after 1,403 s::

  Error: _38114_ 1 pin not visited #guides = 174
  [ERROR DRT-0206] checkConnectivity error.
  Error: path_eco.tcl, 299 ECO detailed route failed: DRT-0206

Net ``_38114_`` is driven by ``_68647_`` (OA211x2_ASAP7_75t_SL). The
stage stopped on the router's error, and ``make signoff`` stopped with
it. The cause of the unvisited pin has not been looked into.

Not run
-------

The path ECO did not finish. Its result, the final
and GDS stages, flat timing, the top's sign-off and the project's checks
on the top have not run on commit 819fe71. The top's hold miss at FF
(scan_in[27], -3.574 ps in ``make signoff`` on commit 83057b0) is
therefore not yet shown mended, and the pending rows of that run stay.
