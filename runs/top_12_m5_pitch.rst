Top run 12: denser M5 and the clock gate's repeater in the tree step (stopped)
=============================================================================

A run of the whole top in its own build folder (``FLOW_BUILD=build/explore/topC``, 8 threads) with three changes against run 11, none of which is in the flow now:

- M5 straps at a 2.7 um pitch for each net in ``flow/tcl/top_pdn.tcl``, so that two straps of each net cross every row of the 5.9 um channels between partitions (run 11 dropped 3.3% at the head of the centre channel, fed from one strap).
- In ``flow/tcl/clock_gate_balance.tcl``, a repeater in front of a clock gate that lands more than 60 um from its new driver, and only gates at least 100 ps late move. With the 50 ps threshold of run 11, this run's first tree moved 24 of the ingress queue's line gates, 51 to 74 ps late, onto ``clknet_1_0_0_clk``, one net high in the tree and far from most of them; with 100 ps only the control clock gate moved (426 ps late, 168 um from its new driver) and got its repeater. One corner alone then gave -19 ps of hold at FF into ``u_regs/rdata_reg`` and +5.6 ps of setup at SS, with parasitics estimated from placement.
- A wrapper in ``flow/tcl/top_grt_layers.tcl`` that adds ``-allow_congestion`` to ORFS's incremental global routes.

With the denser M5, global routing after the tree ended with 5 gcells of overflow (M2 2, M6 3) after 30 congestion iterations::

    M2             1238572        417447           33.70%             1 /  0 / 2
    M6             1011845        302991           29.94%             1 /  0 / 3
    Total          7201063       1368635           19.01%             2 /  0 / 5

The first attempt was stopped before ORFS's incremental route after repair, which stops on any overflow (``GRT-0116``), and the second ran with the wrapper. Its repair then ran to the end (``repair_design`` 692 s, ``repair_timing`` 648 s), but after the incremental routes that the wrapper let through with congestion, ``estimate_parasitics -global_routing`` found no global route and the step stopped::

    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.
    Error: global_route.tcl, 121 EST-0005

The run took 35 minutes to reach that point, and there was no time left in the session for another pass to GDS, its repair stage and a sign-off run, so the flow went back to run 11's settings. What it leaves for the next top run: the M5 pitch (whose effect on the drop has not been measured), the repeater and threshold in the tree step, and a global route without overflow (the incremental routes need it) rather than the wrapper.
