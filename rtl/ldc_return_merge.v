// Return merge at the strip centre. The slot allocator counts each
// partition's outstanding line and beat slot requests and grants one slot a
// cycle in turn, none in the cycle after a line slot and never two in a row to
// one partition. The merge register takes the granted partition's return beat
// ten cycles after the grant register is loaded, and the response leg and
// output registers carry it to the pins unchanged.
module ldc_return_merge (
    input clk,
    input rst,

    input [3:0] slot_req,
    input [3:0] slot_req_line,
    output [3:0] slot_grant,
    output slot_grant_line,

    input [3:0] ret_valid,
    input [23:0] ret_id,
    input [3:0] ret_beat,
    input [3:0] ret_error,
    input [1023:0] ret_data,

    output tp_rsp_valid,
    output [5:0] tp_rsp_id,
    output tp_rsp_beat,
    output tp_rsp_error,
    output [255:0] tp_rsp_data
);

    // The grant register shows a grant in cycle T, the partition sees it in
    // T + 1 and drives beat 0 eight cycles later, in T + 9.
    localparam BEAT0_STAGE = 9;
    localparam RETURN_WIDTH = 6 + 1 + 1 + 256;

    // Request registers
    reg [3:0] request_valid;
    reg [3:0] request_line;

    always @(posedge clk) begin
        if (rst) begin
            request_valid <= 4'd0;
        end else begin
            request_valid <= slot_req;
        end
    end

    always @(posedge clk) begin
        request_line <= slot_req_line;
    end

    // Grant register
    reg [3:0] grant;
    reg grant_line;
    reg [1:0] grant_first;

    wire [3:0] pick;
    wire [3:0] line_pending;
    wire [3:0] beat_pending;

    // Outstanding requests
    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_count
            reg [2:0] line_count;
            reg [2:0] beat_count;

            wire line_arrives = request_valid[p] & request_line[p];
            wire beat_arrives = request_valid[p] & ~request_line[p];
            wire line_granted = pick[p] & ~beat_pending[p];
            wire beat_granted = pick[p] & beat_pending[p];

            always @(posedge clk) begin
                if (rst) begin
                    line_count <= 3'd0;
                    beat_count <= 3'd0;
                end else begin
                    line_count <= line_count + {2'd0, line_arrives} - {2'd0, line_granted};
                    beat_count <= beat_count + {2'd0, beat_arrives} - {2'd0, beat_granted};
                end
            end

            assign line_pending[p] = (|line_count) | line_arrives;
            assign beat_pending[p] = (|beat_count) | beat_arrives;
        end
    endgenerate

    // Pick
    // Beat slots go first within a partition, because each one holds a line
    // of the corrected-line buffer until it is returned.
    wire line_gap = grant_line & (|grant);
    wire [3:0] eligible = (line_pending | beat_pending) & ~grant & {4{~line_gap}};

    ldc_round_robin u_slot_pick (
        .request(eligible),
        .first(grant_first),
        .grant(pick)
    );

    wire pick_line = |(pick & ~beat_pending);
    wire [1:0] pick_index = {pick[3] | pick[2], pick[3] | pick[1]};

    always @(posedge clk) begin
        if (rst) begin
            grant <= 4'd0;
            grant_line <= 1'b0;
            grant_first <= 2'd0;
        end else begin
            grant <= pick;
            grant_line <= pick_line;
            if (|pick) begin
                grant_first <= pick_index + 2'd1;
            end
        end
    end

    assign slot_grant = grant;
    assign slot_grant_line = grant_line;

    // Slot pipeline
    // Stage n holds what the grant register held n cycles earlier.
    reg [5 * (BEAT0_STAGE + 1) - 1:0] slot_pipe;

    always @(posedge clk) begin
        if (rst) begin
            slot_pipe <= {5 * (BEAT0_STAGE + 1){1'b0}};
        end else begin
            slot_pipe <= {slot_pipe[5 * BEAT0_STAGE - 1:0], grant_line, grant};
        end
    end

    wire [3:0] beat0_grant = slot_pipe[5 * (BEAT0_STAGE - 1) +: 4];
    wire [3:0] beat1_grant = slot_pipe[5 * BEAT0_STAGE +: 4];
    wire beat1_line = slot_pipe[5 * BEAT0_STAGE + 4];
    wire [3:0] select = beat0_grant | (beat1_grant & {4{beat1_line}});

    // Merge
    wire [4 * RETURN_WIDTH - 1:0] masked;

    generate
        for (p = 0; p < 4; p = p + 1) begin : g_mask
            assign masked[p * RETURN_WIDTH +: RETURN_WIDTH] = {RETURN_WIDTH{select[p]}} & {ret_id[p * 6 +: 6], ret_beat[p], ret_error[p], ret_data[p * 256 +: 256]};
        end
    endgenerate

    wire [RETURN_WIDTH - 1:0] merged = masked[0 +: RETURN_WIDTH] | masked[RETURN_WIDTH +: RETURN_WIDTH] | masked[2 * RETURN_WIDTH +: RETURN_WIDTH] | masked[3 * RETURN_WIDTH +: RETURN_WIDTH];

    reg merge_valid;
    reg [RETURN_WIDTH - 1:0] merge_return;

    always @(posedge clk) begin
        if (rst) begin
            merge_valid <= 1'b0;
        end else begin
            merge_valid <= |(select & ret_valid);
        end
    end

    always @(posedge clk) begin
        merge_return <= merged;
    end

    // Response leg and output registers
    reg leg_valid;
    reg [RETURN_WIDTH - 1:0] leg_return;
    reg out_valid;
    reg [RETURN_WIDTH - 1:0] out_return;

    always @(posedge clk) begin
        if (rst) begin
            leg_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            leg_valid <= merge_valid;
            out_valid <= leg_valid;
        end
    end

    always @(posedge clk) begin
        leg_return <= merge_return;
        out_return <= leg_return;
    end

    assign tp_rsp_valid = out_valid;
    assign tp_rsp_id = out_return[263:258];
    assign tp_rsp_beat = out_return[257];
    assign tp_rsp_error = out_return[256];
    assign tp_rsp_data = out_return[255:0];

endmodule
