// Shale-LDC top: the four partitions along the south edge, the shared units
// above them, and the reset, write-bus, credit and event registers between.
// Partitions are fed at the strip centre, so each sees the write bus, read
// requests and grants at the same latency.
module shale_ldc #(
    parameter RESET_STAGES = 2,
    parameter WR_BUS_STAGES = 2,
    parameter RD_BUS_STAGES = 1
) (
    input clk,
    input rst_n,
    input ctrl_clk_en,
    input ctrl_rst_n,
    output ctrl_irq,
    input scan_en,
    input test_mode,
    input [19:0] scan_in,
    output [19:0] scan_out,

    input tp_wr_valid,
    output tp_wr_ready,
    input [5:0] tp_wr_id,
    input tp_wr_fill,
    input [10:0] tp_wr_set,
    input [3:0] tp_wr_way,
    input tp_wr_last,
    input [255:0] tp_wr_data,
    output tp_wrsp_valid,
    output [5:0] tp_wrsp_id,
    output tp_wrsp_declined,
    output [3:0] tp_credit,
    input tp_rd_valid,
    output tp_rd_ready,
    input [5:0] tp_rd_id,
    input [10:0] tp_rd_set,
    input [3:0] tp_rd_way,
    output tp_rsp_valid,
    output [5:0] tp_rsp_id,
    output tp_rsp_beat,
    output tp_rsp_error,
    output [255:0] tp_rsp_data,

    output mram0_cmd_valid,
    output mram0_cmd_write,
    output [2:0] mram0_cmd_bank,
    output [9:0] mram0_cmd_row,
    output [274:0] mram0_wdata,
    input [274:0] mram0_rdata,
    input mram0_rvalid,

    output mram1_cmd_valid,
    output mram1_cmd_write,
    output [2:0] mram1_cmd_bank,
    output [9:0] mram1_cmd_row,
    output [274:0] mram1_wdata,
    input [274:0] mram1_rdata,
    input mram1_rvalid,

    output mram2_cmd_valid,
    output mram2_cmd_write,
    output [2:0] mram2_cmd_bank,
    output [9:0] mram2_cmd_row,
    output [274:0] mram2_wdata,
    input [274:0] mram2_rdata,
    input mram2_rvalid,

    output mram3_cmd_valid,
    output mram3_cmd_write,
    output [2:0] mram3_cmd_bank,
    output [9:0] mram3_cmd_row,
    output [274:0] mram3_wdata,
    input [274:0] mram3_rdata,
    input mram3_rvalid,

    input axil_awvalid,
    output axil_awready,
    input [11:0] axil_awaddr,
    input axil_wvalid,
    output axil_wready,
    input [31:0] axil_wdata,
    input [3:0] axil_wstrb,
    output axil_bvalid,
    input axil_bready,
    output [1:0] axil_bresp,
    input axil_arvalid,
    output axil_arready,
    input [11:0] axil_araddr,
    output axil_rvalid,
    input axil_rready,
    output [31:0] axil_rdata,
    output [1:0] axil_rresp
);

    localparam WR_WIDTH = 1 + 13 + 256;
    localparam RD_WIDTH = 6 + 13 + 1;

    // The partition registers rst at its boundary like every other input,
    // and that register is the last stage of its reset chain.
    localparam PARTITION_INPUT_STAGES = 1;
    localparam PARTITION_CHAIN = RESET_STAGES - PARTITION_INPUT_STAGES;

    genvar p;
    genvar stage;

    // Clocks and synchronized resets
    wire ctrl_clk;
    wire ctrl_phase;
    wire core_rst;
    wire ctrl_rst;

    ldc_clock_reset u_clock_reset (
        .clk(clk),
        .rst_n(rst_n),
        .ctrl_rst_n(ctrl_rst_n),
        .ctrl_clk_en(ctrl_clk_en),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .ctrl_clk(ctrl_clk),
        .ctrl_phase(ctrl_phase),
        .core_rst(core_rst),
        .ctrl_rst(ctrl_rst)
    );

    // Core reset pipelines
    // One chain for the top's own units and one for each partition, each
    // RESET_STAGES flops up to the logic, so the whole core domain changes
    // state at one edge. Synthesis would merge the identical chains, so they
    // are kept, and each can then be placed beside its loads.
    wire [RESET_STAGES:0] top_reset_chain;
    wire [4 * PARTITION_CHAIN + 3:0] partition_reset_chain;
    wire [3:0] partition_rst;

    assign top_reset_chain[0] = core_rst;

    generate
        for (stage = 0; stage < RESET_STAGES; stage = stage + 1) begin : g_top_reset
            reg delayed;

            (* keep *)
            always @(posedge clk) begin
                delayed <= top_reset_chain[stage];
            end

            assign top_reset_chain[stage + 1] = delayed;
        end

        for (p = 0; p < 4; p = p + 1) begin : g_partition_reset
            assign partition_reset_chain[p * (PARTITION_CHAIN + 1)] = core_rst;

            for (stage = 0; stage < PARTITION_CHAIN; stage = stage + 1) begin : g_stage
                reg delayed;

                (* keep *)
                always @(posedge clk) begin
                    delayed <= partition_reset_chain[p * (PARTITION_CHAIN + 1) + stage];
                end

                assign partition_reset_chain[p * (PARTITION_CHAIN + 1) + stage + 1] = delayed;
            end

            assign partition_rst[p] = partition_reset_chain[p * (PARTITION_CHAIN + 1) + PARTITION_CHAIN];
        end
    endgenerate

    wire top_rst = top_reset_chain[RESET_STAGES];
    wire top_rst_next = top_reset_chain[RESET_STAGES - 1];

    // Partition outputs
    wire [3:0] wb_credit;
    wire [3:0] rd_credit;
    wire [3:0] slot_req;
    wire [3:0] slot_req_line;
    wire [3:0] ret_valid;
    wire [23:0] ret_id;
    wire [3:0] ret_beat;
    wire [3:0] ret_error;
    wire [1023:0] ret_data;
    wire [3:0] evt_valid;
    wire [3:0] evt_uncorrectable;
    wire [3:0] evt_scrub;
    wire [3:0] evt_beat;
    wire [51:0] evt_line;

    // Credit returns, registered at the centre
    reg [3:0] wb_credit_centre;
    reg [3:0] rd_credit_centre;

    always @(posedge clk) begin
        if (top_rst) begin
            wb_credit_centre <= 4'd0;
            rd_credit_centre <= 4'd0;
        end else begin
            wb_credit_centre <= wb_credit;
            rd_credit_centre <= rd_credit;
        end
    end

    // Event register
    reg [3:0] evt_valid_centre;
    reg [3:0] evt_uncorrectable_centre;
    reg [3:0] evt_scrub_centre;
    reg [3:0] evt_beat_centre;
    reg [51:0] evt_line_centre;

    always @(posedge clk) begin
        if (top_rst) begin
            evt_valid_centre <= 4'd0;
        end else begin
            evt_valid_centre <= evt_valid;
        end
    end

    always @(posedge clk) begin
        evt_uncorrectable_centre <= evt_uncorrectable;
        evt_scrub_centre <= evt_scrub;
        evt_beat_centre <= evt_beat;
        evt_line_centre <= evt_line;
    end

    // A second event register beside the register block, because the
    // error log's capture logic leaves no time for the 300 um from the centre
    reg [3:0] evt_valid_west;
    reg [3:0] evt_uncorrectable_west;
    reg [3:0] evt_scrub_west;
    reg [3:0] evt_beat_west;
    reg [51:0] evt_line_west;

    always @(posedge clk) begin
        if (top_rst) begin
            evt_valid_west <= 4'd0;
        end else begin
            evt_valid_west <= evt_valid_centre;
        end
    end

    always @(posedge clk) begin
        evt_uncorrectable_west <= evt_uncorrectable_centre;
        evt_scrub_west <= evt_scrub_centre;
        evt_beat_west <= evt_beat_centre;
        evt_line_west <= evt_line_centre;
    end

    // Register block
    wire scrub_enable;
    wire [15:0] scrub_interval;
    wire [6:0] decline_threshold;
    wire [27:0] occupancy;
    wire [14:0] scrub_position;
    wire [15:0] scrub_passes;
    wire declined_writeback;
    wire declined_fill;

    ldc_regs u_regs (
        .ctrl_clk(ctrl_clk),
        .ctrl_rst(ctrl_rst),
        .clk(clk),
        .core_rst(top_rst),
        .ctrl_phase(ctrl_phase),
        .axil_awvalid(axil_awvalid),
        .axil_awready(axil_awready),
        .axil_awaddr(axil_awaddr),
        .axil_wvalid(axil_wvalid),
        .axil_wready(axil_wready),
        .axil_wdata(axil_wdata),
        .axil_wstrb(axil_wstrb),
        .axil_bvalid(axil_bvalid),
        .axil_bready(axil_bready),
        .axil_bresp(axil_bresp),
        .axil_arvalid(axil_arvalid),
        .axil_arready(axil_arready),
        .axil_araddr(axil_araddr),
        .axil_rvalid(axil_rvalid),
        .axil_rready(axil_rready),
        .axil_rdata(axil_rdata),
        .axil_rresp(axil_rresp),
        .ctrl_irq(ctrl_irq),
        .scrub_enable(scrub_enable),
        .scrub_interval(scrub_interval),
        .decline_threshold(decline_threshold),
        .occupancy(occupancy),
        .scrub_position(scrub_position),
        .scrub_passes(scrub_passes),
        .evt_valid(evt_valid_west),
        .evt_uncorrectable(evt_uncorrectable_west),
        .evt_scrub(evt_scrub_west),
        .evt_beat(evt_beat_west),
        .evt_line(evt_line_west),
        .declined_writeback(declined_writeback),
        .declined_fill(declined_fill)
    );

    // Scrubber
    wire scrub_valid;
    wire scrub_ready;
    wire [1:0] scrub_partition;
    wire [12:0] scrub_line;

    ldc_scrubber u_scrubber (
        .clk(clk),
        .rst(top_rst),
        .enable(scrub_enable),
        .interval(scrub_interval),
        .scrub_valid(scrub_valid),
        .scrub_ready(scrub_ready),
        .scrub_partition(scrub_partition),
        .scrub_line(scrub_line),
        .position(scrub_position),
        .passes(scrub_passes)
    );

    // Ingress queue
    wire arrival_valid;
    wire [1:0] arrival_partition;
    wire [12:0] arrival_line;
    wire arrival_hold;
    wire hold_release;
    wire [63:0] queue_valid;
    wire [831:0] queue_line;
    wire depart_valid;
    wire [1:0] depart_partition;
    wire [12:0] depart_line;
    wire [3:0] west_valid;
    wire west_last;
    wire [12:0] west_line;
    wire [255:0] west_data;

    ldc_ingress_queue u_ingress_queue (
        .clk(clk),
        .rst(top_rst),
        .rst_next(top_rst_next),
        .scan_en(scan_en),
        .tp_wr_valid(tp_wr_valid),
        .tp_wr_ready(tp_wr_ready),
        .tp_wr_id(tp_wr_id),
        .tp_wr_fill(tp_wr_fill),
        .tp_wr_set(tp_wr_set),
        .tp_wr_way(tp_wr_way),
        .tp_wr_last(tp_wr_last),
        .tp_wr_data(tp_wr_data),
        .tp_wrsp_valid(tp_wrsp_valid),
        .tp_wrsp_id(tp_wrsp_id),
        .tp_wrsp_declined(tp_wrsp_declined),
        .tp_credit(tp_credit),
        .decline_threshold(decline_threshold),
        .occupancy(occupancy),
        .declined_writeback(declined_writeback),
        .declined_fill(declined_fill),
        .arrival_valid(arrival_valid),
        .arrival_partition(arrival_partition),
        .arrival_line(arrival_line),
        .arrival_hold(arrival_hold),
        .hold_release(hold_release),
        .queue_valid(queue_valid),
        .queue_line(queue_line),
        .depart_valid(depart_valid),
        .depart_partition(depart_partition),
        .depart_line(depart_line),
        .bus_valid(west_valid),
        .bus_last(west_last),
        .bus_line(west_line),
        .bus_data(west_data),
        .wb_credit(wb_credit_centre)
    );

    // Write bus
    // The west register is the ingress queue's own; the last register of
    // this chain sits at the strip centre and feeds every partition.
    wire [4 * WR_BUS_STAGES - 1:0] wr_valid_chain;
    wire [WR_WIDTH * WR_BUS_STAGES - 1:0] wr_payload_chain;

    assign wr_valid_chain[3:0] = west_valid;
    assign wr_payload_chain[WR_WIDTH - 1:0] = {west_last, west_line, west_data};

    generate
        for (stage = 1; stage < WR_BUS_STAGES; stage = stage + 1) begin : g_write_bus
            reg [3:0] valid;
            reg [WR_WIDTH - 1:0] payload;

            always @(posedge clk) begin
                if (top_rst) begin
                    valid <= 4'd0;
                end else begin
                    valid <= wr_valid_chain[4 * (stage - 1) +: 4];
                end
            end

            always @(posedge clk) begin
                payload <= wr_payload_chain[WR_WIDTH * (stage - 1) +: WR_WIDTH];
            end

            assign wr_valid_chain[4 * stage +: 4] = valid;
            assign wr_payload_chain[WR_WIDTH * stage +: WR_WIDTH] = payload;
        end
    endgenerate

    wire [3:0] wr_valid = wr_valid_chain[4 * (WR_BUS_STAGES - 1) +: 4];
    wire wr_last = wr_payload_chain[WR_WIDTH * WR_BUS_STAGES - 1];
    wire [12:0] wr_line = wr_payload_chain[WR_WIDTH * (WR_BUS_STAGES - 1) + 256 +: 13];
    wire [255:0] wr_data = wr_payload_chain[WR_WIDTH * (WR_BUS_STAGES - 1) +: 256];

    // Request router
    wire [3:0] router_valid;
    wire [5:0] router_id;
    wire [12:0] router_line;
    wire router_scrub;

    ldc_request_router #(
        .WR_BUS_STAGES(WR_BUS_STAGES),
        .RD_BUS_STAGES(RD_BUS_STAGES)
    ) u_request_router (
        .clk(clk),
        .rst(top_rst),
        .rst_next(top_rst_next),
        .scan_en(scan_en),
        .tp_rd_valid(tp_rd_valid),
        .tp_rd_ready(tp_rd_ready),
        .tp_rd_id(tp_rd_id),
        .tp_rd_set(tp_rd_set),
        .tp_rd_way(tp_rd_way),
        .scrub_valid(scrub_valid),
        .scrub_ready(scrub_ready),
        .scrub_partition(scrub_partition),
        .scrub_line(scrub_line),
        .arrival_valid(arrival_valid),
        .arrival_partition(arrival_partition),
        .arrival_line(arrival_line),
        .arrival_hold(arrival_hold),
        .hold_release(hold_release),
        .queue_valid(queue_valid),
        .queue_line(queue_line),
        .depart_valid(depart_valid),
        .depart_partition(depart_partition),
        .depart_line(depart_line),
        .rd_valid(router_valid),
        .rd_id(router_id),
        .rd_line(router_line),
        .rd_scrub(router_scrub),
        .rd_credit(rd_credit_centre)
    );

    // Read requests
    // The router's output register is the first stage. Further stages come
    // only with a longer strip, never more than on the write bus, and the
    // router's delay line follows them.
    wire [4 * RD_BUS_STAGES - 1:0] rd_valid_chain;
    wire [RD_WIDTH * RD_BUS_STAGES - 1:0] rd_payload_chain;

    assign rd_valid_chain[3:0] = router_valid;
    assign rd_payload_chain[RD_WIDTH - 1:0] = {router_id, router_line, router_scrub};

    generate
        for (stage = 1; stage < RD_BUS_STAGES; stage = stage + 1) begin : g_read_bus
            reg [3:0] valid;
            reg [RD_WIDTH - 1:0] payload;

            always @(posedge clk) begin
                if (top_rst) begin
                    valid <= 4'd0;
                end else begin
                    valid <= rd_valid_chain[4 * (stage - 1) +: 4];
                end
            end

            always @(posedge clk) begin
                payload <= rd_payload_chain[RD_WIDTH * (stage - 1) +: RD_WIDTH];
            end

            assign rd_valid_chain[4 * stage +: 4] = valid;
            assign rd_payload_chain[RD_WIDTH * stage +: RD_WIDTH] = payload;
        end
    endgenerate

    wire [3:0] rd_valid = rd_valid_chain[4 * (RD_BUS_STAGES - 1) +: 4];
    wire [5:0] rd_id = rd_payload_chain[RD_WIDTH * RD_BUS_STAGES - 1 -: 6];
    wire [12:0] rd_line = rd_payload_chain[RD_WIDTH * (RD_BUS_STAGES - 1) + 1 +: 13];
    wire rd_scrub = rd_payload_chain[RD_WIDTH * (RD_BUS_STAGES - 1)];

    // Return merge
    wire [3:0] slot_grant;
    wire slot_grant_line;

    ldc_return_merge u_return_merge (
        .clk(clk),
        .rst(top_rst),
        .slot_req(slot_req),
        .slot_req_line(slot_req_line),
        .slot_grant(slot_grant),
        .slot_grant_line(slot_grant_line),
        .ret_valid(ret_valid),
        .ret_id(ret_id),
        .ret_beat(ret_beat),
        .ret_error(ret_error),
        .ret_data(ret_data),
        .tp_rsp_valid(tp_rsp_valid),
        .tp_rsp_id(tp_rsp_id),
        .tp_rsp_beat(tp_rsp_beat),
        .tp_rsp_error(tp_rsp_error),
        .tp_rsp_data(tp_rsp_data)
    );

    // Partitions, west to east
    ldc_partition u_partition0 (
        .clk(clk),
        .rst(partition_rst[0]),
        .scan_en(scan_en),
        .scan_in(scan_in[3:0]),
        .scan_out(scan_out[3:0]),
        .wr_valid(wr_valid[0]),
        .wr_last(wr_last),
        .wr_line(wr_line),
        .wr_data(wr_data),
        .wb_credit(wb_credit[0]),
        .rd_valid(rd_valid[0]),
        .rd_id(rd_id),
        .rd_line(rd_line),
        .rd_scrub(rd_scrub),
        .rd_credit(rd_credit[0]),
        .slot_req(slot_req[0]),
        .slot_req_line(slot_req_line[0]),
        .slot_grant(slot_grant[0]),
        .slot_grant_line(slot_grant_line),
        .ret_valid(ret_valid[0]),
        .ret_id(ret_id[5:0]),
        .ret_beat(ret_beat[0]),
        .ret_error(ret_error[0]),
        .ret_data(ret_data[255:0]),
        .evt_valid(evt_valid[0]),
        .evt_uncorrectable(evt_uncorrectable[0]),
        .evt_scrub(evt_scrub[0]),
        .evt_beat(evt_beat[0]),
        .evt_line(evt_line[12:0]),
        .mram_cmd_valid(mram0_cmd_valid),
        .mram_cmd_write(mram0_cmd_write),
        .mram_cmd_bank(mram0_cmd_bank),
        .mram_cmd_row(mram0_cmd_row),
        .mram_wdata(mram0_wdata),
        .mram_rdata(mram0_rdata),
        .mram_rvalid(mram0_rvalid)
    );

    ldc_partition u_partition1 (
        .clk(clk),
        .rst(partition_rst[1]),
        .scan_en(scan_en),
        .scan_in(scan_in[7:4]),
        .scan_out(scan_out[7:4]),
        .wr_valid(wr_valid[1]),
        .wr_last(wr_last),
        .wr_line(wr_line),
        .wr_data(wr_data),
        .wb_credit(wb_credit[1]),
        .rd_valid(rd_valid[1]),
        .rd_id(rd_id),
        .rd_line(rd_line),
        .rd_scrub(rd_scrub),
        .rd_credit(rd_credit[1]),
        .slot_req(slot_req[1]),
        .slot_req_line(slot_req_line[1]),
        .slot_grant(slot_grant[1]),
        .slot_grant_line(slot_grant_line),
        .ret_valid(ret_valid[1]),
        .ret_id(ret_id[11:6]),
        .ret_beat(ret_beat[1]),
        .ret_error(ret_error[1]),
        .ret_data(ret_data[511:256]),
        .evt_valid(evt_valid[1]),
        .evt_uncorrectable(evt_uncorrectable[1]),
        .evt_scrub(evt_scrub[1]),
        .evt_beat(evt_beat[1]),
        .evt_line(evt_line[25:13]),
        .mram_cmd_valid(mram1_cmd_valid),
        .mram_cmd_write(mram1_cmd_write),
        .mram_cmd_bank(mram1_cmd_bank),
        .mram_cmd_row(mram1_cmd_row),
        .mram_wdata(mram1_wdata),
        .mram_rdata(mram1_rdata),
        .mram_rvalid(mram1_rvalid)
    );

    ldc_partition u_partition2 (
        .clk(clk),
        .rst(partition_rst[2]),
        .scan_en(scan_en),
        .scan_in(scan_in[11:8]),
        .scan_out(scan_out[11:8]),
        .wr_valid(wr_valid[2]),
        .wr_last(wr_last),
        .wr_line(wr_line),
        .wr_data(wr_data),
        .wb_credit(wb_credit[2]),
        .rd_valid(rd_valid[2]),
        .rd_id(rd_id),
        .rd_line(rd_line),
        .rd_scrub(rd_scrub),
        .rd_credit(rd_credit[2]),
        .slot_req(slot_req[2]),
        .slot_req_line(slot_req_line[2]),
        .slot_grant(slot_grant[2]),
        .slot_grant_line(slot_grant_line),
        .ret_valid(ret_valid[2]),
        .ret_id(ret_id[17:12]),
        .ret_beat(ret_beat[2]),
        .ret_error(ret_error[2]),
        .ret_data(ret_data[767:512]),
        .evt_valid(evt_valid[2]),
        .evt_uncorrectable(evt_uncorrectable[2]),
        .evt_scrub(evt_scrub[2]),
        .evt_beat(evt_beat[2]),
        .evt_line(evt_line[38:26]),
        .mram_cmd_valid(mram2_cmd_valid),
        .mram_cmd_write(mram2_cmd_write),
        .mram_cmd_bank(mram2_cmd_bank),
        .mram_cmd_row(mram2_cmd_row),
        .mram_wdata(mram2_wdata),
        .mram_rdata(mram2_rdata),
        .mram_rvalid(mram2_rvalid)
    );

    ldc_partition u_partition3 (
        .clk(clk),
        .rst(partition_rst[3]),
        .scan_en(scan_en),
        .scan_in(scan_in[15:12]),
        .scan_out(scan_out[15:12]),
        .wr_valid(wr_valid[3]),
        .wr_last(wr_last),
        .wr_line(wr_line),
        .wr_data(wr_data),
        .wb_credit(wb_credit[3]),
        .rd_valid(rd_valid[3]),
        .rd_id(rd_id),
        .rd_line(rd_line),
        .rd_scrub(rd_scrub),
        .rd_credit(rd_credit[3]),
        .slot_req(slot_req[3]),
        .slot_req_line(slot_req_line[3]),
        .slot_grant(slot_grant[3]),
        .slot_grant_line(slot_grant_line),
        .ret_valid(ret_valid[3]),
        .ret_id(ret_id[23:18]),
        .ret_beat(ret_beat[3]),
        .ret_error(ret_error[3]),
        .ret_data(ret_data[1023:768]),
        .evt_valid(evt_valid[3]),
        .evt_uncorrectable(evt_uncorrectable[3]),
        .evt_scrub(evt_scrub[3]),
        .evt_beat(evt_beat[3]),
        .evt_line(evt_line[51:39]),
        .mram_cmd_valid(mram3_cmd_valid),
        .mram_cmd_write(mram3_cmd_write),
        .mram_cmd_bank(mram3_cmd_bank),
        .mram_cmd_row(mram3_cmd_row),
        .mram_wdata(mram3_wdata),
        .mram_rdata(mram3_rdata),
        .mram_rvalid(mram3_rvalid)
    );

    // The flow stitches the top's own chains 16 to 19 after synthesis.
    assign scan_out[19:16] = 4'd0;

endmodule
