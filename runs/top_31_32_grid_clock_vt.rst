Top runs 31 and 32: the top on the signed-off partition, a denser M7 grid, a route at SS after the hold repair, and an SLVT clock tree
====================================================================================================================================

Top run 29 built the top on the mended RTL through its whole repair stage, on the views of top run 26's partition, and its sign-off failed on slew at SS (5 pins), static IR drop on VSS (2.016%) and the levels check (``runs/top_28_29_grid_clock.rst``). Run 31 built the top on the views of top run 28's partition, which is signed off, with two changes aimed at the slew and the IR drop. Its repair stage showed a third problem, the mram read data at SS and FF, and was stopped in its last route. Run 32 went on from run 31's route session with a fix for that. Both ran on a machine of 15 cores and 47 GB, at 12 flow threads, in clones whose ``build`` links to the build folder that holds run 28's partition and run 30's top base.

Run 31: grid and route
----------------------

``make partition-views && make top-grt bump-sources-check && make top-eco`` in a clone of commit 21f9ad2. The partition's stages and steps were kept by their stamps (ORFS wrote its final report of the partition again); the top was redone from its floorplan, since its grid changed.

M7 straps every 5.4 um (``flow/tcl/top_pdn.tcl``). Run 29's worst VSS node was the centre of partition 3, whose current comes up from its M6 supply pins through the M6-M7 via arrays under the top's M7 straps. Sign-off's own IR script of run 29, pointed at other databases with run 29's power per cell (own runs of its Tcl, not sign-off), read:

::

    database and grid                                   VSS drop        VDD drop
    run 30's placed base, M7 every 10.8 um (as run 29)  2.01% (12.7 mV)
    the same base, M7 straps twice as wide              1.86% (11.7 mV)
    the same base, M7 every 5.4 um                      1.40% (8.8 mV)  1.35% (8.5 mV)
    run 31's placed base (M7 every 5.4 um)              1.40% (8.8 mV)

Each partition's worst node stayed at its centre; with the 5.4 um pitch partition 1 is the worst (8.8 mV), partition 3 7.6 mV. Signal routes use 0.17% of M7 in the global route, which had 0 overflow with 12% less M7 resource; ``make bump-sources-check`` passed, since the M9 straps did not move.

A route of the whole top at SS after the hold repair (``flow/tcl/top_eco.tcl``, commit 21f9ad2). Until run 30 the hold session, with the fast corner alone, repaired hold and then routed the whole top afresh, and nothing repaired slew at SS on that route: run 29's five slew pins at SS came from it. The hold session now ends placed, and a reroute session with the slow corner alone removes every wire, routes globally, repairs slew and capacitance on those routes with the route session's margins (40% and 30%) and routes in detail.

::

    step                                         top run 29 (run 26's views)      top run 31 (run 28's views)
    base, global route                           0 overflow                       0 overflow, 17.8% used; 3,264 hold
                                                                                  buffers after the tree
    clock session                                30 leaf splits                   23 leaf splits (3 rounds)
    route session, first slew repair             -77.3 ps, 1,307 buffers          -89.2 ps, 1,494 buffers on 779 nets
    route session, fresh global route            -120.1 ps                        -163.7 ps, TNS -5,474.8 ps
    route session, repair on it                  +1.7 ps (300 iterations)         -53.1 ps at u_partition3/mram_rdata[127],
                                                                                  TNS -2,080.7 ps, 649 endpoints
    route session, detailed route                0 violations                     0 violations (46 minutes)
    hold session                                 -60.2 ps to +20.0 ps, 77         -19.8 ps to +20.0 ps, 93 buffers
                                                 buffers
    reroute session, fresh global route          (in the hold session, at FF)     -124.0 ps at SS, TNS -22,980.9 ps;
                                                                                  1 pin over the slew limit (333.3 ps)
    reroute session, slew repair                 (none)                           227 buffers on 139 nets; -135.2 ps

Run 31 was stopped in the reroute session's detailed route, once the cause of its setup misses was found.

The mram read data at the partitions' edges
-------------------------------------------

Every setup miss on run 31's hold session database, timed on fresh global routes at SS (an own script, 557 endpoints), was an mram read-data input of partition 0 or 3, the worst -125.2 ps at ``u_partition0/mram_rdata[17]``. These paths are a port, the top's port buffer and the partition's pin; no repair at the top reaches them. Own timing of run 31's clock-session database on fresh global routes, one corner a session, read:

