// Slow path of the BCH decoder. For each queued beat we form the locator
// S1*X^2 + S1^2*X + (S3 + S1^3), which needs no division, and evaluate it at
// LOCATOR_WIDTH data positions a cycle. The roots of each window are registered,
// then counted and turned into bit positions a cycle later. After the last
// window a correctable beat commits its data positions (at most two) to the
// buffer row, and an uncorrectable beat commits none.
module ldc_bch_locator #(
    parameter LOCATOR_WIDTH = 64
) (
    input clk,
    input rst,
    input entry_valid,
    output entry_taken,
    input [1:0] entry_line,
    input entry_beat,
    input [8:0] entry_syndrome1,
    input [8:0] entry_syndrome3,
    input entry_parity,
    output commit_load,
    output [2:0] commit_row,
    output commit_first_valid,
    output [7:0] commit_first_position,
    output commit_second_valid,
    output [7:0] commit_second_position,
    output reg done_valid,
    output reg [1:0] done_line,
    output reg done_beat,
    output reg done_uncorrectable
);

    localparam WINDOWS = 256 / LOCATOR_WIDTH;
    localparam integer LAST_WINDOW = WINDOWS - 1;
    localparam LANE_BITS = $clog2(LOCATOR_WIDTH);

    // GF(2^9) constants
    function automatic [8:0] times_alpha(input [8:0] value);
        times_alpha = {value[7:0], 1'b0} ^ {4'b0000, value[8], 3'b000, value[8]};
    endfunction

    function automatic [8:0] alpha_power(input integer exponent);
        integer step;
        begin
            alpha_power = 9'd1;
            for (step = 0; step < (exponent % 511 + 511) % 511; step = step + 1) begin
                alpha_power = times_alpha(alpha_power);
            end
        end
    endfunction

    // Linear map v -> v^scale * alpha^offset for scale 1 or 2 (squaring is
    // linear in GF(2^m)). Bit 9 * row + column is bit row of alpha^(scale * column + offset).
    function automatic [80:0] linear_map(input integer scale, input integer offset);
        integer row;
        integer column;
        reg [8:0] image;
        begin
            for (column = 0; column < 9; column = column + 1) begin
                image = alpha_power(scale * column + offset);
                for (row = 0; row < 9; row = row + 1) begin
                    linear_map[9 * row + column] = image[row];
                end
            end
        end
    endfunction

    // Bit 9 * i + j is bit row of alpha^(i + j)
    function automatic [80:0] product_mask(input integer row);
        integer i;
        integer j;
        reg [8:0] image;
        begin
            for (i = 0; i < 9; i = i + 1) begin
                for (j = 0; j < 9; j = j + 1) begin
                    image = alpha_power(i + j);
                    product_mask[9 * i + j] = image[row];
                end
            end
        end
    endfunction

    function automatic [8:0] apply_map(input [80:0] map, input [8:0] value);
        integer row;
        begin
            for (row = 0; row < 9; row = row + 1) begin
                apply_map[row] = ^(map[9 * row +: 9] & value);
            end
        end
    endfunction

    // Bit lane is set when lane has bit index_bit set
    function automatic [LOCATOR_WIDTH-1:0] lane_mask(input integer index_bit);
        integer lane;
        begin
            for (lane = 0; lane < LOCATOR_WIDTH; lane = lane + 1) begin
                lane_mask[lane] = ((lane >> index_bit) % 2) == 1;
            end
        end
    endfunction

    localparam [80:0] SQUARE = linear_map(2, 0);
    localparam [80:0] START_A = linear_map(1, 36);
    localparam [80:0] START_B = linear_map(2, 18);
    localparam [80:0] STEP_A = linear_map(1, 2 * LOCATOR_WIDTH);
    localparam [80:0] STEP_B = linear_map(1, LOCATOR_WIDTH);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] SEARCH = 2'd1;
    localparam [1:0] DRAIN = 2'd2;

    reg [1:0] state;
    reg [2:0] window;
    reg [2:0] row;
    reg parity;
    reg syndrome1_zero;
    reg [8:0] locator_constant;
    reg [8:0] chien_a;
    reg [8:0] chien_b;
    reg apply_count;
    reg [2:0] apply_window;
    reg [LOCATOR_WIDTH+17:0] apply_roots;
    reg [1:0] roots_found;
    reg first_found;
    reg [7:0] first_position;
    reg second_found;
    reg [7:0] second_position;

    // S1^3 of the queue head
    wire [8:0] entry_square = apply_map(SQUARE, entry_syndrome1);
    wire [80:0] cube_terms;
    wire [8:0] entry_cube;

    genvar i;
    genvar j;
    generate
        for (i = 0; i < 9; i = i + 1) begin : g_cube_row
            for (j = 0; j < 9; j = j + 1) begin : g_cube_column
                assign cube_terms[9 * i + j] = entry_syndrome1[i] & entry_square[j];
            end
        end
        for (i = 0; i < 9; i = i + 1) begin : g_cube
            localparam [80:0] MASK = product_mask(i);
            assign entry_cube[i] = ^(cube_terms & MASK);
        end
    endgenerate

    // The next entry is taken in the decision cycle of the last one, so a
    // beat occupies the locator for WINDOWS + 1 cycles.
    assign entry_taken = entry_valid & ((state == IDLE) | (state == DRAIN));

    // Chien search lanes, data positions 18 + window * LOCATOR_WIDTH + lane
    wire [LOCATOR_WIDTH-1:0] data_roots;
    wire [17:0] check_roots;

    genvar lane;
    generate
        for (lane = 0; lane < LOCATOR_WIDTH; lane = lane + 1) begin : g_data_lane
            localparam [80:0] MAP_A = linear_map(1, 2 * lane);
            localparam [80:0] MAP_B = linear_map(1, lane);
            wire [8:0] value = apply_map(MAP_A, chien_a) ^ apply_map(MAP_B, chien_b) ^ locator_constant;
            assign data_roots[lane] = ~|value;
        end

        // Check-bit positions 0 to 17, searched with the first window
        for (lane = 0; lane < 18; lane = lane + 1) begin : g_check_lane
            localparam [80:0] MAP_A = linear_map(1, 2 * lane - 36);
            localparam [80:0] MAP_B = linear_map(1, lane - 18);
            wire [8:0] value = apply_map(MAP_A, chien_a) ^ apply_map(MAP_B, chien_b) ^ locator_constant;
            assign check_roots[lane] = ~|value;
        end
    endgenerate

    // Roots of the window applied this cycle. A locator of degree two with
    // S1 nonzero has at most two roots in the field, so a count is 0, 1 or 2
    // and any-root together with parity tells them apart.
    wire [LOCATOR_WIDTH-1:0] lane_roots = apply_roots[LOCATOR_WIDTH-1:0];
    wire [17:0] check_lane_roots = apply_roots[LOCATOR_WIDTH+17:LOCATOR_WIDTH];
    wire lane_any = |lane_roots;
    wire lane_two = lane_any & ~^lane_roots;
    wire check_any = |check_lane_roots;
    wire check_two = check_any & ~^check_lane_roots;
    wire [1:0] lane_count = {lane_two, lane_any & ~lane_two} & {2{apply_count}};
    wire [1:0] check_count = {check_two, check_any & ~check_two} & {2{apply_count}};

    // Check-bit roots come only with window 0, which is never the last one.
    // We add them to the running count only, which keeps them out of the
    // decision, the slowest path of the locator.
    wire [1:0] roots_total = roots_found + lane_count;

    // Data lanes: the lowest root by a priority tree, and the other one as
    // the lowest XORed with the XOR of all root lanes
    wire [LANE_BITS-1:0] lane_low;
    wire [LANE_BITS-1:0] lane_sum;

    genvar level;
    genvar node;
    generate
        for (level = 0; level <= LANE_BITS; level = level + 1) begin : g_level
            wire [(LOCATOR_WIDTH >> level) - 1:0] any;
            wire [(LOCATOR_WIDTH >> level) * LANE_BITS - 1:0] index;

            if (level == 0) begin : g_leaf
                assign any = lane_roots;
                assign index = {LOCATOR_WIDTH * LANE_BITS{1'b0}};
            end else begin : g_merge
                for (node = 0; node < (LOCATOR_WIDTH >> level); node = node + 1) begin : g_node
                    wire low_any = g_level[level - 1].any[2 * node];
                    wire [LANE_BITS-1:0] low_index = g_level[level - 1].index[2 * node * LANE_BITS +: LANE_BITS];
                    wire [LANE_BITS-1:0] high_index = g_level[level - 1].index[(2 * node + 1) * LANE_BITS +: LANE_BITS];
                    wire [LANE_BITS-1:0] upper_half = 1 << (level - 1);

                    assign any[node] = low_any | g_level[level - 1].any[2 * node + 1];
                    assign index[node * LANE_BITS +: LANE_BITS] = low_any ? low_index : (high_index | upper_half);
                end
            end
        end

        for (i = 0; i < LANE_BITS; i = i + 1) begin : g_lane_sum
            localparam [LOCATOR_WIDTH-1:0] MASK = lane_mask(i);
            assign lane_sum[i] = ^(lane_roots & MASK);
        end
    endgenerate

    assign lane_low = g_level[LANE_BITS].index;

    wire [7:0] window_base = {5'b00000, apply_window} << LANE_BITS;
    wire [7:0] window_low = window_base | {{8 - LANE_BITS{1'b0}}, lane_low};
    wire [7:0] window_high = window_base | {{8 - LANE_BITS{1'b0}}, lane_low ^ lane_sum};

    // Data positions found so far, with the applied window
    wire next_first_found = first_found | lane_any;
    wire [7:0] next_first_position = first_found ? first_position : window_low;
    wire next_second_found = second_found | (lane_any & (first_found | lane_two));
    wire [7:0] next_second_position = lane_any ? (first_found ? window_low : window_high) : second_position;

    // Decoding decision, valid in DRAIN
    wire constant_zero = ~|locator_constant;
    wire flip_enable = ~syndrome1_zero & (constant_zero | ~parity);
    wire [1:0] roots_expected = constant_zero ? 2'd1 : 2'd2;
    wire correctable = syndrome1_zero ? constant_zero : flip_enable & (roots_total == roots_expected);
    wire last_window = window == LAST_WINDOW[2:0];

    // Control
    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (entry_taken) begin
                        state <= SEARCH;
                    end
                end
                SEARCH: begin
                    if (last_window) begin
                        state <= DRAIN;
                    end
                end
                default: begin
                    if (entry_taken) begin
                        state <= SEARCH;
                    end else begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Beat under correction
    always @(posedge clk) begin
        if (entry_taken) begin
            row <= {entry_line, entry_beat};
            parity <= entry_parity;
            syndrome1_zero <= ~|entry_syndrome1;
            locator_constant <= entry_syndrome3 ^ entry_cube;
        end
    end

    // Window and Chien registers load the head's start values outside SEARCH
    always @(posedge clk) begin
        if (state == SEARCH) begin
            window <= window + 3'd1;
            chien_a <= apply_map(STEP_A, chien_a);
            chien_b <= apply_map(STEP_B, chien_b);
        end else begin
            window <= 3'd0;
            chien_a <= apply_map(START_A, entry_syndrome1);
            chien_b <= apply_map(START_B, entry_syndrome1);
        end
    end

    // Roots are registered, then counted and encoded a cycle later
    always @(posedge clk) begin
        apply_count <= state == SEARCH;
        apply_window <= window;
        apply_roots <= {check_roots & {18{window == 3'd0}}, data_roots};
    end

    always @(posedge clk) begin
        if (entry_taken) begin
            roots_found <= 2'd0;
            first_found <= 1'b0;
            second_found <= 1'b0;
        end else if (apply_count) begin
            roots_found <= roots_total + check_count;
            first_found <= next_first_found;
            first_position <= next_first_position;
            second_found <= next_second_found;
            second_position <= next_second_position;
        end
    end

    // Commit, with the last window's roots. The row's positions load in every
    // DRAIN cycle and only the valid bits depend on the decision, so the
    // decision stays off the row clock gates. Reset holds the commit off, and
    // a beat cut short reads back as received.
    wire commit_ok = ~syndrome1_zero & correctable & ~rst;

    assign commit_load = state == DRAIN;
    assign commit_row = row;
    assign commit_first_valid = next_first_found & commit_ok;
    assign commit_first_position = next_first_position;
    assign commit_second_valid = next_second_found & commit_ok;
    assign commit_second_position = next_second_position;

    // Result
    always @(posedge clk) begin
        if (rst) begin
            done_valid <= 1'b0;
        end else begin
            done_valid <= state == DRAIN;
        end
    end

    always @(posedge clk) begin
        done_line <= row[2:1];
        done_beat <= row[0];
        done_uncorrectable <= ~correctable;
    end

endmodule
