Shale-LDC design plan
=====================

Shale-LDC is the line controller of one 2 MB MRAM last-level-cache slice. It takes reads, dirty writebacks and fills from the slice's tag pipeline, buffers writes, protects every 256-bit beat with a BCH code (a 275-bit codeword that corrects two errors and detects three), schedules the 32 MRAM banks of the slice and returns read data. The application processor carries eight slices, so the block is instanced eight times. It is built in ASAP7 with OpenROAD-flow-scripts and our own Tcl at 1.06 GHz, and signed off at SS, 0.63 V, 100 C with 5% on-chip variation, hold also at FF.

The slice is cut into four identical partitions, one for each bank group of eight banks. We harden ``ldc_partition`` once and place it four times along the south edge of a 4.5:1 strip (``u_partition0`` at the west end to ``u_partition3`` at the east end). The top, ``shale_ldc``, holds what is shared: the ingress write queue, the request router, the return merge, the patrol scrubber, the AXI4-Lite register block, and clock and reset generation. What the ports do is specified in the interface specification; this document says how the block is built.

Clocks
------

``clk`` is 943 ps, slightly faster than 1/1.06 GHz (943.4 ps), so that no rounding favours us. The control clock ``ctrl_clk`` is ``clk`` gated by one ICG cell in ``ldc_clock_reset``, placed beside the west control pins. Its enable is ``ctrl_clk_en`` and not ``passed``, where ``passed`` is a ``clk`` register holding the enable of the last cycle. The pin therefore selects the edge that ends its own cycle. A register in series would move every control edge one core cycle later, and timing analysis could not see it (finding R1 of the design review). In the constraints ``ctrl_clk`` is a generated clock on the gate's output, rising with every second ``clk`` edge, 1,886 ps. Paths between the two clocks are synchronous and timed, with no synchronizer.

In shift mode the gate's test input (``scan_en``) opens it, so ``ctrl_clk`` is ``clk`` at 10 ns there.

Resets
------

Each domain has its own reset pin. ``ldc_reset_sync`` (two flops with asynchronous reset) asserts asynchronously and releases on the domain's clock. Its output then passes two more flops without asynchronous reset before any synchronous use, so that assertion is synchronized too. Without them, an assertion just before an edge would reach some synchronously reset flops inside their setup window, and register values such as the scrub interval could be corrupted while the core keeps running. In test mode the synchronized resets are taken from the pins.

Every other flop has a synchronous reset, or none where its value does not matter (data registers), because ASAP7 scan flops have no asynchronous reset. The core reset reaches the top's own units through ``RESET_STAGES`` pipeline registers, and the partitions through one fewer plus the partition's own input register, so the whole core domain enters and leaves reset at one edge. The ready outputs are loaded from the reset one stage ahead, so they fall one edge before the units see the reset and rise at the edge at which they leave it.

Units
-----

=================== ========= ==============================================================
unit                level     function
=================== ========= ==============================================================
ldc_bank_scheduler  partition read queue with its line compare, eight bank-busy counters,
                              write staging, slot requests, command issue, restores
ldc_bch_decoder     partition syndrome stage, error locator and Chien search of
                              ``LOCATOR_WIDTH`` positions a cycle, corrected-line buffer
ldc_bch_encoder     partition 256 data bits to 18 check bits and one parity bit, one stage
ldc_write_buffer    partition 64 lines in two SRAMs, address CAM, forward buffer, SRAM port
                              arbitration, credits
ldc_partition       partition port registers and the connections of the above
ldc_ingress_queue   top       write channel, declines, four 16-line queues in two SRAMs,
                              write responses, credits, write bus
ldc_request_router  top       read channel, same-line holds, read-queue credits, scrub reads
ldc_return_merge    top       slot allocator, merge register, response leg, response output
ldc_scrubber        top       patrol of every line
ldc_regs            top       AXI4-Lite registers, event counts, error log, interrupt
ldc_clock_reset     top       control clock gate, reset synchronizers and distribution
shale_ldc           top       the four partitions, bus and reset pipeline registers
=================== ========= ==============================================================

Wrappers: ``ldc_sram_64x256`` around ``fakeram7_64x256``, ``ldc_clock_gate`` around the ICG cell, ``ldc_reset_sync``. Wide registers that load only on an enable (the corrected-line buffer, write staging, forward buffer) are clocked through ``ldc_clock_gate`` instead of recirculating multiplexers.

