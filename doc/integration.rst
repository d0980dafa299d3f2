Integration notes for the memory key validation block
=====================================================

You place ``mkv_top`` as one hard macro. Its outline is 309.960 x 219.240
um (1.41:1) at the floorplan of commit e660d41. The floorplan step sizes
it from the synthesized cell areas, starting from a plan of 285 x 205 um,
so the stream of the run that you take gives the final figure. Four copies
of the hardened lane ``mkv_lane`` (88.344 x 104.760 um) sit at the
corners, and the four context table banks and the top's logic fill a
central column between them. The top routes signals on M2 to M7, the lanes
on M2 to M5, and power comes in on M8 and M9. The ports and their
behaviour are given in *Interface of the memory key validation block*, and
the floorplan, the clock tree and the budgets are derived in
*Specification of the memory key validation block*.

Pins
----

Every top pin is 0.320 um deep, and every lane pin 0.240 um deep. Pins
keep a free track between each other, and a top pin also keeps a free
track between itself and any power strap of its layer, since the M6 and M7
straps run to the die's edge, and the request and result pins also keep
clear of the M6 straps over the lanes' edges and middles. Within a group the pins follow the port order, bit 0 first,
from south to north on the west and east edges and from west to east on
the south and north edges.

=====================  ==================================  =====  =====  =================================
Interface              Pins in order                       Edge   Layer  Stretch of the edge
=====================  ==================================  =====  =====  =================================
requests (388)         ``req0_data``, ``req0_valid``,      west   M6     47.5 to 171.7 um, centred on
                       ``req0_ready``, ``req1_ready``,                   the die's mid-height
                       ``req1_valid``, ``req1_data``
results (388)          ``res0_data``, ``res0_valid``,      east   M6     47.5 to 171.7 um
                       ``res0_ready``, ``res1_ready``,
                       ``res1_valid``, ``res1_data``
updates (269)          ``upd_valid``, ``upd_ready``,       south  M7     the logic strip (123.6 to 186.4 um),
                       ``upd_done``, ``upd_index``,                      134 pins west of the clock and
                       ``upd_data``                                      135 east of it
clock and reset (2)    ``clk``, ``rst_n``                  south  M7     the two ends of a 3 um stretch
                                                                         centred on x = 154.98 um
ring and scan (70)     ``ring_clk``, ``ring_rst_n``,       north  M7     the logic strip (123.6 to 186.4 um)
                       ``ring_in``, ``ring_shift``,
                       ``ring_update``, ``ring_out``,
                       ``scan_en``, ``test_mode``,
                       ``scan_in[30:0]``,
                       ``scan_out[30:0]``
=====================  ==================================  =====  =====  =================================

The request and result stretches are the figures that the floorplan step
reports at this outline. It centres each one on the middle of the die and
widens it until it holds four free M6 tracks for every pin, because pins
spread over the whole edge crowded M6 over the banks. The valid and ready
pins of each port stand at the middle of its stretch, level with the rows
between the banks, since ``res0_ready`` fans out to all 192 result data
registers of its port.

No row stands over a lane or a bank. Each request and result port buffer
therefore stands in the channel between the lanes, within about 35 um of
its edge, and the buffers of the pins farthest from the channel stand
nearest the edge. The wire that the outside driver drives runs from the
pin to the channel, at most about 62 um, and the port buffer drives the
wire over the lane. Before this, the port buffers stood beside their
loads in the column, the outside driver drove up to 72.5 fF over a lane
and a bank, and the top's sign-off (top-signoff-2) found 420 pins over
the 320 ps slew limit at SS and setup missed by up to 68.3 ps. On the
present layout (top-signoff-4) no pin is over the limit, the worst
data slew at SS is 308.9 ps, and setup at SS is met by 1.6 ps.

Lane pins
~~~~~~~~~

