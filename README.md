# Shale-LDC

Shale-LDC is the write-buffered ECC line controller of one 2 MB MRAM last-level-cache slice. It takes reads, dirty writebacks and fills from the slice's tag pipeline, buffers writes, protects every 256-bit beat with a BCH code that corrects two errors and detects three (a 275-bit codeword), schedules the slice's 32 MRAM banks, restores lines read with a corrected error and returns read data. It is built in ASAP7 at 1.06 GHz with OpenROAD-flow-scripts and our own Tcl, as four identical hardened partitions (`ldc_partition`, one bank group each) under a top (`shale_ldc`) that holds the ingress write queue, request router, return merge, patrol scrubber, AXI4-Lite registers and clock and reset generation. Ten 64x256 SRAMs: two in each partition's write buffer, two in the ingress queue.

![Routed partition: write buffer red, bank scheduler blue, decoder orange, encoder purple, SRAMs dark blue](doc/images/ldc_partition_routed.png)

The picture is the routed partition of run `partition_07_signoff_pass`; the routed top of run `top_13_route` is further down.

## Targets and results

The partition's figures come from its whole `signoff` run on the RTL of commit 6eba026 and the flow of commit 7474565 (run `partition_07_signoff_pass`, recorded in `runs/signoff.csv`), repeated with the same figures at commit b8a2317 and at commit 2dfb612; the partition's RTL has not changed since. The top's figures come from its whole `signoff` run on the final database of top run 13 (`runs/top_13_route.rst`: RTL with the reset fix of commit 814b5a5, flow of this commit, the repair stage's database in the variant `eco`), recorded in `runs/signoff.csv`, which times the partitions by their views. All timing at SS, 0.63 V, 100 C, with 5% OCV and 30 ps setup uncertainty, and hold also at FF and TT, unless stated.

**`ldc_partition` is signed off (SIGNOFF PASS). `shale_ldc` is not signed off: its `signoff` run has hold and clock-slew misses, listed in `signoff/pending`, and reads SIGNOFF FAIL on its `levels` check (below).**

