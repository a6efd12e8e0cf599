# Shale-LDC

Shale-LDC is the write-buffered ECC line controller of one 2 MB MRAM last-level-cache slice. It takes reads, dirty writebacks and fills from the slice's tag pipeline, buffers writes, protects every 256-bit beat with a BCH code that corrects two errors and detects three (a 275-bit codeword), schedules the slice's 32 MRAM banks, restores lines read with a corrected error and returns read data. It is built in ASAP7 at 1.06 GHz with OpenROAD-flow-scripts and our own Tcl, as four identical hardened partitions (`ldc_partition`, one bank group each) under a top (`shale_ldc`) that holds the ingress write queue, request router, return merge, patrol scrubber, AXI4-Lite registers and clock and reset generation. Ten 64x256 SRAMs: two in each partition's write buffer, two in the ingress queue.

![Placed top level: four partitions along the south edge, ingress SRAMs at the west end](doc/images/shale_ldc_placed.png)

The picture is the top's detailed placement in run `top_04_integration`: partitions and SRAMs dark blue, ingress queue yellow, register block red, request router blue, return merge orange. `doc/images/ldc_partition_placed.png` shows a partition (run `partition_05_integration`).

## Targets and results

The placement figures come from runs `partition_05_integration` and `top_04_integration`, made on the RTL and flow of commit 863e058 (the RTL has not changed since); the bench figures from the CI run of commit f78f20e. Figures at SS, 0.63 V, 100 C, after placement with estimated parasitics and ideal clocks, 5% OCV and 30 ps setup uncertainty, unless stated. The design is **not signed off**: no level has been through the clock tree, routing or the whole `signoff` command yet.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 943 ps (1.06 GHz) | partition WNS +105.6 ps (met), top WNS -34.1 ps on 5 endpoints | `partition_05_integration`, `top_04_integration` |
| write throughput | at least 0.98 beats a cycle | 1.0 | bench `test=workload` (`make bench`) |
| read throughput | at least 0.98 beats a cycle | 0.9994 | bench `test=workload` |
| clean-read latency | at most 7 cycles | 6 | bench `test=workload` |
| partition utilization | 52% | 51.0% | `partition_05_integration` |
| channels between partitions | at most 12 um | 10 um | top floorplan, `flow/tcl/top_floorplan.tcl` |
| SLVT share | at most 35% of cells | partition 16.0%, top 7.5% | `partition_05_integration`, `top_04_integration` |
| cells | about 23,000 a partition, 13,000 top | 32,138 a partition, 20,492 (149,044 placed cells in all) top | as above |
| static IR drop | 2.5% a rail (0.5% partition, 2.0% top) | not yet measured | |
| hold at FF | no violation | not yet measured with a clock tree | |

## What is closed and what is open

Closed, as of the commit that carries this README:
- Specification (`doc/interface.rst`), plan with floorplan and clocking (`doc/plan.rst`), ECC code (`doc/ecc.rst`), design review table (`doc/design_review.rst`).
- Two Murphi models of the ordering rules (`make model`, outside CI); all runs pass and 25 broken variants fail as required (`doc/models.rst`).
- The whole RTL, hand-written, at full size, with `LOCATOR_WIDTH` set to 32 from the first synthesis (`runs/synthesis_locator_width.rst`).
- The self-checking top-level testbench and reference model: twelve runs pass; `signoff run signoff/shale_ldc.toml --only lock,design,bench,mutants` passes (mutants caught above the bars, survivors listed below).
- Constraints by mode for both levels; the flow of both levels through detailed placement with its gate, floorplan check and `signoff run --early`.

Open:
- Clock trees, routing, GDS and the whole `signoff` run at both levels.
- Cell counts are above the plan's estimates (see the table); the outlines follow the measured cells, so the die is 722 x 162.5 um rather than about 640 x 142 um.
- Partition utilization is 51.0% against 52% after `LOCATOR_WIDTH` went to 32; the outline was sized at width 64.
- The top's trial global route overflows in 2,301 gcells, mostly over the east ingress SRAM (`runs/top_04_integration.rst`). With the ECO revision's response leg added it carries both legs without new overflow in the corridor, provided the ECO pins start 100 um east of the west edge (`runs/top_05_eco_leg_trial.rst`, review R6).
- Three mutants still survive the bench (the mutant check's bars are met): a forward pin kept for a second hit read (`rtl/ldc_bank_scheduler.v`, `keep_match`), a restore write in a cycle with a write-bus beat (`rtl/ldc_write_buffer.v`, `restore_write`), and the forward pick's rotating pointer (`forward_pointer`). Each needs a better test. Cases C8, C9 and C12 of the models are covered only by the existing declines and pressure runs, not yet as directed cases.

## Using it

Tools needed, all on the machine image: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, and rumur from Debian for `make model`.

| command | what it does |
|---|---|
| `bash .ci/run` | what CI runs: bench and mutants, unit benches, the partition flow through placement with its gate and floorplan check, and the early sign-off of both levels |
| `make bench` | lock, design and bench checks of the top level |
| `make unit` | unit benches of the BCH units, the partition, the top's units and the register block |
| `make model` | the Murphi models |
| `make partition-place`, `make top-place` | the flow of each level through placement; `doc/flow.rst` lists every target |

The build goes to `build/`. Run records are in `runs/` (`runs/runs.csv` and one `.rst` a run).
