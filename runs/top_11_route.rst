Top run 11: the first routed top
================================

The floorplan of run 10 (ingress SRAMs facing a 30 um channel) taken through the tree, global and detailed routing, fill and GDS, then through the whole ``signoff`` command. Each step below was a separate pass of ``make top-cts`` or ``make top-final`` (8 threads); the last routing pass ran in its own build folder (``FLOW_BUILD=build/explore/topB``) and its results were copied into ``build/flow``.

The control clock gate
----------------------

``flow/tcl/clock_gate_balance.tcl`` moved the control clock gate 224 ps up its driver chain, as in run 9. A probe of the tree with the slow corner alone (``make ... run`` with ``CORNERS=slow``) still put the control registers at 918 ps against 713 ps for the core registers that feed them, and the fast corner alone gave -143 ps of hold into ``u_regs/rdata_reg``. With both corners loaded, as in the tree step, the same registers read 767 ps: the generated clock's latency mixes the corners, as ``signoff help closing`` warns. The gate's lateness is now measured in a session of its own with the slow corner (``flow/tcl/clock_gate_late.tcl``), which gave 417 ps, and the gate moved to ``clknet_1_0_0_clk``::

    Ungated registers: 2403, mean 722 ps; clock gates: 66
    Clock gate u_clock_reset.u_ctrl_clock_gate.u_icg 417 ps late, its clock pin moves up to clknet_1_0_0_clk (564 ps, target 589 ps)

One corner alone then gave the control registers 762 ps and the core registers 713 to 744 ps at the slow corner, and hold at the fast corner was -1.5 ps before routing. The tree step's own report, which mixes the corners, still shows about -270 ps of hold there and adds hold buffers that sign-off does not need.

Spare leaves
------------

``flow/tcl/spare_leaves.tcl`` adds the spare leaves of design review R8 after the tree. The ECO trial (``make eco-trial-move eco-trial-measure ECO_TRIAL_ROUTE=0`` on a copy of ``4_cts.odb``, parasitics estimated from placement) judged three versions:

=========================================== ============ ============= ================
version                                     clock slew,  above 60 ps   port registers,
                                            typical max                farthest from mean
=========================================== ============ ============= ================
no spare leaves (run 9, nearest leaf)       368.2 ps     446           74.1 ps
18 leaves of 30 on the register leaves'     62.1 ps      5             81.7 ps
parents
18 leaves of 30 on 3 trunks                 60.4 ps      5             32.1 ps
23 leaves of 24 on 4 trunks (the flow)      53.7 ps      0             34.5 ps
=========================================== ============ ============= ================

Hung straight on the register leaves' parent nets, the loaded spare leaves came out up to 100 ps late; trunks two levels up put them as deep as the register leaves. The first trial also joined the registers greedily to the nearest spare leaf with room, which sent the last ones 190 um away (290 ps of slew); the trial script now joins them as the leaves were built, west to east in groups.

Global routing
--------------

With the platform's 25% held back on every layer, global routing after the tree ended with 133 gcells of overflow, 91 of them on M6 over the east ingress SRAM (x = 60 to 100 um), and ORFS's incremental route after repair stopped on it (``GRT-0116``), since it does not take ``-allow_congestion``::

    M6              787665        231126           29.34%             2 /  0 / 91
    Total          6740768       1451562           21.53%             5 /  0 / 133

