# Shale-LDC

Shale-LDC is the write-buffered ECC line controller of one 2 MB MRAM last-level-cache slice. It takes reads, dirty writebacks and fills from the slice's tag pipeline, buffers writes, protects every 256-bit beat with a BCH code that corrects two errors and detects three (a 275-bit codeword), schedules the slice's 32 MRAM banks, restores lines read with a corrected error and returns read data. It is built in ASAP7 at 1.06 GHz with OpenROAD-flow-scripts and our own Tcl, as four identical hardened partitions (`ldc_partition`, one bank group each) under a top (`shale_ldc`) that holds the ingress write queue, request router, return merge, patrol scrubber, AXI4-Lite registers and clock and reset generation. Ten 64x256 SRAMs: two in each partition's write buffer, two in the ingress queue.

![Routed partition: write buffer red, bank scheduler blue, decoder orange, encoder purple, SRAMs dark blue](doc/images/ldc_partition_routed.png)

The picture is the routed partition of run `partition_07_signoff_pass`; the routed top of run `top_17_release` is further down.

## Targets and results

The top's latest sign-off figures come from top run 17 (`runs/top_17_release.rst`). `make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8` at commit 9dd7354 on the build of top run 16 (partition and top base kept by their content stamps) gave the partition's whole `signoff` run SIGNOFF PASS again (recorded, figures of partition run 7), rebuilt the top's finish and ran the repair stage's hold and route sessions, and stopped in the second hold session on a legalization failure (DPL-0036, one hold buffer). Commit 06c58a3 fixes that; `make top-eco-rehold` finished the repair stage on the same build, and the top's whole `signoff` run (recorded) and our own checks were run by hand with the commands that `make signoff` runs. So `make signoff` has still not run end to end in one go. All timing at SS, 0.63 V, 100 C, with 5% OCV and 30 ps setup uncertainty, and hold also at FF and TT, unless stated.

In that run the top's timing is close: setup -18.7 ps at one endpoint, hold -2.9 ps at two, slew 1.5 ps over at one pin, the clock slew over at three clock pins, port skew and capacitance passing (run 14: setup -2351.9 ps, slew at 50 pins, port skew 86.6 ps). But its routing, DRC and LVS fail: the repair stage's last step (`flow/tcl/top_touch.tcl`) extracts parasitics on the routed database and writes that database afterwards, and extraction drops the router's patch wires, as sign-off's own note says; thousands of corner-spacing and via-enclosure markers follow, where the routed database before that step had 0 router violations. The GDS also lacks 30 shapes of the database, at wires that the stream joined for their short end segments. The extraction now runs in a session that writes no database (not yet run through the last repairs and sign-off); the stream's fault is not fixed.

**`ldc_partition` is signed off (SIGNOFF PASS). `shale_ldc` is not signed off: its latest whole `signoff` run (top run 17) reads SIGNOFF FAIL (DRC and LVS failed; routing, slack, clocks and electrical open), with every miss listed in `signoff/pending`.**

