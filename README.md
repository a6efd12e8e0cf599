# Shale-LDC

Shale-LDC is the write-buffered ECC line controller of one 2 MB MRAM last-level-cache slice. It takes reads, dirty writebacks and fills from the slice's tag pipeline, buffers writes, protects every 256-bit beat with a BCH code that corrects two errors and detects three (a 275-bit codeword), schedules the slice's 32 MRAM banks, restores lines read with a corrected error and returns read data. It is built in ASAP7 at 1.06 GHz with OpenROAD-flow-scripts and our own Tcl, as four identical hardened partitions (`ldc_partition`, one bank group each) under a top (`shale_ldc`) that holds the ingress write queue, request router, return merge, patrol scrubber, AXI4-Lite registers and clock and reset generation. Ten 64x256 SRAMs: two in each partition's write buffer, two in the ingress queue.

![Routed partition: write buffer red, bank scheduler blue, decoder orange, encoder purple, SRAMs dark blue](doc/images/ldc_partition_routed.png)

The picture is the routed partition of run `partition_07_signoff_pass`; the routed top of run `top_19_release` is further down.

## Targets and results

The top's latest sign-off figures come from top run 19 (`runs/top_19_release.rst`): `make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8` at commit 5533bdf, end to end in one go on the kept build of top run 18 (partition, top base and the repair stage's route and second hold sessions kept by their content stamps; the partition's views and sign-off, the top's finish, the last repairs, GDS, the top's sign-off and our own checks run again). Top run 18 (`runs/top_18_release.rst`), the same command at commit 80bee65, was the first `make signoff` to run end to end in one go. All timing at SS, 0.63 V, 100 C, with 5% OCV and 30 ps setup uncertainty, and hold also at FF and TT, unless stated.

In run 19 the top's routing, DRC and LVS pass (run 18 first: the last repairs no longer write the database they extracted, which had lost the router's patch wires in run 17), and so do setup and hold in both modes at every corner, port skew and capacitance: the last repairs now also try the capture side of a hold miss and the launch side of a setup miss by threshold-voltage swaps. Two items stay open, each needing one net routed again: the slew at one pin at SS (0.3215 ns against 0.32) and the clock slew at TT at three clock pins (78.3 ps against 60 ps). Hold at FF passes by 0.1 ps, a thin margin.

**`ldc_partition` is signed off (SIGNOFF PASS). `shale_ldc` is not signed off: its latest whole `signoff` run (top run 19) reads SIGNOFF OPEN (27 passed; clocks and electrical open), with every miss listed in `signoff/pending`.**

| target | specification | partition (`partition_08_release`) | top (`top_19_release`, repair stage's database) |
|---|---|---|---|
| core clock 943 ps, setup at SS | no violation | WNS +16.5 ps, TNS 0 (FF +321.6 ps) | WNS +6.9 ps, TNS 0 (TT +191.9 ps, FF +270.9 ps); shift mode +14.3 ps |
| hold at FF (and SS, TT) | no violation | WNS +4.4 ps at FF, +22.8 ps at SS | WNS +0.1 ps at FF (a scan link), +12.1 ps at TT, +26.6 ps at SS |
| write / read throughput | at least 0.98 beats a cycle | 1.0 / 0.9994 (bench, RTL and netlists) | same bench |
| clean-read latency | at most 7 cycles | 6 | 6 (bench); 6 register stages on the final netlists |
| partition utilization | 52% | **miss**: 54.3% on the final database, 54.6% with taps as `signoff` counts | |
| channels between partitions | at most 12 um | | 10.0 um |
| SLVT share | at most 35% of cells | 14.6% | 7.7% (13.4% over the whole block) |
| static IR drop | 2.5% a rail (0.5% partition, 2.0% top) | 0.35% (2.2 mV) | 1.99%; sum with the partition 2.34% (`make ir-sum`) |
| clock slew, typical | at most 60 ps | met | **miss**: 78.3 ps at 3 pins (`west_data[253]` worst) |
| port skew | within 47.15 ps of the mean | 23 ps | met: 37.1 ps at SS |
| slew and capacitance | Liberty's and the SDC's limits | met | **miss**: slew at 1 pin at SS (0.3215 ns against 0.32); capacitance met |
| DRC / LVS | clean | 0 violations / clean | clean (the deck on 249 of 1,241 windows) / clean (metal and vias traced to the pins; the kit has no LVS deck) |
| routing | no overflow, no router violation | 0 overflow, 0 violations | 0 overflow in the repair stage's global routes, 0 router violations; sign-off: 0 opens, shorts or rule violations |
| power, workload at SS | | 26.1 mW | 140.9 mW for the whole block |
| cells | about 23,000 a partition, 13,000 top | 37,449 placed (29,208 logic) | 29,223 placed in run 14; not read since |
| outline | | die 171.612 x 100.98 um (17,329 um2), core 170.532 x 99.9 um (17,036 um2) | die 722.142 x 162.54 um (117,377 um2), core 721.062 x 161.46 um (116,423 um2); 65.6% used in run 14 (macros included) |

Clock of the routed partition: insertion 295 ps at SS (173 ps at FF) at the registers' mean, skew 93 ps, port skew 23 ps (partition run 7; run 14's sign-off repeats its figures). Clock of the top: port registers within 37.1 ps of their mean of 718 ps at SS in top run 19. Coverage of the bench: 100% of lines and branches of the partition's RTL in its run, 99.8% of lines and branches over the whole RTL; mutants 100% caught at the top.

