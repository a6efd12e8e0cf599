Top run 21: the first build on the new partition views, stopped after the base route
======================================================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` started at 02:47 on a fresh clone at commit 354debd, on the same machine as run 20 (15 cores, 47 GB), at 12 flow threads. Commit 3de28b1, which changes only the scripts that write the partition's views (``flow/tcl/abstract.tcl``, ``flow/view_tables.py``), was pulled into the clone at 03:12, while the partition was in detailed routing and before any view was written, so every view of this run comes from 3de28b1. The run was stopped twice, as below, and did not reach sign-off of the top.

Partition
---------

The partition came out exactly as in run 20: its views' offsets read the same to the tenth of a picosecond, and its ``signoff`` run beside the top read ``SIGNOFF PASS ldc_partition: 27 passed`` with run 20's figures (setup +16.5 ps at SS, hold +4.4 ps at FF). The views shifted each input's tables as follows::

    slow     setup_rising shifted 16.6 to 62.9 at a clock slew of 0,   -8.8 to 37.5 at 130 ps
             hold_rising  shifted 17.0 to 22.6 at a clock slew of 0,   44.0 to 50.6 at 130 ps
    typical  setup_rising shifted 12.4 to 46.8 at a clock slew of 0,   -6.9 to 27.5 at 130 ps
             hold_rising  shifted 12.6 to 16.2 at a clock slew of 0,   33.0 to 37.5 at 130 ps
    fast     setup_rising shifted 10.0 to 38.8 at a clock slew of 0,   -4.5 to 24.3 at 130 ps
             hold_rising  shifted 10.2 to 13.0 at a clock slew of 0,   25.4 to 29.0 at 130 ps

Top, first attempt
------------------

With the views' 320 ps limit on the partitions' inputs, placement repair inserted 1,805 buffers on 783 nets (run 20: 940 on 489), and the tree step's hold repair 3,268 hold buffers (run 20: 2,624). Global routing needed 41 congestion iterations (run 20: 13) and 11 minutes. ORFS's repair on global routes then inserted 542 buffers over its first 18,000 nets in about 35 minutes and stayed at that line for over 45 minutes more. A stack trace showed it inside one net's repeater chain, where each repeater started a new incremental global route (``RepairDesign::makeRepeater``, ``EstimateParasitics::ensureWireParasitic``, ``GlobalRouter::updateDirtyRoutes``)::

      17000 |     +0.2% |      32 |     488 |           251 |     13803
      18000 |     +0.2% |      32 |     542 |           277 |     12803

The repair stage repeats that repair on fresh global routes of the routed top, so commit 7975224 takes it out of the base (``SKIP_INCREMENTAL_REPAIR``, set in ``flow/tcl/top_grt_layers.tcl``, the hook before global routing). The run was stopped at 05:41, the clone brought to 7975224 and ``make signoff`` started again.

Top, second attempt
-------------------

The killed first attempt had left no stamps for the top, so its stages went by file dates and the top started again from synthesis (05:48). The base then ran through without a stop: global routing 0 overflow (14 minutes, 909,001 um), detailed routing 0 violations (36 minutes), fill and GDS by 06:58.

Timed through the new views on that base's own parasitics, before any repair, setup at SS is -2,546 ps (TNS -99.1 ns), on the write bus's registers (``g_write_bus[1].payload[3]``), and 111 of the 2,316 partition inputs are over 320 ps, the worst 3.03 ns (``u_partition0/wr_data[21]``). The partitions' clock pins see 71, 34, 26 and 98 ps at SS, within the views' clock index. All of that is the repair stage's work.

The repair stage's hold session started at 07:01 and read::

    worst slack min -1196.59
    tns min -74931.16
    [INFO RSZ-0046] Found 1945 endpoints with hold violations.

against -74.9 ps in run 20. The worst endpoint, ``u_request_router.out_line[4]``, is clocked by ``clknet_leaf_184_clk_regs``, whose 14 other registers (ingress write data) stand at x = 44 to 54 um while this register stands at 120 um. The leaf's net carries 97.8 fF, and the register's clock pin sees 1.85 ns of slew and a clock 1.2 ns late. The route session splits such leaves (loads spread over 40 um), but it runs after the hold session, which was therefore repairing hold against a broken leaf, over 1,100 buffers into it. The run was stopped at 07:04.

What follows
------------

- The leaf split was then put into the tree step's hook as well (commit 8af7910), repeated until no leaf is split or four times. Run alone on this run's placed top (``do-4_1_cts`` on a copy of ``3_place.odb``, four threads), it split 25 leaves, then 8, then 2, and none in a fourth round, and the tree's hold repair inserted 2,978 buffers against 3,268. ``clknet_leaf_184_clk_regs`` ended in four leaves, the request-router register sharing the last with one ingress register 68 um away, since each split cuts at the median of the loads. A third attempt (``make top-final top-eco`` at 8af7910, from the tree step, 07:11) then routed globally with a total overflow of 9 (at most 3 on one horizontal edge) after 67 congestion iterations, where the second attempt had reached 0, and ORFS's incremental global route after its power recovery, which does not allow congestion, stopped on it::

      [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
      Error: global_route.tcl, 121 GRT-0116

  The split in the tree step is taken out again, so that the base routes as in the second attempt; the numbering of repeated splits in ``flow/tcl/leaf_split.tcl`` stays. The broken leaf is thus still met by the repair stage's first hold session, and the next run has to split it before that session without breaking the base's global route.
- The route session now carries the whole slew and setup repair of the base, which no run has tried yet; its own repair also runs inside an incremental global route and may meet the same slowness.
- No top has been signed off on the new views.

Not run: the repair stage after the hold session, the top's ``signoff`` run, and the own checks.
