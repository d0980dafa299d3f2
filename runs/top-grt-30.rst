H-tree ending at each lane's tap
================================

From commit f62c95c the H-tree's nets run from the root's output to each
lane's tap, the leaf buffer beside the lane's clock pin. Each leaf's own
net to the lane's M5 pin takes ``clock_double`` and M4 to M7, like the other
clock nets. The detailed routing stage routes the H-tree's nets alone before
any other net, with the other nets' guides held aside, and the ECO does the
same for an H-tree net that has lost its wires. The clock-tree check walks
the H-tree from the taps up. The machine was new, so the lane and the top
were rebuilt from synthesis on that commit. Their logs and databases were
lost with the machine before the timing ECO ended, and the figures below
are those that the stages printed.

Lane (lane-route-16, lane-signoff-15)
-------------------------------------

The lane's inputs are those of lane-route-15, and every figure repeated
it: setup -0.1 ps and hold +30.6 ps at placement, +0.0 ps at SS and +9.1 ps
at FF after global routing, no violation after detailed routing (17
minutes), and +0.5 ps of setup at SS in the final stage. The sign-off
command, ``signoff run signoff/mkv_lane.toml -j 6 --release`` with the lock
compared, gave SIGNOFF PASS on 29 checks:

==============================  ==============
Figure                          lane-signoff-15
==============================  ==============
setup at SS (ps)                +0.344
hold at FF (ps)                 +9.318
power (mW)                      43.61
cell area (um2)                 4,148.4
==============================  ==============

Top (top-grt-30, top-route-14)
------------------------------

Synthesis gave 45,738 cells and placement 48,635 (27 minutes, setup +0.6
ps, hold +30.1 ps, 45.07% utilization). The tree is that of top-grt-29:
flat skew estimate 81.0 and 49.5 ps late and early, insertion 579.1 ps,
tap spread 2.4 and 1.7 ps. The stage gave the H-tree's 18 nets and 159
other clock nets double width, and the clock slew check stood at no pin
over 54 ps.

==============================  ==============  ==============
Figure                          top-grt-29      top-grt-30
==============================  ==============  ==============
H-tree nets                     22              18
global routing (min)            51              70
overflow                        0               0
setup at SS (ps)                -49.6           -63.5
endpoints under 0 at SS         1               1
hold at FF (ps)                 +9.4            +5.5
cell area (um2)                 9,616.5         9,617.6
SLVT share                                      3.7%
worst flip-flop clock slew at   50.8            50.8
TT, global routing (ps)
==============================  ==============  ==============

The one setup miss was ``g_lane[0].u_queue.port0_data[48]_reg/D``. The
H-tree's round of global routing again turned the rule off for two nets in
the router's count (GRT-0273 on ``clknet_htree_bar`` and
``clknet_clkbuf_htree_u_lane3_pad_3``).

The detailed route took 80 minutes. The H-tree's 18 nets, routed alone
first, ended clean after four passes (30, 1, 1 and 0 violations), and the
full route after six (29,693, 3,150, 2,037, 113, 2 and 0). On the flow's
extraction of the routed database:

==============================  ==============
Figure                          top-route-14
==============================  ==============
setup at SS, WNS and TNS (ps)   -81.0, -2,393.9
hold at SS (ps)                 +25.9
setup at FF (ps)                +65.6
hold at FF, WNS and TNS (ps)    -17.0, -1,869.2
==============================  ==============

The clock-tree check's layer part on that database::

  clknet_htree_trunk   M7 108.26  M6 0.81 um, off M6-M7 0.00 um   PASS
  clknet_htree_bar     M6 223.21  M7 7.04 um, off M6-M7 2.44 um   FAIL
    M5 2.39 um at (266.112, 109.380) and VIA56 0.05 um, the drop to
    clkbuf_htree_u_lane2_pad_1/A

One of the 18 nets fails, where four of 22 failed on top-route-13 with
15.9 um. Routed alone, the trunk stayed on M7 and the bar on M6. The
router still took the bar's last drop to the pad buffer in front of lane
2's leaf 2.39 um along M5 beside the pin.

Flat timing on the routed database before the ECO (a probe, not the
project's check run) found every one of the 35,625 register clock pins
with an arrival in each mode and corner, with shift mode's ``scan_en``
left free. It read -39.3 ps of setup at SS and -20.6 ps of hold at FF in
functional mode, and -11.3 ps and -28.0 ps of hold at SS and FF in shift
mode, which the ECO was to repair. It also printed that the top has 3
drivers without parasitics and each lane 32, which was not traced.

The timing ECO started (255 SLVT swaps, 248 buffers and 1,634 delay
cells, then a full reroute) and did not end before the machine stopped.
Not run on this build: the ECO's end, the path ECO, the final stage and
GDS, flat timing through the project's check, the own checks and the
top's sign-off.

Next
----

The third attempt at the H-tree's layers blocks M2 to M5 round each H-tree
pin during its route alone, outside a window of 0.75 um, so that every
drop must stay within the check's 1 um (commit d193960).
