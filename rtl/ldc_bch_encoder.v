// BCH encoder of the partition write path, one stage of logic
module ldc_bch_encoder (
    input [255:0] data,
    output [274:0] codeword
);

    // g(x) = m1(x) * m3(x) over GF(2^9) with p(x) = x^9 + x^4 + 1
    localparam [18:0] GENERATOR = 19'h495C9;

    // Data bits feeding output j (check bits 0 to 17, overall parity 18).
    // Data bit k stands for x^(18 + k), whose check bits are x^(18 + k) mod g(x),
    // and its overall parity is the bit itself plus those check bits.
    function automatic [255:0] output_mask(input integer output_bit);
        integer position;
        reg [17:0] remainder;
        begin
            remainder = GENERATOR[17:0];
            for (position = 0; position < 256; position = position + 1) begin
                if (output_bit == 18) begin
                    output_mask[position] = ~^remainder;
                end else begin
                    output_mask[position] = remainder[output_bit];
                end
                remainder = {remainder[16:0], 1'b0} ^ (GENERATOR[17:0] & {18{remainder[17]}});
            end
        end
    endfunction

    wire [18:0] parity_bits;

    genvar output_bit;
    generate
        for (output_bit = 0; output_bit < 19; output_bit = output_bit + 1) begin : g_output
            localparam [255:0] MASK = output_mask(output_bit);
            assign parity_bits[output_bit] = ^(data & MASK);
        end
    endgenerate

    assign codeword = {parity_bits[18], data, parity_bits[17:0]};

endmodule
