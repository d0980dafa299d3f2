# Memory key validation block

This block checks the memory key of every RDMA request of a 400 Gb/s
storage NIC before address translation. Two 192-bit request streams enter
the top, which steers each request by a hash of its queue pair number to
one of four lanes. Each lane looks the key up in a 64-entry, 4-way context
cache, checks protection domain, state, variant, rights and bounds, and
refills misses from the 1,024-region context table in the top. The top
merges the four lanes' results onto two 192-bit result streams, at two
checks a cycle on hits. It is built in ASAP7 for 1.125 GHz as four
hardened lane partitions and a top, with 20 SRAM macros.

![Top on the present outline after its clock stage, with its four lanes and banks (top-grt-12)](runs/mkv_top-clock.png)

The routed top of top-signoff-2 is in `runs/mkv_top-route.png`, power nets hidden: wires run north and south over the lanes along the die's west and east edges, beside the request and result pins (top-route-10).

## Status

The design is not signed off. The lane is: lane-signoff-11 (commit
eb6a277) gives SIGNOFF PASS with 29 checks passed, the lock check among
them, on the lane that this commit rebuilds from an empty folder
(lane-route-13), which is byte for byte the lane of lane-route-12 and
lane-signoff-10 (commit 6d92299). That lane is 88.344 x 104.760 um, with
its replay files 4.32 um below the north edge and no rows in the channel
above them, so that M4 wires can leave the gaps between the files.

The top's last sign-off is still top-signoff-2 (commit 19744b0, layouts
of top-route-10), which gives SIGNOFF FAIL: setup -68.3 ps at SS on 14
endpoints behind the request data port nets, 420 pins over the slew
limit on the request and result port nets, hold -2.8 ps at FF on 125
endpoints, static drop 1.73% and 1.86% against 1.4%, clock slew at TT
on 82 pins, a lane LEF that differs from the one in the top's database,
and two scan outputs in the functional mode. Each is a row in
`signoff/pending`. On the same layouts the own checks of flat skew
(69.4 ps at SS), insertion, tap spread, channels, aspect, SLVT share,
hold buffers and scan shift pass, and flat timing misses setup at SS by
56.0 ps and hold at FF by 1.8 ps.

Commit eb6a277 changes the top in six ways, each for one of those
misses: the request and result port buffers stand in the channel
between the lanes at the die's edge, so that the outside driver no
longer drives a wire over a lane and a bank; every stage reads the
lane's routed views; clock leaves of more than 16 sinks are split; each
lane gets M6 straps over the lines where the sign-off takes its current
in; the feed points cover each bump pad; and the ECO repairs hold to
20 ps. Its global route is clean at +0.1 ps SS setup and +1.1 ps FF hold
(top-grt-26, against -28.0 ps in top-grt-22), its detailed route is
clean after eight passes (top-route-11), and its port nets carry 9.4 fF
at the median against 31.9 fF. The routed top still misses setup at SS,
by 50.1 ps on 18 request data registers of lane 0's queue after the
ECO's full reroute (SS alone loaded), since the port buffers keep the
BUFx2 size that they were inserted at. With the lanes' current alone
the new grid gives 0.89% of drop on VDD against 1.54% (top-ir-3), and
the feed points over the pads alone took top-signoff-2's layout from
1.73% to 1.54% on VDD and VSS under 1.4% (top-ir-2). No sign-off has run
on this commit's top yet.

