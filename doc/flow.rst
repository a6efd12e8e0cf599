Shale-LDC physical flow
=======================

Shale-LDC is built bottom-up with OpenROAD-flow-scripts (ORFS) on ASAP7. The partition ``ldc_partition`` is hardened once, and the top ``shale_ldc`` places four copies of it as macros, seen through an abstract LEF and one Liberty view a corner. Both levels run ORFS's stock stages, and the top adds a repair stage of its own after global routing. Our part is the configuration of each level (``flow/ldc_partition.mk``, ``flow/shale_ldc.mk``), the constraints (see Shale-LDC constraints) and the Tcl hooks in ``flow/tcl/``, which find their objects by query rather than by instance lists.

Running it
----------

``flow/flow.mk`` holds the targets. It runs from the project's root and writes under ``build/flow/`` (``FLOW_BUILD`` moves it). ORFS is called with ``NUM_CORES=12``, pinned because detailed routing differs with the thread count, and with our ``DONT_USE_CELLS`` on its command line, since the platform's configuration would overwrite that list. ``FLOW_ARGS`` passes further ORFS variables for a trial (``FLOW_ARGS="PLACE_DENSITY=0.6"``).

======================== ======================================================================
target                   what it does
======================== ======================================================================
partition-synth          synthesis
partition-floorplan      floorplan, pins, SRAMs, taps, power grid and scan flops
partition-gp             global placement and the scan stitch (``3_3_place_gp.odb``)
partition-place          resizing and detailed placement (``3_5_place_dp.odb``)
partition-gate           the flow gate on the global placement (see Checks)
partition-check          ``scripts/check_floorplan.tcl`` on the detailed placement
partition-early          ``signoff run --early`` on the global placement
partition-report         area, cells by module and threshold voltage, timing, trial global route
partition-abstract       views of the placed partition, with ideal clocks (CI)
partition-cts            clock tree and the repair after it (``4_cts.odb``)
partition-grt            global route and its repair (``5_1_grt.odb``)
partition-route          detailed route
partition-final          fill, extraction, netlist and GDS (``6_final.odb``)
partition-vt-eco         threshold-voltage swaps on the routed partition (variant ``eco``)
partition-abstract-final views from the routed partition after its swaps
partition-views          the three targets above
partition-eco            routed repair of slew, port buffers and hold (not part of the build)
partition-eco-route      routed repair at the row ends beside the SRAMs (not part of the build)
top-synth, top-floorplan as for the partition, on the partition's views
top-gp, top-place        as for the partition
top-gate, top-report     as for the partition
top-early                ``signoff run --early`` on the top's global placement
top-early-synth          the same on the synthesized netlist, a quick check of the constraints
top-cts, top-grt         clock tree and global route, where the top's base ends
top-route, top-final     detailed route and GDS of the base (not part of the build)
top-eco                  the top's repair stage (variant ``eco``), then ``top-eco-rehold``
top-eco-rehold           the repair stage from its hold session on, then ``top-eco-touch``
top-eco-touch            the last repairs, final report and GDS, then ``top-gds-stubs``
top-gds-stubs            wire ends that the GDS draws short, added from the database
eco-trial                the interface ECO's move on a copy of the routed base (``flow/eco_trial.mk``)
flow-clean               removes results, logs, objects and reports
======================== ======================================================================

The targets ending in ``-session`` or ``-sessions``, and ``abstract-now``, are the bodies of the stamped steps below. The top takes the partition's views as they stand, and builds them only when they are missing. ``make signoff`` (in the project's Makefile) builds ``partition-views``, runs the partition's sign-off beside the top's build (``top-grt``, ``bump-sources-check``, ``top-eco``), and then the top's sign-off and our own checks (``make own-checks``, see Own checks).

Stamps
~~~~~~

ORFS rebuilds by file dates and does not see our hooks, so a fresh checkout onto a kept build would redo every stage, and a changed hook none. Each stage target of the base variant therefore runs ``scripts/stage_stamp.py`` around ORFS. It keeps the stages whose inputs hash as they did when built, and clears the first changed stage and every stage after it. The inputs are the level's RTL, constraints and configuration, the partition's views at the top, what ``flow/flow.mk`` passes on ORFS's command line (``FLOW_STAMP_KEY``, but not the file's own text), and each stage's hook scripts with the scripts that those name.

