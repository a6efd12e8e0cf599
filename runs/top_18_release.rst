Top run 18: make signoff end to end on run 17's build, routing, DRC and LVS clean
===============================================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` started at 15:48 at commit 80bee65 on the clone of the repository whose build folder held top run 17's results, on the machine of runs 16 and 17 (15 cores at 2.0 GHz), at 12 flow threads. Commit 1720e0f (the GDS step below) was pulled into the clone while the partition's views were being written, before ``make`` read the top's targets. The run went through every step of ``make signoff`` in one go, to its last own check, with no step by hand; it ended at 17:48, two hours in all.

What ran
--------

- Partition: its stages kept by their stamps; the SLVT-swap variant, its final report and its views written again (14 minutes). Its whole ``signoff`` run (8 cores, recorded), beside the top's build: SIGNOFF PASS, 27 passed, the figures of partition run 7 (setup +16.5 ps at SS, hold +4.4 ps at FF, 26.13 mW).
- Top base: kept by its stamps; finish redone; bump sources as committed.
- Repair stage: the route and second hold sessions kept by their stamps (run 17's databases). The last repairs ran again, since commit 80bee65 changed ``flow/tcl/top_touch.tcl``: the extraction in a session of its own that writes no database, then the clock, hold and setup sessions, 16:04 to 16:07. The clock session's database kept the size of the second hold session's (114,598,862 bytes; run 17's had shrunk to 105.3 MB). Clock session: no port register's leaf over 45 ps from the mean (718.0 ps). Hold session: -12.7 ps to -2.9 ps at FF, 13 swaps. Setup session: -18.7 ps at SS, 3 swaps with no gain, one driver swapped for slew, ``place13485`` left at 321 ps.
- ORFS's final report and GDS: the stream of the final DEF warned no "Joining path" (run 17: 31). The new step ``make top-gds-stubs`` (commit 1720e0f) read 33,904 wires and listed no short end segment, so it added nothing.

Sign-off
--------

``SIGNOFF FAIL shale_ldc (not signed off): 23 passed; failed: routing, drc, lvs; open: slack, clocks, electrical``::

    fail setup/func/SS: -18.7 ps, u_request_router.out_scrub QN to u_partition3/rd_scrub; 1 of 9598 endpoints
    fail hold/func/FF and hold/shift/FF: -2.9 ps, evt_uncorrectable_west[2] QN to evt_line_west[32] SI; 2 endpoints
    fail slew/func/SS and slew/shift/SS: 1 pin, rebuffer22928/A 0.3215 ns (at most 0.32)
    fail slew/func/TT and slew/shift/TT (clock): 78.3 ps at u_ingress_queue/west_data[253] CLK; 3 of 3354 pins
    port skew: 36.9 ps at SS (at most 47.15 ps), 0 of 588 port registers over
    routing, drc, lvs: fail only "nothing fails under the pending row ...: remove the row"
    drc, lvs gds/wires: 0 wires, vias or pins of the database missing from the GDS
    drc: the deck ran on 249 of the die's 1241 windows, 4,174 s

So the routing, DRC and LVS misses of run 17 came with the last repairs' extraction, the joined paths of its stream too: with the extraction in a session of its own, every rule item, every DRC item and the GDS comparison pass, and the stream joins no path. The timing, power (140.8 mW), wire (796,883 um) and IR figures are those of run 17, since the last repairs made the same swaps.

Own checks: scan shift through all 20 chains PASS (333 s), reset simulation PASS, read latency PASS, IR sum PASS (2.34%); final floorplan FAIL (partition utilization 54.3%); flat timing FAIL at both corners with run 17's figures (setup -67.5 ps at SS across the partition edges, hold -25.0 ps at FF), and the 2,876 "loaded drivers without parasitics" no longer among its misses, since commit 085eade, pulled before the own checks ran, no longer counts output pins on no net.

Trials on this run's database
-----------------------------

Sessions of the last repairs' kind, on this run's final database and extraction, in a variant of their own (nothing written to the run's results):

- Hold at FF: the capture side of the two endpoints left. ``evt_line_west[32]``: its register's SLVT twin -3.7 ps (worse), RVT -4.3 ps; its clock leaf ``clkbuf_leaf_142_clk_regs`` at SLVT +3.1 ps, the design's worst then -0.7 ps. ``u_declined_writeback_count.value[9]``: its register at SLVT +1.3 ps; its leaf at SLVT +4.1 ps.
- Setup at SS: the launching register ``u_request_router.out_scrub`` at SLVT takes the endpoint from -18.7 ps to -0.4 ps, and with its leaf ``clkbuf_leaf_6_clk_regs`` at SLVT too to +14.4 ps (worst +6.9 ps). The slew at ``rebuffer22928/A`` stays at 321.5 ps.
- All four swaps together at FF: worst hold +0.1 ps, TNS 0.
- Clock slew: ``west_data[253]`` sits alone on ``clknet_leaf_9_clk_regs`` 39 um from its leaf buffer (x 60.3 um against 99.2 um); the buffer's SLVT twin takes its clock slew at SS from 84.1 to 81.9 ps, far from the 60 ps limit at TT.
- Flat timing at SS, the worst crossing: ``g_write_bus[1].payload[93]`` into ``u_partition3/wr_data_q[93]``; the top net behind ``place13831`` (BUFx4, LVT) carries 75.6 fF to two partitions' pins, and 501 ps pass from that buffer's output to the output of the partition's first hold buffer, where the partition's view passes the same pin. The views' setup and hold at each input pin are single values (``write_timing_model`` on the partition with its constraint of a BUFx4 driver at every input), so sign-off at the top does not see what the slew on the top's net costs inside the partition; the flat check does.

Commit 8893143 puts the capture- and launch-side swaps into the last repairs, with a last session at the fast corner that undoes a launch-side swap that makes a hold miss; in the variant it made the four swaps above and undid none (hold +0.1 ps at FF, setup +6.9 ps at SS).
