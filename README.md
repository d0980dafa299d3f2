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

The last routed top, on the earlier 1.50:1 outline, is in `runs/mkv_top-route.png` (top-signoff-1).

## Status

The design is not signed off. The lane is: lane-signoff-7 (commit
f5aad78) gives SIGNOFF PASS with 28 checks passed, the lock check among
them, on the lane that the present flow builds (lane-route-9). The top's last full run is still top-signoff-1 (commit
4babc69), on the earlier outline and RTL, which failed on crossings,
routing, static IR drop, setup, hold, clocks, slew and the lane's verdict.

On the present outline (300.456 x 210.600 um, 1.43:1) no top run has yet
finished. top-grt-15 (commit bbb6278) ends its global-route stage 1.2 ps
short of setup at SS on four result port registers and 13.1 ps short of
hold at FF on two endpoints, with no overflow. Since that commit the
functional constraints remove the setup check at the lanes' clk scan
inputs, which `make check-scan-in-func` proves void with scan_en at 0.
Its detailed route (top-route-5) stood at 2,774 markers after twelve
passes of about a quarter of an hour, nearly all in the column's logic
strip, which holds 80 to 97% of cells in most 10 um squares. A trial with
the column widened to the aspect limit (top-grt-17) routes globally with
less congestion, but one update pin under a bank, whose port buffer
stands 37 um away, leaves -122.4 ps at SS. The top's
grid was rebuilt for its IR drop,
which an estimate on the placed top puts at 1.18% and 1.34% (top-ir-1).
Flat timing of top-signoff-1's layouts misses setup by 281.5 ps at SS and
skew by 121 ps (top-flat-2). The RTL changes after the freeze are listed
in the specification, section RTL freeze. Each miss is a row in
`signoff/pending`, with what has changed under it since. The table gives
each target against the measured figure, with the run and the commit that
made it; `runs/index.rst` describes every run.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Hit throughput | at least 2.25 G checks/s | 2.25 G/s: 8,000 hit checks in 4,000 cycles of 0.888 ns | lane-signoff-7, bench (f5aad78) |
| Hit latency, port to port | at most 10 cycles | 9 | lane-signoff-7, bench (f5aad78) |
| Refill round trip, farthest lane | at most 10 cycles | 6 | lane-signoff-7, bench (f5aad78) |
| Request ports on random queue pairs | under 1% turned away (review T1) | 0.8% (1.982 checks a cycle) | lane-signoff-7, bench (f5aad78) |
| Setup at SS, 1.125 GHz | no negative slack | lane +0.7 ps; top -123.5 ps on 87 endpoints; flat -281.5 ps; present outline after global route -1.2 ps (estimate) | lane-signoff-7 (f5aad78); top-signoff-1 (4babc69); top-flat-2 (440ae9b on 4babc69's layouts); top-grt-15 (bbb6278) |
| Hold at SS and FF | no negative slack | lane +7.5 ps at FF; top -3.0 ps at FF; flat -19.2 ps at SS, -13.7 ps at FF; present outline after global route -13.1 ps at FF (estimate) | lane-signoff-7 (f5aad78); top-signoff-1 (4babc69); top-flat-2; top-grt-15 (bbb6278) |
| Ring clock 200 MHz, scan shift 100 MHz | no negative slack | lane: ring_clk met, shift setup met, shift hold +7.5 ps; top: shift hold -3.0 ps at FF; flat shift hold -17.3 ps at SS, -21.6 ps at FF | lane-signoff-7 (f5aad78); top-signoff-1 (4babc69); top-flat-2 |
| Lane utilization | at least 56% | 62.44% of the core less its macros | own check on lane-route-9 (bbb6278) |
| Die area | lane at most 10,300 um2, top at most 68,000 um2 | lane 9,220.4 um2; top 63,276 um2 at its floorplan | lane-signoff-7 (f5aad78); top floorplan of commit 961448a |
| Channels between lanes | at most 10 um | 9.72 um | own check on top-signoff-1's layout (4babc69); the same at the new floorplan |
| Outline aspect | about 1.4:1 (own check 1.35 to 1.45) | 1.50:1 on the last full layout (fails); 1.43:1 at the new floorplan | own check on top-signoff-1's layout (4babc69); top floorplan of commit 961448a |
| SLVT share of cells | at most 28% | lane 15.22%; top 4.82% | own checks on lane-route-9 (bbb6278) and top-signoff-1's (4babc69) layouts |
| Clock insertion | at most 595 ps at SS and FF | flat 596.5 ps at SS (misses), 397.1 ps at FF; tree-stage estimate on the present outline 516.1 ps at SS, 284.7 ps at FF | own check, top-flat-2; estimate of top-grt-10 (ae5dfb4) |
| Flat skew | at most 100 ps | 221.2 ps at SS, 161.7 ps at FF (misses); tree-stage estimate on the present outline 60.0 ps at SS, 46.3 ps at FF | own check, top-flat-2; estimate of top-grt-10 (ae5dfb4) |
| Spread of the four taps | at most 15 ps | 6.6 ps at SS, 6.1 ps at FF | own check, top-flat-2 |
| Hold buffers | under 10% of cell area | lane 1.68%; top 3.22% | own checks on lane-route-9 (bbb6278) and top-signoff-1's (4babc69) layouts |
| Static IR drop | lane 1.0%, top 1.4%, sum under 2.5% of each rail | lane 0.53% on VDD, 0.48% on VSS; top 3.26% and 3.70% (misses); sum 3.79% and 4.18%; the present grid estimated at 1.18% and 1.34% for the top | lane-signoff-7 (f5aad78); top-signoff-1 (4babc69); estimate top-ir-1 (95c5905 with the grid of 0669661) |
| Lane size | about 22,000 cells | 22,346 logic cells at `REFILL_SLOTS` 7 | lane synthesis of commit 442382b |
| Top size | about 16,000 cells of its own | 45,738 cells synthesized, 41,915 without buffers and ties | top synthesis of commit e60effa |
| Mutants caught | 85% of all, 70% in control logic | lane 29 of 30 and 19 of 20; top 30 of 30 and 20 of 20 | `make design-bench` on commit 9791b2f; lane 13 and 98 survive and are shown unobservable under the top's refill rule by `make mutant-proofs` (10 tasks as expected, commit 6bcb31b) |
| Coverage | 90% of lines and branches | lane 100% and 100%; top 100% and 100% | lane-signoff-7 (f5aad78); signoff `--only coverage` on commit e60effa's files |
| Scan shift through every chain | every bit right | lane: 5 chains, 0 wrong, 0 unknown; top with its lanes: 31 chains, 0 wrong, 0 unknown | own checks on lane-route-9's (bbb6278) and top-signoff-1's (4babc69) netlists |
| Sign-off | SIGNOFF PASS at both levels | lane SIGNOFF PASS; top SIGNOFF FAIL on crossings, routing, ir, slack, clocks, electrical and levels, all pending | lane-signoff-7 (f5aad78); top-signoff-1 (4babc69) |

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
layouts. `make ir-picture` draws the top's drop map from its sign-off run. On lane-route-9's layout the lane's utilization, SLVT share,
hold buffers and scan shift pass, run one at a time, the four-state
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
