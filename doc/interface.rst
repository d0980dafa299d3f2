Interface of the memory key validation block
============================================

The block checks the memory key of every RDMA request before address
translation. You offer requests on two 192-bit streams, the block steers
each one by its queue pair number to one of four lanes, and each lane
returns a 192-bit result that says whether the access may proceed and, if
it may, the offset into the region and the region's translation table.
Contexts are written through a 256-bit update port. A serial register
ring on its own clock carries configuration in and status out.

This document gives everything that can be seen at the ports of
``mkv_top``. The outcome of every check, the order of results and the
effect of each reset are fixed here, and so is every case in which the
order is left free.

Ports
-----

Every port is synchronous to ``clk`` unless the table says otherwise.
Every output is driven by a register.

=================  =====  =========  ============================================
Port               Dir    Width      Use
=================  =====  =========  ============================================
``clk``            in     1          main clock, 1.125 GHz
``rst_n``          in     1          main reset, active low, asynchronous
``req0_valid``     in     1          request 0 valid
``req0_data``      in     192        request 0, see `Request format`_
``req0_ready``     out    1          request 0 accepted when high with valid
``req1_valid``     in     1          request 1 valid
``req1_data``      in     192        request 1
``req1_ready``     out    1          request 1 accepted when high with valid
``res0_valid``     out    1          result 0 valid
``res0_data``      out    192        result 0, see `Result format`_
``res0_ready``     in     1          result 0 taken when high with valid
``res1_valid``     out    1          result 1 valid
``res1_data``      out    192        result 1
``res1_ready``     in     1          result 1 taken when high with valid
``upd_valid``      in     1          context update valid
``upd_index``      in     10         region index of the update
``upd_data``       in     256        new context, see `Context format`_
``upd_ready``      out    1          update accepted when high with valid
``upd_done``       out    1          one-cycle pulse for each completed update
``ring_clk``       in     1          ring clock, 200 MHz, asynchronous to ``clk``
``ring_rst_n``     in     1          ring reset, active low, asynchronous
``ring_in``        in     1          ring serial input (``ring_clk``)
``ring_shift``     in     1          shift the ring one bit (``ring_clk``)
``ring_update``    in     1          exchange the ring with the nodes (``ring_clk``)
``ring_out``       out    1          ring serial output (``ring_clk``)
``scan_en``        in     1          scan shift enable, 0 in functional mode
``test_mode``      in     1          test mode, 0 in functional mode
``scan_in``        in     31         scan chain inputs (``clk`` or ``ring_clk``, see `Scan`_)
``scan_out``       out    31         scan chain outputs (``clk`` or ``ring_clk``)
=================  =====  =========  ============================================

A transfer takes place on a rising edge of ``clk`` at which both valid and
ready are high. A valid request or update must stay valid, with its data
unchanged, until it is accepted. ``res0_data`` and ``res1_data`` are held
while their valid is high and their ready is low.

``req0_ready`` and ``req1_ready`` are always equal. They are high only
while every lane can take two more requests, so that a request on one port
never waits behind a full lane while the other port's request goes ahead.
With two hits offered every cycle on queue pairs drawn uniformly at random,
and the results always taken, fewer than 1% of the requests offered are
turned away.

Request format
--------------

=============  =========  =================================================
Field          Bits       Meaning
=============  =========  =================================================
key            31:0       memory key: region index in 31:8, variant in 7:0
qpn            55:32      queue pair number
pd             79:56      protection domain of the queue pair
va             143:80     first byte address of the access
len            175:144    length of the access in bytes
access         179:176    requested access types, see `Access types`_
tag            191:180    returned unchanged in the result
=============  =========  =================================================

Access types
~~~~~~~~~~~~

===  =============
Bit  Access type
===  =============
0    local read
1    local write
2    remote read
3    remote write
===  =============

A request may set any combination, none included.

Context format
--------------

