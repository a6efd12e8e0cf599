// First set bit of a request vector, as a two-level tree of groups of eight
module ldc_first_pick #(
    parameter WIDTH = 64,
    parameter INDEX_WIDTH = 6
) (
    input [WIDTH-1:0] request,
    output any,
    output [WIDTH-1:0] onehot,
    output [INDEX_WIDTH-1:0] index
);

    localparam GROUP = (WIDTH > 8) ? 8 : WIDTH;
    localparam GROUPS = WIDTH / GROUP;
    localparam LOCAL_WIDTH = (GROUP > 4) ? 3 : ((GROUP > 2) ? 2 : 1);

    wire [GROUPS-1:0] group_any;
    wire [GROUPS-1:0] group_first;
    wire [GROUPS*LOCAL_WIDTH-1:0] local_index;
    reg [GROUPS-1:0] group_below;
    reg [LOCAL_WIDTH-1:0] chosen_local;
    integer member;

    genvar group;
    genvar position;
    genvar bit_number;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : grouped
            wire [GROUP-1:0] slice;
            reg [GROUP-1:0] below;
            wire [GROUP-1:0] first;
            integer step;

            assign slice = request[group*GROUP +: GROUP];
            assign group_any[group] = |slice;

            always @(*) begin
                below[0] = 1'b0;
                for (step = 1; step < GROUP; step = step + 1) begin
                    below[step] = below[step-1] | slice[step-1];
                end
            end

            assign first = slice & ~below;
            assign onehot[group*GROUP +: GROUP] = first & {GROUP{group_first[group]}};

            for (bit_number = 0; bit_number < LOCAL_WIDTH; bit_number = bit_number + 1) begin : local_encode
                wire [GROUP-1:0] select;
                for (position = 0; position < GROUP; position = position + 1) begin : member_bit
                    assign select[position] = (((position >> bit_number) & 1) != 0) ? first[position] : 1'b0;
                end
                assign local_index[group*LOCAL_WIDTH + bit_number] = |select;
            end
        end
    endgenerate

    // Group level
    always @(*) begin
        group_below[0] = 1'b0;
        for (member = 1; member < GROUPS; member = member + 1) begin
            group_below[member] = group_below[member-1] | group_any[member-1];
        end
    end

    assign group_first = group_any & ~group_below;
    assign any = |group_any;

    always @(*) begin
        chosen_local = {LOCAL_WIDTH{1'b0}};
        for (member = 0; member < GROUPS; member = member + 1) begin
            chosen_local = chosen_local | (group_first[member] ? local_index[member*LOCAL_WIDTH +: LOCAL_WIDTH] : {LOCAL_WIDTH{1'b0}});
        end
    end

    generate
        if (GROUPS > 1) begin : group_index
            wire [INDEX_WIDTH-LOCAL_WIDTH-1:0] chosen_group;
            for (bit_number = 0; bit_number < INDEX_WIDTH - LOCAL_WIDTH; bit_number = bit_number + 1) begin : group_encode
                wire [GROUPS-1:0] select;
                for (position = 0; position < GROUPS; position = position + 1) begin : member_bit
                    assign select[position] = (((position >> bit_number) & 1) != 0) ? group_first[position] : 1'b0;
                end
                assign chosen_group[bit_number] = |select;
            end
            assign index = {chosen_group, chosen_local};
        end else begin : single_group
            assign index = chosen_local;
        end
    endgenerate

endmodule
