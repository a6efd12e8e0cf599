Top runs 23 and 24: wires around partition 0, and a taller top region
=====================================================================

Run 23's route session (``runs/top_22_23_repair_stage.rst``) ended at -175.0 ps of setup at SS on its global routes and routed in detail with 0 violations. This record starts from its routed database, ``6_0_eco_routed.odb``, kept in run 23's build, and from probes on it. Run 24 is the first top built on the taller floorplan that came out of them.

The route session's routed database
-----------------------------------

Timed with its own extracted parasitics at SS (probe on run 23's build, the rehold session's SPEF), the route session's result is far worse than its global routes said::

    worst slack max -1476.83
    tns max -25603.98
    u_partition0/wr_data[20] (ldc_partition) 1357.2 2834.0 -1476.8 (VIOLATED)
    u_partition0/wr_data[75]              320.00 3082.33 -2762.33 (VIOLATED)   (max slew)

Every failing endpoint is a write-data input of partition 0. The wires were measured from the database's DEF: of 33,658 nets, 53 carry more than twice their pins' half-perimeter plus 40 um of wire, and 22 of them, all into partition 0's write data, run around the whole partition, through the channel to partition 1, under the partition and up the die's west edge::

    net        wire       half-perimeter of its pins
    net22116   629.8 um    43.5 um   (into wire24289, then u_partition0/wr_data[...])
    net22111   596.8 um    71.0 um   (u_partition0/wr_data[75])
    net22276   560.8 um    88.3 um   (u_partition0/wr_data[14])
    net24353   522.6 um   123.2 um   (u_partition0/wr_data[44])

``doc/images/shale_ldc_run23_detours.png`` shows these 22 nets at the west end of the die. Their pins on partition 0 lie between x = 15 and 55 um, under the two ingress SRAMs or in the channel between them. Top run 20's final database, with the same floorplan, has 5 nets over that measure and none around a partition. Run 23's routed base has 129, many of them around partition 0.

Cause
-----

The ingress SRAMs block M1 to M4 and stood 2.28 um above partition 0's north edge. Every wire from the partition's pins under them has to cross eastwards on M6 over the SRAMs, in that gap, or in the 6 um band of rows above the SRAMs. Probes of the route session up to its fresh global route (6 threads, run 23's build) count the partition 0 pins whose global routes dip below the partition's top edge:

::

    global route of the route session            pin nets below the edge   overflow   setup at SS before repair
    as in the flow                               73                        0          -1,410.4 ps
    west of partition 0 obstructed (M2 to M6)    9                         126        -888.5 ps

With the way round the partition closed the route overflows, so the crossing at the SRAMs is over its capacity and the global router's way out is the detour. At x = 80 um, over the east SRAM, the route's guides cross on M6 462 times in the 46.8 um of the SRAM's height. Repair on the global routes then placed repeaters along the detours (187 under partition 0 and 61 in the channel to partition 1, all of the route session's repair), and the detailed route made the rest of them longer. A third trial ran run 23's route session again with M2 to M4 in the gap cut to a fifth for the global route (``set_global_routing_region_adjustment``). Its global route reported 8.5 million M4 resources instead of 1.16 million and overflowed by 61, and it was stopped there.

The die is now 5.4 um taller, 722.142 x 167.94 um (commit 4e6dede). The SRAMs stay at the top of the region, so the gap under them is 7.66 um and about 260 more horizontal tracks cross at the SRAMs. The bumps and their source points do not change (``make bump-sources-check``).

Hold repair on global routes
----------------------------

The rehold session repairs hold on the route session's extracted wiring and then routes the top afresh. In run 23 that fresh route read -82.9 ps after a repair to +20.0 ps. A trial repaired hold on fresh global routes inside an incremental route instead, as the route session repairs setup (probe on run 23's routed database, 4 threads). The fresh global route had 0 overflow and read -65.7 ps at FF against -60.7 ps on the extracted wiring. Repair reached -38.2 ps (TNS -3.7 ns) after 670 iterations and 1,930 buffers, at ``u_regs/write_data[10]/SI``, and then went on inserting and removing buffers with TNS unchanged. It was stopped after 1,740 iterations. ``-max_iterations 3`` and ``-max_passes 1`` did not stop the same loop in a hold repair on placement estimates of run 23's base (over 1,960 iterations at -4.987 ps on ``tp_rsp_id[0]``). The rehold session therefore keeps its repair on the extracted wiring (commit 6c10b04).

Run 24
------