Cycle-level rules used throughout: SRAM reads are registered (data out one cycle after the read), every port of the partition and of the top is a register, and one cycle of buffered wire joins a partition to the strip centre.

Partition interface
-------------------

The partition's ports are the contract between the two levels. North-edge ports face the top region; south-edge ports go straight to the top's ``mram<p>`` pins. Every input is registered at the partition's boundary and every output comes from a register.

=================== ===== ===== =========================================================
port                dir   width description
=================== ===== ===== =========================================================
clk                 in    1     core clock
rst                 in    1     synchronous core reset, active high
scan_en             in    1     scan enable, also the clock gates' test input
scan_in             in    4     scan chains
scan_out            out   4     scan chains
wr_valid            in    1     write-bus beat for this partition
wr_last             in    1     0 for beat 0, 1 for beat 1
wr_line             in    13    line ``{set[10:2], way}``, with beat 0
wr_data             in    256   beat data (shared by all partitions)
wb_credit           out   1     one write-buffer credit returned
rd_valid            in    1     read request
rd_id               in    6     tag-pipeline ID
rd_line             in    13    line
rd_scrub            in    1     scrub read
rd_credit           out   1     one read-queue credit returned
slot_req            out   1     one slot requested
slot_req_line       out   1     1 for a line slot (two beats), 0 for one beat
slot_grant          in    1     one slot granted
slot_grant_line     in    1     kind of the granted slot
ret_valid           out   1     return beat
ret_id              out   6     its ID
ret_beat            out   1     which beat
ret_error           out   1     uncorrectable beat
ret_data            out   256   beat data
evt_valid           out   1     a beat was corrected or found uncorrectable
evt_uncorrectable   out   1     1 uncorrectable, 0 corrected
evt_scrub           out   1     the beat belongs to a scrub read
evt_beat            out   1     which beat
evt_line            out   13    its line
mram_cmd_valid      out   1     MRAM command
mram_cmd_write      out   1
mram_cmd_bank       out   3
mram_cmd_row        out   10
mram_wdata          out   275
mram_rdata          in    275
mram_rvalid         in    1
=================== ===== ===== =========================================================

Write bus. The top sends a write as beat 0 (``wr_last`` = 0, with ``wr_line``) and beat 1 in the very next cycle. It sends to partition *p* only while it holds one of the 60 write-buffer credits it keeps for *p*; the partition returns one on ``wb_credit`` each time a write entry is freed or a write coalesces into an existing entry.

Read requests. The top keeps 16 read-queue credits for each partition, and the partition returns one on ``rd_credit`` when a read-queue entry is freed.

Slots. ``slot_req`` is a one-cycle request for one slot of the kind ``slot_req_line`` names; a partition may have up to four requests outstanding. ``slot_grant`` grants one, of the kind ``slot_grant_line`` names, and the partition takes grants of each kind in the order of its requests of that kind. If the grant is visible at the output of the partition's input register in cycle *G*, the partition drives the slot's beat on ``ret_*`` in cycle *G* + 8, and a line slot's second beat in cycle *G* + 9. A slot that the partition cannot fill is lost.

Timing of a read from MRAM, counted from *G*:

===== ===========================================================================
cycle partition
===== ===========================================================================
G     grant visible; the scheduler picks the read and loads the command register
G+1   command on ``mram_cmd_*``
G+5   beat 0 on ``mram_rdata``; beat 1 in G+6
G+6   beat 0 in the input register (stage 1)
G+7   beat 0 in the syndrome register (stage 2)
G+8   beat 0 in the return output register (stage 3), on ``ret_*``
G+9   beat 1 on ``ret_*``
G+9   beat 0 in the top's merge register (stage 4); beat 1 in G+10
===== ===========================================================================

Partition
---------

The partition has a read path (read queue, MRAM or write-buffer forward, decoder, return register) and a write path (write buffer, staging, encoder, MRAM), tied together by the ordering point: every request searches the write-buffer CAM on arrival, in the cycle it leaves the partition's input register.

Write buffer
~~~~~~~~~~~~

Sixty-four entries hold whole lines. Even entries live in one ``ldc_sram_64x256`` and odd entries in the other, both beats of an entry in one SRAM at addresses ``{entry[5:1], beat}``. Beside the SRAMs, flops hold for each entry: valid, line, newest (no later entry of its line exists), restore, staged, and a pin count of the reads that will forward from it.