::

    partition                          0          1          2          3
    mram read data, setup at SS        -9.4 ps    -36.2 ps   -37.2 ps   -61.9 ps
    mram read data, hold at FF         -14.4 ps   +22.0 ps   +24.1 ps   +33.7 ps
    partition outputs to the top, setup at SS: +101.5 ps from partition 3, +115.8 ps from partition 0

Two things make this window narrow.

- The partition of run 28 puts more delay on its mram read data than run 26's. Its slow view's rising setup value at ``mram_rdata[127]`` (clock slew 0, input slew 0) is +53.8 ps where run 26's was -45.2 ps, and its hold value +33.8 ps where run 26's was +119.7 ps. In run 28's partition that input passes seven hold buffers (``BUFx2_ASAP7_75t_R``) and its port buffer on the way to ``mram_rdata_q[127]``: 130 ps at FF and 274 ps at SS. In the partition's own sign-off setup, at SS, the path has +71.0 ps, and hold at FF +62.9 ps (own timing of the final partition with its parasitics, functional mode), so the flow's hold repair, at a 14 ps margin, left about 49 ps more hold delay there than it needs; which of its repairs (after the tree, after global routing) did so was not traced.
- The top's tree clocks its own registers through a chain of 14 delay buffers and about six levels, while the partitions' clock pins are fed through long wires, and cell delay grows more than wire delay from FF to SS. On the mram path into partition 3 the top's port register is clocked at 778 ps at SS and the partition's pin at 340 ps (early) to 383 ps (late), with about 293 ps of the partition's own tree behind it; at FF 387 ps against 256 ps and about 179 ps. So the partition's registers run about 100 ps ahead of the top's at SS and about 48 ps behind them at FF, and the ports' budgets refer to the top's port registers.

Run 29 passed these ports with run 26's partition, whose view left 100 ps more at SS.

With the tree's 554 buffers (``clkbuf`` and ``delaybuf``) given their SLVT twins, which share footprint and pins, the same timing read:

::

    partition                          0          1          2          3
    mram read data, setup at SS        +51.0 ps   +32.0 ps   +30.8 ps   +20.6 ps
    mram read data, hold at FF         +3.4 ps    +15.8 ps   +17.2 ps   +22.4 ps

The SLVT buffers' delay grows less from FF to SS, so the top's registers move earlier at SS by more than at FF.

Run 32: SLVT clock buffers
--------------------------

Commit bfc21ef makes that swap the first act of the hold session, in a session of its own on the route session's routed database that reads no constraints (``6_0_eco_swapped.odb``); the extraction, the constraints and the hold repair follow on it. Run 32 is ``make top-eco`` in a clone of that commit on run 31's build. The change touches only the hold session's branch of ``flow/tcl/top_eco.tcl``, so the route session's stamp was recorded again by hand (``scripts/stage_stamp.py step-record``) and run 31's route session kept; the route session's code is the same at both commits, and at a fixed thread count it repeats exactly.

::

    step                                         top run 32
    hold session                                 554 clock buffers swapped; -19.8 ps (TNS -3,453.1 ps, 2,684
                                                 endpoints) to +20.0 ps, 302 hold buffers
    reroute session, fresh global route          -70.5 ps at SS, TNS -5,339.1 ps
    reroute session, slew repair                 246 buffers on 145 nets; -81.1 ps
    reroute session, detailed route              0 violations
    last repairs (swaps), on their extraction    setup at SS -93.8 ps (TNS -1,091.8 ps, 23 endpoints) to
                                                 -79.4 ps (27 data-path and 2 launch-side SLVT swaps; the
                                                 other cells on those paths were SLVT already); hold at FF
                                                 met (2 swaps); 0 drivers over 310 ps of slew

The first pass of the last repairs stopped on an assertion inside the timer in the launch-side pass, which read a path found before the previous swaps; commit cba5cfc lists the endpoints and startpoints before any swap, and ``make top-eco`` at that commit kept the route and hold steps by their stamps and ran the last repairs again.