The sessions that run outside ORFS's stages are stamped as steps (``stage_stamp.py step-check`` and ``step-record``):

=============== ============================ ==============================================
step            target                       sessions
=============== ============================ ==============================================
partition_eco   ``partition-vt-eco``         ``eco_vt_swap.tcl``, final report and GDS
partition_views ``partition-abstract-final`` ``abstract.tcl``, one a corner
eco_route       ``top-eco``                  clock and route sessions of ``top_eco.tcl``
eco_rehold      ``top-eco-rehold``           rehold and reroute sessions of ``top_eco.tcl``
eco_touch       ``top-eco-touch``            the four sessions of ``top_touch.tcl``
=============== ============================ ==============================================

A step is kept while the database it starts from, its scripts, ``FLOW_STAMP_KEY``, the repair options (``TOP_ECO_KEEP_CLOCK``, ``PORT_CLOCK_PS``, ``LEAF_SPLIT_UM``, ``TOP_TOUCH_PORT_PS``) and, for the top, the partition's views stay the same, so a build cut short resumes at the step it was in. Removing ``build/flow/stamps/step_*.json`` redoes a step by hand. The top's final report and GDS are written every time, because every build writes the partition's GDS again.

The placement pictures of the run records come from ``flow/tcl/picture_boxes.tcl`` and ``flow/picture.py``::

    PICTURE_ODB=build/flow/results/asap7/ldc_partition/base/3_5_place_dp.odb PICTURE_BOXES=boxes.txt \
        openroad -exit flow/tcl/picture_boxes.tcl
    klayout -zz -r flow/picture.py -rd boxes=boxes.txt -rd image=place.png

Partition
---------

Synthesis
~~~~~~~~~

Yosys keeps the large modules as hierarchy (``SYNTH_HIERARCHICAL = 1``), so that they can be told apart in reports and pictures. Synthesis maps for the slow corner (``CORNER = WC``) at 943 ps, without the stock adder map and with Yosys's own ABC pass skipped (``ADDER_MAP_FILE`` empty, ``SYNTH_ARGS = -noabc``). This gave the worst path 46 ps more slack after placement than the stock settings, for 1% more area (``runs/partition_03_synthesis_settings.rst``). The top is synthesized the same way, with the partition as a black box.

``ASAP7_USE_VT = LVT RVT SLVT`` puts flops and clock buffers on LVT and lets ABC and repair choose the others. Our own checks hold SLVT to 35% of the standard cells at each level.

The platform bars every ``*xp*`` and ``*x1p*`` cell to ease congestion, and the top keeps that list. The partition routes with room to spare, so from synthesis on it may take the ``*xp5``, ``*xp67`` and ``*xp75`` cells (``PARTITION_DONT_USE`` in ``flow/flow.mk``). With them the placed partition came out at 50.1% instead of 52.7% (top run 34, ``runs/top_33_34_partition_area.rst``). The weakest ones (``*xp33``, ``*xp25``, ``*xp2``) stay barred for their slow edges and crowded pins. The HB delay cells are barred except in the hold repair after the clock tree. ``DFFHQx4`` is barred because it has no scan twin, so every flop maps to ``DFFHQNx1`` and an inverter.

Both corners are loaded from the start (``CORNERS = slow fast``), so that every repair sees hold at FF as well as setup at SS. The SRAM has a typical view only, which serves both corners and is derated by 10% in the constraints.

Size
~~~~

The core is sized for 52% utilization after placement, counting standard cells without taps and fill, plus the SRAMs. The first run (partition run 1), on the plan's 150 x 87 um, measured 5,747 um2 of standard cells and 3,112 um2 of SRAM, so the core for 52% is (5,747 + 3,112) / 0.52 = 17,036 um2.

Both sides grew, to keep the top's die near 4.5:1. With a 5.4 um buffer band and a top region planned at 55 um, a partition of W x H gives a die of about (4W + 36) x (H + 62) um, and 4.5:1 with W x H = 17,036 um2 gives H near 100 um and W near 170 um. On the site and row grid the core is 170.532 x 99.9 um (3158 sites of 0.054 um by 370 rows of 0.27 um), with 0.54 um to the die edge, so the die is 171.612 x 100.98 um. Partition run 2 measured 52.2% there.

