Top ECO trial: response registers moved west on the base database
==================================================================

The interface ECO moves the 265 response output registers and the 265 leg registers of ``shale_ldc`` from the east half of the strip to the west half, and it may not add, move or resize a clock buffer, so each moved register has to join a leaf of the base clock tree (design review finding R8). This run makes that move on a copy of the base top and measures what it does to the clock.

How the move was made
---------------------

``flow/tcl/eco_move_trial.tcl`` runs through ORFS's ``run`` target in its own work area (``make eco-trial``, from ``flow/eco_trial.mk``, four threads). It traces each ``tp_rsp_*`` port back through its buffers to the output register and then the leg register, the same trace as the leg trial of run 5, and mirrors both about the strip centre (x = 361.07 um), keeping each register's row. Every other cell is locked while ``detailed_placement`` finds the moved registers a site. Each moved register's ``CLK`` then joins the nearest existing leaf, that is the nearest net driven by a tree buffer that already clocks registers which stay where they are, and that comes from the same clock source. Distance is measured from the register to the leaf's buffer. The script stops if it finds other than 265 ports and 530 registers, or a register with no leaf to join, as it did on the placed database, which has no tree yet (``no leaf from clk for u_return_merge/out_return\[257\]$_DFF_P_``). The pins stay where they are, since moving them is the ECO's own work, so in this trial the output registers drive the unchanged east-end pins over 200 to 530 um of wire.

The clock is then reported in one session a corner (slow, typical and fast), before and after the move, since with several corners loaded a generated clock's latency mixes them. The constraints are read as sign-off reads them in functional mode.

The routed base database was not available while this trial was run, so the trial ran on the tree-stage database ``4_cts.odb`` of the base flow, with parasitics estimated from placement and clock wires on M5 as the tree step assumes::

    make eco-trial-move eco-trial-measure ECO_TRIAL_START=build/flow/results/asap7/shale_ldc/base/4_cts \
        ECO_TRIAL_ROUTE=0 ECO_TRIAL_VARIANT=cts_nearest

Results
-------

The move itself is clean. The legalizer moved exactly the 530 registers and nothing else::

    Response ports: 265, registers to move: 530
    Existing leaves: 284
    Clock pins moved to 14 leaves, 1.1 to 51.5 um from the leaf buffer
      clknet_leaf_170_clk_regs     BUFx12_ASAP7_75t_L   165 clock pins, 156 of them moved
      clknet_leaf_72_clk_regs      BUFx12_ASAP7_75t_L   155 clock pins, 150 of them moved
      clknet_leaf_77_clk_regs      BUFx12_ASAP7_75t_L   105 clock pins,  97 of them moved
    Leaves left clocking no register: 33
    Moved cells: 530 of 25527 standard cells (2.08%)
    With the 1574 buffers and inverters of the leg, which the ECO moves as well: 2104 (8.24%)

The clock is not. The landing area, x from 192 to 330 um in the top region, has few register leaves of its own, so the nearest-leaf rule puts 403 of the 530 registers on three ``BUFx12`` leaves::

    ECO trial clock report: after, corner typical, placement estimate parasitics
    Moved registers: 530, clock slew max 368.2 ps, mean 194.3 ps, 446 above 60 ps
    clknet_leaf_170_clk_regs     new  BUFx12_ASAP7_75t_L     166    138.45      89.3     368.2
    Port registers on clk: 582, insertion mean 620.3 ps, min 548.9, max 694.3, largest distance from the mean 74.1 ps

============================================ ============ ============ ============ ============
figure                                       slow before  slow after   typical      typical
                                                                       before       after
============================================ ============ ============ ============ ============
clock slew at moved registers, max           33.4 ps      382.1 ps     24.8 ps      368.2 ps
moved registers above 60 ps                  0            463          0            446
``clknet_leaf_170`` loads / load             10 / 18.9 fF 166 / 133 fF 10 / 19.3 fF 166 / 138 fF
``clknet_leaf_72`` loads / load              6 / 23.9 fF  156 / 127 fF 6 / 24.4 fF  156 / 132 fF
``clknet_leaf_77`` loads / load              9 / 10.3 fF  106 / 81 fF  9 / 10.9 fF  106 / 84 fF
port registers, largest distance from mean   56.4 ps      80.4 ps      49.6 ps      74.1 ps
response output registers, insertion (ps)    729 to 821   748 to 902   537 to 617   551 to 694
============================================ ============ ============ ============ ============