Writes from the bus. Every write takes a free entry, which becomes the newest for its line, and retires the line's previous newest entry if there is one. A retired entry that is neither pinned nor staged is freed at once and its credit returned, two to three cycles after beat 0: this is the coalescing of the plan, done without rewriting an entry in place, which keeps the CAM off the SRAM address path. A retired entry that is pinned or staged is superseded: it is freed once it is unpinned, or once its write command has issued. A restore entry that a write retires is dropped in the same way, so a tag-pipeline write never merges into a restore (review case D1). A superseded, unstaged entry is never written to MRAM, because the newer entry holds the whole line. A staged one is written first and the newer entry drains after it.

The two beats are written to the SRAM in the cycle they arrive: bus writes have the highest priority on the SRAM ports and never wait. Allocation keeps the lowest and highest free entry of each SRAM registered a cycle ahead, and prefers the SRAM with no restore, forward or drain copy pending.

Reads. A read's line searches the CAM on arrival. A hit pins the newest entry for its line and the read is answered from it. The pin is a flag: when a forward has read its entry, the read queue is searched and the flag stays set if another hit read of that entry still waits. A miss leaves the read for MRAM. A scrub read that hits is completed at once without any access.

Forwarding. One forward at a time: a hit read, chosen by rotating priority, has both beats of its entry copied into a one-line forward buffer (two SRAM reads), which unpins the entry, and then asks for a line slot. The forward buffer drives ``ret_*`` in the slot.

Draining. The write buffer offers the scheduler one candidate entry at a time for staging: a valid, newest, unstaged entry whose bank is ready, and, unless it is a restore, with no read of its line waiting in the read queue that missed (ordering rule: a write is never issued to MRAM ahead of an older read of its line that missed). Restores are exempt from that last condition because they write back the data that such a read will return anyway; without the exemption, four lines read twice can deadlock the partition (review case D1). A drain pointer names the entry whose turn it is. That entry is offered whenever its bank is ready, and otherwise the next entry after it whose bank is ready. A pinned entry is drained too, so that reads that keep hitting it cannot hold its write back from MRAM, and its pin only delays its release. The pointer moves past the entry in turn only when that entry is staged, or when an older missed read of its line blocks it, and after three other entries have been staged ahead of it only the entry in turn may be offered, so an entry waits for at most three others in each round. A pointer that followed every offer lost the entry in turn whenever the staging register was busy or its bank not ready at acceptance, and the same entries could lose every round. Staging copies both beats into the staging register (two SRAM reads) and marks the entry staged from the first of them. The next candidate is accepted in the cycle in which the staged write issues, for another bank, so a write holds the staging register for three cycles plus its wait for the bank. The entry is freed, and its credit returned, once its write command has issued and no read is pinned to it; freed at the command, it could be taken by another write before a forward that hit it has read it. Free restore entries go back to the restore reserve, not to the top's credits.

Restores. The top's 60 credits leave four entries for restores, which take no credit. A restore copies its line through a holding register and writes the SRAM only in cycles with no bus beat, because both SRAMs share one write-data path; it has priority over forward and drain reads. A restore entry becomes visible to the CAM once both beats are written. It then supersedes the reads of its line that have already read MRAM, so a second read of the line cannot create a second newest entry. Reads of the line that have not read MRAM yet are marked covered: a covered read that reads MRAM before the restore's write command is superseded then, since the restore writes the data it read, and the mark is cleared by that write command, after which the read keeps its own restore.

SRAM port priority, per SRAM: bus write, restore write, forward read, drain read.

Bank scheduler
~~~~~~~~~~~~~~

Read queue. Sixteen entries, each with ID, line, scrub, hit (answered by forward), issued, superseded (a write to its line arrived after it, for the restore decision), covered (see Restores) and its corrected-line buffer line. An arrival-order matrix of one bit per pair of entries records which of two entries arrived first. A write's beat 0 compares its line against every entry and sets superseded on the matches. An entry is freed, and its credit returned, when the read has completed: both beats returned or found clean for a scrub, corrections done and the restore handed to the write buffer or dropped.