Floorplan
~~~~~~~~~

``flow/tcl/partition_macros.tcl`` puts the two write-buffer SRAMs in the north-west and north-east corners, flush with the core's top and sides and with their bottom edges on an M4 track, so that their M4 pins land on tracks. The pins lie on one edge, so the west SRAM is mirrored (``MY``) and both face the centre. The rows within 2 um of each SRAM are cut (``MACRO_ROWS_HALO_X``, ``_Y``), and a soft blockage keeps placement out of the 10 um in front of each SRAM's pins, where repair can still put the buffers of the 521 SRAM pins.

``flow/tcl/partition_pins.tcl`` spreads every signal pin evenly on the M5 tracks of the north or south edge, 1 um clear of each corner, and stops if a port has no place:

- North edge, west to east: scan and ``rst``, towards the top's control and scan pins, then the write bus (``wr_*``, ``wb_credit``), read requests (``rd_*``) and slots (``slot_*``), ``clk`` near the centre, and events (``evt_*``) and return data (``ret_*``) beside the decoder.
- South edge: the bank group in the order of the top's ``mram<p>`` ports, bit 0 first, so that the top wires them straight down.

The partition routes on M2 to M6, so the top can cross it on M7.

Power grid
~~~~~~~~~~

``flow/tcl/partition_pdn.tcl`` builds M1 and M2 rails on every row, pairs of 0.12 um M5 straps and 0.288 um M6 straps, both at a 5.4 um pitch. Over each SRAM a macro grid adds M5 straps on the SRAM's M4 supply bars, which the core's M6 straps join. The M6 straps are the partition's supply pins, so the abstract carries VDD and VSS on M6 across its whole width.

At the 5.4 um pitch the M5 pair nearest an SRAM can fall inside the 2 um row halo, where no rail lies under it, and the rails' last few um are then fed from one side only. Two clock buffers at such a row end dropped 0.74% against the partition's 0.5% (top run 26, ``runs/top_25_26_port_faults.rst``). The grid therefore adds one more M5 pair 0.5 um inside each row end that faces an SRAM (at 134.996 um and 36.290 um). Taps use the platform's script, every 25 um.

Scan
~~~~

After the floorplan ``flow/tcl/scan_swap.tcl`` replaces every ``DFFHQN`` by the ``SDFH`` of the same drive and threshold voltage, under the same name, with its SE pin on ``scan_en``. ``SDFH`` has only the inverted output, like ``DFFHQN``, so the chains invert. The reset synchronizers' flops (``DFFASRHQN``) have no scan twin and stay out of the chains, and any other flop stops the script.

After global placement ``flow/tcl/scan_stitch.tcl`` groups the scan flops by the clock gate above them, orders each group in a serpentine over columns 5 um wide, and takes the groups west to east. That order is cut into ``SCAN_CHAINS`` equal chains from ``scan_in[k]`` to ``scan_out[k]``, and the RTL's tie on each ``scan_out`` is removed. The grouping matters because a link between two gated branches carries their skew. Grouped, the partition's hold repair needed 2,911 buffers, where ordering by place alone left it at its buffer cap with misses (partition run 6). The partition has four chains of 1,931 flops, and the top four of its own (chains 16 to 19) of 814 or 815.

The flow's constraints leave ``scan_en`` free, so shift paths are timed and get hold repair.

Placement
~~~~~~~~~

Global placement runs at a target density of 0.55 in the partition and 0.60 at the top. After it ``flow/tcl/post_global_place.tcl`` stitches the chains, buffers every input port that reaches logic without a buffer (``flow/tcl/port_buffers.tcl``), and connects the new cells to the supplies, which ORFS does only at the power grid step. ``flow/tcl/supplies.tcl`` connects them once more after detailed placement.

Clock tree
~~~~~~~~~~

``flow/tcl/cts_pre.tcl`` and ``flow/tcl/cts_post.tcl`` run around ORFS's tree step at both levels. Before the tree, clock wires are estimated on M5 (19 ohm/um rather than the platform's 51), and the SRAMs' clock pins are taken off the clock net, since the tree builder would otherwise clock them on a macro tree well ahead of their registers. The tree is built from ``BUFx12`` (LVT). Afterwards each SRAM clock pin joins the nearest ungated register leaf.