Where the setup miss comes from. Own timing at SS with the extraction of the route session's detailed routing (``6_0_eco_routed.spef``, the same wires in both databases) read -42.6 ps (TNS -421.7 ps) on the route session's database and -34.1 ps (TNS -258.1 ps) with the clock buffers swapped; in both the worst endpoints are the register block's error log and the router's credit counters, and the mram read data pass with the swap. After the hold session's 302 hold buffers (and the legalization around them) and the reroute, the same endpoints read -93.8 ps at the last repairs' start. The reroute session repairs slew alone. Commit 549b484 adds the route session's setup repair (25 ps margin, at most 300 iterations) to it; an own run of those commands on run 32's hold-session database (``6_0_eco_reheld.odb``, wires removed, a fresh global route at the flow's settings) took setup at SS from -70.5 ps to -38.1 ps (TNS -5,339.1 ps to -235.3 ps), with 106 buffers inserted, 240 removed and 602 cells resized. It was not carried through a detailed route, and the repair stage has not been run with it.

Sign-off of run 32
------------------

``signoff run signoff/shale_ldc.toml -j 12`` on run 32's build at commit cb58333 (whose pending file drops run 29's slew and IR rows and lists the setup miss), 36 minutes:

::

    SIGNOFF FAIL shale_ldc (not signed off): 28 passed; failed: record; open: slack
    fail setup/func/SS: -0.079382 ns (at least 0), evt_valid_west[2]$_SDFF_PP0_/QN to u_regs/log_beat$_SDFFE_PP0P_/D;
         18 of 9600 endpoints miss, by 0.5455 ns in all
    fail bench_cycles: 33208, recorded as 12494 (within 250)      (and die, core and cell area, power, setup slack)

::

    check                                  top run 29 (run 26's views)      top run 32 (run 28's views)
    setup at SS / TT / FF                  +0.06 / +168.1 / +257.8 ps       -79.4 / +95.6 / +190.4 ps
    hold at FF / TT / SS                   +1.7 / +16.5 / +30.2 ps          +2.2 / +18.5 / +34.8 ps
    slew, worst pin at SS                  339.8 ps (5 pins over 320)       273.8 ps
    static IR drop, VDD / VSS              1.96% / 2.016%                   1.375% (8.66 mV, partition 3) /
                                                                            1.422% (8.96 mV, partition 1)
    port skew at SS, clk / ctrl_clk        38.3 / 23.6 ps                   29.6 / 13.4 ps
    clock slew at TT                       47.1 ps                          45.6 ps
    levels                                 fail (run 26's partition)        pass (run 28's partition)
    routing, DRC (249 of 1,241 windows),   pass                             pass
    LVS
    power, workload at SS                  143.5 mW                         147.4 mW (clock 5.5 mW)
    placed cells at the top                31,341                           32,653
    wire length                                                             791,632 um (M7: 1,288 um)

The record check compares with the figures recorded for top run 20 (a smaller die, the bench before the mends' cases); only a release's sign-off records them again, and this one was not run with ``--record``.

Not run: the top's repair stage with commit 549b484; the partition again (its hold delay on the mram read data is left as it was built in run 28).

Own checks on run 32 and run 28's partition (``make -k own-checks`` on run 32's build at commit cb58333):

::

    SCAN SHIFT PASS: partition 4 chains of 1981 to 1982 flops (3 inverting, 7925 flops), 2051 bits compared;
        top 20 chains of 837 to 1982 flops (13 inverting, 35051 flops), 14829 bits compared
    RESET XSIM PASS: 912 port samples in and after reset, 0 unknown
    READ LATENCY PASS: 6 to 6 register stages from mram<p>_rdata to tp_rsp_data over 1024 data bits of 4 partitions (limit 7)
    final floorplan FAIL (1 misses): partition utilization 57.1 %, channels 10.02 9.97 10.02 um, SLVT 13.4 % partition,
        13.0 % top, 13.3 % whole block, 4155 pins
    IR sum PASS: worst net 0.36 + 1.42 = 1.78 % (limit 2.5 %)
    flat timing slow FAIL (2 misses): setup WNS -79.4 ps TNS -905.0 ps, hold WNS 24.5 ps, across partition edges
        setup -15.8 ps hold 77.6 ps
    flat timing fast PASS: setup WNS 190.4 ps, hold WNS 2.2 ps, across partition edges setup 224.2 ps hold 19.3 ps

The flat setup miss across the edges is ``mram0_rdata[21]`` into ``u_partition0/mram_rdata_q[21]``, -15.8 ps at SS, a path that sign-off, timed through the partition's views, passes: the views are that much optimistic on that input.