=============  =========  =================================================
Field          Bits       Meaning
=============  =========  =================================================
base           63:0       first byte address of the region
length         127:64     length of the region in bytes
pd             151:128    protection domain that owns the region
variant        159:152    key variant that the region expects
rights         163:160    access types that the region allows
state          167:164    1 for a valid region, any other value is invalid
(reserved)     191:168    stored, never read
table          247:192    address of the region's translation table
(reserved)     255:248    stored, never read
=============  =========  =================================================

Result format
-------------

=============  =========  =================================================
Field          Bits       Meaning
=============  =========  =================================================
key            31:0       the request's key
qpn            55:32      the request's queue pair number
tag            67:56      the request's tag
status         71:68      outcome, see `Outcome of a check`_
offset         135:72     va minus base when the status is 0, else 0
table          191:136    the context's table when the status is 0, else 0
=============  =========  =================================================

Outcome of a check
------------------

The region index is key bits 31 to 8, and the variant is key bits 7 to 0.
Let ``ctx`` be the context of the region, as defined under `Updates`_. The
checks are made in the order of the table, and the status is the code of
the first one that fails. A request that passes all of them has status 0.

====  ========  ===============================================================
Code  Name      The check fails when
====  ========  ===============================================================
0     OK        no check fails
1     RANGE     the region index is 1,024 or more
2     STATE     the region has not been written since ``rst_n``, or ``ctx.state`` is not 1
3     PD        the request's pd differs from ``ctx.pd``
4     VARIANT   the variant differs from ``ctx.variant``, unless the lane's
                variant check is off
5     RIGHTS    the request sets an access type that ``ctx.rights`` clears or
                that the lane's ``deny`` field sets
6     BOUNDS    the access is not inside the region, see below
====  ========  ===============================================================

Codes 7 to 15 are never returned.

The access is inside the region when all three of these hold, computed in
65-bit arithmetic with no wrap:

* ``va >= base``
* ``va + len <= base + length``
* ``va + len <= 2**64``

The last condition fails every access that wraps through address 0, even
where ``base + length`` itself lies above 2^64. An access of length 0 at
``va`` passes when ``base <= va <= base + length``. For example, with base
0xFFFF_FFFF_FFFF_F000 and length 0x2000, an access at va
0xFFFF_FFFF_FFFF_FF00 passes with len 0x100 (it ends exactly at 2^64) and
fails BOUNDS with len 0x101 or 0x200.

Steering and order
------------------

Each request goes to lane ``L`` given by the queue pair number:

* ``L[0]`` is the exclusive OR of qpn bits 0, 2, 4, ..., 22
* ``L[1]`` is the exclusive OR of qpn bits 1, 3, 5, ..., 23

Every request of one queue pair therefore goes to one lane. The order
rules are:

* Of two requests accepted in one cycle, the one on ``req0`` is the older.
* Results of one queue pair leave in the order in which their requests
  were accepted. Of two results that leave in one cycle, the one on
  ``res0`` is the older. This holds whatever ``res0_ready`` and
  ``res1_ready`` do, and whatever the outcome of each check, RANGE
  included.
* Results of different queue pairs may leave in any order.

Every accepted request gets exactly one result unless ``rst_n`` is
asserted before the result is taken.

Updates
-------

An update writes the 256-bit context of region ``upd_index``. Updates take
effect in the order in which they are accepted, so of two updates of one
region the later one wins. ``upd_done`` pulses once for each update, in
the order of acceptance. When it pulses, every lane has dropped the old
context. Every check accepted in or after the cycle in which ``upd_done``
pulses sees the new context or a later one.

A check accepted before that cycle may see the context from before the
update or the new one, even where it was accepted before the update
itself, because it may still wait in a queue when the update is written.
The choice is free. A check sees one whole context, never a mix of two.

A region that has not been updated since ``rst_n`` was last asserted fails
STATE, whatever the context memory holds after power-up or scan shift.