A clock gate whose registers the tree clocks late moves up its own driver chain by that much (``flow/tcl/clock_gate_balance.tcl``), because the tree builder balances the gate's clock pin without the tree behind it. The partition moves every gate at least 50 ps late. The lateness is measured in a session with the slow corner alone (``flow/tcl/clock_gate_late.tcl``), because with both corners loaded a generated clock's latency mixes them. The control clock's registers then read 767 ps instead of 918 ps at SS (top run 11).

The hook then sources the constraints again (under ``LDC_SDC_FILE``, since the flow has unset ``SDC_FILE``) with ``::clock_tree_built`` set, so that the port delays are measured from the registers' mean clock arrival. Only then does it repair setup and hold (``SKIP_CTS_REPAIR_TIMING = 1``) and legalize.

===================== ============== ========
repair after the tree partition      top
===================== ============== ========
setup margin          5 ps           5 ps
hold margin           12 ps          8 ps
hold cells            HB delay cells buffers
buffer cap            40% of cells   40%
===================== ============== ========

Sign-off read the partition's hold 8.5 to 10 ps below the margin (top runs 26 and 28), and each ps of margin costs about 0.2% of utilization, hence 12 ps. The top repairs hold again in its repair stage. Hold repair inserts a few thousand cells, mostly on port inputs and scan links, above ORFS's default cap of a fifth of the cells. The partition's repair may take the HB delay cells (``HOLD_BUFFER_CELLS``), which met hold in 292 um2 where ``BUFx2`` took 408 um2 (top run 28's placement). Note that at the top this repair still sees the control clock's corners mixed, and adds hold buffers into the register block that sign-off does not need (top run 11).

Routing and finishing
~~~~~~~~~~~~~~~~~~~~~

Routing, fill and the GDS use ORFS's stock steps with both corners loaded. Slew and load repair keep margins of 30% and 20% (the top 20% and 20%), since the extracted wires of long scan links and write-buffer nets are slower than global routing's estimate. The SRAMs have no layout (``GDS_ALLOW_EMPTY = fakeram.*``).

``flow/tcl/eco_vt_swap.tcl`` (``partition-vt-eco``) then swaps cells of the routed partition for twins with the same footprint and pins, so no wire changes. Every data cell on a setup path within 5 ps of missing at SS takes its SLVT twin (on partition run 7, -12.9 ps became +16.5 ps). The data cells of a path within 2 ps of missing hold at FF take their next slower twin, unless setup would then miss, and the driver of a net with a pin over 310 ps of slew takes its SLVT twin. The variant ``eco`` holds the partition's final database, netlist and GDS, and the views are written from it.

Two routed repairs are kept but are not part of the build. ``flow/tcl/eco_partition_route.tcl`` (``partition-eco-route``) moves clock cells off the weakly fed row ends, repairs slew and hold, and routes the changed nets again, but its detailed route ended at about 600 violations far from any change (``runs/top_27_partition_repair.rst``). ``flow/tcl/eco_repair.tcl`` (``partition-eco``) stopped on a pin without access (``DRT-1231``) on a net it had not touched, and its fixes went into the flow's settings.

Top
---

Partition views
~~~~~~~~~~~~~~~

``flow/tcl/abstract.tcl`` writes the partition's abstract LEF and a Liberty model for each of the slow, typical and fast corners (the typical one for sign-off). Each corner has a session of its own, since with several loaded the fast view gets the slow clock-to-output. ``ABSTRACT_VIEW`` leaves the driving cells out of the constraints, since the model would count their delay into each arc. The Liberty carries the partition's insertion delay (``min_clock_tree_path``, ``max_clock_tree_path``). The build writes the views from the routed partition. Views of the placed partition have ideal clocks and estimated parasitics, so figures that rest on them are estimates.

``write_timing_model`` gives each input one setup and one hold value, at the slew that the pin has when the model is written, so the top's slew at the pin would never reach the view. At top run 19's worst crossing, setup was 67.5 ps worse flat than through such a view. ``abstract.tcl`` therefore writes the model at input slews of 0, 20, 40, 80, 160 and 320 ps, and ``flow/view_tables.py`` merges them into setup and hold tables indexed by the pin's own slew (``constrained_pin_transition``), with 320 ps, the design's slew limit, as each input's ``max_transition``.

