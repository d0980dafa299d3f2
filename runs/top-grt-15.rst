Top global route with the functional scan exception
===================================================

Two tops ran from the same synthesis to the end of the global-route stage,
side by side on lane-route-9's views, both with the functional-mode
exception at the lanes' clk scan inputs (commit bbb6278). top-grt-15 kept
the layer adjustments of 0.15 on M2 and M4 and 0.05 on M3 and M5.
top-grt-16 (commit 1859be4) took the first settings back, 0.25 and 0.15,
after the probe top-grt-14 had routed them without overflow.

The tree stage gave the same figures in both, since it precedes global
routing: taps within 2.0 ps at SS, the top's registers at 476 to 540 ps,
and 66.0 ps of flat skew at SS and 48.7 ps at FF by estimate, with
542.1 ps of insertion at SS.

=============================  ==============  ==============
Figure                         top-grt-15      top-grt-16
=============================  ==============  ==============
M2, M4 / M3, M5                0.15 / 0.05     0.25 / 0.15
Extra GRT iterations           14              20
Wirelength                     1,078,445 um    1,115,547 um
First route, SS setup          -87.7 ps        -147.1 ps
First route, SS hold           +15.0 ps        -22.0 ps
First route, FF hold           -10.8 ps        -50.3 ps
After legalization, SS setup   -193.4 ps       not reached
After the second repair, SS    -1.2 ps         not reached
FF hold at the end             -13.1 ps        not reached
=============================  ==============  ==============

top-grt-16's first route lost 60 ps of setup and 40 ps of hold against
top-grt-15 on the same tree. It was stopped in its hold repair, and commit
54a3705 restores the lower settings byte for byte. top-grt-15 went on to
detailed routing.

The end of top-grt-15's stage, from its reports::

  res0_data[19]_reg/D (SDFHx1_ASAP7_75t_L) 1272.73 1273.92   -1.18 (VIOLATED)
  g_bank[0].u_bank.u_memory.write_data[251]_reg/D (SDFHx1_ASAP7_75t_L)  327.61  314.46  -13.14 (VIOLATED)

Four result port registers miss setup at SS by at most 1.2 ps (TNS
-3.2 ps), and two endpoints miss hold at FF. No guide overflows after the
second repair, and the top's cells cover 64.73% of its free core. The
stage took 2,640 s. The lanes' scan inputs no longer show among the worst
setup endpoints.
