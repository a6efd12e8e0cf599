Top runs 22 and 23: the repair stage on the new views, stopped in its hold session
===================================================================================

Run 22 ran the repair stage alone, at 6 threads, on the routed base of top run 21's second attempt (``runs/top_21_partial.rst``), which was built with the flow of commit 7975224, the same as this commit's base. Run 23 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` on a fresh clone at commit 75c296a with an empty build folder, at 12 flow threads. Commit 0aa041c, which changes only the repair stage (``flow/tcl/top_eco.tcl``, ``flow/flow.mk``), was pulled into that clone at 09:58, while the partition was in detailed routing, so the whole repair stage of run 23 comes from 0aa041c. Neither run reached the top's sign-off. Both were stopped in the detailed route of the rehold session, to land this record.

Partition and base of run 23
----------------------------

The partition came out as in runs 20 and 21: its LEF and its slow and fast Liberty views are byte for byte those of run 21. The top's base ran from synthesis (09:27 start, partition first) to GDS by 11:48. Its global route needed 46 congestion iterations and 15 minutes and ended with 0 overflow. The detailed route ended with 0 violations.

Clock nets detoured in the base's detailed route
------------------------------------------------

Run 22's first session, at commit 75c296a, split the spread clock leaves before its hold repair (25, 8, 2 and then no leaves) and still began at -603.7 ps over 1,938 endpoints. It inserted 8,529 hold buffers, and the route session after it read -1,973 ps of setup at SS on fresh global routes. The hold misses on the base were traced with the base's own parasitics at FF. Of the 1,190 endpoints under 0 ps, 350 were scan links inside the ingress queue (mean -112 ps, worst -531 ps), 256 the ingress pin registers behind ``tp_wr_data`` (mean -47 ps), and 460 the partitions' ``mram2_rdata`` and ``mram3_rdata`` inputs (mean -37 and -3 ps). Most of the first two groups come from a few clock nets of the base's detailed routing that carry far more wire than a leaf should:

::

    clock net                      run 20 base         run 21 base          run 23 base
    clknet_leaf_184_clk_regs                           18.2 kohm,  89 fF    18.1 kohm, 107 fF
    clknet_leaf_1_clk_regs                             16.9 kohm,  90 fF    18.0 kohm, 100 fF
    clknet_3_7__leaf_ctrl_clk                          18.5 kohm, 111 fF    15.4 kohm, 117 fF
    clknet_4_0__leaf_clk_regs                          12.1 kohm, 114 fF     4.9 kohm,  39 fF
    highest of any clock net       4.8 kohm
    median of the clock nets       1.20 kohm           1.25 kohm            1.22 kohm

(resistance and capacitance summed from each base's SPEF). On run 21's base the worst setup path at SS is clocked through ``clknet_leaf_1_clk_regs``, whose register ``u_ingress_queue/west_data[5]`` sees 1.93 ns of clock slew and a clock 640 ps late::

    clkbuf_leaf_1_clk_regs/Y (BUFx12_ASAP7_75t_L)     11   97.3   37.0   61.6  758.9
    u_ingress_queue/west_data[5]$_DFF_P_/CLK                   1926.2  640.8 1399.7

A fresh global route of run 22's database after its hold session (probe, fast corner) gave no clock net over 46 fF of wire, so the detours are the base's detailed routing of these spread leaves, and the route session, which routes every net afresh, does not repeat them. Commit 0aa041c therefore takes hold repair out of the first session, which now only splits the spread leaves and places the control clock gate's repeater (``TOP_ECO_STEP=clock``). Hold is repaired in the rehold session alone. A second probe, with ``set_routing_layers -clock M4-M7`` before the fresh global route, routed exactly as without it.

Route session
-------------

Both runs repaired slew on the routed parasitics first (commit 75c296a), then routed every net afresh and repaired slew and setup on the global routes. The repair inside the incremental global route no longer stalled: it took about 5 minutes for its slew pass. Setup at SS:

::

    step                                 run 22                          run 23
    routed base                          -2,546.2 ps                     -2,588.2 ps
    slew repair on the routed wiring     -1,264.0 ps (2,216 buffers)     -1,082.4 ps (2,170 buffers)
    fresh global route                   -1,656.8 ps                     -1,410.4 ps
    slew and setup repair on it          -546.0 ps (with 8,529 hold      -175.0 ps, TNS -2,370.4 ps
                                         buffers from its first session)
    detailed route                       0 violations                    0 violations

Run 23's route session ended 175 ps short at ``u_partition0/wr_data[16]``, with 49 endpoints left, all on the write bus into the partitions: ``RSZ-0062 Unable to repair all setup violations``. Its repair resized 1,347 cells (749 of them to a faster threshold voltage) and inserted 192 buffers. These are the paths on which flat timing of top run 20 failed (-152.1 ps), now seen through the partitions' new views.

Rehold session
--------------

On the route session's extracted wiring, hold at FF began at -60.7 ps over 3,661 endpoints in run 23 (-60.4 ps over 3,336 in run 22), and repair inserted 745 hold buffers (827 in run 22) to a slack of +20.0 ps. The session then routes the whole top afresh, and that global route ended with an overflow of 41 (64 in run 22), where the route session's had none. On those routes hold read -82.9 ps again (TNS -11.6 ns), so most of the repair was undone by the new routes. The detailed route then converged slowly. Run 23 stood at 236 violations after its 13th pass and at 208 after its 16th, about 7 minutes a pass, when it was stopped. Run 22 stood at 468.

Diagnosis and what follows
--------------------------

- The first session's hold repair on the base's routed parasitics was repairing detoured clock wires that the route session removes. That repair is gone (0aa041c), and run 23's route session shows the gain: -175 ps after repair against -546 ps.
- The rehold session repairs hold on one routing and then routes the top from scratch, which both overflows and undoes the repair. The next step is to repair hold on the fresh global routes inside an incremental route, as the route session does for setup, so that the wires that the repair sees are the wires that are kept.
- The write bus into the partitions misses setup at SS by 175 ps after repair. Its paths run from the ingress queue's write-bus registers into the partitions' ``wr_data`` inputs, whose setup values in the new views are taken at the real input slew and clock slew.
- No top has been signed off on the new views.

Not run: the last repairs (``top_touch.tcl``), the top's GDS, both levels' ``signoff`` runs and the own checks. Run 23 was stopped before them.
