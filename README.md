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

![Routed lane, cells and macros](runs/mkv_lane-route.png)

![Routed top with its four lanes and banks](runs/mkv_top-route.png)

## Status

The design is not signed off. Both levels have reached GDS and a full
sign-off run. The lane's run fails only on 18.9 ps of setup at SS on six
endpoints and on slew at 8 pins (lane-signoff-2). The top's first run
(top-signoff-1, commit 4babc69) fails on crossings that its configuration
does not list, 14 M6 spacing markers, static IR drop, setup at SS
(-123.5 ps, on a lane scan input that the lane's view times in functional
mode), 3.0 ps of hold at FF, port-register skew, clock and data slew, and
on the lane's own verdict. Flat timing of the top with its four lanes has
figures at SS and FF in both modes and misses hold by up to 79.7 ps,
since the top's registers are clocked 50 to 120 ps after three of the
lanes' (top-flat-1). Each miss is a row in `signoff/pending`. The RTL is frozen at commit 0dbad6a (see the
specification, section RTL freeze). The table gives each target against the measured
figure, with the run and the commit that made it; `runs/index.rst`
describes every run.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Hit throughput | at least 2.25 G checks/s | 2.25 G/s: 8,000 hit checks in 4,000 cycles of 0.888 ns | lane-signoff-1, bench (11e2246) |
| Hit latency, port to port | at most 10 cycles | 9 | lane-signoff-1, bench (11e2246) |
| Refill round trip, farthest lane | at most 10 cycles | 6 | lane-signoff-1, bench (11e2246) |
| Setup at SS, 1.125 GHz | no negative slack | lane -18.9 ps, six endpoints; top -123.5 ps on 87 endpoints; flat -18.9 ps (the lane's own paths) | lane-signoff-2 (0b4044c); top-signoff-1, top-flat-1 (4babc69) |
| Hold at SS and FF | no negative slack | lane +16.5 ps at SS, +0.5 ps at FF; top -3.0 ps at FF on 1 endpoint; flat -62.0 ps at SS, -41.5 ps at FF | lane-signoff-2 (0b4044c); top-signoff-1, top-flat-1 (4babc69) |
| Ring clock 200 MHz, scan shift 100 MHz | no negative slack | lane: ring_clk met, shift setup +6.98 ns, shift hold +0.5 ps at FF; top: shift hold -3.0 ps at FF; flat shift setup +7.08 ns, shift hold -79.7 ps at SS | lane-signoff-2 (0b4044c); top-signoff-1, top-flat-1 (4babc69) |
| Lane utilization | at least 56% | 63.61% of the core less its macros | own check on lane-signoff-2's layout (0b4044c) |
| Channels between lanes | at most 10 um | 9.72 um | own check on top-signoff-1's layout (4babc69) |
| Outline aspect | about 1.4:1 | 1.50:1 (309.096 x 206.280 um) | own check on top-signoff-1's layout (4babc69) |
| SLVT share of cells | at most 28% | lane 16.07%; top 4.82% | own checks on lane-signoff-2's (0b4044c) and top-signoff-1's (4babc69) layouts |
| Clock insertion | at most 595 ps at SS and FF | flat 394.5 ps at SS, 224.0 ps at FF | own check, top-flat-1 (4babc69) |
| Flat skew | at most 100 ps | 143.7 ps at SS (misses), 81.4 ps at FF | own check, top-flat-1 (4babc69) |
| Spread of the four taps | at most 15 ps | 0.0 ps at SS and FF (each tap 108.3 ps at SS) | own check, top-flat-1 (4babc69) |
| Hold buffers | under 10% of cell area | lane 2.78%; top 3.22% | own checks on lane-signoff-2's (0b4044c) and top-signoff-1's (4babc69) layouts |
| Static IR drop | lane 1.0%, top 1.4% of each rail | lane 0.58% over its own pins; top 3.26% on VDD, 3.70% on VSS from its bumps (misses) | lane-signoff-2 (0b4044c); top-signoff-1 (4babc69) |
| Lane size | about 22,000 cells | 22,595 logic cells at `REFILL_SLOTS` 7 | lane-signoff-1 (11e2246) |
| Top size | about 16,000 cells of its own | 40,908 logic cells | top-place-2 (0c51460) |
| Mutants caught | 85% of all, 70% in control logic | lane 93.3% and 90.0%; top 27 of 30 and 19 of 20 | lane-signoff-1 (11e2246); signoff `--only mutants` (f1350ff) |
| Coverage | 90% of lines and branches | lane 100% and 100%; top 100% and 100% | lane-signoff-1 (11e2246); signoff `--only coverage` (f1350ff) |
| Scan shift through every chain | every bit right | lane: 5 chains, 0 wrong; top with its lanes: 31 chains, 0 wrong, 0 unknown | own checks on lane-signoff-2's (0b4044c) and top-signoff-1's (4babc69) netlists |
| Sign-off | SIGNOFF PASS at both levels | lane SIGNOFF FAIL on slack (setup at SS, pending) and open on electrical (slew, pending); top SIGNOFF FAIL on crossings, routing, ir, slack, clocks, electrical and levels, now all pending | lane-signoff-2 (0b4044c); top-signoff-1 (4babc69) |

The clock-tree figures come from the final netlists and extracted
parasitics of both levels, timed flat. The top is well over the requirements' size estimate because it holds about
14,400 flip-flops in its queues, result buffers, crossbar and bank
registers; its locked sign-off limit plans 32,000 cells and allows 48,000.
The outline's aspect sits at the upper bound of the project's own check
(1.3 to 1.5) since the side channels were left to the clock tree.

Where a figure comes from the project's own scripts rather than the
sign-off command (lane utilization over the core less its macros, hold
buffer area, SLVT share, channels, clock insertion, skew and tap spread,
scan shift), the script is under `scripts/`, and `make own-checks` runs
them all on the final layouts. Run one target at a time on the layouts
of lane-signoff-2 and top-signoff-1, flat timing fails on hold and the
clock tree on flat skew at SS; SLVT share, hold buffers, channels and the
top's scan shift pass, as did lane utilization, the lane's scan shift and
the four-state simulation in their runs on lane-signoff-2. `make
own-checks` as one target has not run on these layouts.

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
