Top runs 33 and 34: the repair stage's setup repair on global routes, the event log's region, and a smaller partition
=====================================================================================================================

Top run 32 left the top on the mended RTL with one sign-off miss of its own, setup at SS inside the top, and the partition of top run 28 at 57.1% utilization by the final-floorplan check, against the specification's 52% within 2 points (``runs/top_31_32_grid_clock_vt.rst``). Run 33 carried commit 549b484's setup repair through the repair stage on run 32's build. Trials outside the build then found the cause of the top's setup miss in its placement and the sources of the partition's area, and run 34 rebuilt the partition with the fixes. All ran on a machine of 15 cores and 47 GB; the trials at 3 to 6 flow threads in scratch folders beside the build, run 33 and run 34 at 12 flow threads, side by side, so their stage times are those of a shared machine.

Run 33: setup repair on the reroute session's global routes
-----------------------------------------------------------

``make top-eco`` in a clone of commit 3250451 (the same top flow as commit 549b484) on run 32's build folder, with top run 28's partition views. Only the reroute branch of ``flow/tcl/top_eco.tcl`` changed since run 32, so the route session's stamp was recorded again by hand (``scripts/stage_stamp.py step-record eco_route ...``) and its database kept; the hold session, the reroute session and the last repairs ran again.

::

    step                                           top run 32                     top run 33
    hold session                                   -19.8 ps to +20.0 ps at FF,    the same (302 hold buffers)
                                                   302 hold buffers
    reroute session, slew repair on global routes  148 pins                       148 pins, 246 buffers on 145 nets
    reroute session, setup repair on them          (none)                         335 endpoints: -38.1 ps, TNS -235.3 ps
                                                                                  (240 buffers removed, 602 cells resized,
                                                                                  106 inserted, 8 cloned)
    reroute session, detailed route                0 violations                   0 violations (55 minutes)
    last repairs, setup at SS on the extraction    -93.8 ps to -79.4 ps           -84.4 ps to -79.9 ps, TNS -520.5 ps
    last repairs, hold at FF                       +2.2 ps                        -4.8 ps to +3.8 ps

The repair on global routes read -38.1 ps; the same paths on the detailed route's extraction read -84.4 ps, so the estimate was 46 ps optimistic on them, and the run ends where run 32 did. Every endpoint left is in the register block's error log, all from ``evt_valid_west[2]`` and ``evt_uncorrectable_west[2]``:

::

    TOUCH evt_uncorrectable_west\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL (setup at u_regs/log_beat$_SDFFE_PP0P_/D, launch side, -84.5 to -79.9 ps)
    TOUCH: u_regs/log_set[7]$_SDFFE_PP0P_/D at -64.1 ps, no launch-side swap helps
    ...
    TOUCH: u_regs/log_way[0]$_SDFFE_PP0P_/D at -2.4 ps, no launch-side swap helps

Run 33's sign-off was not run: the fix below changes the top's placement.

Cause of the setup miss: the west event register's placement
------------------------------------------------------------

Top run 32's worst path at sign-off (``evt_valid_west[2]`` to ``u_regs/log_beat``, -79.4 ps) takes 923 ps from clock to data: four ``BUFx16f`` wire buffers and the error log's capture logic. The RTL has two event registers for this, one at the strip centre and a second, ``evt_*_west``, that its comment places beside the register block, so that the capture logic gets a short wire. Run 32's base (top run 31's placement) put the west register from 99 to 517 um along the 722 um strip, and the centre register from 93 to 545 um; the error log's registers sit at 101 to 112 um, east of the ingress SRAMs, by the register block's control pins on the west edge. ``evt_valid_west[2]`` stood at 417 um, 310 um from the log.

``flow/tcl/top_regions.tcl`` (commit 4eb7442) now holds the west event register, the error log's registers and their fan-in of six levels inside the register block (225 cells) in a region 40 um wide just east of the ingress SRAMs, from global placement to the clock tree; the top's own pre-CTS hook (``flow/tcl/top_cts_pre.tcl``) releases it, as ``flow/tcl/cts_pre.tcl`` releases the return merge's. A trial placed top run 31's floorplan again with it, on top run 28's partition views, at 6 flow threads, through the tree and the global route:

