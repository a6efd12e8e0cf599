# Shale-LDC

Shale-LDC is the write-buffered ECC line controller of one 2 MB MRAM last-level-cache slice. It takes reads, dirty writebacks and fills from the slice's tag pipeline, buffers writes, protects every 256-bit beat with a BCH code that corrects two errors and detects three (a 275-bit codeword), schedules the slice's 32 MRAM banks, restores lines read with a corrected error and returns read data. It is built in ASAP7 at 1.06 GHz with OpenROAD-flow-scripts and our own Tcl, as four identical hardened partitions (`ldc_partition`, one bank group each) under a top (`shale_ldc`) that holds the ingress write queue, request router, return merge, patrol scrubber, AXI4-Lite registers and clock and reset generation. Ten 64x256 SRAMs: two in each partition's write buffer, two in the ingress queue.

![Routed partition: write buffer red, bank scheduler blue, decoder orange, encoder purple, SRAMs dark blue](doc/images/ldc_partition_routed.png)

The picture is the routed partition of run `partition_07_signoff_pass`; the routed top of run `top_14_release` is further down.

## Targets and results

The top's latest sign-off figures come from top run 14 (`runs/top_14_release.rst`): `make signoff SIGNOFF_FLAGS=--record` started on a clean clone of commit 1bb4a76 with an empty build folder, at 12 flow threads. It rebuilt the partition to GDS and its views and ran the partition's whole `signoff` (recorded in `runs/signoff.csv`), built the top to GDS, and stopped in the top's repair stage; the repair stage was fixed (commits a83c68c and 58c2fa5), run again by its own targets, and the top's whole `signoff` run (recorded) and our own checks were then run by hand in the same build. All timing at SS, 0.63 V, 100 C, with 5% OCV and 30 ps setup uncertainty, and hold also at FF and TT, unless stated.

The top's repair stage has changed since run 14, and no sign-off of the whole top has run on the changed stage yet:
- The second hold session legalizes only the cells it adds and routes the whole top globally afresh before its full detailed route (commit a431113). Run 14's setup, slew and capacitance misses came from its incremental global route, begun from the guides stored in the database, which sent hold-buffer nets on detours of about 700 um.
- Last repairs by threshold-voltage swaps on the routed top, which move no cell and no wire (`flow/tcl/top_touch.tcl`, commit c08f40b).
- The clock leaf split takes the tree builder's dummy loads for inverters (commit 2d8cf9f).

On a trial of the first change on run 14's route-session database, `signoff --only slack,clocks,electrical,routing` read setup -52.7 ps at SS over 3 endpoints (against run 14's -2351.9 ps), hold -15.0 ps at FF over 16, slew over the limit at 4 pins (0.374 ns), port skew 49.0 ps at one register, clock slew 91.8 ps at 1 pin, and routing passed. With the first version of the last repairs on that database, setup, hold, port skew and routing passed, and slew at 2 pins and the clock slew at 1 pin stayed (`runs/top_15_release.rst`). These are a trial's figures on a subset of sign-off's checks, not a sign-off.

Top run 15 (`runs/top_15_release.rst`) ran `make signoff` from a clean checkout of commit a431113 through the partition's sign-off (SIGNOFF PASS), the top to GDS and the whole repair stage, and was lost with its machine while the top's sign-off ran. Top run 16 (`runs/top_16_release.rst`) ran `make signoff` from a clean checkout of commit 2d8cf9f on a machine about 2.3 times slower: the partition's sign-off passed again with the same figures, and the top reached GDS with the same wire as run 15 (782,999 um). On that routed base, before repair, `signoff --only slack,clocks,electrical,routing` read setup +0.5 ps at SS, hold -61.1 ps at FF over 174 endpoints, port skew 30.3 ps (passing), clock slew 108.7 ps at 14 pins, slew over the limit at 74 pins (0.390 ns) and 0 router violations. The repair stage then stopped on a Tcl error of commit 2d8cf9f's leaf-split change (fixed in commit 5b52eec) and was restarted on the same build; the top's sign-off and our own checks have not run on the changed repair stage.

**`ldc_partition` is signed off (SIGNOFF PASS). `shale_ldc` is not signed off: its latest whole `signoff` run (top run 14) reads SIGNOFF FAIL (routing and electrical failed; slack and clocks open), with every miss listed in `signoff/pending`.**

