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

Release 1.0 takes its figures from commit 3c063e7, and `doc/release.rst`
gives its notes. It is not signed off: the lane gives SIGNOFF PASS, and
the top failed clock slew at TT (64 ps against 60 ps on 19 of its 14,401
flip-flop clock pins, `runs/top-eco-3.rst`).

Since then the lane's configuration crossing is closed by an
acknowledge (commit 54d54e1), because the open-loop crossing lost
transfers while `clk` was stopped: after a reset the lanes started no
check, and of two updates made in one stop neither arrived. The top's
clock leaves are cut at their sinks (top-grt-28), and its H-tree is routed
on M6 and M7 alone from the root to each lane's tap (commit f62c95c). The
lane was rebuilt on that commit and gives SIGNOFF PASS with 29 checks under
`--release` (lane-signoff-15, `runs/top-grt-30.rst`, and lane-signoff-16
on commit 558d071). The detailed routing stage routes the H-tree alone
with the layers below M6 blocked round its pins (commit d193960). The top
was rebuilt on it and routed clean (top-grt-31 and top-route-15,
`runs/top-grt-31.rst`), and the clock-tree check's layer part passes on
the routed top with no wire off M6 and M7. Global routing ends at -63.5 ps
at SS on one endpoint. The top has not been through its ECOs, its final
stage or the sign-off command in this build, so the table gives the new
lane's figures where it names lane-signoff-15 and release 1.0's
elsewhere. The sign-off command's clocks
check on the routed top of top-route-12 passed clock slew and failed port
skew at SS and TT on result port 0's registers, which `signoff/pending`
lists with their cause.

`make signoff` runs the sign-off command with `--release`, so the target
fails unless every level gives SIGNOFF PASS.

The RTL changes after the freeze are listed in the specification,
section RTL freeze. The table gives each target against the
measured figure, with the run and the commit that made it;
`runs/index.rst` describes every run.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Hit throughput | at least 2.25 G checks/s | 2.25 G/s: 8,000 hit checks in 4,000 cycles of 0.888 ns | lane-signoff-15, bench (f62c95c) |
| Hit latency, port to port | at most 10 cycles | 9 | lane-signoff-15, bench (f62c95c) |
| Refill round trip, farthest lane | at most 10 cycles | 6 | lane-signoff-15, bench (f62c95c) |
| Request ports on random queue pairs | under 1% turned away (review T1) | 0.8% (1.982 checks a cycle) | lane-signoff-15, bench (f62c95c) |
| Setup at SS, 1.125 GHz | no negative slack | lane +0.3 ps; top +1.6 ps; flat +1.05 ps, +17.6 ps across the lanes | lane-signoff-15 (f62c95c); top and flat top-closing-1 (3c063e7, layouts of lane-route-13 and top-eco-3) |
| Hold at SS and FF | no negative slack | lane +9.3 ps at FF; top +3.6 ps at FF; flat +21.6 ps at SS, +4.2 ps at FF, +15.1 ps across the lanes | lane-signoff-15 (f62c95c); top and flat top-closing-1 (3c063e7) |
| Ring clock 200 MHz, scan shift 100 MHz | no negative slack | lane: ring_clk met, shift setup met, shift hold +7.5 ps; top: ring_clk met, shift hold +3.6 ps at FF; flat shift hold +17.4 ps at SS, +5.1 ps at FF | lane-signoff-7 (f5aad78); top-closing-1 (3c063e7) |
| Lane utilization | at least 56% | 62.10% of the core less its macros | own check on lane-route-13, top-closing-1 (3c063e7) |
| Die area | lane at most 10,300 um2, top at most 68,000 um2 | lane 9,254.9 um2; top 67,956 um2 | top-closing-1 (3c063e7, goals pass) |
| Channels between lanes | at most 10 um | 9.72 um | own check, top-closing-1 (3c063e7) |
| Outline aspect | about 1.4:1 (own check 1.35 to 1.45) | 1.41:1 | own check, top-closing-1 (3c063e7) |
| SLVT share of cells | at most 28% | lane 15.39%; top 4.36% | own check, top-closing-1 (3c063e7) |
| Clock insertion | at most 595 ps at SS and FF | flat 540.8 ps at SS, 331.3 ps at FF | own check, top-closing-1 (3c063e7) |
| Flat skew | at most 100 ps | 84.5 ps at SS, 50.7 ps at FF | own check, top-closing-1 (3c063e7) |
| Spread of the four taps | at most 15 ps | 6.1 ps at SS, 5.4 ps at FF | own check, top-closing-1 (3c063e7) |
| H-tree layers | M6 and M7 (requirement 4) | bar 223.6 um on M6 and 9.2 um on M7, trunk 108.3 um on M7 and 0.8 um on M6; 0.00 um off M6 and M7 on 18 nets (check passes) | clock-tree check's layer part on top-route-15 (558d071) |
| Clock slew | at most 60 ps at TT | lane 17.8 ps; top 64 ps on 19 of 14,401 pins (open, `signoff/pending`); flat worst 67.8 ps at SS, 63.8 ps at FF | top-closing-1 (3c063e7), sign-off and own check |
| Hold buffers | under 10% of cell area | lane 1.74%; top 2.77% | own check, top-closing-1 (3c063e7) |
| Static IR drop | lane 1.0%, top 1.4%, sum under 2.5% of each rail | lane 0.51% (worst rail); top 0.91% on VDD and 1.09% on VSS (passes); sum 1.415% and 1.589% (own check passes); map in `runs/mkv_top-ir.png` (top-signoff-3's layout) | top-closing-1 (3c063e7) |
| Lane size | about 22,000 cells | 22,346 logic cells at `REFILL_SLOTS` 7 | lane synthesis of commit 442382b |
| Top size | about 16,000 cells of its own | 45,730 cells synthesized | top-closing-1 (3c063e7); 41,915 without buffers and ties at the synthesis of commit e60effa |
| Mutants caught | 85% of all, 70% in control logic | lane 29 of 30 and 19 of 20; top 30 of 30 and 20 of 20 | `make design-bench` in a fresh clone of commit c804ddd; lane 13 and 98 survive and are shown unobservable under the top's refill rule by `make mutant-proofs` (10 tasks as expected, same run) |
| Coverage | 90% of lines and branches | lane 100% and 100%; top 100% and 100% | lane-signoff-7 (f5aad78); signoff `--only coverage` on commit e60effa's files |
| Scan shift through every chain | every bit right | lane: 5 chains, 0 wrong, 0 unknown; top with its lanes: 31 chains, 0 wrong, 0 unknown | own check, top-closing-1 (3c063e7) |
| Sign-off | SIGNOFF PASS at both levels | lane SIGNOFF PASS (29 checks); top SIGNOFF OPEN, 29 checks passed, open on clocks (TT clock slew), not run on the rebuilt top | lane-signoff-15 (f62c95c), top-closing-1 (3c063e7), lock compared |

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
In the closing `make signoff` of commit 3c063e7 (top-closing-1), all 12
own checks pass; `runs/top-eco-3.rst` lists the run.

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
