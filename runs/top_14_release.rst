Top run 14: make signoff from a clean checkout
==============================================

This run rebuilt both levels from an empty build folder. ``make signoff SIGNOFF_FLAGS=--record`` started at commit 1bb4a76 on a fresh clone of the repository, with the build folder a link to an empty folder, at 12 flow threads (``FLOW_CORES``, pinned from this commit on) and 4 sign-off cores. It built the partition to GDS and its views, ran the partition's whole ``signoff`` beside the top's build, built the top to GDS, and stopped in the top's repair stage (below). The repair stage was then fixed twice and run again by its own targets, and the top's ``signoff`` and our own checks were run by hand, each with the commands listed here. So ``make signoff`` has run from a clean checkout up to the repair stage's route session; it has not run end to end in one go.

Times at 12 threads on 15 cores: partition synthesis to global routing about 12 minutes, its detailed routing 36 minutes, the partition to its views about 62 minutes in all; the top from synthesis to GDS about 52 minutes (detailed routing 31 minutes, 0 violations).

Partition
---------

The partition came out as in partition run 7, to the figure: its whole ``signoff`` run (started by ``make signoff``, recorded) read SIGNOFF PASS with setup +16.5 ps at SS, hold +4.4 ps at FF, 26.13 mW, 395,182 um of wire and 31,635 synthesized cells, the same as the run recorded at commit 6eba026 at 8 threads. Its detailed route ended with 0 violations.

Top base
--------

The top's tree step repeated run 13's (the same four leaf buffers moved, the control clock gate moved up to ``clknet_1_0_0_clk`` with the same two repeaters, 2,624 hold buffers). Global routing ended with 0 overflow and detailed routing with 0 violations after 31 minutes.

``signoff run`` on the routed base (``--only slack,clocks,electrical``, a copy of ``signoff/shale_ldc.toml`` pointing at the base variant), before the repair stage::

    fail setup/func/SS: -0.076672 ns, ctrl_clk_en to u_clock_reset.u_ctrl_clock_gate.u_icg/ENA; 1 of 9598 endpoints
    fail hold/func/FF: -0.033672 ns, u_regs/u_uncorrectable_count.value[29]/QN to u_regs/rdata_reg[29]/D; 302 of 9596 endpoints
    fail port_skew/func/SS/clk: 0.059974 ns (at most 0.04715), u_clock_reset.passed/CLK at 0.7698, mean 0.7098; 1 of 588 port registers over
    fail slew/func/TT: 96.004 ps (at most 60), u_ingress_queue/west_data[253]/CLK; 13 of 3354 pins over
    fail slew/func/SS: 64 pins over; worst place13522/A 0.3836 ns (at most 0.32)

Repair stage
------------

Hold session (FF, base parasitics): hold -33.7 ps to +10.0 ps, 333 hold buffers; the control clock gate stood 57.9 um from its driver and got no repeater.

Route session (SS), first version (commit b556f21): port registers more than 40 ps after the mean at SS on the base's parasitics moved one level up the tree, at most four to a net (21 moved, among them ``u_clock_reset.passed`` at +60.0 ps; 191 port registers by the script's count were over 40 ps, 10 of them over the limit), 21 clock leaves were split, and every signal wire but those of 579 clock nets was removed. The fresh global route ended with 0 overflow, but it left the kept clock nets without routes, so the estimate gave them no wire: setup read -202.9 ps at SS (TNS -24,302 ps) into the partitions, whose clock feeds had lost their long wires, and repair stopped in its incremental global route on GRT-0232 (congestion too high). From commit a83c68c the route session routes the clock nets again with the rest (``TOP_ECO_KEEP_CLOCK=1`` keeps them), and the port register move is off unless ``PORT_CLOCK_PS`` is set, since in run 13 the route that routes the clock nets again brought the port skew from 62.7 ps on the base to 36.9 ps.

Route session (SS), second version: setup -70.8 ps on the base's parasitics; 23 clock leaves split (the worst of run 13, ``clknet_leaf_128_clk_regs`` and ``clknet_leaf_140_clk_regs``, among them); every signal wire removed; -65.4 ps on the fresh global routes; ``repair_design`` found 1,143 slew violations and inserted 1,372 buffers; setup repair ended at +25.4 ps on global routes; detailed routing 0 violations after 25 minutes.

