Shale-LDC physical flow
=======================

The block is built bottom-up with OpenROAD-flow-scripts (ORFS). ``ldc_partition`` is hardened once, and ``shale_ldc`` then places its four copies as macros, seen through an abstract LEF and one Liberty view a corner. Both levels use the stock ORFS stages. Our own part is the configuration of each level (``flow/ldc_partition.mk``, ``flow/shale_ldc.mk``), the constraints (described in the constraints document), and Tcl hooks in ``flow/tcl/`` that place the pins and macros, build the power grid, insert and stitch scan, and check the result. Each hook finds its objects by query (macros by master type or name, ports by pattern, flops by cell), so none of them holds an instance list.

Running it
----------

``flow/flow.mk`` holds the targets. It runs from the project's root, writes everything under ``build/flow/``, and calls ORFS with ``NUM_CORES=12`` (pinned, since detailed routing differs with the thread count) and our ``DONT_USE_CELLS`` on the command line, since the platform's configuration would overwrite that list. ORFS writes a database after every stage (``results/asap7/NAME/base/``), so a change restarts from the stage that it touches.

=================== ==================================================================
target              what it does
=================== ==================================================================
partition-synth     synthesis of the partition
partition-floorplan floorplan, pins, SRAMs, taps, power grid and scan flops
partition-gp        up to global placement and the scan stitch (``3_3_place_gp.odb``)
partition-place     resizing and detailed placement (``3_5_place_dp.odb``)
partition-gate      the flow gate on the global placement (see Checks)
partition-check     ``scripts/check_floorplan.tcl`` on the detailed placement
partition-early     ``signoff run --early`` on the global placement
partition-report    area, cells by module and threshold voltage, timing at both corners, trial global route
partition-abstract  the partition's LEF and its slow, typical and fast Liberty, one session a corner
top-floorplan       as for the partition, with the views of the partition
top-gp, top-place   placement of the top
top-gate            the flow gate on the top's global placement
top-report          as partition-report, for the top
top-early           ``signoff run --early`` on the top's global placement
top-early-synth     the same on the top's synthesized netlist, a quicker check of its constraints
partition-cts       clock tree and the repair after it (``4_cts.odb``)
partition-grt       global route with its repair (``5_1_grt.odb``)
partition-route     detailed route
partition-final     fill, extraction, netlist and GDS (``6_final.odb``, ``6_final.gds``)
partition-views     the partition to GDS, then its views from the routed database
top-cts, top-grt    the same stages for the top, on the partition's views as they stand; the top's base ends at ``top-grt``
top-route           the base's detailed route (not part of the build)
top-final           the base to GDS (not part of the build)
top-eco             repair of the top from its base's global route in the variant ``eco``, with its detailed routes, then its final report and GDS
top-eco-rehold      the repair stage's hold session (hold at FF) and its route session (full global route, slew repair at SS, detailed route), and what follows them, on its route session's database
top-eco-touch       the repair stage's last repairs by threshold-voltage swaps, fill, the final report and GDS, and the GDS guard of top-gds-stubs
eco-trial           the ECO's move of pins, registers and leg on a copy of the routed base top (``flow/eco_trial.mk``)
=================== ==================================================================

