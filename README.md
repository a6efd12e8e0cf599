# Shale-LDC

Shale-LDC is the write-buffered ECC line controller of one 2 MB MRAM last-level-cache slice. It takes reads, dirty writebacks and fills from the slice's tag pipeline, buffers writes, protects every 256-bit beat with a BCH code that corrects two errors and detects three (a 275-bit codeword), schedules the slice's 32 MRAM banks, restores lines read with a corrected error and returns read data. It is built in ASAP7 at 1.06 GHz with OpenROAD-flow-scripts and our own Tcl, as four identical hardened partitions (`ldc_partition`, one bank group each) under a top (`shale_ldc`) that holds the ingress write queue, request router, return merge, patrol scrubber, AXI4-Lite registers and clock and reset generation. Ten 64x256 SRAMs: two in each partition's write buffer, two in the ingress queue.

![Routed partition: write buffer red, bank scheduler blue, decoder orange, encoder purple, SRAMs dark blue](doc/images/ldc_partition_routed.png)

The picture is the routed partition of run `partition_07_signoff_pass`; the routed top of run `top_11_route` is further down.

## Targets and results

The partition's figures come from its whole `signoff` run on the RTL of commit 6eba026 and the flow of commit 7474565 (run `partition_07_signoff_pass`, recorded in `runs/signoff.csv`), repeated with the same figures at commit b8a2317. The top's figures come from its whole `signoff` run on the final database of top run 11 (`runs/top_11_route.rst`, flow of this commit, recorded in `runs/signoff.csv`), which times the partitions by their views. All timing at SS, 0.63 V, 100 C, with 5% OCV and 30 ps setup uncertainty, and hold also at FF, unless stated.

**`ldc_partition` is signed off (SIGNOFF PASS). `shale_ldc` is not signed off: its `signoff` run is open, with the misses below listed in `signoff/pending`.**