In R0 the lane's 695 signal pins are on M4 along its east edge, spread
from 1.5 to 98.9 um, and its ``clk`` pin is on M5 at the middle of its
south edge (x = 45.900 um). The groups run from south to north in the
order of the table, so the fills are nearest the end that faces the banks.

===================  =====================================================  ====
Group                Ports                                                  Pins
===================  =====================================================  ====
requests             ``in_credit``, ``in_valid``, ``in_data[191:0]``        194
results              ``out_credit``, ``out_valid``, ``out_data[191:0]``     194
refill requests      ``rfq_credit``, ``rfq_valid``, ``rfq_slot[3:0]``,      16
                     ``rfq_region[9:0]``
resets, ring, scan   ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in``,  19
                     ``ring_shift``, ``ring_update``, ``ring_out``,
                     ``scan_en``, ``test_mode``, ``scan_in[4:0]``,
                     ``scan_out[4:0]``
fills                ``fill_valid``, ``fill_inval``, ``fill_slot[3:0]``,    272
                     ``fill_region[9:0]``, ``fill_data[255:0]``
===================  =====================================================  ====

Each copy is placed flush with its corner of the die and mirrored so that
its signal pins face the column and its ``clk`` pin faces the channel on
its side.

============  ===========  ===========  =======================  ===========  ==========
Instance      Corner       Orientation  Lower-left corner (um)   Signal pins  ``clk`` pin
============  ===========  ===========  =======================  ===========  ==========
``u_lane0``   north-west   R0           (0, 114.480)             east edge    south edge
``u_lane1``   south-west   MX           (0, 0)                   east edge    north edge
``u_lane2``   south-east   R180         (221.616, 0)             west edge    north edge
``u_lane3``   north-east   MY           (221.616, 114.480)       west edge    south edge
============  ===========  ===========  =======================  ===========  ==========

The channels between the north and south lanes are 9.72 um high. The
lane's width is an odd multiple of 0.216 um and its height an odd multiple
of 1.08 um, so the pins of every mirrored copy land on the top's tracks.

Clocks
------

==============  ===========  ===========  =======================================  ===========================
Clock           func         shift        Top pin                                  Lane pin
==============  ===========  ===========  =======================================  ===========================
``clk``         888 ps       10 ns        M7, south edge, about 1.5 um west of     M5, middle of the edge
                                          the midpoint                             that faces the channel
``ring_clk``    5 ns         10 ns        M7, first pin at the west end of the     M4, in the signal pins
                                          column's north edge
==============  ===========  ===========  =======================================  ===========================

``ring_clk`` is asynchronous to ``clk``, and you may start and stop the two
apart and run them at any ratio. Both crossings between them are closed by
an acknowledge, so held data changes only after the other side has taken
it. A configuration written while ``clk`` is stopped waits on the ring
side, and the last one written reaches the ``clk`` side once ``clk`` runs
again. Note that ``ring_clk`` must run whenever you want checks. After every
reset the lanes start no check until they have loaded their configuration
from the ring side, and that transfer is clocked by ``ring_clk``. With
``ring_clk`` stopped, requests fill the lane queues and then ``req0_ready``
and ``req1_ready`` stay low.

The ``clk`` pin feeds the block's own H-tree. Its root buffer
(BUFx16f_ASAP7_75t_L) stands beside the pin at the south midpoint, the
trunk runs up the logic strip on M7 to a centre buffer
(BUFx24_ASAP7_75t_L), and a bar runs from there along each channel on M6.
The tap of each lane is a BUFx8_ASAP7_75t_L leaf in the channel beside the
lane's ``clk`` pin, which is the driver that the lane's constraints put on
that pin. The H-tree's nets, from the root to each lane's tap, are routed
on M6 and M7 alone, apart from the via stacks down to the buffers' pins.
Each tap's own net to its lane's M5 clock pin is routed on M4 to M7. A second BUFx24_ASAP7_75t_L at the centre drives
the top's own trees, which are padded to the lanes' latency. The H-tree's
wires take three times the minimum width and four times the minimum
spacing, as do the upper levels of the top's free tree, which also take
double spacing on M4 and M5. ``ring_clk`` has an ordinary tree from its
pin, and its sinks farther than 60 um away get buffer chains of their own.