The model also leaves out the derates, which the top does not apply to the partition's setup and hold values, and takes the clock pin at an ideal slew. ``abstract.tcl`` therefore reads each input's worst slack with and without the derates at clock slews of 0 and 130 ps and writes one more model at 130 ps, and ``view_tables.py`` shifts each input's tables by the difference and indexes them, and the clock-to-output tables, by the clock pin's slew as well. The merge stops on models that disagree, slews out of order and missing offsets (``tests/cases/view_tables``). On top run 20 the views were still 3 to 7 ps optimistic at the partition edges.

Floorplan
~~~~~~~~~

``flow/tcl/top_floorplan.tcl`` places the macros and ``flow/tcl/top_pins.tcl`` the pins:

- The four partitions stand in a row, ``u_partition0`` to ``u_partition3`` west to east, 10 um apart and centred. Under them a band of 20 rows (5.4 um) takes the buffers of the ``mram<p>`` ports: 12 rows for the buffers and 8 that the 2 um macro halo cuts.
- The two ingress SRAMs stand at the west end of the top region with their pins facing each other across a 30 um channel, each with a 10 um soft band in front of its pins. Both take the same write data and their read data meet in one register, so only that register's bus leaves eastwards over an SRAM. With a 60 um channel the east SRAM stood over partition 0's return pins, and global routing overflowed there (top run 9). A band of rows above the SRAMs takes the write channel's port registers.
- On the north edge the write channel stands over the ingress SRAMs, then the write responses, credits and read requests up to ``clk`` at the centre, and the responses over the east 200 um. Each ``mram<p>`` port stands on M5 under its pin of partition *p*. Control, reset and scan pins go on M6 on the west edge, a layer that the SRAMs leave free.

With partitions of 171.612 x 100.98 um the die is 722.142 x 167.94 um (4.30:1):

================= ============================================================================
direction         make-up (um)
================= ============================================================================
west to east      0.54 margin, 2.3 gap, 4 x 171.612 partitions and 3 x 10 channels, 2.3 gap, 0.54 margin
south to north    0.54 margin, 5.4 buffer band, 100.98 partitions, 60.48 top region, 0.54 margin
================= ============================================================================

The top region is sized so that the gap between partition 0 and the ingress SRAMs is 7.66 um. The SRAMs block M1 to M4, so the wires from the partition's pins under them cross eastwards on M6 in that gap or over the SRAMs. With a gap of 2.28 um the global route sent 73 of those nets around the whole partition (top run 23, ``runs/top_23_24_floorplan.rst``).

Placement
~~~~~~~~~

``flow/tcl/top_regions.tcl`` holds three groups of cells in regions for global placement:

=================== ==================================================== ==================================== ======================
region              cells                                                place                                released
=================== ==================================================== ==================================== ======================
``ingress_channel`` the write-data port register, the west bus register  between the ingress SRAMs' pin edges after global placement
                    and their fan-in of three levels
``return_merge``    the merge register and its fan-in of six levels, and 60 um wide, at the centre of the     before the clock tree
                    the write bus's last register with its inverters     top region
``event_log``       the west event register, the error log's registers   40 um wide, just east of the         before the clock tree
                    and their fan-in of six levels in the register block ingress SRAMs
=================== ==================================================== ==================================== ======================

At the centre, each partition's return bus makes one straight run to the merge, and the write bus's last register, which feeds all four partitions, stands near them all. The west event register belongs beside the register block, to give the error log a short wire. Left free, the placer spread it along the strip, and the error log missed setup at SS by 79 ps (top run 32). The regions are released once they have done their work, since repair and tree buffers join no group (in ``post_global_place.tcl``, ``cts_pre.tcl`` and ``top_cts_pre.tcl``). ``improve_placement`` ignores regions, so the top places in detail without it (``ENABLE_DPO = 0``). Cells outside the merge must leave its region, and from its middle the legalizer's default reach of 500 sites (27 um) found no site for three of them (top run 24), hence ``DETAIL_PLACEMENT_ARGS = -max_displacement {1200 100}``.

Power grid
~~~~~~~~~~

