Lane with the acknowledged configuration crossing
=================================================

The lane's configuration crossing lost transfers while ``clk`` was
stopped and ``ring_clk`` ran, because two toggle flips between ``clk``
samples make no load. After a reset the lanes then started no check, and
of two updates made in one stop neither arrived. The bench's ring run, in
its phases ``after_reset`` and ``last_update``, shows both on the old
crossing (47 errors, for
example ``8 of 8 results missing 300 cycles after clk ran again`` and
``2 updates while clk was stopped: ... status 0, case written for 5``)
and passes on the crossing closed by an acknowledge (commit 54d54e1).
The new crossing adds the held register, a bit that records an owed
transfer and an acknowledge synchronizer to each lane node, so the ring
domain of a lane grows from 49 to 56 flip-flops and its chain from 47 to
53.

The lane's mutant check then listed one survivor in the new logic
(``u_ring.u_config.idle stuck at 0 in '!idle'``), a crossing that owes
transfers forever and so makes an update wait for the transfer on its
way. The ring run's new phase ``update_timing`` measures when a new
configuration takes effect with no transfer on its way, and catches that
mutant in 13 of its 20 rounds (negative case ``config_owed_stuck``).

Layout (lane-route-15)
----------------------

The machine was new, so the lane was rebuilt from an empty build folder
(``make lane-views lane-gds``) in 44 minutes, on commit 54d54e1.

=============  ==========  ===============================================
Stage          Time (s)    Result
=============  ==========  ===============================================
synthesis      41          24,319 cells, 5,298 flip-flops
placement      155
grt            302         setup +0.0 ps at SS, hold +9.1 ps at FF
route          1,253       0 violations
ECO            581         115 SLVT swaps, 39 hold cells, 90 nets rerouted
final          50          setup +0.5 ps at SS, hold +9.4 ps at FF
=============  ==========  ===============================================

The stitched chains are 1,309, 1,310, 1,310, 1,310 and 53 flip-flops
long, with six synchronizer first stages left out. The top was built on
this lane's views.

The global routing stage ran twice more in the same folder, because
``flow/grt.tcl`` changed for the top's H-tree (commit c804ddd), a change
that the lane does not take. The first of these runs wrote the same
database byte for byte. The second, on the committed script with the
machine loaded about twice over, wrote a database that differs from the
first, with the same summary figures (0 overflow, setup +0.0 ps at SS,
hold +29.4 ps at SS). Its detailed route was stopped, and the lane's later
stages, its views and its sign-off are those of the first build. The
lane's stamps from global routing on are therefore stale, and ``make``
will run those stages again.

Sign-off (lane-signoff-13, lane-signoff-14)
-------------------------------------------

The first sign-off run (lane-signoff-13, ``--release``) passed 28 checks
and failed ``record``::

  fail excepted_endpoints: 204, recorded as 196 (within 0.02)

The eight new endpoints are the crossing's held register and the
acknowledge synchronizer, which the crossing constraints bound. A run of
its own with ``--record`` wrote the new figures into ``runs/signoff.csv``,
and lane-signoff-14 then ran with ``--release`` on the bench of commit
a3f203c, whose bench still had the clk-stopped cases as a thirteenth run::

  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS mkv_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of lane-signoff-13. The sign-off command allows
twelve bench runs, which the lane's design check did not hold against it
but the top's did, so commit 37f3350 makes those cases phases of the ring
run.

=========================  ===============  ===============
Figure                     lane-signoff-12  lane-signoff-13
=========================  ===============  ===============
setup slack at SS (ps)     +1.047           +0.344
hold slack at FF (ps)      +8.386           +9.318
power (mW)                 43.71            43.61
cell area (um2)            4,171.9          4,148.4
timed endpoints            22,600           22,628
excepted endpoints         196              204
=========================  ===============  ===============

The worst setup path at SS is an input budget path::

  Startpoint: fill_slot[1] (input port clocked by clk)
  Endpoint: u_replay.start_head[0]_reg
                                0.4500    0.6699 ^ input external delay
                      0.0328    0.0002    1.0123 ^ u_replay.start_head[0]_reg/D (SDFHx1_ASAP7_75t_L)
                                          1.0127   data required time
                                          0.0003   slack (MET)

The worst hold path at FF is also an input budget path::

  Startpoint: fill_data[204] (input port clocked by clk)
  Endpoint: fill_data_q[204]_reg (rising edge-triggered flip-flop clocked by clk)
       1    0.5466    0.0132    0.0437    0.1660 v hold3900/Y (HB4xp67_ASAP7_75t_R)
                      0.0051    0.0001    0.1779 v fill_data_q[204]_reg/D (SDFHx1_ASAP7_75t_L)
                                          0.1686   data required time
                                          0.0093   slack (MET)