Top runs 17 and 18 had setup -18.7 ps at one endpoint and hold -2.9 ps at two, which the last repairs' new capture- and launch-side swaps closed in run 19 (four swaps: two clock leaves and two registers to SLVT); run 17 also failed routing, DRC and LVS on the lost patch wires. Top run 14 (`runs/top_14_release.rst`) had setup -2351.9 ps behind hold buffers on detoured nets, slew at 50 pins, capacitance at 19 and port skew 86.6 ps.

![Routed top of run 19 (repair stage): partitions and SRAMs dark blue, ingress queue yellow, register block red, return merge orange, spare clock leaves magenta](doc/images/shale_ldc_routed.png)

## What is closed and what is open

Closed, as of the commit that carries this README:
- Specification, plan, ECC code and design review (`doc/`), Murphi models (`make model`), the whole RTL, the self-checking bench and reference model.
- RTL freeze at commit 6eba026 (`runs/rtl_freeze.rst`), with one change after it: `current_declined` in the ingress queue is reset (commit 814b5a5), for the reset simulation's report. The four-state reset simulation of the final netlists now passes.
- `ldc_partition` from RTL to GDS, with scan (four chains), clock tree, routing, fill, an SLVT swap stage on the routed database, and its views for the top, one Liberty a corner from the routed database without the clock's driving cell: SIGNOFF PASS in both modes at every corner, rebuilt from a clean checkout by `make signoff` in top run 14 with the same figures as partition run 7, and again in top runs 17 to 19.
- `shale_ldc` from RTL to GDS (top run 14, and again top runs 17 to 19): the ingress SRAMs facing a 30 um channel, scan (20 chains through both levels), the tree with the control clock gate moved up its driver chain and two repeaters in front of it, leaf buffers moved to registers that the tree builder left across an SRAM, spare clock leaves for the interface ECO, M5 straps at 2.7 um, global routing with 0 overflow, detailed routing with 0 violations, fill and GDS with the partitions' GDS merged in, then the repair stage on the routed database (`make top-eco`: hold at FF; clock leaves whose loads spread over 40 um split, slew and setup at SS on fresh global routes and the whole top routed again; hold at FF again on that routing's extraction and the whole top routed again; then the last repairs by threshold-voltage swaps, with a last check of hold at FF). Top run 19's `signoff` run passes 27 checks: setup and hold in both modes at every corner, port skew, capacitance, routing, DRC, LVS, the drop (1.99% against 2.0%), power, grid, equivalence, gate-level simulation, crossings, structure, corners, parasitics, levels, goals and the constraint checks.
- `make signoff` end to end in one go, on a kept build (top runs 18 and 19, two hours each on a machine of 15 cores at 2.0 GHz).
- The bench passes from random and all-ones starts, on RTL and on the netlists; no mutant of the draw survives; coverage is in CI. The bench drives `scan_in` at random in every functional run, the assertion behind the scan multicycle paths in functional mode.
- Own checks on the final netlists and layouts (`doc/own_checks.rst`): scan shift through all 20 chains of both levels (34,414 flops at the top), clean-read latency (6 register stages), the four-state reset simulation, the IR sum (0.35% + 1.99% = 2.34% against 2.5%), and channels, SLVT shares and pin sides pass.
- Flow stages, and the steps of the top's repair stage, are redone when the content of their inputs changes, hook scripts included, rather than by file dates (`scripts/stage_stamp.py`, `doc/flow.rst`).