Slots and binding. For each line-slot request the scheduler binds one waiting read: the oldest missed read whose bank is not reserved, will be free by the earliest cycle a grant can arrive, and for which a corrected-line buffer line is free (rule: a read issues only when the buffer has room for it). The buffer line is allocated and the bank reserved at binding. Writes and other reads never issue to a reserved bank, so the bound read can always issue when its grant arrives, and no slot is lost in normal operation. A staged write and the reads of its bank take turns: while a write is staged, no read is bound to its bank unless that bank's last command was a write, so the write waits for at most one bound read, and a read that can bind waits for at most one write. The read is left out of the next cycle's pick only when it binds. A pick by rotating index let a newer read of a bank win each time the bank came free, so under the patrol's regular pattern one read of a bank could wait for tens of thousands of cycles. Scrub reads that missed are bound and issued in line slots too, and their slot carries nothing to the top; a scrub every few thousand cycles costs far less than a separate read port would.

Command issue. One command a cycle, with only the pick and the counter load in the loop: bank-ready vectors and one candidate per bank are registered a cycle ahead.

1. A bound read whose grant arrives this cycle always issues; its bank is reserved and ready.
2. Otherwise the staged write issues if its bank is ready and not reserved, and the previous command was not a write. Beat 0 goes through the encoder with the command, beat 1 follows in the next cycle.

Bank busy. A read loads its bank's counter with 4, a write with 12; a bank is ready at 0. The reset value is 12 for every bank, so banks count as write-busy for 12 cycles after a core reset. A read command is never issued in the cycle after a read command; the allocator never grants two slots to one partition in consecutive cycles, so this holds by construction.

Returning beats. Clean beats of tag-pipeline reads go from the syndrome register straight into the return register in their slot. Every beat is also written into the read's corrected-line buffer line. A beat that is not clean gives up its place in the slot; when the decoder has finished it, the scheduler asks for a beat slot and returns it from the buffer (``ret_error`` set if uncorrectable). Read data that arrives with no read outstanding is dropped.

Restore decision. A read keeps its read-queue entry and its corrected-line buffer line until its restore is in the CAM, so that a write of its line that arrives during the copy still marks it superseded and drops the restore. When both beats of a read are final and at least one was corrected: if either was uncorrectable, or the read is superseded, the restore is dropped; otherwise the line is copied from the corrected-line buffer into a reserved write-buffer entry with the restore flag. Restores waiting for the copy are taken by rotating priority over the buffer lines. A write's beat 0 that arrives in the same cycle as the restore takes its entry drops the restore.

Decoder and encoder
~~~~~~~~~~~~~~~~~~~

The encoder is one stage of XOR trees between the staging register and ``mram_wdata``'s output register. The decoder's fast path computes the syndromes S1, S3 and the overall parity in stage 2; a clean beat passes straight to the return register. The slow path works out the error locator and then searches ``LOCATOR_WIDTH`` data positions a cycle, correcting the beat in place in the corrected-line buffer (four lines of two beats). The code and the decoding table are in the ECC document.

Events
~~~~~~

The partition reports every corrected and every uncorrectable beat on ``evt_*``, one a cycle at most, and the top counts them.

Top
---

Ingress queue
~~~~~~~~~~~~~

Write beats are registered at the pins. Beat 0 decides the decline from the partition's occupancy: lines in its ingress queue plus the write-buffer entries the top's credits say are in use. A declined line's beats are dropped and its tag-pipeline credit returned at once.

Each partition has a 16-line queue in two ``ldc_sram_64x256``: beat 0 in one, beat 1 in the other, at address ``{partition, slot}``. Line headers sit in flops. A line joins its queue when beat 1 is written. Write beats are written to the SRAMs in the cycle after they arrive at the pins.

Drain. The write bus carries one beat a cycle. A line leaves a queue by reading beat 0 from the first SRAM and beat 1 from the second in the next cycle. The first SRAM is free in a cycle in which the input register does not hold a beat 0. The second is then free in the next cycle too, unless a line is between its beats (the tag pipeline may leave idle cycles there), so the drain starts only in a cycle with no beat 0 in the input register and no line waiting for its beat 1. Under a steady stream of writes the input alternates and the drain locks into the opposite phase, at one beat a cycle. The drain's choice of queue is registered a cycle ahead. The queues are served in turn, each only while it holds a write-buffer credit for its partition and its head is not held by an earlier read.

The bus leaves the SRAMs through a register at the west end and a second register at the strip centre, from which all four partitions are fed, so every partition sees a write at the same latency.

