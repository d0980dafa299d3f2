Runs
====

Each row is one run of the flow or of the sign-off command, with the
commit it ran on. Timing is at the SS corner (0.63 V, 100 C) with 5% OCV
and 27 ps of setup uncertainty. Before the clock tree, clocks are ideal and
wires are estimated from placement. Overflow and DRC count only once a
level is routed. A record of each run that decided something follows the
table. A commit marked * ran with a change in the working tree that its
record describes.

=================  ========  ========  =========  =========  ===========  =========  ========  =====  ==============  ============
Run                Commit    Level     Stage      WNS (ps)   TNS (ps)     Hold (ps)  Overflow  DRC    Cell area um2   Utilization
=================  ========  ========  =========  =========  ===========  =========  ========  =====  ==============  ============
lane-synth-sizing  48ea8b9   mkv_lane  synthesis  n/a        n/a          n/a        n/a       n/a    see record      n/a
lane-place-1       aa527f2   mkv_lane  placement  +0.5       0            +30.6      n/a       n/a    3,941           57.8%
top-place-1        aa527f2   mkv_top   placement  -213.8     -83,175      +30.6      n/a       n/a    7,669           65.8%
top-place-2        0c51460   mkv_top   placement  +0.6       0            +30.9      n/a       n/a    8,428           65.4%
lane-route-1       90da709   mkv_lane  grt        -86.9      -7,034       +10.0      209       n/a    4,486           65.7%
top-htree-1        0c51460   mkv_top   H-tree     n/a        n/a          n/a        n/a       n/a    n/a             n/a
top-htree-2        0c51460   mkv_top   H-tree     n/a        n/a          n/a        n/a       n/a    n/a             n/a
lane-route-2       923b3ed   mkv_lane  ECO        -21.7      -1,086       -7.4       0         185    4,336           n/a
top-tree-3         1a04a7c   mkv_top   tree       -107.5     -410         -3.0       n/a       n/a    9,226           63.7%
lane-route-3       11e2246   mkv_lane  GDS        -11.8      -11.8        -1.7       0         0      4,339           63.6%
lane-signoff-1     11e2246   mkv_lane  sign-off   -11.8      -11.8        -1.7       0         0      4,339           63.6%
top-grt-1          11e2246   mkv_top   grt        n/a        n/a          n/a        see rec.  n/a    n/a             n/a
lane-signoff-2     0b4044c   mkv_lane  sign-off   -18.9      -49.0        +0.5       0         0      4,342           63.6%
top-grt-2          0b4044c*  mkv_top   grt        -106.4     -730.6       +7.2       517       n/a    see rec.        see rec.
top-grt-3          e1c51a3   mkv_top   grt        -109.4     -292.9       -1.8       see rec.  n/a    see rec.        63.3%
top-grt-4          64c17bb   mkv_top   grt        -138.9     -553.8       +2.8       see rec.  n/a    see rec.        63.3%
top-grt-5          4b0c6e7   mkv_top   grt        -121.2     -16,445      -0.5       0         n/a    9,336           64.4%
top-route-1        4b0c6e7   mkv_top   route      n/a        n/a          n/a        0         n/a    n/a             n/a
top-route-2        eb8e3f8*  mkv_top   route      n/a        n/a          n/a        0         n/a    n/a             n/a
top-grt-6          4babc69   mkv_top   grt        -129.8     -482.3       -40.0      0         n/a    9,342           64.5%
top-route-3        4babc69   mkv_top   route      -118.5     -7,240.0     -31.2      0         0      n/a             n/a
top-signoff-1      4babc69   mkv_top   sign-off   -123.5     -1,129       -3.0       0         14     9,392           see rec.
top-flat-1         4babc69   flat      checks     -18.9      -49.0        -62.0      n/a       n/a    n/a             n/a
lane-route-4       31a90df*  mkv_lane  GDS        -5.7       -11.2        +10.1      0         0      4,189           62.6%
top-grt-7          be397ff   mkv_top   grt        -569.5     -14,121.3    +5.7       0         n/a    see rec.        see rec.
lane-route-5       05441e6   mkv_lane  GDS        -0.1       -0.1         +10.0      0         0      4,186           62.6%
lane-route-6       606f33f   mkv_lane  GDS        +0.5       0            +10.0      0         0      4,186           62.6%
lane-signoff-3     375f257   mkv_lane  sign-off   +0.5       0            +9.1       0         0      4,186           62.6%
top-flat-2         440ae9b   flat      checks     -281.5     -1,403.2     -19.2      n/a       n/a    n/a             n/a
lane-route-7       a88c9be   mkv_lane  GDS        +0.7       0            +8.0       0         0      4,176           62.5%
lane-signoff-4     740a6f0   mkv_lane  sign-off   +0.7       0            +7.5       0         0      4,176           62.5%
lane-signoff-5     f88445e   mkv_lane  sign-off   +0.7       0            +7.5       0         0      4,176           62.5%
lane-route-8       95c5905   mkv_lane  GDS        +0.7       0            +8.0       0         0      4,176           62.5%
top-ir-1           95c5905   mkv_top   IR est.    n/a        n/a          n/a        n/a       n/a    n/a             n/a
top-grt-8          e848b43   mkv_top   grt        -295.4     -28,941.3    -12.4      see rec.  n/a    see rec.        see rec.
top-grt-9          9b29e34   mkv_top   grt        n/a        n/a          n/a        see rec.  n/a    see rec.        see rec.
top-grt-10         ae5dfb4   mkv_top   clock      -57.3      -425.6       +9.7       see rec.  n/a    see rec.        see rec.
top-grt-11         2dcb2b9   mkv_top   clock      -44.6      -171.4       +0.7       n/a       n/a    see rec.        see rec.
top-route-4        7685df2   mkv_top   grt        -177.4     -2,557.8     +6.6       0         n/a    9,541           65.5%
top-grt-12         6759987   mkv_top   grt        -131.7     -2,063.1     +3.4       0         n/a    9,421           64.7%
top-grt-13         6759987*  mkv_top   grt        -24.7      -322.6       -0.3       0         n/a    9,424           64.7%
lane-signoff-6     08acbc1   mkv_lane  sign-off   +0.7       0            +7.5       0         0      4,176           62.5%
lane-route-9       116360d   mkv_lane  GDS        +0.7       0            +8.0       0         0      4,175           62.5%
lane-signoff-7     f5aad78   mkv_lane  sign-off   +0.7       0            +7.6       0         0      4,175           62.5%
top-grt-14         528ef20*  mkv_top   grt        -82.7      -3,679.1     n/a        0         n/a    n/a             n/a
top-grt-15         bbb6278   mkv_top   grt        -1.2       -3.2         -13.1      0         n/a    9,432           64.7%
top-grt-16         1859be4   mkv_top   grt        -147.1     -3,857.5     -50.3      0         n/a    n/a             n/a
top-route-5        bbb6278   mkv_top   route      see rec.   see rec.     see rec.   0         6,300  9,432           64.7%
top-grt-17         e2287f4*  mkv_top   grt        -122.4     -127.9       -7.0       0         n/a    9,379           60.3%
top-grt-18         647a788   mkv_top   grt        +0.1       0            +0.5       0         n/a    9,365           60.2%
top-route-6        8326049   mkv_top   route      see rec.   see rec.     see rec.   0         30     9,379           60.3%
top-route-7        647a788   mkv_top   route      see rec.   see rec.     see rec.   0         179    9,365           60.2%
top-place-3        8a0bebe   mkv_top   placement  +31.0      0            +30.0      n/a       n/a    8,587           55.2%
lane-route-10      e660d41   mkv_lane  GDS        +0.9       0            +9.0       0         0      4,198           see rec.
lane-signoff-8     e660d41   mkv_lane  sign-off   +0.9       0            +9.3       0         0      4,198           see rec.
top-grt-19         e660d41   mkv_top   grt        -32.3      -36.7        -2.5       0         n/a    n/a             n/a
top-grt-20         e660d41*  mkv_top   grt        -1.9       -1.9         +10.0      0         n/a    9,354           49.2%
top-route-8        e660d41*  mkv_top   route      n/a        n/a          n/a        0         0      n/a             n/a
lane-route-11      693f33b*  mkv_lane  ECO        n/a        n/a          n/a        0         199    n/a             n/a
lane-route-12      693f33b*  mkv_lane  GDS        +1.0       0            +8.8       0         0      4,172           62.1%
lane-signoff-9     0d7c16c   mkv_lane  sign-off   +1.0       0            +8.4       0         0      4,172           62.1%
lane-signoff-10    6d92299   mkv_lane  sign-off   +1.0       0            +8.4       0         0      4,172           62.1%
top-grt-21         8833dea*  mkv_top   grt        -43.7      -1,012.3     -1.8       0         n/a    n/a             49.3%
top-route-9        8833dea*  mkv_top   route      -111.8     -10,848.6    -10.2      0         0      n/a             n/a
top-grt-22         ddd97c6*  mkv_top   grt        -28.0      -28.0        +7.7       0         n/a    9,351.6         49.1%
top-grt-23         ddd97c6*  mkv_top   grt        -42.0      -59.2        +7.5       0         n/a    n/a             n/a
top-grt-24         c1bdffc*  mkv_top   grt        -71.6      -73.9        +7.3       0         n/a    n/a             n/a
top-route-10       ddd97c6*  mkv_top   ECO        -86.2      -601.4       +5.5       0         0      n/a             n/a
top-signoff-2      19744b0   mkv_top   sign-off   -68.3      -279.1       -2.8       0         0      9,474.2         n/a
top-record-2       de08dae   mkv_top   sign-off   -68.3      -279.1       -2.8       n/a       n/a    9,474.2         n/a
top-crossings-3    105be9d*  mkv_top   sign-off   n/a        n/a          n/a        n/a       n/a    n/a             n/a
top-crossings-4    105be9d*  mkv_top   sign-off   n/a        n/a          n/a        n/a       n/a    n/a             n/a
top-ir-2           19744b0*  mkv_top   IR         n/a        n/a          n/a        n/a       n/a    n/a             n/a
top-ir-3           1927d29*  mkv_top   IR est.    n/a        n/a          n/a        n/a       n/a    n/a             n/a
top-grt-25         1927d29*  mkv_top   grt        n/a        n/a          n/a        541       n/a    n/a             49.5%
top-grt-26         1927d29*  mkv_top   grt        +0.1       0            +1.1       0         n/a    9,450.6         49.7%
top-grt-27         1927d29*  mkv_top   grt        n/a        n/a          n/a        n/a       n/a    n/a             n/a
lane-route-13      eb6a277   mkv_lane  GDS        +1.0       0            +8.4       0         0      4,172           62.1%
lane-signoff-11    eb6a277   mkv_lane  sign-off   +1.0       0            +8.4       0         0      4,172           62.1%
top-route-11       eb6a277   mkv_top   ECO        -128.8     -964.3       +6.2       0         0      n/a             n/a
top-signoff-3      7bc0b07   mkv_top   sign-off   -93.3      -419.7       +3.3       0         0      9,589.9         n/a
top-record-3       7bc0b07   mkv_top   sign-off   -93.3      -419.7       +3.3       n/a       n/a    9,589.9         n/a
top-eco-1          4aa6db8*  mkv_top   path ECO   -2.1       -2.1         +6.2       0         0      n/a             n/a
top-eco-2          4aa6db8*  mkv_top   path ECO   n/a        n/a          n/a        0         15     n/a             n/a
top-eco-3          88138c4   mkv_top   path ECO   +1.3       0            +6.2       0         0      n/a             n/a
top-signoff-4      88138c4   mkv_top   sign-off   +1.6       0            +3.6       0         0      9,580.5         n/a
top-record-4       88138c4*  mkv_top   sign-off   +1.6       0            +3.6       n/a       n/a    9,580.5         n/a
top-closing-1      3c063e7   both      sign-off   +1.6       0            +3.6       0         0      9,580.5         n/a
lane-route-14      74ea4ca*  mkv_lane  GDS        +1.0       0            +8.8       0         0      4,172           n/a
lane-signoff-12    74ea4ca*  mkv_lane  sign-off   +1.0       0            +8.4       0         0      4,172           n/a
top-grt-28         8cdd677   mkv_top   clock      +1.9       0            +9.3       n/a       n/a    9,491.9         n/a
top-grt-28         9667c2a   mkv_top   grt        -14.4      -15.4        +9.4       0         n/a    9,577.6         50.3%
top-route-12       9667c2a   mkv_top   route      -46.4      n/a          -8.3       0         0      n/a             n/a
lane-route-15      54d54e1   mkv_lane  GDS        +0.5       0            +9.4       0         0      4,148           n/a
lane-signoff-13    2d5db70   mkv_lane  sign-off   +0.3       0            +9.3       0         0      4,148           n/a
lane-signoff-14    a3f203c   mkv_lane  sign-off   +0.3       0            +9.3       0         0      4,148           n/a
top-grt-29         c804ddd   mkv_top   clock      -8.4       -8.4         +9.9       n/a       n/a    9,534.0         50.1%
top-grt-29         c804ddd   mkv_top   grt        -49.6      -49.6        +9.4       0         n/a    9,616.5         50.5%
top-route-13       c804ddd*  mkv_top   route      n/a        n/a          n/a        0         0      n/a             n/a
=================  ========  ========  =========  =========  ===========  =========  ========  =====  ==============  ============

