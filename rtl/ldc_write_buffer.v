// Write buffer of one partition: 64 lines in two SRAMs, even entries in one
// and odd in the other, both beats of an entry at {entry[5:1], beat}.
// Every request searches the CAM of newest entries on arrival. A bus write
// always takes a free entry and retires the newest entry of its line, which is
// freed at once if nothing pins or stages it (a coalesce) and later otherwise
// (superseded), so no entry is ever rewritten in place. Restore, forward and
// drain copies share the SRAM ports below the bus, which never waits.
module ldc_write_buffer (
    input clk,
    input rst,
    input scan_en,

    // bus writes
    input wr_valid,
    input wr_last,
    input [12:0] wr_line,
    input [255:0] wr_data,
    output reg wb_credit,

    // read search
    input rd_valid,
    input rd_scrub,
    input [12:0] rd_line,
    output rd_hit,
    output [5:0] rd_hit_entry,

    // forward
    input fwd_start,
    input [5:0] fwd_entry,
    input fwd_keep_pin,
    input fwd_release,
    input fwd_advance,
    output fwd_loaded,
    output [255:0] fwd_data,

    // drain
    input [7:0] bank_ready,
    input drain_blocked,
    input write_issue,
    output [12:0] drain_line,
    output staged_loaded,
    output [12:0] staged_line,
    output [255:0] staged_data,

    // restore
    input restore_start,
    input [12:0] restore_line,
    input restore_port,
    input [255:0] restore_data,
    input restore_finish,
    input restore_drop,
    output restore_ready,
    output restore_want,
    output restore_want_beat_next,
    output restore_copied
);

    // Entry state (newest implies valid, pinned implies valid)
    reg [63:0] entry_valid;
    reg [63:0] entry_newest;
    reg [63:0] entry_restore;
    reg [63:0] entry_pinned;
    reg [64*13-1:0] entry_line;

    // Bus write state
    reg alloc_valid;
    reg [5:0] alloc_entry;
    reg write_open;
    reg [5:0] write_entry;

    // Restore copy
    reg restore_active;
    reg [5:0] restore_entry;
    reg [1:0] restore_written;
    reg restore_held;
    reg [255:0] restore_beat;
    reg [2:0] restore_count;

    // Forward copy
    reg forward_busy;
    wire fwd_unpin;
    wire [5:0] forward_entry;
    reg [1:0] forward_phase;

    // Drain candidate and staging
    reg [5:0] drain_pointer;
    reg turn_valid;
    reg [5:0] turn_entry;
    reg [1:0] pass_count;
    reg pick_valid;
    reg [5:0] pick_entry;
    reg candidate_valid;
    reg [5:0] candidate_entry;
    reg [12:0] candidate_line;
    reg check_valid;
    reg [5:0] check_entry;
    reg [12:0] check_line;
    reg stage_busy;
    reg [5:0] stage_entry;
    reg [1:0] stage_phase;
    reg [12:0] stage_line;

    // SRAM read capture
    reg capture_forward0;
    reg capture_forward1;
    reg capture_stage0;
    reg capture_stage1;
    reg capture_parity;

    // Copies
    reg [255:0] forward_beat0;
    reg [255:0] forward_beat1;
    reg [255:0] stage_beat0;
    reg [255:0] stage_beat1;

    wire beat0;
    wire beat1;
    wire bus_alloc;
    wire bus_beat1;

    assign beat0 = wr_valid & ~wr_last;
    assign beat1 = wr_valid & wr_last;
    assign bus_alloc = beat0 & alloc_valid;
    assign bus_beat1 = beat1 & write_open;

    // CAM search of newest entries
    wire [63:0] read_match;
    wire [63:0] write_match;
    wire [63:0] drain_request;
    wire [63:0] drain_ready;
    wire [63:0] staged_vector;
    wire [63:0] hold_vector;

    assign staged_vector = stage_busy ? (64'd1 << stage_entry) : 64'd0;
    assign hold_vector = restore_active ? (64'd1 << restore_entry) : 64'd0;

    genvar entry;
    generate
        for (entry = 0; entry < 64; entry = entry + 1) begin : cam
            wire [12:0] line;
            assign line = entry_line[entry*13 +: 13];
            assign read_match[entry] = entry_newest[entry] & (line == rd_line);
            assign write_match[entry] = entry_newest[entry] & (line == wr_line);
            assign drain_request[entry] = entry_newest[entry] & ~staged_vector[entry];
            assign drain_ready[entry] = drain_request[entry] & bank_ready[line[6:4]];
        end
    endgenerate

    assign rd_hit = |read_match;

    genvar hit_bit;
    genvar hit_entry;
    generate
        for (hit_bit = 0; hit_bit < 6; hit_bit = hit_bit + 1) begin : hit_encode
            wire [63:0] select;
            for (hit_entry = 0; hit_entry < 64; hit_entry = hit_entry + 1) begin : member
                assign select[hit_entry] = (((hit_entry >> hit_bit) & 1) != 0) ? read_match[hit_entry] : 1'b0;
            end
            assign rd_hit_entry[hit_bit] = |select;
        end
    endgenerate

    // Free one retired entry a cycle. It is picked a cycle ahead, which is safe because a
    // retired entry can no longer be hit, pinned or staged.
    wire [63:0] free_request;
    wire free_any;
    wire [63:0] free_onehot;
    wire free_restore;
    reg free_pending;
    reg [63:0] free_vector;

    assign free_request = entry_valid & ~entry_newest & ~entry_pinned & ~staged_vector & ~hold_vector & ~free_vector;

    ldc_first_pick #(
        .WIDTH(64),
        .INDEX_WIDTH(6)
    ) u_free_pick (
        .request(free_request),
        .any(free_any),
        .onehot(free_onehot),
        .index()
    );

    assign free_restore = |(free_vector & entry_restore);

    // Allocation: the lowest and the highest free entry of each SRAM are picked, the entry
    // taken in this cycle is struck out, and the choice is registered for the next cycle.
    wire [31:0] even_free;
    wire [31:0] odd_free;
    wire [31:0] even_reversed;
    wire [31:0] odd_reversed;
    wire [3:0] pick_found;
    wire [19:0] pick_index;
    wire [23:0] candidate_entries;
    wire [3:0] usable;
    wire taken;
    wire avoid_even;
    wire avoid_odd;
    wire prefer_odd;
    wire [23:0] choice_entry;
    wire [3:0] choice_valid;
    wire [5:0] alloc_next;

    genvar half;
    generate
        for (half = 0; half < 32; half = half + 1) begin : alloc_split
            assign even_free[half] = ~entry_valid[2*half];
            assign odd_free[half] = ~entry_valid[2*half+1];
            assign even_reversed[half] = ~entry_valid[62 - 2*half];
            assign odd_reversed[half] = ~entry_valid[63 - 2*half];
        end
    endgenerate

    ldc_first_pick #(
        .WIDTH(32),
        .INDEX_WIDTH(5)
    ) u_even_low_pick (
        .request(even_free),
        .any(pick_found[0]),
        .onehot(),
        .index(pick_index[4:0])
    );

    ldc_first_pick #(
        .WIDTH(32),
        .INDEX_WIDTH(5)
    ) u_even_high_pick (
        .request(even_reversed),
        .any(pick_found[1]),
        .onehot(),
        .index(pick_index[9:5])
    );

    ldc_first_pick #(
        .WIDTH(32),
        .INDEX_WIDTH(5)
    ) u_odd_low_pick (
        .request(odd_free),
        .any(pick_found[2]),
        .onehot(),
        .index(pick_index[14:10])
    );

    ldc_first_pick #(
        .WIDTH(32),
        .INDEX_WIDTH(5)
    ) u_odd_high_pick (
        .request(odd_reversed),
        .any(pick_found[3]),
        .onehot(),
        .index(pick_index[19:15])
    );

    assign candidate_entries = {~pick_index[19:15], 1'b1, pick_index[14:10], 1'b1, ~pick_index[9:5], 1'b0, pick_index[4:0], 1'b0};
    assign taken = bus_alloc | restore_start;

    genvar candidate;
    generate
        for (candidate = 0; candidate < 4; candidate = candidate + 1) begin : alloc_candidate
            assign usable[candidate] = pick_found[candidate] & ~(taken & (candidate_entries[candidate*6 +: 6] == alloc_entry));
        end
    endgenerate

    // Steer bus writes away from an SRAM with copies waiting on it, otherwise alternate
    assign avoid_even = (restore_active & ~restore_entry[0]) | (forward_busy & ~forward_entry[0]) | (stage_busy & ~stage_entry[0]);
    assign avoid_odd = (restore_active & restore_entry[0]) | (forward_busy & forward_entry[0]) | (stage_busy & stage_entry[0]);
    assign prefer_odd = (avoid_even ^ avoid_odd) ? avoid_even : ~alloc_entry[0];

    // Order of preference: low and high of the preferred SRAM, then low and high of the other
    assign choice_entry = prefer_odd ? {candidate_entries[11:0], candidate_entries[23:12]} : candidate_entries;
    assign choice_valid = prefer_odd ? {usable[1:0], usable[3:2]} : usable;
    assign alloc_next = choice_valid[0] ? choice_entry[5:0] : (choice_valid[1] ? choice_entry[11:6] : (choice_valid[2] ? choice_entry[17:12] : choice_entry[23:18]));

    // Drain candidate: pick, line select and read-queue check take a cycle each. The
    // entry next in turn after the pointer is picked when its bank is ready, otherwise the
    // next entry whose bank is ready. The pointer moves only when the entry in turn is
    // staged, and after three others have been staged ahead of it only that entry is
    // picked, so an entry waits behind a bounded number of others.
    wire turn_any;
    wire [5:0] turn_index;
    wire ready_any;
    wire [5:0] ready_index;
    wire turn_only;
    wire drain_any;
    wire [5:0] drain_index;
    wire check_turn;
    wire candidate_ok;
    wire drain_accept;

    ldc_priority_pick #(
        .WIDTH(64),
        .INDEX_WIDTH(6)
    ) u_turn_pick (
        .request(drain_request),
        .last(drain_pointer),
        .any(turn_any),
        .onehot(),
        .index(turn_index)
    );

    ldc_priority_pick #(
        .WIDTH(64),
        .INDEX_WIDTH(6)
    ) u_ready_pick (
        .request(drain_ready),
        .last(drain_pointer),
        .any(ready_any),
        .onehot(),
        .index(ready_index)
    );

    assign turn_only = &pass_count;
    assign drain_any = turn_any;
    assign drain_index = (ready_any & ~turn_only) ? ready_index : turn_index;

    wire [63:0] pick_onehot;
    wire [64*13-1:0] pick_lines;
    reg [12:0] pick_line;
    integer select;

    assign pick_onehot = 64'd1 << pick_entry;

    generate
        for (entry = 0; entry < 64; entry = entry + 1) begin : pick_select
            assign pick_lines[entry*13 +: 13] = pick_onehot[entry] ? entry_line[entry*13 +: 13] : 13'd0;
        end
    endgenerate

    always @(*) begin
        pick_line = 13'd0;
        for (select = 0; select < 64; select = select + 1) begin
            pick_line = pick_line | pick_lines[select*13 +: 13];
        end
    end

    // The bank is checked again at acceptance, three cycles after the pick. A candidate is
    // taken in the cycle its predecessor issues, so the staging register never idles for it,
    // but not for the bank of that write, which bank_ready shows only a cycle later.
    assign drain_line = candidate_line;
    assign check_turn = turn_valid & (check_entry == turn_entry);
    assign candidate_ok = check_valid & entry_newest[check_entry] & ~(stage_busy & (stage_entry == check_entry)) & bank_ready[check_line[6:4]] & (entry_restore[check_entry] | ~drain_blocked) & (check_turn | ~turn_only);
    assign drain_accept = candidate_ok & (~stage_busy | (write_issue & (check_line[6:4] != stage_line[6:4])));

    // An entry in turn that waits for an older missed read of its line loses its turn. Kept in
    // turn, it would be offered alone while its bank is ready, and the restores behind it could
    // then hold every corrected-line buffer line that the blocking read needs.
    wire turn_blocked = check_valid & check_turn & ~entry_restore[check_entry] & drain_blocked;

    // SRAM ports: bus write, restore write, forward read, drain read
    wire [1:0] bus_write;
    wire [1:0] restore_write;
    wire [1:0] port_taken;
    wire forward_want;
    wire stage_want;
    wire forward_read;
    wire stage_read;
    wire read_parity;
    wire [5:0] bus_address;
    wire [5:0] restore_address;
    wire [5:0] read_address;

    assign bus_write[0] = (bus_alloc & ~alloc_entry[0]) | (bus_beat1 & ~write_entry[0]);
    assign bus_write[1] = (bus_alloc & alloc_entry[0]) | (bus_beat1 & write_entry[0]);
    // Both SRAMs share one write-data path, so a restore beat waits for a cycle with no bus beat
    assign restore_write[0] = restore_held & ~restore_entry[0] & ~wr_valid;
    assign restore_write[1] = restore_held & restore_entry[0] & ~wr_valid;
    assign port_taken = bus_write | restore_write;

    assign forward_want = forward_busy & ~forward_phase[1];
    assign stage_want = stage_busy & ~stage_phase[1];
    assign forward_read = forward_want & ~port_taken[forward_entry[0]];
    assign stage_read = stage_want & ~forward_read & ~port_taken[stage_entry[0]];
    assign read_parity = forward_read ? forward_entry[0] : stage_entry[0];

    assign bus_address = bus_alloc ? {alloc_entry[5:1], 1'b0} : {write_entry[5:1], 1'b1};
    assign restore_address = {restore_entry[5:1], restore_written[0]};
    assign read_address = forward_read ? {forward_entry[5:1], forward_phase[0]} : {stage_entry[5:1], stage_phase[0]};

    wire [511:0] sram_read_data;
    wire [255:0] write_data;

    assign write_data = wr_valid ? wr_data : restore_beat;

    genvar bank_side;
    generate
        for (bank_side = 0; bank_side < 2; bank_side = bank_side + 1) begin : sram
            wire read_here;
            wire enable;
            wire write;
            wire [5:0] address;

            assign read_here = (forward_read | stage_read) & (read_parity == bank_side);
            assign enable = bus_write[bank_side] | restore_write[bank_side] | read_here;
            assign write = port_taken[bank_side];
            assign address = bus_write[bank_side] ? bus_address : (restore_write[bank_side] ? restore_address : read_address);

            ldc_sram_64x256 u_sram (
                .clk(clk),
                .enable(enable),
                .write(write),
                .address(address),
                .write_data(write_data),
                .read_data(sram_read_data[bank_side*256 +: 256])
            );
        end
    endgenerate

    // Entry state update
    wire [63:0] bus_set;
    wire [63:0] restore_set;
    wire [63:0] newest_set;
    wire [63:0] newest_clear;
    wire [63:0] pin_set;
    wire [63:0] pin_clear;

    assign bus_set = bus_alloc ? (64'd1 << alloc_entry) : 64'd0;
    assign restore_set = restore_start ? (64'd1 << alloc_entry) : 64'd0;
    assign newest_set = bus_set | (restore_finish ? (64'd1 << restore_entry) : 64'd0);
    assign newest_clear = (bus_alloc ? write_match : 64'd0) | (write_issue ? (64'd1 << stage_entry) : 64'd0);
    assign pin_set = (rd_valid & ~rd_scrub) ? read_match : 64'd0;
    assign pin_clear = (fwd_unpin & ~fwd_keep_pin) ? (64'd1 << forward_entry) : 64'd0;

    always @(posedge clk) begin
        if (rst) begin
            entry_valid <= 64'd0;
            entry_newest <= 64'd0;
            entry_restore <= 64'd0;
            entry_pinned <= 64'd0;
        end else begin
            entry_valid <= (entry_valid | bus_set | restore_set) & ~free_vector;
            entry_newest <= (entry_newest & ~newest_clear) | newest_set;
            entry_restore <= (entry_restore & ~bus_set) | restore_set;
            entry_pinned <= (entry_pinned & ~pin_clear) | pin_set;
        end
    end

    // Line tags load through one clock gate per entry
    wire [12:0] line_in;

    assign line_in = bus_alloc ? wr_line : restore_line;

    generate
        for (entry = 0; entry < 64; entry = entry + 1) begin : line_store
            wire line_clk;

            ldc_clock_gate u_line_gate (
                .clk(clk),
                .enable(bus_set[entry] | restore_set[entry]),
                .scan_en(scan_en),
                .gated_clk(line_clk)
            );

            always @(posedge line_clk) begin
                entry_line[entry*13 +: 13] <= line_in;
            end
        end
    endgenerate

    // Allocation, bus beat 1, credits
    always @(posedge clk) begin
        if (rst) begin
            alloc_valid <= 1'b1;
            alloc_entry <= 6'd0;
            write_open <= 1'b0;
            write_entry <= 6'd0;
            free_pending <= 1'b0;
            free_vector <= 64'd0;
            wb_credit <= 1'b0;
            restore_count <= 3'd0;
        end else begin
            alloc_valid <= |choice_valid;
            alloc_entry <= alloc_next;
            if (bus_alloc) begin
                write_open <= 1'b1;
                write_entry <= alloc_entry;
            end else if (beat1) begin
                write_open <= 1'b0;
            end
            free_pending <= free_any;
            free_vector <= free_onehot;
            wb_credit <= free_pending & ~free_restore;
            restore_count <= restore_count + {2'd0, restore_start} - {2'd0, free_pending & free_restore};
        end
    end

    // Restore copy
    assign restore_ready = ~restore_active & alloc_valid & ~beat0 & (restore_count != 3'd4);
    assign restore_want = restore_active & ~restore_held & ~restore_written[1];
    assign restore_copied = restore_active & restore_written[1];
    assign restore_want_beat_next = ~restore_start & (restore_written[0] | (|restore_write));

    always @(posedge clk) begin
        if (rst) begin
            restore_active <= 1'b0;
            restore_entry <= 6'd0;
            restore_written <= 2'd0;
            restore_held <= 1'b0;
        end else if (restore_start) begin
            restore_active <= 1'b1;
            restore_entry <= alloc_entry;
            restore_written <= 2'd0;
            restore_held <= 1'b0;
        end else if (restore_finish | restore_drop) begin
            restore_active <= 1'b0;
            restore_held <= 1'b0;
        end else if (|restore_write) begin
            restore_written <= {restore_written[0], 1'b1};
            restore_held <= 1'b0;
        end else if (restore_want & restore_port) begin
            restore_held <= 1'b1;
        end
    end

    // The buffer read and the SRAM write of a restore beat are a cycle apart, because the
    // corrected-line buffer sits in the middle of the partition and the SRAMs in its corners
    wire restore_clk;

    ldc_clock_gate u_restore_gate (
        .clk(clk),
        .enable(restore_want & restore_port),
        .scan_en(scan_en),
        .gated_clk(restore_clk)
    );

    always @(posedge restore_clk) begin
        restore_beat <= restore_data;
    end

    // Forward copy, which unpins its entry when the second beat is read. The entry comes
    // from the scheduler's register, which holds it for the whole forward.
    assign forward_entry = fwd_entry;
    assign fwd_unpin = forward_read & forward_phase[0];
    assign fwd_loaded = forward_busy & (forward_phase == 2'd3);

    always @(posedge clk) begin
        if (rst) begin
            forward_busy <= 1'b0;
            forward_phase <= 2'd0;
        end else if (fwd_start) begin
            forward_busy <= 1'b1;
            forward_phase <= 2'd0;
        end else if (fwd_release) begin
            forward_busy <= 1'b0;
        end else if (forward_read | (forward_phase == 2'd2)) begin
            forward_phase <= forward_phase + 2'd1;
        end
    end

    // Drain candidate and staging
    // Loaded from the cycle beat 1 is read, so a write issued in the next cycle takes beat 1
    // straight from the SRAM output into the beat 0 register
    assign staged_loaded = stage_busy & (stage_phase[1] | (stage_phase[0] & stage_read));
    assign staged_line = stage_line;

    always @(posedge clk) begin
        if (rst) begin
            drain_pointer <= 6'd0;
            turn_valid <= 1'b0;
            turn_entry <= 6'd0;
            pass_count <= 2'd0;
            pick_valid <= 1'b0;
            pick_entry <= 6'd0;
            candidate_valid <= 1'b0;
            candidate_entry <= 6'd0;
            check_valid <= 1'b0;
            check_entry <= 6'd0;
        end else begin
            turn_valid <= turn_any;
            turn_entry <= turn_index;
            if ((drain_accept & check_turn) | turn_blocked) begin
                drain_pointer <= check_entry;
                pass_count <= 2'd0;
            end else if (drain_accept) begin
                pass_count <= pass_count + 2'd1;
            end
            pick_valid <= drain_any;
            pick_entry <= drain_index;
            candidate_valid <= pick_valid;
            candidate_entry <= pick_entry;
            check_valid <= candidate_valid;
            check_entry <= candidate_entry;
        end
    end

    always @(posedge clk) begin
        candidate_line <= pick_line;
        check_line <= candidate_line;
    end

    always @(posedge clk) begin
        if (rst) begin
            stage_busy <= 1'b0;
            stage_entry <= 6'd0;
            stage_phase <= 2'd0;
            stage_line <= 13'd0;
        end else if (drain_accept) begin
            stage_busy <= 1'b1;
            stage_entry <= check_entry;
            stage_phase <= 2'd0;
            stage_line <= check_line;
        end else if (write_issue) begin
            stage_busy <= 1'b0;
        end else if (stage_read | (stage_phase == 2'd2)) begin
            stage_phase <= stage_phase + 2'd1;
        end
    end

    // Read data capture through clock gates
    always @(posedge clk) begin
        if (rst) begin
            capture_forward0 <= 1'b0;
            capture_forward1 <= 1'b0;
            capture_stage0 <= 1'b0;
            capture_stage1 <= 1'b0;
            capture_parity <= 1'b0;
        end else begin
            capture_forward0 <= forward_read & ~forward_phase[0];
            capture_forward1 <= forward_read & forward_phase[0];
            capture_stage0 <= stage_read & ~stage_phase[0];
            capture_stage1 <= stage_read & stage_phase[0];
            capture_parity <= read_parity;
        end
    end

    wire [255:0] read_data;
    wire forward0_clk;
    wire forward1_clk;
    wire stage0_clk;
    wire stage1_clk;

    assign read_data = capture_parity ? sram_read_data[511:256] : sram_read_data[255:0];

    // Beat 1 moves into the beat 0 register when beat 0 has been used, so both copies feed their users with no select
    ldc_clock_gate u_forward0_gate (
        .clk(clk),
        .enable(capture_forward0 | fwd_advance),
        .scan_en(scan_en),
        .gated_clk(forward0_clk)
    );

    ldc_clock_gate u_forward1_gate (
        .clk(clk),
        .enable(capture_forward1),
        .scan_en(scan_en),
        .gated_clk(forward1_clk)
    );

    ldc_clock_gate u_stage0_gate (
        .clk(clk),
        .enable(capture_stage0 | write_issue),
        .scan_en(scan_en),
        .gated_clk(stage0_clk)
    );

    ldc_clock_gate u_stage1_gate (
        .clk(clk),
        .enable(capture_stage1),
        .scan_en(scan_en),
        .gated_clk(stage1_clk)
    );

    always @(posedge forward0_clk) begin
        forward_beat0 <= fwd_advance ? forward_beat1 : read_data;
    end

    always @(posedge forward1_clk) begin
        forward_beat1 <= read_data;
    end

    always @(posedge stage0_clk) begin
        stage_beat0 <= (write_issue & ~capture_stage1) ? stage_beat1 : read_data;
    end

    always @(posedge stage1_clk) begin
        stage_beat1 <= read_data;
    end

    assign fwd_data = forward_beat0;
    assign staged_data = stage_beat0;

endmodule
