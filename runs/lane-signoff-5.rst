Lane sign-off runs 4 and 5: SIGNOFF PASS
========================================

``signoff run signoff/mkv_lane.toml -j 8 --record`` on lane-route-7's
final layout, views and netlist, each in a clean checkout of its commit
beside the build. The checkouts had no lock beside them, so the lock
check did not run; the limits are the lock's, copied in at commit
1b30478. The figures are in ``runs/signoff.csv``, which lane-signoff-5
wrote.

lane-signoff-4 (commit 740a6f0) passed 26 checks and failed only on the
pending row of the port-register skew, under which nothing failed any
more::

  FAIL  clocks  fail pending/port_skew/*: nothing fails under the pending
                row mkv_lane:clocks:port_skew/*: remove the row

With the row removed, lane-signoff-5 (commit f88445e) gave::

  SIGNOFF PASS mkv_lane: 27 passed; not applicable: lock, frozen, antenna,
  rebuilt, levels, faults, record

==========================  ===============  ===============
Figure                      lane-signoff-3   lane-signoff-5
==========================  ===============  ===============
Clock port driver           BUFx12           BUFx8
Setup at SS                 +0.5 ps          +0.7 ps
Hold at FF                  +9.1 ps          +7.5 ps
Port register skew, SS      53.0 ps          34.5 ps (44.4)
Clock slew at TT            19.1 ps          19.3 ps (60)
Pins over slew              0                0
Static IR, VDD / VSS        0.53% / 0.48%    0.53% / 0.48%
Power                       43.86 mW         43.84 mW
Cell area                   4,185.7 um2      4,175.6 um2
Coverage, lines, branches   100%, 100%       100%, 100%
Mutants, all and control    93.3%, 90%       93.3%, 90%
==========================  ===============  ===============

The worst setup path at SS runs from ``replay_valid_reg`` to
``u_replay.next[115]_reg/D`` (+0.7 ps), and the worst hold path at FF
from ``fill_data[90]`` to ``fill_data_q[90]_reg/D`` (+7.5 ps). The
latest port register is ``fill_data_q[233]_reg`` at 240.4 ps against a
mean of 205.8 ps. DRC ran its 258 rules on the windows that the command
drew, and LVS traced the stream's metal to the cells' pins, as the kit
has no LVS deck.

The lane's own checks on the same layout: utilization 62.45% (at least
56%), SLVT 15.29% of cells (at most 28%), hold buffers 1.68% of cell area
(under 10%), and a scan shift through all five chains with no wrong or
unknown bit.
Setup at SS passes by under a picosecond, so a later change anywhere on
the replay list's links can take it away.

lane-signoff-6
--------------

``signoff run signoff/mkv_lane.toml -j 8 --record`` at commit 08acbc1, in
the main checkout with the lock beside it, on the lane as lane-route-8
rebuilt it at that commit (netlist, DEF, databases and views equal to
lane-route-7's byte for byte, SPEF apart from its date)::

  PASS  lock         2 of 2 items passed
  SIGNOFF PASS mkv_lane: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

Its mutants check names the two survivors, 13 and 98, which
``make mutant-proofs`` answers. ``runs/signoff.csv`` now holds this run's
figures.

lane-route-9 and lane-signoff-7
-------------------------------

Commit 116360d added a second setup repair after the global-route stage's
legalization, and the lane's own grt stage takes it too. The lane rebuilt
at that commit (lane-route-9) differs from lane-route-7 by five cells:
setup at SS stays +0.7 ps and FF hold +8.0 ps in the flow's final report.
``signoff run signoff/mkv_lane.toml -j 8 --record`` at commit f5aad78, in
the main checkout with the lock beside it::

  SIGNOFF PASS mkv_lane: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

==========================  ===============  ===============
Figure                      lane-signoff-6   lane-signoff-7
==========================  ===============  ===============
Setup at SS                 +0.749 ps        +0.744 ps
Hold at FF                  +7.538 ps        +7.584 ps
Port register skew, SS      34.5 ps          34.4 ps (44.4)
Clock slew at TT            19.3 ps          19.2 ps (60)
Static drop, VDD            0.53%            0.53%
Power                       43.838 mW        43.838 mW
==========================  ===============  ===============

``runs/signoff.csv`` now holds lane-signoff-7's figures. The lane's own
checks, run one at a time on lane-route-9 at commit bbb6278, all pass:

=========================  ==============  ==============
Check                      lane-route-9    Limit
=========================  ==============  ==============
Utilization                62.44%          at least 56%
SLVT cells                 15.22%          at most 28%
Hold buffer area           1.68%           under 10%
Scan shift                 5 chains        every chain
=========================  ==============  ==============

The shift simulation compared 1,319 or 1,320 bits on each of the four clk
chains (1,309 or 1,310 flops) and 2,582 bits on the ring_clk chain (47
flops), with no wrong or unknown bit.
