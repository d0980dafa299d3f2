Second full sign-off run of the lane
====================================

``signoff run signoff/mkv_lane.toml -j 6 --record`` on the lane's final
layout, views and netlist after the routed ECO of commit 0b4044c (delay
cells on the last pin of each hold path with setup room), on the route of
lane-route-3. The figures are in ``runs/signoff.csv``, which the run wrote.

Verdict: SIGNOFF FAIL, 25 checks passed, failed: slack, open: electrical.
The run read the three pending rows written after lane-signoff-1. The hold
row no longer had a miss under it, so the slack check failed on it too;
``signoff/pending`` now holds the two rows below, with this run's figures.

::

  OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 8 pins over; worst u_replay.current[5]_reg/SI
             0.3566 ns (at most 0.32), _40784_/B 0.3286 ns
        fail slew/shift/SS: the same 8 pins
  FAIL  slack        35 of 37 items passed
        fail setup/func/SS: -0.018871 ns, _43524_/QN to
             u_replay.g_part[1].u_words.u_macro/raddr_in[5];
             6 of 11043 endpoints miss, by 0.04897 ns in all
        fail pending/hold/*/FF: nothing fails under the row
  PASS  lvs, routing, drc, crossings, structure, equiv, rtl, gatesim, bench,
        coverage, mutants, power, ir, clocks, sdc, constrained, exceptions, ...

Against lane-signoff-1:

=====================  ================  ================
Figure                 lane-signoff-1    lane-signoff-2
=====================  ================  ================
Setup at SS            -11.8 ps, 1 end   -18.9 ps, 6 ends
Hold at FF             -1.7 ps, 3 ends   +0.5 ps
Hold at SS             +11.6 ps          +16.5 ps
Slew over, at SS       74 pins           8 pins
Slew over, TT and FF   29 and 30 pins    none
Power                  44.0 mW           44.05 mW
Static IR drop         0.58%             0.58%
=====================  ================  ================

The delay cells on the hold paths' last pins cleared hold, and the ECO's
repair_design cleared most of the slew misses; the setup misses moved to
the replay register files' read addresses, which the delay cells do not
touch. The ECO sizes on estimated wires before its reroute, and the
routed wires leave 18.9 ps. Clock latency 240.8 ps at SS, clock skew
66.6 ps, port skew 38.6 ps.

The own checks on the same layout and netlist: utilization 63.61% (at
least 56%), SLVT 16.07% of cells (at most 28%), hold buffers 2.78% of cell
area (under 10%), and a scan shift through all five chains with no wrong
or unknown bit: all pass.