Run 24 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=6`` on a fresh clone at commit 4e6dede, at 12 flow threads, with the partition's build copied from run 23. The stage stamps kept the partition through ``finish``, and its swap stage, views and sign-off ran again. The views came out byte for byte those of run 23, and the partition's sign-off read ``SIGNOFF PASS ldc_partition: 27 passed``. The top stopped in detailed placement (``DPL-0036``, three cells inside the return merge's region), which commit 576b685 mends. From then on the top half of ``make signoff`` ran by hand in the same clone (``make top-final bump-sources-check && make top-eco``, then ``signoff run signoff/shale_ldc.toml -j 8 --record`` and ``make own-checks``), with the commits pulled in as they landed. The base of attempt 2 (576b685, repair stage of 6c10b04) ran from synthesis at 16:34 to GDS at 17:18.

::

    step (setup at SS, hold at FF)              run 23                         run 24
    base global route                           0 overflow, 15 min             0 overflow, 2 min
    base detailed route                         0 violations                   0 violations
    nets over twice their half-perimeter        129                            12, none around a partition
    base setup / hold                           -2,588.2 ps / -715 ps          -112.2 ps / -42.9 ps
    route session, slew repair on the wiring    -1,082.4 ps (2,170 buffers)    -54.6 ps (1,948 buffers)
    route session, fresh global route           -1,410.4 ps                    -199.8 ps, 0 overflow
    route session, repair on it                 -175.0 ps, TNS -2,370.4 ps     -118.0 ps, TNS -295.0 ps (4 endpoints)
    route session, routed and extracted         -1,476.8 ps                    +6.4 ps, TNS 0; 5 nets over the measure
    rehold, on the extracted wiring             -60.7 ps, 745 buffers          -22.1 ps, 124 buffers to +20.0 ps
    rehold, fresh global route                  -82.9 ps, overflow 41          -19.6 ps, 0 overflow
    rehold, detailed route                      208 violations (stopped)       0 violations
    last repairs                                                               hold -0.7 to +1.8 ps (1 swap), setup +10.2 ps

The top's sign-off on attempt 2 failed one check::

    FAIL  slack        40 of 42 items passed, 125 s
          fail hold/func/FF: -0.015357 ns (at least 0), mram3_rdata[249] to u_partition3/mram_rdata[249]; 276 of 9596 endpoints miss, by 2.822 ns in all

The ports' input and output delays refer to the port register nearest the mean clock arrival (``at_mean_arrival``). The SDC that the repair stage writes and reads keeps the register chosen on the base (``u_return_merge/slot_pipe[8]``), and sign-off chose ``u_return_merge/out_return[175]`` on the final clock tree, so the repair stage had met hold on paths that sign-off times against a later reference. Attempt 3 (commit 7a136c9) read the project's constraints again in the last repairs. They then saw -15.4 ps as sign-off did, and threshold-voltage swaps (447 in two passes) brought it only to -13.3 ps, since these are short port paths that need delay. Attempt 4 (commit 938f71a) reads the project's constraints again at the start of the rehold session, on the route session's extracted wiring: hold there read -22.1 ps with TNS -1,149.8 ps (against -488.8 ps with the base's reference), repair inserted 114 buffers to +20.0 ps, and the fresh global route read -8.0 ps with 0 overflow.

Attempt 4 routed the top in detail with 0 violations. The last repairs then read hold at -5.3 ps at FF after 250 swaps in two passes (the recheck session read -7.4 ps), and setup at +0.4 ps at SS. ``doc/images/shale_ldc_run24_p0_write_data.png`` shows the same write-data pins of partition 0 as the picture of run 23, now reached through the gap under the SRAMs. The top's sign-off (``signoff run signoff/shale_ldc.toml -j 8 --record`` at commit 938f71a, before the pending rows of this commit were added) failed two checks::

    FAIL  slack        40 of 42 items passed, 147 s
          fail hold/func/FF: -0.005272 ns (at least 0), mram3_rdata[236] to u_partition3/mram_rdata[236]; 148 of 9596 endpoints miss, by 0.3623 ns in all
          fail hold/shift/FF: -0.005272 ns (at least 0), mram3_rdata[236] to u_partition3/mram_rdata[236]; 148 of 9591 endpoints miss, by 0.3623 ns in all
    FAIL  clocks       13 of 16 items passed, 651 s
          fail port_skew/func/SS/clk: 0.064852 ns (at most 0.04715), u_return_merge/out_return[80]$_DFF_P_/CLK at 0.7602, mean 0.6953; 5 of 588 port registers over

Worst slack from its reports:

::

    mode    corner   setup        hold
    func    SS       +0.4 ps      +17.6 ps
    func    TT       +170.0 ps    +15.2 ps
    func    FF       +260.6 ps    -5.3 ps
    shift   SS       +260.8 ps    +17.6 ps
    shift   FF       +582.2 ps    -5.3 ps

The last repairs gave the leaf buffers of the three return-merge registers that stood 72.5 to 77.6 ps from the mean their SLVT twin, which left them about 64 ps from it. Every other check of the top passed or did not apply: ``SIGNOFF FAIL shale_ldc (not signed off): 27 passed; failed: slack, clocks``, with DRC 0 violations (2,111 s), LVS clean, routing with 0 router violations, IR 1.99% (12.5 mV), clock slew 59.1 ps at typical, power 141.4 mW, setup +0.4 ps at SS. ``--record`` wrote the run's figures into the clone's ``runs/signoff.csv``; they are not carried into this repository's, which holds signed-off runs.

Our own checks on run 24 (``make -k layout-checks`` in the clone; the scan shift, reset and latency simulations were still compiling when this record was written and are not reported):

::

    final floorplan   FAIL: partition utilization 54.3% (target 52% within 2 points); channels 10.02, 9.97, 10.02 um; SLVT 14.6% partition, 8.2% top, 13.4% whole block; 4,155 pins
    IR sum            PASS: 0.35 + 1.99 = 2.34% (limit 2.5%)
    flat timing, SS   FAIL: setup WNS -0.0 ps, TNS -0.0 ps, across the partition edges -0.0 ps; hold +6.7 ps
    flat timing, FF   FAIL: hold WNS -1.3 ps, TNS -1.3 ps, across the partition edges +2.0 ps; setup +249.3 ps

Still open after run 24: hold at FF on the mram ports into partition 3, whose reference register moves with every routing of the clock tree; port skew at the return merge; and a top built by ``make signoff`` in one go on this commit. Not run: the ECO trial on run 24's base.
