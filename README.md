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

![Routed top of release 1.0, power nets hidden (top-eco-3)](runs/mkv_top-route.png)

## Status

The block is not signed off. The lane gives SIGNOFF PASS with 29 checks
under `--release` (lane-signoff-19, commit f0b3152). The top is not
signed off. Its last finished layout is that of `make signoff` on commit
83057b0, which found hold at FF 3.574 ps short on the path from
scan_in[27] in both modes, and the cell area 2.3% above its record,
besides the items already listed. The hold miss came from the port
budgets of the ECO stages, which read the SDC before the extracted wires
(`runs/top-budget-1.rst`); from commit 819fe71 both ECO stages read the
wires first. The top's path ECO then stopped on a router error (DRT-0206)
on nets left by the buffers that it removes (`runs/top-route-18.rst`);
from commit f0b3152 the ECO stages route those nets again, which routed
such removals clean on the lane's routed database (`runs/top-route-19.rst`).
`make signoff` from a clean checkout of commit f0b3152 stopped at the
top's clock-slew check after global routing (top-grt-35), on a ring clock
leaf that commit 270bfcf places at its sinks' centre; on that commit the
top's global route passes the check (top-grt-36). No top build on
these commits has yet reached its ECOs, final layout or sign-off, so the
hold miss is not shown mended. The other top figures of the 83057b0 run
are not kept in this repository, so the table below gives no other top
or flat figure; setup of the top, flat timing, clock insertion, skew and
tap spread, clock slew, IR drop and scan shift of the top stand unmet
until they are measured. By the stage times of these runs, `make
signoff` from a clean checkout needs more than eight hours on this
machine (`runs/top-route-19.rst`).
`signoff/pending` lists the open items, each with the run that measured
it.

`make signoff` runs the sign-off command with `--release`, so the target
fails unless every level gives SIGNOFF PASS. Release 1.0 (commit
3c063e7) and its figures are described in `doc/release.rst`.

The RTL changes after the freeze are listed in the specification,
section RTL freeze. The table gives each target against the
measured figure, with the run and the commit that made it;
`runs/index.rst` describes every run.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Hit throughput | at least 2.25 G checks/s | 2.25 G/s: 8,000 hit checks in 4,000 cycles of 0.888 ns | lane-signoff-19, bench (f0b3152) |
| Hit latency, port to port | at most 10 cycles | 9 | lane-signoff-19, bench (f0b3152) |
| Refill round trip, farthest lane | at most 10 cycles | 6 | lane-signoff-19, bench (f0b3152) |
| Request ports on random queue pairs | under 1% turned away (review T1) | 0.8% (1.982 checks a cycle) | lane-signoff-19, bench (f0b3152) |
| Setup at SS, 1.125 GHz | no negative slack | lane +0.344 ps; top and flat not measured on the present layout | lane-signoff-19 (f0b3152) |
| Hold at SS and FF | no negative slack | lane +9.422 ps at FF, +28.5 ps at SS; top -3.574 ps at FF, one endpoint (scan_in[27] to g_lane[0].u_queue.entry[2]_reg), in both modes, not yet measured on the mended flow; flat not measured | lane-signoff-19 (f0b3152); `make signoff` (83057b0) |
| Ring clock 200 MHz, scan shift 100 MHz | no negative slack | lane: functional mode with ring_clk met, shift setup +6.95 ns at SS, shift hold +9.422 ps at FF; top and flat not measured on the present layout | lane-signoff-19 (f0b3152) |
| Lane utilization | at least 56% | 61.75% of the core less its macros | own check on lane-route-21 (f0b3152) |
| Die area | lane at most 10,300 um2, top at most 68,000 um2 | lane 9,254.9 um2; top not measured on the present layout | lane-signoff-19 (f0b3152, goals pass) |
| Channels between lanes | at most 10 um | not measured on the present layout | |
| Outline aspect | about 1.4:1 (own check 1.35 to 1.45) | not measured on the present layout | |
| SLVT share of cells | at most 28% | lane 15.89%; top not measured on the present layout | own check on lane-route-21 (f0b3152) |
| Clock insertion | at most 595 ps at SS and FF | not measured on the present layout | |
| Flat skew | at most 100 ps | not measured on the present layout | |
| Spread of the four taps | at most 15 ps | not measured on the present layout | |
| H-tree layers | M6 and M7 (requirement 4) | 0.00 um off M6 and M7 on 18 nets on the routed top before its ECOs (check's layer part passes); the final layout not measured | clock-tree check's layer part on top-route-15 (558d071) |
| Clock slew | at most 60 ps at TT | lane 21.1 ps; top not measured on the present layout | lane-signoff-19 (f0b3152) |
| Hold buffers | under 10% of cell area | lane 1.67%; top not measured on the present layout | own check on lane-route-21 (f0b3152) |
| Static IR drop | lane 1.0%, top 1.4%, sum under 2.5% of each rail | lane 0.506% on VDD, 0.501% on VSS; top and sum not measured on the present layout | lane-signoff-19 (f0b3152) |
| Lane size | about 22,000 cells | 22,346 logic cells at `REFILL_SLOTS` 7 | lane synthesis of commit 442382b |
| Top size | about 16,000 cells of its own | 45,738 cells synthesized | top-grt-32 (c568dd3); 41,915 without buffers and ties at the synthesis of commit e60effa |
| Mutants caught | 85% of all, 70% in control logic | lane 29 of 30 and 19 of 20; top 30 of 30 and 20 of 20 | `make design-bench` in a fresh clone of commit c804ddd; lane 13 and 98 survive and are shown unobservable under the top's refill rule by `make mutant-proofs` (10 tasks as expected, same run) |
| Coverage | 90% of lines and branches | lane 100% and 100%; top 100% and 100% | lane-signoff-19 (f0b3152); signoff `--only coverage` on commit e60effa's files |
| Scan shift through every chain | every bit right | lane: 5 chains, 0 wrong, 0 unknown; top not measured on the present layout | own check on lane-route-21 (f0b3152) |
| Sign-off | SIGNOFF PASS at both levels | lane SIGNOFF PASS (29 checks, `--release`); top not signed off, with the hold miss and the cell-area record beyond the pending rows, and not yet run on the mended flow | lane-signoff-19 (f0b3152); `make signoff` (83057b0) |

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
layouts. `make ir-picture` draws the top's drop map from its sign-off run.
On the present layouts only the checks that need the lane alone have run
(`runs/top-route-19.rst`); each passes.

## Documents

- `doc/interface.rst`: ports, formats, outcomes, order and reset rules,
  enough to verify from
- `doc/spec.rst`: the specification, with the pipeline, floorplan, clocking
  and budgets
- `doc/design_review.rst`: the review table of the plan
- `doc/integration.rst`: notes for chip integration
- `doc/release.rst`: the notes of release 1.0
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
on both levels, the proofs behind the lane's surviving mutants, the lane
through scan stitching and the top's floorplan stage on an abstract of the
placed lane, with their floorplan and scan checks and the checks' negative
cases, and `signoff run --early` on the placed lane and the synthesized
top.
`make model` runs the protocol models, `make bench` the bench alone, and
`make signoff` rebuilds every level and runs the whole sign-off.
