// Saturating event counter, adds step every cycle
module ldc_event_counter #(
    parameter WIDTH = 32,
    parameter STEP_WIDTH = 3
) (
    input clk,
    input rst,
    input [STEP_WIDTH-1:0] step,
    output [WIDTH-1:0] count
);

    reg [WIDTH-1:0] value;
    wire [WIDTH:0] sum;

    assign sum = {1'b0, value} + {{(WIDTH + 1 - STEP_WIDTH){1'b0}}, step};

    always @(posedge clk) begin
        if (rst) begin
            value <= {WIDTH{1'b0}};
        end else if (sum[WIDTH]) begin
            value <= {WIDTH{1'b1}};
        end else begin
            value <= sum[WIDTH-1:0];
        end
    end

    assign count = value;

endmodule