``make signoff`` (in the project's Makefile) runs ``partition-views``, ``top-grt`` and ``top-eco`` from a clean build, then the ``signoff`` command on each level and our own checks.

The top's targets use the partition's views as they stand and build them only when they are missing. ``partition-abstract`` writes them again.

Each stage target of the base variant runs ``scripts/stage_stamp.py`` around ORFS. ORFS decides by file dates and does not see our hook scripts, so a fresh checkout onto a kept build folder would redo every stage and a changed hook none. Before ORFS runs, stages whose inputs hash as they did when they were built (the level's RTL, constraints and configuration, the partition's views for the top, and the hook scripts that each stage runs, with the scripts that those name) are made newer than every source in their own order, and the first stage whose inputs changed loses its results with every stage after it; after ORFS, the hashes are stored in ``build/flow/stamps``. A level built before the stamps existed has none, and follows the dates. What ``flow/flow.mk`` passes to ORFS on its command line (the thread count, the cells left out and ``FLOW_ARGS``) counts as an input of synthesis, through ``FLOW_STAMP_KEY``; the text of ``flow/flow.mk`` does not, so that a new target there keeps the build. The top's repair stage runs in sessions outside ORFS's stages, and its three steps (the hold and route sessions, the second hold session with its route, the last repairs) are stamped in the same way (``stage_stamp.py step-check`` and ``step-record``): a step is kept while the content of the database it starts from, its scripts with those they source, the partition's views, ``FLOW_STAMP_KEY`` and the repair options in the environment stay the same, so a build cut short resumes at the step that it was in. A step that is redone and comes out otherwise changes the database that the next one starts from, which is then redone too. Removing ``build/flow/stamps/step_*.json`` redoes a step by hand. The partition's repairs on its routed database and its views are two more such steps (``partition_eco`` and ``partition_views``), without the views among their own inputs, so a build on a kept partition keeps its views and the top keeps its stages. The final report and GDS of the top's repair stage are written every time.

``FLOW_ARGS`` passes further ORFS variables, for a trial run (``make -f flow/flow.mk partition-place FLOW_ARGS="PLACE_DENSITY=0.6"``), and ``FLOW_BUILD`` moves the output. The placement pictures of the run records come from ``flow/tcl/picture_boxes.tcl``, which lists cells by module, macros, blockages, pins and the overflowing gcells of a trial route, and ``flow/picture.py``, which draws them with KLayout::

    PICTURE_ODB=build/flow/results/asap7/ldc_partition/base/3_5_place_dp.odb PICTURE_BOXES=boxes.txt \
        openroad -exit flow/tcl/picture_boxes.tcl
    klayout -zz -r flow/picture.py -rd boxes=boxes.txt -rd image=place.png

Partition
---------

Synthesis
~~~~~~~~~

Yosys keeps the large modules as hierarchy (``SYNTH_HIERARCHICAL = 1``), so that the write buffer, bank scheduler and encoder can be told apart in reports and pictures. The decoder is a parameterized module and is flattened into the partition, and its flops keep the prefix ``u_decoder.``. Synthesis maps for the slow corner (``CORNER = WC``) at 943 ps, with the stock adder map left out and Yosys's own ABC pass skipped (``ADDER_MAP_FILE`` empty, ``SYNTH_ARGS = -noabc``). Against the stock settings that gave the worst path 46 ps more slack after placement, for 1% more cell area (partition run 3). ``ASAP7_USE_VT = LVT RVT SLVT`` puts flops and clock buffers on LVT and lets ABC and repair choose the others. SLVT is held to at most 35% of the cells and came out at 18%.

The platform bars every ``*xp*`` and ``*x1p*`` cell, to ease congestion. The top keeps that list. The partition, whose global route uses about 36% of its resources, lets synthesis and every later stage take the ``*xp5``, ``*xp67`` and ``*xp75`` cells and keeps the weakest (``*xp33``, ``*xp25``, ``*xp2``) and the HB delay cells barred (``PARTITION_DONT_USE`` in ``flow/flow.mk``). On the mended RTL that took synthesis from 8,268 to 7,740 um2 (SRAMs included) and the placed partition from 52.7% to 50.1%, with the worst setup slack on placement estimates at +65 ps instead of +35 ps; with every ``*xp*`` cell free the placed partition came out at 49.8%, under the floorplan check's 50% (``runs/top_33_34_partition_area.rst``).

``DFFHQx4`` is kept out because it has no scan twin. The flow then maps every flop to ``DFFHQNx1`` and an inverter.

Both corners are loaded from the start (``CORNERS = slow fast`` with the WC and BC Liberty lists), so that every repair sees hold at the fast corner as well as setup at the slow one. The SRAM (``fakeram7_64x256``) has a typical view only, which serves both corners and is derated by 10% in the constraints.

Size
~~~~

The core is sized for 52% utilization after placement, counting standard cells without taps and fill, and the SRAMs, over the core area. The first run used the plan's 150 x 87 um and measured 5,747 um2 of standard cells (33,514 cells) and 3,112 um2 of SRAM, which is 67.9% (partition run 1 in ``runs/``). The core for 52% is then (5,747 + 3,112) / 0.52 = 17,036 um2.

We grew both sides, to keep the strip near 4.5:1. The top adds a 5.4 um band of port buffers under the partitions and a 55 um top region above them, so a partition of width W and height H gives a die of about (4W + 36) x (H + 62) um. Setting that to 4.5:1 with W x H = 17,036 um2 gives H of about 100 um and W of about 170 um. On the row and site grid the core is 170.532 x 99.9 um (3158 sites of 0.054 um by 370 rows of 0.27 um), with 0.54 um to the die edge on every side, so the die is 171.612 x 100.98 um. The second run measured 52.2% there.

Floorplan
~~~~~~~~~

``flow/tcl/partition_macros.tcl`` puts the two write-buffer SRAMs in the north-west and north-east corners, flush with the core's top and sides. Their pins lie on one edge of the macro (M4, at x = 0 in the LEF), so the west SRAM is mirrored (``MY``) and the east one is not, and both face the centre. The SRAMs' bottom edges sit on an M4 track, so that their pins land on tracks. The rows within 2 um of each SRAM are cut (``MACRO_ROWS_HALO``), and a soft placement blockage covers the 10 um in front of each SRAM's pins over its whole height. Global placement leaves that band empty, and repair can still put the buffers of the 521 SRAM pins there.

``flow/tcl/partition_pins.tcl`` places every signal pin on M5 at the north or south edge, spread evenly on the M5 track grid with 1 um kept free at each corner:

- North edge, west to east: ``scan_in``, ``scan_out``, ``scan_en`` and ``rst`` at the west end, towards the top's west-edge control and scan pins; the write bus (``wr_*``, ``wb_credit``), which fills both SRAMs; read requests (``rd_*``) and slots (``slot_*``) near the CAM and the scheduler; ``clk`` near the centre; events (``evt_*``) and return data (``ret_*``) on the east side, beside the decoder and the return register.
- South edge: the bank group in the order of the top's ``mram<p>`` ports (``cmd_valid``, ``cmd_write``, ``cmd_bank``, ``cmd_row``, ``wdata``, ``rdata``, ``rvalid``), bit 0 first, so that the top wires them straight down.

The script stops if a port has no place. Placement then follows the pins: the encoder and write staging settle at the south-west beside ``mram_wdata``, the decoder on the east side above ``mram_rdata``, the scheduler on the west side, and the write buffer between the SRAMs.

The partition routes on M2 to M6 (``MAX_ROUTING_LAYER = M6``), so the top can cross it on M7.

Power grid
~~~~~~~~~~

``flow/tcl/partition_pdn.tcl`` builds M1 and M2 rails on every row, M5 straps (0.12 um, in pairs, 5.4 um pitch) and M6 straps (0.288 um, 5.4 um pitch), with vias from M2 to M5 and from M5 to M6. Over each SRAM a macro grid adds M5 straps that meet the SRAM's M4 supply bars, and the core's M6 straps join those. The M6 straps are the partition's supply pins, so the abstract carries VDD and VSS on M6 across its whole width. The top joins them from its M7 straps with a cut pitch of 0.078 um, because pdngen's own V6 arrays stand 34 nm apart where the rules want 45 nm.

The rows beside each SRAM stop at its row halo of 2 um, which the floorplan check holds as a keep-out for every cell. At the 5.4 um strap pitch the core's M5 pair nearest the east SRAM (at 135.78 and 135.97 um) falls inside that halo, where no rail lies under it to take a via, so the last 5 um of each rail beside the SRAM was fed from one side only, over 18 nm of M1 and M2. In top run 26 two BUFx12 clock buffers and a dummy load at such a row end dropped 4.7 mV (0.74%) against 0.5%, twice the rest of the partition. The grid therefore adds one more M5 pair 0.5 um inside each row end that faces an SRAM (at 134.996 and 135.188 um beside the east SRAM, 36.290 and 36.482 um beside the west one), with its vias to every rail there; the script finds the row ends from the SRAMs' places and ``MACRO_ROWS_HALO_X``. A trial with the halo at 1.5 um instead, which put the old pair over the rows, read 0.33% through the clock tree with run 26's power per cell (top run 27), but broke the keep-out.

Taps use the platform's script (every 25 um, inside the kit's 30 um).

