# Shale-LDC

Shale-LDC is the write-buffered ECC line controller of one 2 MB MRAM last-level-cache slice. It takes reads, dirty writebacks and fills from the slice's tag pipeline, buffers writes, protects every 256-bit beat with a BCH code that corrects two errors and detects three (a 275-bit codeword), schedules the slice's 32 MRAM banks, restores lines read with a corrected error and returns read data. It is built in ASAP7 at 1.06 GHz with OpenROAD-flow-scripts and our own Tcl, as four identical hardened partitions (`ldc_partition`, one bank group each) under a top (`shale_ldc`) that holds the ingress write queue, request router, return merge, patrol scrubber, AXI4-Lite registers and clock and reset generation. Ten 64x256 SRAMs: two in each partition's write buffer, two in the ingress queue.

![Routed partition: write buffer red, bank scheduler blue, decoder orange, encoder purple, SRAMs dark blue](doc/images/ldc_partition_routed.png)

The picture is the routed partition of run `partition_07_signoff_pass`. `doc/images/shale_ldc_routed.png` shows the routed top of run `top_11_route` before its repair stage: partitions and SRAMs dark blue, ingress queue yellow, register block red, return merge orange, spare clock leaves magenta.

## Targets and results

The partition's figures come from its whole `signoff` run on the RTL of commit 6eba026 and the flow of commit 7474565 (run `partition_07_signoff_pass`, recorded in `runs/signoff.csv`); the bench figures from the same run. The top has been through its clock tree and global routing only, so its figures are from placement and global routing (runs `top_08_channel_60_region` and `top_09_tree_grt`) and rest on the partition's views. All timing at SS, 0.63 V, 100 C, with 5% OCV and 30 ps setup uncertainty, and hold also at FF, unless stated.

**`ldc_partition` is signed off (SIGNOFF PASS). `shale_ldc` is not signed off: it has no routed database yet.**

| target | specification | partition (`partition_07_signoff_pass`) | top |
|---|---|---|---|
| core clock 943 ps, setup at SS | no violation | WNS +16.5 ps, TNS 0 (FF +321.6 ps) | +29.0 ps after placement, ideal clocks (`top_08`); not timed after the tree |
| hold at FF (and SS) | no violation | WNS +4.4 ps at FF, +22.8 ps at SS | not yet measured |
| write / read throughput | at least 0.98 beats a cycle | 1.0 / 0.9994 (bench, RTL and netlists) | same bench |
| clean-read latency | at most 7 cycles | 6 | same bench |
| partition utilization | 52% | 54.3% on the final database, 54.6% with taps as `signoff` counts (51.0% after placement) | |
| channels between partitions | at most 12 um | | 10 um |
| SLVT share | at most 35% of cells | 14.6% (5,449 of 37,449 cells, final database) | 7.6% after placement (`top_08`) |
| static IR drop | 2.5% a rail (0.5% partition, 2.0% top) | 0.35% (2.2 mV) | not yet measured |
| DRC / LVS | clean | 0 violations / clean | |
| routing | no overflow, no router violation | 0 overflow, 0 violations | 561 gcells of overflow after the tree (`top_09`) |
| power, workload at SS | | 26.3 mW | |
| cells | about 23,000 a partition, 13,000 top | 37,449 placed (29,208 logic) | 20,413 placed (`top_08`) |
| outline | | die 171.612 x 100.98 um (17,329 um2), core 170.532 x 99.9 um | die 722.142 x 162.54 um (117,377 um2) |

Clock of the routed partition: insertion 295 ps at SS (173 ps at FF) at the registers' mean, skew 93 ps, port skew 23 ps. Coverage of the bench: 100% of lines and branches of the partition's RTL in its run, 99.8% over the whole RTL; mutants 30 of 30 and 20 of 20 caught at the top.

## What is closed and what is open

Closed, as of the commit that carries this README:
- Specification, plan, ECC code and design review (`doc/`), Murphi models (`make model`), the whole RTL, the self-checking bench and reference model.
- RTL freeze at commit 6eba026 (`runs/rtl_freeze.rst`).
- `ldc_partition` from RTL to GDS, with scan (four chains), clock tree, routing, fill, an SLVT swap stage on the routed database, and its views for the top, one Liberty a corner from the routed database without the clock's driving cell: SIGNOFF PASS in both modes at every corner.
- The bench passes from random and all-ones starts, on RTL and on the partition's netlists; no mutant of the draw survives; coverage is in CI.
- The top's floorplan with the ingress SRAMs facing a shared channel, its grid up to M9 and its bump sources (`signoff/shale_ldc.bumps.toml`), and the tree with the control clock gate moved up its driver chain.
- Own checks written and seen to fail on bad inputs (`doc/own_checks.rst`): scan shift through every chain, four-state reset simulation, clean-read latency, final floorplan targets, IR sum and flat timing. `make signoff` runs both levels, the `signoff` command and these checks.

Open (each in `signoff/pending` with its figure where it has one):
- The top has not been routed. Its global route after the tree leaves 561 gcells of overflow over the east ingress SRAM, where partition 0's return pins rise under it (`runs/top_06_ingress_floorplan.rst`); a 30 um channel gave 37 gcells in a trial route after placement, and is the next top run. So the top's `signoff` run, the R8 trial on its routed database and R9's drop at the top are still to do.
- Our own checks need both final netlists and layouts, so none has run on final data yet; on the placed netlists, scan shift and read latency (6 stages) passed, and the reset simulation found `tp_wrsp_declined` unknown, which was fixed in the RTL before freeze.
- Partition utilization is 54.3% on the final database against the specification's 52%: the tree's hold repair added about 3,000 buffers after the outline was sized at placement. The SLVT share (14.6%) and this figure were counted on the final database by a query with the definitions of `scripts/check_final.tcl`, since that script reads both levels and the top has no final database.
- The repair stage on the routed database (`flow/tcl/eco_repair.tcl`) stopped in detailed routing on a pin without access (DRT-1231); the partition's fixes went into the flow instead.
- Design review R8 stands and is worse than estimated: a trial of the ECO's register move on the top after its tree (`runs/top_eco_move_trial.rst`) put 403 of the 530 moved registers on three leaves and their clock slew reached 368 ps against 60 ps; spreading them still gave 174 ps. The base tree needs spare leaves at the landing sites before the ECO can meet its limits.
- Cell counts are above the plan's estimates; the locked cell ceilings (46,000 and 26,000) are met.

## Using it

Tools needed, all on the machine image: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3, and rumur from Debian for `make model`.

| command | what it does |
|---|---|
| `bash .ci/run` | what CI runs: bench, mutants and coverage, unit benches, the partition flow through placement with its gate and floorplan check, and the early sign-off of both levels |
| `make signoff` | both levels from RTL to GDS, then the `signoff` command at each level and our own checks (hours) |
| `make bench`, `make mutants`, `make unit`, `make model` | the bench checks, mutants, unit benches and Murphi models |
| `make partition-views`, `make top-final` | each level through the flow; `doc/flow.rst` lists every target |
| `make own-checks`, `make own-checks-selftest`, `make layout-checks-selftest` | our own checks and their bad-input self-tests |

The build goes to `build/`. Run records are in `runs/` (`runs/runs.csv`, `runs/signoff.csv` and one `.rst` a run).
