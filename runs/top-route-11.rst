Route and ECO of top-grt-26, and the lane rebuilt on the same commit
====================================================================

Lane rebuilt (lane-route-13) and signed off (lane-signoff-11)
-------------------------------------------------------------

``make lane-gds lane-views`` on commit eb6a277, in an empty build folder,
rebuilt the lane from synthesis in about 45 minutes beside the top's
route. Its views (LEF and the three Liberty files), final netlist, final
summary and DEF are byte for byte those of lane-route-12, which the top
runs of this commit read. The sign-off of that build, run from the
project's root so that the lock is compared, gives SIGNOFF PASS with 29
checks passed (lane-signoff-11): setup +1.0 ps, hold +8.4 ps, 43.7 mW.

Detailed route (top-route-11)
-----------------------------

The route stage on top-grt-26's database ended clean after eight passes
in 58 minutes, one other run beside it for most of that time:

=====  ======  =====  =====  ===  ==  =  =  =
Pass   1       2      3      4    5   6  7  8
=====  ======  =====  =====  ===  ==  =  =  =
DRC    21,317  4,488  3,840  138  12  2  2  0
=====  ======  =====  =====  ===  ==  =  =  =

After routing, the request and result port nets carry 9.4 fF at the
median (31.9 fF in top-route-10), 23.2 fF at the 90th percentile (48.6)
and at most 32.8 fF on the request side and 48.6 fF on the result side
(66.9 and 65.0). The longest still run about twice their pin-to-buffer
distance on M7: ``req1_data[148]`` has 127 um of M7 from its pin at
(0.0, 157.0) um to its buffer at (7.8, 111.1) um, and ``req0_data[10]``
125 um for 59 um. The buffers' wires leave the channel on M7 beside
those of the pins, so M7 is crowded over the lanes' outer 35 um.

ECO
---

=====================================  ===================  ===================
Step                                   SS setup             FF hold
=====================================  ===================  ===================
routed, ECO's extraction               -78.1 ps             -3.7 ps
334 SLVT swaps                         -31.6 ps
1,630 delay cells (four rounds)                             +8.3 ps
full reroute of 55,750 nets            -85.5 ps             +6.2 ps
slew round 1 (49 pins over)            -128.1 ps            +6.2 ps
=====================================  ===================  ===================

With the SS corner alone loaded, the fully rerouted layout reads -50.1
ps at SS on 18 endpoints, all request data registers of lane 0's queue.
On the worst, ``req1_data[148]`` at -45.2 ps after routing, the port net
takes 155.2 ps at a 310.3 ps slew and the port buffer, still the
BUFx2 that the placement stage inserted (now in its L flavour), takes
97.3 ps on 25.2 fF of wire over the lane. No stage has resized a port
buffer. Their port nets are set dont_touch for the repair, and that
appears to hold the buffers at their size too.

The hold repair reached +8.3 ps of its 20 ps margin in its four rounds
of 400 paths. The slew rounds' repair of the rerouted wires cost 42.6
ps of setup at SS in the first round.