At the fast corner the moved registers' clock slew rises from 20.7 to 373.9 ps, and the largest distance of a port register from the mean from 46.2 to 75.5 ps. Over the 14 leaves that take the registers, the load grows by 426 fF at the typical corner, more than three times the 126 fF of finding R8, because the estimate counts the wire from each leaf to its new registers as well as their pins. Sign-off's limits for ASAP7 are 60 ps of clock slew at the typical corner and port registers within 5% of the period (47 ps) or 30 ps of the mean, as ``signoff help timing`` gives them.

The base itself already misses the port-register window at this stage: before any move, the response output registers spread over 92 ps at the slow corner and the earliest sits 56 ps ahead of the mean. After the move the latest moved output register is 77.5 ps after the mean, and since the 265 of them pull the mean later, registers that did not move (the ingress credit outputs) now sit 80.4 ps ahead of it. The skew figures therefore show how much the move adds, not whether the ECO passes.

A second trial spread the registers instead, passing over any leaf that already clocks 30 registers (``ECO_TRIAL_LEAF_PINS=30``). They then land on 32 leaves up to 107 um from the buffer, the largest distance from the mean is 50.0 ps at the typical corner, and the clock slew is still 174 ps, with 475 registers above 60 ps, because of the long leaf wires. Neither way of joining the existing tree meets the slew limit.

``make eco-trial-signoff ECO_TRIAL_VARIANT=cts_nearest`` runs ``signoff run signoff/shale_ldc_eco_trial.toml --only clocks,electrical,frozen`` on the moved database, with the trial's unchanged copy of ``4_cts.odb`` as the start of the frozen check::

    ERROR clocks       0 of 1 items passed, 3 s
            error run: extraction found no routed net; see .../parasitics/SS.log
    ERROR electrical   0 of 1 items passed, 3 s
    FAIL  frozen       7 of 8 items passed, 38 s
            fail clock_tree: 34 changes: clkbuf_4_13__f_clk_regs (removed), clkbuf_leaf_100_clk_regs (removed), ...
            note: clock_tree: frozen.except allows 530 changes

The frozen check confirms that ports, logic, placement, pins, pin order and outline are as they were, apart from the 530 registers (``cells_moved`` 530, nothing added, removed or resized). Its clock-tree item fails for a reason that the ECO will meet too. In the east half, 33 leaf buffers and one buffer above six of them clocked only response registers, and after the move they drive nothing but the tree builder's dummy loads (``clkload*``) or nothing at all, so sign-off counts them as removed from the tree. The clocks and electrical checks cannot run on an unrouted database and count as failed.

What it means
-------------

Finding R8 stands, and this trial shows it is worse than the review estimated. The plan's fix assumes that the base tree has spare leaf drive at the two landing sites, but nothing in the flow builds it: the tree is the stock one from ``cts_pre.tcl`` and ``cts_post.tcl``, clustered around today's registers, and the west half of the top region has only a few register leaves near where the moved registers land. Without a clock buffer added or resized, the ECO cannot meet the 60 ps slew limit on this tree. The fix has to go into the base revision's tree, for example spare leaves at the landing sites, sized for the moved registers and loaded meanwhile with dummy loads (whether the ECO may then take those off is for its limits to settle). This trial should then be repeated on that tree. The 34 buffers left idle in the east also need a decision, either listed under the ECO configuration's ``frozen.except`` with a written reason or kept busy.

The cell count is not a problem: 530 moved registers are 2.1% of the top's 25,527 standard cells (taps and fill left out), and with the 1,574 buffers and inverters on the leg that the ECO moves or replaces along with them, 8.2% against the 12% allowed.

Not checked
-----------