The RTL changes after the freeze are listed in the specification,
section RTL freeze. The table gives each target against the
measured figure, with the run and the commit that made it;
`runs/index.rst` describes every run.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Hit throughput | at least 2.25 G checks/s | 2.25 G/s: 8,000 hit checks in 4,000 cycles of 0.888 ns | lane-signoff-10, bench (6d92299) |
| Hit latency, port to port | at most 10 cycles | 9 | lane-signoff-10, bench (6d92299) |
| Refill round trip, farthest lane | at most 10 cycles | 6 | lane-signoff-10, bench (6d92299) |
| Request ports on random queue pairs | under 1% turned away (review T1) | 0.8% (1.982 checks a cycle) | lane-signoff-10, bench (6d92299) |
| Setup at SS, 1.125 GHz | no negative slack | lane +1.0 ps; top -68.3 ps on 14 endpoints (TNS -279.1 ps), the worst five behind request data port nets; flat -56.0 ps (TNS -193.2 ps), -11.9 ps across the lanes | lane-signoff-10 (6d92299); top-signoff-2 (19744b0, layouts of top-route-10); own check on top-signoff-2's layouts |
| Hold at SS and FF | no negative slack | lane +8.4 ps at FF; top -2.8 ps at FF on 125 endpoints (upd_data into bank 0's write data); flat +11.9 ps at SS, -1.8 ps at FF (TNS -38.9 ps), +20.4 ps across the lanes | lane-signoff-10 (6d92299); top-signoff-2; own check on top-signoff-2's layouts |
| Ring clock 200 MHz, scan shift 100 MHz | no negative slack | lane: ring_clk met, shift setup met, shift hold +7.5 ps; top: ring_clk met, shift hold -2.8 ps at FF; flat shift hold +19.6 ps at SS, +9.5 ps at FF | lane-signoff-7 (f5aad78); top-signoff-2; own check on top-signoff-2's layouts |
| Lane utilization | at least 56% | 62.10% of the core less its macros | own check on lane-route-12 (6d92299's flow) |
| Die area | lane at most 10,300 um2, top at most 68,000 um2 | lane 9,254.9 um2; top 67,956 um2 | lane-signoff-10 (6d92299); top-signoff-2 (goals pass) |
| Channels between lanes | at most 10 um | 9.72 um | own check on top-signoff-2's layout |
| Outline aspect | about 1.4:1 (own check 1.35 to 1.45) | 1.41:1 | own check on top-signoff-2's layout |
| SLVT share of cells | at most 28% | lane 15.39%; top 4.14% | own check on the layouts of lane-route-12 (6d92299's flow) and top-signoff-2 |
| Clock insertion | at most 595 ps at SS and FF | flat 535.3 ps at SS, 327.3 ps at FF | own check on top-signoff-2's layouts (19744b0) |
| Flat skew | at most 100 ps | 69.4 ps at SS, 46.0 ps at FF | own check on top-signoff-2's layouts |
| Spread of the four taps | at most 15 ps | 2.3 ps at SS, 2.1 ps at FF | own check on top-signoff-2's layouts |
| Hold buffers | under 10% of cell area | lane 1.74%; top 2.57% | own check on the layouts of lane-route-12 and top-signoff-2 |
| Static IR drop | lane 1.0%, top 1.4%, sum under 2.5% of each rail | lane 0.51% (worst rail); top 1.73% on VDD and 1.86% on VSS (misses); sum 2.24% and 2.36% (own check passes); map in `runs/mkv_top-ir.png` | lane-signoff-10 (6d92299); top-signoff-2 (19744b0) |
| Lane size | about 22,000 cells | 22,346 logic cells at `REFILL_SLOTS` 7 | lane synthesis of commit 442382b |
| Top size | about 16,000 cells of its own | 45,730 cells synthesized | top-signoff-2 (19744b0); 41,915 without buffers and ties at the synthesis of commit e60effa |
| Mutants caught | 85% of all, 70% in control logic | lane 29 of 30 and 19 of 20; top 30 of 30 and 20 of 20 | `make design-bench` on commit 9791b2f; lane 13 and 98 survive and are shown unobservable under the top's refill rule by `make mutant-proofs` (10 tasks as expected, commit 6bcb31b) |
| Coverage | 90% of lines and branches | lane 100% and 100%; top 100% and 100% | lane-signoff-7 (f5aad78); signoff `--only coverage` on commit e60effa's files |
| Scan shift through every chain | every bit right | lane: 5 chains, 0 wrong, 0 unknown; top with its lanes: 31 chains, 0 wrong, 0 unknown | own checks on lane-route-9's (bbb6278) netlist and on top-signoff-2's netlists |
| Sign-off | SIGNOFF PASS at both levels | lane SIGNOFF PASS; top SIGNOFF FAIL on crossings, macros, slack and record, open on ir, clocks and electrical; the crossings and the record figures have since passed in runs of those checks alone, and every other failing item is a row in `signoff/pending` | lane-signoff-10 (6d92299); top-signoff-2 (19744b0) |

The clock-tree and flat figures come from the final netlists and
extracted parasitics of both levels, timed flat. The top is well over the
requirements' size estimate because it holds about 14,400 flip-flops in
its queues, result buffers, crossbar and bank registers; its locked
sign-off limit plans 32,000 cells and allows 48,000.

Where a figure comes from the project's own scripts rather than the
sign-off command (lane utilization over the core less its macros, hold
buffer area, SLVT share, channels and aspect, clock insertion, skew and
tap spread, scan shift, the IR budget's sum, one lane master, the
queue-pair ordering path, the proof behind the functional scan-input
exception), the script is under `scripts/`, and `make own-checks` runs them all on the final
layouts. `make ir-picture` draws the top's drop map from its sign-off run. On lane-route-12's layout the lane's utilization, SLVT share and
hold buffers pass, run one at a time (scan shift was not run on it), the four-state
simulation passes on the RTL of commit 442382b, and the ordering path
meets setup at SS by 141.6 ps in one cycle (`make check-order-path`). On top-signoff-2's layouts every own check
ran one at a time (flat timing, the clock tree and the IR budget's sum
after that sign-off run had ended); `make own-checks` as one target has
not run on them.

## Documents

- `doc/interface.rst`: ports, formats, outcomes, order and reset rules,
  enough to verify from
- `doc/spec.rst`: the specification, with the pipeline, floorplan, clocking
  and budgets
- `doc/design_review.rst`: the review table of the plan
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something

## Tools

The project needs OpenROAD, Yosys (with read_slang), Verilator, Icarus
Verilog, KLayout, rumur (for `make model`), the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, and the `signoff` command, which
is the project's sign-off: only its SIGNOFF PASS at every level counts as
signed off.

## Test command

```
make test
```

It runs what CI runs: `signoff run --only lock,design,bench,mutants,coverage`
on both levels, the lane through global placement with its floorplan checks, and
`signoff run --early` on the placed lane and the synthesized top.
`make model` runs the protocol models, `make bench` the bench alone, and
`make signoff` rebuilds every level and runs the whole sign-off.