``upd_ready`` is low while the update register is full. Without other
traffic an update is done within 16 cycles of its acceptance. Under a
sustained load of misses an accepted update waits at most 16 cycles for
its bank, after which read grants stop for one cycle in every bank so that
it can proceed, and it is then done within 16 more cycles.

Cases where requests meet
-------------------------

=================================================  ================================================
Case                                               Outcome
=================================================  ================================================
One region missed by two lanes at once             Each lane refills it. Both see the same context.
One region missed by two queue pairs of one lane   Both refill or share one refill; the order of
                                                   their results is free.
An update against a refill of the same region      The bank executes one before the other. A check
                                                   accepted after ``upd_done`` sees the update.
Two updates of one region                          Executed in acceptance order. The later wins.
Requests of one queue pair on both ports           ``req0`` is older, and its result leaves first.
A request of a queue pair with a refill pending    Waits behind the older requests of its queue pair,
                                                   even where it would hit.
A RANGE failure behind a pending refill            Leaves after the older results of its queue pair.
All refill slots or replay entries busy            The lane takes no input until one frees. No
                                                   request is lost.
Result back pressure                               No request is lost. Requests stall at ``req*_ready``.
=================================================  ================================================

Latency and throughput
----------------------

The latency of a check is counted from the cycle in which its request is
accepted to the cycle in which its result is first valid.

=====================================  =========
Case, without contention               Cycles
=====================================  =========
Hit                                    9
RANGE failure                          9
Miss, over the hit latency             at most 10
=====================================  =========

Under contention the latency has no bound.

The second line is the refill round trip, measured at the ports as the
latency of a miss minus that of a hit.

On hits the block takes two requests every cycle as long as the two
requests of each cycle go to different lanes and each lane gets at most
one request a cycle on average. That is 2.25 G checks a second at
1.125 GHz. One lane on its own takes one request a cycle.

Configuration ring
------------------

The ring is a shift register of 100 bits in the ``ring_clk`` domain,
through five nodes in this order: ``ring_in``, the top node, lanes 0, 1, 2
and 3, ``ring_out``. Each node holds a segment ``S``.

======  =============  ===================================================
Node    Segment bits   Fields
======  =============  ===================================================
top     16             ``S[15:0]`` status: updates done since ``rst_n``,
                       modulo 2^16
lane N  21             ``S[4:0]`` configuration, ``S[20:5]`` status:
                       results that the lane has sent to the top since
                       ``rst_n``, modulo 2^16
======  =============  ===================================================

Lane configuration
~~~~~~~~~~~~~~~~~~

=====  ===================  ========  ======================================
Bits   Field                Default   Effect
=====  ===================  ========  ======================================
3:0    deny                 0         access types refused in this lane
4      variant_check_off    0         1 turns the VARIANT check off
=====  ===================  ========  ======================================

Shift and update
~~~~~~~~~~~~~~~~

The top registers ``ring_in``, ``ring_shift`` and ``ring_update`` at every
rising edge of ``ring_clk``, and the ring acts on the registered values at
the next edge. In what follows, "an edge with ``ring_shift`` high" is the
edge after the one at which the pin was sampled high.

At a rising edge of ``ring_clk`` with ``ring_shift`` high, each node's
segment moves one place towards bit 0 and takes its new top bit from the
node before it (``ring_in`` for the top node). ``ring_out`` is bit 0 of
lane 3's segment. Taken as one vector ``{top.S, lane0.S, lane1.S,
lane2.S, lane3.S}``, bit 0 leaves on ``ring_out`` first and the first bit
shifted in ends at bit 0 after 100 shifts.

At a rising edge with ``ring_update`` high and ``ring_shift`` low, every
node exchanges its segment with its registers. Each lane loads its
configuration from ``S[4:0]`` and puts its previous configuration in its
place, and each node puts its current status in its status field. With
both high, the shift takes place and the update is ignored.

