// Patrol scrubber. The patrol position {row, bank, partition} counts up by
// one for every accepted scrub read, partition fastest, and a pass is counted
// when it wraps. A new read is offered once the interval has elapsed since the
// last acceptance and the scrubber is enabled, and stays offered until taken.
module ldc_scrubber (
    input clk,
    input rst,
    input enable,
    input [15:0] interval,
    output scrub_valid,
    input scrub_ready,
    output [1:0] scrub_partition,
    output [12:0] scrub_line,
    output [14:0] position,
    output [15:0] passes
);

    reg offer;
    reg [14:0] patrol_position;
    reg [15:0] pass_count;
    reg [15:0] elapsed;

    wire accepted;
    wire [15:0] elapsed_now;
    wire [16:0] elapsed_sum;
    wire [15:0] elapsed_next;
    wire due;

    // Cycles since the last acceptance, saturating
    // An interval of 0 passes the compare like 1, so no special case is needed.
    assign accepted = offer & scrub_ready;
    assign elapsed_now = accepted ? 16'd0 : elapsed;
    assign elapsed_sum = {1'b0, elapsed_now} + 17'd1;
    assign elapsed_next = elapsed_sum[16] ? 16'hffff : elapsed_sum[15:0];
    assign due = elapsed_sum >= {1'b0, interval};

    // Request and patrol
    // elapsed resets to its maximum, so the first read is offered as soon as
    // the scrubber is enabled.
    always @(posedge clk) begin
        if (rst) begin
            offer <= 1'b0;
            elapsed <= 16'hffff;
            patrol_position <= 15'd0;
            pass_count <= 16'd0;
        end else begin
            offer <= (offer & ~scrub_ready) | (enable & due);
            elapsed <= elapsed_next;
            if (accepted) begin
                patrol_position <= patrol_position + 15'd1;
                if (&patrol_position && ~&pass_count) begin
                    pass_count <= pass_count + 16'd1;
                end
            end
        end
    end

    // Line of the partition: set[10:2] = {row[9:4], bank}, way = row[3:0]
    assign scrub_valid = offer;
    assign scrub_partition = patrol_position[1:0];
    assign scrub_line = {patrol_position[14:9], patrol_position[4:2], patrol_position[8:5]};
    assign position = patrol_position;
    assign passes = pass_count;

endmodule
