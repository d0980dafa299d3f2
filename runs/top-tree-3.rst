Third clock tree of the top, with the lane's timing views
=========================================================

The H-tree script of top-htree-2 was run on placed tops whose lane views
carry the lane's own clock tree. The exploratory runs read interim views
written from the lane's global-route database of lane-route-2; the last
run read the lane's final views of lane-route-2. Each run is named by its
build folder; none of the exploratory folders is kept.

Runs and what each decided
--------------------------

``top-dbg``, placed top of commit 633dbc4 (eight top scan chains), outline
counting the side channels as free area:

* With register pin pads 85 ps under the latest register, the script put
  2,972 pads, and legalization left 52 cells without a legal site
  (DPL-0036), most of them the request ports' input buffers and queue
  registers in the west channel. With the pads left to legalization, 65
  cells.
* Without pin pads the registers arrived from 463.4 to 576.0 ps at SS. Of
  14,351 registers, 363 arrived at 530 ps or later, in a few gated
  branches of lane 0's queue and in the free registers' leaves of the west
  channel. The estimated flat skew was 112.6 ps at SS. The repair after the
  tree again left cells without a site in the west channel, where the
  placer had put lane 0's queue port registers.

``top-dbgB``, placed top of commit ee10c88: soft blockages over the channel
stretches beside the lanes, the outline unchanged, placement density 0.74:

* The registers arrived from 424.8 to 488.2 ps before padding, one pin pad
  was placed, and the estimated flat skew was 63.4 ps at SS and 54.1 ps at
  FF.
* The repair after the tree inserted 2,030 hold buffers, and legalization
  again failed (DPL-0036), now in the logic strip: 10 x 10 um windows there
  stood at 85 to 105% of their rows.

``top-dbgC``: each bank hung two levels above its nearest register leaf, to
clock the banks early against their 55 ps input hold. The banks arrived
later instead (445.6 to 557.6 ps), over the long wire from the upper level,
and the flat skew rose to 132.9 ps. Reverted.

``mkv_top`` at commit 1a04a7c: the column sized over its own free area at
61% (outline 309.096 x 206.280 um, 1.50:1), placement density 0.66, the
result ports' clock gates left where the placer put them, and the lane's
final views of lane-route-2:

==================================  ==================  ========
Figure                              SS / FF             Target
==================================  ==================  ========
Taps' spread                        1.8 / 1.5 ps        15 ps
Top registers min / max (SS)        454.3 / 534.3 ps
Estimated flat skew                 79.9 / 62.9 ps      100 ps
Estimated flat insertion            534.3 ps (SS)       595 ps
Repair after the tree, setup WNS    -107.5 ps (SS)
Repair after the tree, hold WNS     -3.0 ps (FF)
Utilization of the top's core       63.69%
==================================  ==================  ========

With the result ports' gates at the centre, the same run missed setup by
122 ps at SS on port 0's gate enable; left by their registers, by 89 ps.
The worst path after the tree is a top scan input into lane 2's
``scan_in[3]`` in functional mode (-107.5 ps), across the column from its
north edge.

Every figure here is an estimate from placement parasitics.
