Top run 17: make signoff on run 16's build, stopped in the second hold session's legalization
============================================================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` started at 09:04 at commit 9dd7354 on a clone of the repository whose build folder held top run 16's results (the partition to GDS, its views and sign-off, the top's base to GDS, all stamped; the repair stage unstamped), on the machine of run 16 (15 cores at 2.0 GHz), at 12 flow threads.

What ran, in the order ``make signoff`` runs it
-----------------------------------------------

- Partition: its stages were kept by their stamps (synthesis to finish); the variant with the SLVT swaps, its final report and its views were written again, 14 minutes in all. Its whole ``signoff`` run (8 cores, recorded), beside the top's build, read SIGNOFF PASS in 21 minutes with the figures of partition run 7 (setup +16.5 ps at SS, hold +4.4 ps at FF, 26.133 mW, 395,180 um of wire, 31,635 synthesized cells); the rows it recorded in ``runs/signoff.csv`` came out unchanged.
- Top base: kept by its stamps through detailed routing; the finish stage was redone (the partition's GDS that it takes in had been written again), and the bump sources written from the floorplan matched the committed file.
- Repair stage, hold session (FF, base parasitics): hold -61.1 ps (314 endpoints, TNS -940.6 ps) to +10.0 ps with 145 hold buffers, as in run 16; the control clock gate 57.9 um from its driver, no repeater.
- Route session (SS), as in run 16's restart at commit 5b52eec, to the figure: setup -41.8 ps on the base's parasitics, 28 clock leaves split (``clknet_leaf_9_clk_regs``, behind run 14's clock-slew pin, and three control-clock leaves among them), -167.5 ps on the fresh global routes, ``repair_design`` at 1,160 slew violations with 1,397 buffers on 918 nets and 397 cells resized, setup repair over 84 endpoints (46 buffers added, 20 removed, 127 cells resized) to +24.0 ps on global routes. Detailed route 80 minutes, 0 violations, 789,356 um of wire.
- Second hold session (FF, on the route session's extraction, hold margin 20 ps): hold -31.1 ps over 2,260 endpoints (TNS -188.4 ps) to +7.3 ps with 40 hold buffers (RSZ-0064: not all within the margin). Legalizing those buffers among the other cells held firm then stopped the session on DPL-0036: ``u_return_merge/hold23381`` found no free site within the legalizer's default window (500 sites, 100 rows). ``make signoff`` ended there ("the top's build failed").

Commit 06c58a3 lets that legalization try again within 60 um when it fails; the other cells stay firm. ``make top-eco-rehold`` at that commit then ran the second hold session again on the same build: the same hold repair (-31.1 ps to +7.3 ps, 40 buffers), the default window failed on the same buffer, and the second try placed it 27.3 um away, no other cell moving. The fresh global route of the whole top (29,265 nets' wires and guides removed) read hold at -19.6 ps at FF on its estimates (TNS -70.0 ps).

Commit 06c58a3 changes only the second hold session's branch of ``flow/tcl/top_eco.tcl``, which the route session's step stamp hashes as a whole, so that stamp was written again by hand on this build (``stage_stamp.py step-record eco_route ...``), to keep the route session's database for the next ``make signoff``.

The last repairs (``flow/tcl/top_touch.tcl``), then ORFS's final report and GDS, followed in the same ``make top-eco-rehold``. The detailed route of the second hold session took about 45 minutes and ended with 0 violations and 796,883 um of wire.

- Clock session (SS): no port register's leaf more than 45 ps from the mean of the port registers (718.0 ps); no swap.
- Hold session (FF): hold -12.7 ps (TNS -56.5 ps) on the session's extraction; 13 swaps in three passes, mostly registers from LVT to RVT; -2.9 ps after them.
- Setup session (SS): setup -18.7 ps; no hold swap undone; 3 swaps to SLVT on the missing paths, with no gain; one register swapped for slew (342 ps on its net); ``place13485`` left at 321 ps, being SLVT already.

The top's ``signoff`` and our own checks were then run by hand in the same build, with the commands that ``make signoff`` runs (``signoff run signoff/shale_ldc.toml -j 8 --record``, ``make own-checks``). ``signoff/pending`` was still that of commit 9dd7354, with run 14's rows.

Sign-off
--------

``SIGNOFF FAIL shale_ldc (not signed off): 23 passed; failed: drc, lvs; open: routing, slack, clocks, electrical``, in 62 minutes (DRC the longest at 3,709 s)::

    fail setup/func/SS: -18.7 ps, u_request_router.out_scrub QN to u_partition3/rd_scrub; 1 of 9598 endpoints
    fail hold/func/FF and hold/shift/FF: -2.9 ps, evt_uncorrectable_west[2] QN to evt_line_west[32] SI; 2 endpoints
    fail slew/func/SS and slew/shift/SS: 1 pin, rebuffer22928/A 0.3215 ns (at most 0.32)
    fail slew/func/TT and slew/shift/TT (clock): 78.3 ps at u_ingress_queue/west_data[253] CLK; 3 of 3354 pins
    pass port skew, capacitance, shift-mode setup
    fail routing: 17 of 22 rule items, corner spacing on M2 (266), M3 (2,283), M4 (1,063), M5 (183) and others
    fail drc: V1.M2.EN.2 (19,485), M3.S.6 (1,759), M2.S.6 (246), M4.S.2 (8), V1.S.3 (6) on 249 of 1,241 windows
    fail lvs and drc gds/wires: 30 wires, vias or pins of the database missing from the GDS

Passing: lock, size, placement, structure, design, grid, parasitics, corners, equivalence, bench, crossings, rtl, macros, gate-level simulation, coverage, power (140.8 mW), exceptions, constrained, sdc, ir, mutants and levels; IR drop 1.99%, 2.34% with the partition by our own sum. 796,883 um of wire.

The routing and DRC misses are new, and their cause is read from sign-off's own note, "no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it". The last repairs' first session loads the second hold session's database, extracts its parasitics, and writes the database after that: it shrank from 114.6 MB (``6_0_eco_rehold.odb``) to 105.3 MB (``6_0_touch_clock.odb``), and every later file, the final database and GDS among them, lacks the router's patch wires. The routed database before it had 0 router violations. The commit after this record moves that extraction into a session of its own that writes no database; run alone on this run's second-hold database, it wrote the same SPEF as the run's, past the header. The last repairs, the GDS and sign-off have not run with it. The GDS miss has a second sign: the stream of the final DEF warned 31 times "Joining path (or parts of it) because of short-edged begin or end segments", at wires that end in a 6 nm segment with no extension, such as ``( 63840 * ) ( 63846 * 0 )`` at the west ingress SRAM's pins, where sign-off finds most of the missing shapes; the streams of the top's base and of the partition gave no such warning. Whether the two come from one cause was not traced.

Our own checks: scan shift through all 20 chains (34,414 flops) PASS, the four-state reset simulation PASS (912 port samples, 0 unknown), clean-read latency PASS (6 register stages), IR sum PASS (0.35% + 1.99% = 2.34%); final floorplan FAIL (partition utilization 54.3%); flat timing FAIL at both corners: setup -67.5 ps at SS across the partition edges (TNS -545.6 ps), hold -2.1 ps at SS and -25.0 ps at FF across the edges (TNS -6,951.6 ps), and 2,876 loaded drivers without parasitics (``clkload0/Y`` first), which the check takes for a miss; that count was not traced either.

What the run shows
------------------

- The timing of the repair stage's result is close: one setup endpoint at -18.7 ps, two hold endpoints at -2.9 ps, one slew pin 1.5 ps over and three clock pins over the clock-slew limit, against run 14's -2351.9 ps, 8 hold endpoints, 50 slew pins, 19 capacitance pins and 195 port registers over the port skew.
- The setup and slew misses are one wire: ``place13485`` (BUFx24, SLVT) drives 45 fF to ``rebuffer22928``, whose input slew of 321.5 ps costs it 166 ps. Swaps cannot mend it; a repeater on that wire can.
- The last repairs must not write the database that they extracted (above), and the routing, DRC and LVS results of this run say nothing about the routed top before that session.
