First full sign-off run of the top
==================================

``signoff run signoff/mkv_top.toml -j 8 --record`` on the top's final
layout of commit 4babc69 (top-route-3, then the ECO, final and GDS
stages), with the lane's views and GDS of lane-signoff-2. The figures are
in ``runs/signoff.csv``, which the run wrote. The run took 32 minutes, the
DRC deck 10 of them.

Verdict: SIGNOFF FAIL, 22 checks passed; failed: crossings, routing, ir,
slack, clocks, electrical, levels. Each miss is now a row in
``signoff/pending``.

::

  FAIL  crossings    4 of 6 items passed
        fail unlisted/func: 26 crossings with no [[crossing]] entry:
             g_bank[0].u_bank.rst_n_reg (clk) to the ring node's reset
             synchronizer (ring_clk), lane_rst_n[*]_reg and
             lane_ring_rst_n[*]_reg to u_lane*.rst_n and ring_rst_n
             (clk+ring_clk), u_lane*.rfq_slot to the refill queues
        fail synchroniser/u_reset_ctrl.top_rst_n*: matches no crossing
  FAIL  routing      5 of 6 items passed
        fail rules/Metal_Spacing/M6: 14, between signal nets and
             clknet_4_13_0_clknet_registers near y = 127.6 um
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 3.26% (at most 1.4), 22.8 mV in u_lane2
        fail drop/VSS: 3.70% (at most 1.4), 25.9 mV in u_lane1
  FAIL  slack        32 of 36 items passed
        fail setup/func/SS: -123.5 ps, scan_in[13] to u_lane2/scan_in[3];
             87 of 31,827 endpoints miss, by 1,129 ps in all
        fail setup/func/TT: -2.4 ps, the same path, 1 endpoint
        fail hold/func/FF and hold/shift/FF: -3.0 ps,
             g_lane[0].u_queue.port1_data[141]_reg/QN to
             port1_data[152]_reg/SI, 1 endpoint
  FAIL  clocks       11 of 16 items passed
        fail port_skew/func/SS, TT, FF: 98.5, 97.9 and 95.5 ps (at most
             44.4), g_lane[0].u_queue.port1_data[12]_reg/CLK
        fail slew/func/TT and slew/shift/TT: 225.8 ps (at most 60),
             lane_ring_rst_n[2]_reg/CLK, 88 of 14,401 pins
  FAIL  electrical   7 of 13 items passed
        fail slew at SS, TT and FF in both modes: 302, 150 and 156 pins
             over 320 ps, worst place8868/A at 740 ps (SS)
  FAIL  levels       the lane's own run says FAIL
  PASS  lock, placement, size, grid, structure, design, equiv, macros,
        bench, rtl, coverage, parasitics, corners, power, lvs, gatesim,
        exceptions, constrained, sdc, mutants, drc, goals

The DRC deck ran on 131 of the die's 651 windows, as the command draws
them, and passed. Power is 249.8 mW, with each lane counted at the
44.05 mW of its own run. Wire length 950,695 um, 64,494 timed endpoints.

The flow's final report gave setup -123.8 ps at SS and hold -3.0 ps at FF,
within 0.3 ps of the command's figures.

Own checks on the same layout and netlists (commit 4babc69): SLVT 4.82% of
53,804 cells (at most 28%), hold buffers 3.22% of cell area (under 10%),
channels 9.72 um on both sides (at most 10 um), aspect 1.50 (1.3 to
1.5), and a scan shift through all 31 chains of the top with its four
lanes, 0 wrong and 0 unknown bits: all pass. Flat timing and the flat
clock tree are in top-flat-1.
