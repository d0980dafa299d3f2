Sign-off of the top on top-route-11
===================================

``signoff run signoff/mkv_top.toml -j 12`` ran from the project's root on
commit 7bc0b07 (the flow of eb6a277), on the layouts of top-route-11 and
the lane of lane-route-13, and gives SIGNOFF FAIL with 24 checks passed.
Its figures were then written to ``runs/signoff.csv`` by a run of the
checks that make them, with ``--record`` (top-record-3).

==============================  =========================  ==========================
Item                            top-signoff-2              top-signoff-3
==============================  =========================  ==========================
setup at SS                     -68.3 ps, 14 endpoints     -93.3 ps, 11 endpoints
                                (TNS -279.1 ps)            (TNS -419.7 ps)
hold at FF                      -2.8 ps, 125 endpoints     +3.3 ps (passes)
scan outputs, functional mode   -13.4 ps                   passes
data slew at SS                 420 pins over 320 ps       6 pins, worst 461.5 ps
clock slew at TT                78.8 ps on 82 pins         64 ps on 19 pins
static drop, VDD and VSS        1.73% and 1.86%            0.91% and 1.09% (pass)
lane LEF in the database        11 differences             passes
DRC, LVS, gate-level sim        pass                       pass
cell area                       9,474.2 um2                9,589.9 um2
power                           n/a                        247.0 mW
==============================  =========================  ==========================

The rows of ``signoff/pending`` for the drop, hold at FF, the scan
outputs and the lane LEF no longer fail and are removed, and the rows for
setup, clock slew and data slew carry the new figures.

The worst VDD node is now a port buffer at the channel's east end
(308.4, 107.2 um) and the worst VSS node lane 1's, which the straps over
the lanes' current lines brought from 1.86% to 1.09%.

Setup
-----

All eleven failing endpoints are request data registers of lane 0's
queue. The worst path, from ``req0_data[50]``::

  req0_data[50] (in)                    25.8 fF   81.7 ps
  input138/Y (BUFx2_ASAP7_75t_SL)       35.5 fF   66.1 ps
  wire18416/Y (BUFx2_ASAP7_75t_SL)       0.6 fF  139.1 ps
  wire18415 ... wire16572 (BUFx2)        0.6 fF  seven more, 17 to 21 ps each

The port net is no longer the cause (25.8 fF, against up to 72.5 fF in
top-signoff-2). The port buffer is still the BUFx2 that placement
inserted, and drives 35.5 fF over the lane. Behind it stands a chain of
eight BUFx2 wire buffers, each driving the next beside it. The ECO's log
reads as the cause, though no run has yet isolated it: each of its three
slew rounds ran the design repair on the rerouted wires, which buffers a
long net along its route, here over the lane, and the move of cells off
the blocks then carries such buffers to their loads (29 in the third
round). Over those rounds the ECO's own figure went from -85.5 to -196.3
ps at SS, and its late SLVT swaps brought it back to -128.8 ps.

Clock slew
----------

Splitting the leaves of more than 16 sinks (102 of them) took the pins
over 60 ps at TT from 82 to 19, and the worst from 78.8 to 64 ps, on a
leaf of lane 2's result buffer.

Own checks
----------

``make own-checks`` ran as one target on these layouts after this run had
ended, and ends with 11 checks passed and 1 failed:

===================================  ==========================  ======
Check                                Figure                      Result
===================================  ==========================  ======
four-state simulation                no unknown control output   pass
SLVT share, lane and top             15.39%, 4.53%               pass
hold buffers, lane and top           1.74%, 2.77%                pass
lane utilization                     62.10%                      pass
channels and aspect                  9.72 um, 1.41:1             pass
clock tree at SS                     540.7 ps, skew 84.5 ps      pass
clock tree at FF                     331.2 ps, skew 50.7 ps      pass
flat timing, func SS                 setup -81.0 ps              fail
flat timing, func FF                 hold +4.2 ps                pass
flat timing, shift SS and FF         hold +16.4 and +5.0 ps      pass
scan shift                           lane 5 chains, top 31       pass
IR budget's sum, VDD and VSS         1.415%, 1.589%              pass
one lane master, database and GDS    4 instances, 1 cell         pass
ordering path at SS                  +139.6 ps in one cycle      pass
functional scan-input proof          proved                      pass
===================================  ==========================  ======

No closing ``make signoff`` from a clean checkout has run.