::

    figure                                                 top run 31's base        trial with the region
    setup at SS after placement, ideal clocks,             -207.1 ps, TNS -2.87 ns  -57.0 ps, TNS -0.11 ns
    placement estimates                                    (u_regs/log_set[7])      (u_scrubber.pass_count[2])
    the error log's worst endpoint, same estimate          -207.1 ps                +145.2 ps
    after the tree's repair                                -67.0 ps                 -32.3 ps
                                                           (router credit counter)  (u_partition2/mram_rdata[127])
    global route                                           0 overflow, 17.8% used,  0 overflow, 19.6% used,
                                                           834,338 um               918,716 um

The trial's placement ran at 6 threads and the base's at 12, so their wire lengths differ by more than the region alone explains. The repair stage has not run on a placement with the region.

Partition area
--------------

Top run 28's final partition counts 57.1% by the final-floorplan check (standard cells without taps and fill, plus the two SRAMs, over the 17,036 um2 core). Where it comes from, on its databases:

::

    stage                       count   what grew
    placement (3_5)             52.7%   7,925 scan flops 2,889 um2, logic 2,862 um2, 1,148 port buffers 84 um2
    after the tree and repair   56.8%   clock tree 281 um2 (1,031 BUFx12); 5,597 hold buffers (BUFx2) at a 14 ps margin
    final                       57.1%

The floorplan check holds the placed partition to 52% within 2 points too, so the window between placement and the final database is 4 points, and run 28's tree and hold repair took 4.1. Trials outside the build, each from top run 28's placement or from a synthesis of its RTL:

::

    trial                                             placed   after the tree     notes
    run 28 (BUFx2 hold buffers, 14 ps)                52.7%    56.8%              5,597 hold buffers
    HB delay cells for hold, 14 ps                             (not counted)      2,866 HB4xp67, 292.5 um2; the repair
                                                                                  stops at +10.5 ps at one endpoint
    HB delay cells, 12 ps                                                         2,082 HB4xp67, 212.5 um2
    HB delay cells, 8 ps                                                          1,485 HB4xp67, 151.6 um2
    tree buffers BUFx4, BUFx6f and BUFx12                                         the tree keeps its 1,031 BUFx12 and
                                                                                  adds 164 BUFx4: no saving
    synthesis with XOR2xp5 and XNOR2xp5               51.7%                       7,925 flops unchanged; setup +108.5 ps
                                                                                  on placement estimates (run 28: +35.0)
    synthesis with every *xp* cell but HB             49.8%    53.4% (HB, 14 ps)  below the check's 50% at placement;
                                                                                  setup -13.6 ps on placement estimates
    the same with xp33, xp25 and xp2 barred           50.1%    53.7% (HB, 14 ps)  setup +65.4 ps on placement estimates
                                                               53.0% (HB, 11 ps)

The platform bars every ``*xp*`` cell "to ease congestion"; the partition's global route used 37.0% of its resources in run 28. With a single delay cell allowed, the hold repair used 5,083 ``HB1xp67`` or 3,980 ``HB2xp67`` for about the same area as the ``HB4xp67`` it picks from all four (+3.3% to +3.5% of the design's area), so the area follows the margin and not the cell.

Commits 3250451 and 159a1c2 put into the partition's flow:

- synthesis and every later stage of the partition may take the ``*xp5``, ``*xp67`` and ``*xp75`` cells; ``*xp33``, ``*xp25`` and ``*xp2`` stay barred, for their slow edges and crowded pins, and the top keeps the platform's list (``PARTITION_DONT_USE`` in ``flow/flow.mk``; the partition's stages carry it in their stamps);
- the hold repair after the tree may take the four HB delay cells, which stay barred everywhere else (``HOLD_BUFFER_CELLS`` in ``flow/ldc_partition.mk``, ``flow/tcl/cts_post.tcl``);
- the hold margin of that repair is 12 ps (14 in run 28, 8 in run 26): sign-off read hold 8.5 to 10 ps below the margin in runs 26 and 28.

Run 34: the partition
---------------------

``make partition-views`` in a fresh clone of commit 159a1c2 with an empty build folder, at 12 flow threads, while run 33 and the trials ran beside it.

