Top run 27: a routed repair of the partition, and a top stopped in its repair stage
===================================================================================

Top run 26 left the partition on the mended RTL with three sign-off misses (``runs/top_25_26_port_faults.rst``): static IR drop 0.74% against 0.5%, hold -0.5 ps at FF on one scan input, and slew 322.6 ps at FF at four pins of one net. Run 27 looked for the cause of the drop, tried a repair of the routed partition, and built the top. It ran in two clones of commit 4cd3616 with run 26's build copied and the flow changes of commits 008078f and 495bdf7 applied as they were written, at 12 flow threads, on a machine of 15 cores and 47 GB: the partition's repair in one, the top from synthesis in the other.

Cause of the partition's IR drop
--------------------------------

Sign-off's worst nodes all sat at one row end beside the east SRAM. A probe of run 26's routed partition listed the M5 straps and vias there. The rows beside the SRAM stop at its 2 um row halo, at x = 135.756 um. The core grid's strap pair at 135.78 and 135.97 um lies just inside the halo and has no via to those rows, so the last pair that reaches them is at 130.4 to 130.7 um. The last 5 um of each rail beside the SRAM is fed from one side only, over 18 nm of M1 and M2, where the rest of the core is fed from both sides at most 2.7 um away. Two ``BUFx12`` clock buffers and a dummy load stood in that stretch:

::

    node (VSS)                    drop       place
    clkbuf_5_29_0_clk_regs        4.69 mV    135.1, 55.1 um, row end beside the SRAM
    clkbuf_5_28_0_clk_regs        3.63 mV    133.1, 55.1 um
    clkbuf_leaf_109_clk_regs      2.51 mV    134.5, 52.4 um
    worst node elsewhere          2.5 mV     (0.40%)

Beside the west SRAM the first strap pair over the rows is 2.8 um from their start, and the drop there is 1.2 mV.

``doc/images/ldc_partition_run26_row_end.png`` shows the window from 122 to 142 um across and 48 to 62 um up of run 26's final partition: cells grey, clock buffers, inverters and dummy loads red, row ends green, M5 straps yellow (VDD) and orange (VSS), their M2 to M5 via stacks blue, and the east SRAM dark blue. The third strap pair from the left has its via stacks only below the rows that the halo cuts. ``doc/images/ldc_partition_halo15_row_end.png`` is the same window of the floorplan of the trial with a halo of 1.5 um (below), with the stacks on every row. Both were drawn by ``flow/tcl/row_end_boxes.tcl`` (``PICTURE_ODB``, ``PICTURE_BOXES``, ``PICTURE_WINDOW="122 48 142 62"``) and ``klayout -zz -r flow/picture.py -rd boxes=FILE -rd image=FILE.png -rd width=1000 -rd height=700``. Sign-off's own drop scripts (its ``ir`` folder), run again on the same database with only its path changed, gave the same 4.693 mV.

Routed repair
-------------

``flow/tcl/eco_partition_route.tcl`` (commit 008078f, then 495bdf7) runs after the Vt swaps on the routed partition. It finds each stretch between a row end at an SRAM's halo and the last M5 strap wholly over the row, and moves the clock cells there past that strap. On run 26's partition it moved nine: the three above, three more at the east SRAM and three at the west one. It then repaired slew with 5% margins (one buffer on the write-buffer net with 36 loads) and hold with a 4 ps margin (four hold buffers, ``scan_in[0]`` among them). Its first trial used ``HB4xp67`` delay cells: the session had not set ORFS's cells to leave alone, which ORFS's own steps do each time, and the script now does. 20 nets lost their wires. The detailed route of the routed database walks the whole partition in its first pass, about 17 minutes here:

::

    trial                                              result
    route after the repair                             stopped after 16 min on u_write_buffer/stage_beat0[221]/SE
                                                       without access point (DRT-1231); its net, net4866, untouched
    moved and added cells padded by a site each side   stopped on the same pin after 16 min
    same session: net4866's wires off, route again     18,130 violations after the first pass (a full route),
                                                       then 3,396, 2,630, 677, 618, and 617 from pass 5 to 64
    new session with net4866's wires off from the      passed the pin; 775 violations after the first pass,
    start                                              628 after the second; stopped in the third