The tree's limits are an insertion delay of 595 ps, a flat skew of 100 ps
and a spread of 15 ps across the four taps, at SS and at FF. Balance your
own tree so that the registers that face the block are clocked at the
block's mean register arrival, because every port budget counts from that
point. Once the constraints and the parasitics are loaded, the sign-off
command's ``mean_clock_arrival`` gives that figure at each corner.

Power
-----

``VDD`` and ``VSS`` are on the top's M8 and M9 mesh. Its straps are 2 um
wide, 1 um apart within each pair and at a 6 um pitch, and M5 to M7 take
the supply down to the top's rails, the banks and the lanes. Each lane's
power pins are its M5 straps (0.120 um wide, in pairs at a 2.976 um pitch
over the whole lane), which the top joins from M6. A pair of M6 straps,
one of each supply, runs over each lane at its north edge, its south edge
and its middle, where the sign-off's drop analysis takes the lane's
current in.

The block is fed at points on M9 under a bump array of a 40 um pitch for
each supply, with 16 um pads. The ``VDD`` bumps are centred at (20 + 40i,
20 + 40j) um and the ``VSS`` bumps are offset by half a pitch both ways, so
at this outline there are 40 ``VDD`` bumps and 35 ``VSS`` bumps. Each pad
feeds the two or three M9 straps of its supply under it over its whole
height, as points a strap's width apart, 840 feed points for ``VDD`` and
760 for ``VSS``. The pitch and the pad are set in the top's flow settings
(``bump_pitch`` and ``bump_pad`` in ``flow/mkv_top/setup.tcl``), the power
grid stage writes the feed points, and ``make signoff`` fails unless the
copy in the top's sign-off configuration equals them. The requirements
give no bump pitch, and the specification states 40 um as an assumption
for the chip's bump array over this block. You must confirm it, because
the top's share of the static drop rests on it, and you must feed every
bump.

The static drop inside the block is at most 2.5% of each rail, of which
1.0% is the lanes' and 1.4% the top's, at the power of the bench's
workload run. The macro power in that analysis is an estimate (4.0 mW per
fakeram7_64x256, 1.5 mW per fakeregfile_64x64 and 7.0 mW per
fakeram7_256x256).

Port budgets
------------

