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

The routed top of top-signoff-4 is in `runs/mkv_top-route.png`, power nets hidden: wires run north and south on M7 over the lanes' outer 35 um, between the request and result pins and their port buffers in the channels (top-eco-3).

## Status

Release 1.0 takes its figures from commit 3c063e7, and
`doc/release.rst` gives its notes. It is not signed off, because one item
of the top stays open: clock slew at TT is 64 ps against 60 ps on 19 of
the 14,401 clock pins. Every other check of both levels passes.

The lane is signed off. lane-signoff-11 (commit eb6a277) gives SIGNOFF
PASS with 29 checks passed, the lock check among them, on the lane that
that commit rebuilds from an empty folder (lane-route-13). That lane is
byte for byte the lane of lane-route-12, and it is 88.344 x 104.760 um.

The top's sign-off on commit 88138c4 (top-signoff-4, on the layout of
top-eco-3) passes setup at SS (+1.6 ps), hold at FF (+3.6 ps), data slew
(worst 308.9 ps against 320 ps), static drop (0.91% on VDD and 1.09% on
VSS against 1.4%), DRC, LVS, gate-level simulation, crossings, the lane
LEF and the goals. Its only failures were the two pending rows that no
longer fail (setup and data slew) and the recorded setup figure. The rows
are removed, and the figures are recorded again (top-record-4).

The closing `make signoff` ran on commit 3c063e7 in a fresh clone of the
repository, with the build folder of that commit's stages (see
`runs/top-eco-3.rst`). Every stage's stamp matched the commit's files, so
no flow stage ran again. With the lock compared, the lane gives SIGNOFF
PASS (29 checks) and the top SIGNOFF OPEN (29 checks passed, open on
clocks), with the same figures as top-signoff-4. Its own checks all pass
(12 of 12), flat timing among them. The run took 94 minutes and ended
with exit status 0.

The clock slew is open after three attempts. Splitting every leaf of more
than 16 sinks took the pins over the limit from 82 to 19 (eb6a277). A
BUFx24 in place of each BUFx12 leaf driver left them over (top-eco-1),
because the slew comes from the leaf's wire. Each such leaf buffer stands
35 to 38 um from the centre of its 16 sinks, where the tree builder put
it. Moved to that centre in the ECO, the four leaves broke pin access at
their registers, and the incremental route ended at 15 markers
(top-eco-2). The buffer must be placed at the centre where the tree is
built, which reruns every top stage from the tree on (about five hours).

Against top-signoff-3, the path ECO stage (`flow/path_eco.tcl`) is new.
It runs after the timing ECO on its routed database. It removes the
chains of wire buffers that the timing ECO's slew rounds had left on the
request data nets (106 buffers), sizes their drivers up to BUFx6f and
every driver over its slew limit, and routes only the changed nets again.
Setup at SS went from -93.3 to +1.6 ps, and data slew from 6 pins over
to none.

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
| Setup at SS, 1.125 GHz | no negative slack | lane +1.0 ps; top +1.6 ps; flat +1.05 ps, +17.6 ps across the lanes | top-closing-1 (3c063e7, layouts of lane-route-13 and top-eco-3); lane and top sign-off and own check |
| Hold at SS and FF | no negative slack | lane +8.4 ps at FF; top +3.6 ps at FF; flat +21.6 ps at SS, +4.2 ps at FF, +15.1 ps across the lanes | top-closing-1 (3c063e7) |
| Ring clock 200 MHz, scan shift 100 MHz | no negative slack | lane: ring_clk met, shift setup met, shift hold +7.5 ps; top: ring_clk met, shift hold +3.6 ps at FF; flat shift hold +17.4 ps at SS, +5.1 ps at FF | lane-signoff-7 (f5aad78); top-closing-1 (3c063e7) |
| Lane utilization | at least 56% | 62.10% of the core less its macros | own check on lane-route-13, top-closing-1 (3c063e7) |
| Die area | lane at most 10,300 um2, top at most 68,000 um2 | lane 9,254.9 um2; top 67,956 um2 | top-closing-1 (3c063e7, goals pass) |
| Channels between lanes | at most 10 um | 9.72 um | own check, top-closing-1 (3c063e7) |
| Outline aspect | about 1.4:1 (own check 1.35 to 1.45) | 1.41:1 | own check, top-closing-1 (3c063e7) |
| SLVT share of cells | at most 28% | lane 15.39%; top 4.36% | own check, top-closing-1 (3c063e7) |
| Clock insertion | at most 595 ps at SS and FF | flat 540.8 ps at SS, 331.3 ps at FF | own check, top-closing-1 (3c063e7) |
| Flat skew | at most 100 ps | 84.5 ps at SS, 50.7 ps at FF | own check, top-closing-1 (3c063e7) |
| Spread of the four taps | at most 15 ps | 6.1 ps at SS, 5.4 ps at FF | own check, top-closing-1 (3c063e7) |
| Clock slew | at most 60 ps at TT | lane 17.8 ps; top 64 ps on 19 of 14,401 pins (open, `signoff/pending`); flat worst 67.8 ps at SS, 63.8 ps at FF | top-closing-1 (3c063e7), sign-off and own check |
| Hold buffers | under 10% of cell area | lane 1.74%; top 2.77% | own check, top-closing-1 (3c063e7) |
| Static IR drop | lane 1.0%, top 1.4%, sum under 2.5% of each rail | lane 0.51% (worst rail); top 0.91% on VDD and 1.09% on VSS (passes); sum 1.415% and 1.589% (own check passes); map in `runs/mkv_top-ir.png` (top-signoff-3's layout) | top-closing-1 (3c063e7) |
| Lane size | about 22,000 cells | 22,346 logic cells at `REFILL_SLOTS` 7 | lane synthesis of commit 442382b |
| Top size | about 16,000 cells of its own | 45,730 cells synthesized | top-closing-1 (3c063e7); 41,915 without buffers and ties at the synthesis of commit e60effa |
| Mutants caught | 85% of all, 70% in control logic | lane 29 of 30 and 19 of 20; top 30 of 30 and 20 of 20 | `make design-bench` on commit 9791b2f; lane 13 and 98 survive and are shown unobservable under the top's refill rule by `make mutant-proofs` (10 tasks as expected, commit 6bcb31b) |
| Coverage | 90% of lines and branches | lane 100% and 100%; top 100% and 100% | lane-signoff-7 (f5aad78); signoff `--only coverage` on commit e60effa's files |
| Scan shift through every chain | every bit right | lane: 5 chains, 0 wrong, 0 unknown; top with its lanes: 31 chains, 0 wrong, 0 unknown | own check, top-closing-1 (3c063e7) |
| Sign-off | SIGNOFF PASS at both levels | lane SIGNOFF PASS (29 checks); top SIGNOFF OPEN, 29 checks passed, open on clocks (TT clock slew) | top-closing-1 (3c063e7), lock compared |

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
on both levels, the lane through global placement with its floorplan checks, and
`signoff run --early` on the placed lane and the synthesized top.
`make model` runs the protocol models, `make bench` the bench alone, and
`make signoff` rebuilds every level and runs the whole sign-off.