| target | specification | partition (`partition_08_release`) | top (`top_17_release`, repair stage's database) |
|---|---|---|---|
| core clock 943 ps, setup at SS | no violation | WNS +16.5 ps, TNS 0 (FF +321.6 ps) | **miss**: WNS -18.7 ps at 1 endpoint (`u_request_router.out_scrub` to `u_partition3/rd_scrub`); shift mode passes |
| hold at FF (and SS, TT) | no violation | WNS +4.4 ps at FF, +22.8 ps at SS | **miss**: -2.9 ps at FF at 2 endpoints (a scan link) |
| write / read throughput | at least 0.98 beats a cycle | 1.0 / 0.9994 (bench, RTL and netlists) | same bench |
| clean-read latency | at most 7 cycles | 6 | 6 (bench); 6 register stages on the final netlists |
| partition utilization | 52% | **miss**: 54.3% on the final database, 54.6% with taps as `signoff` counts | |
| channels between partitions | at most 12 um | | 10.0 um |
| SLVT share | at most 35% of cells | 14.6% | 7.7% (13.4% over the whole block) |
| static IR drop | 2.5% a rail (0.5% partition, 2.0% top) | 0.35% (2.2 mV) | 1.99%; sum with the partition 2.34% (`make ir-sum`) |
| clock slew, typical | at most 60 ps | met | **miss**: 78.3 ps at 3 pins (`west_data[253]` worst) |
| port skew | within 47.15 ps of the mean | 23 ps | met |
| slew and capacitance | Liberty's and the SDC's limits | met | **miss**: slew at 1 pin at SS (0.3215 ns against 0.32); capacitance met |
| DRC / LVS | clean | 0 violations / clean | **miss**: DRC 6 of 8 items fail (V1.M2.EN.2 19,485, M3.S.6 1,759 and others) / **miss**: 30 shapes of the database missing from the GDS |
| routing | no overflow, no router violation | 0 overflow, 0 violations | **miss**: 17 of 22 rule items fail (corner spacing on M2 to M7), after the last repairs lost the router's patch wires |
| power, workload at SS | | 26.1 mW | 140.8 mW for the whole block |
| cells | about 23,000 a partition, 13,000 top | 37,449 placed (29,208 logic) | 29,223 placed in run 14; not read in run 17 |
| outline | | die 171.612 x 100.98 um (17,329 um2), core 170.532 x 99.9 um (17,036 um2) | die 722.142 x 162.54 um (117,377 um2), core 721.062 x 161.46 um (116,423 um2); 65.6% used in run 14 (macros included) |

Clock of the routed partition: insertion 295 ps at SS (173 ps at FF) at the registers' mean, skew 93 ps, port skew 23 ps (partition run 7; run 14's sign-off repeats its figures). Clock of the top: port registers within the limit in top run 17 (the last repairs read their leaves within 45 ps of the mean of 718.0 ps at SS). Coverage of the bench: 100% of lines and branches of the partition's RTL in its run, 99.8% of lines and branches over the whole RTL; mutants 100% caught at the top.

Top run 14 (`runs/top_14_release.rst`), the previous whole sign-off of the top, had setup -2351.9 ps behind hold buffers on detoured nets, slew at 50 pins, capacitance at 19, port skew 86.6 ps and one router violation; the repair stage's second hold session now routes the whole top globally afresh, which removed those detours.

![Routed top of run 17 (repair stage): partitions and SRAMs dark blue, ingress queue yellow, register block red, return merge orange, spare clock leaves magenta](doc/images/shale_ldc_routed.png)

## What is closed and what is open

Closed, as of the commit that carries this README:
- Specification, plan, ECC code and design review (`doc/`), Murphi models (`make model`), the whole RTL, the self-checking bench and reference model.
- RTL freeze at commit 6eba026 (`runs/rtl_freeze.rst`), with one change after it: `current_declined` in the ingress queue is reset (commit 814b5a5), for the reset simulation's report. The four-state reset simulation of the final netlists now passes.
- `ldc_partition` from RTL to GDS, with scan (four chains), clock tree, routing, fill, an SLVT swap stage on the routed database, and its views for the top, one Liberty a corner from the routed database without the clock's driving cell: SIGNOFF PASS in both modes at every corner, rebuilt from a clean checkout by `make signoff` in top run 14 with the same figures as partition run 7.
- `shale_ldc` from RTL to GDS (top run 14, and again top run 17): the ingress SRAMs facing a 30 um channel, scan (20 chains through both levels), the tree with the control clock gate moved up its driver chain and two repeaters in front of it, leaf buffers moved to registers that the tree builder left across an SRAM, spare clock leaves for the interface ECO, M5 straps at 2.7 um, global routing with 0 overflow, detailed routing with 0 violations, fill and GDS with the partitions' GDS merged in, then the repair stage on the routed database (`make top-eco`: hold at FF; clock leaves whose loads spread over 40 um split, slew and setup at SS on fresh global routes and the whole top routed again; hold at FF again on that routing's extraction and the whole top routed again; then the last repairs by threshold-voltage swaps). Top run 14's `signoff` run passed DRC, LVS, the drop (1.99% against 2.0%), power, grid, equivalence, gate-level simulation, crossings, structure, corners, parasitics, levels and the constraint checks; top run 17's passes the same but DRC and LVS, which fail with routing on the patch wires that the last repairs lost (below).
- The bench passes from random and all-ones starts, on RTL and on the netlists; no mutant of the draw survives; coverage is in CI. The bench drives `scan_in` at random in every functional run, the assertion behind the scan multicycle paths in functional mode.
- Own checks on the final netlists and layouts (`doc/own_checks.rst`): scan shift through all 20 chains of both levels (34,414 flops at the top), clean-read latency (6 register stages), the four-state reset simulation, the IR sum (0.35% + 1.99% = 2.34% against 2.5%), and channels, SLVT shares and pin sides pass.
- Flow stages, and the steps of the top's repair stage, are redone when the content of their inputs changes, hook scripts included, rather than by file dates (`scripts/stage_stamp.py`, `doc/flow.rst`).

