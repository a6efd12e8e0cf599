// Rotating priority pick: the first request above the last pick, else the first from bit 0
module ldc_priority_pick #(
    parameter WIDTH = 16,
    parameter INDEX_WIDTH = 4
) (
    input [WIDTH-1:0] request,
    input [INDEX_WIDTH-1:0] last,
    output any,
    output [WIDTH-1:0] onehot,
    output [INDEX_WIDTH-1:0] index
);

    wire [WIDTH-1:0] upper;
    wire upper_any;
    wire [WIDTH-1:0] upper_onehot;
    wire [INDEX_WIDTH-1:0] upper_index;
    wire [WIDTH-1:0] lower_onehot;
    wire [INDEX_WIDTH-1:0] lower_index;

    assign upper = request & (({WIDTH{1'b1}} << last) << 1);

    ldc_first_pick #(
        .WIDTH(WIDTH),
        .INDEX_WIDTH(INDEX_WIDTH)
    ) u_upper (
        .request(upper),
        .any(upper_any),
        .onehot(upper_onehot),
        .index(upper_index)
    );

    ldc_first_pick #(
        .WIDTH(WIDTH),
        .INDEX_WIDTH(INDEX_WIDTH)
    ) u_lower (
        .request(request),
        .any(any),
        .onehot(lower_onehot),
        .index(lower_index)
    );

    assign onehot = upper_any ? upper_onehot : lower_onehot;
    assign index = upper_any ? upper_index : lower_index;

endmodule
