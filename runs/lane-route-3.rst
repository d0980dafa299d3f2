Third route of the lane, the first to route clean
=================================================

``make lane-final lane-views lane-gds`` ran in an empty build folder on the
RTL of commit 0dbad6a and the flow of commit 1a04a7c, from synthesis to the
detailed route; its ECO, final, view and GDS stages ran again at commit
11e2246 after the first attempt of the ECO stopped on a script that was
edited while it ran. Each OpenROAD stage ran on 8 threads. These are the
lane's layout and views in the sign-off runs of this pass.

Change
------

The only change from lane-route-2 that reaches the layout is the clock
rule: the trunk and branch nets of the lane's trees keep the minimum width
at double spacing. At double width, the second route ended with 18 Rect
Only markers on them, and the lane's sign-off run of lane-route-2 found
them against M4.W.3 and M5.W.3 (139 and 20 markers: no wire may be an even
multiple of the minimum width).

Results
-------

===================================  ==================  ==================
Figure                               lane-route-2        This run
===================================  ==================  ==================
Tree: hold endpoints, utilization    765, 62.86%         765, 62.86%
Global route, overflow               0                   0
Global route, setup WNS at SS        -20.3 ps            -7.4 ps
Global route, hold WNS at FF         -18.2 ps            -18.3 ps
Detailed route                       18 markers after    0 markers after
                                     24 passes, 50 min   8 passes, 20 min
Extracted, setup WNS / TNS at SS     -49.3 / -9,152 ps   -38.6 / -3,918 ps
Extracted, hold WNS at FF            -8.8 ps             -16.5 ps
ECO: SLVT swaps, delay cells         534, 17             602, 12
ECO route                            185 markers         0 markers
Final, setup WNS / TNS at SS         -21.7 / -1,086 ps   -11.8 / -11.8 ps
Final, hold WNS at FF                -7.4 ps             -1.7 ps
SLVT share of cells                  16.5%               16.2%
===================================  ==================  ==================

The final figures are the flow's own timing, with the inputs' driving
cell; the sign-off run's figures follow in its record.

Later ECO changes
-----------------

After lane-signoff-1, the ECO stage gained a slew repair (repair_design on
the extracted wires, 74 pins over the limit on 9 nets, 5 buffers), a
sizing-only setup repair, and hold repair to the full 10 ps margin. On the
route of this run it left 0 router markers and hold at FF +1.5 ps, but
setup at SS fell to -18.9 ps, on register files' read addresses where its
delay cells sat on the pin that the long path ends on. The stage now puts
each delay cell on the path's last pin with 60 ps of setup slack; that
version has run once, and its result has not been timed by sign-off. No
sign-off run judged either version.