Second hold session (FF, on the route session's own extraction): hold -54.4 ps (TNS -4,174 ps) to +10.0 ps, 41 hold buffers. Legalization then touched 4,751 nets, and their incremental detailed route had passed 1,069,810 violations at 40% of its first pass when it was stopped. From commit 58c2fa5 this session routes the whole top again on its global routes by default (``make top-eco-rehold`` restarts from it):

Second hold session again, with the full route (``make top-eco-rehold`` at commit 58c2fa5): the same hold repair (-54.4 ps to +10.0 ps, 41 hold buffers), the wires of 28,497 nets removed, and a full detailed route of about 40 minutes that ended with 1 violation (an M2 spacing between ``u_ingress_queue/net23240`` and the east ingress SRAM); then fill, the final report and GDS. CI (``bash .ci/run`` on a clean clone of commit 58c2fa5, empty HOME) passed in 9 minutes 50 seconds.

Sign-off
--------

``signoff run signoff/shale_ldc.toml -j 8 --record`` on the repair stage's database, by hand (``make signoff`` would have used 4 cores), in 28 minutes (DRC the longest at 1,700 s)::

    SIGNOFF FAIL shale_ldc (not signed off): 25 passed; failed: routing, electrical; open: slack, clocks

- Setup at SS -2351.9 ps over 194 endpoints (TNS -164.5 ns), ``u_ingress_queue/a_valid`` QN to the west ingress SRAM's ``ce_in``; output setup -868.7 ps at ``tp_wr_ready``; -1990.8 ps at TT, -1716.7 ps at FF. Shift mode: -14.0 ps at SS over 5 endpoints (``ctrl_rst_n`` to ``u_regs/rdata_reg``).
- Hold -6.1 ps at FF over 8 endpoints (``tp_wr_data[160]`` to ``pin_data[160]``), +16.9 ps at TT, +24.8 ps at SS. Run 13: -20.0 ps at FF over 234 endpoints.
- Electrical: slew over the limit at 50 pins at SS (worst ``input1459/A`` 3.226 ns against 0.32 ns, and ``u_ingress_queue/u_beat0_sram/hold24096/A`` 2.9 ns), capacitance at 19 (worst ``u_ingress_queue/a_valid`` QN 97.1 fF against 46.1 fF, ``hold17744/Y`` 135.5 fF). Run 13 had none.
- Clocks: clock slew at TT 67.0 ps at 1 pin (``west_data[253]``), where run 13 had 121.6 ps at 17. Port skew 86.6 ps at SS (82.1 TT, 80.0 FF) against 47.15 ps, 195 of 588 port registers over, the worst ``u_ingress_queue/pin_data[6]``; run 13 had 36.9 ps. Mean register arrival 711.6 ps at SS (434.1 ps at FF), control clock 774.0 ps.
- Routing: 1 router violation (above). DRC 0 violations on the deck's windows, LVS clean, IR drop 1.99% (12.5 mV, against 2.0%), power 141.7 mW, 829,039 um of wire, 29,223 placed cells, utilization 65.6%, the levels check passes.

Our own checks (``make own-checks`` in the same build, the layout checks again after the sign-off run, since they read its netlists and parasitics): scan shift through all 20 chains (34,414 flops) PASS, the four-state reset simulation PASS (912 port samples, 0 unknown), clean-read latency PASS (6 register stages), IR sum PASS (0.35% + 1.99% = 2.34%); final floorplan FAIL (partition utilization 54.3%); flat timing FAIL at both corners (setup -2351.9 ps at SS inside the top, -115.8 ps across the partition edges; hold -20.9 ps at FF across the edges).

What the run shows
------------------

- The leaf split did what it was for: clock slew at TT went from 17 pins over (121.6 ps) in run 13, and 13 pins over (96.0 ps) on this run's base, to 1 pin at 67.0 ps.
- The second hold session closed most of the hold misses that the route session left (-54.4 ps at FF on its extraction), but it runs no slew or capacitance repair after its hold buffers, and several of them drive long wires: their nets reach 3.2 ns of slew, and the setup paths through them miss by up to 2.35 ns. The next version of that session needs ``repair_design`` after its hold repair, on parasitics that see the new nets. Read from the final database: the worst of them stand in the strip of rows above the ingress SRAMs at the top edge, in chains from the ``tp_wr_data`` pins (``hold19722`` at x 27 um, then ``hold17744`` at x 43 um, whose output runs 54 um to ``input1479`` at x 97 um; ``input1459`` at x 96 um is fed from ``hold17758`` at x 38 um), and ``u_ingress_queue/u_beat0_sram/hold24096`` at (64.7, 158.5) um drives the ``ce_in`` pin of the west SRAM (origin at (0, 109) um) from there. The extracted parasitics (the repair stage's ``6_final.spef``) give ``hold17744``'s output net (``net17739``, pins 54 um apart) 135 fF and ``input1459``'s input net (``net17753``) 134 fF, about 700 um of wire each, with 66 guide boxes on the first: the router took those nets on long detours, which the hold repair could not foresee. A trial of the second hold session with ``repair_design`` on placement estimates after its hold repair found only 3 slew violations there (and read hold at -62.6 ps on those estimates), so a slew repair on estimates would not have caught them; the trial was stopped before its route and is not part of the flow. What blocks the short route in the rows above the ingress SRAMs was not traced.
- Port skew: the worst port register's clock comes through ``clkbuf_leaf_68_clk_regs``, which the trunk ``clknet_4_5__leaf_clk_regs`` reaches across the west ingress SRAM; after the full routes, that stage takes 146 ps at SS. Run 13's full route did not route it so, and this run's base did not either (port skew 60.0 ps there, at ``u_clock_reset.passed`` alone). The clock nets want their routes held from the base (the first version's aim, which failed here for want of parasitics on the kept nets) or a route of their own before the signal nets.
- The first version's port-register move would have fixed ``u_clock_reset.passed`` on the base, but it cannot see what the full route does to the tree afterwards.
