Second route of the lane, to GDS
================================

The lane was run again from its stitch stage, on the placed database of
lane-route-1 (RTL c53b9b1, whose lane netlist later commits left unchanged;
flow 90da709), with the flow of commits 633dbc4 to 923b3ed: scan chains ordered by
clock gate, hold repair with HB delay cells, a detailed route bounded at 24
passes, the scripted ECO stage and the views. Each OpenROAD stage ran on 8
threads.

Cause
-----

The first route (lane-route-1) lost its detailed route in the north-east
corner, where 209 tracks of guides overflowed. Counting the hold buffers of
its global-route database by the pin that each chain ends on:

::

  1490 u_slots.g_context[N].saved[N]/SI
   700 inputN/A                          (the fill inputs' port buffers)
   229 fill_data_q[N]/D
   257 _N_/A  137 _N_/A2  128 _N_/B      (logic)

The scan chains ran in a serpentine over the whole lane, across the gated
branches of the slots and the ungated tree, so every link into a slot's
saved context saw the skew between two branches. The fill inputs needed
about three plain buffers each.

Fix
---

* Scan chains visit the flops of each clock gate in turn, each gate's flops
  in a serpentine.
* Hold repair may use the HB delay cells of the RVT flavour, which the
  platform's dont-use list otherwise bars.

Results
-------

===================================  ==================  ==================
Figure                               lane-route-1        This run
===================================  ==================  ==================
Hold endpoints repaired at the tree  2,263               765
Utilization after the tree           64.90%              62.86%
Tree, setup WNS at SS / hold at FF   -0.5 / +10.0 ps     -0.9 / +6.8 ps
Guide overflow at global route       209 tracks          0
Global route, setup WNS at SS        -86.9 ps            -20.3 ps
Global route, hold WNS at FF         +10.0 ps            -18.2 ps
Detailed route                       1,618 markers,      18 markers after
                                     stopped at pass 10  24 passes (50 min)
Extracted, setup WNS / TNS at SS     n/a                 -49.3 / -9,152 ps
Extracted, hold WNS at FF            n/a                 -8.8 ps
===================================  ==================  ==================

The 18 markers left by the router are all Rect Only, on M4 and M5, where
clock nets at double width meet a via or a pin (three nets of the slots'
gated clocks, and ``clk`` and ``ring_clk`` at their pins).

The worst extracted path runs from ``replay_valid_reg``, through four
buffers to a fanout of 69, into the write enables of the replay list's next
pointers (``u_replay.next[*][*]_reg/D``). Its launch clock arrives 42 ps
after its capture clock.

ECO
---

The ECO stage (``5_3_eco``) read the extracted route, swapped 534 cells on
failing setup paths to SLVT (flops and clock gates kept their flavour),
put 17 HB delay cells in front of failing hold pins, and routed again the
37 nets on new cells and the 5 nets with router markers, without their
non-default rule. Its detailed route stopped twice with DRT-1231 on the
scan enable pins of ``out_data[191]_reg`` and
``u_input.replay_entry[133]_reg``; with those cells' wires removed, the
third attempt routed, and left 185 markers (104 shorts, 54 end-of-line
keep-out, 12 spacing, 9 cut spacing, 3 cut shorts, 3 end-of-line) where
the route before it had 18.

===================================  ==================  ==================
Figure                               Before the ECO      After the ECO
===================================  ==================  ==================
Setup WNS / TNS at SS (ECO's own)    -49.3 / -9,152 ps   -21.7 / -1,088 ps
Hold WNS at FF (ECO's own)           -8.8 ps             +5.1 ps
Router markers                       18                  185
===================================  ==================  ==================

The final stage extracted the ECO's database again and timed it with the
inputs' driving cell: setup -21.7 ps (TNS -1,086 ps) at SS, hold -7.4 ps
at FF on the fill inputs' registers (``fill_data_q[*]_reg/D``), SLVT at
16.5% of cells. The worst setup paths are the replay list's next pointers
and a register file's write enable. The GDS and the views (LEF, Liberty at
SS, TT and FF each in a session of its own, and the netlist) were written
from this database.

What is not checked here
------------------------

The final stage's utilization figure (92.18%) counts the fill and decap
cells, which the route stage places; the lane's utilization target is
judged by the own check, which leaves them out. The ECO's route made the
markers worse, and no run has yet found why or where its shorts lie.
