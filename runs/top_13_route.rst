Top run 13: the reset fix, the clock fixes, denser M5 and the repair stage
=========================================================================

The top built again from synthesis (``make top-final``, 8 threads, in ``build/flow``), then taken through its repair stage on the routed database (``make top-eco``) and the whole ``signoff`` command. The partition and its views are those of partition run 7, unchanged. Against run 11 it has:

- The RTL change of ``runs/rtl_freeze.rst`` (change 1): ``current_declined`` is reset.
- M5 straps at a 2.7 um pitch in the top's grid (``flow/tcl/top_pdn.tcl``, design review R9).
- Leaf buffers moved to their registers (``flow/tcl/leaf_buffers.tcl``), and a chain of repeaters in front of a clock gate that lands far from its new driver, with a threshold of 100 ps for a gate to move (``flow/tcl/clock_gate_balance.tcl``).
- 100 congestion iterations for the first global route.
- The repair stage's fixes that this run found (below).

The run's own logs are in ``build/flow/logs/asap7/shale_ldc/base`` and ``.../eco``. Stage times at 8 threads: synthesis to placement about 5 minutes, tree 2 minutes, global routing with its repair 18 minutes, detailed routing 61 minutes, final report and GDS 2 minutes.

Tree
----

The tree step moved four of the control clock's leaf buffers to their registers beyond the east ingress SRAM, and moved the control clock gate up to ``clknet_1_0_0_clk`` with two repeaters on the way::

    Leaf buffer clkbuf_3_4__f_ctrl_clk (clknet_3_4__leaf_ctrl_clk, 15 registers) moves 50.9 um to (101.1, 136.0) um
    Leaf buffer clkbuf_3_5__f_ctrl_clk (clknet_3_5__leaf_ctrl_clk, 20 registers) moves 57.1 um to (105.9, 132.1) um
    Leaf buffer clkbuf_3_6__f_ctrl_clk (clknet_3_6__leaf_ctrl_clk, 13 registers) moves 50.2 um to (100.1, 141.9) um
    Leaf buffer clkbuf_3_7__f_ctrl_clk (clknet_3_7__leaf_ctrl_clk, 12 registers) moves 59.6 um to (96.9, 155.0) um
    Ungated registers: 2403, mean 721 ps; clock gates: 66
    Clock gate u_clock_reset.u_ctrl_clock_gate.u_icg 408 ps late, its clock pin moves up to clknet_1_0_0_clk (559 ps, target 590 ps)
      u_clock_reset.u_ctrl_clock_gate.u_icg 173 um from clkbuf_1_0_0_clk: repeater u_clock_reset_u_ctrl_clock_gate_u_icg_repeater_1 at (161.8, 135.2) um
      u_clock_reset.u_ctrl_clock_gate.u_icg 173 um from clkbuf_1_0_0_clk: repeater u_clock_reset_u_ctrl_clock_gate_u_icg_repeater_2 at (109.1, 140.2) um

With the 100 ps threshold no other gate moved. The tree step's hold repair, which mixes the corners in the generated control clock, still reported -297 ps into ``u_regs/rdata_reg`` and added 2,624 hold buffers; that after global routing reported -326 ps and added 677.

Global and detailed routing
---------------------------

With the M5 straps at 2.7 um, the first global route reached 0 overflow after 12 congestion iterations (run 12, with 30 iterations and the same grid, ended at 5 gcells)::

    M2             1238438        427540           34.52%             0 /  0 /  0
    M6             1011845        294545           29.11%             0 /  0 /  0
    Total          7200929       1359326           18.88%             0 /  0 /  0

Repair after global routing left setup at -28.9 ps at one endpoint (``u_partition3/rd_line[0]``). The incremental routes after repair passed without overflow. Detailed routing ended with 0 violations after 61 minutes (14,229 after its first pass).

The base database read with its own extracted parasitics, one corner a session, at the start of the repair stage: setup -46.3 ps at SS (TNS -97.9 ps), hold -27.4 ps at FF (TNS -284.7 ps), against -68 ps of hold in run 11.

Drop on the base database
-------------------------