``flow/tcl/top_pdn.tcl`` builds the partition's kind of grid in the top region and the channels, and M7 to M9 over the whole die:

===== ======== ======== ========================================================
layer width    pitch    note
===== ======== ======== ========================================================
M1,M2 0.018 um 0.54 um  rails on every row
M5    0.12 um  2.7 um   in pairs, twice the partition's density
M6    0.288 um 5.4 um
M7    0.544 um 5.4 um   over the partitions too, joined to their M6 pins
M8    1.6 um   6.4 um
M9    1.6 um   6.4 um   at least two straps of each net under every bump
===== ======== ======== ========================================================

The M5 pitch is 2.7 um because the rows in the channels between partitions are only 5.9 um long. At 5.4 um one strap of each net crossed them, and the head of the centre channel dropped 3.3% against the top's 2% (top run 11). The M7 pitch matches the partitions' M6 pins, because at 10.8 um sign-off read 2.016% on VSS (top run 29, ``runs/top_28_29_grid_clock.rst``). The partitions' macro grid only adds the vias from M7 to their pins, so the core's straps cross them unbroken. V6 arrays take a cut pitch of 0.078 um, since pdngen's own stand 34 nm apart where the rules want 45 nm, and V8 arrays 0.114 um for the wide-metal spacing.

The bumps stand on a 40 um grid from 20 um off the die's corner, VDD and VSS alternating, each a 16 um pad. ``scripts/bump_sources.tcl`` writes their source points on the M9 straps under each pad into ``signoff/shale_ldc.bumps.toml``, and ``make bump-sources-check`` writes it again from the floorplan and compares. The flow's own drop analysis is left out at the top (``PWR_NETS_VOLTAGES`` empty), since it would feed the grid over every M9 strap. Sign-off measures the drop from the bumps.

Clock tree
~~~~~~~~~~

``flow/tcl/top_cts_pre.tcl`` and ``flow/tcl/top_cts_post.tcl`` wrap the shared hooks. The tree builder puts the partitions' clock pins on a macro tree, balanced against the register tree by the views' insertion delay.

``flow/tcl/partition_clock.tcl`` runs first after the tree. It takes each partition's clock pin off the macro tree, removes the buffers that fed only partitions, and feeds the pin by a chain of ``BUFx12`` of its own from the root net (which the clock port reaches through single-load buffers). The stages are spread evenly along the way, at least one every ``PARTITION_CLOCK_REACH_UM`` (40 um). The partition's registers are taken to be clocked at the pin's arrival plus the mean of the view's two insertion delays, and the hook keeps the stage count that brings them nearest the top registers' mean at SS and at FF alike, on placement estimates. We need this because cell delay grows more than wire delay from FF to SS. The macro tree reached the partitions through long wires, so their registers ran ahead of the top's at SS and behind them at FF, which left the mram read data into the partitions a window that no repair at the top can widen. In a trial the chains took partition 3's registers from 72 ps ahead of the top's mean at SS to within 1 ps at both corners (commit 14c432f).

The shared steps follow, with three more at the top:

