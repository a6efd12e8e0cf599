// Request router. A read is registered at the pins and waits in that register
// until its partition has a read-queue credit and no earlier write to its line
// could still reach the partition's CAM after it. A write whose beat 0 arrives
// while a read of its line waits here, or in the same cycle, is held in the
// ingress queue until that read leaves. When a scrub read and a tag-pipeline
// read can both leave, they go in turn. Scrub reads wait only for writes of
// their line already on the way to the partition.
module ldc_request_router #(
    parameter WR_BUS_STAGES = 2,
    parameter RD_BUS_STAGES = 1
) (
    input clk,
    input rst,
    input rst_next,
    input scan_en,

    input tp_rd_valid,
    output tp_rd_ready,
    input [5:0] tp_rd_id,
    input [10:0] tp_rd_set,
    input [3:0] tp_rd_way,

    input scrub_valid,
    output scrub_ready,
    input [1:0] scrub_partition,
    input [12:0] scrub_line,

    input arrival_valid,
    input [1:0] arrival_partition,
    input [12:0] arrival_line,
    output arrival_hold,
    output hold_release,
    input [63:0] queue_valid,
    input [831:0] queue_line,
    input depart_valid,
    input [1:0] depart_partition,
    input [12:0] depart_line,

    output [3:0] rd_valid,
    output [5:0] rd_id,
    output [12:0] rd_line,
    output rd_scrub,
    input [3:0] rd_credit
);

    // A write reaches the CAM WR_BUS_STAGES + 2 cycles after its drain starts
    // and a read RD_BUS_STAGES + 1 cycles after it leaves. The ingress queue
    // covers the first cycle after the drain start, and these stages the rest.
    // The write bus starts west of the router, so WR_BUS_STAGES is never the
    // smaller; with fewer, a scrub could meet a write at the CAM.
    localparam DEPART_STAGES = (WR_BUS_STAGES > RD_BUS_STAGES) ? WR_BUS_STAGES - RD_BUS_STAGES : 0;

    // Port registers
    // They load only in a cycle with tp_rd_ready high, through a clock gate,
    // so the pins drive the flops directly and a waiting read stays put.
    reg ready;
    wire read_clk;

    ldc_clock_gate u_read_gate (
        .clk(clk),
        .enable(ready),
        .scan_en(scan_en),
        .gated_clk(read_clk)
    );

    reg pin_valid;
    reg [5:0] pin_id;
    reg [10:0] pin_set;
    reg [3:0] pin_way;

    always @(posedge read_clk) begin
        pin_valid <= tp_rd_valid;
        pin_id <= tp_rd_id;
        pin_set <= tp_rd_set;
        pin_way <= tp_rd_way;
    end

    reg departed;

    wire waiting = pin_valid & ~departed;
    wire [1:0] read_partition = pin_set[1:0];
    wire [12:0] read_line = {pin_set[10:2], pin_way};

    // Earlier writes still in the ingress queue
    // Every slot is compared and the partition selects last, because the
    // line reaches the comparators sooner than a select on 832 wires would.
    wire [63:0] slot_match;
    wire [3:0] queue_match;

    genvar s;
    generate
        for (s = 0; s < 64; s = s + 1) begin : g_compare
            assign slot_match[s] = queue_valid[s] & (queue_line[s * 13 +: 13] == read_line);
        end
    endgenerate

    assign queue_match[0] = |slot_match[15:0];
    assign queue_match[1] = |slot_match[31:16];
    assign queue_match[2] = |slot_match[47:32];
    assign queue_match[3] = |slot_match[63:48];

    // Departed writes
    wire [DEPART_STAGES:0] chain_valid;
    wire [2 * DEPART_STAGES + 1:0] chain_partition;
    wire [13 * DEPART_STAGES + 12:0] chain_line;
    wire [DEPART_STAGES:0] chain_match;
    wire [DEPART_STAGES:0] chain_scrub_match;

    assign chain_valid[0] = depart_valid;
    assign chain_partition[1:0] = depart_partition;
    assign chain_line[12:0] = depart_line;
    assign chain_match[0] = 1'b0;

    // A scrub could only meet a write at the CAM from the last stage, so the
    // unregistered first entry is compared only when there are no stages.
    assign chain_scrub_match[0] = (DEPART_STAGES == 0) & depart_valid & (depart_partition == scrub_partition) & (depart_line == scrub_line);

    genvar k;
    generate
        for (k = 1; k <= DEPART_STAGES; k = k + 1) begin : g_depart
            reg valid;
            reg [1:0] stage_partition;
            reg [12:0] stage_line;

            always @(posedge clk) begin
                if (rst) begin
                    valid <= 1'b0;
                end else begin
                    valid <= chain_valid[k - 1];
                end
            end

            always @(posedge clk) begin
                stage_partition <= chain_partition[2 * (k - 1) +: 2];
                stage_line <= chain_line[13 * (k - 1) +: 13];
            end

            assign chain_valid[k] = valid;
            assign chain_partition[2 * k +: 2] = stage_partition;
            assign chain_line[13 * k +: 13] = stage_line;
            assign chain_match[k] = valid & (stage_partition == read_partition) & (stage_line == read_line);
            assign chain_scrub_match[k] = valid & (stage_partition == scrub_partition) & (stage_line == scrub_line);
        end
    endgenerate

    wire write_ahead = queue_match[read_partition] | (|chain_match);

    // Read-queue credits
    wire [3:0] credit_ready;
    wire [3:0] send;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_credit
            reg [4:0] credits;

            wire [4:0] credits_kept = credits + {4'd0, rd_credit[p]};
            wire [4:0] credits_sent = credits_kept - 5'd1;

            always @(posedge clk) begin
                if (rst) begin
                    credits <= 5'd16;
                end else begin
                    credits <= send[p] ? credits_sent : credits_kept;
                end
            end

            assign credit_ready[p] = |credits;
        end
    endgenerate

    // Pick
    // A scrub may pass a queued write of its line, since that write drops or
    // supersedes any restore the scrub causes. It must not reach the CAM in
    // the same cycle as one, so it waits while such a write is on the bus.
    wire scrub_able = scrub_valid & ~(|chain_scrub_match) & credit_ready[scrub_partition];
    wire read_able = waiting & ~write_ahead & credit_ready[read_partition];
    reg scrub_turn;
    wire scrub_go = scrub_able & (scrub_turn | ~read_able);
    wire read_go = read_able & ~scrub_go;
    wire [3:0] scrub_onehot = {4{scrub_go}} & (4'b0001 << scrub_partition);
    wire [3:0] read_onehot = {4{read_go}} & (4'b0001 << read_partition);

    assign send = scrub_onehot | read_onehot;
    assign scrub_ready = scrub_go;

    // Turn
    // The scrubber offers its next read in the cycle its last one leaves, so
    // without turns a waiting read would leave only when the scrub lacks a credit.
    always @(posedge clk) begin
        if (rst) begin
            scrub_turn <= 1'b0;
        end else if (scrub_go) begin
            scrub_turn <= 1'b0;
        end else if (read_go) begin
            scrub_turn <= 1'b1;
        end
    end

    // Ready
    // The ready register cannot see tp_rd_valid without logic after the pin,
    // so it stays low in the cycle after each ready cycle: at most one read
    // every two cycles, which is the rate of the response bus.
    always @(posedge clk) begin
        ready <= ~rst_next & ~ready & (~waiting | read_go);
    end

    always @(posedge clk) begin
        if (rst) begin
            departed <= 1'b1;
        end else if (ready) begin
            departed <= 1'b0;
        end else if (read_go) begin
            departed <= 1'b1;
        end
    end

    assign tp_rd_ready = ready;

    // Write holds
    // The release reaches the held writes a cycle after the read leaves. A
    // write then still searches the CAM long after the read.
    reg release_pending;

    always @(posedge clk) begin
        if (rst) begin
            release_pending <= 1'b0;
        end else begin
            release_pending <= read_go;
        end
    end

    assign arrival_hold = arrival_valid & waiting & (arrival_partition == read_partition) & (arrival_line == read_line);
    assign hold_release = release_pending;

    // Output register, feeding every partition
    reg [3:0] out_valid;
    reg [5:0] out_id;
    reg [12:0] out_line;
    reg out_scrub;

    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 4'd0;
        end else begin
            out_valid <= send;
        end
    end

    always @(posedge clk) begin
        out_id <= pin_id;
        out_line <= scrub_go ? scrub_line : read_line;
        out_scrub <= scrub_go;
    end

    assign rd_valid = out_valid;
    assign rd_id = out_id;
    assign rd_line = out_line;
    assign rd_scrub = out_scrub;

endmodule
