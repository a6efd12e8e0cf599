// Four-way rotating priority pick, request[first] ranked highest
module ldc_round_robin (
    input [3:0] request,
    input [1:0] first,
    output [3:0] grant
);

    wire [7:0] doubled;
    wire [7:0] shifted;
    wire [3:0] rotated;
    wire [3:0] pick;
    wire [7:0] pick_doubled;
    wire [7:0] pick_shifted;

    // Rotate so that request[first] is bit 0
    assign doubled = {request, request};
    assign shifted = doubled >> first;
    assign rotated = shifted[3:0];

    // Lowest set bit wins
    assign pick[0] = rotated[0];
    assign pick[1] = rotated[1] & ~rotated[0];
    assign pick[2] = rotated[2] & ~(|rotated[1:0]);
    assign pick[3] = rotated[3] & ~(|rotated[2:0]);

    // Rotate back
    assign pick_doubled = {pick, pick};
    assign pick_shifted = pick_doubled << first;
    assign grant = pick_shifted[7:4];

endmodule
