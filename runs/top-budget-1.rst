Port budgets read on the extracted wires
========================================

``make signoff`` on a clean checkout of commit 83057b0 found hold at FF
3.574 ps short on one path of the top, in both modes::

  mkv_top:slack:hold/func/FF: -0.003574 ns (at least 0), scan_in[27] to g_lane[0].u_queue.entry[2]_reg/SI; 1 of 31815 endpoints miss

The path ECO's hold repair puts a delay cell on every path within 10 ps
at FF, so on the flow's own timing this path was more than 10 ps clear.
The port budgets explain the gap. The SDC counts them from the register
whose clock arrival is nearest the mean (``at_mean_arrival``), picked at
the moment the SDC is read. Sign-off reads the SDC after the extracted
SPEF. The ECO stages read it first, before any wire is annotated, so they
pick another register.

The machine was new, so both levels were rebuilt from synthesis on
commit 83057b0. The lane (lane-route-19) and the top through its detailed
route (top-grt-33, top-route-17) repeat the stage figures of lane-route-18
and top-route-16: the lane ends at +0.5 ps of setup at SS and +9.4 ps of
hold at FF, and the top routes with no violation and reads -81.0 ps of
setup at SS and -17.0 ps of hold at FF on the timing ECO's extraction.

Probe on the routed top
-----------------------

The routed top (``5_2_route.odb``) and the timing ECO's SPEF of it were
read twice in sessions of their own with the SS and FF views, once with
the SDC before the SPEF, as the ECO stages do, and once with the SPEF,
then the SDC, then the SPEF again (top-budget-1):

==============================  ====================================  ======================
Figure                          SDC before the SPEF                   SPEF before the SDC
==============================  ====================================  ======================
register picked for ``clk``     g_lane[0].u_queue.entry[247]_reg      fill_data[381]_reg
its clock arrival, FF (early)   300.91 ps                             285.23 ps
its clock arrival, SS (late)    551.66 ps                             536.22 ps
setup WNS at SS                 -81.00 ps                             -65.56 ps
hold WNS at SS                  +25.85 ps                             +16.29 ps
hold WNS at FF                  -17.02 ps                             -17.02 ps
scan_in[27] hold at FF          +21.79 ps                             +6.11 ps
scan_in[27] hold at SS          +28.30 ps                             +16.29 ps
==============================  ====================================  ======================

In the flow's ECO stages every input path of the top is therefore timed
15.7 ps too well for hold at FF and 15.4 ps too badly for setup at SS. The worst hold at FF lies on a path between registers
and does not move. The path from scan_in[27] is the worst hold path at SS
on the sign-off order, and at FF it is inside the repair margin only on
that order. The same probe on the lane's final layout picks
context_q[104]_reg against context_q[9]_reg, whose arrivals at FF differ
by 1.1 ps (lane-budget-1), which is why the lane shows no such miss.

Fix
---

The path ECO now extracts its input database, reads the SPEF, then the
SDC, then the SPEF again, before it times anything, so that its chain
removal and hold repair see sign-off's budgets. The timing ECO keeps its
order, because a change to its script would rebuild the lane's ECO too.
The changed script was run once on a copy of the lane's ECO database: it
read setup +0.5 ps at SS and hold +9.4 ps at FF, as the lane's final
stage does, found nothing to change, and wrote its database.

Not run
-------

The top's timing ECO was still running when this record was written. No
top build has run the changed path ECO, the final stage, GDS or sign-off,
so the hold miss and the cell-area record stay in ``signoff/pending``
with the figures of the ``make signoff`` run on commit 83057b0.
