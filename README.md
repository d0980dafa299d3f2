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

## Status

The design is not signed off. The lane has reached GDS and a full sign-off
run, whose only failures are 18.9 ps of setup at SS on six endpoints and
slew on 8 pins at SS; each is a row in `signoff/pending`. The top has its
scan chains, its H-tree and a repaired clock tree with the lane's routed
views, a global route without overflow (top-grt-6) and a detailed route
without markers (top-route-3), both on commit 4babc69, once its banks'
pins were put on the M4 tracks. On the extracted route, before the ECO,
setup at SS is -118.5 ps and hold at FF -31.2 ps. The top has no GDS,
sign-off run or flat timing yet. The RTL is frozen at commit 0dbad6a (see the
specification, section RTL freeze). The table gives each target against the measured
figure, with the run and the commit that made it; `runs/index.rst`
describes every run.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Hit throughput | at least 2.25 G checks/s | 2.25 G/s: 8,000 hit checks in 4,000 cycles of 0.888 ns | lane-signoff-1, bench (11e2246) |
| Hit latency, port to port | at most 10 cycles | 9 | lane-signoff-1, bench (11e2246) |
| Refill round trip, farthest lane | at most 10 cycles | 6 | lane-signoff-1, bench (11e2246) |
| Setup at SS, 1.125 GHz | no negative slack | lane -18.9 ps, six endpoints; top -118.5 ps on the extracted route, before its ECO | lane-signoff-2 (0b4044c); top-route-3 (4babc69, flow's own timing) |
| Hold at SS and FF | no negative slack | lane +16.5 ps at SS, +0.5 ps at FF; top -9.2 ps at SS, -31.2 ps at FF on the extracted route, before its ECO | lane-signoff-2 (0b4044c); top-route-3 (4babc69, flow's own timing) |
| Ring clock 200 MHz, scan shift 100 MHz | no negative slack | lane: ring_clk met, shift setup +6.98 ns, shift hold +0.5 ps at FF; top not timed | lane-signoff-2 (0b4044c) |
| Lane utilization | at least 56% | 63.61% of the core less its macros | own check on lane-signoff-2's layout (0b4044c) |
| Channels between lanes | at most 10 um | 9.72 um | top-tree-3 floorplan (1a04a7c) |
| Outline aspect | about 1.4:1 | 1.50:1 (309.096 x 206.280 um) | top-tree-3 floorplan (1a04a7c) |
| SLVT share of cells | at most 28% | lane 16.07%; top 3.4% at global route | own check on lane-signoff-2's layout (0b4044c); top-grt-6 (4babc69) |
| Clock insertion | at most 595 ps at SS and FF | lane alone 240.8 ps mean at SS; flat 534.3 ps at SS by estimate | lane-signoff-2; top-tree-3 (estimate) |
| Flat skew | at most 100 ps | 79.9 ps at SS, 62.9 ps at FF by estimate | top-tree-3 (estimate) |
| Spread of the four taps | at most 15 ps | 1.8 ps at SS, 1.5 ps at FF by estimate | top-tree-3 (estimate) |
| Hold buffers | under 10% of cell area | lane 2.78% | own check on lane-signoff-2's layout (0b4044c) |
| Static IR drop | lane 1.0%, top 1.4% of each rail | lane 0.58% over its own pins; top not run | lane-signoff-2 (0b4044c) |
| Lane size | about 22,000 cells | 22,595 logic cells at `REFILL_SLOTS` 7 | lane-signoff-1 (11e2246) |
| Top size | about 16,000 cells of its own | 40,908 logic cells | top-place-2 (0c51460) |
| Mutants caught | 85% of all, 70% in control logic | lane 93.3% and 90.0%; top 27 of 30 and 19 of 20 | lane-signoff-1 (11e2246); signoff `--only mutants` (f1350ff) |
| Coverage | 90% of lines and branches | lane 100% and 100%; top 100% and 100% | lane-signoff-1 (11e2246); signoff `--only coverage` (f1350ff) |
| Scan shift through every chain | every bit right | lane: 5 chains, 0 wrong; top not run | own check on lane-signoff-2's netlist (0b4044c) |
| Sign-off | SIGNOFF PASS at both levels | lane SIGNOFF FAIL on slack (setup at SS, pending) and open on electrical (slew, pending); top not run | lane-signoff-2 (0b4044c) |

The H-tree figures of the top are estimates from placement parasitics,
with the lane's own insertion from its tree report added to the taps. The
top is well over the requirements' size estimate because it holds about
14,400 flip-flops in its queues, result buffers, crossbar and bank
registers; its locked sign-off limit plans 32,000 cells and allows 48,000.
The outline's aspect sits at the upper bound of the project's own check
(1.3 to 1.5) since the side channels were left to the clock tree.

Where a figure comes from the project's own scripts rather than the
sign-off command (lane utilization over the core less its macros, hold
buffer area, SLVT share, channels, clock insertion, skew and tap spread,
scan shift), the script is under `scripts/`, and `make own-checks` runs
them all on the final layouts. Until the top is routed, the checks that
read the top's final layout (channels, clock tree, flat timing, the top's
scan shift) cannot run, and `make own-checks` fails on them.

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