Write responses and credits. The write response is registered and leaves two cycles after beat 1. Tag-pipeline credits and the credit counts in front of ``tp_credit`` are here. The partitions' ``wb_credit`` and ``rd_credit`` are registered at the strip centre, which adds one cycle to each credit loop; occupancy therefore lags a partition's credit pulse by two cycles.

Request router
~~~~~~~~~~~~~~

Reads are registered at the pins and wait in that register until the read's partition has a read-queue credit and no hold applies; ``tp_rd_ready`` is low meanwhile, and in the cycle after every transfer, since a ready that followed ``tp_rd_valid`` in the same cycle would need logic after the pin. The register is clocked through a clock gate enabled by the ready, so a waiting read holds without a multiplexer. When a scrub read and a tag-pipeline read can both leave, they go in turn, so at a short ``SCRUB_INTERVAL`` the patrol takes at most every second read slot of the router while tag-pipeline reads wait. The router output register feeds all partitions.

Holds. A read is held while a write to its line, accepted before it, is in the ingress queue, counted from the write's beat 0 (a line joins the queue only with beat 1, and a hold on queued lines alone lets the read pass while beat 1 is still to come), or has left the queue so recently that it could reach the partition's CAM after the read would. A write's beat 0 that arrives while a read of its line waits in the router (or arrives in the same cycle as it) is marked held, and cannot leave the queue until that read has left the router. Because a write takes longer from leaving the queue to the CAM than a read takes from leaving the router, a write released when the read leaves always searches the CAM after it. The router keeps the lines of departed writes in a delay line as long as the difference between the two path lengths, so each hold ends only when the earlier request is sure to reach the CAM first. Both path lengths are parameters of ``shale_ldc``, so adding a bus register changes the delay line with it (review case D4). The write path must be at least as long as the read path (``WR_BUS_STAGES`` at least ``RD_BUS_STAGES``). Scrub reads are not held behind queued writes (interface specification, ordering rule 6), but they do wait while a write of their line is in the delay line, so the two never reach the CAM in the same cycle.

Return merge
~~~~~~~~~~~~

The slot allocator sits at the strip centre. Slot requests are registered at the centre. It counts each partition's outstanding line and beat requests, grants one slot a cycle to the partitions in turn (beat slots before line slots within a partition), and grants nothing in the cycle after a line slot, so the merge register carries at most one beat a cycle. A grant leaves a register at the centre and reaches the partition's input register one cycle later. Ten cycles after the grant leaves, the merge register takes the beat: an OR of the four partitions' return buses, only one of which is valid. The merge register feeds the response leg register, halfway to the response pins, and then the ``tp_rsp`` output register beside them. The leg and output registers hold nothing but the leg, so the interface ECO can move them without changing logic.

Scrubber, registers, clock and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scrubber keeps the patrol position and the interval count, and offers one scrub read at a time to the router. The register block runs on ``ctrl_clk``; its counts, ``STATUS`` and error log run on ``clk`` (ordering rule 8 of the plan, review R10). A ``STATUS`` clear from the control domain is applied in the one core cycle after the control edge, using ``passed`` from the clock unit.

Clean-read latency
------------------

A clean beat leaves the north pins six cycles after it reaches the south pins, one under the requirement's seven.

===== ============================================= ==============================
stage register                                      place
===== ============================================= ==============================
1     ``mram_rdata`` input register                 partition, south edge
2     syndrome register                             partition
3     return output register                        partition, north edge
4     merge register, fed by all four partitions    top, strip centre
5     response leg register                         top, halfway to the pins
6     ``tp_rsp`` output register                    top, at the response pins
7     spare
===== ============================================= ==============================

From partition 0 to the centre is about 250 um and from the centre to either end about 320 um; each is one cycle of buffered wire.

Sizes
-----

The partition is planned at about 23,000 cells and the top's own logic at about 13,000, so about 105,000 placed cells in all with ten SRAMs. ``LOCATOR_WIDTH`` is set after the first synthesis to the value (32, 64 or 128) that brings the partition nearest 23,000 cells.

Partition outline. At 52% utilization, standard cells plus SRAMs over the core area: 23,000 cells of about 0.16 um2 with scan is 3,700 um2, the two SRAMs (33.25 x 46.8 um) are 3,112 um2, so the core is about 13,100 um2, about 150 x 87 um.

Die. Four partitions of 150 um with three channels of 10 um (the limit is 12 um) and a margin at each end make about 640 um. The top region above the partitions is about 55 um, set by the 46.8 um ingress SRAMs and the horizontal buses, so the die is about 640 x 142 um, 4.5:1.