Open (each in `signoff/pending` with its figure):
- The top's slew at one pin at SS (top run 19): 0.3215 ns against 0.32 at `rebuffer22928/A`, at the end of a 45 fF wire that `place13485`, an SLVT BUFx24 already, drives. Threshold-voltage swaps cannot mend it; a repeater on that wire needs the net routed again.
- The top's clock slew at TT (top run 19): 78.3 ps at 3 clock pins against 60 ps, the worst `u_ingress_queue/west_data[253]`, which the repair stage's leaf split left alone 39 um from its leaf buffer; the buffer's SLVT twin gains only about 2 ps, so the buffer must move and the net be routed again. Port skew passes.
- Flat timing of both levels with sign-off's netlists and parasitics (`make flat-timing`, top run 19): setup -67.5 ps at SS (TNS -514.1 ps) and hold -25.0 ps at FF (TNS -6,948.0 ps) across the partition edges, where the partitions' views pass both. The views hold a single setup and hold value at each input pin (`write_timing_model`), blind to the slew that the top brings: at the worst setup crossing the top's net carries 75.6 fF from a BUFx4 to two partitions, and 501 ps pass from that buffer to the output of the partition's first hold buffer. The hierarchical sign-off is therefore optimistic at such pins until the views or the top's constraints account for that slew.
- Partition utilization is 54.3% on the final database against 52% within 2 points: the tree's hold repair added about 3,000 buffers after the outline was sized at placement.
- Design review R8: with the spare leaves, the ECO trial on the tree-stage database met the clock slew limit at the moved registers (53.7 ps at typical against 60 ps, with estimated parasitics) and kept the port registers within 34.5 ps of the mean (`runs/top_eco_move_trial.rst`). The trial on a routed top has no result: on run 11 its detailed route was stopped unfinished, and on run 13, routing the whole top afresh after the move, its global route was stopped while still removing overflow after 40 congestion iterations (about 55 minutes).
- `make signoff` has run end to end only on a kept build (top runs 18 and 19). From a clean checkout it stopped in the top's repair stage in runs 14 and 16 (both causes fixed since); by the stage times of runs 16 and 17, a whole build takes about 7.5 hours on this machine.
- Cell counts are above the plan's estimates; the locked cell ceilings (46,000 and 26,000) are met.

## Using it

Tools needed, all on the machine image: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3, and rumur from Debian for `make model`.

| command | what it does |
|---|---|
| `bash .ci/run` | what CI runs: bench, mutants and coverage, unit benches, the partition flow through placement with its gate and floorplan check, and the early sign-off of both levels |
| `make signoff` | both levels from RTL to GDS, then the `signoff` command at each level and our own checks (hours) |
| `make bench`, `make mutants`, `make unit`, `make model` | the bench checks, mutants, unit benches and Murphi models |
| `make partition-views`, `make top-final` | each level through the flow; `doc/flow.rst` lists every target |
| `make top-eco`, `make top-eco-rehold`, `make top-eco-touch`, `make eco-trial` | the top's repair stage on the routed database (part of `make signoff`; each of its steps is kept while its inputs stay the same), the stage from its second hold session or from its last repairs, and the trial of the interface ECO's register move |
| `make own-checks`, `make own-checks-selftest`, `make layout-checks-selftest` | our own checks and their bad-input self-tests |

The build goes to `build/`. Run records are in `runs/` (`runs/runs.csv`, `runs/signoff.csv` and one `.rst` a run).
