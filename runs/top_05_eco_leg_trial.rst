Top run 5: trial global route with the ECO revision's response leg
==================================================================

In the base revision a response beat leaves the merge register at the strip centre, passes the leg register halfway to the east end and the ``tp_rsp`` output register at the east-end pins. The ECO revision keeps the merge at the centre and moves the leg and output registers the same distances west, to new pins at the west end of the north edge. This run checks whether the top region carries that westward leg next to the base wiring, as the plan requires for the top region's height (the plan, section Floorplan, and design review finding R6).

How the leg was added
---------------------

``flow/tcl/eco_leg_trial.tcl`` works on a copy of the placed top of run 4 (``3_5_place_dp.odb``, the database that gave run 4's 2,301 gcells). For each of the 265 response ports it traces back from the pin, through buffers, to the third flop, which is the merge register. It then adds two ``BUFx2_ASAP7_75t_R`` cells and two nets. A source buffer stands on the merge flop, and its net runs to a leg buffer halfway between the merge flop and the new pin. The leg buffer drives a new output port (``eco_tp_rsp_*``) on M5 at the north edge. The new pins keep today's order and spacing, moved from 2 to 200 um off the east edge to 2 to 200 um off the west edge, and a pin whose track is already taken moves one track east. Every base cell is held while the legalizer places the 530 new buffers, so the base placement and all base nets stay exactly as they were, and both legs are present.

The script reports the half-perimeter wire of both legs::

    Response ports: 265
    Added 265 centre buffers, 265 leg buffers, 265 west-end ports
    Base response leg: 2506 nets, 84528 um
    Added westward leg: 530 nets, 80263 um

The trial route is the flow's own, ``flow/tcl/congestion.tcl`` through ORFS's ``run`` target with the top's configuration and the arguments that ``flow/flow.mk`` passes, once on the unchanged copy and once on the copy with the leg::

    LEG_TRIAL_INPUT=build/r6/input/3_5_place_dp.odb LEG_TRIAL_OUTPUT=build/r6/eco/3_5_place_dp_eco_leg.odb \
        openroad -exit flow/tcl/eco_leg_trial.tcl
    make -C $FLOW_HOME DESIGN_CONFIG=flow/shale_ldc.mk WORK_HOME=build/r6 FLOW_VARIANT=eco_leg ... \
        run RUN_SCRIPT=flow/tcl/congestion.tcl REPORT_ODB=build/r6/eco/3_5_place_dp_eco_leg.odb

Results
-------

The unchanged copy gave run 4's figures to the gcell. With the westward leg added::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1247247        551918           44.25%             3 /  1 / 1655
    M3             1564719        292801           18.71%             1 /  3 / 5875
    M4             1197082        433948           36.25%             5 /  1 / 917
    M5             1187279        127565           10.74%             1 /  2 / 951
    M6              791094        213356           26.97%             4 /  1 / 2535
    M7              787471         12363            1.57%             1 /  1 / 301
    Total          6774892       1631951           24.09%            15 /  9 / 12234
    [INFO GRT-0018] Total wirelength: 1011340 um
    [INFO GRT-0303] Global routing runtime = 00:07:24

Every overflowing gcell lies within 120 um of the west edge, as in the base. 5,201 of the 10,446 entries of the congestion report (one for each gcell and direction) carry a net from a leg buffer to its new pin, and none carries a net from the centre to a leg buffer. The cause is where the pins land. 114 of the 265 new pins stand over the ingress SRAMs (x below 87 um), which block M1 to M4 over 46.8 um of the top region's 55 um. Their wires can reach those pins only on M5 to M7 over the SRAMs, or in the 6 um of rows above them that the write channel also uses, and the router detours them down the west end over ``u_partition0``. All of the vertical overflow in the report (7,053 gcells, most of it on M3) lies there. The corridor between the SRAMs and the centre, which carries the write bus, the return buses of p0 and p1 and now the 265 wires of the westward leg, has no overflow.

To separate the two, the same trial was repeated with the new pins starting 100 um off the west edge (``LEG_TRIAL_PIN_START=100``), just east of the east SRAM and the 10 um band in front of its pins. The leg is then 54,302 um long, and the route gave a total overflow of 2,069 gcells, all at the base's own spot over the east SRAM, and no overflowing gcell carries an added net.

===================== ========= ================== ====================
overflow (gcells)     base      with leg, pins     with leg, pins from
                                from 2 um          100 um
===================== ========= ================== ====================
M2                    528       1,655              364
M3                    248       5,875              158
M4                    331       917                344
M5                    83        951                75
M6                    1,086     2,535              1,086
M7                    25        301                42
total                 2,301     12,234             2,069
wirelength (um)       893,993   1,011,340          949,057
route runtime         5:35      7:24               5:03
===================== ========= ================== ====================

Each route ran with four threads, the base and the first leg trial side by side.

What it means
-------------

The top region's 55.08 um carries the base wiring and the ECO revision's leg together, so on this trial its height can stay as it is. West of the centre the leg's wiring routes without overflow, although this run does not show how much room is left there. What does not fit is the pin stretch of the ECO revision if it starts at the west edge, because nearly half of its pins would stand over the ingress SRAMs. The ECO can move neither the SRAMs nor other pins, so this is settled before tape-out: we propose that the tag pipeline's revision places its response pins from about 100 um off the west edge, east of the SRAMs' pin band, as in the second trial. The other way is a base floorplan with room for those pins at the west end, which this run did not try. The base overflow over the east SRAM (run 4) is still there with the leg and remains open.

Not checked
-----------

The trial models the leg as a buffer at the centre, a buffer halfway and a port at the west end, so the output registers at the new pins, the buffering of the ECO's real nets and the clock nets of the moved registers are not in it. The base leg is kept, which overstates the ECO revision east of the centre but not west of it. Only global routing was run, with the routing layers and adjustments of the flow. Detailed routing, timing of the new paths and the ECO's 470 ps budgets were not checked. The pins from 100 um stand on free M5 tracks between the write channel and read request pins, which a real pin order would have to sort out. The picture of the first trial (partitions and SRAMs dark blue, added buffers cyan, overflowing gcells red) was drawn into ``build/r6/eco_leg_trial.png`` and is not committed.