``signoff run signoff/shale_ldc.toml --only ir`` on the routed base (run ``ir13``): 1.99% (12.53 mV), within the top's 2.0%, where run 11 had 3.29%. The worst points are now the partitions' own supply nodes (partition 3: 1.99% on VSS, 1.94% on VDD), which the M5 pitch does not touch; the worst standard cell, at the head of the centre channel where run 11 dropped 3.3%, is at 1.2%.

Reset simulation on the base netlist
------------------------------------

``make reset-xsim`` with the base netlist of this run::

    RESET XSIM PASS: 912 port samples in and after reset, 0 unknown, 53 s

The repair stage
----------------

``flow/tcl/top_eco.tcl`` runs two sessions of one corner each. The first attempts found faults in the script:

1. The first full pass ended with setup at -148 ps at SS (``u_request_router.out_id[4]`` to ``u_partition3/rd_id[4]``), 84 pins over the slew limit (up to 0.68 ns) and 8 over the capacitance limit, and hold -1.9 ps at FF (``ctrl_clk_en`` to ``u_clock_reset.passed``), by ``signoff run ... --only slack,clocks,electrical,ir`` (run ``quick13``), where the repair itself had reported +3.05 ps of setup and no slew miss. Two causes: ORFS's steps each set the cells to leave alone, and the script did not, so repair used ``HB1xp67`` delay cells as wire buffers (one on that path, with 0.45 ns of slew at its output); and repair read the routed parasitics, in which every net that it made had none. The script now sets ``DONT_USE_CELLS``, and the hold margin went from 5 to 10 ps. Its incremental detailed route itself ran clean in about 35 minutes, without the ``DRT-1231`` stop of run 11.
2. Repair on global routes read back from the routed database stopped (``RSZ-0074``): those routes reach only some pins of many nets (``EST-0026``), the hold session's nets among them, even after one incremental route of the hold session's nets.
3. Repair on parasitics estimated from placement read +14 ps where the routed parasitics read -46 ps, and stopped in its incremental route (``GRT-0703``).
4. A fresh global route with the wires left in place routed only the 777 nets without wires.

