Second detailed route of the top: the banks' pins off their tracks
==================================================================

The route stage ran again from top-grt-5's database, on commit eb8e3f8
with one change in the working tree: the stage wrote its marker file
after every pass (committed in 4babc69). It was stopped after pass 1,
since that pass's file showed the cause of most markers.

Pass 0 left 59,529 markers and pass 1 25,444 (the log counts 25,966; the
marker file of the pass holds 25,444 boxes). Of those 25,444, 11,188 lay
within 1 um of the banks' pin edges (x = 130.5 um and 178.6 um), and every
one of the 2,196 rect-only markers on M4 lay there. The rest, 14,256, were
spread through the logic strip, densest at its south end (x 140 to 170 um,
y 0 to 40 um), mostly end-of-line keep-out on M2 to M4.

The banks' pins are 24 nm squares on M4, at 12 nm plus a multiple of the
48 nm pitch in the bank's own frame. The top's floorplan put the banks
flush with the core's edges, at y = 0.54 um and 121.74 um, which is
12 nm off the pitch. No M4 track then passes through a pin's centre, and
the router's wire into each pin leaves a step: a rect-only marker, with
end-of-line and spacing markers beside it. The macro-pin check of the
floorplan stage (flow/macro_tracks.tcl) counted all 2,092 bank pins on M4
off their tracks in that floorplan.

The lane's floorplan already puts its memories on the M4 tracks
(lane-route-1). The top's floorplan now moves each bank inward by the
least step that does the same (y = 0.576 um and 121.728 um), and fails if
any pin is off its track; the negative test moves one bank by 12 nm and
the check finds 523 pins off their tracks.
