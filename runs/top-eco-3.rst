Path ECO on the routed top
==========================

top-signoff-3 missed setup at SS by 93.3 ps on 11 request data registers
of lane 0's queue. Each failing path ran from a request port buffer, still
a BUFx2, over 35 fF of wire to a chain of up to ten buffers a cell apart,
each driving only the next. The timing ECO's three slew rounds built the
chains. Each round buffered the long net along its route over the lane,
and the move off the blocks carried the new pair to its loads, in front of
the last pair.

A new flow stage, the path ECO (``flow/path_eco.tcl``, make target
``top-path-eco``), runs on the timing ECO's routed database
(``5_3_eco.odb``) and writes ``5_4_path_eco.odb``, which the final stage
reads. It reuses the timing ECO's extraction and incremental route. In
each round it:

- removes every buffer on a path within 10 ps of a setup miss at SS whose
  only load is the next buffer of the path within 3 um, and sizes the
  chain's driver up to BUFx6f
- sizes up, a step at a time on the extracted wires, the driver of each
  net with a pin over its Liberty slew limit at SS (any combinational cell,
  not only buffers)
- in the first round, routes again the port nets with a pin over the limit
- legalizes the changed cells with the others locked, routes their nets
  again, and extracts and times the result

Three runs were made on the database of top-route-11. The first two ran
from the working tree of commit 4aa6db8 and were stopped.

==========  =======================================  ======================================
Run         Change                                   Result
==========  =======================================  ======================================
top-eco-1   chains, buffer drivers only, and the     round 1: 100 buffers removed, 43
            drivers of clock leaves over 57 ps at    cells changed, route clean in 4
            TT sized up                              passes, SS setup -128.8 to -2.1 ps;
                                                     the leaves reached BUFx24 and stayed
                                                     over, so sizing does not serve them
top-eco-2   as top-eco-1, with each such clock leaf  the incremental route ended at 15
            moved to the centre of its sinks         markers, all on the four moved
                                                     leaves' nets at register pins on M1
                                                     and M2, and fell back to a full
                                                     reroute; stopped
top-eco-3   chains, any driver over its slew limit,  see below
            port nets routed again, no clock change
==========  =======================================  ======================================

The clock leaves over 60 ps at TT stand 35 to 38 um from the centre of
their 16 sinks, which the tree builder spread over up to 38 um. Their
slew comes from the wire, not the driver, because a BUFx24 in place of
the BUFx12 left them over the limit (top-eco-1). Moving them into the
dense register rows broke pin access (top-eco-2). The leaf's place must
be fixed where the tree is built, so the clock slew stays open.

top-eco-3
---------

top-eco-3 ran the stage as committed in 88138c4, from a worktree whose
flow files were those of that commit, in 56 minutes at 8 threads. Its first round removed 100 chained buffers, sized 38 chain
drivers up to BUFx6f, sized the ``test_mode`` input buffer and one INVx2
that drove 107 um to a wire buffer at the east channel, and routed five
port nets again. The second round removed six more buffers. Each
incremental route ended clean (79 and 8 nets).

==============================  ================  =================
By the stage's extraction       timing ECO        path ECO
==============================  ================  =================
setup at SS                     -128.8 ps         +1.3 ps
TNS at SS                       -964.3 ps         0
hold at SS                      +21.6 ps          +21.6 ps
hold at FF                      +6.2 ps           +6.2 ps
router markers                  0                 0
==============================  ================  =================

Sign-off
--------

``signoff run signoff/mkv_top.toml -j 12`` ran on commit 88138c4 with the
final and GDS stages on top-eco-3 (top-signoff-4). It failed only on the
two pending rows that no longer fail (setup and data slew) and on the
recorded setup figure. The rows were removed and the figures recorded
again by a ``--record`` run (top-record-4).

==============================  =========================  ==========================
Item                            top-signoff-3              top-signoff-4
==============================  =========================  ==========================
setup at SS                     -93.3 ps, 11 endpoints     +1.6 ps
hold at FF                      +3.3 ps                    +3.6 ps
data slew at SS                 6 pins over 320 ps         none, worst 308.9 ps
clock slew at TT                64 ps on 19 pins           64 ps on 19 pins (open)
static drop, VDD and VSS        0.91% and 1.09%            0.91% and 1.09%
DRC, LVS, gate-level sim        pass                       pass
cell area                       9,589.9 um2                9,580.5 um2
power                           247.0 mW                   247.0 mW
==============================  =========================  ==========================

The worst setup path now runs from ``g_lane[0].u_queue.port1_data[45]_reg``
to the enable of a queue entry's clock gate in lane 3's queue, and no
request port path is among the worst ten. The stage's extraction read
+1.3 ps and sign-off read +1.6 ps, so the two agree on this layout.

Closing sign-off
----------------

``make signoff`` ran on commit 3c063e7 in a fresh clone beside the
sign-off limits, so the lock was compared (top-closing-1). Its build
folder held the stage outputs of lane-route-13, top-route-11 and
top-eco-3 with the final and GDS stages of top-signoff-4, and every
stage's stamp matched the commit's files, so no flow stage ran again.
The command ran at 8 jobs, and the whole target took 94 minutes.

==============================  ==========================================
Part                            Result
==============================  ==========================================
``mkv_lane``                    SIGNOFF PASS, 29 checks, lock compared
``mkv_top``                     SIGNOFF OPEN, 29 checks passed, open on
                                clocks (64 ps at TT on 19 pins)
own checks                      12 of 12 pass: flat setup at SS +1.05 ps,
                                flat hold at FF +4.19 ps, clock tree,
                                scan shift through 31 chains, IR sum
                                1.415% and 1.589%, one lane master
``make handoff`` afterwards     17 files in 2 min 37 s, every stage up to
                                date
==============================  ==========================================

The top's figures equal those of top-signoff-4. No top run from an empty
folder has been made. The lane's was, on commit eb6a277 (lane-route-13).