Open (each in `signoff/pending` with its figure):
- The top's routing, DRC and LVS (top run 17): the last repairs' first session extracts parasitics on the routed database and then writes it, and extraction drops the router's patch wires, so the final database and GDS lack them: 17 of 22 routing rule items fail (corner spacing on M2 266, M3 2,283, M4 1,063 and more), DRC 6 of 8 items (V1.M2.EN.2 19,485, M3.S.6 1,759 and more). From the commit after run 17's record the extraction runs in a session of its own that writes no database; that session alone was run on run 17's second-hold database and wrote the same SPEF past its header, but the last repairs, the GDS and sign-off have not run with it. The GDS also lacks 30 shapes of the database, mostly at the west ingress SRAM's pins, where the stream of the final DEF joined wires ending in a 6 nm segment with no extension (31 warnings; none in the base's or the partition's stream).
- The top's timing (top run 17): setup -18.7 ps at SS at one endpoint (`u_request_router.out_scrub` to `u_partition3/rd_scrub`, behind a 45 fF wire from the SLVT BUFx24 `place13485`, whose far end also has the one slew pin over, 0.3215 ns against 0.32); hold -2.9 ps at FF at two endpoints in both modes, on a scan link whose launching register is already RVT. Threshold-voltage swaps cannot mend either; a repeater on that wire, and a delay on that link, need a placement change and a route.
- The top's clock slew at TT: 78.3 ps at 3 clock pins (`u_ingress_queue/west_data[253]` worst), on the leaf that the repair stage split in two (run 14: 67.0 ps at 1 pin). Port skew passes.
- Flat timing of both levels with sign-off's netlists and parasitics (`make flat-timing`, top run 17): setup -67.5 ps at SS across the partition edges, hold -2.1 ps at SS and -25.0 ps at FF across them, where the partitions' views pass both; the check also counts 2,876 loaded drivers without parasitics (`clkload0/Y` first), not traced.
- Partition utilization is 54.3% on the final database against 52% within 2 points: the tree's hold repair added about 3,000 buffers after the outline was sized at placement.
- Design review R8: with the spare leaves, the ECO trial on the tree-stage database met the clock slew limit at the moved registers (53.7 ps at typical against 60 ps, with estimated parasitics) and kept the port registers within 34.5 ps of the mean (`runs/top_eco_move_trial.rst`). The trial on a routed top has no result: on run 11 its detailed route was stopped unfinished, and on run 13, routing the whole top afresh after the move, its global route was stopped while still removing overflow after 40 congestion iterations (about 55 minutes).
- `make signoff` has not run end to end in one go. Run 14 stopped in the top's repair stage; run 15 was lost with its machine during the top's sign-off; run 16 stopped on a Tcl error in the leaf split (fixed in 5b52eec); run 17, on run 16's build, stopped in the second hold session's legalization (DPL-0036, fixed in 06c58a3), and its repair stage, sign-off and own checks were finished by their own targets and commands. On run 16's machine (15 cores at 2.0 GHz) the partition's sign-off took 21 minutes, the repair stage about 4 hours, and the top's sign-off 62 minutes.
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
