// Reset synchronizer: asynchronous assertion, synchronous release
module ldc_reset_sync (
    input clk,
    input reset_n,
    output reset_sync_n
);

    reg [1:0] stage;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage <= 2'b00;
        end else begin
            stage <= {stage[0], 1'b1};
        end
    end

    assign reset_sync_n = stage[1];

endmodule