A budget is the external delay of a port, and it applies to both
directions of its interface. Each counts from the rising edge of its clock
as it reaches, on average, the registers of the level that it constrains
(the sign-off command's ``at_mean_arrival``). Before the clock tree is
built that is the ideal edge, and after it the procedure adds a reference
pin whose arrival is that mean at every corner, so the tree's insertion is
not charged to the port. An input delay is the time after the launching edge
at which the pin has settled, and an output delay is the time before the
next capturing edge that the outside needs. The minimum delay is 0 on
every port, so hold is checked with the outside registers clocked at that
same mean.

The top's budgets are set in its functional constraints and its sign-off
limits. Every input of the top, the clocks included, is driven by a
BUFx2_ASAP7_75t_R, and every port is loaded with 5 fF.

============  ================================  ==============  ===========  ===========
Interface     Top ports                         Clock           Input max    Output max
============  ================================  ==============  ===========  ===========
requests      ``req0_*``, ``req1_*``            ``clk``         400 ps       400 ps
results       ``res0_*``, ``res1_*``            ``clk``         311 ps       311 ps
updates       ``upd_*``                         ``clk``         489 ps       489 ps
ring          ``ring_in``, ``ring_shift``,      ``ring_clk``    2.5 ns       2.5 ns
              ``ring_update``, ``ring_out``
scan          chains on ``clk``                 ``clk``         450 ps       450 ps
ring scan     chains 4, 9, 14, 19 and 30        ``ring_clk``    2.5 ns       2.5 ns
resets        ``rst_n``, ``ring_rst_n``         own clock       0, at most
                                                                888 ps
shift mode    every port                        10 ns clocks    2.5 ns       2.5 ns
============  ================================  ==============  ===========  ===========

The resets are asynchronous. Each carries a delay of 0 on its own clock,
so that its synchronizer's first stage counts as constrained, and its wire
is bounded by one ``clk`` period with the clock latency left out and no
hold check.

The request pins go straight into the block's port registers, and
``res0_ready`` and ``res1_ready`` drive only the result ports' load
selects, valid bits and skid entries, so the block's own side of these
paths is short (the 400 ps request budget leaves 461 ps of the cycle for
the wire from the west edge). ``req0_ready`` and ``req1_ready`` are one
register, computed from the block's own state. It keeps room in every lane
queue for requests whose lanes the block has not yet seen, so it can fall
while every queue still has free entries. Your side of each path must fit
in its budget with your own clock skew to the block included.

Lane budgets
~~~~~~~~~~~~

The lane's budgets are set in its own functional and shift constraints
and in its sign-off configuration, and they count from the mean arrival at
the lane's own registers. You do not drive these pins, because the top
does, but they bound every path across the lane boundary, and the flat
timing of the top with its four lanes checks those paths with both
layouts. The lane's ``clk`` and ``ring_clk`` are driven by a
BUFx8_ASAP7_75t_L, every other input by a BUFx2_ASAP7_75t_R, and every
port is loaded with 5 fF. The Liberty views are written without the
drivers.

===============  ================================  ============  =========  ==========
Interface        Lane ports                        Clock         Input max  Output max
===============  ================================  ============  =========  ==========
requests         ``in_valid``, ``in_data``,        ``clk``       450 ps     450 ps
                 ``in_credit``
results          ``out_valid``, ``out_data``,      ``clk``       450 ps     450 ps
                 ``out_credit``
refill requests  ``rfq_valid``, ``rfq_region``,    ``clk``       450 ps     450 ps
                 ``rfq_slot``, ``rfq_credit``
fills            ``fill_*``                        ``clk``       450 ps
reset            ``rst_n``                         ``clk``       450 ps
scan             ``scan_in[3:0]``,                 ``clk``       450 ps     450 ps
                 ``scan_out[3:0]``
ring             ``ring_rst_n``, ``ring_in``,      ``ring_clk``  2.5 ns     2.5 ns
                 ``ring_shift``, ``ring_update``,
                 ``ring_out``
ring scan        ``scan_in[4]``, ``scan_out[4]``   ``ring_clk``  2.5 ns     2.5 ns
shift mode       every port                        10 ns clocks  2.5 ns     2.5 ns
===============  ================================  ============  =========  ==========

Each reset pin of the lane also enters a synchronizer of the other clock.
That path is bounded by the pin's budget plus one ``clk`` period, 1,338 ps
from ``rst_n`` to ``ring_clk`` and 3,388 ps from ``ring_rst_n`` to
``clk``, with the clock latency left out.

The lane's 450 ps is the top's share of the cycle. The 888 ps period less
27 ps of setup uncertainty leaves 861 ps between a top register and a lane
register, of which the top takes 450 ps and the lane keeps 411 ps. On the
inputs of the lane the top launches from its lane queue head register,
fill output register and credit registers, and on its outputs the top
captures in its merge input register, refill request queue and credit
register. The derivation takes each of them on the logic strip, with a
wire over a bank's width (33.25 um) to the lane pin. The figures are
estimates at SS from the kit's Liberty.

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

On the lane's side an input needs about 145 ps (pin buffer, input buffer
bypass and setup of the lane register) and an output about 165 ps (clock
to QN of the lane register and a pin buffer), both well inside 411 ps. The
ring ports have 2.5 ns of the 5 ns ``ring_clk`` period, as on the top.

