# Shale-LDC

Shale-LDC is the write-buffered ECC line controller of one 2 MB MRAM last-level-cache slice. It takes reads, dirty writebacks and fills from the slice's tag pipeline, buffers writes, protects every 256-bit beat with a BCH code that corrects two errors and detects three (a 275-bit codeword), schedules the slice's 32 MRAM banks, restores lines read with a corrected error and returns read data. It is built in ASAP7 at 1.06 GHz with OpenROAD-flow-scripts and our own Tcl, as four identical hardened partitions (`ldc_partition`, one bank group each) under a top (`shale_ldc`) that holds the ingress write queue, request router, return merge, patrol scrubber, AXI4-Lite registers and clock and reset generation. Ten 64x256 SRAMs: two in each partition's write buffer, two in the ingress queue.

![Final partition of top run 34: bank scheduler red, write buffer green, encoder yellow, decoder purple, flops of the partition's own level grey, SRAMs dark blue](doc/images/ldc_partition_run34_routed.png)

The picture is the final partition of top run 34, on this commit's RTL and signed off; the routed tops of runs 32 and 20 are further down.

## Targets and results

The RTL changed after top run 24: five faults seen at the block's ports were mended (commits e36be52 to f3ce3b7, design review rows P1 to P5), so the layouts of top runs 20 and 24 are of the earlier RTL. The function figures below come from this commit's bench. Top run 26 (`runs/top_25_26_port_faults.rst`) laid out the partition on this RTL with `make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=6` at commit f3ce3b7 on a fresh clone with an empty build folder, at 12 flow threads, and its last repairs ran again at commit 0bcbb9f (second sign-off). Top run 27 (`runs/top_27_partition_repair.rst`, commits 008078f to 495bdf7) found the cause of that partition's IR drop, tried a routed repair of it that did not route clean, and built a top on this RTL that stopped in its repair stage (`GRT-0229`). Top runs 28 and 29 (`runs/top_28_29_grid_clock.rst`) signed off the partition on this RTL with a grid that feeds the row ends beside the SRAMs (run 28, commits 7da91e8 and 018f171), and built a top on this RTL through the whole repair stage and sign-off, with its clock routed on M5 to M7 and its base ending at the global route (run 29, commits 105833d and 6c2928a, on top run 26's partition views, started while run 28's partition was being built). Top runs 31 and 32 (`runs/top_31_32_grid_clock_vt.rst`) built the top on top run 28's signed-off partition with M7 straps every 5.4 um, a route of the whole top at SS after the hold repair, and the clock tree's buffers given their SLVT twins in the hold session (run 31 at commit 21f9ad2 through its route session; run 32 from there at commits bfc21ef and cba5cfc). Top runs 33 and 34 (`runs/top_33_34_partition_area.rst`) carried the setup repair of commit 549b484 through the repair stage on run 32's build (run 33, which ended at the same setup miss), traced that miss to the placement of the west event register, which commit 4eb7442 now holds beside the register block, and rebuilt the partition with the small `*xp*` cells in synthesis and HB delay cells in its hold repair at a 12 ps margin (run 34, commits 3250451 and 159a1c2): its final database counts 53.4% by the final-floorplan check, against run 28's 57.1%, and its sign-off passes. No top has been finished on run 34's partition.

The last signed-off figures of both levels come from top run 20 (`runs/top_20_release.rst`): `make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8` at commit 78e4478 on a fresh clone with an empty build folder, end to end in one go, 4 hours 19 minutes on a machine of 15 cores, with both levels' `signoff` runs made again on that build at commit 6f84068 with the lock in place. Top run 24 (`runs/top_23_24_floorplan.rst`) is the last top of the RTL before the mends built through the whole repair stage, on the mended partition views and the taller floorplan, at commits 4e6dede to 938f71a; on this RTL top runs 29 and 32 went through it. All timing at SS, 0.63 V, 100 C, with 5% OCV and 30 ps setup uncertainty, and hold also at FF and TT, unless stated.

**The block is not signed off.** The `signoff` command passed both levels of top run 20 (`SIGNOFF PASS ldc_partition: 27 passed`, `SIGNOFF PASS shale_ldc: 29 passed`), but that top was timed through partition views that were optimistic at the partitions' edges, and our own flat timing of it fails (setup -152.1 ps at SS, hold -10.8 ps at FF). Top run 24, timed through the mended views, passes 27 checks of the top's sign-off and fails two: hold at FF (`fail hold/func/FF: -0.005272 ns (at least 0), mram3_rdata[236] to u_partition3/mram_rdata[236]; 148 of 9596 endpoints miss`) and port skew (64.9 ps at SS against 47.15 ps). Neither layout is of this commit's RTL. On this commit's RTL the partition of top run 34 is signed off (below), as was top run 28's before it. Top run 32, the top on that partition, passes 28 checks of its sign-off, among them hold at every corner, slew, port skew, static IR drop (1.42% against 2%), DRC, LVS and the levels check, and misses setup at SS by 79.4 ps at 18 endpoints inside the top (`open` in sign-off's terms, under its pending row); its figures also differ from those recorded for top run 20 (record). It was built at commits bfc21ef and cba5cfc. Top run 33 ran the repair stage again with commit 549b484's setup repair on the reroute session's global routes: -38.1 ps there, -84.4 ps on the detailed route's extraction and -79.9 ps after the last repairs (its own timing; not signed off), all at the error log. Commit 4eb7442 holds the west event register and the error log in a region beside the register block, which on placement estimates took the error log from -207.1 ps to +145.2 ps; no top with it has been routed.

