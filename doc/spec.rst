Specification of the memory key validation block
================================================

The block checks the memory key of every RDMA request before address
translation, at two checks a cycle on hits at 1.125 GHz. It is built in
ASAP7 as two levels. ``mkv_lane`` is hardened once and placed four times,
and ``mkv_top`` holds the four lanes, the context table and the logic that
joins them. The ports, formats, outcomes and order rules that you can see
from outside are given in *Interface of the memory key validation block*,
and this document does not repeat them.

A request is registered in the top and queued for the lane that a hash of
its queue pair number (QPN) selects. The lane looks the key up in its
context cache, checks it and returns a result, which the top merges onto
one of the two result ports. A miss takes a refill slot in the lane, which
asks the top for the region's context. The top reads it from one of four
banks of the context table and returns it through a 4x4 crossbar. Requests
of the same queue pair wait in the lane's replay buffer and replay in
order when the context arrives.

===============================  ================================  ==================
Item                             ``mkv_lane`` (each of four)       ``mkv_top`` (own)
===============================  ================================  ==================
Cells after synthesis            24,795 (22,599 logic)             44,438 (40,908
                                                                   logic)
Flip-flops                       5,269                             14,425
Clock gates                      7                                 57
``REFILL_SLOTS``                 7
Macros                           1 fakeram7_64x256,                4 fakeram7_256x256
                                 3 fakeregfile_64x64
Routing layers                   M1 to M5                          M1 to M7
Power                            M5 straps                         M8 and M9 mesh
===============================  ================================  ==================

The lane's figures are those of its first synthesis (commit 48ea8b9) and
the top's those of commit 0c51460, which run top-place-2 placed.

Pipeline
--------

Hit path
~~~~~~~~

A hit passes exactly nine register stages from the request port register
to the result port register. A request accepted in cycle t (valid and ready
high at the edge that ends cycle t) is in the request port register during
cycle t+1 and has its result valid at its result port in cycle t+9. Stage
k occupies cycle t+k and starts at the register named in the table. The
lane's input buffer and the top's result buffer are bypassed when empty.

=====  =====  ==============================  ===================================================
Stage  Level  Register at the start           Work in the cycle
=====  =====  ==============================  ===================================================
1      top    request port register           QPN hash, lane queue write, two a cycle, ``req0``
                                              first
2      top    lane queue entry                head register load when the lane has a request
                                              credit
3      top    lane queue head register        drives ``in_valid`` and ``in_data`` over the bank
                                              to the lane
4      lane   lane input register, buffer     one-hot select of the three, key split, range
              head or held replay register    check, tag compare of the four ways of one set,
                                              QPN check against every refill slot, cache SRAM
                                              address {set, way}, va + len in 65 bits
5      lane   stage 5 register, and the       SRAM read, with the request fields, va + len and
              SRAM address in the macro       the range-fail bit beside it
6      lane   stage 6 register and context    pd, state, variant, rights and deny compares, both
              register                        bounds subtractions, status, result format into
                                              the lane output register
7      lane   lane output register            drives ``out_valid`` and ``out_data`` over the
                                              bank to the top
8      top    merge input register            4-to-2 merge into a result port register, or its
                                              skid entry when the port is held
9      top    result port register            drives ``res0`` or ``res1``
=====  =====  ==============================  ===================================================

