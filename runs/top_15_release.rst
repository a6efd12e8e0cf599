Top run 15: make signoff from a clean checkout, cut short by the loss of the machine
===================================================================================

``make signoff SIGNOFF_FLAGS=--record`` started at commit a431113 on a fresh clone of the repository, with the build folder a link to an empty folder, at 12 flow threads and 4 sign-off cores. It ran end to end through the partition (to GDS, its views and its whole ``signoff``), the top to GDS and the whole repair stage, and had started the top's ``signoff`` when the machine was replaced, about 3 hours 45 minutes after the start. The build folder, the logs and the databases went with it. The figures below were read from the run's logs while it ran; the top's sign-off had reported two of its checks (ir and gatesim, both passing) and no others. This run has no sign-off figures for the top, and none are quoted from it elsewhere.

Before it, two trials on top run 14's databases set the flow of commits a431113 and c08f40b; they are recorded here too.

Times and figures
-----------------

- Partition to GDS and its views: 67 minutes. Its whole ``signoff`` run, beside the top's build: SIGNOFF PASS with the figures of partition run 7 (setup +16.5 ps at SS, hold +4.4 ps at FF, 26.13 mW, 31,635 synthesized cells).
- Top to GDS: 51 minutes, detailed route 0 violations, 782,999 um of wire. Run 14 had 786,752 um from the same base inputs; top run 16, on another machine, repeated this run's 782,999 um exactly.
- Repair stage, hold session (FF, base parasitics): hold -61.1 ps to +10.0 ps, 145 hold buffers (run 14: -33.7 ps, 333 buffers); the control clock gate stood 57.9 um from its driver and got no repeater.
- Route session (SS): setup -41.8 ps on the base's parasitics, 23 clock leaves split, -168.9 ps on the fresh global routes; ``repair_design`` found 1,125 slew violations and inserted 1,333 buffers on 879 nets; setup repair added 29 buffers and ended at -12.4 ps on global routes; global route 0 overflow, detailed route 0 violations, 789,124 um of wire.
- Second hold session (FF, on the route session's extraction, hold margin 20 ps): hold -35.3 ps to +20.0 ps with 108 buffers; legalization of those cells alone moved 2,384 cells and touched 4,686 nets; the fresh global route of the whole top ended with 0 overflow; hold read -27.5 ps on its estimates; detailed route 0 violations, 795,540 um of wire. Final report and GDS about 3 hours 10 minutes after the start.
- The top's ``signoff`` (-j 4, recorded) had reported ir PASS and gatesim PASS when the machine went.

Last repairs by threshold-voltage swaps on this run's database
--------------------------------------------------------------

``make top-eco-touch`` at commit c08f40b, on a copy of this run's build (the second hold session's database), gave on its own extraction: no port register's leaf more than 45 ps from the mean of the port registers (709 ps at SS); hold at FF -25.8 ps over 8 paths, -15.4 ps after 10 swaps (mostly registers from LVT to RVT); setup at SS +15.9 ps with no hold swap undone; 5 drivers swapped for slew, 3 pins still over 310 ps (``_06030_/A`` 375 ps, ``u_ingress_queue/west_data[12]`` SI and ``u_ingress_queue/west_data[16]`` QN 328 ps). Its ``signoff`` had not started when the machine went.

Trial: second hold session with a fresh global route (before commit a431113)
----------------------------------------------------------------------------

On the route session's database of top run 14, the second hold session with a hold margin of 15 ps, the cells it added legalized alone, and the whole top routed globally afresh before its full detailed route: hold -54.4 ps to +15.0 ps with 199 buffers, legalization moved 1,308 cells and touched 2,521 nets, global route 0 overflow, hold -12.4 ps on its estimates, detailed route 0 violations, 796,511 um of wire. ``signoff run --only slack,clocks,electrical,routing`` on the result (a copy of ``signoff/shale_ldc.toml`` pointing at the trial's build)::

    setup/func/SS: -52.7 ps over 3 endpoints (out_line[8] to u_partition3/rd_line[8], a BUFx3 driving 50 fF)
    hold/func/FF: -15.0 ps over 16 endpoints (u_regs counters to u_regs/rdata_reg)
    slew/func/SS: 4 pins over, worst 0.374 ns
    port_skew/func/SS: 49.0 ps at u_clock_reset.passed alone (at most 47.15)
    slew/func/TT (clock): 91.8 ps at 1 pin (u_ingress_queue/west_data[253])
    routing: pass

Run 14 had setup -2351.9 ps behind hold buffers on detours of about 700 um; the fresh global route removed those detours. The nets' detours in run 14 came from the incremental global route begun from the guides stored in the database; the clock trunk ``clknet_4_5__leaf_clk_regs`` kept the same 163 guide boxes through that session, so run 14's port skew did not come from it.

Then the first (two-session) version of the last repairs, on the trial's database, and the same ``signoff --only`` again: setup, hold and port skew passed and routing passed; slew stayed over at 2 pins (``_06008_/A`` 0.3295 ns, ``place14112/Y`` 0.3212 ns; the three-session version of commit c08f40b also swaps drivers whose output is over, which covers the second) and the clock slew of 91.8 ps at ``west_data[253]`` stayed. That leaf, ``clknet_leaf_9_clk_regs`` (a BUFx12 at (99.2, 124.7) um with 9 loads over 50.8 um, ``west_data[253]`` at x 60.3 um across the gap between the SRAMs), was not split, since one of its loads is the tree builder's dummy load ``clkload21`` (CKINVDCx5p33), which the leaf split did not take for an inverter; it does from commit 2d8cf9f.

Detailed routes of the changed nets alone
-----------------------------------------

Two tries to route only the nets that the last repairs touched, around the other wires, on the trial's database; both were stopped:

- With the other nets' global routes in the database, the router took every net into track assignment (137,066 wires) and counted 586,151 violations at 20% of its first pass.
- With the global routes of the wired nets cleared, it counted 1,137,179 violations at 40% of its first pass, on nets it had not been given.

Hence the last repairs by swaps alone (``flow/tcl/top_touch.tcl``).