The lane's utilization counts standard cells and taps over the lane core
less its macros. The top's counts its own cells and taps over the core less
the lanes and banks.

Records
-------

* ``lane-sizing.rst``: REFILL_SLOTS from the first synthesis
* ``top-place-1.rst``: the first placement of the top, and the RTL fixes it called for
* ``lane-route-1.rst``: the memories' pins put on the M4 tracks, and repair at global route
* ``top-htree-1.rst``: the first H-tree of the top, whose insertion misses by about 60 ps
* ``top-htree-2.rst``: the second H-tree, with separate trees for the gated branches, inside every clock target by estimate
* ``lane-route-2.rst``: scan chains by clock gate and HB delay cells; the lane's first route to GDS, and the ECO stage
* ``top-tree-3.rst``: the top's tree with the lane's views, the side channels kept free, and the column resized
* ``lane-route-3.rst``: the lane's clock wires at legal widths, and its first clean route
* ``lane-signoff-1.rst``: the lane's first full sign-off run
* ``top-grt-1.rst``: the top's global route, which overflows over the banks
* ``top-grt-2.rst``: request and result pins packed into the middle band, which overflows at the die's edges
* ``top-grt-3.rst``: pins four tracks apart, and 188 pins found on or beside the power straps
* ``top-grt-4.rst``: pins clear of the straps; a lower derating on M3, M5 and M7 cuts the first iteration's overflow fivefold
* ``top-grt-5.rst``: the top's first global route without overflow
* ``top-route-1.rst``: the top's first detailed route, its first five passes
* ``top-route-2.rst``: the route's markers after its second pass, and the banks' pins off their M4 tracks
* ``top-grt-6.rst``: the global route with the banks' pins on their M4 tracks
* ``top-route-3.rst``: the top's first detailed route without markers
* ``top-signoff-1.rst``: the top's first full sign-off run, and its own checks
* ``top-flat-1.rst``: the first flat timing and flat clock-tree figures of the top with its lanes
* ``lane-signoff-2.rst``: the lane's sign-off run after the routed ECO's delay cells
* ``lane-route-4.rst``: the first layout of the changed replay buffer on the taller outline, and a trial sign-off
* ``top-grt-7.rst``: a trial of the top's new outline and repair settings to global route, whose repair lost setup
* ``lane-route-5.rst``: the lane with replay files clocked earlier and more swap rounds (lane-route-5 and -6)
* ``lane-signoff-3.rst``: the lane's third sign-off run, failing only on port-register skew and the clock driver
* ``top-flat-2.rst``: flat timing again with every SPEF attached, which corrects top-flat-1
* ``lane-signoff-5.rst``: the lane rebuilt with BUFx8 clock drivers (lane-route-7), and its SIGNOFF PASS (lane-signoff-4 and -5)
* ``top-ir-1.rst``: the top's static drop estimated on its placed grid, and the M6 pitch that keeps both supplies over every lane edge
* ``top-grt-8.rst``: four top runs stopped at their first global route, the request port registers in the west channel, and the 2D congestion report (top-grt-8 to -11, lane-route-8)
* ``top-route-4.rst``: the top on the taller lane with a good tree, stopped in detailed route after the repair's buffers on the request pins were legalized 145 um away
* ``top-grt-12.rst``: the port nets kept out of the repair, and the paths into lane 1 and bank 0 behind the south-west bank
* ``top-grt-13.rst``: a second setup repair after the global-route stage's legalization, from -131.7 to -24.7 ps
* ``lane-signoff-5.rst`` also records lane-signoff-6 and -7, the lane's SIGNOFF PASS at commits 08acbc1 and f5aad78 with the lock compared, and lane-route-9 with its own checks
* ``top-grt-14.rst``: the first layer adjustments back, with no overflow in GRT's final table
* ``top-grt-15.rst``: the functional scan exception, and the two layer settings side by side (top-grt-15 and -16)
* ``top-route-5.rst``: the top's detailed route on the present outline, stalled at 6,300 markers in the column's logic strip
* ``top-grt-17.rst``: the column widened to the aspect limit, and an update pin under a bank whose port buffer stands 37 um away
* ``top-grt-18.rst``: the south and north pins kept to the logic strip; the global-route stage meets setup and hold at SS and FF
* ``top-route-6.rst``: two detailed routes on the 1.45:1 outline stopped unfinished (top-route-6 and -7), the column's cell density at placement (top-place-3), and the taller lane with a wider column
* ``lane-route-10.rst``: the lane on the taller outline (lane-route-10), and its sign-off's port-register skew from one clock net routed round a replay file (lane-signoff-8)
* ``top-grt-19.rst``: the top on the wider column to global route, at two placement densities and layer adjustments (top-grt-19 and -20)
* ``top-route-8.rst``: the top's detailed route on the wider column, clean after eight passes in 52 minutes
* ``lane-route-11.rst``: a channel north of the lane's replay files, which narrows the lane's clock spread, and the ECO that stopped on four new buffers' nets
* ``lane-route-12.rst``: the lane with a wire channel above its replay files (lane-route-12), its SIGNOFF PASS (lane-signoff-9 and -10), and the top's tree on it (top-grt-21)
* ``top-grt-22.rst``: the route of top-grt-21 (top-route-9), the handshake pins at the middle of each port span (top-grt-22), input port buffers at the nearest rows (top-grt-23), critical nets first in global routing (top-grt-24), and the route and full-reroute ECO of top-grt-22 (top-route-10)
* ``top-signoff-2.rst``: the top's sign-off run on top-route-10, and the own checks on its layouts
* ``top-ir-2.rst``: the top's static drop with feed points over the bump pads (top-ir-2), where it builds, and M6 straps over the lanes' current lines (top-ir-3)
* ``top-grt-25.rst``: port buffers in the channel, the lane master from its views and split clock leaves, with global routing over capacity at the channel's ends
* ``top-grt-26.rst``: the port buffers spread along the channel (top-grt-26, and top-grt-27 stopped), with the straps over the lanes' lines
* ``top-route-11.rst``: the lane rebuilt and signed off on commit eb6a277 (lane-route-13, lane-signoff-11), and the route and ECO of top-grt-26 (top-route-11)
* ``top-signoff-3.rst``: the top's sign-off on top-route-11, with the drop, hold, scan outputs and lane LEF passing, and the chains of wire buffers behind the request port buffers
* ``top-eco-3.rst``: the path ECO stage after the timing ECO, which removes the chains of wire buffers behind the request port buffers (top-eco-1 to -3), the top's sign-off on its layout (top-signoff-4, top-record-4) and the closing ``make signoff`` (top-closing-1)
* ``top-grt-28.rst``: the top's clock leaves placed at their sinks' centres and the TT clock-slew check (top-grt-28) and its route (top-route-12), three trials of hold margin at global routing, and the lane rebuilt on a new machine and signed off with ``--release`` (lane-route-14, lane-signoff-12)
* ``lane-route-15.rst``: the lane with the configuration crossing closed by an acknowledge (lane-route-15), its record figures renewed and SIGNOFF PASS with ``--release`` (lane-signoff-13 and -14)
* ``top-grt-29.rst``: the H-tree routed on M6 and M7 alone, the top rebuilt on lane-route-15 through global routing (top-grt-29) and its detailed route (top-route-13), with the clock-tree check's layer report on it
* ``top-grt-30.rst``: the H-tree ending at each lane's tap, the lane rebuilt and signed off with ``--release`` (lane-route-16, lane-signoff-15), the top through global routing (top-grt-30) and detailed routing (top-route-14), with one drop of 2.39 um on M5 left in the clock-tree check's layer part
* ``top-grt-31.rst``: the H-tree routed alone with the layers below M6 blocked round its pins, and the clock-tree check's layer part passing on the routed top (top-route-15), with the lane rebuilt and signed off again (lane-route-17, lane-signoff-16)
* ``top-grt-32.rst``: the path ECO's hold repair on its own extraction, tried on the lane's routed database, the lane rebuilt and signed off with ``--release`` (lane-route-18, lane-signoff-17), and the top rebuilt through its timing ECO (top-grt-32, top-route-16)
* ``top-budget-1.rst``: the top's port budgets read before and after the extracted wires on the routed top (top-budget-1) and lane (lane-budget-1), the cause of the hold miss at scan_in[27] in ``make signoff`` on commit 83057b0, with the lane and the top rebuilt through detailed routing on that commit (lane-route-19, top-grt-33, top-route-17)
* ``top-route-18.rst``: both ECO stages reading the SDC on the extracted wires (commit 819fe71), the lane rebuilt and signed off with ``--release`` (lane-route-20, lane-signoff-18), the register that each corner picks (lane-budget-2), and the top rebuilt from its tree through its timing ECO (top-grt-34, top-route-18, top-eco-4)
* ``top-route-19.rst``: the ECO route routing again the nets that removed cells leave (commit f0b3152), tried on the lane's routed database (eco-removal-1), the lane rebuilt on a new machine and signed off with ``--release`` (lane-route-21, lane-signoff-19), the top stopped at its clock-slew check after global routing (top-grt-35), and the ring clock's leaves at their sinks' centres (commit 270bfcf, top-grt-36)
