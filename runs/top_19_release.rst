Top run 19: make signoff end to end on run 18's build, setup and hold met, SIGNOFF OPEN
=====================================================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` started at 17:48 at commit 5533bdf on the clone of the repository whose build folder held top run 18's results, on the same machine (15 cores at 2.0 GHz), at 12 flow threads. It ran every step of ``make signoff`` in one go, with no step by hand, to its last own check, two hours in all.

What ran
--------

- Partition: its stages kept by their stamps; the SLVT-swap variant, its final report and its views written again. Its whole ``signoff`` run (8 cores, recorded), beside the top's build: SIGNOFF PASS, 27 passed, with the figures of partition run 7.
- Top base, and the repair stage's route and second hold sessions: kept by their stamps (run 17's databases); the top's finish redone.
- The last repairs (``flow/tcl/top_touch.tcl``, changed by commit 8893143, so its step ran again), 18:04 to 18:08:

  - extraction in a session of its own (no database written); clock session: no port register's leaf over 45 ps from the mean (718.0 ps);
  - hold session (FF): -12.7 ps to -2.9 ps by 13 swaps on data paths, as in run 18; then the capture side: ``clkbuf_leaf_142_clk_regs`` to SLVT (``evt_line_west[32]`` SI, -2.9 to +3.1 ps) and the register ``u_declined_writeback_count.value[9]`` to SLVT (-0.7 to +1.3 ps); hold +0.14 ps, TNS 0;
  - setup session (SS): no hold swap undone; -18.7 ps after the data-path passes; then the launch side of ``u_partition3/rd_scrub``: the register ``u_request_router.out_scrub`` and its leaf ``clkbuf_leaf_6_clk_regs`` to SLVT (-18.7 to +14.4 ps at that endpoint); setup +6.9 ps, TNS 0; ``place13485`` left at 321 ps of slew; fill;
  - recheck session (FF): no launch-side swap undone, hold +0.14 ps.

- ORFS's final report and GDS; ``make top-gds-stubs`` listed no short end segment.

Sign-off
--------

``SIGNOFF OPEN shale_ldc (not signed off): 27 passed; open: clocks, electrical``, the top's run from about 18:20 to 19:21 (DRC the longest at 3,453 s)::

    setup/func/SS  +6.9 ps, evt_uncorrectable_west[0] QN to u_regs/log_scrub D (TT +191.9 ps, FF +270.9 ps)
    setup/shift/SS +14.3 ps
    hold/func/FF   +0.14 ps, u_ingress_queue/west_data[189] QN to west_data[30] SI (TT +12.1 ps, SS +26.6 ps); shift mode the same
    port skew/SS   37.1 ps (at most 47.15 ps), 0 of 588 port registers over
    open slew/SS (both modes): 1 pin, rebuffer22928/A 0.3215 ns (at most 0.32)
    open clock slew/TT (both modes): 78.3 ps at u_ingress_queue/west_data[253] CLK; 3 of 3354 pins (at most 60 ps)
    routing: 0 of 33,927 signal nets open, 0 shorts, 0 rule violations
    drc: 249 of 1,241 windows; gds/wires and gds/cells 0 differences
    lvs: 0 shorts, 0 of 33,929 nets open, 0 of 3,000 ports without their label
    ir: VDD 1.94%, VSS 1.99% (at most 2%)

Power 140.9 mW, wire 796,883 um. The figures recorded in ``runs/signoff.csv`` are this run's.

Our own checks: scan shift through all 20 chains PASS (247 s), reset simulation PASS (912 samples, 0 unknown), read latency PASS (6 register stages), IR sum PASS (0.35% + 1.99% = 2.34%); final floorplan FAIL (partition utilization 54.3%; SLVT 7.7% at the top, 13.4% over the whole block); flat timing FAIL at both corners: setup -67.5 ps at SS across the partition edges (TNS -514.1 ps; hold +1.1 ps at SS), hold -25.0 ps at FF across them (TNS -6,948.0 ps).

What the run shows
------------------

- The threshold-voltage swaps of the last repairs, now on the capture and launch sides of a miss too, closed the top's setup and hold without touching a wire; hold at FF passes by 0.14 ps, a thin margin that any change to the repair stage can take away.
- What stays open needs wires: a repeater on ``place13485``'s 45 fF net for the slew pin, and a leaf buffer moved next to ``u_ingress_queue/west_data[253]`` for the clock slew. The detailed router here has no working mode for a few nets around the rest (``doc/flow.rst``), and a full route of the top trades such misses for others, so both are left for a scripted route of those two nets.