| target | specification | partition (`partition_08_release`) | top (`top_14_release`, repair stage's database) |
|---|---|---|---|
| core clock 943 ps, setup at SS | no violation | WNS +16.5 ps, TNS 0 (FF +321.6 ps) | **miss**: WNS -2351.9 ps over 194 endpoints (TNS -164.5 ns), behind hold buffers of the repair stage; output setup -868.7 ps at `tp_wr_ready` |
| hold at FF (and SS, TT) | no violation | WNS +4.4 ps at FF, +22.8 ps at SS | **miss**: -6.1 ps over 8 endpoints at FF; +16.9 ps at TT, +24.8 ps at SS |
| write / read throughput | at least 0.98 beats a cycle | 1.0 / 0.9994 (bench, RTL and netlists) | same bench |
| clean-read latency | at most 7 cycles | 6 | 6 (bench); 6 register stages on the final netlists |
| partition utilization | 52% | **miss**: 54.3% on the final database, 54.6% with taps as `signoff` counts | |
| channels between partitions | at most 12 um | | 10.0 um |
| SLVT share | at most 35% of cells | 14.6% | 8.2% (13.5% over the whole block) |
| static IR drop | 2.5% a rail (0.5% partition, 2.0% top) | 0.35% (2.2 mV) | 1.99% (12.5 mV); sum with the partition 2.34% (`make ir-sum`) |
| clock slew, typical | at most 60 ps | met | **miss**: 67.0 ps at 1 pin (`west_data[253]`) |
| port skew | within 47.15 ps of the mean | 23 ps | **miss**: 86.6 ps at SS, 195 of 588 port registers over |
| slew and capacitance | Liberty's and the SDC's limits | met | **miss**: slew at 50 pins at SS (up to 3.2 ns), capacitance at 19 |
| DRC / LVS | clean | 0 violations / clean | 0 violations / clean |
| routing | no overflow, no router violation | 0 overflow, 0 violations | **miss**: 0 overflow, 1 router violation (M2 spacing at the east ingress SRAM) |
| power, workload at SS | | 26.1 mW | 141.7 mW for the whole block |
| cells | about 23,000 a partition, 13,000 top | 37,449 placed (29,208 logic) | 29,223 placed |
| outline | | die 171.612 x 100.98 um (17,329 um2), core 170.532 x 99.9 um (17,036 um2) | die 722.142 x 162.54 um (117,377 um2), core 721.062 x 161.46 um (116,423 um2), 65.6% used (macros included) |

Clock of the routed partition: insertion 295 ps at SS (173 ps at FF) at the registers' mean, skew 93 ps, port skew 23 ps (partition run 7; run 14's sign-off repeats its figures). Clock of the top (top run 14, sign-off's figures): core-clock registers at 711.6 ps at SS (434.1 ps at FF), control-clock registers at 774.0 ps. Coverage of the bench: 100% of lines and branches of the partition's RTL in its run, 99.8% of lines and branches over the whole RTL; mutants 100% caught at the top.

Top run 13 (the two-session repair stage of commit 981f458) had setup +9.4 ps, hold -20.0 ps at FF over 234 endpoints, clock slew 121.6 ps at 17 pins, port skew 36.9 ps, no slew or capacitance miss and no router violation (`runs/top_13_route.rst`). Run 14's repair stage splits the wide clock leaves, which closed all but one clock-slew pin, and repairs hold a second time after its full route, which brought hold to -6.1 ps; but that second hold repair runs no slew repair after it, which cost the setup, slew and capacitance misses, and the full routes put a long detour into one clock trunk, which cost the port skew (`runs/top_14_release.rst`).

![Routed top of run 14 (repair stage): partitions and SRAMs dark blue, ingress queue yellow, register block red, return merge orange, spare clock leaves magenta](doc/images/shale_ldc_routed.png)

## What is closed and what is open

Closed, as of the commit that carries this README:
- Specification, plan, ECC code and design review (`doc/`), Murphi models (`make model`), the whole RTL, the self-checking bench and reference model.
- RTL freeze at commit 6eba026 (`runs/rtl_freeze.rst`), with one change after it: `current_declined` in the ingress queue is reset (commit 814b5a5), for the reset simulation's report. The four-state reset simulation of the final netlists now passes.
- `ldc_partition` from RTL to GDS, with scan (four chains), clock tree, routing, fill, an SLVT swap stage on the routed database, and its views for the top, one Liberty a corner from the routed database without the clock's driving cell: SIGNOFF PASS in both modes at every corner, rebuilt from a clean checkout by `make signoff` in top run 14 with the same figures as partition run 7.
- `shale_ldc` from RTL to GDS (top run 14): the ingress SRAMs facing a 30 um channel, scan (20 chains through both levels), the tree with the control clock gate moved up its driver chain and two repeaters in front of it, leaf buffers moved to registers that the tree builder left across an SRAM, spare clock leaves for the interface ECO, M5 straps at 2.7 um, global routing with 0 overflow, detailed routing with 0 violations, fill and GDS with the partitions' GDS merged in, then the repair stage on the routed database (`make top-eco`: hold at FF; clock leaves whose loads spread over 40 um split, slew and setup at SS on fresh global routes and the whole top routed again; hold at FF again on that routing's extraction and the whole top routed again). Its `signoff` run passes DRC, LVS, the drop (1.99% against 2.0%), power, grid, equivalence, gate-level simulation, crossings, structure, corners, parasitics, levels and the constraint checks; its misses are listed below.
- The bench passes from random and all-ones starts, on RTL and on the netlists; no mutant of the draw survives; coverage is in CI. The bench drives `scan_in` at random in every functional run, the assertion behind the scan multicycle paths in functional mode.
- Own checks on the final netlists and layouts (`doc/own_checks.rst`): scan shift through all 20 chains of both levels (34,414 flops at the top), clean-read latency (6 register stages), the four-state reset simulation, the IR sum (0.35% + 1.99% = 2.34% against 2.5%), and channels, SLVT shares and pin sides pass.
- Flow stages, and the steps of the top's repair stage, are redone when the content of their inputs changes, hook scripts included, rather than by file dates (`scripts/stage_stamp.py`, `doc/flow.rst`).

