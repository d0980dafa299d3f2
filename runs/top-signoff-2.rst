Top sign-off on the wider column (top-signoff-2)
================================================

``signoff run signoff/mkv_top.toml -j 8`` ran at commit 19744b0 on the
layouts of top-route-10 (whose flow files equal 19744b0's; the lane of
lane-route-12, whose run lane-signoff-10 said SIGNOFF PASS), with the
lock compared, in 28 minutes. The top configuration's bump feed points
matched those that the power grid stage wrote (``power_sources.py``:
PASS, 105 VDD and 95 VSS points). Verdict, from the run's last line::

  SIGNOFF FAIL mkv_top (not signed off): 21 passed; failed: crossings, macros, routing, slack, levels, record; open: ir, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Failing items, shortened from the run's report::

  fail pending/synchroniser/*: nothing fails under the pending row mkv_top:crossings:synchroniser/*: remove the row
  fail unlisted/func: 16 crossings with no [[crossing]] entry: scan_in[18] (asynchronous) to u_lane3.scan_in[3] (clk)
  fail slew/func/SS: 420 pins over; worst input246/A 0.8193 ns (at most 0.32), input112/A 0.7613 ns (at most 0.32)
  fail slew/func/TT: 118 pins over; worst input246/A 0.6671 ns (at most 0.32)
  fail slew/func/FF: 72 pins over; worst input246/A 0.5998 ns (at most 0.32)
  fail lef/mkv_lane: 11 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, the obstructions on RVTN, the obstructions on RVTP, the obstructions on SLVTN and 6 more
  fail output_setup/func/SS: -0.013422 ns (at least 0), u_lane1/scan_out[0] to scan_out[5]; 2 of 420 endpoints miss, by 0.02328 ns in all
  fail setup/func/SS: -0.068278 ns (at least 0), req1_data[147] to g_lane[0].u_queue.port1_data[147]_reg/D; 14 of 31811 endpoints miss, by 0.2791 ns in all
  fail hold/func/FF: -0.002787 ns (at least 0), upd_data[30] to g_bank[0].u_bank.u_memory.write_data[30]_reg/D; 125 of 31815 endpoints miss, by 0.1274 ns in all
  fail pending/rules/*: nothing fails under the pending row mkv_top:routing:rules/*: remove the row
  fail drop/VDD: 1.7343 % (at most 1.4), 12.1 mV at u_lane1 (44.208, 52.38)
  fail drop/VSS: 1.858 % (at most 1.4), 13 mV at u_lane1 (44.016, 52.38)
  fail slew/func/TT: 78.831 ps (at most 60), g_lane[3].u_queue.in_data[34]_reg/CLK; 82 of 14401 pins over
  fail pending/mkv_lane: nothing fails under the pending row mkv_top:levels:mkv_lane: remove the row
  fail listed: 3 figures are not in runs/signoff.csv (--record writes them)

The shift mode repeats the functional mode's slew, hold and clock-slew
items. DRC (3 of 3), LVS by tracing (7 of 7), gate-level simulation (24
of 24), the port-register skew of the clocks check, and the goals (die
area 67,956 um2 against 68,000) pass. The three pending rows that no
longer fail (the synchronizer entry, the routing rules and the lane's
level) were removed, and rows for the lane LEF and the functional scan
outputs were added. The record check compared against top-signoff-1's
figures in ``runs/signoff.csv``. A second run on the same layouts,
``--only design,size,placement,exceptions,slack,bench --record`` with its
own output folder (top-record-2, SIGNOFF PARTIAL, the slack items as in
this run), wrote 19 figures of these layouts into that file; power, wire
length and timed endpoints keep top-signoff-1's figures, which this run
found within 2%.

Own checks on the same layouts, each run alone after the sign-off run
had ended (clock tree and flat timing read its netlists and SPEF):

==================================  ===============  ===============
Check                               SS               FF
==================================  ===============  ===============
Clock insertion (at most 595 ps)    535.3 ps         327.3 ps
Flat skew (at most 100 ps)          69.4 ps          46.0 ps
Tap spread (at most 15 ps)          2.3 ps           2.1 ps
Flat setup, func                    -56.0 ps (FAIL)  +109.8 ps
Flat setup across the lanes, func   -11.9 ps (FAIL)  +156.7 ps
Flat hold, func                     +11.9 ps         -1.8 ps (FAIL)
Flat hold across the lanes, func    +48.6 ps         +20.4 ps
Flat hold, shift                    +19.6 ps         +9.5 ps
==================================  ===============  ===============

Channels 9.72 um, aspect 1.41, SLVT 4.14% of the top's cells, hold
buffers 2.57% of its cell area, the lane master in its four
orientations, and the scan shift through all 31 chains passed. The IR
budget's sum passed: 0.506% in the lane and 1.734% in the top on VDD
(2.241%), 0.501% and 1.858% on VSS (2.359%), against 2.5%. The drop map
of this run is ``runs/mkv_top-ir.png`` (``make ir-picture``), worst in
u_lane1 at (44.2, 52.4) um.

Scan inputs in the functional mode (top-crossings-3 and -4)
-----------------------------------------------------------

The 16 unlisted crossings run from the clk scan inputs into the lanes'
``scan_in[3:0]``, which the functional constraints take off setup, so
the check takes those ports as asynchronous in that mode. The top's
configuration now lists them as an ``other`` crossing in the functional
mode, with the proof of ``make check-scan-in-func`` as its reason (that
check passed on these layouts). ``--only crossings`` on the same layouts
then failed only on the pending row that no longer failed
(top-crossings-3); with that row removed it passed, 10 of 10
(top-crossings-4). The check prints such an entry as listed with a
reason and not verified.