The slow-corner session now removes every signal wire, routes every net globally afresh with the flow's settings (0 overflow), repairs on those routes as the flow's own repair does, with margins of 25 ps and 40% on slew (30% on capacitance; the flow's 20% left 78 slew misses in run 11), and routes the whole top again in detail. The fresh global routes read setup at -59.8 ps (TNS -522 ps), against -46.3 ps from the routed parasitics; repair inserted 1,362 buffers and resized 392 cells for slew, then 21 buffers and 54 resizes (33 of them to a faster threshold voltage) for setup, and ended at +25.8 ps on the global routes.
After the repair stage's full detailed route (0 violations after 64 minutes at 8 threads, with the machine shared; 14,229 after its first pass), ``signoff run signoff/shale_ldc.toml --only slack,clocks,electrical`` (run ``quick13b``) found setup met at SS (+9.4 ps), no pin over the slew or capacitance limits, and two misses:

- Hold -20.0 ps at FF over 234 endpoints (TNS -784 ps) and -12.7 ps at TT over 2, on scan links of the ingress queue (``west_data[236]`` QN to ``west_data[247]`` SI, with no cell between them). The capture register's leaf, ``clknet_leaf_13_clk_regs``, has 89 ps of buffer delay at FF against 51 ps for the launch register's leaf. The hold session ran on the base routing, where these links passed after repair; the route session then removed every signal wire, clock nets included, and routed them again, which changed the leaves.
- Clock slew over 60 ps at TT at 17 clock pins, the worst 121.6 ps at the ingress queue's ``west_data`` registers (which pins make up the 17 was not traced). Their leaf, ``clknet_leaf_9_clk_regs``, has its buffer at x = 99.2 um, just east of the east ingress SRAM, and registers from x = 60.3 to 111.1 um, on both sides of the SRAM. Its buffer stood within 30 um of the registers' mean place, so ``leaf_buffers.tcl`` left it.

Both follow from the route session taking the clock nets' wires with the rest. The next pass keeps the clock nets' wires and guides in the full route (they do not change in the repair), repairs hold again after routing, and splits a leaf whose registers lie on both sides of a macro.

Sign-off of the final database
------------------------------

``signoff run signoff/shale_ldc.toml -j 8 --record`` on the repair stage's database (``build/flow/results/asap7/shale_ldc/eco/6_final.odb``), with ``signoff/pending`` holding the hold and clock-slew misses above, took 39 minutes (DRC the longest at 2,316 s)::

    SIGNOFF FAIL shale_ldc (not signed off): 26 passed; failed: levels; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

- Passed, among others: setup (+9.4 ps at SS, +217.6 ps at TT, +280.3 ps at FF), electrical (no slew, capacitance or fanout miss), ir (1.99%, 12.5 mV), DRC (0 violations), LVS, routing (0 router violations), gatesim, equivalence, crossings, power (140.4 mW for the block at SS on the workload, 23.7 mW of it the top's own cells), mutants, coverage.
- Open: slack (hold -20.0 ps at FF over 234 endpoints, -12.7 ps at TT over 2; +2.3 ps at SS) and clocks (121.6 ps of clock slew at TT on 17 pins), as above. Port skew is 36.9 ps against 47 ps, skew 94 ps; core-clock registers at 708 ps at SS (430 ps at FF), control-clock registers at 798 ps.
- Failed: levels. The partition's sign-off report (partition run 7, repeated at b8a2317) is older than the change to ``rtl/ldc_ingress_queue.v``, which it lists among its inputs, although that file belongs to the top alone. The partition's whole sign-off was run again after it (``signoff run signoff/ldc_partition.toml -j 12 --record`` at commit 2dfb612): SIGNOFF PASS, 27 passed, with the figures of partition run 7 (setup +16.5 ps, hold +4.4 ps, IR 0.35%, 26.1 mW). ``signoff run signoff/shale_ldc.toml --only levels`` then passes; the top's whole run was not repeated.

Cells: 27,743 placed at the top (13,024 logic), 129,856 over both levels; 65.5% of the core used, macros included; SLVT 8.3% at the top and 13.6% over the block (``make final-floorplan``).

Own checks on the final data: scan shift, read latency, the reset simulation and the IR sum (0.35% + 1.99% = 2.34% against 2.5%) pass (``doc/own_checks.rst``); ``final-floorplan`` fails only on the partition's utilization (54.3%); ``flat-timing`` fails (setup -65.9 ps at SS, hold -36.1 ps at FF and -0.8 ps at SS, across the partition edges).

After run 13: the repair stage in three sessions (written, not run)
-------------------------------------------------------------------

``signoff run --only clocks`` on run 13's routed base database (before the repair stage), with a copy of ``signoff/shale_ldc.toml`` naming ``base/6_final.odb``: clocks fail there too. Clock slew at TT is 72.3 ps at 19 of 3,354 clock pins (worst ``g_write_bus[1].payload[122]``), and port skew is 62.7 ps at SS, 58.1 ps at TT and 55.0 ps at FF against 47.2 ps, at one port register (``u_clock_reset.passed``, 0.768 ns against a mean of 0.705 ns at SS). A typical-corner session on the same database lists the leaves of the worst pins: ``clknet_leaf_128_clk_regs`` (15 pins, buffer at (359.2, 108.3) um, registers from y = 108.3 to 160.1 um; 72.3 ps), ``clknet_leaf_140_clk_regs`` (x from 326.3 to 384.8 um; 67.9 ps) and others whose registers spread 40 to 90 um along x. Keeping the clock wires in the repair stage therefore does not close the clock checks alone: those leaves need splitting or a stronger or better placed buffer.

``flow/tcl/top_eco.tcl`` and ``make top-eco`` now run three sessions: hold (FF, as before), route (SS; every signal wire but the clock tree's is removed and routed again, and a kept clock net on a cell that changed loses its wire), and hold again (FF, on the route session's own extraction, with an incremental detailed route of the nets it touched). This version has not been run: the figures above and in the README come from the two-session version of commit 981f458.
