First full sign-off run of the lane
===================================

``signoff run signoff/mkv_lane.toml -j 6 --record`` on the layout, views
and netlists of lane-route-3, with the configuration of commit 11e2246. The
figures are in ``runs/signoff.csv``, which the run wrote.

Verdict: SIGNOFF FAIL, 25 checks passed, failed: slack, electrical. The
run read no pending list; the three rows of ``signoff/pending`` were
written after it, from its failures.

::

  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 74 pins over; worst _43064_/A1 0.3788 ns (at most 0.32)
        fail slew/func/TT: 29 pins over; worst _43064_/A1 0.3613 ns (at most 0.32)
        fail slew/func/FF: 30 pins over; worst _43064_/A1 0.3634 ns (at most 0.32)
  FAIL  slack        33 of 36 items passed
        fail setup/func/SS: -0.011826 ns (at least 0), replay_valid_reg/QN to
             u_replay.g_part[1].u_words.u_macro/wen_in; 1 of 11043 endpoints miss
        fail hold/func/FF: -0.001694 ns (at least 0), fill_data[149] to
             fill_data_q[149]_reg/D; 3 of 11033 endpoints miss
  PASS  lvs, routing, drc, crossings, structure, equiv, rtl, gatesim, bench,
        coverage, mutants, power, ir, clocks, sdc, constrained, exceptions, ...

(The shift-mode items repeat the functional ones.)

Figures: setup slack -11.8 ps at SS (+92.1 ps at TT, +128.6 ps at FF), hold
slack -1.7 ps at FF (+11.6 ps at SS), clock latency 240.6 ps at SS, clock
skew 66.2 ps, port skew 38.2 ps, power 44.0 mW, static IR drop 0.58%
(4.1 mV), 22,595 logic cells, 209,015 um of wire, mutants 93.3% (control
90.0%), coverage 100% of lines and branches, 0 router violations, 0 DRC
violations in the judged rules (the deck ran on 36 of 100 windows).

The lane run of lane-route-2, before this one, failed structure (an
unlisted constant output, ``rfq_slot[3]``), crossings (the reset entry named
both resets as asynchronous everywhere), routing, lvs and parasitics (one
open clock net after the ECO's route), drc (M4.W.3 and M5.W.3 on the
double-width clock wires) as well as slack and electrical. The first two
were configuration, fixed in commit 11e2246; the others were fixed by the
layout of lane-route-3.

The own checks on the same layout and netlist: utilization 63.56% (at
least 56%), SLVT 16.08% of cells (at most 28%), hold buffers 2.72% of cell
area (under 10%), a scan shift through all five chains with no wrong or
unknown bit, and the four-state simulation (no unknown control output
after reset): all pass.
