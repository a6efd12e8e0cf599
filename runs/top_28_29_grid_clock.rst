Top runs 28 and 29: the partition signed off on the mended RTL, and a top whose clock routes on M5
====================================================================================================

Top run 26 left the partition on the mended RTL with three sign-off misses (``runs/top_25_26_port_faults.rst``), and top run 27 traced the worst of them, the IR drop, to the rows beside the east SRAM (``runs/top_27_partition_repair.rst``). Run 28 rebuilt the partition with a grid fix and larger repair margins and signed it off. Run 29 built a top on the mended RTL with two changes to the top's flow, on the partition views of run 26. Both ran on a machine of 15 cores and 47 GB, at 12 flow threads, side by side, so their stage times are those of a shared machine.

Run 28: the partition
---------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=6`` on a fresh clone of commit 7da91e8 with an empty build folder. Its top half was stopped once the partition's views were written, since run 29 had the machine's cores for the top; the partition's sign-off, which ``make signoff`` runs beside the top's build, went on. From synthesis to the views took 2 hours 35 minutes, 1 hour 53 minutes of it in detailed routing (69 minutes in run 26, alone on the machine).

Commit 7da91e8 changed three things against run 26:

- ``flow/tcl/partition_pdn.tcl`` adds one M5 strap pair of the core's grid 0.5 um inside each row end that faces an SRAM: at 134.996 and 135.188 um beside the east SRAM and at 36.290 and 36.482 um beside the west one. The rows keep their 2 um halo, which the floorplan check holds as a keep-out. On run 26's floorplan each new pair took 185 via stacks from M2 to M5 (one a rail) and 19 vias to M6, where the old pair in the halo beside the east SRAM has stacks only on the 95 rails below the SRAM.
- The hold margin of the repair after the tree rose from 8 to 14 ps, for run 26's miss of 0.5 ps at FF on a scan input. The repair inserted 5,597 hold buffers (run 26: 3,793).
- The slew margin rose from 20% to 30%, for run 26's 322.6 ps at FF on a 36-load net.

The first sign-off failed three checks, each only on a pending row under which nothing failed any more; with those rows removed (commit 018f171), a second sign-off on the same build at that commit (``signoff run signoff/ldc_partition.toml -j 6 --record``) passed, ``SIGNOFF PASS ldc_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record``:

::

    check                                  top run 26 (second sign-off)     top run 28
    static IR drop, VDD / VSS              0.73% / 0.74% (4.69 mV)          0.36% (2.25 mV) / 0.34% (2.17 mV)
    worst drop node                        clkbuf_5_29_0_clk_regs,          clkbuf_leaf_164_clk_regs,
                                           row end beside the east SRAM     (150.3, 3.0) um, the core's south edge
    setup at SS                            +0.4 ps                          +10.8 ps
    hold at FF / TT / SS                   -0.5 ps / +5.1 ps / +20.7 ps     +3.9 ps / +13.6 ps / +24.0 ps
    slew, worst pin at SS / FF             309.5 / 322.6 ps                 280.6 / 250.3 ps
    port skew at SS                        21.5 ps                          25.4 ps (1,153 port registers)
    clock slew at TT                       49.3 ps                          42.1 ps
    cells placed / cell area               40,029 / 6,431.9 um2             42,303 / 6,606.9 um2
    utilization as sign-off counts         56.3%                            57.3%
    power, workload at SS                  26.5 mW                          26.8 mW
    routing                                0 violations                     0 violations, 0 opens, 0 shorts
    DRC, LVS                               pass                             pass

``doc/images/ldc_partition_run28_row_end.png`` shows the window from 122 to 142 um across and 48 to 62 um up of run 28's final partition, drawn as in run 27 (``flow/tcl/row_end_boxes.tcl`` and ``flow/picture.py``): cells grey, clock cells red, row ends green, M5 straps yellow (VDD) and orange (VSS), their M2 to M5 via stacks blue, the east SRAM dark blue. The new pair stands just left of the row end, with a via stack on every rail.

The utilization, 57.3% against the specification's 52% within 2 points, is an own check (final floorplan) and was a miss before too; the larger hold margin added about 1,800 hold buffers.

Run 29: the top
---------------

Run 29 started from top run 27's build (its partition views, those of run 26, and its stages through the clock tree, which the stamps kept), in a clone of commit 105833d and then 6c2928a, while run 28's partition was being built.

Clock wires on M5 to M7 (commit 105833d). Top run 27's hold session had begun at -80.4 ps at FF. Its register tree's clock arrivals at FF spread from 381 to 545 ps on the routed base, and one level-4 clock net (``clknet_4_0_0_clk_regs``, 19 loads, 106 um across) came to 6.0 kohm in the extraction: its leaves' clock arrived 95 ps after their level-4 buffer. The tree builder sizes the tree for wires on M5 (``set_wire_rc -clock -layer M5``), while the global router took the clock nets on any layer: the platform's ``fastroute.tcl`` sets a clock range from M4 in a command of its own, and a global route of run 27's tree with it read the same slack as one with no clock range at all. ``flow/tcl/top_grt_layers.tcl`` now sets the signal range and a clock range of M5 to M7 in one command. Global routes of run 27's tree (``4_cts.odb``), estimated at FF before any hold repair:

::

    clock layers                           hold WNS at FF   TNS          clock arrival at the registers, 5% / median / 95% / max
    platform's settings (as run 27)        -65.2 ps         -18.9 ns     451.5 / 475.6 / 510.5 / 581.7 ps
    M5 to M7                               -37.6 ps         -1.19 ns     442.9 / 460.6 / 492.4 / 543.5 ps

