// Ingress queue, router and return merge joined as in shale_ldc, with four partition models
`timescale 1ns / 1ps

module tb_top_harness #(
    parameter WR_BUS_STAGES = 2,
    parameter RD_BUS_STAGES = 1
) (
    input clk,
    input rst_n,
    input [6:0] threshold,
    input scrub_valid,
    output scrub_ready,
    input [1:0] scrub_partition,
    input [12:0] scrub_line,
    input [3:0] hold_write_credits,
    input [3:0] hold_read_credits,
    input [7:0] split_percent,
    input [7:0] max_delay,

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

    output steerable,
    output units_rst,
    output [6:0] threshold_used,
    output [27:0] occupancy,
    output declined_writeback,
    output declined_fill,
    output [3:0] p_wr_valid,
    output p_wr_last,
    output [12:0] p_wr_line,
    output [255:0] p_wr_data,
    output [3:0] p_wb_credit,
    output [3:0] p_rd_valid,
    output [5:0] p_rd_id,
    output [12:0] p_rd_line,
    output p_rd_scrub,
    output [3:0] p_rd_credit,
    output [3:0] p_slot_req,
    output [3:0] p_slot_req_line,
    output [3:0] p_slot_grant,
    output p_slot_grant_line,
    output [3:0] p_ret_valid,
    output [23:0] p_ret_id,
    output [3:0] p_ret_beat,
    output [3:0] p_ret_error,
    output [1023:0] p_ret_data,
    output merge_valid,
    output write_held,
    output read_held_queue,
    output read_held_depart,
    output credits_home,
    output read_leaving,
    output scrub_behind_write,
    output [31:0] model_errors,
    output [31:0] model_busy
);

    localparam WR_WIDTH = 1 + 13 + 256;
    localparam RD_WIDTH = 6 + 13 + 1;

    assign steerable = 1'b1;
    assign threshold_used = threshold;

    // Core reset: synchronizer stand-in, then the two pipeline stages
    reg [3:0] sync;
    reg [1:0] pipe;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync <= 4'b1111;
        end else begin
            sync <= {sync[2:0], 1'b0};
        end
    end

    always @(posedge clk) begin
        pipe <= {pipe[0], sync[3]};
    end

    wire rst = pipe[1];
    wire rst_next = pipe[0];

    assign units_rst = rst;

    // Credit returns at the centre
    reg [3:0] wb_credit_centre;
    reg [3:0] rd_credit_centre;

    always @(posedge clk) begin
        if (rst) begin
            wb_credit_centre <= 4'd0;
            rd_credit_centre <= 4'd0;
        end else begin
            wb_credit_centre <= p_wb_credit;
            rd_credit_centre <= p_rd_credit;
        end
    end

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
        .rst(rst),
        .rst_next(rst_next),
        .scan_en(1'b0),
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
        .decline_threshold(threshold),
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

    // Write bus stages after the west register
    wire [4 * WR_BUS_STAGES - 1:0] valid_chain;
    wire [WR_WIDTH * WR_BUS_STAGES - 1:0] payload_chain;

    assign valid_chain[3:0] = west_valid;
    assign payload_chain[WR_WIDTH - 1:0] = {west_last, west_line, west_data};

    genvar stage;
    generate
        for (stage = 1; stage < WR_BUS_STAGES; stage = stage + 1) begin : g_write_bus
            reg [3:0] valid;
            reg [WR_WIDTH - 1:0] payload;

            always @(posedge clk) begin
                if (rst) begin
                    valid <= 4'd0;
                end else begin
                    valid <= valid_chain[4 * (stage - 1) +: 4];
                end
                payload <= payload_chain[WR_WIDTH * (stage - 1) +: WR_WIDTH];
            end

            assign valid_chain[4 * stage +: 4] = valid;
            assign payload_chain[WR_WIDTH * stage +: WR_WIDTH] = payload;
        end
    endgenerate

    assign p_wr_valid = valid_chain[4 * (WR_BUS_STAGES - 1) +: 4];
    assign p_wr_last = payload_chain[WR_WIDTH * WR_BUS_STAGES - 1];
    assign p_wr_line = payload_chain[WR_WIDTH * (WR_BUS_STAGES - 1) + 256 +: 13];
    assign p_wr_data = payload_chain[WR_WIDTH * (WR_BUS_STAGES - 1) +: 256];

    wire [3:0] router_valid;
    wire [5:0] router_id;
    wire [12:0] router_line;
    wire router_scrub;

    ldc_request_router #(
        .WR_BUS_STAGES(WR_BUS_STAGES),
        .RD_BUS_STAGES(RD_BUS_STAGES)
    ) u_request_router (
        .clk(clk),
        .rst(rst),
        .rst_next(rst_next),
        .scan_en(1'b0),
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

    // Read request stages after the router's output register
    wire [4 * RD_BUS_STAGES - 1:0] rd_valid_chain;
    wire [RD_WIDTH * RD_BUS_STAGES - 1:0] rd_payload_chain;

    assign rd_valid_chain[3:0] = router_valid;
    assign rd_payload_chain[RD_WIDTH - 1:0] = {router_id, router_line, router_scrub};

    generate
        for (stage = 1; stage < RD_BUS_STAGES; stage = stage + 1) begin : g_read_bus
            reg [3:0] valid;
            reg [RD_WIDTH - 1:0] payload;

            always @(posedge clk) begin
                if (rst) begin
                    valid <= 4'd0;
                end else begin
                    valid <= rd_valid_chain[4 * (stage - 1) +: 4];
                end
                payload <= rd_payload_chain[RD_WIDTH * (stage - 1) +: RD_WIDTH];
            end

            assign rd_valid_chain[4 * stage +: 4] = valid;
            assign rd_payload_chain[RD_WIDTH * stage +: RD_WIDTH] = payload;
        end
    endgenerate

    assign p_rd_valid = rd_valid_chain[4 * (RD_BUS_STAGES - 1) +: 4];
    assign p_rd_id = rd_payload_chain[RD_WIDTH * RD_BUS_STAGES - 1 -: 6];
    assign p_rd_line = rd_payload_chain[RD_WIDTH * (RD_BUS_STAGES - 1) + 1 +: 13];
    assign p_rd_scrub = rd_payload_chain[RD_WIDTH * (RD_BUS_STAGES - 1)];

    ldc_return_merge u_return_merge (
        .clk(clk),
        .rst(rst),
        .slot_req(p_slot_req),
        .slot_req_line(p_slot_req_line),
        .slot_grant(p_slot_grant),
        .slot_grant_line(p_slot_grant_line),
        .ret_valid(p_ret_valid),
        .ret_id(p_ret_id),
        .ret_beat(p_ret_beat),
        .ret_error(p_ret_error),
        .ret_data(p_ret_data),
        .tp_rsp_valid(tp_rsp_valid),
        .tp_rsp_id(tp_rsp_id),
        .tp_rsp_beat(tp_rsp_beat),
        .tp_rsp_error(tp_rsp_error),
        .tp_rsp_data(tp_rsp_data)
    );

    // Partition models
    wire [31:0] errors [0:3];
    wire [31:0] lines_held [0:3];
    wire [31:0] busy [0:3];

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_model
            tb_partition_model #(
                .PARTITION(p),
                .SEED(101 + p)
            ) u_model (
                .clk(clk),
                .rst(rst),
                .hold_write_credits(hold_write_credits[p]),
                .hold_read_credits(hold_read_credits[p]),
                .split_percent(split_percent),
                .max_delay(max_delay),
                .wr_valid(p_wr_valid[p]),
                .wr_last(p_wr_last),
                .wr_line(p_wr_line),
                .wr_data(p_wr_data),
                .wb_credit(p_wb_credit[p]),
                .rd_valid(p_rd_valid[p]),
                .rd_id(p_rd_id),
                .rd_line(p_rd_line),
                .rd_scrub(p_rd_scrub),
                .rd_credit(p_rd_credit[p]),
                .slot_req(p_slot_req[p]),
                .slot_req_line(p_slot_req_line[p]),
                .slot_grant(p_slot_grant[p]),
                .slot_grant_line(p_slot_grant_line),
                .ret_valid(p_ret_valid[p]),
                .ret_id(p_ret_id[6 * p +: 6]),
                .ret_beat(p_ret_beat[p]),
                .ret_error(p_ret_error[p]),
                .ret_data(p_ret_data[256 * p +: 256]),
                .errors(errors[p]),
                .write_lines_held(lines_held[p]),
                .busy(busy[p])
            );
        end
    endgenerate

    assign model_errors = errors[0] + errors[1] + errors[2] + errors[3];
    assign model_busy = busy[0] + busy[1] + busy[2] + busy[3];

    // Probes
    assign merge_valid = u_return_merge.merge_valid;
    assign write_held = arrival_hold & u_ingress_queue.write0 & ~u_request_router.read_go;
    assign read_held_queue = u_request_router.waiting & u_request_router.queue_match[u_request_router.read_partition];
    assign read_leaving = u_request_router.read_go;
    assign scrub_behind_write = |u_request_router.chain_scrub_match;
    assign read_held_depart = u_request_router.waiting & (|u_request_router.chain_match);
    assign credits_home = (u_ingress_queue.g_queue[0].credits == 6'd60) & (u_ingress_queue.g_queue[1].credits == 6'd60)
        & (u_ingress_queue.g_queue[2].credits == 6'd60) & (u_ingress_queue.g_queue[3].credits == 6'd60)
        & (u_request_router.g_credit[0].credits == 5'd16) & (u_request_router.g_credit[1].credits == 5'd16)
        & (u_request_router.g_credit[2].credits == 5'd16) & (u_request_router.g_credit[3].credits == 5'd16);

endmodule
