Lane on the taller outline, and a clock net round a replay file
==============================================================

lane-route-10 built the lane of commit e660d41 (88.344 x 104.760 um) from
a clean build folder to its views, at 8 threads. lane-signoff-8 then ran
the sign-off command on it with the lock compared.

=============================  ====================  =====================
Figure                         lane-route-9          lane-route-10
=============================  ====================  =====================
Outline                        91.800 x 100.440 um   88.344 x 104.760 um
Detailed route                 0 markers             0 markers (16.5 min)
SS setup, sign-off             +0.7 ps               +0.9 ps
FF hold, sign-off              +7.6 ps               +9.3 ps
Static drop, sign-off          0.53% / 0.48%         0.51%
Register clock, late spread    n/a                   116.4 ps
Sign-off verdict               PASS (lane-signoff-7) FAIL (lane-signoff-8)
=============================  ====================  =====================

lane-signoff-8 fails on two checks::

  fail slew/func/SS: 1 pins over; worst fill_data_q[206]_reg/D 0.327 ns (at most 0.32)
  fail port_skew/func/SS/clk: 0.074233 ns (at most 0.0444), u_tags.valid[9][3]_reg/CLK at 0.2813, mean 0.207; 9 of 897 port registers over

The ECO stage had reported the slew pin as left after its three rounds
(``slew_over_pins 1``). The port registers over the skew limit share one
clock branch. At SS the late register is ``u_tags.tags[11][1]_reg``::

  10   36.95   36.55   28.33 1043.54 ^ clkbuf_5_30__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
  10    5.29   24.24  105.46 1149.00 ^ clkbuf_leaf_148_clk_regs/Y (BUFx8_ASAP7_75t_L)

The net ``clknet_5_30__leaf_clk_regs`` is driven from (54.2, 95.6) um, in
the gap between the second and third replay files, which sit flush with
the core's north edge from y = 76.2 um. Its nine leaf buffers stand east of
the third file (x 68 to 86 um). M4 cannot cross a replay file and the lane
has no M6, so the net runs out of the gap to the south and back: 164 um of
wire (66 um on M4, 95 um on M5) over a box of 38 x 47 um. At the tree
stage the same registers were estimated at most 244.5 ps late; after
routing they are 301.7 ps late.

Fix
---

The replay files move 4.32 um below the north edge, so that M4 can pass
north of them and no gap between them is a dead end (lane-route-11).