Over the SRAM only M5 to M7 are free and M6 is the only horizontal layer. With 10% held back on M5 to M7 (``flow/tcl/top_grt_layers.tcl``, in ``PRE_GLOBAL_ROUTE_TCL``, so that placement keeps the platform's setting) the overflow was 0 after 17 congestion iterations, repair after global routing took 2 minutes instead of 18 (the detours had been lengthening the nets), and detailed routing ended with 0 violations after 6 iterations (11,907 after the first). The whole pass from the tree took 54 minutes.

Sign-off of the routed base
---------------------------

``signoff run signoff/shale_ldc.toml`` on ``base/6_final.odb`` (4 jobs). Its misses, besides pending rows that no longer fail:

- ``slack``: setup -13.0 ps at SS (``u_request_router.out_scrub`` to ``u_partition3/rd_scrub``, 2 endpoints); hold -68.2 ps at FF and -40.0 ps at TT, 31 endpoints, all into ``u_regs/rdata_reg`` from core-clock registers. The control clock gate sits 170 um from ``clkbuf_1_0_0_clk``; its clock pin had 0.38 ns of slew and the gate 153 ps of delay at FF, so the control registers were clocked 183 ps after the registers feeding them.
- ``electrical``: 78 pins over the 0.32 ns slew limit at SS, up to 0.43 ns, nearly all outputs of placement buffers on long nets, and the control clock gate's clock pin at every corner.
- ``ir``: 3.29% (20.7 mV) on VDD and 3.21% on VSS against the top's 2%, at 142 nodes, all at the head of the channel between partitions 1 and 2 (x = 356 to 366 um, y = 100 to 110 um). The average drop is 0.97 mV. With the partitions' power set to 0 in a copy of sign-off's script the drop stayed at 3.28%, so it is the top's own. The channel's rows run from x = 358.13 to 364.01 um, and of the M5 straps at a 5.4 um pitch only one of each net crosses them, so the rails there are fed from one end over up to 4.7 um of 18 nm M1 and M2. Near the worst point the top's cells draw 0.7 mW in all, mostly clock buffers.
- ``structure``: the register port's unused bits (address bits [1:0], write data [31:16] and its strobes, the low bit of both responses), now listed under ``[[allow]]`` with the interface specification's reasons.

The final database and its sign-off
-----------------------------------

With the repair stage out of the build, run 11's routed base (``build/flow/results/asap7/shale_ldc/base/6_final.odb``) is the top's final database. ``signoff run signoff/shale_ldc.toml -j 8 --record`` on it, with the misses above in ``signoff/pending`` and the register port's unused bits under ``[[allow]]``, took 33 minutes (DRC the longest at 1,979 s)::

    SIGNOFF OPEN shale_ldc (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are those of the first run: setup -13.0 ps at SS (TNS -13.5 ps), hold -68.2 ps at FF (TNS -1,480 ps) and -40.0 ps at TT, DRC 0, LVS clean, 0 router violations, IR 3.29%, power 138.9 mW for the whole block, 26,067 placed cells at the top and 129,948 over both levels, clock slew up to 116 ps at TT at the control registers.

Our own checks on the final data:

- ``scan-shift``: PASS, 20 chains of 837 to 1,942 flops at the top (34,414 flops, 10 inverting) and the partition's 4.
- ``read-latency``: PASS, 6 register stages on every one of the 1,024 data bits.
- ``reset-xsim``: FAIL, ``tp_wrsp_declined`` unknown in 30 of 912 samples after reset (``runs/rtl_freeze.rst``).
- ``final-floorplan``: FAIL on the partition's 54.3% utilization alone; channels 10.02, 9.97 and 10.02 um, SLVT 14.6% (partition) and 7.7% (top), 4,155 pins on their sides.
- ``ir-sum``: FAIL, 0.35% + 3.29% = 3.64% against 2.5%.
- ``flat-timing``: FAIL, setup -94.5 ps at SS across the partition edges (``u_request_router.out_line[6]`` to ``u_partition3/rd_line_q[6]``), hold -37.0 ps at SS and -68.2 ps at FF.

What followed
-------------

- The repair stage on the routed database, ``make top-eco`` (``flow/tcl/top_eco.tcl``): in a session with the fast corner alone, a ``BUFx12`` repeater at 40% of the way from ``clkbuf_1_0_0_clk`` to the control clock gate and hold repair; then, with the slow corner alone, slew and setup repair and an incremental route. In the first session hold at FF went from -68 ps (sign-off) to +0.6 ps with the repeater alone, and +5.2 ps after repair; in the second setup at SS went from -13.0 ps to +13.9 ps. Its first detailed route stopped on ``DRT-1231`` (no access point on ``u_beat1_sram/u_macro/wd_in[217]``, a net it had not touched), so the stage now routes every net on an ingress SRAM pin again as well; the second attempt was killed when the machine ran out of memory with two detailed routes and a sign-off running, and the third, alone, is this run's final database (the sign-off run on it is recorded in ``runs/signoff.csv``).
- Top run 12 tried the fixes for the drop and the clock gate in the flow itself (``runs/top_12_m5_pitch.rst``) and did not finish.
