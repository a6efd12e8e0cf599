# Shale-LDC

Shale-LDC is the write-buffered ECC line controller of one 2 MB MRAM last-level-cache slice. It takes reads, dirty writebacks and fills from the slice's tag pipeline, buffers writes, protects every 256-bit beat with a BCH code that corrects two errors and detects three (a 275-bit codeword), schedules the slice's 32 MRAM banks, restores lines read with a corrected error and returns read data. It is built in ASAP7 at 1.06 GHz with OpenROAD-flow-scripts and our own Tcl, as four identical hardened partitions (`ldc_partition`, one bank group each) under a top (`shale_ldc`) that holds the ingress write queue, request router, return merge, patrol scrubber, AXI4-Lite registers and clock and reset generation. Ten 64x256 SRAMs: two in each partition's write buffer, two in the ingress queue.

![Routed top of run 36: partitions and SRAMs dark blue, ingress queue yellow, register block red, return merge orange, request router blue, scrubber purple, the partitions' clock chains magenta (drawn enlarged)](doc/images/shale_ldc_run36_routed.png)

![Final partition of top run 34, whose sign-off figures top run 36's partition repeats: bank scheduler red, write buffer green, encoder yellow, decoder purple, flops of the partition's own level grey, SRAMs dark blue](doc/images/ldc_partition_run34_routed.png)

## Status

Both levels are signed off on this commit's RTL, laid out once in top run 36 (`runs/top_36_partition_clock.rst`):

    SIGNOFF PASS ldc_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS shale_ldc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

These are the runs with `--record`, which wrote the figures in `runs/signoff.csv`. Run again on the same build at commit 9857dc3, which carries those figures, both compare them and pass the record check too: `SIGNOFF PASS ldc_partition: 28 passed` and `SIGNOFF PASS shale_ldc: 30 passed`. Our own checks pass on the same pair of layouts: flat timing of both levels, the IR sum, the final floorplan, scan shift through every chain, the four-state reset simulation and the clean-read latency.

The RTL is that of the freeze at commit 6eba026 with two later changes: `current_declined` in the ingress queue is reset (commit 814b5a5), and five faults seen at the block's ports are mended (commits e36be52 to f3ce3b7, design review rows P1 to P5). The router serves scrub and tag-pipeline reads in turn, the write buffer's drain and the scheduler's bind pick serve every request within a bounded wait, a visible restore supersedes only reads that have read MRAM, and the drain overlaps its staging. Each of these faults has a bench case that fails on the RTL before its mend (`runs/top_25_26_port_faults.rst`).

## Results

Every figure here comes from top run 36, on this commit's RTL. The partition was built by `make partition-views` in a fresh clone of commit 89ef35b with an empty build folder, at 12 flow threads; its flow is this commit's. The top was built on it by `make top-grt bump-sources-check && make top-eco` at commit 4cd69ca, whose top flow is this commit's. Then `signoff run signoff/ldc_partition.toml --record`, `signoff run signoff/shale_ldc.toml --record` and `make -k own-checks` ran on that build. The partition came out the same, figure for figure, as top run 34's, built from the same flow. Timing is at SS (0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, and hold also at FF and TT, unless stated.

| target | specification | partition | top |
|---|---|---|---|
| setup at SS | no violation | +18.2 ps (TT +218.8 ps, FF +278.4 ps) | +9.0 ps, `g_write_bus[1].payload[265]` to `u_partition0/wr_line[9]` (TT +177.2 ps, FF +251.6 ps); shift mode +120.9 ps |
| hold at FF (and SS, TT) | no violation | +8.0 ps at FF, +20.5 ps at SS, +13.5 ps at TT | +10.3 ps at FF (a scan link in the return merge), +27.1 ps at SS, +16.8 ps at TT |
| flat timing of both levels, own check | no violation | | setup +8.4 ps at SS (+8.4 ps across the partition edges), hold +8.0 ps at FF (+15.6 ps across the edges), +27.1 ps at SS |
| slew / capacitance | 320 ps / Liberty's limits | 301.8 ps at SS, 280.5 ps at FF / 16.8 fF | 295.7 ps at SS, 225.7 ps at FF / 4.4 fF |
| static IR drop | 2.5% a rail: 0.5% partition, 2.0% top | 0.30% (1.92 mV) | 1.36% (8.55 mV); sum of both levels 1.66% (`make ir-sum`) |
| partition utilization, final-floorplan check (taps left out) | 52% within 2 points | 53.4% (53.7% with taps, as `signoff` counts) | |
| channels between partitions | at most 12 um | | 9.97 to 10.02 um |
| SLVT share | at most 35% of cells | 21.2% | 8.7% (19.1% over the whole block) |
| port skew | within 47.15 ps of the mean | 20.5 ps | 36.2 ps at SS (588 port registers); control clock 12.6 ps |
| clock | clock slew at most 60 ps (typical) | insertion 289 ps at SS, skew 77 ps, clock slew 54.2 ps | insertion 674 ps at SS (mean), clock slew 46.2 ps; partitions' registers -4.7 to +6.0 ps from the top's mean at SS, -10.2 to +4.0 ps at FF (tree step's estimate) |
| clean-read latency | at most 7 cycles | | 6 (bench); 6 register stages on the final netlists |
| write beats kept / read beats returned, sustained | at least 0.98 a cycle | | 1.0000 / 0.9996 (bench, worst of three 10,000-cycle windows) |
| scan | | 4 chains, 7,925 flops | 20 chains through both levels, 35,051 flops; shift simulation passes |
| reset | | | four-state simulation: 0 unknown of 912 port samples |
| routing, DRC, LVS | clean | 0 router violations; DRC and LVS pass | 0 router violations, 0 opens or shorts; DRC (on 249 of the die's 1,241 windows) and LVS pass |
| cells | 46,000 and 26,000 logic cells planned (sign-off's bars 69,000 and 39,000) | 31,406 logic cells; 33,614 synthesized, 39,404 placed; 5,987.6 um2 | 13,019 logic cells; 13,816 synthesized, 32,110 placed; 4,222.0 um2; 138,643 over all levels |
| power, workload at SS | | 25.6 mW | 141.9 mW for the whole block |
| outline | | die 171.612 x 100.98 um, core 170.532 x 99.9 um | die 722.142 x 167.94 um, core 721.062 x 166.86 um |

Coverage of the bench is 99.8% of lines and branches over the whole RTL (100% of the partition's), and the mutants check passes its bars with two survivors (below). Sign-off's gate-level runs of the bench pass on the synthesized and final netlists.

## Clocking the partitions

The top's port budgets refer to its own registers' mean clock arrival, and the mram read data reach the partitions' input registers through a port buffer alone, so the partitions' registers and the top's must be clocked alike at both corners. The tree builder puts the partitions' clock pins on a macro tree with long wires and balances it against the register tree with a chain of delay buffers. Cell delay grows more than wire delay from FF to SS, so that tree clocked the partitions' registers about 100 ps ahead of the top's at SS and about 48 ps behind at FF (top run 31). After the tree step, each partition's clock pin therefore hangs on a chain of `BUFx12` of its own from the root, one stage at least every 40 um of the way, with the stage count that brings its registers nearest the top's mean at both corners (`flow/tcl/partition_clock.tcl`). In top run 36 the chains have 13 to 15 stages, and the hold repair on the routed top inserted 9 hold buffers, where top run 35 inserted 2,690 on the mram read data.

## Partition views and flat timing

The top sees each partition through an abstract LEF and one Liberty view a corner, written by OpenROAD's `write_timing_model` from the routed partition with its extracted parasitics and propagated clock, each corner in a session of its own. That model gives each input one setup and one hold value at one input slew, leaves the constraints' derates out of every arc, and takes the clock pin at an ideal slew. `flow/tcl/abstract.tcl` therefore writes each view at input slews of 0 to 320 ps and clock slews of 0 and 130 ps, and reads each input's worst setup and hold slack with and without the derates. `flow/view_tables.py` merges this into setup and hold tables by the input's and the clock pin's slew, shifted by the lost derate (`tests/cases/view_tables` runs it on models with each fault it must reject). Flat timing of both levels with sign-off's netlists and parasitics (`make flat-timing`) checks the views. On top run 36 the top's sign-off reads +9.0 ps of setup at SS through the views and flat timing +8.4 ps.

## Open items and weaknesses

The first item also stands in `signoff/pending`, with its figures.

- The interface ECO's trial (design review R8) ran on top run 20's routed base and has not been run on a later layout. There the spare leaves kept the moved registers' clock slew at 47.5 ps at typical, but sign-off's clocks check of the trial failed on port skew (55.5 ps at SS against 47.15 ps) and clock slew (85.5 ps at register-block pins that the trial routed afresh), and its electrical check on the moved registers' scan wiring (`runs/top_eco_move_trial.rst`).
- Two mutants survive: the rotating restore pick's mask and the reset value of the drain's pass count. They change only orders that ordering rules 4 and 5 leave free, and no check from the specification was found for them.
- The placed partition counts 50.1% against the floorplan check's lower bound of 50%, which CI holds, so the window is narrow.
- The partition's slew at SS is 301.8 ps and its clock slew 54.2 ps, against 320 ps and 60 ps.
- The top's setup at SS (+9.0 ps) and hold at FF (+10.3 ps) leave little margin, and the partitions' clock chains are sized on placement estimates, so a change of the top's tree or floorplan needs the chains' offsets read again in the tree step's log.
- Comments in the flow's Tcl hooks still tell the story of past runs. The hooks that the partition shares were left as they are, since their content is an input of the partition's stages and any change rebuilds it.
- `duplicates` finds the bind pick's one-hot encoder in the bank scheduler the same shape as the write buffer's hit encoder. They were left as they are.
- Cell counts are above the plan's estimates; the locked ceilings are met.

## Scripts outside the build

These stay in the tree for reference. None runs in `make signoff` or in CI, and none has run on top run 36.

| target or option | script | what it does | runs at |
|---|---|---|---|
| `make eco-trial` | `flow/tcl/eco_move_trial.tcl` | the interface ECO's trial: response pins, the 530 response registers and the leg's buffers moved on a routed top, which is routed afresh | commit ed1f8da, on top run 20's base routed in detail (`make top-final`) |
| by hand | `flow/tcl/eco_leg_trial.tcl` | a trial global route with the ECO revision's response leg (`runs/top_05_eco_leg_trial.rst`) | commit 4744ff6, on top run 4's placement |
| `make partition-eco-route` | `flow/tcl/eco_partition_route.tcl` | routed repair of the partition's row ends beside the east SRAM; its detailed route ended at about 600 spacing violations (`runs/top_27_partition_repair.rst`) | commit 495bdf7, on top run 26's partition |
| `make partition-eco` | `flow/tcl/eco_repair.tcl` | routed repair of the partition's slew, unbuffered ports and hold, since replaced by fixes in the flow | commit cf65da0, its last change |
| `PORT_CLOCK_PS` in `make top-eco` | `flow/tcl/port_clock.tcl` | port registers clocked late move one level up the tree; off, since the arrivals it reads did not hold after the repair stage's full routes (`runs/top_14_release.rst`) | commit b556f21 |
| `TOP_ECO_KEEP_CLOCK=1` in `make top-eco` | `flow/tcl/top_eco.tcl` | keeps the clock nets' wires through the repair stage's routes; off, since the global router left those nets without routes (`runs/top_14_release.rst`) | commit a83c68c, which made it an option |

## Using it

Tools needed, all on the machine image: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3, and rumur from Debian for `make model`.

| command | what it does |
|---|---|
| `bash .ci/run` | what CI runs: bench, mutants and coverage, unit benches, the partition flow through placement with its gate and floorplan check, and the early sign-off of both levels |
| `make signoff` | both levels from RTL to GDS, then the `signoff` command at each level and our own checks; top run 36's steps took about 4 hours on 15 cores |
| `make bench`, `make mutants`, `make unit`, `make model` | the bench checks, mutants, unit benches and Murphi models |
| `make partition-views`, `make top-grt` | the partition through the flow to its views, the top's base to its global route; `doc/flow.rst` lists every target |
| `make top-eco`, `make top-eco-rehold`, `make top-eco-touch` | the top's repair stage from its base's global route (part of `make signoff`; each of its steps is kept while its inputs stay the same), or from its hold session or its last repairs |
| `make own-checks`, `make own-checks-selftest`, `make layout-checks-selftest` | our own checks and their bad-input self-tests |

The build goes to `build/`. Run records are in `runs/` (`runs/runs.csv`, `runs/signoff.csv` and one `.rst` a run).