Scan
~~~~

Scan is inserted on the database, after the floorplan. ``flow/tcl/scan_swap.tcl`` replaces every ``DFFHQN`` by the ``SDFH`` of the same drive and threshold voltage, under the same name and in the same module, and connects its SE pin to ``scan_en``. ``SDFH`` has only the inverted output, like ``DFFHQN``, so the function is unchanged and the chains invert. Flops with an asynchronous reset (``DFFASRHQN``) have no scan twin. Only the top's reset synchronizers use them, and they stay out of the chains. Any other flop stops the script.

After global placement ``flow/tcl/scan_stitch.tcl`` orders the scan flops in one serpentine over columns 5 um wide, west to east, and cuts that order into ``SCAN_CHAINS`` chains of equal length (within one flop). Each chain runs from ``scan_in[k]`` through QN to SI to ``scan_out[k]``. The RTL declares the scan ports and ties ``scan_out`` low, so the script takes each ``scan_out`` off its tie and removes the tie, or the port buffer, once it drives nothing. Since the synchronizers' flops stay out of every chain, no chain can end on a synchronizer's first stage. On the RTL of the run records the partition has four chains of 1,931 flops, and the top four of its own (chains 16 to 19) of 814 or 815.

The flow's constraints leave ``scan_en`` free, so shift paths are timed and get hold repair beside the functional ones.

Placement
~~~~~~~~~

Global placement is timing- and routability-driven, at a target density of 0.55 in the partition and 0.60 at the top. The ports are buffered there. After it the scan chains are stitched and every new cell is connected to the supply nets, which ORFS does only at the power grid step. ``repair_design`` and detailed placement follow, and the supplies are connected once more.

Clock tree
~~~~~~~~~~

``flow/tcl/cts_pre.tcl`` and ``flow/tcl/cts_post.tcl`` run around ORFS's tree step at both levels. Before the tree, clock wires are estimated on M5 (19 ohm/um rather than the platform's 51) and the SRAMs' clock pins are taken off the clock net. Left on it, the tree builder gives the SRAMs a macro tree of their own and clocks them well ahead of the registers that they talk to. The tree is built from ``BUFx12`` buffers (LVT). Afterwards each SRAM clock pin joins the ungated register leaf whose buffer is nearest, found by tracing each leaf back to the clock port through buffers only.

The port budgets follow the tree. The hook sets ``::clock_tree_built``, sources the constraints again (the flow has unset ``SDC_FILE`` by then, so they come under ``LDC_SDC_FILE``), so that every input and output delay is measured from the registers' mean clock arrival, and only then repairs setup and hold (``SKIP_CTS_REPAIR_TIMING = 1``). The setup margin is 5 ps at both levels; the hold margin is 12 ps at the partition and 8 ps at the top, whose repair stage repairs hold again on its routed database. Sign-off read the partition's hold 8.5 to 10 ps below the margin (top runs 26 and 28), and each ps of margin costs about 0.2% of the partition's utilization. Hold repair inserts a few thousand cells, mostly on the port inputs, whose minimum delay of 0 ps against the mean arrival leaves the later half of the registers short, and on scan links. That is above ORFS's default cap of a fifth of the cells, so the hook allows 40%. At the partition this repair alone may take the HB delay cells (``HOLD_BUFFER_CELLS``), which the flow otherwise bars: it picks ``HB4xp67``, and on top run 28's placement it met hold at 14 ps with 2,866 of them (292 um2) where it had put in 5,597 ``BUFx2`` (408 um2).

Clock gates whose registers the tree clocks late move up their own driver chain (``flow/tcl/clock_gate_balance.tcl``): the tree builder balances a gate's clock pin like a register's, without the tree that the gate drives. How late each gate's registers are is measured in a session of its own with the slow corner alone (``flow/tcl/clock_gate_late.tcl``), since with both corners loaded the latency of a generated clock mixes them: the control clock's registers read 767 ps at the slow corner there, and 918 ps with the slow corner alone (top run 11). Measured in the session of both corners, the control clock gate moved up 224 ps of its real 417, and the control registers stayed 190 ps late. The gate now moves up to the net that arrives 417 ps earlier on the core clock's own tree, which no generated clock touches. At the top only a gate at least 100 ps late moves (``CLOCK_GATE_LATE_PS``; the partition keeps 50): at 50 ps the tree of top run 12 moved 24 of the ingress queue's line gates, 51 to 74 ps late, onto one net high in the tree and far from most of them. A gate that lands further than 60 um from its new driver (``CLOCK_GATE_REPEATER_UM``, top only) gets a chain of ``BUFx12`` repeaters spaced evenly along the way, one for each 60 um: the control clock gate lands about 170 um from its new driver, and in top run 11, without repeaters, its clock pin had 0.38 ns of slew once routed and the gate 153 ps of delay at the fast corner.