The global route of run 29's base with the new range had no overflow (17.2% of the resources used, 6.4% of M5).

The base ends at its global route (commit 6c2928a). The route session takes every wire and global route of the top and routes it again, so the base's detailed route (86 minutes in run 27) served only the parasitics that the first repair of the route session read. The repair stage now starts from ``5_1_grt.odb``: the clock session's slack lines and the route session's first slew repair read placement estimates. A global route inside the route session ahead of its own fresh one was tried first, on run 29's base: the second global route of that session then left many pins without routes (``EST-0026``), so it was dropped.

::

    step                                           top run 27 (second attempt)        top run 29
    base, global route                             0 overflow                         0 overflow
    clock session                                  30 leaf splits                     30 leaf splits (4 rounds)
    route session, first slew repair               -100.8 ps, 2,177 buffers           -77.3 ps (placement estimates),
                                                   (on the routed base)               1,307 buffers on 690 nets
    route session, fresh global route              -176.4 ps, TNS -3,399.5 ps         -120.1 ps, TNS -2,594.0 ps
    route session, repair on it                    -79.5 ps, TNS -596.6 ps            +1.7 ps, TNS 0 (300 iterations)
    route session, detailed route                  0 violations                       0 violations (11,167 after the first
                                                                                      pass), 97 minutes with the partition's
                                                                                      route beside it
    hold session, on the route's extraction        -80.4 ps, TNS -2,709.7 ps          -60.2 ps, TNS -1,593.4 ps
    hold repair (20 ps margin)                     stopped at -36.3 ps                +20.0 ps, 77 hold buffers
    hold session, fresh global route               (not reached)                      -10.9 ps at FF, 0 overflow
    hold session, detailed route                   (not reached)                      0 violations (11,761 after the first
                                                                                      pass), 65 minutes
    last repairs (swaps), on their extraction      (not reached)                      setup at SS -54.0 ps to +0.1 ps
                                                                                      (1,119 SLVT swaps on 264 paths),
                                                                                      6 drivers swapped for slew;
                                                                                      hold at FF +1.7 ps

From the tree to the final GDS the repair stage took 3 hours (17:42 to 20:41), with the partition's build and sign-off, and CI, on the machine beside it. The route session's repair on global routes met setup where run 27's, on the same base placement and tree, ended at -79.5 ps: with the clock on M5 to M7 the fresh global route itself read -120.1 ps instead of -176.4 ps.

Sign-off of run 29 (``signoff run signoff/shale_ldc.toml -j 8`` on the run's build at commit 6c2928a, with top run 26's partition sign-off copied in for the levels check), 52 minutes, most of it in DRC:

::

    SIGNOFF FAIL shale_ldc (not signed off): 24 passed; failed: ir, slack, clocks, electrical, levels, record
    fail slew/func/SS: 5 pins over; worst u_ingress_queue/_05962_/A 0.3398 ns (at most 0.32), u_return_merge/place17463/A 0.3327 ns (at most 0.32)
    fail drop/VSS: 2.016 % (at most 2), 12.7 mV at u_partition3 (633.486, 55.593)
    fail ldc_partition: .../signoff/ldc_partition/report.json says FAIL
    fail pending/hold/*/FF: nothing fails under the pending row shale_ldc:slack:hold/*/FF: remove the row
    fail pending/port_skew/func/*: nothing fails under the pending row shale_ldc:clocks:port_skew/func/*: remove the row
    fail bench_cycles: 33208, recorded as 12494 (within 250)        (and core and die area, wire length)

Setup passed at +0.06 ps at SS, hold at +1.7 ps at FF (+30.2 ps at SS, +16.5 ps at TT), port skew at 38.3 ps, clock slew at 47.1 ps at TT; DRC (249 of 1,241 windows) and LVS passed; 143.5 mW at SS. The two pending rows have gone (commit 00e3c84). The record check compares with the figures recorded for top run 20, on the lower die and the bench before the mends' cases; they are recorded again only by a sign-off of a release. The five slew pins come after the hold session's route of the whole top, which runs with the fast corner alone (at FF the worst of them is 297.2 ps), so no slew repair at SS sees that routing, and the last repairs' SLVT swaps for slew took 6 drivers but not these.

Flat timing of run 29 with run 26's partition (``make -k flat-timing``, sign-off's netlists and parasitics of both levels):

::

    corner   setup WNS (TNS)               hold WNS (TNS)          across the partition edges
    SS       -3.2 ps (-7.9 ps)             +1.2 ps                 setup +0.4 ps, hold +33.4 ps
    FF       +252.4 ps                     -2.6 ps (-12.3 ps)      setup +252.4 ps, hold -0.6 ps

The setup miss is at ``u_partition3/u_write_buffer/line_store[59].u_line_gate.u_icg/ENA`` and the hold miss at ``u_partition3/mram_wdata[93]``, both inside partition 3, whose own sign-off (run 26) read setup +0.4 ps and hold -0.5 ps; run 28's partition reads +10.8 ps and +3.9 ps.

A top on run 28's views (top run 30) was built at commit 168882e through its global route, which had 0 overflow (17.4% of the resources used; 3,351 hold buffers after the tree, 3,245 in run 27's), and stopped there; its repair stage and sign-off were not run. Not run: the top's repair stage on run 28's partition, and the own checks on final netlists (scan shift, reset, latency, IR sum) and the final-floorplan check on either run. The partition's routed repair of run 27 (``make partition-eco-route``) is not needed by run 28's partition and was not run again.
