Top run 16: make signoff from a clean checkout on a slower machine, stopped in the repair stage
===============================================================================================

``make signoff SIGNOFF_FLAGS=--record`` started at commit 2d8cf9f on a fresh clone of the repository, with the build folder a link to an empty folder (the machine had been replaced and its cache was empty), at 12 flow threads and 4 sign-off cores. This machine (15 cores at 2.0 GHz) took about 2.3 times as long as the one of runs 14 and 15: the partition's detailed route took 84 minutes against 36.

Partition
---------

To GDS and its views in about 2 hours. Detailed route 0 violations, 395,182 um of wire, as in runs 14 and 15. Its whole ``signoff`` run, beside the top's build: SIGNOFF PASS with the same figures as partition run 7 (setup +16.5 ps at SS, hold +4.4 ps at FF, 26.133 mW, 31,635 synthesized cells); the recorded rows in ``runs/signoff.csv`` came out unchanged.

Top base
--------

To GDS in about 2 hours: the tree step inserted 2,624 hold buffers (as in run 14), global route 0 overflow, detailed route 79 minutes with 0 violations and 782,999 um of wire, the same as run 15 to the micron.

``signoff run --only slack,clocks,electrical,routing`` on the routed base (a copy of ``signoff/shale_ldc.toml`` pointing at the base variant, 3 cores)::

    pass setup/func/SS: +0.5 ps (TT +214.2 ps, FF +276.5 ps)
    fail setup/shift/SS: -17.9 ps over 7 endpoints (ctrl_rst_n to u_regs/rdata_reg[23])
    fail hold/func/FF: -61.1 ps over 174 endpoints (u_regs/u_uncorrectable_count.value[29] QN to u_regs/rdata_reg[29]); -45.2 ps at TT over 22, -14.7 ps at SS over 6
    pass port_skew: 30.3 ps (at most 47.15); core-clock registers at 700.6 ps at SS, control-clock registers at 806.2 ps
    fail slew/func/TT (clock): 108.7 ps at 14 of 3354 clock pins (worst u_ingress_queue/west_data[253])
    fail slew/func/SS: 74 pins over, worst u_return_merge/place15772/A 0.390 ns (at most 0.32); 1 pin at TT (0.325 ns)
    routing: 0 router violations, 0 overflow (the check fails only on the pending row shale_ldc:routing, which describes run 14's final database)

Against run 14's base: setup at SS from -76.7 ps (the control clock gate's enable) to +0.5 ps, port skew from 60.0 ps to 30.3 ps; hold at FF -61.1 ps against -33.7 ps, clock slew 108.7 ps at 14 pins against 96.0 ps at 13.

Repair stage
------------

The hold session (FF, base parasitics) repeated run 15's: hold -61.1 ps to +10.0 ps with 145 hold buffers, the control clock gate 57.9 um from its driver and no repeater. The route session then stopped on a Tcl error in the clock leaf split: commit 2d8cf9f's inverter test read a load's name before the loop over the loads had set one. ``make signoff`` ended there ("the top's build failed") after the partition's SIGNOFF PASS, so the top's sign-off and our own checks did not run.

Commit 5b52eec moves the test into the loop. On the hold session's database, the leaf split alone (outside the flow) then split 28 leaves, ``clknet_leaf_9_clk_regs`` (9 loads over 50.8 um) and three control-clock leaves among them; run 15 split 23.

The stage stamps of the build were then written again by the stamp script of commit 5b52eec, whose inputs no longer include the text of ``flow/flow.mk`` (the sources are otherwise those of commit 2d8cf9f, so the base and the partition stood as built), and ``make top-eco`` at commit 5b52eec restarted the repair stage on the same build.

Restarted repair stage (``make top-eco`` at commit 5b52eec, 07:25): the hold session again as above (-61.1 ps to +10.0 ps, 145 buffers); the route session read setup -41.8 ps at SS on the base's parasitics, split 28 clock leaves (``clknet_leaf_9_clk_regs`` among them), read -167.5 ps on the fresh global routes, where ``repair_design`` found 1,160 slew violations and inserted 1,397 buffers on 918 nets, and setup repair (84 endpoints, 46 buffers) ended at +24.0 ps on global routes (run 15: -12.4 ps). Its detailed route was at 90% of its first pass (10,969 violations, about 20 minutes in) when it was stopped at 08:16, so that the work could land within its time; the step has no stamp, and the next build redoes the hold and route sessions from the routed base, which it keeps.

Not run in this run: the rest of the repair stage (the second hold session and the last repairs by swaps), the top's sign-off and our own checks. The build folder holds the partition (to GDS, views and sign-off) and the top's base (to GDS), stamped.