Open (each in `signoff/pending` with its figure):
- The top's setup, slew and capacitance: the repair stage's second hold session (FF, on its route's extraction) took hold from -54.4 ps to +10.0 ps with 41 buffers, but runs no slew repair after them, and some drive long wires: setup -2351.9 ps at SS over 194 endpoints (`u_ingress_queue/a_valid` to the west ingress SRAM's `ce_in`), output setup -868.7 ps at `tp_wr_ready`, slew over the limit at 50 pins (up to 3.2 ns) and capacitance at 19. The worst of those nets run about 700 um for pins 54 um apart, in the rows above the ingress SRAMs at the top edge (`runs/top_14_release.rst`); a trial with a slew repair on placement estimates after the hold repair did not see them, and what forces the detours was not traced. From commit a431113 that session routes the whole top globally afresh; on the trial of it (above) setup read -52.7 ps at SS over 3 endpoints and slew was over at 4 pins, and the last repairs by swaps then passed setup and left 2 slew pins.
- The top's hold: -6.1 ps at FF over 8 endpoints (`tp_wr_data` to `pin_data`), against -20.0 ps over 234 in run 13. On the trial of the changed repair stage, -15.0 ps at FF over 16 endpoints before the last repairs, and passing after them.
- The top's clocks: clock slew at TT 67.0 ps at 1 pin (17 pins, up to 121.6 ps, in run 13; the leaf split closed the rest). Port skew 86.6 ps at SS against 47.15 ps, 195 of 588 port registers over: the full routes took the trunk that reaches `clkbuf_leaf_68_clk_regs` across the west ingress SRAM, 146 ps for that stage at SS. On this run's base the port skew was 60.0 ps at `u_clock_reset.passed` alone, and in run 13 after repair 36.9 ps. Holding the clock nets' wires through the repair stage (`TOP_ECO_KEEP_CLOCK=1`) failed in this run: the global router left the kept nets without routes, the estimate gave them no wire, and repair stopped on GRT-0232. The port register move (`flow/tcl/port_clock.tcl`, `PORT_CLOCK_PS`) is written and seen to act on the base, but is off, since it cannot see what the full routes do to the tree. On the trial of the changed repair stage the port skew was 49.0 ps at one register before the last repairs and passed after them; the clock slew stayed at 91.8 ps at `west_data[253]`, on a leaf that the split had passed over for its dummy load, which it takes from commit 2d8cf9f (fixed in 5b52eec).
- One router violation: an M2 spacing between `u_ingress_queue/net23240` and the east ingress SRAM, left by the repair stage's last detailed route (DRC's deck, which runs on a sample of windows, found none). The trial of the changed repair stage routed with none.
- Flat timing of both levels with sign-off's netlists and parasitics (`make flat-timing`, top run 14): setup -2351.9 ps at SS inside the top (sign-off's own miss), -115.8 ps across the partition edges; hold -20.9 ps at FF across the partition edges, where the partitions' views pass both; in run 13 the edges read -65.9 ps of setup and -36.1 ps of hold.
- Partition utilization is 54.3% on the final database against 52% within 2 points: the tree's hold repair added about 3,000 buffers after the outline was sized at placement.
- Design review R8: with the spare leaves, the ECO trial on the tree-stage database met the clock slew limit at the moved registers (53.7 ps at typical against 60 ps, with estimated parasitics) and kept the port registers within 34.5 ps of the mean (`runs/top_eco_move_trial.rst`). The trial on a routed top has no result: on run 11 its detailed route was stopped unfinished, and on run 13, routing the whole top afresh after the move, its global route was stopped while still removing overflow after 40 congestion iterations (about 55 minutes).
- `make signoff` has not run end to end in one go. Run 14 stopped in the top's repair stage, which was fixed and finished by hand; run 15 (commit a431113) ran through the whole repair stage and was lost with its machine during the top's sign-off; run 16 (commit 2d8cf9f, on a machine about 2.3 times slower) stopped in the repair stage's route session on a Tcl error of that commit's change to the leaf split, fixed in commit 5b52eec, and its repair stage, restarted by `make top-eco` on the same build, was stopped in that route session's detailed route so that the work could land in time (its global routes had setup at +24.0 ps). On run 16's machine the partition to its views took about 2 hours and the top to GDS another 2; the repair stage took 70 minutes on run 15's machine.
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
