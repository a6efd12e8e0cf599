Shale-LDC interface specification
=================================

Shale-LDC sits between the slice's tag pipeline (north) and one row of MRAM banks (south). The tag pipeline sends reads, dirty writebacks and fills of 64-byte lines, already resolved to a set and a way. The block buffers writes, protects every 256-bit beat with a BCH code and returns read data. This document gives everything that can be seen at the block's ports and registers. Internal structure is in the design plan.

All times are in cycles of ``clk`` (943 ps) unless stated. "Cycle *t*" is the clock period that ends with rising edge *t*; a transfer happens in cycle *t* when valid and ready are both high in it. Every ``tp_*`` and ``mram*`` port is driven from, or sampled into, a register at the boundary.

Ports
-----

Core and control
~~~~~~~~~~~~~~~~

============== ===== ===== =======================================================
port           dir   width description
============== ===== ===== =======================================================
clk            in    1     core clock, 1.06 GHz
rst_n          in    1     core-domain reset, active low, asserted asynchronously
ctrl_clk_en    in    1     control-clock phase from the chip's clock controller
ctrl_rst_n     in    1     control-domain reset, active low, asserted asynchronously
ctrl_irq       out   1     interrupt, on the control clock
scan_en        in    1     scan shift enable, 0 in functional mode
test_mode      in    1     test mode, 0 in functional mode
scan_in        in    20    scan chain inputs
scan_out       out   20    scan chain outputs
============== ===== ===== =======================================================