Partition of top run 34, on this commit's RTL (`runs/top_33_34_partition_area.rst`): `make partition-views` at commit 159a1c2 on a fresh clone with an empty build folder, at 12 flow threads; its sign-off on that build at commit 4eb7442, whose partition flow is the same (`signoff run signoff/ldc_partition.toml -j 6 --record`), passed: `SIGNOFF PASS ldc_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record`. Top run 28 built the same RTL with the platform's list of barred cells, `BUFx2` hold buffers and a 14 ps hold margin (`runs/top_28_29_grid_clock.rst`, sign-off at commit 018f171).

| target | specification | top run 34 | top run 28 |
|---|---|---|---|
| setup at SS | no violation | WNS +18.2 ps (TT +218.8 ps, FF +278.4 ps) | +10.8 ps (TT +193.1 ps, FF +258.5 ps) |
| hold at FF (and SS, TT) | no violation | +8.0 ps at FF (a write-buffer stage link), +20.5 ps at SS, +13.5 ps at TT | +3.9 ps at FF (`wr_last`), +24.0 ps at SS, +13.6 ps at TT |
| slew | 320 ps | 301.8 ps at SS, 280.5 ps at FF | 280.6 ps at SS, 250.3 ps at FF |
| static IR drop | 0.5% | 0.30% (1.92 mV) | 0.36% (2.25 mV on VDD; VSS 0.34%) |
| utilization, final-floorplan check (taps left out) | 52% within 2 points | 53.4% (53.7% with taps as `signoff` counts) | **miss**: 57.1% (57.3%; 5,597 hold buffers after the tree) |
| cells | | 33,614 synthesized, 39,404 placed; 5,987.6 um2 | 34,052, 42,303; 6,606.9 um2 |
| power, workload at SS | | 25.6 mW | 26.8 mW |
| clock | | insertion 289 ps at SS, skew 77 ps, port skew 20.5 ps, slew 54.2 ps (at most 60) | 293 ps, 66 ps, 25.4 ps, 42.1 ps |
| routing, DRC, LVS | clean | 0 router violations, 0 opens and shorts; DRC and LVS pass | the same |