Resets
------

Both resets are active low and may be asserted at any time. The top
samples each in its own domain with a two-stage synchronizer and drives
the lanes' reset ports from registers. Bring the block up as follows:

1. Run both clocks.
2. Assert ``rst_n`` and ``ring_rst_n``, in either order.
3. Hold each low for at least the length in the table below, with both
   clocks running.
4. Release them, in either order. The ``clk`` domain leaves reset at most
   4 ``clk`` cycles after ``rst_n`` rises, and ring pins sampled at the
   first three ``ring_clk`` edges after ``ring_rst_n`` rises are ignored.
5. Write the context of every region that you use through the update
   port, because a region not written since ``rst_n`` fails STATE. A check
   accepted after an update's ``upd_done`` pulse sees the new context.
6. Offer requests once ``req0_ready`` is high. The lanes start checks once
   they have loaded their configuration from the ring side, at most 4
   ``ring_clk`` edges after the ``clk`` domain leaves reset and then 8
   ``clk`` edges.

To run with a configuration other than the default, write it through the
ring before step 6 and allow 4 ``ring_clk`` edges and then 8 ``clk``
edges after its update.

=======  ======================  ======================  ============
Mode     24 ``clk`` cycles       4 ``ring_clk`` cycles   Minimum low
=======  ======================  ======================  ============
func     21.3 ns                 20 ns                   21.3 ns
shift    240 ns                  40 ns                   240 ns
=======  ======================  ======================  ============

While the ``clk`` domain is in reset, ``req0_ready``, ``req1_ready``,
``upd_ready``, ``res0_valid``, ``res1_valid`` and ``upd_done`` are low. A
request accepted between the fall of ``rst_n`` and the entry into reset
may be lost. ``rst_n`` alone keeps the configuration, and ``ring_rst_n``
alone returns every lane to its default configuration.

Configuration ring
------------------

The ring is a 100-bit shift register on ``ring_clk`` that runs from
``ring_in`` through the top node and lanes 0, 1, 2 and 3 to ``ring_out``.
The top registers ``ring_in``, ``ring_shift`` and ``ring_update`` at every
rising edge, and the ring acts on them at the next edge.

======  ============  =====================================================
Node    Bits          Fields
======  ============  =====================================================
top     16            status, updates done since ``rst_n``
lane N  21            ``S[3:0]`` deny, ``S[4]`` variant_check_off (both 0
                      by default), ``S[20:5]`` status, results returned
                      since ``rst_n``
======  ============  =====================================================

To write a configuration you shift in 100 bits with ``ring_shift`` high,
bit 0 of lane 3's segment first, and then give one edge with
``ring_update`` high and ``ring_shift`` low. Every lane then loads its five
configuration bits and puts its previous ones in their place, and every
node puts its status in the ring, which you shift out on ``ring_out``, bit
0 first. A new configuration
reaches the ``clk`` domain within 4 ``ring_clk`` and 8 ``clk`` cycles of
its update.

Scan
----

The block has 31 chains, and chain k runs from ``scan_in[k]`` to
``scan_out[k]``. Chain ``5N + j`` is chain ``j`` of lane ``N`` (``N`` from
0 to 3), which passes through the top with no flip-flop of the top on
it.

=============  ========  ============  ==================
Chains         Place     Clock         Flip-flops a chain
=============  ========  ============  ==================
5N to 5N+3     lane N    ``clk``       about 1,310
5N+4           lane N    ``ring_clk``  53
20 to 29       top       ``clk``       about 1,440
30             top       ``ring_clk``  44
=============  ========  ============  ==================