Before that, at the top, a leaf buffer that stands more than 30 um from the mean place of its registers moves there (``flow/tcl/leaf_buffers.tcl``, ``LEAF_BUFFER_REACH``), and the next legalization finds it a site. The tree builder places a leaf buffer between its parent and its cluster, and where a macro stands between them the buffer lands at the macro's edge: in top run 11 four of the control clock's leaf buffers stood in the channel between the ingress SRAMs, 40 to 60 um from their registers beyond the east SRAM, and those leaf nets had up to 116 ps of clock slew at the typical corner against 60. The core clock's leaves stood within 29 um of their registers and are left as built.

At the top the hook then adds spare leaves for the interface ECO (``flow/tcl/spare_leaves.tcl``, design review R8). The ECO moves the 530 response output and leg registers to their mirror images about the die's centre line and may not add or resize a clock buffer. The hook traces the registers from the ``tp_rsp_*`` ports, mirrors their places, sorts them west to east and cuts them into groups of 24 (``SPARE_LEAF_PINS``), and gives each group a ``BUFx12`` leaf at its centre with two ``INVx5`` dummy loads. Six leaves at a time hang on a ``BUFx12`` trunk at their centre, which takes the net two levels above the nearest register leaf, so that a spare leaf sits as deep in the tree as a register leaf. With leaves hung straight on the register leaves' parent nets, the moved registers came out up to 100 ps late.

The same flow mode still mixes the corners for the control clock when the hook repairs hold: after repair the flow reports about -270 ps of hold on paths into the register block that one corner alone at the fast corner puts at -1.5 ps, so hold buffers are added there that sign-off does not need.