Tag-pipeline channels (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ===== =====================================================
port             dir   width description
================ ===== ===== =====================================================
tp_wr_valid      in    1     write beat valid
tp_wr_ready      out   1     write beat taken
tp_wr_id         in    6     transaction ID, beat 0
tp_wr_fill       in    1     1 for a fill, 0 for a dirty writeback, beat 0
tp_wr_set        in    11    MRAM set, beat 0
tp_wr_way        in    4     MRAM way, beat 0
tp_wr_last       in    1     0 on beat 0, 1 on beat 1
tp_wr_data       in    256   beat data
tp_wrsp_valid    out   1     write response
tp_wrsp_id       out   6     ID of the write
tp_wrsp_declined out   1     the write was declined and dropped
tp_credit        out   4     one ingress-queue credit returned for partition p
tp_rd_valid      in    1     read request valid
tp_rd_ready      out   1     read request taken
tp_rd_id         in    6     transaction ID
tp_rd_set        in    11    MRAM set
tp_rd_way        in    4     MRAM way
tp_rsp_valid     out   1     response beat valid
tp_rsp_id        out   6     ID of the read
tp_rsp_beat      out   1     which beat of the line
tp_rsp_error     out   1     the beat is uncorrectable
tp_rsp_data      out   256   beat data
================ ===== ===== =====================================================

The response channel and the write-response channel have no ready: the tag pipeline takes one beat or response in every cycle.

MRAM bank group *p* (south edge, p = 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ===== ===== ==================================================
port               dir   width description
================== ===== ===== ==================================================
mram<p>_cmd_valid  out   1     command valid
mram<p>_cmd_write  out   1     1 for a write, 0 for a read
mram<p>_cmd_bank   out   3     bank in the group
mram<p>_cmd_row    out   10    row in the bank
mram<p>_wdata      out   275   write codeword
mram<p>_rdata      in    275   read codeword
mram<p>_rvalid     in    1     read codeword valid
================== ===== ===== ==================================================

Control port (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~

AXI4-Lite on the control clock, 12-bit address, 32-bit data, one transfer of each kind outstanding, no ``prot`` signals: ``axil_awvalid``, ``axil_awready``, ``axil_awaddr[11:0]``, ``axil_wvalid``, ``axil_wready``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``, ``axil_bvalid``, ``axil_bready``, ``axil_bresp[1:0]``, ``axil_arvalid``, ``axil_arready``, ``axil_araddr[11:0]``, ``axil_rvalid``, ``axil_rready``, ``axil_rdata[31:0]``, ``axil_rresp[1:0]``.

Addresses
---------

The tag pipeline resolves each request to ``set[10:0]`` and ``way[3:0]``. The partition is ``set[1:0]``, the bank in its group is ``set[4:2]``, and the row in the bank is ``{set[10:5], way}``. A partition therefore holds 8,192 lines, and the line within it is named ``{set[10:2], way}`` in this document and in the error log.

Clocks
------

``clk`` runs at 943 ps. The control clock runs at half that rate and is made inside the block by gating ``clk``. ``ctrl_clk_en`` is high in the core cycle that ends with a control-clock edge and low in the next one. The block gates ``clk`` with ``ctrl_clk_en`` and not ``passed``, where ``passed`` holds the gate's enable of the previous cycle. So the pin selects exactly the edge that ends its cycle, and an input stuck high still lets only every second edge through. Outside a control reset ``ctrl_clk_en`` may stay low for any number of cycles, which stops the control clock. The AXI4-Lite master uses the same phase. Every AXI4-Lite input is launched at a control edge and sampled at the next one, and every AXI4-Lite output and ``ctrl_irq`` changes only at a control edge.

Write channel
-------------

A write is two transfers: beat 0 with ``tp_wr_last`` = 0 and the header (``tp_wr_id``, ``tp_wr_fill``, ``tp_wr_set``, ``tp_wr_way``), then beat 1 with ``tp_wr_last`` = 1. The header is read from beat 0 alone. Beats of two writes never interleave, and the tag pipeline may leave idle cycles between beats. Writebacks and fills are handled alike, except that declines are counted separately.

Credits. The tag pipeline holds 16 line credits for each partition's ingress queue and starts a write to partition *p* only with a credit for *p*. After a reset of the core domain it holds 16 again. ``tp_credit[p]`` is high for one cycle for each credit returned: once when a line leaves queue *p* for its partition, and once when a line for *p* is declined. A count behind each bit returns at most one credit a cycle, so credits that fall due in the same cycle are returned in later cycles and never lost. ``tp_wr_ready`` is high whenever the core domain is out of reset, because credits guarantee room.

Declines. On beat 0, the block declines the line if the lines that partition *p* holds and has not yet written to MRAM (its ingress queue and its write buffer, as reported in ``OCCUPANCY``) are at or above ``DECLINE_THRESHOLD``. Occupancy counts a line from its beat 0 and stops counting it a few cycles after its write-buffer entry is freed (the credit's return crosses two registers); restore entries are not counted. A new threshold applies from a few cycles after the register write's response. Both beats of a declined write are still taken and then dropped. A declined write has no effect on data or ordering: later reads of its line return the latest write that was not declined.

Write responses. Every write gets exactly one response, two cycles after its beat 1 transfer: ``tp_wrsp_valid`` with ``tp_wrsp_id`` and ``tp_wrsp_declined``. A write is accepted at its beat 0 transfer. A tag pipeline that must know whether a read will see a write waits for that write's response.

Read channel and responses
--------------------------

A read is one transfer on ``tp_rd``. Reads are never declined. ``tp_rd_ready`` is low while the block has no room for a read of the partition that the request names, while an earlier write to the same line must reach its partition first, and while the core domain is in reset. It is also low in the cycle after every read transfer, so the block takes at most one read every two cycles, which matches the two response beats of each read. The tag pipeline must not re-use an ID until both beats of the previous read with that ID have returned.

Each read returns exactly two beats on ``tp_rsp``, one with ``tp_rsp_beat`` = 0 and one with ``tp_rsp_beat`` = 1, in any order and not always in consecutive cycles. Beats of different reads may interleave, and reads may complete in any order. A beat whose data could not be corrected is returned with ``tp_rsp_error`` set and its data as received.

A read of a line that was never written returns whatever the MRAM array holds.

Clean-read latency. A clean beat read from MRAM leaves on ``tp_rsp`` six cycles after it is on ``mram<p>_rdata`` (the requirement is at most seven, registered ports included). Beats returned from the write buffer and corrected beats take longer.

MRAM interface
--------------

Each bank group takes at most one command a cycle.

- A write command carries beat 0 of the codeword on ``mram<p>_wdata`` in the command's cycle, and beat 1 in the next cycle. No write command is issued in the cycle after a write command. A read command may be.
- A read command in cycle *t* returns beat 0 on ``mram<p>_rdata`` with ``mram<p>_rvalid`` in cycle *t* + 4, and beat 1 in cycle *t* + 5. No read command is issued in the cycle after a read command.
- After a read command to a bank, that bank gets no command for 4 cycles including the command's own; after a write command, for 12 cycles.
- ``mram<p>_cmd_row`` is ``{set[10:5], way}`` and ``mram<p>_cmd_bank`` is ``set[4:2]``.
- ``mram<p>_wdata`` holds the 275-bit codeword described in the ECC document. ``mram<p>_rdata`` and ``mram<p>_wdata`` are don't-care when not in use.

The MRAM array is not reset. What the block does with the banks and with read data after a core reset is given under Resets.

Ordering
--------

These rules decide every case where two requests meet on one line or one resource.

1. Same-line order. Requests to one line take effect in the order in which they were accepted, a write at its beat 0 transfer. A read returns the data of the latest write to its line that was accepted before it and not declined, and never that of a write accepted after it.
2. A read and a write's beat 0 accepted in the same cycle. The read is ordered first, so it does not see that write.
3. Two writes to one line. The later one wins in MRAM, whether or not the earlier one has been written yet. Each gets its own response.
4. Requests to different lines, and reads of one line by themselves, are not ordered: their responses and MRAM accesses may come in any order.
5. Restores. A line read with a corrected beat, by the tag pipeline or by the scrubber, is written back corrected, unless a write to that line was accepted after the read, or either beat was uncorrectable. A restore never overwrites a write accepted after the read that caused it. Whether a restore reaches MRAM before or after a later read of the same line is free, since both give the same data.
6. Scrubs. A scrub read returns nothing on ``tp_rsp``, and a scrub of a line that the write buffer holds is skipped. A scrub read is not held behind writes in the ingress queue; a write that reaches its partition after the scrub read drops that scrub's restore or drains after it, so the line ends with the write's data as rule 5 requires.
7. Bank busy. When a read and a write both wait for one bank, the order is free, subject to rules 1 and 5. Every accepted request, scrub reads and restores included, reaches MRAM within a bounded time whatever later traffic does.
8. Resources. The response bus, the write bus, the SRAM ports and the MRAM command port are shared by arbitration inside the block. None of these choices can be seen at the ports except as timing.

Registers
---------

The register block is on the control clock. Reserved bits read 0 and ignore writes. Address bits [1:0] are ignored, so an unaligned address reaches its word; 0x034 to 0xFFF are unmapped. A write to a read-only register is ignored with an OKAY response; an access to an unmapped address returns SLVERR and reads 0. ``axil_wstrb`` selects the bytes written. Counts saturate at their maximum.

====== =================== ====== ===========================================================
offset name                access fields
====== =================== ====== ===========================================================
0x000  CONTROL             RW     [0] SCRUB_ENABLE (reset 0), [1] IRQ_UNCORRECTABLE_ENABLE
                                  (reset 0), [2] IRQ_CORRECTED_ENABLE (reset 0)
0x004  SCRUB_INTERVAL      RW     [15:0] cycles from one accepted scrub read to the request
                                  of the next (reset 4096; 0 counts as 1)
0x008  DECLINE_THRESHOLD   RW     [6:0] occupancy at which writes are declined (reset 64)
0x00C  STATUS              RW1C   [0] UNCORRECTABLE, [1] CORRECTED: set by any such beat
0x010  CORRECTED_COUNT     RO     [31:0] corrected beats, tag-pipeline and scrub reads
0x014  UNCORRECTABLE_COUNT RO     [31:0] uncorrectable beats, tag-pipeline and scrub reads
0x018  ERROR_LOG           RO     first uncorrectable beat since STATUS.UNCORRECTABLE was
                                  last clear: [10:0] SET, [14:11] WAY, [15] BEAT, [16] SCRUB,
                                  [31] VALID; the fields read 0 while VALID is 0
0x01C  DECLINE_COUNT       RO     [15:0] declined writebacks, [31:16] declined fills
0x020  OCCUPANCY0          RO     [6:0] lines held by partition 0, ingress queue and write
                                  buffer
0x024  OCCUPANCY1          RO     partition 1, as OCCUPANCY0
0x028  OCCUPANCY2          RO     partition 2
0x02C  OCCUPANCY3          RO     partition 3
0x030  SCRUB_STATUS        RO     [14:0] next patrol position, [31:16] completed passes
====== =================== ====== ===========================================================

``ctrl_irq`` is high while (``STATUS.UNCORRECTABLE`` and ``IRQ_UNCORRECTABLE_ENABLE``) or (``STATUS.CORRECTED`` and ``IRQ_CORRECTED_ENABLE``). It is registered at each control edge, so it follows ``STATUS`` and the enables by one control cycle, and changes only at a control edge.

Counts, ``STATUS`` and ``ERROR_LOG`` are kept in the core domain, so that events of one core cycle, and events of several partitions in the same cycle, all count. A write of 1 to a ``STATUS`` bit clears it in exactly one core cycle; an event in that cycle sets it again. Clearing ``UNCORRECTABLE`` also clears ``ERROR_LOG.VALID``. The error log holds the line as the tag pipeline names it: ``SET`` and ``WAY``. "First" is in the order in which beats are found uncorrectable, which can differ from the order in which they reach the south pins. Of beats found in the same cycle, the lowest partition's is logged.

The scrubber patrols every line in the order of the patrol position ``{row[9:0], bank[2:0], partition[1:0]}``, partition fastest. Its line is set ``{row[9:4], bank, partition}``, way ``row[3:0]``. When ``SCRUB_ENABLE`` is set, it requests a scrub read ``SCRUB_INTERVAL`` cycles after its previous scrub read was accepted; the first scrub read after a core reset is requested as soon as ``SCRUB_ENABLE`` is set, whatever the interval. A change of ``SCRUB_INTERVAL`` takes effect at once, also on a wait in progress. Scrub reads and tag-pipeline reads share the path to the partitions: when both wait, they are taken in turn, so at an interval of 0 to 2 the patrol takes up to every second read slot, and a tag-pipeline read that can leave lets at most one scrub read go before it. A completed pass is counted when the position wraps to 0.

Resets
------

Each clock domain has its own reset, asserted asynchronously at the pin and then synchronized in its own domain, so that both assertion and release take effect at a clock edge. A domain is "in reset" from the first edge at which its logic sees the reset until the edge at which its ready outputs rise again.

Core reset alone (``rst_n``). ``tp_wr_ready`` and ``tp_rd_ready`` fall at the fourth ``clk`` edge after ``rst_n`` falls, and the core domain is in reset from the fifth edge (two plain stages behind the synchronizer, two pipeline stages and the units' own registers) until the readies rise at the sixth edge after ``rst_n`` rises. By then every part of the core domain, the partitions included, has left reset. No ``tp_rsp``, ``tp_wrsp``, ``tp_credit`` or MRAM command is driven in reset. Every queue is emptied and requests in flight are dropped without a response. The tag pipeline, which shares the core reset, treats the slice as empty after it and holds 16 credits for each partition. A line being written to MRAM when the reset asserts is undefined there. Every bank is taken as write-busy for 12 cycles from the edge at which the readies rise, and read data with no read outstanding is dropped. The control registers keep their values. The counts, ``STATUS``, ``ERROR_LOG`` and the scrubber's position return to 0.

Control reset alone (``ctrl_rst_n``). ``ctrl_rst_n`` is the AXI4-Lite port's ARESETn: the master is reset with it and abandons its transfers, as the tag pipeline does with the core reset. The AXI4-Lite readies fall at the third control edge after ``ctrl_rst_n`` falls, the edge at which the register block is first reset, and rise again at the fifth control edge after it rises, so the chip's clock controller must keep ``ctrl_clk_en`` running through the reset. A transfer taken just before the control domain enters reset gets no response. The AXI4-Lite port is held not ready (``axil_awready``, ``axil_wready`` and ``axil_arready`` low, no ``axil_bvalid`` or ``axil_rvalid``), ``ctrl_irq`` is low, and ``CONTROL``, ``SCRUB_INTERVAL`` and ``DECLINE_THRESHOLD`` return to their reset values, which the core then uses at once. The core keeps running, and the counts, ``STATUS`` and ``ERROR_LOG`` keep their values.

The first transfer after a reset may come in the first cycle in which the ready output is high.

Test mode and scan
------------------

In functional mode ``scan_en`` and ``test_mode`` are 0. With ``test_mode`` = 1 the synchronized resets are taken straight from ``rst_n`` and ``ctrl_rst_n``, and every clock gate is controlled by ``scan_en``. In shift mode (``scan_en`` = 1, ``test_mode`` = 1) the control clock is ``clk`` itself, at 10 ns. There are 20 chains: ``scan_in[4p+3:4p]`` and ``scan_out[4p+3:4p]`` are partition *p*'s four chains, and chains 16 to 19 are the top's own. ASAP7 scan flip-flops have only an inverted output, so each chain may invert; the chain lengths and inversions are listed in the hand-off notes.

Timing at the ports
-------------------

All budgets count from the mean clock arrival at the port registers, at SS, 0.63 V, 100 C, with 5% on-chip variation and 30 ps setup uncertainty. Every port is loaded with 4 fF.

============================== ================ ========================================
ports                          clock            budget outside the block
============================== ================ ========================================
``tp_*`` inputs and outputs    ``clk``          380 ps
``mram*`` outputs              ``clk``          330 ps
``mram*`` inputs               ``clk``          470 ps
``axil_*``, ``ctrl_irq``       control clock    850 ps of its 1,886 ps period
``ctrl_clk_en``                ``clk``          380 ps
============================== ================ ========================================

In the next tag-pipeline revision the response pins move to the west end of the north edge and every ``tp_*`` budget becomes 470 ps. The block is laid out for both revisions.
