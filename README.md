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

The last top with a full sign-off run, on the first 1.50:1 outline, is in `runs/mkv_top-route.png` (top-signoff-1).

## Status

The design is not signed off. The lane is: lane-signoff-10 (commit
6d92299) gives SIGNOFF PASS with 29 checks passed, the lock check among
them, on the lane that the flow now builds (lane-route-12). That lane is
88.344 x 104.760 um, taller and narrower than before at the same area,
with its replay files 4.32 um below the north edge and no rows in the
channel above them, so that M4 wires can leave the gaps between the
files. Without the channel (lane-route-10), one clock net ran 164 um
round a file and the lane missed its port-register skew.

The taller lane gives the top a column of 133.272 um in a die of
309.960 x 219.240 um (1.41:1, 67,955.6 um2). With the layer adjustments
of top-route-3 and a placement density of 0.60 (commit 8833dea), the top
routes globally without overflow and ends that stage at -1.9 ps SS setup
and +10.0 ps FF hold (top-grt-20), and its detailed route is clean after
eight passes in 52 minutes (top-route-8). On the 1.45:1 outline before
it, no detailed route had ended (top-route-5 to -7). The tree stage
estimated flat skew at 118.3 ps at SS on the lane of lane-route-10, and
60.6 ps at SS and 49.6 ps at FF on the present lane (top-grt-21), whose
global-route stage ends at -43.7 ps SS setup on result port registers. The
top's ECO on top-route-8 stopped on scan-enable pins without pin access,
one flop a retry, so no final top layout exists on this outline. The
top's last full sign-off run is still top-signoff-1 (commit 4babc69), on
the first outline and RTL.

The RTL changes after the freeze are listed in the specification,
section RTL freeze. Each miss is a row in `signoff/pending`, with what
has changed under it since. The table gives each target against the
measured figure, with the run and the commit that made it;
`runs/index.rst` describes every run.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Hit throughput | at least 2.25 G checks/s | 2.25 G/s: 8,000 hit checks in 4,000 cycles of 0.888 ns | lane-signoff-10, bench (6d92299) |
| Hit latency, port to port | at most 10 cycles | 9 | lane-signoff-10, bench (6d92299) |
| Refill round trip, farthest lane | at most 10 cycles | 6 | lane-signoff-10, bench (6d92299) |
| Request ports on random queue pairs | under 1% turned away (review T1) | 0.8% (1.982 checks a cycle) | lane-signoff-10, bench (6d92299) |
| Setup at SS, 1.125 GHz | no negative slack | lane +1.0 ps; top -123.5 ps on 87 endpoints; flat -281.5 ps; present top after global route -1.9 ps (estimate, lane of lane-route-10) | lane-signoff-10 (6d92299); top-signoff-1 (4babc69); top-flat-2 (440ae9b on 4babc69's layouts); top-grt-20 (e660d41 with 8833dea's settings) |
| Hold at SS and FF | no negative slack | lane +8.4 ps at FF; top -3.0 ps at FF; flat -19.2 ps at SS, -13.7 ps at FF; present top after global route +10.0 ps at FF (estimate, lane of lane-route-10) | lane-signoff-10 (6d92299); top-signoff-1 (4babc69); top-flat-2; top-grt-20 |
| Ring clock 200 MHz, scan shift 100 MHz | no negative slack | lane: ring_clk met, shift setup met, shift hold +7.5 ps; top: shift hold -3.0 ps at FF; flat shift hold -17.3 ps at SS, -21.6 ps at FF | lane-signoff-7 (f5aad78); top-signoff-1 (4babc69); top-flat-2 |
| Lane utilization | at least 56% | 62.10% of the core less its macros | own check on lane-route-12 (6d92299's flow) |
| Die area | lane at most 10,300 um2, top at most 68,000 um2 | lane 9,254.9 um2; top 67,955.6 um2 at its floorplan | lane-signoff-10 (6d92299); top floorplan of commit e660d41 |
| Channels between lanes | at most 10 um | 9.72 um | own check on top-signoff-1's layout (4babc69); the same at the new floorplan |
| Outline aspect | about 1.4:1 (own check 1.35 to 1.45) | 1.50:1 on the last full layout (fails); 1.41:1 at the present floorplan | own check on top-signoff-1's layout (4babc69); top floorplan of commit e660d41 |
| SLVT share of cells | at most 28% | lane 15.2%; top 4.82% | own checks on lane-route-12 (6d92299's flow) and top-signoff-1's (4babc69) layouts |
| Clock insertion | at most 595 ps at SS and FF | flat 596.5 ps at SS (misses), 397.1 ps at FF; tree-stage estimate on the present outline and lane 530.7 ps at SS, 291.5 ps at FF | own check, top-flat-2; estimate of top-grt-21 (8833dea with the lane of 6d92299) |
| Flat skew | at most 100 ps | 221.2 ps at SS, 161.7 ps at FF (misses); tree-stage estimate on the present outline and lane 60.6 ps at SS, 49.6 ps at FF | own check, top-flat-2; estimate of top-grt-21 |
| Spread of the four taps | at most 15 ps | 6.6 ps at SS, 6.1 ps at FF; tree-stage estimate on the present outline 2.2 ps at SS, 1.7 ps at FF | own check, top-flat-2; estimate of top-grt-21 |
| Hold buffers | under 10% of cell area | lane 1.74%; top 3.22% | own checks on lane-route-12 (6d92299's flow) and top-signoff-1's (4babc69) layouts |
| Static IR drop | lane 1.0%, top 1.4%, sum under 2.5% of each rail | lane 0.51% (worst rail); top 3.26% and 3.70% (misses); the present grid estimated at 1.18% and 1.34% for the top | lane-signoff-10 (6d92299); top-signoff-1 (4babc69); estimate top-ir-1 (95c5905 with the grid of 0669661) |
| Lane size | about 22,000 cells | 22,346 logic cells at `REFILL_SLOTS` 7 | lane synthesis of commit 442382b |
| Top size | about 16,000 cells of its own | 45,738 cells synthesized, 41,915 without buffers and ties | top synthesis of commit e60effa |
| Mutants caught | 85% of all, 70% in control logic | lane 29 of 30 and 19 of 20; top 30 of 30 and 20 of 20 | `make design-bench` on commit 9791b2f; lane 13 and 98 survive and are shown unobservable under the top's refill rule by `make mutant-proofs` (10 tasks as expected, commit 6bcb31b) |
| Coverage | 90% of lines and branches | lane 100% and 100%; top 100% and 100% | lane-signoff-7 (f5aad78); signoff `--only coverage` on commit e60effa's files |
| Scan shift through every chain | every bit right | lane: 5 chains, 0 wrong, 0 unknown; top with its lanes: 31 chains, 0 wrong, 0 unknown | own checks on lane-route-9's (bbb6278) and top-signoff-1's (4babc69) netlists |
| Sign-off | SIGNOFF PASS at both levels | lane SIGNOFF PASS; top SIGNOFF FAIL on crossings, routing, ir, slack, clocks, electrical and levels, all pending | lane-signoff-10 (6d92299); top-signoff-1 (4babc69) |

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
meets setup at SS by 141.6 ps in one cycle (`make check-order-path`). `make own-checks` as one
target has not run on a final layout of the top since its outline
changed.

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