The trial ran on the tree-stage database with estimated parasitics, not on the routed ``6_final.odb``, so the script's route branch (``global_route -start_incremental``, wire removal on the touched nets, ``detailed_route``, fill and extraction, ``ECO_TRIAL_ROUTE=1``) has not run, and sign-off's clocks and electrical checks have no result. The pins were not moved, so the data paths from the moved output registers to the east-end pins are far too long and say nothing about the ECO's timing, and neither the ECO's 470 ps budgets nor setup and hold were checked. The leg's buffers and inverters stayed in place. Nearest was measured to the leaf's buffer and not to its nearest register. The partitions' 3% limit was not counted, since the ECO moves no partition cell.

Second trial: spare leaves (top run 11)
---------------------------------------

The base tree now has spare leaves at the landing sites (``flow/tcl/spare_leaves.tcl``, design review R8): the response registers' mirror images are sorted west to east and cut into groups of 24, each group gets a ``BUFx12`` leaf at its centre with two ``INVx5`` dummy loads, and six leaves at a time hang on a ``BUFx12`` trunk at their centre that takes the net two levels above the nearest register leaf. The trial script joins the moved registers to the spare leaves as they were built, west to east in groups. On the tree-stage database of top run 11, with parasitics estimated from placement (``ECO_TRIAL_ROUTE=0``), three corners each in a session of its own::

    Spare leaves: 23, 24 moved registers each, west to east
    Clock pins moved to 23 leaves, 0.3 to 48.2 um from the leaf buffer

====================================== ========== ========== ========== ========== ========== ==========
figure                                 slow       slow       typical    typical    fast       fast
                                       before     after      before     after      before     after
====================================== ========== ========== ========== ========== ========== ==========
clock slew at moved registers, max     37.5 ps    64.6 ps    30.4 ps    53.7 ps    27.2 ps    49.6 ps
moved registers above 60 ps            0          9          0          0          0          0
port registers, farthest from mean     42.4 ps    40.5 ps    36.7 ps    34.5 ps    33.9 ps    30.5 ps
response output registers, insertion   748-778    765-828    547-576    562-620    435-464    449-502
====================================== ========== ========== ========== ========== ========== ==========

Sign-off holds clock slew to 60 ps at the typical corner, so the spare leaves meet it there on this estimate, and the port registers stay within 5% of the period (47 ps) of the mean at every corner. Earlier versions of the spare leaves, judged the same way, are in ``runs/top_11_route.rst``.

The trial on the routed top of run 11 (``make eco-trial-move eco-trial-measure``, 4 threads, from ``base/6_final``) moved the same 530 registers onto the 23 spare leaves (37 east leaves were left clocking no register, listed in its log) and started its route of 1,213 nets. Its incremental global route took about 45 minutes and the first pass of its detailed route stood at 15,329 violations at 40% when it was stopped for lack of time, so the routed trial and sign-off's clock checks on it have no result.

Third trial: the routed top of run 20, pins and leg moved
----------------------------------------------------------

The ECO moves the response pins and the whole leg, not only its registers, and the trials above left the pins and the leg's buffers in the east, so that the moved registers drove wires of 200 to 530 um back to them, and no routed trial finished. The script now moves all three (commit ed1f8da): the 265 ``tp_rsp_*`` pins go to their mirror images at the west end of the north edge, on M3, since the write channel's pins hold that stretch on M5, and the 1,608 buffers and inverters between the merge register and the pins are mirrored with the 530 registers. The pins' mirror images span x = 2.4 to 199.7 um, so the westmost ones stand over the ingress SRAMs, where the plan starts the ECO's pins at about 110 um; the trial keeps the mirror images, since the spare leaves were built for registers at theirs. It ran on a copy of top run 20's routed base (``base/6_final.odb``), on four threads, routing the whole top afresh::

    make eco-trial-move ECO_TRIAL_VARIANT=routed_leg
    make eco-trial-measure eco-trial-signoff ECO_TRIAL_VARIANT=routed_leg

    Response pins moved to the west end on M3: 265
    Spare leaves: 23, 24 moved registers each, west to east
    Clock pins moved to 23 leaves, 0.3 to 33.7 um from the leaf buffer
    Clock buffers left clocking nothing: 37
    Moved cells: 2133 of 26544 standard cells (8.04%)
    [INFO GRT-0303] Global routing runtime = 00:10:47
    [INFO DRT-0199]   Number of violations = 0.