The request port register takes the pins with no logic in front of its
data, so the 461 ps that the 400 ps input budget leaves hold only the wire
from the west edge. The QPN hash (two 12-input parities) is computed from
the port register in stage 1 and drives the lane queue writes, where the
architecture puts it (its cycle 2, counted from the pins). The ready
register is computed from registered state alone (see `Lane queues and
ready`_). On the result side ``res0_ready`` and ``res1_ready`` drive only
the result ports' load enables, valid bits and skid entries (see `Result
buffers and the 4-to-2 merge`_). Run top-place-2 meets setup at SS with
ideal clocks by +0.6 ps, and its worst paths run from a result buffer's
count through the bypass and the merge's data select into a result port
register.

No adder follows the SRAM output in the same cycle. va + len is formed in
stage 4, beside the lookup, so that stage 6 holds only the compares and
two subtractions in parallel. va minus base takes one 65-bit adder, and
base + length minus (va + len) one carry-save row and one adder. A
replayed request forms its va + len from the replay buffer output in the
cycle in which it is read (see `Replay`_). The hand estimates of the
longest stages at SS are 720 ps for stage 4 and 770 ps for stage 6, against
861 ps (888 ps less 27 ps of uncertainty). Both are estimates until a
timing run with the clock tree replaces them.

Refill round trip
~~~~~~~~~~~~~~~~~

The table follows a request accepted in cycle t that misses, with no other
traffic.

=====  =====  ===================================================================
Cycle  Level  Work
=====  =====  ===================================================================
t+4    lane   stage 4 finds no tag and no slot for the queue pair, takes the free
              slot, writes the request into the replay buffer and loads the refill
              request register (``rfq_valid``, ``rfq_region``, ``rfq_slot``)
t+5    top    ``rfq_*`` at the top, written into the lane's refill request queue
t+6    top    the arbiter of the bank of region bits 1:0 grants, and the SRAM
              latches the address
t+7    top    SRAM read and valid bit, into the bank read register, and
              ``rfq_credit`` is high
t+8    top    crossbar, into the lane's fill output register
t+9    lane   ``fill_*`` at the lane, into the fill input register
t+10   lane   fill cycle, in which the slot takes the context, the cache way is
              written with stage 4 held, and the replay buffer read of the list
              head is latched
t+11   lane   the head entry leaves the replay buffer and, being of the slot's
              region, enters the stage 6 register with the slot's copy
t+12   lane   stage 6
t+13   lane   stage 7
t+14   top    stage 8
t+15   top    result valid at the result port
=====  =====  ===================================================================

A miss therefore takes 6 cycles more than a hit, against the limit of 10 in
the interface. From ``rfq_valid`` at the lane port (t+5) to ``fill_valid``
at the lane port (t+9) the path holds four registers of the top: the refill
request queue entry, the SRAM address, the bank read register and the fill
output register. Every lane has the same registers on this path and every
bank the same read pipeline, so the farthest lane takes the same 6 cycles.
A miss that finds a refill request owed by another slot, or no refill
credit, sends its own request later, and a fill whose slot cannot start its
replay at once waits for the slot that is replaying.

Credit loops
~~~~~~~~~~~~

Every signal across the lane boundary is registered on both sides, so flow
control uses credits and never a combinational ready. The top's request
sender and the lane's result sender may spend a credit when their
registered count is not zero or a credit pulse arrives in the same cycle.

====  ==========================================================================
Edge  Request loop
====  ==========================================================================
e     the top's queue head register launches a request and spends a credit
e+1   the lane input register takes it
e+2   the request has left the input register or buffer into stage 4, and the
      lane's ``in_credit`` register is set
e+3   the top's credit register takes ``in_credit``, and the credit counts toward
      the launch at e+4
====  ==========================================================================

With N credits a sender makes N transfers in a loop of four edges, so four
credits are the fewest that carry one transfer a cycle. The result loop is
alike. The refill request loop is five edges long, because the top's refill
request queue has no bypass and the lane sends refill requests on its
registered credit flag alone. Its four credits carry four requests in five
cycles, which is more than a lane can use, because every miss also holds
stage 4 for its fill cycle and its replay.

=================  ===================  ==============================  ========================  =====
Loop               Sender and credits   Receiver's entries              Credit pulse              Edges
=================  ===================  ==============================  ========================  =====
requests           top, 4 per lane      lane input buffer (head         ``in_credit``, one per    4
                                        register and three-entry        request into stage 4
                                        queue), bypassed when empty
results            lane, 4              top merge input register and    ``out_credit``, one per   4
                                        four-entry result buffer        result that the merge
                                                                        takes
refill requests    lane, 4              top four-entry refill request   ``rfq_credit``, one per   5
                                        queue                           bank grant
fills              top, none            none, never refused             none
=================  ===================  ==============================  ========================  =====

A sender holds four credits when its own reset ends. While a lane is in
reset, ``in_credit``, ``out_valid`` and ``rfq_valid`` are 0.

Lane
----

Input and stage 4
~~~~~~~~~~~~~~~~~

``in_valid`` and ``in_data`` go straight into the lane input register.
Behind it a four-entry buffer holds waiting requests: a head register and a
three-entry circular queue. Every arriving request is written at the
queue's tail, and it counts only when it is pushed, so the queue's write
enables come from registers. A separate held replay register keeps a
replayed request that must look the cache up again (see `Replay`_).

Stage 4 takes the held replay request first, then the buffer head, then
the input register, through a one-hot multiplexer. It splits the key into
the region index (key bits 31:8) and the variant (bits 7:0), compares the
tags of the region's set, compares the QPN with every active refill slot
and checks the range. A new request is then handled as follows:

* A request whose queue pair owns an active slot joins that slot's list,
  whatever its index and even where it would hit, and is checked only when
  it replays. This keeps its queue pair in order.
* Otherwise an index of 1,024 or more goes to stage 5 with its range-fail
  bit set, without a lookup or a refill, and fails RANGE.
* Otherwise a hit reads the SRAM, and a miss takes the free slot, is
  written into the replay buffer and asks for a refill.

Stage 4 takes no new request in a cycle in which any of the conditions
below holds. Each comes from registers.

=================================  ===================================================
Hold                               Reason
=================================  ===================================================
a slot is replaying, or a filled   replays go ahead of new input
slot waits to replay
fill cycle                         the cache write takes the SRAM
no free slot                       a request in stage 4 must always find a slot
no free replay entry               and an entry, so every new request needs both,
                                   even a hit
configuration not loaded           see `Configuration`_
stall                              see `Result credits and stalls`_
=================================  ===================================================

The free-slot and free-entry flags are registered and count the request
that stage 4 takes in the current cycle, so a miss always finds both.
While stage 4 holds, requests wait in the buffer and the request credits
stop. Nothing is lost.

Tags and cache
~~~~~~~~~~~~~~

The cache has 16 sets of 4 ways. Region bits 3:0 select the set and bits
9:4 are the tag. Tags (6 bits), valid bits and each set's 2-bit
round-robin victim pointer are flip-flops, and the 256-bit contexts are in
the 64x256 SRAM at address {set, way}. Stage 4 compares the four tags of
one set.

A fill is written to the way that already holds its region, else to the
lowest invalid way of the set, else to the way that the victim pointer
names, which then moves on. A region is therefore held in at most one way.
Only fills move the pointer, and hits do not.

The SRAM has one port. A fill is written in its own cycle, straight from
the fill input register, and stage 4 takes no request in that cycle. The
SRAM then has no read to serve, and no lookup can hit the way that the
fill replaces. The tags change at the end of the cycle. The write is
skipped when a stall holds a read in stage 5, because the macro must keep
its read data until stage 5 moves on. The slot then replays from its copy,
and the region is simply not cached.

Writing in the fill cycle costs one cycle of stage 4 for each fill. In
return the lane needs neither the cancel of finding R2 in *Design review
of the memory key validation block* nor a guard against a victim that
stage 4 hits in the same cycle (see `Where the RTL differs from the
models`_).

Refill slots
~~~~~~~~~~~~

``REFILL_SLOTS`` (default 7, legal 4 to 16) slots hold the misses in
flight. The default comes from the first synthesis (see `Sizing`_). A slot
holds one queue pair, and the QPN compare of stage 4 against every active
slot closes in that one cycle. A miss of a region that a slot of another
queue pair already holds takes a slot of its own, so both refill.

==========  =====  ===========================================================
Field       Bits   Meaning
==========  =====  ===========================================================
region      10     region being refilled or replayed
qpn         24     queue pair that owns the slot
state       2      see the next table
owed        1      a refill request is owed and not yet sent
context     256    loaded by the fill, behind a clock gate of its own
==========  =====  ===========================================================

The head and tail of each slot's list are kept with the replay buffer.

=========  ===========================================  ==========================================
State      Meaning                                      Next state
=========  ===========================================  ==========================================
free       holds nothing                                waiting, when a miss in stage 4 takes it
waiting    its refill request is sent or owed           filled, when its fill arrives
filled     holds the context, and its list replays or   free, when its last entry leaves the
           waits to                                     list, or waiting, when a replayed entry
                                                        of another region misses, or stale, when
                                                        an invalidation of its region arrives.
                                                        An invalidation that meets the replay of
                                                        the last entry makes the slot stale. It
                                                        refills once more and frees at that fill.
stale      holds an old context and owes a refill       waiting, when the request is sent
           request
=========  ===========================================  ==========================================

A miss in stage 4 loads the refill request register at once if no slot
owes a request and a refill credit is available, which saves a cycle of
the round trip. Otherwise the slot is marked as owing one. Owed requests
are sent one a cycle, lowest slot first, ahead of new misses. The slot that
is replaying is skipped until its replay has stopped, so a stale slot asks
again only once its list no longer reads its copy.

Replay buffer and lists
~~~~~~~~~~~~~~~~~~~~~~~

The replay buffer holds 64 requests of 192 bits in three fakeregfile_64x64
macros (request bits 63:0, 127:64 and 191:128 at one address). The link
from each entry to the next of its list, the head and tail of each slot's
list and the free list are flip-flops. Entries that were never used are
handed out from a counter, and replayed entries return to a linked free
list. Every request that stage 4 takes is written into the register files
at the end of its cycle, at the entry that the counter or the free list
offers, and the entry of a request that neither takes nor joins a slot
stays free. The outcome of the slot compare is registered
(``u_replay.link_valid``, ``link_join``, ``link_slot`` and
``link_entry``), and the link, tail and head are written one cycle later,
so the compare alone closes in stage 4. A write and a replay read never
fall in one cycle, because stage 4 takes no new request while a list
replays or a fill is written. The read address comes from flip-flops
through one 2:1 select: ``u_replay.start_head`` at a replay's start, then
``u_replay.successor``, the link of the entry just read. A replay that
starts while the link from its list's old tail is still being written
takes that link from ``link_entry``.

Replay
~~~~~~

One slot replays at a time, ahead of new input, one entry a cycle. A slot
starts in its fill cycle if no other slot is replaying, and otherwise
later, the lowest filled slot first. The read of its first entry is latched
in the start cycle, and each entry leaves the register file one cycle after
its read, where it is sorted:

* An entry of the slot's region, or with an index of 1,024 or more, enters
  the stage 6 register straight from the register file output, in the
  place of stage 5, with the slot's copy of the context. An entry out of
  range carries its range-fail bit and fails RANGE without a refill.
* An entry of another region goes to the held replay register and looks
  the cache up again in stage 4 in the next cycle. On a hit it reads the
  SRAM, and the list goes on one cycle later, so that the next entry does
  not meet it at the stage 6 register. On a miss the slot switches to that
  region and refills, with this entry still at the head of its list and the
  rest behind it.

An entry leaves its list when it enters the stage 6 register or its lookup
hits, and the slot frees when its last entry leaves. A replayed entry
ignores the QPN match, because its own slot would match it.

Fills and invalidations
~~~~~~~~~~~~~~~~~~~~~~~

A fill (``fill_inval`` = 0) carries the context of ``fill_region`` for slot
``fill_slot``. An invalidation (``fill_inval`` = 1) names a region, reaches
all four lanes in one cycle and has slot and data 0. At most one message
reaches a lane in a cycle, the lane never refuses one, and the top never
sends a fill and an invalidation to one lane in the same cycle. The lane
registers its fill port, so a message at the port in cycle f acts in cycle
f+1.

In its cycle a fill loads its slot's context and is written into the cache
(see `Tags and cache`_). In its cycle an invalidation

* clears the valid bit of the way that holds the region, as the tags stand
  in that cycle,
* marks every filled slot of the region stale.

Every lookup in stage 4 in cycle f+2 or later sees the invalidation. No
cache write ever needs cancelling, because a fill's tag is visible from the
cycle after its write, and an invalidation reaches the lane one cycle after
a fill at the earliest.

A bank executes reads and updates in order, and its reads and
invalidations reach every lane in that order. A slot that is still waiting
when the invalidation arrives therefore gets a context read after the
update, and is not touched.

The lane relies on one refill rule: the top fills a slot only while the
slot's request has been sent and not yet answered. (This is not the
slot's owed bit, which means a request not yet sent and is clear by
then.) The top keeps the rule by construction. Each ``rfq_valid`` writes
its slot into the lane's four-entry refill queue (``mkv_top_refill_queue``),
a bank grant pops exactly one entry and carries its slot through
``read_slot``, ``access_slot`` and ``return_slot`` (``mkv_top_bank``), and
the crossbar sends that slot as ``fill_slot`` (``mkv_top_crossbar``). An
update reaches the lanes only as an invalidation. Under this rule no slot
owes its request when its fill arrives, and no replay reads a slot's copy
in its fill cycle, which the proof ``invariant`` of ``make mutant-proofs``
shows. The hold of the owed bit during a fill therefore has no function,
and the edge at which a context loads within its fill cycle is a matter of
timing only. Mutants 98 and 13 of the lane change exactly these two
things, which is why the bench cannot see them.

Stale slots
~~~~~~~~~~~

A stale slot that waits to replay sends its refill request again at once.
A stale slot that is replaying first stops at its next entry, which stays
at the head of its list, and then sends the request. Either replays from
the head of its list when the new context arrives. Entries already in the
stage 6 register or beyond complete with the old copy, which the interface
allows because they were accepted before ``upd_done``. A stale slot never
writes the cache, because its write was made, or skipped, in its fill
cycle.

Result credits and stalls
~~~~~~~~~~~~~~~~~~~~~~~~~

The lane holds four result credits after reset and spends one for each
``out_valid``. The lane output register is loaded only when a result is
sent. The only stall is a valid stage 6 with no credit available. It
freezes stages 5 and 6 and stops every issue into stage 4, the replay
reads and the input buffer, so ``in_credit`` stops too. The SRAM keeps its
read data because nothing reads or writes the macro while stage 5 waits.
Fills, invalidations, stale marking and refill requests go on during a
stall. Because a credit that returns is spent in its own cycle, the result
loop stays at four cycles.

Configuration
~~~~~~~~~~~~~

The lane takes its five configuration bits (``deny`` and
``variant_check_off``) from a hold register. The ring node's ``clk`` side loads a configuration after each ring update and
after each reset, and sets ``config_loaded`` (see `Ring and crossings`_).
The hold register follows it at once while the lane is running. After a
reset, and in particular a ring reset, it loads only once no check is in
flight (no active slot, and stages 5 and 6 empty), so checks that waited
through a ring reset finish with the old configuration. Stage 4 takes no
new request until the hold register has been loaded.

Top
---

Request ports and steering
~~~~~~~~~~~~~~~~~~~~~~~~~~

``req0`` and ``req1`` each have a port register of 193 bits (valid and
request). The data bits load from the pins every cycle, and the valid bit
is the pin's valid ANDed with ready. In stage 1 the lane of each port
register is the QPN hash of the interface (lane bit 0 is the parity of the
even QPN bits and bit 1 that of the odd bits), and both requests are
written into their lane queues, ``req0`` first, so two requests for one
lane enter its queue in acceptance order.

Lane queues and ready
~~~~~~~~~~~~~~~~~~~~~

Each lane queue is a head register and six entries in two interleaved
banks of three. Requests go to the banks in turn, in arrival order. A
write toggle names the bank that takes the older request of a cycle, and
the younger one, if any, goes to the other bank. Each bank's write data is
therefore one 2:1 select between the two port registers, and each entry
loads through its own clock gate from a one-hot write pointer. A read
toggle names the bank that holds the oldest entry. When the lane has a
request credit, the head register (stage 3, behind a clock gate) loads
that entry, and it drives ``in_data`` while ``in_valid`` is its valid
bit. The queue is not bypassed.

``req0_ready`` and ``req1_ready`` come from one register, which is
computed from registered state and the lanes' ``in_credit``. The lanes of the requests accepted
at the coming edge are not known until they reach the port registers, and
neither are those of the edge after it, so every queue must have room for
two unknown requests at each of the next two edges. Ready is set for the
next cycle only if every lane queue passes this test::

  count' - promised + (ready ? 4 : 2) <= 6
  count' = count + writes - send

Here count is the queue's occupancy, writes are the port register
writes to this lane in this cycle (their lanes are known) and send is
this cycle's load of the head register, so count' is the occupancy after
the edge. With ready low no request is accepted at the coming edge, so
only the next edge's two are counted. promised is the number of head
register loads that are certain at the two edges after it, from
credits' = credits + credit_return - send and the lane's ``in_credit`` of
this cycle:

=========  ========================  =========================
count'     ``in_credit`` low         ``in_credit`` high
=========  ========================  =========================
0          0                         0
1          1 if credits' >= 1        1
2 or more  min(credits', 2)          2 if credits' >= 1, else 1
=========  ========================  =========================

A load that is not certain is not counted. A port register therefore
never waits behind a full queue, and a newer request never passes an
older one. A k-induction proof of one queue with the other lanes, the
writes and the credit returns left free shows that it never holds more
than six. ``in_credit`` only selects between two results computed from
registers, ahead of the four-input AND.

On two hits a cycle to uniform random queue pairs, with the results always
taken, the ready of this rule is low in 0.8% of cycles (1.98 checks a
cycle). Without the promised loads it was low in 2.6% (1.95 checks a
cycle), which finding T1 of the design review called a loss of the rule
and not of the lanes. The ``random_qp`` phase of the bench fails when 1%
or more of the requests offered are turned away.

One lane that takes a request every cycle holds one entry after each edge,
so the rule needs five entries for ready to stay high. Entries taken in
turn put three of five in the bank that holds the oldest, so each bank
has three and the queue six. A total within six then keeps each bank
within three. The ``one_lane`` run checks the rate, and the workload run
two hits a cycle.

Refill request queues and banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane's refill requests enter a four-entry queue in the top, written
at the end of the cycle in which ``rfq_valid`` is at the port. The queue
offers only its oldest request, to the bank of its region, and returns
``rfq_credit`` in the cycle after each grant.

Bank b holds the regions whose bits 1:0 equal b, at bank address region
bits 9:2. Each bank's arbiter grants one access a cycle to its single-port
SRAM, round robin among the lanes whose oldest refill request is for this
bank, or to the update register. A grant drives the SRAM address in its
own cycle, and the data reaches the lane's fill port exactly three cycles
later, through the same registers in every bank.

Every bank has the same read latency, and each lane offers one request to
one bank at a time. Two banks therefore never grant reads for one lane in
one cycle, two reads never reach one fill port together, and the reads and
invalidations of one bank reach every lane in the bank's order. The
return scheduler of finding R7 is therefore not needed, because no read is
delayed or takes a longer path, and an update never shares a cycle with a
read grant.

An update is granted only in a cycle in which no lane has a refill request
waiting, so that no bank grants a read in that cycle and the invalidation,
which goes to every lane, meets no read data. Under a sustained load of
misses that cycle may never come. An update that has waited 16 cycles sets
a ``block_reads`` register, which stops read grants in every bank for one
cycle, and the update is granted in that cycle. Reads granted before it
reach their lanes in earlier cycles, because every path has the same
length, so one stopped cycle is always enough.

Crossbar and fills
~~~~~~~~~~~~~~~~~~

Each lane has a fill output register behind the 4x4 crossbar. It takes
the bank read register that holds a read for this lane, or an
invalidation, which every lane takes, and drives ``fill_valid``,
``fill_inval``, ``fill_slot``, ``fill_region`` and ``fill_data``. An
invalidation has zero slot and data. The 256-bit data register is behind
a clock gate.

Update port and valid vector
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The update register holds one update (``upd_index`` and ``upd_data``)
behind a clock gate and loads while it is empty. ``upd_ready`` is low from
the cycle after acceptance through the grant cycle. The grant writes
the bank and sets the region's bit in that bank's 256-bit valid vector
(1,024 bits in all), which ``rst_n`` clears. The invalidation of the region
then travels down the bank's read pipeline and the crossbar like read
data. A read looks the valid bit up in the cycle after its grant, beside
the SRAM data. A region whose bit is clear returns its context with the
state field forced to 0, so it fails STATE whatever the SRAM holds after
power-up or scan shift.

``upd_done`` timing
~~~~~~~~~~~~~~~~~~~

=========  =================================================================
Cycle      Event
=========  =================================================================
u          the update is accepted
u+1        the update register is full and ``upd_ready`` low
g          grant, the SRAM is written and the valid bit set
g+3 = f    the invalidation is at every lane's fill port
f+1        every lane applies it, for lookups from f+2 on
g+5 = f+2  ``upd_done`` pulses
=========  =================================================================

A request accepted at the top in cycle g+5 or later reaches stage 4 in
g+9 or later, so it sees the invalidation. Without other traffic g is u+1
and ``upd_done`` pulses in u+6. Under a sustained load of misses g is at
most u+17 and ``upd_done`` pulses by u+22, within the 16 cycles of waiting
and the 16 more that the interface allows.

Result buffers and the 4-to-2 merge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane's results enter the merge input register and then a four-entry
result buffer, which holds the four results that the lane's credits allow.
While the buffer is empty the merge input register is offered straight to
the merge, and a result that is not taken is written into the buffer.
``out_credit`` pulses in the cycle after the merge takes a result of that
lane.

The merge is offered only the oldest result of each lane, so at most one
result of a lane moves in a cycle. Each result port is a port register,
which drives ``res0`` or ``res1``, and one skid entry behind it. The merge
chooses for both ports from registered state only: the lanes' offers,
the lanes that already have a result in each port (in its port register
or skid entry) and whether each skid entry is full. A lane with results
in one port follows them into that port. A port takes one of the lanes
held to it if any of them offers a result, and otherwise one of the lanes
held to neither port, ``res0`` choosing first. Both use a priority among
the lanes that rotates every cycle. A port whose skid entry is full takes
nothing.

A new result goes into the port register when it is empty or its ready
is high, else into the skid entry. When the ready is high and the skid
entry is full, the port register loads from the skid entry. The port
register's clock gate opens whenever a result waits for the port (a full
skid entry or a result chosen for it), which is registered state alone.
``res0_ready`` and ``res1_ready`` therefore drive only the port registers'
data selects (load or hold), the valid bits and the skid entries, and a
port register holds its result while its valid is high and its ready is
low.

Because one lane's results are never in both ports at once, the results of
one lane, and with them those of one queue pair, leave in order whatever
``res0_ready`` and ``res1_ready`` do. Two results of one queue pair never
leave in the same cycle, so the rule that ``res0`` holds the older of two
such results always holds. The cost is a possible one-cycle bubble under
back pressure. In the cycle in which a full skid entry moves into its port
register, that port takes no new result.

Memories
--------

Every memory stands behind its wrapper, and all 20 macros are clocked by
``clk`` on the register tree.

================  ======================  =======  ====================  ===============
Use               Macro                   Count    Size (um)             Wrapper
================  ======================  =======  ====================  ===============
context cache     fakeram7_64x256         1/lane   33.25 x 46.80         mkv_sram_64x256
replay buffer     fakeregfile_64x64       3/lane   8.36 x 28.00          mkv_rf_64x64
context table     fakeram7_256x256        4        33.25 x 84.00         mkv_sram_256x256
================  ======================  =======  ====================  ===============

The macros have typical Liberty only (0.7 V, 25 C). Sign-off derates them
by 10% at every corner, twice the 5% of the cells. The read delay of 218 ps
becomes 240 ps, and the 50 ps setup and hold of every input become 55 ps.
Because the view is typical, every figure that rests on a macro delay is an
estimate. The kit ships no simulation model of fakeram7_64x256 and a wrong
one of the register file, so the project uses its own in ``tb/macros``.
They start from random contents. The SRAM models keep their read data
through a write, and the register file returns the old word when one
address is read and written at the same edge. The design relies on
neither. The lane skips a cache write while a read waits in stage 5 and
never reads and writes the replay buffer in one cycle, and a bank read
register ignores the macro's output after an update.

Clocks and modes
----------------

========  ============  =========  =========================================
Clock     func          shift      Reaches
========  ============  =========  =========================================
clk       888 ps        10 ns      every register, clock gate and macro
ring_clk  5 ns, async   10 ns      ring nodes, ring port registers, reset
                                   synchronizers of the ring side
========  ============  =========  =========================================

Uncertainty is 27 ps for setup and 8 ps for hold on every clock in both
modes. Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with
5% early and late derates on cells and nets and 10% on the macros. In
functional mode ``scan_en`` and ``test_mode`` are 0. In shift mode both are
1 and both clocks run at 10 ns.

The kit's scan flip-flop (SDFH) checks SI against its clock whatever SE
holds, so the lane's Liberty views keep a setup arc at each ``scan_in``
pin in both modes. In functional mode the top's constraints therefore
remove the setup check, and only that check, from its clk scan ports to
the lanes' ``scan_in[3:0]`` pins. ``make check-scan-in-func``
(``scripts/scan_in_func.tcl``) proves on the final netlists that the
check is void in that mode: from each lane ``scan_in`` pin, buffers and
inverters lead only to SI pins of flip-flops whose Liberty next state is
the same for SI at 0 and at 1 while SE is 0; each of those flip-flops
takes SE from the lane's ``scan_en`` through buffers and an even number
of inverters; and each lane's ``scan_en`` pin follows the top's
``scan_en`` port in the same way, which functional mode holds at 0. The
hold check of these pins stays, and shift mode times them against its
own budget. The path needs the exception because its setup arc spans a
200 um wire from the north edge to a south lane against the 450 ps
functional budget, which every top run on the present outline missed by
14 to 57 ps before detailed routing (top-grt-10 to top-grt-13).

Every clock gate is an ``mkv_clock_gate`` whose test enable comes from
``scan_en``. The top has 57: one for each lane queue entry (24) and head
register (4), each result buffer entry (16), each result port register
(2) and skid entry (2), each bank read register (4), each fill data
register (4) and the update register. Each lane has one for each slot's
context (7).

Resets
------

Both reset pins are sampled by a two-stage ``mkv_sync`` without
asynchronous clear in their own domain, so both edges of each reset take
effect on a clock edge and every flip-flop that needs a reset has a
synchronous one (ASAP7 has no scan flip-flop with an asynchronous reset).
``mkv_reset_ctrl`` registers each synchronized reset and drives
``top_rst_n``, ``top_ring_rst_n`` and one register per lane and domain
(``lane_rst_n[3:0]`` and ``lane_ring_rst_n[3:0]``). Each ring node carries
each reset into the other domain with an ``mkv_sync`` (``mkv_cross_reset``).
The ``clk`` end of each crossing is held in reset by ``rst_n`` or the
synchronized ring reset, and the ring end by ``ring_rst_n`` or the
synchronized ``rst_n``. Memories are not reset.

========================  =====================================================
Reset                     Effect
========================  =====================================================
``rst_n`` alone           clears the clk domain (queues, lanes, slots, tags,
                          credits, results, valid vectors, counters) and the
                          ring ends of the crossings. The ring side keeps the
                          written configuration, and the clk side loads it
                          once the ring end of its crossing leaves reset.
``ring_rst_n`` alone      clears the ring segments, the ring side's
                          configuration and both ends of the crossings. The
                          clk side keeps its old bits for checks in flight,
                          loads the default when the ring end restarts, and
                          the lanes start no check until they have taken it.
both                      the block starts as after power-up with the default
                          configuration
========================  =====================================================

A reset takes effect at the fourth ``clk`` edge after ``rst_n`` falls: two
synchronizer stages, the reset register and the register that it clears.
The top and the lanes take their resets from registers loaded from the
same synchronizer output, so they leave reset at the same edge. The top
starts its request credits at four then, and its first request reaches a
lane at least three cycles later.

Minimum length
~~~~~~~~~~~~~~

A level change that crosses into the other domain is sampled by the next
edge there and passes two synchronizer stages. The latency of a reset
path appears at both edges of the reset and cancels. What bounds the length
is that one end of a crossing must still be in reset when the other end's
cleared state has come back to it.

Take ``rst_n``. After it falls, the lane reset registers follow within 3
``clk`` edges, the ring end of every crossing is cleared within 3
``ring_clk`` edges after that, and the cleared toggles need up to 2 more
``clk`` edges to pass the synchronizers of the ``clk`` end. When ``rst_n``
rises, the ``clk`` end leaves reset only at the fourth ``clk`` edge, which
gives back 2 of those edges. ``rst_n`` must therefore stay low for at
least 3 ``ring_clk`` + 3 ``clk`` cycles, which is 17.7 ns in functional
mode. ``ring_rst_n`` is the mirror image and needs the same.

The interface states at least 24 ``clk`` cycles and 4 ``ring_clk`` cycles,
both clocks running. Whichever of the two is longer covers 3 ``ring_clk`` +
3 ``clk`` at any ratio of the clocks, because where 24 ``clk`` is the
longer, 3 ``ring_clk`` is at most 18 ``clk``, and where 4 ``ring_clk`` is
the longer, 3 ``clk`` is less than half a ``ring_clk``. In functional mode
24 ``clk`` (21.3 ns) binds and leaves 3.6 ns of margin.

Ring and crossings
------------------

The ring shifts in ``ring_clk`` through the top node and lanes 0 to 3. The
top registers ``ring_in``, ``ring_shift`` and ``ring_update`` at every
``ring_clk`` edge and fans the registered values out. The top node's
``ring_out`` feeds lane 0, lane k feeds lane k+1, and lane 3 drives the
``ring_out`` port. Each node is a module of its own (``mkv_ring_top_node``
and ``mkv_ring_lane_node``).

Configuration goes from ``ring_clk`` to ``clk`` as held data behind a
toggle, closed by an acknowledge. The ring side owes a transfer after
every ring update and once when the ring end of the crossing leaves reset.
While it owes one and its toggle equals the synchronized acknowledge, it
copies the lane node's configuration register into the held register and
flips the toggle. The ``clk`` side loads the held data when its
synchronized copy of the toggle differs from its acknowledge, takes the
toggle into the acknowledge and sets ``config_loaded``. The held data
changes only after the ``clk`` side has acknowledged the transfer before
it, so it is stable while it is sampled at any ratio of the clocks and
while ``clk`` is stopped. Updates made while a transfer is on its way are
merged, and the last one travels in the next transfer. In shift mode every
flip-flop shifts, so no transfer takes place.

If no transfer is on its way, the transfer starts at the ``ring_clk`` edge
after the one at which the update acts. Otherwise the ``clk`` side takes
the transfer on its way at the third ``clk`` edge after its toggle flipped,
and the ring side starts the new one at the third ``ring_clk`` edge after
that, when the acknowledge has passed its synchronizer. The ``clk`` side
loads the new configuration at the third ``clk`` edge after its toggle
flips, and the lane's configuration register takes it at the fourth. At
the functional periods three ``clk`` cycles (2.7 ns) fit in one
``ring_clk`` cycle, so the transfer starts at most 3 ``ring_clk`` edges
after the update and the lane uses it 4 ``clk`` edges later. The interface
states 4 and 8 edges, which leaves room for a sample that misses a change
at each synchronizer. While ``clk`` is stopped, the transfer on its way
waits for ``clk``, and the counts start again from its first edge.

Status goes the other way. A 16-bit counter in the ``clk`` domain (results
that the lane has sent to the top, or updates done in the top) feeds a held register,
which is renewed, with a flip of a request toggle, whenever the request
equals the synchronized acknowledge. The ring side captures the held value
when its synchronized request differs from its acknowledge, and flips the
acknowledge. While a capture is pending the status field reads the held
register itself, which is stable then. A status field shows the counter
as it stood at some point in the 6 ``ring_clk`` and 4 ``clk`` cycles
before it is exchanged, about 34 ns at the functional periods, because a
round of the handshake takes 3 ``clk`` edges besides its ``ring_clk``
edges. Where ``clk`` was stopped within that time, the time counts back
from the last ``clk`` edge before the stop. The held register is renewed only at ``clk``
edges, and after ``ring_rst_n`` the ring side reads 0 until the first
transfer.

Either reset clears both ends of every crossing of a node, so the outcome
never depends on how many updates came before. The ``clk`` side holds
``config_loaded`` at 0 from its reset until the first transfer after the
ring end leaves reset. A ring update that comes just after ``rst_n`` is
released is therefore neither lost nor loaded half changed. It either
travels in that first transfer or follows in a later one, and the ``clk``
side loads whole transfers only.

=========================  ==========  ===========  =================================
Crossing                   From        To           Scheme
=========================  ==========  ===========  =================================
reset pins                 outside     own domain   two-stage synchronizer
reset copies               each        other        two-stage synchronizer
lane configuration         ring_clk    clk          held data, toggle and acknowledge
status counters            clk         ring_clk     held data, toggle and acknowledge
=========================  ==========  ===========  =================================

The SDC bounds every crossing by one ``clk`` period with
``set_max_delay -ignore_clock_latency`` and drops its hold check, because
the held data is stable for at least two edges of the receiving clock
before it is loaded.

Scan
----

The flow replaces every flip-flop by its scan twin and stitches 31 chains
after placement. Each chain stays in one clock domain, and the first stage
of every synchronizer is left out of all chains. SDFH flops have only a QN output, so every
flop inverts the chain. The shift simulation therefore expects each
chain's output inverted when its length is odd.

=============  ========================  ==========  ==============  ======================
Chains         Place                     Clock       Flops           Per chain
=============  ========================  ==========  ==============  ======================
5N to 5N+3     lane N                    clk         5,242           about 1,310
5N+4           lane N                    ring_clk    56              53
20 to 29       top                       clk         14,378          about 1,440
30             top                       ring_clk    47              44
=============  ========================  ==========  ==============  ======================

The lane's rows give its present netlist (5,298 flip-flops), and the
top's the synthesis figures of the first table, split between the domains
by the RTL. A ring chain is shorter than its
domain by the synchronizer first stages that it leaves out. The ring domain of a lane holds its
21-bit segment, its configuration register, the ring side of its status
and configuration crossings and its reset synchronizer. The top's also
holds the ring port registers and the ring half of ``mkv_reset_ctrl``.
The stitched lengths replace the per-chain figures after the first scan
netlist. The lane's
``scan_out`` is tied to 0 in the RTL and rewired by the flow. The top
connects ``scan_in[5k+j]`` to lane k's ``scan_in[j]`` and lane k's
``scan_out[j]`` to ``scan_out[5k+j]``. ``scan_en`` and ``test_mode`` reach
every lane.

Floorplan
---------

The outline is about 285 x 205 um (1.39:1). The lanes sit at the corners
and the banks and the top's logic in a central column. Requests enter on
the west edge and results leave on the east. These are the figures of the
first outline. The floorplan steps size the lane from its measured cell area at 56%
utilization and widen the column until the top's cells fill at most
45.4% of its free area (the column less the banks), so the final outline
follows the synthesized netlists. The lane is planned taller than it is
wide (88 x 106 um), so the die is taller, and the column then takes the
width that the die goal of 68,000 um2 leaves. With the column sized for
56.7% on lanes of 91.8 x 100.4 um, the top's cells filled 70 to 79% of
most 10 um squares of the column at placement, and its detailed route
still had 30 markers after 18 passes of 10 to 30 minutes (top-route-6).

============================  ======================================================
Region                        Place
============================  ======================================================
lane 0, 1, 2, 3               north-west R0, south-west MX, south-east R180,
                              north-east MY, each 88.344 x 104.760 um as built
                              (first plan 92 x 97 um, see `Outline as built`_)
channel                       10 um at mid height on each side, between the north
                              and south lanes, holds the request and result port
                              buffers at the die's west and east edges
lane to column gap            2 um
central column                two rows of two banks at its north and south ends,
                              pin edges facing a 25 um logic strip down the middle
logic strip                   each bank's read register and arbiter beside its
                              pins, update registers at the south end
middle band                   between the bank rows (95 x 37 um in the first plan,
                              133.3 x 51.2 um as built), merge, queues and
                              crossbar registers near the H-tree centre
============================  ======================================================

In R0 the lane's signal pins are on M4 along its east edge, so every lane
faces the column in its placement, and its ``clk`` pin is on M5 at the
middle of its south edge, so every tap lies in a channel. The top's wires
to the lanes and to the west and east ports cross the banks and lanes on
M6 and M7, which neither uses.

Lane outline
~~~~~~~~~~~~

The lane outline comes from its cell area at 56% utilization, which counts
standard cells and taps over the lane core less its macros and their 2 um
halos. The first outline rests on an estimated mean cell area from the
Liberty (RVT, areas from the kit) for an assumed mix.

=================================================  =========  ==========
Cells                                              Share      Area (um2)
=================================================  =========  ==========
scan flip-flops (SDFHx1)                           25%        0.3645
inverters and buffers (INVx1, BUFx2)               20%        0.0583
two-input gates (NAND2xp33, NOR2xp33, AND2x2)      30%        0.0680
AOI and OAI gates (AOI21xp5, OAI21xp5, AOI22xp5)   30%        0.0778
AO22x1, XOR2xp5, XNOR2xp5, FAx1, HAxp5             20%        0.1458
mean of the logic cells                                       0.0846
mean of all cells                                             0.155
=================================================  =========  ==========

The shares of the logic rows are of the 75% of cells that are not
flip-flops, and each row's area is the mean of the cells named in it.

=================================================  ================
Step                                               Figure
=================================================  ================
cell area, 22,000 x 0.155 um2 (estimate)           3,400 um2
macros, 1,556 + 3 x 234 um2                        2,258 um2
macros with 2 um halos, 1,892 + 3 x 396 um2        3,079 um2
core at 92 x 97 um less 0.54 um margins            90.9 x 95.9 um,
                                                   8,721 um2
core less macros and halos                         5,642 um2
utilization, 3,400 / 5,642                         60% (estimate)
fewest cells for 56% at this mean                  20,400
=================================================  ================

The height of 97 um is set by the column (see below), and the width of 92
um leaves the lane above 56% down to about 20,400 cells at the estimated
mean. The first synthesis gives 24,795 cells at 7 slots, 13% more than
the 22,000 of this table, and the floorplan step sizes the lane from the
measured cell area instead.

Inside the lane, the context cache SRAM stands against the west edge and
the three replay files in a row above it, all with their pins facing
east. M4 cannot cross a replay file and the lane has no M6, so the files
sit 4.32 um below the core's north edge, and that channel has no rows.
With the files flush with the north edge, the gaps between them were
dead ends, and one clock net ran 164 um round a file, which put its
registers 60 ps late and missed the port-register skew (lane-route-10).
With the channel its register clocks spread 44.0 ps after routing, in
place of 116.4 ps (lane-route-12).

Column and outline
~~~~~~~~~~~~~~~~~~

==============================================  ===================
Item                                            Figure
==============================================  ===================
column width, 2 x 33.25 + 25 + 2 x 2 (halos)    95.5 um
die width, 2 x 92 + 2 x 2 + 95.5                283.5, rounded up
                                                to 285 um
column height, 2 x 84.0 + 37 (middle band)      205 um
lane height, (205 - 10 - 1) / 2                 97 um
aspect ratio, 285 / 205                         1.39
==============================================  ===================

The middle band of 95 x 37 um would hold every top register only at about
72% with the multiplexers and halos, counted at about 5,600 flip-flops
(finding R11). The bank read registers and arbiters therefore sit on the
strip beside their banks' pins, and the update registers at the south
end, so that the band keeps the merge, the lane queues and the crossbar
registers. The top has 14,425 flip-flops (see `Sizing`_), so the column
is widened as described above, and the top's floorplan step reports its
cells against the column's free area.

Outline as built
~~~~~~~~~~~~~~~~

With lanes planned at 92 x 97 um, the measured cell areas gave lanes of
95.256 x 98.280 um and a top of 309.096 x 206.280 um (1.50:1), above the
requirements' "about 1.4:1". The lane is now planned at 92 x 103 um with
the same utilization rule, so it comes out taller and narrower at the same
area, and the column and the channels keep their rules. The own aspect
check holds the top to 1.35 to 1.45. The lane's plan then went to 88 x 106
um, so that the column could widen from 121.6 to 133.3 um and the middle
band grow from 42.6 to 51.2 um.

=================================  =====================  =====================  =====================
Figure                             top-signoff-1          floorplan of 961448a   floorplan of e660d41
=================================  =====================  =====================  =====================
lane                               95.256 x 98.280 um     91.800 x 100.440 um    88.344 x 104.760 um
lane die area (goal 10,300 um2)    9,361.8 um2            9,220.4 um2            9,254.9 um2
lane cells at the floorplan        n/a                    57.1%                  56.8%
lane utilization, final (56%)      63.61%                 62.60%                 see the README
column                             118.584 um             116.856 um             133.272 um
channels (at most 10 um)           9.72 um                9.72 um                9.72 um
top outline                        309.096 x 206.280 um   300.456 x 210.600 um   309.960 x 219.240 um
aspect                             1.50                   1.43                   1.41
top die area (goal 68,000 um2)     63,760 um2             63,276 um2             67,955.6 um2
=================================  =====================  =====================  =====================

Pins
~~~~

Each edge is checked against the tracks of its pin layer. A pin takes one
track and leaves the next one free.

=================  ======  ============  ======  ========  ========  ======
Edge               Layer   Length (um)   Pitch   Tracks    Pins      Used
=================  ======  ============  ======  ========  ========  ======
lane east          M4      104.8         48 nm   2,182     695       64%
top west           M6      209.5         64 nm   3,274     388       24%
top east           M6      209.5         64 nm   3,274     388       24%
strip south        M7      62.8          64 nm   980       271       55%
strip north        M7      62.8          64 nm   980       70        14%
=================  ======  ============  ======  ========  ========  ======

"Used" counts two tracks for each pin. The lane's 695 pins are 194 for
requests, 194 for results, 16 for refill requests, 272 for fills, 4 for the
ring, 12 for scan, 2 resets and ``ring_clk``. Its ``clk`` pin is on M5. The
west and east edges leave out the 10 um channel, which holds the port
buffers of the request and result pins. The south and north pins keep to the logic strip between the
banks (x 123.6 to 186.4 um on the 1.41:1 outline), so that each port
buffer stands beside its pin. Spread over the whole column, 156 of the
south pins lay under a bank, and one update input drove 59.5 fF of wire
over the bank at an 809 ps slew (top-grt-17). The south edge holds the
269 update pins, ``clk`` at the midpoint and ``rst_n``. The north edge
holds the 6 ring pins, ``scan_en``, ``test_mode`` and the 62 scan pins
of 31 chains. The pins leave out every track within a free track of an
M7 strap, which leaves 807 of the strip's 980 tracks on the north edge.

On the west and east edges each port's valid and ready pins stand at the
middle of its span, level with the middle band, and its data pins beyond
them. ``res0_ready`` enables the hold of all 192 result data registers of
its port, and with its pin at the span's south end, 34 um south of the
band, those registers missed setup by up to 43.7 ps at SS after global
routing (top-grt-21); with the handshake pins at the middle, the stage
ended at -28.0 ps on one request data register (top-grt-22).

No row stands over a lane, so each request and result port buffer stands
in the channel rows between the lanes, one each 1.8 um along each row
from the die's edge, and the buffers of the pins farthest from the
channel stand nearest the edge. The 388 buffers of an edge then take
about 35 um of the channel. Beside their loads in the column, they left
the outside driver a wire of up to 72.5 fF over a lane and a bank
(top-signoff-2), and packed two cell widths apart at the channel's end
they overflowed global routing there (top-grt-25).

Routing and power
~~~~~~~~~~~~~~~~~

Lanes route on M1 to M5. Their power is on M5 straps over the whole lane,
joined to the SRAMs' M4 rails. The top routes signals to M7 and has its
power on an M8 and M9 mesh, joined to the lanes' M5 straps and to its own
rails through M6 and M7. The top is fed at discrete points on M9, which
stand for the chip's bumps in the IR analysis. Bumps of each supply stand
on a 40 um square grid, those of VSS offset by half a pitch both ways, and
each 16 um pad feeds every M9 strap of its supply under it over the pad's
whole height, as feed points a strap's width apart. The
requirements give no bump pitch. 40 um is the pitch assumed for the
chip's bump array over this block, and you must confirm it, because the
top's share of the static drop rests on it. The M8 and M9 straps are 2 um
wide, the layers' greatest width, at a 6 um pitch, so each pad covers two
or three straps of its supply. At a 50 um pitch with 1.6 um straps every
10 um, each pad fed one strap, and the top's drop was 3.26% on VDD and
3.70% on VSS (run top-signoff-1), most of it in the M8 and M9 mesh
around the feed points. With one feed point at each bump's centre, the
grid below gave 1.73% on VDD and 1.86% on VSS (top-signoff-2), and with
the feed points over the pads' height the same layout gave 1.54% on VDD
and under 1.4% on VSS (top-ir-2).

The sign-off takes each lane's current in at the centres of the pin
shapes of its abstract. Each M5 strap of the lane has three: the strap
itself, centred at mid height, and a short shape at each end, on the
lane's north and south edges. With only the grid's M6 straps over the
lane, that current ran up to 5 um along the M5 straps to the nearest
via, and with the resistance of M5 set to zero the top's drop on
top-signoff-2's layout fell from 1.54% to 0.55% (top-ir-2). Each lane
therefore gets a pair of M6 straps, one of each supply, over each of
these three lines, 0.05 um inside its edges and about the middle, from a
macro grid of the lane. With the lanes' current alone, this grid gave
0.89% on VDD against 1.54% without the pairs (top-ir-3). The other M6
straps, 0.288 um at a 5.44 um pitch, join the lanes' M5 straps in
between, and M7 straps of 0.288 um at 5.4 um carry the current from M6 up
to M8. A strap of each supply lies wholly inside every lane edge, since a
strap that overhangs the edge loses its vias to the lane (run top-ir-1). The IR check reads the feed points from the top's
sign-off configuration, and ``make signoff`` stops unless they equal
those that the power grid stage writes (``scripts/power_sources.py``).

The static IR limit of 2.5% of each rail is shared between the levels,
since their drops add. At the typical corner (0.7 V) the split is as
follows.

=======  ==========  =========  ===============================================
Level    Limit       Drop       Macro power assumed (estimate)
=======  ==========  =========  ===============================================
lane     1.0%        7.0 mV     4.0 mW per 64x256, 1.5 mW per 64x64, 8.5 mW
top      1.4%        9.8 mV     7.0 mW per 256x256, 28 mW
sum      2.4%        16.8 mV    under 2.5% (17.5 mV)
=======  ==========  =========  ===============================================

The cells' power comes from the workload run of the bench. The macro power
is an estimate because the macros have no power view of their own.

Clock tree
----------

The ``clk`` tree is an H-tree, built by the top's clock stage
(``flow/mkv_top/clock.tcl`` with the procedures of ``flow/htree.tcl``). A
root buffer at the ``clk`` pin drives a trunk to a centre buffer, and the
centre buffer's bar feeds a leaf buffer beside each lane's ``clk`` pin and
a branch buffer for the top's trees. The lanes are clocked by the H-tree
alone.

The stage finds every point by query on the placed top, never by a fixed
coordinate. A cell's spot is the row site nearest the wanted point at which
the cell overlaps no fixed cell, searched within 60 sites of the point along
the 20 rows nearest it (40 for clock gates and pads). Placed logic does not
block a spot. The H-tree's buffers, the top's two roots, the clock gates at
the centre and the pads of steps 1 and 3 below are fixed, and the detailed
placement at the end of the stage legalizes the other cells around them.

=======  ==========================  ====================================================
Part     Cell or net                 Place and connection
=======  ==========================  ====================================================
root     ``clkbuf_htree_root``       BUFx16f at the free spot nearest the die's vertical
                                     axis at the height of the ``clk`` pin's top edge
                                     (the south midpoint)
trunk    ``clknet_htree_trunk``      from the root to the centre buffer
centre   ``clkbuf_htree_centre``     BUFx24 at the free spot nearest the die centre
bar      ``clknet_htree_bar``        from the centre buffer to the four leaves and the
                                     branch buffer
leaves   ``clkbuf_htree_<lane>``     BUFx8 beside each lane's ``clk`` pin, in mirror pairs
                                     about the vertical axis, each driving
                                     ``clknet_htree_<lane>`` to its lane's pin
branch   ``clkbuf_htree_branch``     BUFx24 at the free spot nearest the die centre,
                                     driving ``clknet_htree_branch`` to the roots of the
                                     top's trees
=======  ==========================  ====================================================

For each lane west of the axis, the stage finds the lane whose ``clk`` pin
mirrors its pin about the axis, and it stops with an error if there is none.
The west leaf takes the free spot nearest its lane's pin whose mirror image
is free too, and the east leaf takes that mirror image in the mirrored
orientation, so each pair sees the same bar and stub. A leaf is a BUFx8
because the lane's constraints put that cell on its clock ports and sign-off
takes no larger driver there. The branch buffer keeps the wire of the top's
trees off the bar, so that the four taps see the same load. The H-tree's
nets, from the root's output to each lane's tap (its leaf buffer), are
routed on M6 and M7 alone. The global routing stage routes them once more
after its first round, with both of the router's layer ranges set to M6-M7,
and stops when a guide of theirs lies below M6 away from a pin. The detailed
routing stage routes them on their own before any other net, because in a
route of all nets at once the router ran short pieces of the trunk and the
bar on M2 to M5. That route runs in a session of its own, with M2 to M5
blocked round each of the H-tree's pins outside a window of 0.75 um, so
that below M6 they have only the via stacks and access stubs to the
buffers' pins. The clock-tree check reads their routed wire by layer
and fails on wire off M6 and M7 more than 1 um from a pin of the net. Each
leaf's own net to its lane's M5 pin, and the other clock nets, are routed
on M4 to M7.

The top's trees are built before the H-tree. The stage takes the lanes' and
the banks' clock pins off ``clk`` and resizes each clock gate from ICGx1 to
ICGx4, because the smallest gate adds about 100 ps and a 270 ps slew at SS
in front of its branch. Two BUFx16f roots are fixed at the free spots
nearest the die centre. ``clkbuf_registers`` drives ``clknet_registers`` to
the remaining clock pins on ``clk`` (the free registers), and
``clkbuf_gates`` drives ``clknet_gates`` to the clock gates. The gates are
fixed at the free spots nearest a point 6 um north of the die centre, so
that each gated tree starts there. The result ports' gates
(``u_merge.g_port*``) stay where they were placed, beside their registers
at the east edge.

The tree builder then builds a separate tree on ``clknet_registers``,
``clknet_gates``, the output net of each clock gate and ``ring_clk``. It
clusters leaves of at most 12 sinks within 25 um, buffers with BUFx4, BUFx8
and BUFx12 below a BUFx12 root, repairs the clock nets and applies no wire
rule.

The stage then places every leaf of the ``clk`` trees itself, by this
rule:

=================  ==========================================================
Item               Rule
=================  ==========================================================
sinks per leaf     at most 16 (``leaf_sink_limit`` in the top's settings)
leaf span          at most 25 um on each side of the box round the leaf's
                   sinks (``leaf_span``), the tree builder's own cluster
                   diameter
leaf driver        BUFx12 (``leaf_master``), fixed at the free spot nearest
                   the centre of its sinks
=================  ==========================================================

A leaf here is a clock net below ``clknet_registers`` or ``clknet_gates``,
through buffers and clock gates, that feeds at least one cell other than a
buffer. The tree builder places a leaf's buffer where its own tree
branches, not where the leaf's sinks are. On the gated trees it left leaves
of 16 sinks spread over up to 38 um with their BUFx12 35 to 38 um from the
sinks' centre, and at TT their far sinks saw 64 ps of slew against 60 ps
(top-signoff-4). The slew came from the leaf's wire, since a BUFx24 in the
same place left it over the limit (top-eco-1).

The leaf's sinks are sorted along their wider spread and cut at the median
until each part has at most 16 sinks within 25 um on each side. The leaf's
buffer takes one part, and a copy on the same input net
(``<buffer>_part<n>``, driving ``<net>_part<n>``) takes each other part.
Each buffer becomes a BUFx12 and is fixed at the free spot nearest its
part's centre, so that no sink lies more than about 25 um (Manhattan
distance) from its driver. A leaf that a clock gate drives keeps the gate,
which then feeds a new buffer for each part, unless the gate stands within
12.5 um of its sinks' centre and the sinks need no cut. A fixed buffer, a
tree's root, is left as it is. The cut parts all load the leaf's input net.
A placed buffer that then drives more than 16 of them becomes a BUFx24,
because on a gated tree of 192 registers a BUFx12 fed 45 parts with 133 ps
of slew at TT on their inputs (top-grt-28, first tree).

The clock gates stay fixed just north of the die centre. Each gate
clocks 191 to 266 registers, whose centre lies 16 to 106 um from the die
centre. With every gate fixed where the placer had put it instead, beside
its enable logic, the gates' own tree spread over the column, the top
registers' mean arrival at SS rose by 45 ps, and the flat insertion
estimate reached 592.6 ps against the 595 ps limit (top-grt-28, trial
tree). With the gates at the centre the estimate is 551 ps.

Before any detailed route, the flow reads the clock-pin slew at TT, which
the stages do not load, in a session of its own
(``flow/clock_slew.tcl``). It finds every input pin on a net of the
``clk`` and ``ring_clk`` trees, through buffers, inverters and clock gates
from the clock port, and judges the flip-flops' clock pins, the 14,401
pins that sign-off's limit counts. The pins of the clock gates, the banks
and the lanes and the inputs of the tree's buffers are listed apart.
After the clock stage it prints the figures on the placement estimates,
and after global routing it stops the flow unless no flip-flop's clock
pin is over 54 ps (``slew_estimate_limit``) on global routing's
estimates. The 6 ps below sign-off's 60 ps leave room for what the
detailed route and its extraction add. On release 1.0's layout that was
about 4 ps over the tree's estimate; on the present tree the routed,
extracted figure stood 1 to 2 ps under global routing's estimate (44.3
against 46.0 ps, top-route-12). ``make top-clock-slew-negative`` moves the leaf buffer of
the most flip-flops 80 um away and sees the check fail.

Each lane's ``ring_clk`` pin lies on its east edge, where the channel
holds no rows and a bank stands beyond it. The last buffer of its chain
therefore stands 38 um from the pin. The placement estimate gives the pin
68.8 ps at TT, and global routing's 43.5 to 46.8 ps (top-grt-28). A BUFx24 there still gave 62 ps in the
estimate, since the wire sets the slew, so the chain keeps the BUFx8 that
the lane's constraints assume.

Each bank's clock pin then gets a BUFx12 (``clkbuf_<n>_macro``) on the
input net of the nearest leaf of the free registers' tree, measured from the
pin to the leaf's buffer. The banks are hung on the register tree because
the tree builder would give them a macro tree clocked well apart from the
registers. The buffer stands 2 um outside the bank's west or east edge, on
the side nearer the pin, at the pin's height.

The ``ring_clk`` tree is the tree builder's, with the same settings, and it
also reaches the lanes' ``ring_clk`` pins. Its few sinks spread from the
ring node at the north edge to the lanes' reset registers, and the tree
builder can hang a lone sink on a leaf across the die. After the crowded
leaves are split, each sink more than 60 um (Manhattan distance) from its
leaf buffer's input pin is therefore clocked through a chain of BUFx8 from
the leaf's input net (``clkbuf_far_<n>_<m>``). The chain has one buffer for
each 60 um of that distance or part of it, spaced along the straight line
from the leaf, and the last stands beside the sink. Each buffer takes the
free spot nearest its point in any row. The lanes' ``ring_clk`` pins face
a channel without rows, and a search only among rows that span the pin's
x put the last buffer 63 um south of the pin, with 114 ps of slew at TT
at the pin (top-grt-28, first tree). The ``ring_clk`` tree is asynchronous
to ``clk``, and it is neither balanced against it nor given a wire rule.

Once the tree is balanced, the stage gives the rule ``htree_double`` to the
H-tree's nets, and the rule ``clock_double`` to each leaf's net to its lane
and each other net below the root that feeds buffers alone. The search passes through buffers but not
through clock gates, so the second rule covers the branch net, the upper
levels of the free registers' tree and the pad chains among them, and none
of the gated trees. Both rules take three times the minimum width and four
times the minimum spacing on M6 and M7, and ``clock_double`` also the
minimum width at double spacing on M4 and M5. The H-tree's vias keep the
minimum.
The deck forbids a width of an even multiple of the minimum on M4 to M7,
and the rule is refused with one. A wider wire on M4 or M5 left Rect Only
markers at vias and pins. Four
times the minimum spacing keeps signal wires 128 nm from the wide wires,
because the detailed router reads a routed wire back at the layer's 32 nm
width and would otherwise place them inside the 72 nm that the deck wants
beside a wider wire.

The stage balances the tree with propagated clocks and placement estimates
of the wires, from the late arrival at SS and the early arrival at FF, in
four steps:

1. Each branch of the top's ``clk`` registers, below a clock gate or below
   ``clkbuf_registers``, is brought to the latest branch's mean arrival at
   SS by pads in front of its root (BUFx4, fixed beside the root,
   ``clkbuf_gate_<n>_pad_<m>``). Each of four passes corrects a branch's
   pad count by its remaining difference over the delay that its pads have
   shown (25 ps before the first). This runs with the H-tree in place,
   because the slews at the roots differ without it.
2. Each top register more than 85 ps ahead of the latest gets pads on its
   clock pin (BUFx4, ``clkbuf_pin_<n>_pad_<m>``), counted at 25 ps each,
   enough to bring it within 85 ps without passing the latest. This leaves
   15 ps of the flat skew limit to spare. These pads are placed, not fixed,
   because pads fixed beside their registers left cells with no legal site.
3. Pads (BUFx4) shift the top's registers against the lanes. A positive
   shift puts that many pads between the branch buffer and the top's roots
   at the die centre (``clkbuf_htree_pad_<n>``), and a negative one puts as
   many in front of each leaf (``clkbuf_htree_<lane>_pad_<n>``), in mirror
   pairs like the leaves. From no shift, each step moves by the late error
   over the measured delay of a pad (20 ps before it is measured). The late
   error is the top registers' mean less the taps' mean and the lane's mean
   insertion. Of at most six shifts tried, the stage keeps the one whose
   worse flat skew at SS and FF is least, and a shift over the insertion
   limit in the table below only if every shift tried is over it.
4. Each top register on a port path that arrives more than 30 ps ahead of
   the top's mean at SS gets pads on its clock pin, counted as in step 2,
   to come within 30 ps. Port budgets count from that mean, and sign-off
   holds each port register within 5% of the period (44.4 ps) of it, so the
   30 ps leave 14 ps for the difference between these estimates and the
   routed tree. A pad cannot make a register earlier, so the port registers
   more than 30 ps after the mean are only listed in the stage's log.

In step 3 the lane's figures are its registers' clock arrivals on its
final, extracted layout, from the lane's final summary. The flat clock's
latest arrival is the latest tap plus the lane's latest register, or the
top's latest register if that is later, and its earliest arrival is found
the same way. The flat skew is their difference, and the flat insertion
delay is the latest arrival at SS. The stage's summary report gives each tap's arrival, the
spread of the four taps, the ranges of the top's registers and the banks,
the kept shift, the flat estimates and the ranges of the ``ring_clk`` taps
and registers, at SS and FF.

==============================  ==========  ==========================
Target, at SS and FF            Limit       top-closing-1's layouts
==============================  ==========  ==========================
insertion delay                 595 ps      540.8 ps, 331.3 ps
flat skew, lanes and top        100 ps      84.5 ps, 50.7 ps
spread of the four taps         15 ps       6.1 ps, 5.4 ps
worst register clock slew       none        67.8 ps, 63.8 ps
==============================  ==========  ==========================

The figures are measured flat by the project's clock-tree check on the
final netlists and extracted parasitics of top-eco-3 and the lane of
lane-route-13, in the closing ``make signoff`` of commit 3c063e7. On the
same layouts the sign-off finds 19 of the 14,401 clock pins over its 60
ps slew limit at TT, the worst at 64 ps on a leaf of lane 2's result
buffer. That leaf's buffer stands 38 um from the centre of its 16 sinks,
so the slew comes from the wire. The lane and
top registers share only the root, the trunk and the centre buffer, so
about 230 ps of each path is on separate branches, which costs about 23
ps of hold margin on lane-to-top paths at 5% OCV.

Lane port budgets
-----------------

Every clk-domain port of the lane (``in_*``, ``out_*``, ``rfq_*``,
``fill_*``) has 450 ps of external delay, which is the top's share of the
888 ps cycle. The lane keeps 888 - 27 - 450 = 411 ps. Port delays count
from the mean clock arrival at the lane's own registers. The SDC sets them
with the sign-off command's ``at_mean_arrival``, so the tree's insertion
is not charged to the port path (finding R10 in *Design review of the
memory key validation block*). The sign-off clocks check holds the lane's
port registers near that mean.

The top's share is derived from a top boundary register on the logic
strip, a wire over a bank's width (33.25 um) to the lane pin and the lane
register. The delays are estimates at SS from the kit's Liberty.

======================================================  ===========  ===========
Top's share, top register to lane pin                   Input (ps)   Output (ps)
======================================================  ===========  ===========
SDFHx2 clock to QN, 20 ps clock slew, 6 fF              115
BUFx4 driving about 70 um of M6 and M7 (12 fF)          60           60
wire, 0.5 x 0.84 kohm x 12 fF, with vias                10           10
merge or buffer multiplexer ahead of the top register                40
setup of the top register                                            35
5% late derate                                          9            7
clock skew between top and lane registers               100          100
total                                                   294          252
margin to 450 ps                                        156          198
======================================================  ===========  ===========

The input margin holds a second repeater of about 60 ps if the placement
spreads the boundary registers along the strip. On the lane side an input
needs about 145 ps (pin buffer, input buffer bypass and setup) and an
output about 165 ps (clock to QN and a pin buffer), both well inside 411
ps. The minimum delays are 0, and the flat run checks hold with the real
skew. Ring ports have 2.5 ns on ``ring_clk`` and every port 2.5 ns in
shift mode.

Sizing
------

``REFILL_SLOTS`` moves the lane's size most, through the slots' 256-bit
context registers, their QPN compares and the slot-copy multiplexer. It
does not change the hit throughput. The legal range is 4 to 16. The
default of 7 was set at the first synthesis of the full lane as the count
that comes nearest to the lane's estimate of 22,000 cells, counted as the
sign-off size check counts them, with buffers and tie cells aside. The run
record *Lane sizing at the first synthesis* gives the method.

=============  ===========  ==============  ============
REFILL_SLOTS   All cells    Buffers, ties   Logic cells
=============  ===========  ==============  ============
4              22,279       2,023           20,256
5              23,063       2,093           20,970
6              23,136       1,996           21,140
7              24,795       2,196           22,599
8              24,840       2,235           22,605
=============  ===========  ==============  ============

The trend is about 590 logic cells a slot, with uneven steps because ABC
maps each netlist afresh. Seven slots come 599 cells over 22,000, and eight
only 6 cells further, so the smaller count was taken.

The top has 44,438 cells of its own after synthesis (commit 0c51460),
40,908 of them logic cells, against an estimate of about 16,000. Its
14,425 flip-flops account for the difference, because the estimate
assumed about 5,600 (finding R11). Most of them hold 192-bit requests and
results or 256-bit contexts. Placed (run top-place-2), the top has 47,165
cells.

================================================  ============
Registers of the top                              Flip-flops
================================================  ============
request port registers and ready                  387
lane queues and head registers                    5,468
refill request queues                             256
merge input registers and result buffers          3,876
result port registers, skid entries and merge     782
bank read pipelines, with the valid vectors       2,200
(1,024)
fill output registers                             1,089
update register                                   276
ring node, ring port registers, reset control     91
total                                             14,425
================================================  ============

Each lane queue holds 1,367 flip-flops: six entries and the head register
of 192 bits, and 23 bits of pointers, toggles, count and credits. The six
entries are what the ready rule needs (see `Lane queues and ready`_). At
commit a228409 each queue had five entries, each behind its own write
select, and the top came to 48,231 logic cells, over the size check's
48,000. The interleaved banks need one select per bank, which brings it
to 40,908 although they add an entry to every queue.

The locked sign-off limits plan 32,000 cells for the top and 44,000 for
the lane, and the size check allows 1.5 times the plan in logic cells,
buffers and tie cells aside. The top's 40,908 logic cells are within its
48,000, and the lane's 22,599 well within 66,000. The four lanes and the
top come to about 144,000 cells, against the first estimate of about
104,000 (4 x 22,000 + 16,000).

Verification
------------

The bench (``tb/mkv_tb.sv``) is self-checking and runs at the top. It
checks every result, ``upd_done`` pulse and ring read against the
reference model (``model/mkv_ref_pkg.sv``), which computes the outcome of
a check from the context that the interface allows it to see. Each lane is
tested where it stands, in all four placements.

=================  ==================================================================
Run                Covers
=================  ==================================================================
workload           two hits a cycle over different lanes, prints ``FIGURE hit_checks``
                   and ``FIGURE hit_cycles``, and gives the activity for power
latency            hit and refill latency without contention, every lane from every
                   bank, prints ``FIGURE hit_latency_cycles`` (9) and
                   ``FIGURE refill_latency_cycles`` (6), a hit in 9 cycles after
                   the refill of every set and way of every lane, a hit that
                   passes one to five pending misses of other queue pairs
random             random traffic with misses, updates, result back pressure and
                   configuration changes
races              back-to-back appends of one queue pair ahead of its fill, the
                   last up to the fill's cycle and after it, and lists grown
                   towards the replay buffer's 64 entries (phase append_fill),
                   then updates stepped against refills and hits of the same region,
                   fills beside invalidations, refills to all four banks from one
                   lane with updates among them, lists whose entries switch
                   regions and refill again, evictions among six regions of one
                   set, two slots filled close together and refilled
full               all slots busy, a full replay buffer and full lane queues
one_lane           one lane given a request every cycle, at least 0.95 taken a
                   cycle, then two hits a cycle on uniform random queue pairs with
                   under 1% of the requests offered turned away (phase random_qp,
                   prints ``FIGURE random_qp_hits_per_cycle_x1000``,
                   ``random_qp_ready_low_permille`` and ``random_qp_loss_permille``)
backpressure       ``res0_ready`` and ``res1_ready`` held low apart and together,
                   full lane queues, an update of a slot's region stepped through
                   a replay held in stage 4 by a result stall
failures           every status code, RANGE behind a pending refill, the bounds
                   cases around 2^64, the lane configuration fields
unwritten          refills of regions never updated, from a random start state
ring               shift, update, configuration and status, and every status field
                   at 0 after ``ring_rst_n`` alone while ``clk`` is stopped, with the
                   reset moved over 8 ``ring_clk`` cycles (phase status_cleared)
resets             each reset alone and together, in mid-traffic, at the minimum
                   length, after odd and even numbers of updates, in each cycle of a
                   crossing, a request in the first cycle after each reset ends, a
                   ring update right after ``rst_n`` rises
starvation         an update under sustained misses, done within the bound
=================  ==================================================================

A run can hold more than one phase, because the sign-off command allows
twelve runs. Each phase starts from both resets and from the run's seed,
so it makes the same requests as it would as a run of its own, and its
messages name the run and the phase (``one_lane/random_qp``). ``make
bench-negative`` builds the bench on broken copies of the RTL and
expects each listed run or phase to fail on its own, for example on ready
held low one cycle in 32, a request that joins no list, fills one cycle
late, and a status acknowledge that ``ring_rst_n`` no longer clears.

Mutant proofs
~~~~~~~~~~~~~

Two mutants of the lane survive the bench, and a SymbiYosys proof answers
each. ``make mutant-proofs`` runs them in under a minute at two jobs and
prints one verdict per task. The proofs read the lane RTL as it stands.
The cache SRAM, the replay register files and the ring node are stubs
whose outputs take any value in every cycle, and each context clock gate
of the slot module is written as an enable flip-flop, which loads exactly
as the gate does while ``scan_en`` is 0.

======  ================================================  ==========================
Mutant  Change                                            Proof
======  ================================================  ==========================
13      the clock of the context gate of slot 2 is        ``lane_m13``
        inverted, so the context loads at the falling
        edge of its fill cycle
98      the enable of the context gate of slot 3 is       ``slots_m98``, ``lane_m98``
        stuck at 0 where it selects the owed bit, so a
        fill no longer holds that bit
======  ================================================  ==========================

The proofs assume arbitrary initial register values, ``rst_n`` low in the
first cycle, ``scan_en`` and ``test_mode`` at 0, and fills only under the
refill rule of `Fills and invalidations`_. Under these assumptions the
task ``invariant`` proves that a fill never arrives for a slot whose owed
bit is set, nor for the slot whose copy a replay reads in that cycle.
``lane_m98`` and ``lane_m13`` run the mutated slot module beside the
lane's own on the same inputs, assume the invariant, and prove by
induction that both modules hold the same registers and outputs and that
stage 6 reads the same context. ``slots_m98`` proves the same for the slot
module alone with free inputs, from the first half of the invariant.

The other tasks show that the checks can fail, and every task must end as
the table gives. A time-out, an error or an undecided proof fails the
target.

==============  ======  ==============================================================
Task            Result  Shows
==============  ======  ==============================================================
reach_lane      PASS    a request, the refill of slot 3, a replay of slot 2, a
                        redirect, a stale slot, a release and a result are reachable
reach_slots     PASS    a fill of slot 3 and the send of its owed request are reachable
invariant_free  FAIL    the invariant fails without the refill rule
slots_m98_free  FAIL    mutant 98 is seen without the invariant
lane_m13_free   FAIL    mutant 13 reaches stage 6 without the refill rule
lane_r0         FAIL    a mutant that the ports see (slot 0 keeps its region on a
                        redirect) is caught
==============  ======  ==============================================================

Only slot 2 (mutant 13) and slot 3 (mutant 98) are proved, although the
argument holds for every slot. The mutant models are written by the
generator ``tests/formal/make_models.py`` from the slot module's text and
were compared by reading with the sign-off's mutated netlist, not by a
proof. The proofs cover functional mode only.

Project scripts
~~~~~~~~~~~~~~~

The sign-off command checks the bench, equivalence, crossings, timing in
both modes at SS and FF, the layout, the power grid and IR. The project's
own scripts cover what it does not measure:

* flat timing of the top with the four lanes at SS and FF,
* a scan shift simulation through every chain,
* a four-state simulation (Icarus) in which no control output is unknown
  after reset,
* utilization, channel widths, taps, skew and insertion, the SLVT share
  (at most 28% of cells) and the hold buffer area (under 10% of cell
  area),
* in CI, the floorplan and scan targets of the placed design and the
  flow's settings (utilization, keep-outs, pin sides, macro orientation,
  chains and routing layers).

RTL freeze
----------

The RTL is frozen at commit 0dbad6a, the last change that the first layout
pass called for: ten top scan chains on ``clk`` in place of eight, since
eight held 1,794 flops each against the plan's 1,000 to 1,500. From then
on an RTL change needs a reason from a sign-off or flow report, a review
finding or a failing test, and names it.

Four changes were made after the freeze, each for the findings named:

* Lane replay buffer (commit 442382b). Run lane-route-2 missed setup at SS
  on the write enables of the list's next pointers (``u_replay.next``),
  which started at ``replay_valid`` with fanouts of 50 and 69. Run
  lane-signoff-2 missed setup at SS by 18.9 ps on six read addresses of
  the replay register files, reached from ``u_replay.current`` through the
  64:1 select of ``next[current]``. Finding T3 of the design review asks
  that the queue-pair check against the refill slots closes in one cycle,
  and as built that cycle also carried the list's link writes. The
  compare stays in stage 4, its outcome is registered, and the links are
  written a cycle later (see `Replay buffer and lists`_). The register
  files are read from flip-flops through one 2:1 select. Latency, order
  and outcomes at the lane's ports are unchanged: lane port traces of 14
  bench runs at ten seeds each are equal to those of the frozen RTL.

  The check is launched by the queue-pair field (request bits 55:32) of
  the three stage 4 request registers and by the queue-pair register of
  every refill slot, and its outcome is captured in the replay buffer's
  link registers. In the lane's netlist each register keeps its RTL name
  with ``_reg`` added.

  ========  ==========================================================  ======
  Role      RTL register                                                Count
  ========  ==========================================================  ======
  launch    ``u_input.input_data[55:32]``, ``u_input.head[55:32]``,       72
            ``u_input.replay_entry[55:32]``
  launch    ``u_slots.qpn[0]`` to ``u_slots.qpn[6]``                    168
  capture   ``u_replay.link_valid``, ``u_replay.link_join``,              9
            ``u_replay.link_slot[6:0]``
  ========  ==========================================================  ======

  On the layout of run lane-route-7 the worst of these paths runs from
  ``u_input.input_data[47]`` through the operand select and the compare
  to ``u_replay.link_valid``. It is a single-cycle setup check on ``clk``
  with 141.6 ps of slack at SS, and no multicycle or false path covers it.
  ``make check-order-path`` repeats the measurement and fails when the
  path is not a single-cycle check or misses setup. The testbench's
  scoreboard checks the order that the compare enforces on every result:
  each result must match the oldest request still owed to its queue pair.
* Request ready (commit e60effa). Finding T1: the rule now counts the
  head loads that the lane queues' credits promise (see `Lane queues and
  ready`_). No register is added.
* Result port clock gates (commit e60effa). At run top-grt-6 the enable
  of port 0's gate missed setup at SS by 129.8 ps from ``res0_ready``
  (finding T2). The gates now open on registered state alone, a full skid
  entry or a result chosen for the port, and ``res0_ready`` and
  ``res1_ready`` select load or hold in the port registers' data. Each
  of the 384 data bits gains a hold select, and the synthesized top has
  45,738 cells against 44,741.
* Configuration crossing (commit 54d54e1). With ``clk`` stopped and
  ``ring_clk`` running, the open-loop crossing lost transfers, because two
  toggle flips between ``clk`` samples make no load. After a reset the
  first transfer was lost when an update followed it, so the lanes started
  no check, and of two updates made during one stop neither arrived. The
  bench's ring run, in its phases ``after_reset`` and ``last_update``,
  fails on the old crossing (47 errors) and passes on the new one. The crossing is now closed by an acknowledge (see
  `Ring and crossings`_), which adds the held register and an
  acknowledge synchronizer to each lane node. A transfer now starts one
  ``ring_clk`` edge after the update where it started at the update's own
  edge, within the bounds that the interface states. The latency of checks
  is unchanged, and every other bench run passes.

.. include:: spec_models.rst