These figures are planning estimates; the measured ones are in the run records.

Floorplan
---------

Partition, about 150 x 87 um. The two write-buffer SRAMs stand in the north-west and north-east corners with their pins facing the centre (the west one mirrored), and 10 um in front of the pins for buffers. The decoder occupies a column in the middle, from the south input registers to the north return registers. The encoder, write staging and bank scheduler sit along the south edge beside the MRAM output registers. North-edge pins carry the write bus, read requests, slots, events and return data, with the clock, reset and scan pins. South-edge pins carry the bank group in the order of the top's ``mram<p>`` ports. The partition routes on M1 to M6, with its supply pins on M6.

Top region. M7 over the partitions is vertical, so every east-west top-level wire runs in the top region on M2, M4 and M6. The ingress SRAMs stand at the west end, out of every east-west path, with their pins facing each other across a 30 um channel that holds the write-data port register and the west bus register, so that only the west bus leaves eastwards over an SRAM. The write-channel pins stand over the SRAMs and the channel, above a row band for the write-channel port registers (top runs 6 to 8). At 60 um the east SRAM stood over partition 0's return pins and global routing overflowed there (top run 9), so the channel is 30 um (top runs 10 and 11). East of them come the register block, scrubber, reset synchronizers and the control clock gate, as near the west control pins as the SRAMs allow, then the ingress queue control and the router; the merge and slot allocator at the strip centre; the response leg and output registers towards the east end. ``clk`` enters at the centre of the north edge.

At the busiest point, just west of the centre, the top region carries the write bus (about 276 wires), the return buses of partitions 0 and 1 (2 x 265) and about 100 request, slot, credit and scan wires, about 900 in all on three horizontal layers. The ECO revision adds the 265-wire leg going west. The top region's height is checked by a trial global route that carries both legs (review R6).

Power
-----

Partitions: M1 and M2 rails, M5 and M6 straps, M5 straps over the SRAMs' M4 supply pins, supply pins on M6. Top region: the same rails and straps for its own cells and SRAMs. Over the whole die: M7 straps, which also join the partitions' M6 pins, then M8 and M9. Power enters at the chip's bumps, VDD and VSS alternating on a 40 um grid, each modelled as a 16 um pad's worth of source points on the M9 straps. The 2.5% static drop allowed for each rail is shared: 0.5% inside the partition and 2.0% from the bumps to the partitions' pins and the top's cells (review R9). Drop is judged at SS with 3 mW added for each SRAM.

Scan
----

Full scan with clock gating. Flops become ASAP7 ``SDFH`` cells after synthesis and are stitched by location; each partition has four chains on its north edge, declared in its RTL, and the top has four of its own. Top chains 0 to 15 are the partitions' and 16 to 19 the top's. No chain ends on a synchronizer's first stage. The flow leaves ``scan_en`` free so that shift paths get hold repair, and sign-off's modes hold it by case analysis.

The interface ECO
-----------------

The next tag-pipeline revision moves ``tp_rsp_*`` to the west end of the north edge and tightens every ``tp_*`` budget to 470 ps. The merge sits at the strip centre, so only the response leg and output registers (about 530 flops and their buffers, under 9% of the top's cells against the 12% allowed) move, to the same distance west of the centre. Those registers hold nothing but the leg, so moving them changes no logic and the ECO is equivalent to the unchanged RTL. Every ``tp_*`` register sits next to its pin, so the base layout already meets 470 ps on the ports that stay. The ECO revision's response pins start east of the ingress SRAMs, about 110 um from the west edge since the SRAMs and their channel span about 97 um: a trial global route with both legs showed that pins over the SRAMs can only be reached by detours over partition 0, while the corridor from the centre carries the westward leg without overflow (run ``top_05_eco_leg_trial``). No clock buffer may be added or resized in the ECO, so the base clock tree is built with spare leaves where the moved registers will land: after the tree, one ``BUFx12`` for each 24 landing sites, mirrored from today's registers and loaded with two dummy inverters, six of them at a time on a ``BUFx12`` trunk that takes the net two levels above the nearest register leaf, so that a spare leaf sits as deep in the tree as a register leaf (``flow/tcl/spare_leaves.tcl``). A trial of the ECO script on the base database checks clock slew and skew there (review R8).