![Row end beside the east SRAM of top run 28's partition: cells grey, clock cells red, row end green, M5 straps yellow (VDD) and orange (VSS), M2 to M5 via stacks blue, SRAM dark blue](doc/images/ldc_partition_run28_row_end.png)

Top run 32, on this commit's RTL and top run 28's partition views (`make top-eco` at commits bfc21ef and cba5cfc on top run 31's build, then `signoff run signoff/shale_ldc.toml -j 12` at commit cb58333, whose pending file lists the setup miss): `SIGNOFF FAIL shale_ldc (not signed off): 28 passed; failed: record; open: slack`. Top run 29 was on top run 26's partition views, at commit 6c2928a.

| target | specification | top run 32 | top run 29 |
|---|---|---|---|
| setup at SS | no violation | **miss: -79.4 ps** at 18 of 9,600 endpoints (TNS -545.5 ps), `evt_valid_west[2]` to `u_regs/log_beat` and other paths into the register block's error log and the router's credit counters; TT +95.6 ps, FF +190.4 ps; shift mode +258.2 ps | +0.06 ps (TT +168.1 ps, FF +257.8 ps); shift mode +278.5 ps |
| hold at FF (and SS, TT) | no violation | +2.2 ps at FF (a scan link), +34.8 ps at SS, +18.5 ps at TT | +1.7 ps at FF, +30.2 ps at SS, +16.5 ps at TT |
| slew | 320 ps | 273.8 ps at SS, 234.1 ps at TT, 217.8 ps at FF | **miss: 339.8 ps at SS**, 5 pins |
| static IR drop | 2.0% at the top | 1.42% on VSS (8.96 mV at `u_partition1`), 1.38% on VDD | **miss: 2.016% on VSS**, 1.96% on VDD |
| port skew | within 47.15 ps of the mean | 29.6 ps at SS (589 port registers); control clock 13.4 ps | 38.3 ps; 23.6 ps |
| clock slew, typical | at most 60 ps | 45.6 ps | 47.1 ps |
| partitions signed off (levels) | | passes: top run 28's partition | **fails**: top run 26's partition |
| routing, DRC, LVS | clean | 0 router violations, 0 opens and shorts; DRC (249 of 1,241 windows) and LVS pass | the same |
| power, workload at SS | | 147.4 mW for the whole block | 143.5 mW |
| cells | | 13,816 synthesized, 32,653 placed at the top; 138,475 over all levels | 13,816, 31,341 |
| record | the figures recorded in `runs/signoff.csv` | **fails**: recorded for top run 20 (die and core area, cell area, power, setup slack, bench cycles) | fails, the same |
| flat timing, own check | no violation | **miss**: setup -79.4 ps at SS (the top's own miss), and -15.8 ps across the partition edges at `mram0_rdata[21]` into partition 0, which the view passes; hold +2.2 ps at FF, +19.3 ps across the edges | **miss**: setup -3.2 ps at SS, hold -2.6 ps at FF, inside partition 3 |

The setup miss is on long paths inside the top whose data cells are all SLVT. Top run 33 added setup repair on the reroute session's global routes (commit 549b484): it read -38.1 ps there and -84.4 ps on the detailed route's extraction, and the last repairs left -79.9 ps (TNS -520.5 ps), every endpoint in the register block's error log, from `evt_valid_west[2]` and `evt_uncorrectable_west[2]`. The RTL puts that west event register beside the register block, but the placer had spread it from 99 to 517 um along the 722 um strip, 310 um from the error log at its worst. Commit 4eb7442 holds it, the error log's registers and the cells between them in a region 40 um wide east of the ingress SRAMs until the clock tree; on top run 31's floorplan placed again with it, the error log had +145.2 ps of setup on placement estimates instead of -207.1 ps, and the worst path of the top -57.0 ps (TNS -0.11 ns) instead of -207.1 ps (TNS -2.87 ns) (`runs/top_33_34_partition_area.rst`). Top run 35, on run 34's partition with the region, met setup in its route session's repair on fresh global routes (+25.7 ps); it had not finished its repair stage when this README was written.

![Top run 32 after its repair stage: partitions and SRAMs dark blue, ingress queue yellow, register block red, return merge orange](doc/images/shale_ldc_run32_routed.png)

Both levels on the RTL before the mends (top runs 20 and 24), except the throughput row's first column:

| target | specification | partition (`top_20_release`) | top (`top_20_release`, repair stage's database) | top (`top_24`, not signed off) |
|---|---|---|---|---|
| core clock 943 ps, setup at SS | no violation | WNS +16.5 ps, TNS 0 (FF +321.6 ps) | WNS +3.7 ps, TNS 0 (TT +178.0 ps, FF +269.2 ps); shift mode +266.1 ps. **Flat: -152.1 ps**, TNS -1,079.1 ps | WNS +0.4 ps, TNS 0 (TT +170.0 ps, FF +260.6 ps); shift mode +260.8 ps. Flat: **-0.0 ps** (a miss under 0.05 ps), TNS -0.0 ps |
| hold at FF (and SS, TT) | no violation | WNS +4.4 ps at FF, +22.8 ps at SS | WNS +0.8 ps at FF (a scan link), +16.2 ps at TT, +29.6 ps at SS. **Flat: -10.8 ps at FF**, -8.0 ps at SS | **miss: -5.3 ps at FF** (148 endpoints, `mram3_rdata` into partition 3), +15.2 ps at TT, +17.6 ps at SS. Flat: **-1.3 ps at FF** at one endpoint, +2.0 ps across the partition edges; +6.7 ps at SS |
| write beats of writes not declined / read beats returned | at least 0.98 a cycle | this commit's RTL: 1.0000 in the worst of three 10,000-cycle windows, 0 lines declined / 0.9996 (bench) | **miss on their RTL**: 0.9318 kept write beats in the worst window, 639 lines declined (this bench on the partition RTL of commit 72be270) | same RTL as run 20 |
| clean-read latency | at most 7 cycles | 6 | 6 (bench); 6 register stages on the final netlists | 6 (bench); own check not finished on run 24 |
| partition utilization | 52% | **miss**: 54.3% on the final database, 54.6% with taps as `signoff` counts | | |
| channels between partitions | at most 12 um | | 10.0 um | 10.0 um |
| SLVT share | at most 35% of cells | 14.6% | 7.6% (13.3% over the whole block) | 8.2% (13.4% over the whole block) |
| static IR drop | 2.5% a rail (0.5% partition, 2.0% top) | 0.35% (2.2 mV) | 1.99%; sum with the partition 2.34% (`make ir-sum`) | 1.99% (12.5 mV); sum 2.34% (`make ir-sum`) |
| clock slew, typical | at most 60 ps | met | met: 51.7 ps | met: 59.1 ps |
| port skew | within 47.15 ps of the mean | 23 ps | met: 41.8 ps at FF, 41.2 ps at SS | **miss: 64.9 ps** at SS (5 of 588 registers) |
| slew and capacitance | Liberty's and the SDC's limits | met | met: 0.306 ns at SS (at most 0.32); 11.7 fF | met |
| DRC / LVS | clean | 0 violations / clean | clean (the deck on 249 of 1,241 windows) / clean (metal and vias traced to the pins; the kit has no LVS deck) | 0 violations / clean |
| routing | no overflow, no router violation | 0 overflow, 0 violations | 0 overflow in the repair stage's global routes, 0 router violations; sign-off: 0 opens, shorts or rule violations | 0 overflow, 0 router violations; sign-off passed |
| power, workload at SS | | 26.1 mW | 141.2 mW for the whole block | 141.4 mW for the whole block |
| cells | about 23,000 a partition, 13,000 top | 37,449 placed (31,635 synthesized) | 13,805 synthesized at the top | 13,805 synthesized, 33,537 placed at the top |
| outline | | die 171.612 x 100.98 um (17,329 um2), core 170.532 x 99.9 um (17,036 um2) | die 722.142 x 162.54 um (117,377 um2), core 721.062 x 161.46 um (116,423 um2) | die 722.142 x 167.94 um (121,277 um2), core 721.062 x 166.86 um (120,316 um2) |

Clock of the routed partition: insertion 295 ps at SS (173 ps at FF) at the registers' mean, skew 93 ps, port skew 23 ps (partition run 7; run 20's sign-off repeats its figures). Clock of the top: port registers within 41.8 ps of their mean (435 ps at FF, 714 ps at SS) in top run 20. Coverage of the bench on this commit's RTL: 99.8% of lines and branches over the whole RTL; mutants 96.7% caught over all modules and 95% in control logic (29 of 30 and 19 of 20).

Top run 20 came out otherwise than runs 17 to 19, which ran the same flow on another machine: run 19's two open pins (a slew of 0.3215 ns, a clock slew of 78.3 ps) do not exist in it, and its last repairs met both limits by swaps.

![Routed top of run 20 (repair stage): partitions and SRAMs dark blue, ingress queue yellow, register block red, return merge orange, spare clock leaves magenta](doc/images/shale_ldc_routed.png)

## Partition views and flat timing

The partition's Liberty views come from OpenROAD's `write_timing_model`. Three things in that model differ from what the partition sees at the top, and each made the top's sign-off optimistic at the partitions' edges, where our own flat timing of both levels fails on top run 20:

- Each input gets one setup and one hold value, taken at one input slew, and no slew limit. On top run 20 half of the 2,312 partition inputs see over 86 ps at SS, a tenth over 453 ps and the worst 1.3 ns.
- The constraints' derates (5% OCV, 10% on the SRAMs) are left out of every arc. At the top the partition's clock-to-output arcs are derated like any cell, but its setup and hold values are not: 10 to 13 ps of hold and about 11 ps of setup lost at FF, 17 to 23 ps and 17 ps at SS.
- The clock pin is taken at an ideal slew, while the top's tree brings it 117 to 122 ps at the outer partitions (about 20 ps at the inner ones), which delays the partition's own tree by about 15 ps.

`flow/tcl/abstract.tcl` now writes each view at input slews of 0 to 320 ps and at clock slews of 0 and 130 ps, reads each input's worst setup and hold slack with and without the derates, and `flow/view_tables.py` merges all of it into setup and hold tables indexed by the clock pin's and the input's own slew, shifted by the lost derate, with 320 ps as each input's limit, and clock-to-output tables indexed by the clock pin's slew (commits 56a577b and 3de28b1, `doc/flow.rst`). Timed on top run 20 with sign-off's netlist and parasitics (`runs/top_20_release.rst`):

| | single-value views (signed off) | views of commit 3de28b1 | flat, own check |
|---|---|---|---|
| setup at SS across the edges | +3.7 ps | -144.7 ps | -152.1 ps (TNS -1,079.1 ps) |
| hold at FF across the edges | +17.0 ps | -4.9 ps | -10.8 ps (TNS -1,067.8 ps) |
| hold at FF, register paths across the edges | | +20.0 ps | +17.1 ps |

The views now follow flat timing to within 3 to 7 ps. The worst hold crossing is a port path, `mram3_rdata[172]` into partition 3, whose hold value at the pin was 110.7 ps in the old view against 139.1 ps flat. No top has yet been signed off on these views: top runs 21 to 23 built their bases on them and were stopped in the repair stage (below).

## What is closed and what is open

Closed, as of the commit that carries this README:
- Specification, plan, ECC code and design review (`doc/`), Murphi models (`make model`), the whole RTL, the self-checking bench and reference model.
- RTL freeze at commit 6eba026 (`runs/rtl_freeze.rst`), with two changes after it: `current_declined` in the ingress queue is reset (commit 814b5a5), for the reset simulation's report, and the mends of five faults seen at the ports (commits e36be52 to f3ce3b7, design review P1 to P5). The router now serves scrub and tag-pipeline reads in turn, the write buffer's drain and the scheduler's bind pick serve every request within a bounded wait, a visible restore supersedes only reads that have read MRAM, and the drain overlaps its staging, so that the sustained load keeps at least 0.98 write beats a cycle: 1.0000 in the worst of the bench workload's three 10,000-cycle windows, though a window of another random stream can still decline a few lines. Each fault has a bench case that fails on the RTL before its mend (`runs/top_25_26_port_faults.rst`).
- `ldc_partition` on this commit's RTL (top run 34, `runs/top_33_34_partition_area.rst`): SIGNOFF PASS in both modes at every corner, at 53.4% utilization by the final-floorplan check (50.1% after placement), with a strap pair of the core's grid 0.5 um inside each row end beside an SRAM (IR drop 0.30% against 0.5%), the small `*xp*` cells in synthesis (the weakest barred), HB delay cells in the hold repair after the tree, and hold and slew margins of 12 ps and 30%. Top run 28's partition, signed off before it on the same RTL, counted 57.1%.
- `shale_ldc` on this commit's RTL, on top run 28's partition (top run 32, `runs/top_31_32_grid_clock_vt.rst`): every check of the top's sign-off passes but setup at SS and the record, among them hold at every corner, slew (273.8 ps at SS, where top run 29 had 339.8 ps), static IR drop (1.42% on VSS, where run 29 had 2.016%), port skew, the levels check, routing, DRC and LVS. The grid's M7 straps stand every 5.4 um, the repair stage routes the whole top at SS after its hold repair, and the clock tree's buffers take their SLVT twins in the hold session.
- `ldc_partition` from RTL to GDS on the RTL before the mends, with scan (four chains), clock tree, routing, fill, an SLVT swap stage on the routed database, and its views for the top, one Liberty a corner from the routed database: SIGNOFF PASS in both modes at every corner (partition run 7's figures, repeated in top runs 14 and 17 to 20).
- `shale_ldc` from RTL to GDS on the RTL before the mends (top run 20): the ingress SRAMs facing a 30 um channel, scan (20 chains through both levels), the tree with the control clock gate moved up its driver chain, leaf buffers moved to registers that the tree builder left across an SRAM, spare clock leaves for the interface ECO, M5 straps at 2.7 um, global routing with 0 overflow, detailed routing with 0 violations, fill and GDS with the partitions' GDS merged in, then the repair stage on the routed database (`make top-eco` as run 20 ran it: hold at FF; clock leaves whose loads spread over 40 um split, slew and setup at SS on fresh global routes and the whole top routed again; hold at FF again and the whole top routed again; then the last repairs by threshold-voltage swaps). SIGNOFF PASS in both modes at every corner, timed through the partitions' single-value views.
- `make signoff` from a clean checkout, end to end in one go (top run 20 at commit 78e4478, 4 hours 19 minutes on 15 cores). At this commit the top's flow differs. Top run 24 went through all of it, from a fresh clone with the partition's build copied, but in four attempts as its faults were mended (commits 4e6dede to 938f71a), not in one go.
- The bench passes on this commit's RTL; sign-off's gate-level runs of every bench test from three random starts and all ones pass on the synthesized and final netlists of top run 32 (and of top run 20 on the RTL before the mends). Mutants and coverage are in CI. The mutants check passes its bars with two survivors on this RTL: the rotating restore pick's mask and the reset value of the drain's pass count (the first of the 30 drawn over all modules, the second of the 20 drawn in control logic). The bench drives `scan_in` at random in every functional run, the assertion behind the scan multicycle paths in functional mode.
- Own checks on the final netlists and layouts of top run 32 and top run 28's partition (`doc/own_checks.rst`, `make -k own-checks`): scan shift through all 20 chains of both levels (35,051 flops at the top), clean-read latency (6 register stages), the four-state reset simulation and the IR sum (0.36% + 1.42% = 1.78% against 2.5%) pass; channels, SLVT shares and pin sides pass; partition utilization (57.1%) and flat timing miss (below). On top run 34's partition, with top run 33's final top (no top has been finished on it), the final-floorplan check, scan shift, clean-read latency and the reset simulation pass: partition utilization 53.4%, SLVT 21.2% of the partition's cells, channels and pin sides as before.
- Partition views that follow flat timing at the edges to within 3 to 7 ps: setup and hold tables by the input's and the clock pin's slew, shifted by the derates that the timing model leaves out (`flow/view_tables.py`, with its faults in `tests/cases/view_tables`).
- The ECO trial on a routed top: pins, registers and the leg moved on top run 20's routed base and the whole top routed again with 0 overflow and 0 violations; the spare leaves keep the moved registers' clock slew at 47.5 ps at typical.
- Flow stages, and the steps of the top's repair stage, are redone when the content of their inputs changes, hook scripts included, rather than by file dates (`scripts/stage_stamp.py`, `doc/flow.rst`).

Open (each in `signoff/pending` with its figure):
- The top on this commit's RTL is not signed off, and no top has been finished on top run 34's partition, so the block is not yet laid out once on both levels' present flows. Top run 32 (`runs/top_31_32_grid_clock_vt.rst`), on top run 28's signed-off partition, passes every check of its sign-off but setup at SS (-79.4 ps at 18 endpoints inside the top, into the register block's error log and the router's credit counters) and the record check (figures recorded for top run 20, which only a release's sign-off with `--record` records again). Top run 33, with the setup repair on the reroute session's global routes, ended at -79.9 ps at the error log alone (own timing after the last repairs; the global routes read those paths 46 ps optimistic). The cause is the west event register's placement; commit 4eb7442 holds it by the register block, which met the error log's paths on placement estimates. Top run 35, the top on run 34's partition with that region, was started at commit 4eb7442: its route session's repair on fresh global routes met setup at SS (+25.7 ps, own timing, where top run 31 on run 28's views ended at -53.1 ps) and its detailed route came out with 0 violations; its hold session found -62.8 ps at FF on the mram read data into the partitions and put in 2,690 hold buffers (302 in top run 33), since run 34's partition no longer carries the surplus hold delay of run 28's there, and the reroute session's repair on fresh global routes then ended at -48.7 ps of setup at SS on those same paths (TNS -15.4 ns). The top's cross-corner skew between its own registers and the partitions' (next bullet) leaves those paths too narrow a window, and is the next thing to mend. Its repair stage had not finished when this README was written, so no top with the region has been routed in full or signed off. Top run 29's slew and IR misses are gone in run 32: the reroute session repairs slew at SS after the hold repair, and the top's M7 straps stand every 5.4 um.
- The mram read data at the partitions' edges have a narrow window between setup at SS and hold at FF. Top run 28's partition puts seven hold buffers and its port buffer between `mram_rdata[127]` and its register (274 ps at SS, 130 ps at FF), where its own sign-off leaves +62.9 ps of hold at FF, so its view asks about 100 ps more at SS than top run 26's; and the top's tree clocks its registers through a chain of cells and the partitions through long wires, so the partitions' registers run about 100 ps ahead of the top's at SS and about 48 ps behind at FF. Before the clock tree's buffers took their SLVT twins, own timing of top run 31 read setup -61.9 ps at SS into partition 3 and hold -14.4 ps at FF into partition 0; with them +20.6 ps and +3.4 ps, and top run 32's sign-off passes them. Why the partition's hold repair left that much delay was not traced; top run 34's partition repairs hold with HB delay cells at a 12 ps margin, and its views have not yet been timed at the top.
- The routed repair of top run 27 (`flow/tcl/eco_partition_route.tcl`, `make partition-eco-route`, outside the build and CI) is not needed by top run 28's partition, whose grid reaches the row ends. It ran at commit 495bdf7 on top run 26's routed partition, and its detailed route did not come out clean (about 600 spacing violations beside clock nets with the tree's non-default rule, cause not found).
- Partition hold margin at the MRAM read data: the partition holds `mram_rdata` and `mram_rvalid` from 20 ps ahead of its mean clock (commit 29fc148), for top run 24's hold miss at FF behind the `mram3_rdata` ports. Top runs 29 and 32, on partitions with it, pass hold at FF there.
- Hold at FF at the top: top run 24 missed by 5.3 ps on 148 partition 3 inputs behind the `mram3_rdata` ports, in both modes; top runs 29 and 32 pass hold at every corner (the ports' delays refer to the port register nearest the mean clock arrival, which moves with each routing of the clock tree, so the margin there changes from run to run).
- Port skew at the top: top run 24 had 64.9 ps at SS against 47.15 ps at 5 of 588 port registers of the return merge; top runs 29 and 32 pass (38.3 and 29.6 ps).
- Flat timing of both levels (`make flat-timing`): top run 32 fails it on the top's own setup miss (-79.4 ps at SS) and by -15.8 ps at SS across the partition edges at `mram0_rdata[21]`, which the partition's view passes, so the views are that much optimistic there; hold passes (+2.2 ps at FF). Top run 29 with run 26's partition failed inside partition 3 (setup -3.2 ps, hold -2.6 ps), top run 24 by little (setup -0.0 ps at SS, hold -1.3 ps at FF), top run 20 by far (setup -152.1 ps at SS, hold -10.8 ps at FF across the edges).
- The top's floorplan grew 5.4 um in height (die 722.142 x 167.94 um), after top run 23's global route sent 73 nets from partition 0's pins under the ingress SRAMs around the whole partition (`doc/images/shale_ldc_run23_detours.png`, `runs/top_23_24_floorplan.rst`). On the taller floorplan run 24's routes stay in the gap under the SRAMs (`doc/images/shale_ldc_run24_p0_write_data.png`), its base reads -112.2 ps of setup at SS instead of -2,588.2 ps, and the routed repair stage meets setup (+0.4 ps at SS).
- Partition utilization against 52% within 2 points is met by top run 34's partition (53.4% final, 50.1% placed), on which no top has been finished yet; top run 32's build, on run 28's partition, counts 57.1%. The floorplan check holds the placed partition to the same 52% within 2 points, and run 34's tree, hold repair and later repairs add 3.3 points, so the window is narrow at both ends: with every `*xp*` cell free the placed partition came out at 49.8%.
- Design review R8: the ECO trial on top run 20's routed base, with the response pins, the 530 registers and the leg's buffers moved and the top routed afresh (0 overflow, 0 violations), shows the spare leaves driving the moved registers at 47.5 ps of clock slew at typical against 60 ps. Sign-off's clocks check of that database still fails: port skew 55.5 ps at SS against 47.15 ps, at unmoved ingress registers, with the mean 10 ps later than in the base, and 85.5 ps of clock slew at register-block pins whose clock wires the trial routed afresh. Its electrical check fails on the moved registers' scan enables and scan links, which the ECO has to rebuffer (`runs/top_eco_move_trial.rst`).
- Cell counts are above the plan's estimates; the locked cell ceilings (46,000 and 26,000) are met.
- Two mutants of the draw survive on this RTL: the rotating restore pick's mask and the reset value of the drain's pass count. They change only orders that ordering rules 4 and 5 leave free, and no check from the specification was found for them. The third survivor of commit f3ce3b7, the forward pointer's update, is caught by the pressure run's forward-turns case (commit 3ea6e0e).
- `duplicates` finds the bind pick's one-hot encoder in the bank scheduler the same shape as the write buffer's hit encoder. They were left as they are, since the partition was already being laid out.
- The scripts of the interface ECO's trial (`flow/tcl/eco_move_trial.tcl`, `make eco-trial`) ran on top run 20's routed base at commit ed1f8da and have not been run on a later layout. They start from the base routed in detail (`make top-final`), which the build no longer makes.

## Using it

Tools needed, all on the machine image: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3, and rumur from Debian for `make model`.

| command | what it does |
|---|---|---|
| `bash .ci/run` | what CI runs: bench, mutants and coverage, unit benches, the partition flow through placement with its gate and floorplan check, and the early sign-off of both levels |
| `make signoff` | both levels from RTL to GDS, then the `signoff` command at each level and our own checks (hours) |
| `make bench`, `make mutants`, `make unit`, `make model` | the bench checks, mutants, unit benches and Murphi models |
| `make partition-views`, `make top-grt` | the partition through the flow to its views, the top's base to its global route; `doc/flow.rst` lists every target |
| `make top-eco`, `make top-eco-rehold`, `make top-eco-touch`, `make eco-trial` | the top's repair stage from its base's global route, with its detailed routes (part of `make signoff`; each of its steps is kept while its inputs stay the same), the stage from its hold session or from its last repairs, and the trial of the interface ECO's register move |
| `make own-checks`, `make own-checks-selftest`, `make layout-checks-selftest` | our own checks and their bad-input self-tests |

The build goes to `build/`. Run records are in `runs/` (`runs/runs.csv`, `runs/signoff.csv` and one `.rst` a run).