| target | specification | partition (`partition_07_signoff_pass`) | top (`top_13_route`) |
|---|---|---|---|
| core clock 943 ps, setup at SS | no violation | WNS +16.5 ps, TNS 0 (FF +321.6 ps) | WNS +9.4 ps, TNS 0 (TT +217.6 ps, FF +280.3 ps) |
| hold at FF (and SS, TT) | no violation | WNS +4.4 ps at FF, +22.8 ps at SS | **miss**: WNS -20.0 ps over 234 endpoints at FF (TNS -784 ps), -12.7 ps over 2 at TT; +2.3 ps at SS |
| write / read throughput | at least 0.98 beats a cycle | 1.0 / 0.9994 (bench, RTL and netlists) | same bench |
| clean-read latency | at most 7 cycles | 6 | 6 (bench); 6 register stages on the final netlists |
| partition utilization | 52% | **miss**: 54.3% on the final database, 54.6% with taps as `signoff` counts (51.0% after placement) | |
| channels between partitions | at most 12 um | | 10.0 um |
| SLVT share | at most 35% of cells | 14.6% (5,449 of 37,449 cells) | 8.3% (13.6% over the whole block) |
| static IR drop | 2.5% a rail (0.5% partition, 2.0% top) | 0.35% (2.2 mV) | 1.99% (12.5 mV); sum with the partition 2.34% (`make ir-sum`) |
| clock slew, typical | at most 60 ps | met | **miss**: 17 clock pins over, worst 121.6 ps at the ingress queue's `west_data` registers |
| DRC / LVS | clean | 0 violations / clean | 0 violations / clean |
| routing | no overflow, no router violation | 0 overflow, 0 violations | 0 overflow, 0 violations |
| power, workload at SS | | 26.3 mW | 140.4 mW for the whole block (the top's own cells 23.7 mW) |
| cells | about 23,000 a partition, 13,000 top | 37,449 placed (29,208 logic) | 27,743 placed, 129,856 over both levels |
| outline | | die 171.612 x 100.98 um (17,329 um2), core 170.532 x 99.9 um (17,036 um2) | die 722.142 x 162.54 um (117,377 um2), core 721.062 x 161.46 um (116,423 um2), 65.5% used (macros included) |

Clock of the routed partition: insertion 295 ps at SS (173 ps at FF) at the registers' mean, skew 93 ps, port skew 23 ps. Clock of the top (top run 13): core-clock registers at 708 ps at SS (430 ps at FF), control-clock registers at 798 ps, skew 94 ps, port skew 36.9 ps. Coverage of the bench: 100% of lines and branches of the partition's RTL in its run, 99.8% of lines and branches over the whole RTL; mutants 100% caught at the top.

The top's whole `signoff` run reads SIGNOFF FAIL rather than OPEN for one more reason: its `levels` check found the partition's sign-off report older than the change to `rtl/ldc_ingress_queue.v`, a file of the top alone that the partition's report lists among its inputs. The partition's whole `signoff` run was repeated after that, on the commit before the one that carries this README (documents and run records apart, the same files): SIGNOFF PASS with the same figures (setup +16.5 ps, hold +4.4 ps, IR 0.35%, 26.1 mW), recorded; the top's `levels` check then passes (`signoff run ... --only levels`). The top's whole run was not repeated.

![Routed top of run 13: partitions and SRAMs dark blue, ingress queue yellow, register block red, return merge orange, spare clock leaves magenta](doc/images/shale_ldc_routed.png)

## What is closed and what is open

Closed, as of the commit that carries this README:
- Specification, plan, ECC code and design review (`doc/`), Murphi models (`make model`), the whole RTL, the self-checking bench and reference model.
- RTL freeze at commit 6eba026 (`runs/rtl_freeze.rst`), with one change after it: `current_declined` in the ingress queue is reset (commit 814b5a5), for the reset simulation's report. The four-state reset simulation of the final netlists now passes.
- `ldc_partition` from RTL to GDS, with scan (four chains), clock tree, routing, fill, an SLVT swap stage on the routed database, and its views for the top, one Liberty a corner from the routed database without the clock's driving cell: SIGNOFF PASS in both modes at every corner.
- `shale_ldc` from RTL to GDS (top run 13): the ingress SRAMs facing a 30 um channel, scan (20 chains through both levels), the tree with the control clock gate moved up its driver chain and two repeaters in front of it, leaf buffers moved to registers that the tree builder left across an SRAM, spare clock leaves for the interface ECO, M5 straps at 2.7 um, global routing with 0 overflow, detailed routing with 0 violations, fill and GDS with the partitions' GDS merged in, then the repair stage on the routed database (`make top-eco`: hold at FF, then slew and setup at SS on fresh global routes, and the whole top routed again). Its `signoff` run passes setup, slew and capacitance, the drop (1.99% against 2.0%), DRC, LVS, routing, grid, equivalence, gate-level simulation, crossings, structure, corners, parasitics and the constraint checks; its misses are listed below.
- The bench passes from random and all-ones starts, on RTL and on the netlists; no mutant of the draw survives; coverage is in CI. The bench drives `scan_in` at random in every functional run, the assertion behind the scan multicycle paths in functional mode.
- Own checks on the final netlists and layouts (`doc/own_checks.rst`): scan shift through all 20 chains of both levels (34,414 flops at the top), clean-read latency (6 register stages), the four-state reset simulation, the IR sum (0.35% + 1.99% = 2.34% against 2.5%), and channels, SLVT shares and pin sides pass.
- Flow stages are redone when the content of their inputs changes, hook scripts included, rather than by file dates (`scripts/stage_stamp.py`, `doc/flow.rst`).

Open (each in `signoff/pending` with its figure):
- The top's hold: -20.0 ps at FF over 234 endpoints and -12.7 ps at TT over 2, on scan links in the ingress queue. The repair stage repaired hold on the base routing (to +10 ps at FF), then removed every signal wire, the clock nets' too, and routed the top again; the capture leaf of the worst link now has 89 ps of buffer delay at FF against 51 ps at the launch leaf.
- Clock slew at the typical corner: 17 clock pins over 60 ps, the worst 121.6 ps at the ingress queue's `west_data` registers, whose leaf has registers on both sides of the east ingress SRAM. In top run 11 the worst were the control registers (116 ps), whose leaf buffers the tree step now moves; which pins make up the 17 was not traced.
- The next pass of the repair stage keeps the clock nets' wires in its full route and repairs hold again after it, and the tree step splits a leaf whose registers lie on both sides of a macro (`runs/top_13_route.rst`). None of this was run.
- Flat timing of both levels with sign-off's netlists and parasitics (`make flat-timing`, top run 13): setup -65.9 ps at SS across the partition edges (request router to `u_partition3/rd_scrub_q`, TNS -311.6 ps) and hold -36.1 ps at FF (the `mram<p>_rdata` ports to the partitions' `mram_rdata_q` registers, TNS -13,944 ps), -0.8 ps at SS, where the partitions' views pass both. In run 11 the flat setup miss was -94.5 ps, with 0.47 ns of slew at the partition pin on the worst path; the top's pins now meet the slew limit. The check also finds 2,876 loaded driver names without parasitics, which were not traced further.
- Partition utilization is 54.3% on the final database against 52% within 2 points: the tree's hold repair added about 3,000 buffers after the outline was sized at placement.
- Design review R8: with the spare leaves, the ECO trial on the tree-stage database met the clock slew limit at the moved registers (53.7 ps at typical against 60 ps, with estimated parasitics) and kept the port registers within 34.5 ps of the mean (`runs/top_eco_move_trial.rst`). The trial on a routed top has no result: on run 11 its detailed route was stopped unfinished, and on run 13, routing the whole top afresh after the move, its global route was stopped while still removing overflow after 40 congestion iterations (about 55 minutes).
- The repair stage now runs three sessions (hold, route keeping the clock tree's wires, hold again on its own extraction); that version has not been run, and the figures here come from the two-session version of commit 981f458. On run 13's routed base, before repair, sign-off's clock check also fails (clock slew 72.3 ps at 19 pins on leaves whose registers spread 40 to 90 um, port skew 62.7 ps at `u_clock_reset.passed`), so keeping the clock wires alone will not close it (`runs/top_13_route.rst`).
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
| `make top-eco`, `make eco-trial` | the top's repair stage on the routed database (part of `make signoff`) and the trial of the interface ECO's register move |
| `make own-checks`, `make own-checks-selftest`, `make layout-checks-selftest` | our own checks and their bad-input self-tests |

The build goes to `build/`. Run records are in `runs/` (`runs/runs.csv`, `runs/signoff.csv` and one `.rst` a run).