| target | specification | partition (`partition_07_signoff_pass`) | top (`top_11_route`) |
|---|---|---|---|
| core clock 943 ps, setup at SS | no violation | WNS +16.5 ps, TNS 0 (FF +321.6 ps) | **miss**: WNS -13.0 ps, TNS -13.5 ps over 2 endpoints (FF +285.8 ps) |
| hold at FF (and SS) | no violation | WNS +4.4 ps at FF, +22.8 ps at SS | **miss**: WNS -68.2 ps, TNS -1,480 ps over 31 endpoints at FF (TT -40.0 ps); +4.7 ps at SS |
| write / read throughput | at least 0.98 beats a cycle | 1.0 / 0.9994 (bench, RTL and netlists) | same bench |
| clean-read latency | at most 7 cycles | 6 | 6 (bench); 6 register stages on the final netlists |
| partition utilization | 52% | **miss**: 54.3% on the final database, 54.6% with taps as `signoff` counts (51.0% after placement) | |
| channels between partitions | at most 12 um | | 10.0 um |
| SLVT share | at most 35% of cells | 14.6% (5,449 of 37,449 cells) | 7.7% (13.5% over the whole block) |
| static IR drop | 2.5% a rail (0.5% partition, 2.0% top) | 0.35% (2.2 mV) | **miss**: 3.29% (20.7 mV) VDD, 3.21% VSS; sum 3.64% |
| clock slew, typical | at most 60 ps | met | **miss**: 116 ps at 62 control-clock pins |
| DRC / LVS | clean | 0 violations / clean | 0 violations / clean |
| routing | no overflow, no router violation | 0 overflow, 0 violations | 0 overflow, 0 violations |
| power, workload at SS | | 26.3 mW | 138.9 mW for the whole block (the top's own cells 22.3 mW) |
| cells | about 23,000 a partition, 13,000 top | 37,449 placed (29,208 logic) | 26,067 placed, 129,948 over both levels |
| outline | | die 171.612 x 100.98 um (17,329 um2), core 170.532 x 99.9 um (17,036 um2) | die 722.142 x 162.54 um (117,377 um2), core 721.062 x 161.46 um (116,423 um2), 65.3% used |

Clock of the routed partition: insertion 295 ps at SS (173 ps at FF) at the registers' mean, skew 93 ps, port skew 23 ps. Clock of the routed top: core-clock registers at 710 ps at SS (432 ps at FF), control-clock registers at 808 ps, skew 91 ps, port skew 43 ps. Coverage of the bench: 100% of lines and branches of the partition's RTL in its run, 99.8% over the whole RTL; mutants 30 of 30 and 20 of 20 caught at the top.

![Routed top: partitions and SRAMs dark blue, ingress queue yellow, register block red, return merge orange, spare clock leaves magenta](doc/images/shale_ldc_routed.png)

## What is closed and what is open

Closed, as of the commit that carries this README:
- Specification, plan, ECC code and design review (`doc/`), Murphi models (`make model`), the whole RTL, the self-checking bench and reference model.
- RTL freeze at commit 6eba026 (`runs/rtl_freeze.rst`).
- `ldc_partition` from RTL to GDS, with scan (four chains), clock tree, routing, fill, an SLVT swap stage on the routed database, and its views for the top, one Liberty a corner from the routed database without the clock's driving cell: SIGNOFF PASS in both modes at every corner.
- `shale_ldc` from RTL to GDS (top run 11): the ingress SRAMs facing a 30 um channel, scan (20 chains through both levels), the tree with the control clock gate moved up its driver chain by a lateness measured with one corner loaded, spare clock leaves for the interface ECO, global routing with 10% held back on M5 to M7 (0 overflow), detailed routing with 0 violations, fill and GDS with the partitions' GDS merged in. Its `signoff` run passes DRC, LVS, routing, grid, equivalence, gate-level simulation, crossings, structure, corners, parasitics and the constraint checks; its misses are listed below.
- The bench passes from random and all-ones starts, on RTL and on the netlists; no mutant of the draw survives; coverage is in CI. The bench now drives `scan_in` at random in every functional run, the assertion behind the scan multicycle paths in functional mode.
- Own checks on the final netlists and layouts (`doc/own_checks.rst`): scan shift through all 20 chains of both levels passes (34,414 flops at the top), clean-read latency passes (6 register stages), and channels, SLVT shares and pin sides pass.

Open (each in `signoff/pending` with its figure):
- The top's setup (-13.0 ps at SS, 2 endpoints) and hold (-68.2 ps at FF, 31 endpoints into the register block), and 78 pins over the slew limit at SS. The hold miss comes from the control clock gate, which the tree step moved 170 um from its new driver: its clock pin had 0.38 ns of slew and the control registers were clocked 183 ps after the registers feeding them. The repair stage on the routed database (`make top-eco`, `flow/tcl/top_eco.tcl`) puts a repeater on that wire and repairs hold with the fast corner alone, then slew and setup with the slow corner alone: before routing it took hold to +5.2 ps and setup to +13.9 ps, but its detailed route stopped twice on a pin without access (DRT-1231, on nets it had not touched), so it is not part of the build.
- The top's drop, 3.29% against its 2.0% (3.64% summed with the partition's against 2.5%, design review R9), at the head of the channel between partitions 1 and 2, whose 5.9 um rows one M5 strap of each net feeds from one end. M5 straps at a 2.7 um pitch are the fix in hand; the run with them (top run 12) stopped in global routing and its effect on the drop is not measured.
- Clock slew at the control registers, up to 116 ps at the typical corner against 60 ps: the control clock's leaf nets.
- Flat timing of both levels with sign-off's netlists and parasitics (`make flat-timing`): setup -94.5 ps at SS across the partition edges (request router to `u_partition3/rd_line_q`, where the views give -13.0 ps), hold -37.0 ps at SS and -68.2 ps at FF. The check also finds 2,870 loaded driver names without parasitics, which were not traced further. The check first read sign-off's SPEF with its '|' divider against a netlist read with '/', and left nearly every net unannotated; it now reads copies that divide with '/'.
- The four-state reset simulation of the final netlists finds `tp_wrsp_declined` unknown after reset: the decline flag, reset before freeze, takes an unreset register every cycle. The RTL fix needs the top built again (`runs/rtl_freeze.rst`).
- Partition utilization is 54.3% on the final database against 52%: the tree's hold repair added about 3,000 buffers after the outline was sized at placement.
- Design review R8: with the spare leaves, the ECO trial on the tree-stage database met the clock slew limit at the moved registers (53.7 ps at typical against 60 ps, with estimated parasitics) and kept the port registers within 34.5 ps of the mean (`runs/top_eco_move_trial.rst`). The same trial on the routed top (`make eco-trial`, with its own incremental and detailed route, 4 threads) was stopped unfinished: its incremental global route took about 45 minutes, and the first pass of its detailed route stood at 15,329 violations at 40% when the session's time ran out. So R8 is not yet proved on a routed database.
- `make signoff` has not been run end to end from a clean checkout; the runs behind these figures ran its steps one at a time (`runs/`).
- Cell counts are above the plan's estimates; the locked cell ceilings (46,000 and 26,000) are met.

## Using it

Tools needed, all on the machine image: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3, and rumur from Debian for `make model`.

| command | what it does |
|---|---|
| `bash .ci/run` | what CI runs: bench, mutants and coverage, unit benches, the partition flow through placement with its gate and floorplan check, and the early sign-off of both levels |
| `make signoff` | both levels from RTL to GDS, then the `signoff` command at each level and our own checks (hours) |
| `make bench`, `make mutants`, `make unit`, `make model` | the bench checks, mutants, unit benches and Murphi models |
| `make partition-views`, `make top-final` | each level through the flow; `doc/flow.rst` lists every target |
| `make top-eco`, `make eco-trial` | the top's repair stage on the routed database (stops on DRT-1231, not in the build) and the trial of the interface ECO's register move |
| `make own-checks`, `make own-checks-selftest`, `make layout-checks-selftest` | our own checks and their bad-input self-tests |

The build goes to `build/`. Run records are in `runs/` (`runs/runs.csv`, `runs/signoff.csv` and one `.rst` a run).