A new configuration is sent to the ``clk`` domain once the ``clk`` side
has taken the configuration sent before it. Counted from the edge at which
the update acts, it reaches the ``clk`` domain within 4 ``clk`` edges,
then 4 ``ring_clk`` edges, then 8 ``clk`` edges. The first 4 ``clk``
edges are needed only while the previous transfer is still on its way, and
at the functional clock periods they fall within one ``ring_clk`` cycle,
so there the bound is 4 ``ring_clk`` edges and then 8 ``clk`` edges. While
``clk`` is stopped a configuration waits on the ring side, and the last one
written reaches the ``clk`` domain within these counts once ``clk`` runs
again. Requests accepted after that see it, and requests accepted earlier
see the old or the new one. A status field shows its counter as it stood
at some point in the 6 ``ring_clk`` and 4 ``clk`` cycles before the
update. Where ``clk`` was stopped within that time, the time starts 6
``ring_clk`` and 4 ``clk`` cycles before the last ``clk`` edge before the
stop.
After ``ring_rst_n`` the status fields read 0 until the first status
transfer, which needs ``clk`` to run.

Resets
------

Both resets are active low. Each is sampled by a two-stage synchronizer in
its own clock domain, so both its assertion and its release take effect on
a clock edge. Each must stay low for at least 24 ``clk`` cycles and 4
``ring_clk`` cycles, with both clocks running. That covers the
synchronizers in both domains, the reset registers that drive the lanes,
and the crossings between the clocks.

``rst_n`` alone
  Clears every queue, lane, refill slot, cache and result in flight, the
  record of which regions have been written, and both status counters.
  Results and ``upd_done`` pulses still owed are lost. The configuration
  is kept. When ``rst_n`` rises, the ``clk`` side loads the configuration
  from the ring side before a lane starts a check. Requests accepted
  before that wait in the lane queues.

``ring_rst_n`` alone
  Clears the ring (every segment bit is 0 afterwards) and returns every lane's configuration to its default on
  both sides of the crossing. Checks that have entered a lane's pipeline
  complete with the old or the default configuration. From at most 4
  ``ring_clk`` edges and then 4 ``clk`` edges after ``ring_rst_n`` falls
  until the ``clk`` side has loaded the default configuration after
  ``ring_rst_n`` rises, the lanes start no check:
  requests are still accepted until the lane queues are full, then
  ``req0_ready`` and ``req1_ready`` fall, and nothing is lost. Checks
  started after the load use the default configuration.

Both together
  The block starts as after power-up with the default configuration.

``rst_n`` alone leaves the ring segments as they were. Pins sampled at the
first three ``ring_clk`` edges after ``ring_rst_n`` rises are ignored, and
from the fourth edge on each sample acts at the next edge.

While the ``clk`` domain is in reset, ``req0_ready``, ``req1_ready``,
``upd_ready``, ``res0_valid``, ``res1_valid`` and ``upd_done`` are low. The
domain enters reset at most 4 ``clk`` cycles after ``rst_n`` falls, and
leaves it at most 4 ``clk`` cycles after ``rst_n`` rises. The four cycles
are the two synchronizer stages, the reset register and the register that
the reset clears. ``req0_ready`` and ``req1_ready`` are high from the cycle
in which the domain leaves reset. A request that is accepted between the
fall of ``rst_n`` and the entry into reset may be lost. After ``rst_n``
rises, the lanes start checks only once they have loaded the configuration
from the ring side, at most 4 ``ring_clk`` edges after the domain leaves
reset and then 8 ``clk`` edges, whatever ``clk`` does in between. A request
offered in the first cycle after either reset rises is accepted as soon as
ready rises and gets its result with the configuration that was loaded.

Scan
----

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
10 ns. Each of the 31 chains stays in one clock domain. Chains 0 to 19
lie in the lanes, five to a lane (lane ``N`` holds chains ``5N`` to
``5N+4``), and chains 20 to 30 lie in the top. Chains 4, 9, 14, 19 and 30
are on ``ring_clk``, and every other chain is on ``clk``. The chains are
stitched by the flow, and their lengths are given in the specification. In
functional mode ``scan_en`` and ``test_mode`` must be 0.