The nearest changed cell stood 27 um from the flop. The violations left in the last two trials were M1 and M2 spacing (about 600) and a few shorts, between clock nets that carry the tree's non-default rule (the clock gates' outputs, for example ``u_bank_scheduler/queue[6].fields_clk``) and the rails or other nets, all far from any change. The routed partition of run 26 had 0 violations, and sign-off's router check passed it, so these come from the repair's route itself. The cause was not found. The repair is therefore a target of its own outside the build (``make partition-eco-route``), and the build's repair is the Vt swaps of commit 0bcbb9f, as in run 26. Its IR drop (0.74%) has not been measured after the moves, since no routed result came out clean.

Row halo of 1.5 um
------------------

A third clone took the partition from synthesis through its clock tree with the rows' halo beside the SRAMs at 1.5 um instead of 2 um (``MACRO_ROWS_HALO_X``). The rows beside the east SRAM then end at 136.296 um, and the strap pair at 135.78 and 135.97 um has its M2 to M5 vias on every one of them; beside the west SRAM the rows start at 35.316 um, under the pair at 35.78 and 35.97 um. The tree's stage met setup (+49.6 ps after repair, on placement estimates) and inserted 3,560 hold buffers (3,793 in run 26). Sign-off's drop scripts, run on the database after the tree with run 26's power for each cell (cells matched by name carry 96.5% of run 26's 26.5 mW), read 2.07 mV on VSS and 1.99 mV on VDD, 0.33% at most, against 4.69 mV at the old halo. Commit 7ae5c14 set the halo to 1.5 um, and CI's floorplan check then failed: it holds every standard cell 2 um from the SRAMs, a target of the floorplan, and the physical cells at the new row ends stood within it. The change was reverted. The partition has not been routed with it, and the drop of a routed partition with its own power has not been measured. A fix that keeps the 2 um keep-out has to bring the supply to the row ends from the grid, for example a strap pair of the core's grid over the last row sites beside each SRAM; it has not been built.

The top
-------

The top's clock tree stopped on its first attempt: the legalizer after the tree found no site for ``clkload117``, a dummy load that the tree builder had put 28 um inside the return merge's region, beyond its reach of 500 sites (``DPL-0036``). The region is inclusive, and the legalizer still keeps cells of no group out of it. Commit 008078f releases the region before the tree, as the ingress channel's region is released after global placement.

The top was then built on the partition views of run 26:

::

    step                                           top run 24 (earlier RTL)       top run 27
    base placement                                                                74,789 um2 of cells, 62% of the core
    base detailed route                            0 violations                   0 violations
    base setup at SS / hold at FF, routed          -112.2 ps / -42.9 ps           -101.5 ps / -79.7 ps
    route session, slew repair on the wiring       -54.6 ps (1,948 buffers)       -100.8 ps (2,177 buffers on 1,562 nets)
    route session, fresh global route              -199.8 ps                      -176.4 ps, TNS -3,399.5 ps
    route session, repair on it                    -118.0 ps, TNS -295.0 ps       -63.2 ps after 330 iterations, -62.7 ps
                                                                                  after 440 (u_partition3/rd_id[5]);
                                                                                  stopped on GRT-0229

The repair on the fresh global routes stopped inside its incremental global route on ``GRT-0229`` (vertical edge usage 65,535 against a limit of 3,400 at gcell 197, 209), an overflow of the router's usage count, after 110 iterations that gained 0.5 ps. The repair now stops after 300 iterations (commit bb9410a). A second attempt of the repair stage from the same base, at that commit, ended its repair at -79.5 ps (TNS -596.6 ps) on the global routes, and its detailed route of the whole top reached 0 violations (11,610 after the first pass, 1,407 after the second). The hold session then read hold at FF at -80.4 ps (TNS -2,709.7 ps) on that wiring's extraction (run 24: -22.1 ps), and was stopped in its repair at -36.3 ps before landing, with its route and the last repairs still to run. Setup on the extracted wiring of the route session was not read.

Not run on this RTL: the top's sign-off, flat timing, the own checks on final netlists (scan shift, reset, latency, IR sum) and the final-floorplan check.