::

    step                                  top run 28                     top run 34
    synthesis (yosys's count, SRAMs in)   8,268.2 um2, 34,052 cells      7,740.2 um2, 33,616 cells (as the trial)
    placement, floorplan check            52.7%                          50.1% (passes)
    after the tree                        56.8%, setup met, 5,597        53.2%, setup met ("No setup violations
                                          hold buffers (14 ps)           found"), 2,285 hold cells (12 ps)
    global route                          0 overflow, 37.0% used         0 overflow, 35.9% used; setup +7.1 ps,
                                                                         259 hold cells more
    detailed route                        0 violations (18,359 after     0 violations (20,279 after the first
                                          the first pass), 1 h 47 min    pass, 3,821 after the second), 1 h 31 min
    last repairs (SLVT swaps)             setup +10.8 ps at sign-off     34 cells for setup, 3 drivers for slew, 0
                                                                         for hold; own reading +18.2 ps at SS,
                                                                         +8.0 ps at FF
    final database, floorplan check       57.1%                          53.4%

Detailed routing took 1 hour 31 minutes with run 33 and the trials beside it; run 28's took 1 hour 47 minutes beside top run 29. From synthesis to the views took 2 hours 20 minutes (07:02 after a start at 04:42).

Cells of the final partition by kind, in um2 (a count of the final database by instance name and master; taps and fill left out):

::

    kind                                     top run 28                top run 34
    scan flops and clock gates               2,915.2                   2,915.2
    logic, with placement and repair         2,882.3                   2,443.4
    buffers
    hold cells                               444.4 (6,096 BUFx2)       252.1 (2,544: 2,281 HB4xp67 from the
                                                                       tree's repair, the rest BUFx2 from
                                                                       the global route's)
    clock tree                               281.1                     293.2 (1,075 BUFx12)
    port buffers                             83.8                      83.8
    all standard cells                       6,606.8                   5,987.7

Sign-off, ``signoff run signoff/ldc_partition.toml -j 6 --record`` in run 34's clone at commit 4eb7442 (whose partition flow is that of commit 159a1c2), while the top's build ran beside it: ``SIGNOFF PASS ldc_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record``.

::

    check                                  top run 28                       top run 34
    setup at SS                            +10.8 ps                         +18.2 ps (wr_last_q to a line gate's enable);
                                                                            TT +218.8 ps, FF +278.4 ps
    hold at FF / TT / SS                   +3.9 / +13.6 / +24.0 ps          +8.0 / +13.5 / +20.5 ps (FF: a stage_beat1
                                                                            to stage_beat0 link; TT and SS: scan_in[1])
    slew, worst pin at SS / FF             280.6 / 250.3 ps                 301.8 / 280.5 ps (at most 320)
    capacitance                                                             16.8 fF at SS (at most 23.0)
    static IR drop                         0.36% (2.25 mV)                  0.30% (1.92 mV)
    port skew at SS                        25.4 ps                          20.5 ps (1,155 port registers)
    clock slew at TT                       42.1 ps                          54.2 ps (at most 60)
    clock insertion at SS, skew            293 ps, 66 ps                    289 ps, 77 ps
    cells synthesized / placed             34,052 / 42,303                  33,614 / 39,404
    cell area                              6,606.9 um2                      5,987.6 um2
    utilization as sign-off counts         57.3%                            53.7%
    power, workload at SS                  26.8 mW                          25.6 mW
    wire length                            406,183 um                       392,758 um
    routing, DRC, LVS                      0 violations; pass               0 violations, 0 opens and shorts; pass

``runs/signoff.csv`` holds the partition's figures that this sign-off recorded.

``doc/images/ldc_partition_run34_routed.png`` is run 34's final partition, drawn by ``flow/tcl/picture_boxes.tcl`` and ``flow/picture.py``: bank scheduler red, write buffer green, encoder yellow, decoder purple, flops of the partition's own level grey, SRAMs dark blue.

Own checks on run 34's final partition. The top has not been built on it, so those that take both levels ran with top run 33's final top, whose netlist and database take the partition through its ports alone:

::

    final floorplan PASS: partition utilization 53.4 %, channels 10.02 9.97 10.02 um, SLVT 21.2 % partition,
        14.5 % top, 20.1 % whole block, 4155 pins
    SCAN SHIFT PASS: partition 4 chains of 1981 to 1982 flops (3 inverting, 7925 flops), 2051 bits compared;
        top 20 chains of 837 to 1982 flops (13 inverting, 35051 flops), 14829 bits compared
    READ LATENCY PASS: 6 to 6 register stages from mram<p>_rdata to tp_rsp_data over 1024 data bits of 4 partitions
        (limit 7), 0 over, 0 unreached; partition alone 3 to 3 stages
    RESET XSIM PASS: 912 port samples in and after reset, 0 unknown

Not run on run 34's partition: flat timing and the IR sum, which need a top built on it, and the top's sign-off.

Weaknesses of run 34's partition:

- The placed partition counts 50.1%, 0.1 point above the floorplan check's lower bound, which CI holds at placement: 17 um2 less synthesized logic would fail it. The final count, 53.4%, is 0.6 point under the upper bound.
- Slew at SS rose from 280.6 to 301.8 ps (limit 320) and clock slew at typical from 42.1 to 54.2 ps (limit 60). The first follows the weaker cells; the second was not traced.
- The partition's hold repair uses ``HB4xp67`` on port inputs and scan links; how far its delay overshoots the need at the mram read data, as run 28's buffers did by about 49 ps at ``mram_rdata[127]``, has not been measured.

Run 35: the top on run 34's partition
--------------------------------------

``make top-grt bump-sources-check && make top-eco`` in run 34's clone at commit 4eb7442, on run 34's build, from 07:03, at 12 flow threads. The top was rebuilt from synthesis, since the partition's views changed, with the event log's region:

::

    step                                           top run 31 (run 28's views)          top run 35 (run 34's views, region)
    base, global route                             0 overflow, 17.8% used, 834,338 um   0 overflow, 19.0% used, 891,006 um
    clock session                                  23 leaf splits                       8 leaf splits
    route session, first slew repair               -89.2 ps, 1,494 buffers on 779 nets  -0.5 ps, 1,477 buffers on 775 nets
    route session, fresh global route              -163.7 ps                            -52.0 ps, TNS -928.0 ps
    route session, repair on it                    -53.1 ps, TNS -2,080.7 ps            +25.7 ps, TNS 0 (82 endpoints
                                                                                        repaired)
    route session, detailed route                  0 violations (46 minutes)            0 violations (12,878 after the first
                                                                                        pass), 59 minutes
    hold session, on the route's extraction        -19.8 ps at FF (run 33), 302 hold    -62.8 ps at FF, TNS -27,713 ps, 2,904
                                                   buffers to +20.0 ps                  endpoints, mostly the mram read data
                                                                                        into the partitions; 2,690 hold
                                                                                        buffers to +20.0 ps

    reroute session, fresh global route            -124.0 ps at SS (run 31)             -94.3 ps at SS, TNS -37,516.9 ps
    reroute session, setup repair on it            -38.1 ps, TNS -235.3 ps (run 33)     -48.7 ps, TNS -15,351.3 ps at 556
                                                                                        endpoints, the worst
                                                                                        u_partition3/mram_rdata[202]; 518
                                                                                        buffers removed, 982 cells resized

The hold session's misses moved from the partition's side of the mram read data to the top's. Run 28's partition left about 49 ps more hold delay than its budget asked at ``mram_rdata[127]``; run 34's partition meets the same budget with less, and the top's tree clocks the partitions' registers after its own port registers at FF (about 48 ps in top run 31), so the top's hold session now makes up the difference with 2,690 buffers where run 33 needed 302. Those buffers cost setup at SS on the same paths: the reroute session's repair on fresh global routes ended at -48.7 ps on the mram read data into the partitions, TNS -15.4 ns, removing 518 buffers on the way. The window between setup at SS and hold at FF on these paths is the top's cross-corner skew: its tree reaches its own registers through a chain of cells and the partitions' registers through long wires, so the partitions run ahead of the top at SS and behind it at FF (about 100 ps and 48 ps in top run 31). Run 28's partition hid the FF side with surplus hold delay, and paid for it at SS and in area. The next step is the top's tree, so that the partitions' registers and the top's own agree at both corners, rather than more hold delay on either side.

The repair stage was in its reroute session's detailed route when this record was written (09:05, after a start at 07:03); its last repairs, the top's sign-off and the own checks that need both levels (flat timing, the IR sum) have not been run on this pair of partition and top.
