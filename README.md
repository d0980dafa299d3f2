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

The routed top of top-signoff-3 is in `runs/mkv_top-route.png`, power nets hidden: wires run north and south on M7 over the lanes' outer 35 um, between the request and result pins and their port buffers in the channels (top-route-11).

## Status

The design is not signed off. The lane is: lane-signoff-11 (commit
eb6a277) gives SIGNOFF PASS with 29 checks passed, the lock check among
them, on the lane that this commit rebuilds from an empty folder
(lane-route-13), which is byte for byte the lane of lane-route-12 and
lane-signoff-10 (commit 6d92299). That lane is 88.344 x 104.760 um, with
its replay files 4.32 um below the north edge and no rows in the channel
above them, so that M4 wires can leave the gaps between the files.

The top's sign-off on commit 7bc0b07 (layouts of top-route-11,
top-signoff-3) gives SIGNOFF FAIL on one item: setup misses at SS by
93.3 ps on 11 request data registers of lane 0's queue (TNS -419.7 ps).
Two items are open, each a row in `signoff/pending`: clock slew at TT
(64 ps against 60 ps on 19 of 14,401 pins) and data slew at SS (6 pins
over 320 ps). DRC, LVS, gate-level simulation, crossings, hold (+3.3 ps
at FF), static drop (0.91% on VDD and 1.09% on VSS against 1.4%), the
lane LEF and the goals pass. The run also failed on four pending rows
that no longer fail and on the recorded setup figure. Those rows are
removed, and the figures are recorded again (top-record-3).

Against top-signoff-2 (commit 19744b0), commit eb6a277 changes the top
in six ways: the request and result port buffers stand in the channel
between the lanes at the die's edge, so that the outside driver no
longer drives a wire over a lane and a bank (420 pins over the slew
limit before, 6 now); every stage reads the lane's routed views; clock
leaves of more than 16 sinks are split (82 pins over the clock slew
limit before); each lane gets M6 straps over the lines where the
sign-off takes its current in, and the feed points cover each bump pad
(1.73% and 1.86% of drop before); and the ECO repairs hold to 20 ps
(-2.8 ps before). Its global route is clean at +0.1 ps SS setup
(top-grt-26), and its detailed route is clean after eight passes
(top-route-11). The setup miss now lies behind the port buffers, which
keep the BUFx2 size they were inserted at, and behind chains of wire
buffers that the ECO's slew rounds left on the nets over the lane
(`runs/top-signoff-3.rst`).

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
| Setup at SS, 1.125 GHz | no negative slack | lane +1.0 ps; top -93.3 ps on 11 endpoints (TNS -419.7 ps), request data registers of lane 0's queue behind chains of wire buffers; flat -81.0 ps, +17.9 ps across the lanes | lane-signoff-11 (eb6a277); top-signoff-3 (7bc0b07, layouts of top-route-11); own check on top-signoff-3's layouts |
| Hold at SS and FF | no negative slack | lane +8.4 ps at FF; top +3.3 ps at FF; flat +21.5 ps at SS, +4.2 ps at FF, +15.1 ps across the lanes | lane-signoff-11 (eb6a277); top-signoff-3; own check on top-signoff-3's layouts |
| Ring clock 200 MHz, scan shift 100 MHz | no negative slack | lane: ring_clk met, shift setup met, shift hold +7.5 ps; top: ring_clk met, shift hold +3.3 ps at FF; flat shift hold +16.4 ps at SS, +5.0 ps at FF | lane-signoff-7 (f5aad78); top-signoff-3; own check on top-signoff-3's layouts |
| Lane utilization | at least 56% | 62.10% of the core less its macros | own check on lane-route-13 (eb6a277) |
| Die area | lane at most 10,300 um2, top at most 68,000 um2 | lane 9,254.9 um2; top 67,956 um2 | lane-signoff-11 (eb6a277); top-signoff-3 (goals pass) |
| Channels between lanes | at most 10 um | 9.72 um | own check on top-signoff-3's layout |
| Outline aspect | about 1.4:1 (own check 1.35 to 1.45) | 1.41:1 | own check on top-signoff-3's layout |
| SLVT share of cells | at most 28% | lane 15.39%; top 4.53% | own check on the layouts of lane-route-13 and top-signoff-3 |
| Clock insertion | at most 595 ps at SS and FF | flat 540.7 ps at SS, 331.2 ps at FF | own check on top-signoff-3's layouts (7bc0b07) |
| Flat skew | at most 100 ps | 84.5 ps at SS, 50.7 ps at FF | own check on top-signoff-3's layouts |
| Spread of the four taps | at most 15 ps | 5.3 ps at SS, 4.7 ps at FF | own check on top-signoff-3's layouts |
| Hold buffers | under 10% of cell area | lane 1.74%; top 2.77% | own check on the layouts of lane-route-13 and top-signoff-3 |
| Static IR drop | lane 1.0%, top 1.4%, sum under 2.5% of each rail | lane 0.51% (worst rail); top 0.91% on VDD and 1.09% on VSS (passes); sum 1.415% and 1.589% (own check passes); map in `runs/mkv_top-ir.png` | lane-signoff-11 (eb6a277); top-signoff-3 (7bc0b07) |
| Lane size | about 22,000 cells | 22,346 logic cells at `REFILL_SLOTS` 7 | lane synthesis of commit 442382b |
| Top size | about 16,000 cells of its own | 45,730 cells synthesized | top-signoff-3 (7bc0b07); 41,915 without buffers and ties at the synthesis of commit e60effa |
| Mutants caught | 85% of all, 70% in control logic | lane 29 of 30 and 19 of 20; top 30 of 30 and 20 of 20 | `make design-bench` on commit 9791b2f; lane 13 and 98 survive and are shown unobservable under the top's refill rule by `make mutant-proofs` (10 tasks as expected, commit 6bcb31b) |
| Coverage | 90% of lines and branches | lane 100% and 100%; top 100% and 100% | lane-signoff-7 (f5aad78); signoff `--only coverage` on commit e60effa's files |
| Scan shift through every chain | every bit right | lane: 5 chains, 0 wrong, 0 unknown; top with its lanes: 31 chains, 0 wrong, 0 unknown | own check on the netlists of lane-route-13 and top-signoff-3 (eb6a277) |
| Sign-off | SIGNOFF PASS at both levels | lane SIGNOFF PASS; top SIGNOFF FAIL on slack (setup at SS), open on clocks (TT clock slew) and electrical (6 pins over the slew limit); it also failed on macros, ir, slack and record for pending rows and recorded figures that no longer held, which are since removed and recorded (top-record-3) | lane-signoff-11 (eb6a277); top-signoff-3 (7bc0b07) |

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
layouts. `make ir-picture` draws the top's drop map from its sign-off run. On top-signoff-3's layouts (the lane of lane-route-13),
`make own-checks` ran as one target after that sign-off run had ended,
with 11 checks passed and flat timing failed on setup at SS (-81.0 ps);
`runs/top-signoff-3.rst` lists each figure.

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