The flow stitches the chains after placement. Each level splits the scan
flip-flops of a clock evenly over that clock's chains, and leaves the first
stage of every synchronizer out of all of them (three in a lane's
``ring_clk`` domain and three in the top's). The figures are the
flip-flop counts of synthesis less those first stages. The stitch stage of
each level lists the exact length and order of every chain, in
``build/mkv_lane/reports/scan_chains.txt`` and
``build/mkv_top/reports/scan_chains.txt``.

==========  ==============  ===============  =============================
Mode        ``scan_en``     ``test_mode``    Clocks
==========  ==============  ===============  =============================
func        0               0                888 ps and 5 ns
shift       1               1                both 10 ns
==========  ==============  ===============  =============================

The flip-flops have only an inverting output, so every link inverts. The
flip-flop at position p from the scan input (counted from 0, as in the
stitch report) holds the input bit inverted p times, and a chain of odd
length returns its input inverted. Your patterns
must allow for that.

Hand-off files
--------------

You build the files that go to the integrator with ``make handoff``. The
target depends on ``lane-gds``, ``lane-views`` and ``top-gds``, and these
rerun every earlier stage whose inputs have changed, so it also works from
a clean checkout. It writes every file into ``build/handoff``
(``$(FLOW_BUILD)/handoff``), fails when any file is missing or empty, and
ends with a list of checksums. Nothing in ``build/handoff`` is committed.
Run the target from the checkout that built the layout, because the
constraints are copied from ``flow/sdc`` as they stand. In the table
``<level>`` is ``mkv_lane`` or ``mkv_top``.

=========================  ================================================  ===============================
File                       Use                                               Written by
=========================  ================================================  ===============================
``mkv_top.gds``            layout of the block, with the lanes merged in     ``top-gds`` (``flow/gds.tcl``),
                                                                             copied
``mkv_lane.lef``           lane abstract, as the top's later stages read it  ``lane-views``
                                                                             (``flow/views.tcl``)
``mkv_lane_<corner>.lib``  lane timing model at SS, TT and FF, as the        ``lane-views``
                           top's later stages read it                        (``flow/views.tcl``)
``mkv_lane.v``             final netlist of the lane                         ``lane-final``
                                                                             (``flow/final.tcl``)
``mkv_top.v``              final netlist of the top, with the lanes and      ``top-final``
                           banks as instances                                (``flow/final.tcl``)
``mkv_lane_SS.spef``       parasitics of the lane from its final stage       ``lane-final``
                                                                             (``flow/final.tcl``)
``mkv_top_SS.spef``        parasitics of the top from its final stage        ``top-final``
                                                                             (``flow/final.tcl``)
``<level>_TT.spef``        parasitics of each level for TT                   ``handoff``
                                                                             (``flow/extract.tcl``)
``<level>_FF.spef``        parasitics of each level for FF                   ``handoff``
                                                                             (``flow/extract.tcl``)
``<level>.func.sdc``       functional constraints of each level              ``handoff``, copied from
                                                                             ``flow/sdc``
``<level>.shift.sdc``      scan shift constraints of each level              ``handoff``, copied from
                                                                             ``flow/sdc``
``SHA256SUMS``             checksum of every file above                      ``handoff``
=========================  ================================================  ===============================

The files of release 1.0 were built by ``make handoff`` in a fresh clone
of commit 3c063e7, after its closing ``make signoff`` (top-closing-1). The
lane's files come from the layout of lane-route-13 and the top's from
top-eco-3 with its final and GDS stages. The target found every stage up
to date and took under three minutes, most of it for the TT and FF
extractions.

The stream is the output of the ``top-gds`` stage, not a second merge.
That stage streams the top DEF together with the standard cell GDS and the
lane stream, and the four lane instances refer to one ``mkv_lane`` cell.
The platform has no layout for the fakeram7 macros. The banks and the
memories inside the lanes are therefore empty cells in the stream, and you
must merge the memory layouts yourself. Note that the merge keeps the
platform copy and the lane copy of every standard cell that the lane uses,
and those cells hold each shape twice. The two copies coincide and change
no geometry.

ASAP7 has one set of extraction rules (``rcx_patterns.rules``), and the
flow times its SS and FF corners on the single SPEF that the final stage
writes. ``make handoff`` copies that file as the SS view. For TT and FF it
extracts the final database of each level again with the same rules, in
the flow's extraction session, so the three files of a level are one
extraction repeated. The target does not compare them.

The lane's parasitics hold 32 nets that the context cache macro
(``u_cache.u_macro``) drives and no cell reads: ``rd_out[191:168]`` and
``rd_out[255:248]``. They carry the two reserved fields of the context
format (*Interface of the memory key validation block*, section Context
format), which the lane stores and never reads. Synthesis removes the
registers that would take them, so each of those macro outputs ends in an
unloaded net, and a tool that lists unloaded nets shows these 32. In the
lane's final netlist every other output of its macros (the cache's other
224 read bits and the 64 read bits of each of the three replay register
files) has a load.

