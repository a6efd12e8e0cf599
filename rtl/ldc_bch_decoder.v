// BCH decoder of the partition read path. Stage 2 registers the raw beat with
// its syndromes and overall parity, and a clean beat is used straight from
// there. Every beat is also written into the corrected-line buffer, and a beat
// that is not clean is queued for the locator. The locator records up to two
// corrected positions for the row, and the read port flips them on the way out.
module ldc_bch_decoder #(
    parameter LOCATOR_WIDTH = 64
) (
    input clk,
    input rst,
    input scan_en,
    input in_valid,
    input in_beat,
    input [1:0] in_line,
    input [274:0] in_codeword,
    output fast_valid,
    output fast_beat,
    output [1:0] fast_line,
    output [255:0] fast_data,
    output fast_clean,
    output done_valid,
    output [1:0] done_line,
    output done_beat,
    output done_uncorrectable,
    input [1:0] read_line,
    input read_beat,
    output [255:0] read_data
);

    // Bit i of the mask is bit bit_index of alpha^(power * i)
    function automatic [273:0] syndrome_mask(input integer power, input integer bit_index);
        integer position;
        integer step;
        reg [8:0] term;
        begin
            term = 9'd1;
            for (position = 0; position < 274; position = position + 1) begin
                syndrome_mask[position] = term[bit_index];
                for (step = 0; step < power; step = step + 1) begin
                    term = {term[7:0], 1'b0} ^ {4'b0000, term[8], 3'b000, term[8]};
                end
            end
        end
    endfunction

    // Syndromes S1 = r(alpha), S3 = r(alpha^3) and overall parity
    wire [8:0] syndrome1;
    wire [8:0] syndrome3;
    wire parity = ^in_codeword;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin : g_syndrome
            localparam [273:0] MASK1 = syndrome_mask(1, bit_index);
            localparam [273:0] MASK3 = syndrome_mask(3, bit_index);
            assign syndrome1[bit_index] = ^(in_codeword[273:0] & MASK1);
            assign syndrome3[bit_index] = ^(in_codeword[273:0] & MASK3);
        end
    endgenerate

    // Stage 2
    reg stage_valid;
    reg stage_beat;
    reg [1:0] stage_line;
    reg [255:0] stage_data;
    reg [8:0] stage_syndrome1;
    reg [8:0] stage_syndrome3;
    reg stage_parity;

    always @(posedge clk) begin
        if (rst) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= in_valid;
        end
    end

    // The payload loads every cycle, so it needs no enable
    always @(posedge clk) begin
        stage_beat <= in_beat;
        stage_line <= in_line;
        stage_data <= in_codeword[273:18];
        stage_syndrome1 <= syndrome1;
        stage_syndrome3 <= syndrome3;
        stage_parity <= parity;
    end

    assign fast_valid = stage_valid;
    assign fast_beat = stage_beat;
    assign fast_line = stage_line;
    assign fast_data = stage_data;
    assign fast_clean = ~(|stage_syndrome1 | |stage_syndrome3 | stage_parity);

    // Slow-path queue, one entry for every row of the buffer
    reg [21:0] queue_entry [0:7];
    reg [2:0] queue_write;
    reg [2:0] queue_read;
    reg [3:0] queue_count;

    wire queue_push = stage_valid & ~fast_clean;
    wire queue_pop;
    wire [21:0] queue_head = queue_entry[queue_read];

    always @(posedge clk) begin
        if (queue_push) begin
            queue_entry[queue_write] <= {stage_line, stage_beat, stage_parity, stage_syndrome3, stage_syndrome1};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            queue_write <= 3'd0;
            queue_read <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            queue_write <= queue_write + {2'b00, queue_push};
            queue_read <= queue_read + {2'b00, queue_pop};
            queue_count <= queue_count + {3'b000, queue_push} - {3'b000, queue_pop};
        end
    end

    // Error locator
    wire commit_load;
    wire [2:0] commit_row;
    wire commit_first_valid;
    wire [7:0] commit_first_position;
    wire commit_second_valid;
    wire [7:0] commit_second_position;

    ldc_bch_locator #(
        .LOCATOR_WIDTH(LOCATOR_WIDTH)
    ) u_locator (
        .clk(clk),
        .rst(rst),
        .entry_valid(queue_count != 4'd0),
        .entry_taken(queue_pop),
        .entry_line(queue_head[21:20]),
        .entry_beat(queue_head[19]),
        .entry_parity(queue_head[18]),
        .entry_syndrome3(queue_head[17:9]),
        .entry_syndrome1(queue_head[8:0]),
        .commit_load(commit_load),
        .commit_row(commit_row),
        .commit_first_valid(commit_first_valid),
        .commit_first_position(commit_first_position),
        .commit_second_valid(commit_second_valid),
        .commit_second_position(commit_second_position),
        .done_valid(done_valid),
        .done_line(done_line),
        .done_beat(done_beat),
        .done_uncorrectable(done_uncorrectable)
    );

    // Committed positions as one-hot halves (bits 7:4 and 3:0), decoded once
    // for all rows
    wire [15:0] commit_first_upper = 16'd1 << commit_first_position[7:4];
    wire [15:0] commit_first_lower = 16'd1 << commit_first_position[3:0];
    wire [15:0] commit_second_upper = 16'd1 << commit_second_position[7:4];
    wire [15:0] commit_second_lower = 16'd1 << commit_second_position[3:0];
    wire [65:0] commit_fix = {commit_second_valid, commit_second_upper, commit_second_lower,
                              commit_first_valid, commit_first_upper, commit_first_lower};

    // Corrected-line buffer, row = 2 * line + beat. The data of a row is
    // written only with a new beat. Its corrected positions sit behind a
    // second clock gate, which opens for a new beat (clearing the valid bits)
    // and for a commit. A new beat takes priority over a commit to the same
    // row, which the partition never issues.
    wire [2047:0] buffer_rows;
    wire [527:0] fix_rows;
    wire [2:0] in_row = {in_line, in_beat};

    genvar row;
    generate
        for (row = 0; row < 8; row = row + 1) begin : g_row
            wire write = in_valid & (in_row == row);
            wire commit = commit_load & (commit_row == row);
            wire data_clk;
            wire fix_clk;
            reg [255:0] data;
            reg [65:0] fix;

            ldc_clock_gate u_data_clock_gate (
                .clk(clk),
                .enable(write),
                .scan_en(scan_en),
                .gated_clk(data_clk)
            );

            always @(posedge data_clk) begin
                data <= in_codeword[273:18];
            end

            ldc_clock_gate u_fix_clock_gate (
                .clk(clk),
                .enable(write | commit),
                .scan_en(scan_en),
                .gated_clk(fix_clk)
            );

            always @(posedge fix_clk) begin
                fix <= commit_fix & ~{write, 32'd0, write, 32'd0};
            end

            assign buffer_rows[256 * row +: 256] = data;
            assign fix_rows[66 * row +: 66] = fix;
        end
    endgenerate

    // Read port, AND-OR multiplexers on a one-hot row select
    wire [7:0] read_select = 8'd1 << {read_line, read_beat};
    reg [255:0] read_raw;
    reg [65:0] read_fix;
    integer select_row;

    always @(*) begin
        read_raw = 256'd0;
        read_fix = 66'd0;
        for (select_row = 0; select_row < 8; select_row = select_row + 1) begin
            read_raw = read_raw | (buffer_rows[256 * select_row +: 256] & {256{read_select[select_row]}});
            read_fix = read_fix | (fix_rows[66 * select_row +: 66] & {66{read_select[select_row]}});
        end
    end

    // Row as received, XOR the one-hot of each valid position. Bit k of a
    // spread half is bit k / 16 of the upper half.
    wire first_valid = read_fix[32];
    wire [15:0] first_upper = read_fix[31:16];
    wire [15:0] first_lower = read_fix[15:0];
    wire second_valid = read_fix[65];
    wire [15:0] second_upper = read_fix[64:49];
    wire [15:0] second_lower = read_fix[48:33];
    wire [255:0] first_spread;
    wire [255:0] second_spread;

    genvar upper;
    generate
        for (upper = 0; upper < 16; upper = upper + 1) begin : g_spread
            assign first_spread[16 * upper +: 16] = {16{first_valid & first_upper[upper]}};
            assign second_spread[16 * upper +: 16] = {16{second_valid & second_upper[upper]}};
        end
    endgenerate

    wire [255:0] read_flip = (first_spread & {16{first_lower}}) | (second_spread & {16{second_lower}});

    assign read_data = read_raw ^ read_flip;

endmodule