The scan stitch matters here. Ordered by location alone, chains ran between flops of different clock gates (the decoder's rows, for example, lie on top of each other), and each such link carried the skew between two gated branches. Hold repair then stopped at the buffer cap with 7,107 buffers and misses left. Ordered by clock branch, the same partition needed 2,911 (partition run 6).

On the routed partition the registers' insertion delay is 270 to 355 ps at the slow corner (mean 307 ps, skew 85 ps) and 156 to 206 ps at the fast corner (mean 179 ps, skew 50 ps), and both SRAMs' clock pins are reached at 330 and 332 ps, within the registers' range (``scripts/clock_report.tcl``, partition run 6). The skew is that between the register tree and the 101 gated branches, which the tree builder balances only coarsely.

Routing and finishing
~~~~~~~~~~~~~~~~~~~~~

Global and detailed routing, fill and the GDS use ORFS's stock steps with both corners loaded, so that its repair after global routing sees setup at the slow corner and hold at the fast one. The SRAMs have no layout (``GDS_ALLOW_EMPTY = fakeram.*``). The partition's views for the top are then written again from the routed database with its extracted parasitics and propagated clocks (``partition-abstract-final``). Their Liberty carries the partition's insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` (227 and 325 ps slow, 140 and 196 ps fast), against which the top's tree builder balances the partitions' clock pins.

Top
---

The top is synthesized with the partition as a black box (its Liberty view), and floorplanned by ``flow/tcl/top_floorplan.tcl``:

- The four partitions stand in a row, ``u_partition0`` to ``u_partition3`` west to east by name, 10 um apart and centred on the core. Under them a band of 20 rows (5.4 um) takes the buffers of the ``mram<p>`` ports: 12 rows for the buffers and 8 that the 2 um macro halo cuts.
- The two ingress SRAMs stand at the west end of the top region with their pins facing each other across a 30 um channel, the west one mirrored, each with a 10 um soft band in front of its pins. ``flow/tcl/top_regions.tcl`` holds the write-data port register, the west bus register and the cells between them and the SRAMs in the channel during global placement, and releases them afterwards. 6 um of rows between the SRAMs and the north edge (4 um once the halo is cut) take the write-channel port registers. Side by side with both pins facing east, the west SRAM's data crossed the east one on M6 and overflowed (top runs 6 to 8). With a 60 um channel the east SRAM stood over partition 0's return pins and global routing after the tree overflowed there by 561 gcells (top run 9); at 30 um a trial route after placement gave 37 (top run 10).
- ``flow/tcl/top_regions.tcl`` holds the return merge (the merge register and the 930 cells in front of it, found as the fan-in of the ``merge_*`` flops) in a 60 um wide region at the centre of the top region, before global placement. ``improve_placement`` does not keep cells in their regions, so the top runs detailed placement without it (``ENABLE_DPO = 0``). The region is released before the clock tree (``flow/tcl/cts_pre.tcl``): the tree's buffers join no group and must leave it, and in top run 27 a dummy load that the tree builder put 28 um inside found no site within the legalizer's reach (``DPL-0036``).
- ``flow/tcl/top_regions.tcl`` holds the west event register (``evt_*_west``), the error log's registers and their fan-in of six levels inside the register block (225 cells) in a region 40 um wide just east of the ingress SRAMs, where the register block sits by its control pins, and the top's own pre-CTS hook (``flow/tcl/top_cts_pre.tcl``) releases it before the tree. The RTL puts that register beside the register block, so that the error log's capture logic gets a short wire; left free, the placer spread it from 99 to 517 um along the strip, and in top runs 32 and 33 the 310 um from ``evt_valid_west[2]`` to the error log missed setup at SS by 79 to 80 ps. Placed again with the region on top run 31's floorplan, the error log had +145 ps of setup on placement estimates instead of -207 ps (``runs/top_33_34_partition_area.rst``).
- ``flow/tcl/top_pins.tcl`` then puts the write channel over the ingress SRAMs and the channel, the write responses, credits and read requests from there to the centre of the north edge, ``clk`` at its centre and the responses over its east 200 um. Each ``mram<p>`` port stands on M5 straight under the matching pin of partition *p*. Control, reset and scan pins go on M6 on the west edge, above the west partition, so that they cross the SRAMs on a layer that the SRAMs leave free.

With partitions of 171.612 x 100.98 um the die is 722.142 x 167.94 um (4.30:1): 4 x 171.612 + 3 x 10 = 716.4 um of partitions plus 2.3 um at each end and the 0.54 um core margin, and 0.54 + 5.4 + 100.98 + 60.48 + 0.54 um from south to north. The top region above the partitions is 60.48 um.

Until top run 23 the top region was 55.08 um (die 722.142 x 162.54 um), which left 2.28 um between partition 0's pin edge and the ingress SRAMs above it. The SRAMs block M1 to M4, so every wire from the partition's pins under them crosses eastwards on M6 over the SRAMs, in that gap, or in the band of rows above the SRAMs. In run 23's repair stage the fresh global route sent 73 nets of those pins around the whole partition, through the channel to partition 1, under the partition and up the die's west edge, and the detailed route followed with 22 nets of 560 to 630 um for pins 44 to 124 um apart (``doc/images/shale_ldc_run23_detours.png``). Setup at SS read -175.0 ps on the global routes and -1,476.8 ps on the extracted wiring, with slews up to 3.2 ns. With that path closed by an obstruction west of the partition, the same global route overflowed by 126 gcells. Top run 20, with the same floorplan, had no such net, so the crossing was at its limit rather than over it. The extra 5.4 um go to the gap, which is now 7.66 um and adds about 260 horizontal tracks across the SRAMs.

The top's grid (``flow/tcl/top_pdn.tcl``) has the partition's rails and M5 and M6 straps in the top region and the channels, and M7 straps (0.544 um, 5.4 um pitch, that of the partitions' M6 pins) over the whole die, the partitions included. At a 10.8 um pitch each partition's current came up through half as many M6-M7 via arrays, and sign-off's static drop on VSS read 2.016% at the centre of partition 3 in top run 29; sign-off's solve, with run 29's power per cell, on top run 30's placed base read 2.01% with that pitch, 1.86% with M7 straps twice as wide, and 1.40% (1.35% on VDD) with the 5.4 um pitch. A macro grid on each partition only adds the vias from those straps to its M6 pins. Given M7 straps of its own, that grid cut the core's straps at the partition's edge and left each partition on an island of the grid, which the flow gate found (top run 3). M8 and M9 straps (1.6 um, 6.4 um pitch, 1.6 um apart) carry the supply to the bumps. V8 arrays get a cut pitch of 0.114 um, since the default arrays break the wide-metal spacing. The bumps stand on a 40 um grid from 20 um off the die's corner, VDD and VSS alternating, each a 16 um pad. ``scripts/bump_sources.tcl`` writes their source points on the M9 straps under each pad into ``signoff/shale_ldc.bumps.toml`` (36 bumps a net, 440 and 460 points), and ``make bump-sources-check`` writes it again from the floorplan and compares. The flow's own drop analysis is left out at the top (``PWR_NETS_VOLTAGES`` empty), since it would feed the grid over every M9 strap. The rows in the channels between partitions are only 5.9 um long, so at the 5.4 um M5 pitch one strap of each net crosses them and their 18 nm rails are fed from one end: the drop at the head of the centre channel is 3.3% against the top's 2% (top run 11). The top's M5 straps therefore stand at a 2.7 um pitch, so that two of each net cross every channel row: on the routed base of top run 13 the drop is 1.99%, at the partitions' own supply nodes, and the worst standard cell, at the head of the centre channel, is at 1.2%. The top routes up to M7, its clock nets on M5 to M7, where the tree builder's wire model (``set_wire_rc -clock -layer M5``) puts them: the platform's own clock range, set in a command apart from the signal range, changed nothing in a global route of top run 27's tree, whose leaves' clock then arrived up to 95 ps after their level-4 buffers at FF, and with M5 to M7 hold at FF before repair read -37.6 ps (TNS -1.19 ns) on the same tree instead of -65.2 ps (TNS -18.9 ns). Global routing holds back 10% of M5 to M7 rather than the platform's 25% (``flow/tcl/top_grt_layers.tcl``, set before global routing so that placement keeps the platform's setting); at 25% global routing after the tree overflowed by 133 gcells on M6 over the east ingress SRAM, the only horizontal layer free there (top run 11). The same hook leaves out ORFS's slew and setup repair on global routes (``SKIP_INCREMENTAL_REPAIR``), which the repair stage repeats on fresh global routes of the routed top: on the new partition views it stalled in top run 21, routing globally again after each repeater of one long net.

The partition's views come from ``flow/tcl/abstract.tcl``: the abstract LEF and a Liberty timing model for each of the slow, typical and fast corners, each written in a session with only that corner loaded, since with several loaded the fast view gets the slow clock-to-output. The typical view serves sign-off, which reads every corner. They are written from the partition's own constraints with ``ABSTRACT_VIEW`` set, which leaves out every driving cell, since the timing model would count a driving cell's delay into each arc (for the data inputs 4.0 ps of hold on average at FF, up to 12.6 ps, on top run 20's partition). A placed partition has no clock tree, so these views have ideal clocks and estimated parasitics. Figures that rest on them are estimates.

``write_timing_model`` gives each input one setup and one hold value, taken at the slew that the pin has when the model is written, and its pins carry no slew limit. So the top's repair and sign-off never looked at the slew at a partition's input, and the views could not charge for it: on top run 20's final database, half the 2,312 partition inputs see over 86 ps at SS, a tenth over 453 ps and the worst 1.3 ns, on long nets that run to several partitions. The model is therefore written at input slews of 0, 20, 40, 80, 160 and 320 ps, and ``flow/view_tables.py`` merges the six into one view whose setup and hold constraints are tables indexed by the pin's own slew (``constrained_pin_transition``), with 320 ps, the design's slew limit, as each input's ``max_transition``. The merge stops on models whose input constraints differ and on slews out of order.

Two more things in the model differ from what the partition sees at the top. The model leaves the constraints' derates out of every arc. At the top the partition's clock-to-output arcs are derated like any cell, but its setup and hold values are not, so the 5% of OCV inside the partition (10% on its SRAMs) is lost on every input: 10 to 13 ps of hold and about 11 ps of setup at FF, 17 to 23 ps of hold and 17 ps of setup at SS, on top run 20's partition. And the model takes the clock pin at the slew it has when written, ideal here, while the top's tree brings 117 to 122 ps to the outer partitions' clock pins and about 20 ps to the inner ones (top run 20), which delays the partition's own tree by about 15 ps. ``abstract.tcl`` therefore reads each input's worst setup and hold slack with the derates and without them, at clock slews of 0 and 130 ps, and writes one more model at a clock slew of 130 ps. ``view_tables.py`` shifts each input's tables by the difference, at each clock slew, indexes them by the clock pin's slew as well (``related_pin_transition``), and gives the clock-to-output tables the same first index (``input_net_transition``). The merge stops on a pin without its offsets, on offsets at other than two clock slews, and on a clock model whose output tables differ; ``tests/cases/view_tables`` runs it on a small model with each of these faults.

On top run 20's netlist and parasitics at FF, the worst hold across the partitions' edges read +16.3 ps through views without these shifts and -10.8 ps flat. It was a port path, ``mram3_rdata[172]`` into partition 3, whose hold value at the pin was 110.7 ps in the view against 139.1 ps flat: 12 ps of lost derate and 16 ps of clock slew. Through the shifted views it reads -4.9 ps, and register paths across the edges +20.0 ps (flat +17.1 ps). Setup across the edges at SS reads -144.7 ps against -152.1 ps flat. The views are thus still 3 to 7 ps optimistic at the edges. The top was not built on views of this kind until top run 21.

Checks
------

Three checks hold the flow's output. The first two were each seen to fail on a deliberately wrong copy of a placed partition and of its constraints (an SRAM turned and moved, a pin on the wrong edge, a cell off its supply, a scan link cut, a port that does not exist and an output left without a delay).

``flow/tcl/gate.tcl`` (the flow gate) reads a database afresh with both corners, and fails on:

- a constraint that matches nothing (an OpenSTA "not found", "no valid objects", "ignored" or "unknown" warning while the constraints are read);
- an unconstrained endpoint, an unclocked register, a combinational loop or a generated clock without a source (``check_setup``, ``report_checks -unconstrained``);
- a macro that is not fixed, lies outside the core, overlaps another, has an orientation that its LEF does not allow, or has pins off the routing tracks;
- a supply pin that is on no net of its kind, a supply net with no pin, or a grid that ``check_power_grid`` finds broken (before detailed placement only the grid and macros are traced, since no cell sits on a rail yet).

``scripts/check_floorplan.tcl`` holds the placed partition to its targets: utilization within 2 points of 52%, the SRAMs in the north corners with their pins facing the centre (``MY`` west, ``R0`` east), no cell within 2 um of an SRAM and a 10 um band in front of its pins, the bank group on the south edge and every other pin on the north edge, pins and grid on M6 or below and ``MAX_ROUTING_LAYER`` at M6, and four chains traced from ``scan_in`` to ``scan_out`` (through any buffers) that hold every scan flop once, differ in length by one flop at most, and have every SE pin on ``scan_en``.

``signoff run signoff/ldc_partition.toml --early`` on the global placement judges the constraints in both sign-off modes and the tap rule.

Repair on the routed database
-----------------------------

``flow/tcl/eco_vt_swap.tcl`` (``make partition-vt-eco``, part of ``partition-views``) reads the routed partition with its extracted parasitics and gives every cell on a setup path within 5 ps of missing at the slow corner its SLVT twin. The twins share footprint and pins, so no wire changes, and ORFS's final report and GDS are made again from the result in the variant ``eco``, whose database, netlist and GDS are the partition's final ones. On partition run 7 it swapped seven cells and took the worst setup slack from -12.9 ps to +16.5 ps. It then gives the data cells of a path that misses hold at the fast corner their next slower twin, all of them going back if setup at the slow corner would then miss, and the driver of a net with a pin over 310 ps of slew its SLVT twin. On top run 26's partition that took one scan input's hold at FF from -2.5 ps to -0.5 ps and the worst slew at FF from 324.5 ps to 322.6 ps, both still short of sign-off.

``flow/tcl/eco_partition_route.tcl`` (``make partition-eco-route``) is a routed repair that can follow in the same variant. It is not part of the build, because its detailed route did not come out clean (``runs/top_27_partition_repair.rst``). It finds the rows that end at an SRAM's halo, and the stretch of each between its end and the last M5 strap that lies wholly over it, and moves every clock buffer, inverter and dummy load standing there to a site just past that strap. It then repairs slew and capacitance with 5% margins and hold with a 4 ps margin, with both corners loaded and ORFS's cells to leave alone, and setup if that repair broke it. Only moved, added and resized cells are legalized (the others stand firm), and the added and moved ones keep a free site on each side. The nets on those cells lose their wires and are routed again, globally and then in detail. On top run 26's partition the detailed route stopped after about 16 minutes on a pin without an access point (``DRT-1231``), the scan enable of a write-buffer flop 27 um from the nearest changed cell, whose net the step had not touched. Routed again in the same session with that net's wires taken off, the partition ended at 617 spacing violations and shorts beside clock nets with the tree's non-default rule, far from any change, which 60 more passes did not reduce. The step therefore writes the pins that the router names to a file and stops, and the target starts a new session, up to three, that takes the wires off those pins' nets before its route. That second session passed the pin, counted 775 violations of the same kind after its first pass and 628 after its second, and was stopped in its third. After the route the target runs ``eco_vt_swap.tcl`` once more on the repair's own extraction (``ECO_INPUT``). The partition's repairs on its routed database (``partition-vt-eco``) and its views (``partition-abstract-final``) are stamped as steps, like the top's repair stage, and kept while their inputs stay the same.

``flow/tcl/top_eco.tcl`` (``make top-eco``, part of ``make signoff``) repairs the top in the variant ``eco``, starting from its base's global route (``5_1_grt.odb``; until top run 27 from the base routed in detail, whose 86-minute route served only the parasitics of the first repair, since the route session routes the whole top again), one corner a session, since with both corners loaded the generated control clock mixes them (top run 11). Each session first sets ORFS's cells to leave alone, as ORFS's own steps do. The clock session, with the fast corner alone, puts a repeater in front of the control clock gate if the tree step left it more than 60 um from its driver, and splits every clock leaf whose loads spread more than 40 um on either axis (``flow/tcl/leaf_split.tcl``: the leaf buffer moves to the centre of one half and a buffer of the same master on the same input net takes the other), up to four times, since a half can still spread too far. Until top run 21 this session also repaired hold on the routed base's parasitics; but the route session routes every net afresh, and on run 21's base four clock nets of the detailed routing carried 89 to 114 fF (at most 46 fF on a fresh global route), against which that repair inserted 8,529 hold buffers and left -1,973 ps of setup at SS, so hold is now repaired only on the routing that stays. With the slow corner alone the route session repairs slew on placement estimates first (on the base's detailed routing until top run 27; a global route in the same session before its own fresh one left that one without routes to many pins, ``EST-0026``, on top run 29's base; the base has no repair on global routes, and its longest nets would otherwise be repaired inside the incremental global route, one reroute a repeater: on run 21's base this pass inserted 2,218 buffers on 1,686 nets and took setup from -2,546 to -1,264 ps), removes every signal wire, the clock nets' too, routes every net globally afresh, repairs slew and setup on those routes with margins of 40% and 25 ps, and routes the whole top again in detail. With the fast corner alone once more the rehold session first gives the clock tree's buffers (the tree builder's ``clkbuf`` and ``delaybuf`` cells, split leaves included) their SLVT twins on the routed database, in a session that reads no constraints, since a twin shares the footprint and pins and nothing moves. The top's register tree runs through a chain of 14 delay buffers and about six levels, while the partitions' clock pins are fed through long wires, and cell delay grows more than wire delay from FF to SS: on top run 31's clock-session database, timed on fresh global routes, partition 3's internal registers were clocked about 100 ps before the top's port registers at SS and about 48 ps after them at FF. The mram read data, whose port budgets refer to those port registers and which reach the partitions through a port buffer alone, then missed setup at SS into every partition (-61.9 ps into partition 3) and hold at FF into partition 0 (-14.4 ps), and no repair at the top reaches such paths. With the SLVT twins the same estimate read +20.6 to +51.0 ps of setup at SS and +3.4 to +22.4 ps of hold at FF on those ports. The session then extracts that routing, reads the constraints on it (so that their port references are chosen on the tree as it stands), repairs hold with a 20 ps margin, legalizes only the cells that repair added or resized (the others stand firm meanwhile; where a cell finds no free site in the legalizer's default window of 500 sites and 100 rows, as one hold buffer did in top run 17, the cells still illegal get a second try within 60 um), and writes the placed database. With the slow corner alone the reroute session then removes every signal wire and global route, routes the whole top globally afresh, repairs slew, capacitance and setup on those routes with the route session's margins (40%, 30% and 25 ps), and routes it in detail; ``make top-eco-rehold`` restarts from the hold session when its inputs changed. Until top run 30 the hold session made that route itself, with the fast corner alone, and nothing repaired slew at SS on it: in top run 29 sign-off found 5 pins over the 320 ps limit at SS (the worst at 339.8 ps, 297.2 ps at FF), which the last repairs' SLVT swaps of their drivers did not bring under. In top run 32 the reroute session repaired slew alone, and the last repairs left setup at -79.4 ps at SS on long paths inside the top, all of whose data cells were SLVT already; its setup repair (commit 549b484) took the same database on fresh global routes from -70.5 ps to -38.1 ps, and has not yet run through a detailed route. In top run 23 the fresh global route after that repair overflowed by 41 and read hold at -82.9 ps again after a repair to +20.0 ps, and its detailed route stood at 208 violations after 16 passes. Hold repair on fresh global routes inside an incremental route, as the route session repairs setup, was tried on run 23's routed database and stalled: from -65.7 ps it reached -38.2 ps in 670 iterations and then inserted and removed buffers for over 1,000 more with TNS unchanged, and neither ``-max_iterations`` nor ``-max_passes`` stopped that loop in a trial on placement estimates. Two options are off by default, since they failed in top run 14: ``TOP_ECO_KEEP_CLOCK=1`` keeps the clock nets' wires through the routes (the global router left those nets without routes, so they had no parasitics and repair stopped on GRT-0232), and ``PORT_CLOCK_PS`` moves port registers clocked that much after the mean one level up the tree (``flow/tcl/port_clock.tcl``; the base's arrivals do not hold after the full routes). In top run 14 this session routed the nets it touched by an incremental global route begun from the guides stored in the database, which claim more room than the routes they came from: it finished with congestion where the route session's global route had none, and sent hold-buffer nets on detours of about 700 um (setup -2.35 ns, slew up to 3.2 ns); it also legalized the whole top, which moved cells on 4,751 nets. Hence the fresh global route and the firm cells. Cheaper ways were tried in top run 13 and failed: repair on the routed parasitics (the nets that repair made had none, and the routed result was 150 ps worse than repair's own figure), on global routes read back from the routed database (they reach only some pins of many nets, ``RSZ-0074``), and on placement estimates (60 ps optimistic). ORFS's final report and GDS follow in the variant, whose database, netlist and GDS are the top's final ones.

``flow/tcl/top_touch.tcl`` (``make top-eco-touch``, the last step of ``make top-eco``) makes the last repairs on the routed top by threshold-voltage swaps alone: a cell's SLVT, LVT and RVT twins share its footprint and pins, so no cell and no wire moves, and one extraction serves its four sessions, one corner each. With the slow corner alone it extracts the routing, and the leaf buffer of a port register clocked more than 45 ps after the mean of the port registers takes its SLVT twin (one as early before the mean, its RVT twin); this comes first, since it moves those registers' clocks and so their hold. With the fast corner alone, cells on data paths that miss hold or come within 5 ps, and the registers that launch them, take their next slower twin, for up to four passes. Then, at an endpoint still missing hold, where every cell of the data path is RVT already, the capture side is tried: the capture register's SLVT twin (another hold time), kept if it meets hold there, otherwise whichever of it and the SLVT twin of its clock leaf (an earlier capture clock) gives the endpoint the most slack; a swap stands only if the design's worst hold slack is no worse and its total negative hold slack is closer to 0. With the slow corner alone again, a hold swap that now stands on a setup miss goes back (for a clock leaf, a miss at any register on it); cells on data paths that miss setup or come within 5 ps take their SLVT twin; at an endpoint still missing setup the launching register takes its SLVT twin, and its clock leaf too where the register alone does not meet setup (an earlier launch), under the same rule; and the drivers of standard-cell pins over 310 ps of slew, at their inputs or outputs, take their SLVT twin. Fill follows. A launch-side swap moves hold the other way, so a last session with the fast corner alone undoes one where a register that it concerns has a hold miss at a data pin or output. ORFS's final report and GDS follow. A detailed route of the changed nets alone around the other wires stops on this top: in top run 15 it counted over half a million violations, and in top run 20's trial of a session that put repeaters on two nets before the last repairs, it kept the other wires but stopped on pins of the east ingress SRAM without an access point (``DRT-1231``), a new pin each time one pin's net was routed again. On the trial of the second hold session on top run 14's database (hold margin 15 ps, the flow's is 20 ps; ``runs/top_15_release.rst``) its first version, in two sessions, took hold at FF from -15.0 ps to +0.4 ps (43 swaps) and setup at SS from -52.7 ps to +0.7 ps (23 swaps), swapped 3 drivers for slew, one of the two pins over the limit staying at 329 ps, and the leaf buffer of ``u_clock_reset.passed`` (49.0 ps after the mean); those figures are the session's own, on its extraction.

After the top's GDS, ``make top-gds-stubs`` (the end of ``make top-eco-touch``) guards the stream: ``flow/wire_stubs.py`` decodes every wire of the final database and lists each run of segments on one layer whose first or last segment is shorter than the wire's width with no extension, and ``flow/gds_stubs.py`` adds those segments to the GDS as the database defines them (end points extended by their own extension, half the width by default), stopping if one would add more than half a width of wire. KLayout's DEF reader joins such a stub to the segment before it and draws the wire half a width short. In top run 17, whose final database had been written after an extraction, the stream warned 31 times and sign-off found 30 shapes of the database missing from the GDS; on that database the step listed 39 nets and added 27 segments (0.0039 um2), and it stopped on a list shifted by 1 um and on one without its unit. In top run 18, whose final database was not extracted, the stream gave no such warning and the step listed nothing.

``flow/tcl/eco_repair.tcl`` (``make partition-eco``) repairs slew, unbuffered inputs and hold on the routed database and routes the changed nets again. It is not part of the build: its detailed route stopped on a pin without access (DRT-1231) on a net that it had not touched, and the same fixes went into the flow's own settings instead.

Status
------

Both levels run to GDS from a clean checkout in one ``make signoff`` and pass the whole ``signoff`` command, the top through the partitions' single-value views (top run 20, at commit 78e4478). Flat timing of both levels fails across the partition edges (setup -152.1 ps at SS, hold -10.8 ps at FF), which the slew-table views of commit 56a577b account for in setup; no build has been made on those views yet. The run records in ``runs/`` hold the figures.