- A leaf buffer more than 30 um (``LEAF_BUFFER_REACH``) from the mean place of its registers moves there (``flow/tcl/leaf_buffers.tcl``). The tree builder leaves a leaf buffer at the edge of a macro that stands between its parent and its registers, and such leaves reached 116 ps of clock slew at the typical corner against 60 (top run 11).
- A clock gate moves only when its registers are at least 100 ps late (``CLOCK_GATE_LATE_PS``), since at 50 ps the tree of top run 12 moved 24 line gates onto one net far from most of them. A gate that lands more than 60 um from its new driver (``CLOCK_GATE_REPEATER_UM``) gets a ``BUFx12`` repeater for each 60 um of the way. Without them the control clock gate's pin had 0.38 ns of slew once routed (top run 11).
- Spare leaves are added for the interface ECO (``flow/tcl/spare_leaves.tcl``, Design review, finding R8), which mirrors the 530 response output and leg registers about the die's centre line and may not add or resize a clock buffer. The registers' mirrored places are cut west to east into groups of 24 (``SPARE_LEAF_PINS``), each with a ``BUFx12`` leaf at its centre and two ``INVx5`` dummy loads. With 30, five moved registers reached 60.4 ps of clock slew against 60 (ECO trial on top run 11's tree). Six leaves hang on a ``BUFx12`` trunk on the net two levels above the nearest register leaf, so that they sit as deep as a register leaf.

Routing
~~~~~~~

The top routes signals on M2 to M7 and its clock on M5 to M7, where the tree builder's wire model puts it (``flow/tcl/top_grt_layers.tcl``). With the platform's clock layers, hold at FF before repair read -65.2 ps on top run 27's tree instead of -37.6 ps. Global routing holds back 10% of M5 to M7 rather than the platform's 25%, because at 25% the route after the tree overflowed by 133 gcells, mostly on M6 over the east ingress SRAM (top run 11). The first global route gets 100 congestion iterations (``GLOBAL_ROUTE_ARGS``), since ORFS's incremental routes stop on any overflow that it leaves. ORFS's repair on global routes is skipped (``SKIP_INCREMENTAL_REPAIR``), because it reroutes after every repeater and stalled on the long nets of top run 21. The repair stage does that work on fresh routes.

The base ends at its global route, since the repair stage routes the whole top again. The partition's final GDS is merged into the top's (``ADDITIONAL_GDS``).

Repair stage
~~~~~~~~~~~~

``flow/tcl/top_eco.tcl`` (``top-eco``, part of ``make signoff``) repairs the top in the variant ``eco``, from the base's global route, in four sessions of one corner each:

========== ====== ========================================================================= ======================
session    corner what it does                                                              writes
========== ====== ========================================================================= ======================
clock      FF     repeater on the control clock gate's wire, clock leaves split             ``6_0_eco_clock.odb``
route      SS     slew repair, wires removed, fresh global route, slew and setup repair,    ``6_0_eco_routed.odb``
                  detailed route
rehold     FF     extraction, hold repair, legalization of the new cells                    ``6_0_eco_reheld.odb``
reroute    SS     wires removed, fresh global route, slew and setup repair, detailed route  ``6_0_eco_rehold.odb``
========== ====== ========================================================================= ======================

Each session loads one corner, because with both loaded the generated control clock mixes them. Each first sets ORFS's cells to leave alone, as ORFS's own steps do, since otherwise repair takes the HB delay cells as wire buffers (top run 13).

The clock session puts a repeater on the control clock gate's wire if the gate still stands more than 60 um from its driver. It then splits every clock leaf whose loads spread more than 40 um (``LEAF_SPLIT_UM``) on either axis (``flow/tcl/leaf_split.tcl``). The leaf is cut at the median of its loads, its buffer moves to the centre of one half, and a buffer of the same master on the same input net takes the other half. The split repeats up to four times. On top run 13's routed base, leaves within about 40 um stayed under 45 ps of clock slew, against the 60 ps limit.

The route session first repairs slew and capacitance on placement estimates, since the base has no repair on global routes and its longest nets would otherwise be repaired inside the incremental route, one reroute a repeater. It splits leaves once more, removes every signal wire and global route, the clock's included, routes the whole top globally afresh, repairs slew, capacitance and setup on those routes, and routes it in detail. The margins are 40%, 30% and 25 ps, because global routes read setup about 17 ps better than the routed parasitics (top run 11). Setup repair stops at 300 iterations, since in top run 27 it gained almost nothing past 330 and then stopped on ``GRT-0229``. Two options are off by default. ``TOP_ECO_KEEP_CLOCK=1`` keeps the clock's wires, but the global router then left those nets without routes (``GRT-0232``, top run 14). ``PORT_CLOCK_PS`` moves late port registers one level up the tree (``flow/tcl/port_clock.tcl``), but the arrivals that it reads before the route do not hold once the clock nets are routed again.

The rehold session repairs hold, with a 20 ps margin, on the route session's wiring, since that wiring stays and the base's does not. The wiring is extracted in a session of its own, and the constraints are read again on it so that the port delays refer to the port register that sign-off chooses on this tree. In top run 24 the base's choice left 276 partition inputs 15.4 ps short of hold. Only the cells that repair added or resized are legalized, the others standing firm, since legalizing the whole top moved cells on 4,751 nets (top run 14). A cell that finds no site in the default window gets a second try within 60 um.

The reroute session then routes the top as the route session does, with the same repairs and margins. The route is fresh because an incremental one from the stored guides claims more room than the routes they came from, and sent hold-buffer nets on detours of about 700 um (top run 14). The repair at SS is needed after the hold buffers, since without it sign-off found 5 pins over the 320 ps slew limit (top run 29, ``runs/top_28_29_grid_clock.rst``).

Last repairs
~~~~~~~~~~~~

``flow/tcl/top_touch.tcl`` (``top-eco-touch``) makes the last repairs by threshold-voltage swaps alone, since a detailed route of the changed nets alone does not work on this top (``runs/top_15_release.rst``). A cell's SLVT, LVT and RVT twins share its footprint and pins, so nothing moves and one extraction serves all four sessions. The extraction runs in a session that writes no database, because extraction drops the router's patch wires (a database written after it failed routing, DRC and LVS in top run 17). The constraints are read again on the final tree.

========== ====== ===============================================================================
session    corner swaps
========== ====== ===============================================================================
clock      SS     the leaf of a port register more than 45 ps (``TOP_TOUCH_PORT_PS``) after the
                  port registers' mean to SLVT, that of one as early before it to RVT
hold       FF     cells on data paths within 5 ps of missing hold, and their launching registers,
                  to the next slower twin (up to four passes), then the capture side
setup      SS     hold swaps that now stand on a setup miss back, cells on data paths within 5 ps
                  of missing setup to SLVT (up to four passes), then the launch side, then the
                  drivers of slew misses, then fill
recheck    FF     launch-side swaps that make a hold miss back
========== ====== ===============================================================================

The clock session comes first, since it moves those registers' hold. On the capture side the register or its clock leaf may take its SLVT twin, and on the launch side the register and then its leaf. Such a swap stands only if it helps the endpoint and brings the total negative slack closer to 0 without worsening the worst slack. The slew drivers are those of standard-cell pins over 310 ps. ORFS's final report and GDS follow, and the variant ``eco`` holds the top's final database, netlist and GDS.

GDS
~~~

``top-gds-stubs`` guards the stream. The router ends some wires with a stub shorter than the wire's width and no extension, which KLayout's DEF reader joins to the segment before, drawing the wire half a width short. In top run 17 sign-off found 30 shapes of the database missing from the GDS. ``flow/wire_stubs.py`` lists the segments of every such run, and ``flow/gds_stubs.py`` adds them to the GDS as the database defines them, stopping if one would add more than half a width of wire.

Interface ECO trial
~~~~~~~~~~~~~~~~~~~

``make eco-trial`` makes the interface ECO's move on a copy of the routed base top (``top-final``), under ``build/eco-trial``. ``flow/tcl/eco_move_trial.tcl`` mirrors the response registers, their leg and pins about the strip centre, joins the registers to the spare leaves and routes the top again, and the target reports the clock one corner a session and runs sign-off's clock, electrical and frozen checks (``runs/top_eco_move_trial.rst``).

Checks
------

``flow/tcl/gate.tcl`` (the flow gate, ``partition-gate`` and ``top-gate``) reads the global placement afresh with both corners, and fails on:

- a constraint that matches nothing (an OpenSTA "not found", "no valid objects", "ignored" or "unknown" warning)
- an unconstrained endpoint, an unclocked register, a combinational loop or a generated clock without a source
- a macro that is not fixed, lies outside the core, overlaps another, is turned as its LEF does not allow, or has pins off the tracks
- a supply pin off its net, a supply net without a pin, or a grid that ``check_power_grid`` finds broken

``scripts/check_floorplan.tcl`` (``partition-check``) holds the placed partition to its targets: utilization within 2 points of 52%, the SRAMs in the north corners facing the centre (``MY`` west, ``R0`` east), no cell within 2 um of an SRAM and a 10 um band in front of its pins, the bank group on the south edge and every other pin on the north edge, pins and grid on M6 or below, and four chains from ``scan_in`` to ``scan_out`` that hold every scan flop once, differ in length by one flop at most and have every SE pin on ``scan_en``.

``signoff run --early`` on the global placement (``partition-early``, ``top-early``) judges the constraints in both sign-off modes and the tap rule. Our own checks hold the final netlists and layouts (see Own checks), and each build's figures are kept in its run record in ``runs/``.