Global routing reached 0 overflow after 31 congestion iterations (the base needed 13), with 912,395 um of wire, and detailed routing ended with 0 violations after seven passes (about 90 minutes). The clock at the moved registers, from the trial's extracted parasitics, one corner a session:

====================================== ========== ========== ========== ========== ========== ==========
figure                                 slow       slow       typical    typical    fast       fast
                                       before     after      before     after      before     after
====================================== ========== ========== ========== ========== ========== ==========
clock slew at moved registers, max     46.1 ps    57.2 ps    38.0 ps    47.5 ps    34.5 ps    44.1 ps
moved registers above 60 ps            0          0          0          0          0          0
response output registers, insertion   720-760    759-789    536-575    568-594    433-471    459-485
====================================== ========== ========== ========== ========== ========== ==========

.. image:: ../doc/images/shale_ldc_eco_trial.png

The moved top (picture from ``flow/tcl/picture_boxes.tcl`` and ``flow/picture.py`` on the trial's database): the return merge's cells in orange, the moved leg now west of the centre.

The spare leaves drive the moved registers within the limit: 47.5 ps at the typical corner against 60 ps, each leaf with 24 registers and 24 to 30 fF. Sign-off's clock, slew and frozen checks on the moved database (``signoff run signoff/shale_ldc_eco_trial.toml --only clocks,electrical,frozen``) read::

    FAIL  clocks       11 of 16 items passed
            fail port_skew/func/SS/clk: 0.055495 ns (at most 0.04715), u_ingress_queue/pin_data[6]$_DFF_P_/CLK at 0.7796, mean 0.7242; 9 of 588 port registers over
            fail slew/func/TT: 85.47 ps (at most 60), u_regs/rdata_reg[16]$_SDFFE_PP0P_/CLK; 22 of 3354 pins over
    FAIL  electrical   1 of 13 items passed
            fail slew/func/SS: 949 pins over; worst u_return_merge/out_return[50]$_DFF_P_/SE 2.189 ns (at most 0.32)
            fail capacitance/func/SS: 68 pins over; worst u_return_merge/out_return[58]$_DFF_P_/QN 93.63 fF (at most 46.08)
    FAIL  frozen       4 of 6 items passed
            fail clock_tree: 27 changes: spare_leaf_0 (added), spare_leaf_1 (added), ...
            fail listed: 5 frozen.except names that match no change: u_return_merge/place14419, ...

None of the clock failures is at a moved register. The 22 pins over 60 ps are register-block clock pins, whose wires this trial routed afresh with the rest of the top. The port registers' spread grew from 41.8 ps (run 20's sign-off) to 55.5 ps at SS, on unmoved ingress registers, and the mean at SS 10 ps later than in run 20 (724 against 714 ps), since the moved output registers are clocked 30 to 40 ps later on the spare leaves and their trunks than on their old leaves. The trial cannot tell how much of that comes from the fresh clock wiring. The electrical misses are the moved registers' scan wiring: their scan-enable inputs stay on the base's enable buffers in the east, and their scan links to the registers around them now run across half the strip, which the ECO has to rebuffer or restitch. The frozen table of this run listed five leg cells that the legalizer left in place and did not list the spare leaves, which sign-off counts as added to the tree once they clock registers; the script now writes it that way.

To tell the move's share of the port skew from that of the fresh clock wiring, the same move was routed again keeping every wire that the move does not touch, the clock tree's included (``ECO_TRIAL_ROUTE=2``: ``global_route -start_incremental`` before the move, the wires of the 2,563 nets on moved cells removed, ``global_route -end_incremental``, then ``detailed_route``; variant ``routed_incremental``, three threads). The move and the incremental global route took under five minutes together, but the detailed route went over the whole top and converged more slowly than the fresh route: 18,091 violations after its first pass (44 minutes) and 5,360 after its second (43 minutes), against 16,130 and 1,958. It was stopped in its third pass, since it could not finish within the session and its 19 GB beside top run 21's route left the machine short of memory. So the share of the fresh clock wiring in the port skew is still unknown.