The constraint files are Tcl that the flow sources. They read the sign-off
command's SDC procedures (``/opt/signoff/sdc.tcl``), set propagated clocks
once ``clock_tree_built`` is set, and count every port budget from the
mean register arrival. The lane's files leave out their drivers when
``writing_abstract`` is set. The flow writes out no SDC, so the hand-off
has no copy with the propagated clocks written in, and you need that
procedure file to read these constraints.

The top's netlist instantiates the lane as a macro, so a flat netlist is
the two netlists read together. The macros' own Liberty is typical only
and is derated by 10% at every corner, so the timing of these views rests
on an estimate of the SRAMs.

Two project checks go with these files. ``make check-lane-master`` shows
on the final top database and on the stream that the four lanes are
instances of one ``mkv_lane`` master and one cell, placed R0, MX, R180 and
MY for ``u_lane0`` to ``u_lane3``, and that the cell equals the lane
stream. ``make check-ir-budget`` adds the static drop of the lane and of
the top on each rail, as their sign-off reports give it, and holds the sum
to the 2.5% given under Power.

Known limits
------------

The block is not signed off. The lane gives SIGNOFF PASS
(lane-signoff-12), and the top of release 1.0 passes every check but its
clock slew at TT, 64 ps against 60 ps on 19 flip-flop clock pins
(top-signoff-4). The status table of *Memory key validation block*, the
project's front page, gives the measured figure of each target. Until it
shows SIGNOFF PASS at both levels, treat these views as preliminary.

* In functional mode the scan ports keep a 450 ps budget. The top's
  functional constraints remove the setup check, and only that check,
  from its clk scan ports to the lanes' ``scan_in[3:0]`` pins, because
  the kit's scan flip-flop keeps its SI setup check with SE at 0. The
  specification, section Clocks and modes, gives the proof that
  ``make check-scan-in-func`` runs on the final netlists. If you
  rebuild the lane with another scan flip-flop or another chain order,
  run that check again before you keep the exception.
* The hand-off holds no abstract and no Liberty view of ``mkv_top``
  itself. You must write them from the top's final database, or time the
  block flat from its netlists, parasitics and constraints.
* The H-tree script (``flow/htree.tcl`` and ``flow/mkv_top/clock.tcl``),
  the top's IR report (in its sign-off report) and the scan chain lists
  are in the repository and its build, not in ``build/handoff``.
* The synchronizers' first stages are on no scan chain. ``test_mode``
  reaches no logic, and neither mode times a change of ``scan_en`` or
  ``test_mode``, because both hold them constant.
* Every figure that rests on the typical-only SRAM views or on the
  estimated macro power stays an estimate after sign-off.
* The lanes' views assume a BUFx8 beside each clock pin. Each lane's
  ``ring_clk`` pin faces a channel without rows, so its BUFx8 stands 38 um
  away beyond a bank, and on the top with the present clock stage the pin
  reads 43.5 to 46.8 ps of slew at TT on global routing's estimates
  (top-grt-28). Flat timing sees that slew, and the lane's own sign-off
  does not.
