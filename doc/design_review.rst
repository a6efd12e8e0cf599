Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Findings R1 to R14 come from that review. D1 to D5 come from a second reading of the plan and the requirements, made after the first RTL had been specified. P1 to P5 are faults of the laid-out RTL seen at the block's ports, whose mends changed the plan's picks and its restore rule. Each row gives the failing case, its severity, the fix now in the plan or the reason for none, and the test or run that covers it. A covering item marked "not yet run" is planned and has not been run on the design.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A register between ``ctrl_clk_en`` and the clock gate makes the gate pass the master's non-control edge. AXI4-Lite inputs then get 63 ps where timing analysis, referenced to the block's own ``ctrl_clk``, reports 1,006 ps, and zero-delay simulation passes too.
     - serious
     - Gate enable is ``ctrl_clk_en`` and not ``passed``, so the pin selects the edge that ends its cycle and a stuck-high input passes every second edge only. The gate sits by the west control pins; ``ctrl_clk_en`` has a 380 ps budget against ``clk``.
     - bench assertion on every AXI4-Lite output change in every run, run ``test=ctrl_clk_en_stuck``; unit bench ``tb_clock_reset`` (regular, random, stuck-high and stuck-low enables); gate-level simulation in ``signoff``: every run passes on the partition's synthesized and final netlists from every start (partition run 7) and on the top's synthesized netlist; the top's final netlist does not exist yet
   * - R2
     - Read R of line L accepted in cycle 0, fill W of L in cycle 1. R waits for a read-queue credit while W reaches the write buffer, so R returns W's data and the dirty victim goes to DRAM as the fill data.
     - serious
     - Same-line requests are ordered in both directions at the top; the CAM search on arrival is the ordering point, and no write issues to MRAM ahead of an older read of its line that missed.
     - message model, broken variant ``write-hold`` (case C1); bench run ``test=ordering`` (read then fill with full read queues)
   * - R3
     - A read hits entry e and waits for a slot while a second write coalesces into e (torn line), or e drains and is refilled with another line, or a write coalesces after e was staged and is lost.
     - serious
     - An entry is pinned from its CAM hit until the forward has read it; a write to a line whose entry is pinned or staged takes a new entry and supersedes the old one.
     - pipeline model (cases C3 to C5); bench run ``test=ordering`` (three sequences)
   * - R4
     - Read R misses, write W of its line enters the write buffer, R issues later and finds one correctable bit; the restore, dropped only for writes after R's issue, overwrites W in MRAM. A scrub fails the same way.
     - serious
     - The restore is dropped if a write to the line reached its ordering point after the read did.
     - both models (cases C6, C7, C11); bench run ``test=errors`` (tag-pipeline and scrub reads)
   * - R5
     - A coalesced write holds a top credit that is never returned, so the top runs dry; restores entering without a credit can overflow the buffer; restores waiting for freed entries can stop all reads.
     - serious
     - A coalesced write returns its credit at once; the top holds 60 credits and four entries are reserved for restores; every credit return has a pending count.
     - message model credit invariants (cases C8, C9); bench run ``test=pressure``
   * - R6
     - With the ingress SRAMs just west of the centre, about 900 east-west wires in the base revision and 1,165 in the ECO meet about 930 to 1,030 usable tracks, and the ECO cannot move macros.
     - serious
     - Ingress SRAMs at the west end, out of every east-west path; the top region's height is set by a trial global route carrying both revisions' legs.
     - trial global route of the top with both legs, ``runs/top_05_eco_leg_trial.rst``: the corridor carries both legs without overflow; ECO pins at the very west end, over the ingress SRAMs, raise the overflow from 2,301 to 12,234 gcells, while pins east of the SRAMs leave only the base's own. The base overflow over the east ingress SRAM fell to 56 gcells in the trial route once the SRAMs faced a shared channel (``runs/top_06_ingress_floorplan.rst``); the leg trial has not been repeated on that floorplan
   * - R7
     - A one-cycle ``rst_n`` clears the busy counters while a write issued just before keeps its bank busy; a read sent right after reset reaches the bank too early, and read data arrives with no request waiting.
     - serious
     - After a core reset every bank counts as write-busy for 12 cycles, and read data with no read outstanding is dropped.
     - bench run ``test=core_reset`` (one-cycle resets during writes) under the MRAM model's busy assertions
   * - R8
     - About 265 flops moved by the ECO add about 126 fF to clock leaves sized for their own clusters; with no clock buffer added or resized, slew passes 60 ps and the port registers drift out of the skew window.
     - serious
     - The base clock tree has spare leaf drive at both landing sites; a trial of the ECO script on the base database proves slew and skew.
     - ECO move trials on the top (``runs/top_eco_move_trial.rst``). On the tree-stage database of run 9, with no spare leaves, the moved registers' clock slew reached 368 ps at the typical corner against 60 ps. The base tree now holds 23 spare ``BUFx12`` leaves on four trunks at the landing sites (``flow/tcl/spare_leaves.tcl``, top run 11); on that tree's database, with estimated parasitics, the slew at the moved registers was 53.7 ps at the typical corner and the port registers stayed within 34.5 ps of the mean (30.5 to 40.5 ps over the three corners, against 47 ps). The trial on the routed top of run 11 was stopped unfinished in its detailed route; that on the routed base of top run 13, which routes the whole top afresh after the move, was stopped in its global route, still removing overflow after 40 congestion iterations (about 55 minutes). With the pins and the leg's buffers moved as well, the trial on the routed base of top run 20 routed the whole top afresh with 0 overflow and 0 violations: the moved registers' clock slew was 47.5 ps at the typical corner (57.2 ps at SS), but sign-off's clocks check of the moved database failed on port skew (55.5 ps at SS against 47.15 ps, at unmoved ingress registers) and on 85.5 ps of clock slew at register-block pins whose clock wires the trial had routed afresh, and its electrical check on the moved registers' scan wiring. Open
   * - R9
     - With bumps on a 50 um grid the top's share of the drop allowed about 1.1 W/mm2 while the SRAMs near the centre reached 1 W/mm2; the partition's share was mostly unused.
     - serious
     - 0.5% for the partition and 2.0% for the top, bumps on a 40 um grid modelled as pads on the M9 straps, ingress SRAMs away from the centre.
     - ``signoff`` ir of the partition, 1.13% on VDD against its 0.5% (partition run 6), traced to the last VDD rail below each SRAM and fixed in the grid: 0.35% (partition run 7). ``signoff`` ir of the top from the bumps (``signoff/shale_ldc.bumps.toml``): 3.29% on VDD and 3.21% on VSS against its 2.0% (top run 11), all at the head of the channel between partitions 1 and 2, whose rows one M5 strap of each net fed from one end. With M5 at a 2.7 um pitch: 1.99% (top run 13, whole ``signoff`` run; again 1.99% in top runs 14 and 20), now at the partitions' own supply nodes, with the worst standard cell at 1.2%; the sum of both levels (``make ir-sum``) is 2.34% against 2.5%. Closed
   * - R10
     - A one-cycle event pulse on ``clk`` is seen by a ``ctrl_clk`` register only every second cycle, and simultaneous events of four partitions count once.
     - minor
     - Counts are kept in the core domain and read by the register block.
     - bench run ``test=errors``, counts checked against the reference model
   * - R11
     - A line leaves queue p in the cycle a line for p is declined; one credit is lost each time and writes to p stop.
     - minor
     - A pending count behind each credit return.
     - bench run ``test=declines``, credits back to 16 when idle
   * - R12
     - A divided control clock in shift mode is a 20 ns clock against the 10 ns shift limit; holding ``scan_en`` in the flow leaves gated registers untimed.
     - minor
     - In shift mode ``ctrl_clk`` is ``clk`` at 10 ns; the flow leaves ``scan_en`` free and sign-off's modes hold it.
     - shift-mode constraints; ``signoff run --early`` passes in both modes at both levels in CI
   * - R13
     - The size setting ``cells`` is twice the planned partition and top sizes, so a netlist 1.5 times that would pass the size check.
     - minor
     - No change: the setting bounds the spread that synthesis settings alone cause. ``LOCATOR_WIDTH`` is set to come nearest the planned sizes, and cells are reported against them.
     - cell counts by unit and level in ``runs/synthesis_locator_width.rst``, ``runs/partition_05_integration.rst`` and ``runs/top_04_integration.rst``
   * - R14
     - An ECO configuration that includes the locked top limits is bound at 380 ps by the first matching entry, so its 470 ps entry never applies.
     - minor
     - The ECO configuration includes a limits file of its own with the 470 ps budgets ahead of the locked top limits.
     - the ECO revision's sign-off run (not yet run)
   * - D1
     - Reads of lines A to H, then second reads of A to D, each line with one bad bit. The restores of A to D take the four reserved entries and, draining like writes, wait behind the older second reads. E to H are corrected and fill the corrected-line buffer, so the second reads cannot issue. Nothing moves.
     - serious
     - A restore may issue ahead of an older read of its line, since it writes back the data that read returns. A tag-pipeline write never coalesces into a restore's entry; it drops an unstaged restore and takes its own entry.
     - both models, broken variant ``restore-not-exempt`` (case C10); bench run ``test=errors`` (the A to H sequence)
   * - D2
     - ``ctrl_rst_n`` falls just before a control edge. The synchronizer's output falls at once and reaches synchronously reset register flops inside their setup window, so some reset and some keep their value, and the core uses the mixture.
     - serious
     - Each synchronizer's output passes two further flops without asynchronous reset before any synchronous use, so assertion is synchronized as well as release.
     - unit bench ``tb_clock_reset`` (resets asserted at many phases leave registers fully reset or untouched); bench runs ``test=core_reset`` and ``test=ctrl_reset``
   * - D3
     - A fill of line Y to a set and way holding X is declined; the tag pipeline reads Y there before the write response, and gets X's data with no error.
     - minor
     - The interface specification states that a declined write has no effect on data or order, and that a tag pipeline that must know whether a read sees a write waits for its response.
     - message model, broken variant ``declined-write-kept`` (case C12); bench run ``test=declines`` (read after a declined fill)
   * - D4
     - A write leaves the ingress queue, which ends the read's hold, but still has to pass the SRAM read and the bus registers; the later read reaches the CAM first and returns old data. A late bus register can create the fault in a design that had passed.
     - serious
     - A hold ends only when the earlier request is sure to reach the CAM first: the router keeps departed writes in a delay line whose length follows the bus stage parameters.
     - message model and pipeline model, broken variants ``read-hold-bus`` and ``short-hold-delay`` (case C13); bench run ``test=ordering``; unit bench of the top's units with three write-bus stages
   * - D5
     - A read and a write's beat 0 to one line are accepted in the same cycle; rule 3 gives no order, so the holds can deadlock or the data depends on path lengths.
     - minor
     - The read is ordered first, in both holds and in the reference model.
     - both models, broken variant ``same-cycle-write-first`` (case C14); bench run ``test=ordering``
   * - P1
     - ``SCRUB_INTERVAL`` 1 and ``SCRUB_ENABLE`` set, tag-pipeline reads and writes about one cycle in ten. The scrubber offers its next read in the cycle its last one leaves, and a waiting scrub read always won the router, so a tag-pipeline read waited 12,791 cycles for ``tp_rd_ready`` and the channel returned 0.001 beats a cycle.
     - serious
     - A scrub read and a tag-pipeline read that can both leave go in turn.
     - bench run ``test=scrub`` (reads taken within 300 cycles and answered within 1,000 at intervals 0, 1 and 2); unit bench of the top's units (a read passes a scrub with credit only after a scrub left last)
   * - P2
     - Writes of distinct rows of one bank, back to back, at ``DECLINE_THRESHOLD`` 127. The drain pointer followed every offer while the bank and the staging register were checked at acceptance, so the entry whose turn came while the register was busy lost every round: a write was not in MRAM 6,000 cycles after acceptance.
     - serious
     - The pointer moves past the entry in turn only when it is staged, and at most three entries are staged ahead of it.
     - bench run ``test=pressure`` (every write of the stream and every restore in MRAM within 2,500 cycles)
   * - P3
     - ``SCRUB_INTERVAL`` 0 with no other traffic. The bind pick rotated by read-queue index, so whenever a bank came free a newer read of it won: one scrub read waited 1,774 cycles at the default bus stages and up to 64,000 with three write-bus and two read-bus stages.
     - serious
     - The bind pick takes the oldest bindable read, from an arrival-order matrix.
     - bench run ``test=scrub`` (no scrub read reaches MRAM over 600 cycles after one of a later patrol position)
   * - P4
     - Read A of line L finds a corrected beat; read B of L is accepted while A's restore is pending and reads MRAM after that restore was written, with a new corrected beat. A's restore, on becoming visible, superseded B as well, and B's restore was dropped (ordering rule 5).
     - serious
     - A visible restore supersedes only reads of its line that have read MRAM; later reads are marked covered and keep their own restore unless they read MRAM before the restore's write.
     - bench run ``test=errors`` (read B after A's restore gets its own restore); pipeline model, as its document states
   * - P5
     - A write beat every cycle and a read whenever ``tp_rd_ready`` allows, at the reset threshold of 64. The drain staged one write at a time for at least five cycles, and a staged write waited behind reads bound to its bank for up to 16 cycles, so the drain barely kept up with one line in eight cycles and 0.4% to 8% of lines were declined.
     - serious
     - The next candidate is accepted in the issue cycle of the previous write, only entries whose bank is ready are offered, and a staged write and the reads of its bank take turns.
     - bench run ``test=workload`` (kept write beats in the worst of three 10,000-cycle windows, the goal ``bench_write_beats_per_cycle``)
