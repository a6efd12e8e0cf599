// Bank scheduler of one partition: read queue, return slots, the four lines
// of the corrected-line buffer, bank timing, command issue and restores.
// The oldest missed read whose bank is free is bound to a line-slot request
// together with a buffer line and its bank, which stays reserved until the
// grant issues the read, so a granted read always issues. The staged write
// issues in the other cycles when its bank is ready, and reads and writes
// that wait for one bank take it in turn. Bank-ready vectors and the bind
// candidate are registered a cycle ahead, so the issue loop is only the pick
// and the counter load.
module ldc_bank_scheduler (
    input clk,
    input rst,
    input scan_en,

    // requests from the input registers
    input rd_valid,
    input [5:0] rd_id,
    input [12:0] rd_line,
    input rd_scrub,
    input rd_hit,
    input [5:0] rd_hit_entry,
    input wr_valid,
    input wr_last,
    input [12:0] wr_line,
    output reg rd_credit,

    // slots
    output reg slot_req,
    output reg slot_req_line,
    input slot_grant,
    input slot_grant_line,

    // MRAM command
    output reg mram_cmd_valid,
    output reg mram_cmd_write,
    output reg [2:0] mram_cmd_bank,
    output reg [9:0] mram_cmd_row,
    input mram_rvalid,

    // decoder
    output dec_in_valid,
    output dec_in_beat,
    output [1:0] dec_in_line,
    input fast_valid,
    input fast_beat,
    input [1:0] fast_line,
    input fast_clean,
    input done_valid,
    input [1:0] done_line,
    input done_beat,
    input done_uncorrectable,
    output reg [1:0] buffer_read_line,
    output reg buffer_read_beat,

    // return register
    output ret_load,
    output reg [2:0] ret_source,
    output [5:0] ret_load_id,
    output ret_load_beat,
    output ret_load_error,

    // events
    output reg evt_valid,
    output reg evt_uncorrectable,
    output reg evt_scrub,
    output reg evt_beat,
    output reg [12:0] evt_line,

    // write buffer: forward
    output fwd_start,
    output reg [5:0] fwd_entry,
    output fwd_keep_pin,
    output fwd_release,
    output fwd_advance,
    input fwd_loaded,

    // write buffer: drain
    output reg [7:0] bank_ready,
    output reg drain_blocked,
    output write_issue,
    input [12:0] drain_line,
    input staged_loaded,
    input [12:0] staged_line,

    // write buffer: restore
    output restore_start,
    output [12:0] restore_line,
    output restore_port,
    output restore_finish,
    output restore_drop,
    input restore_ready,
    input restore_want,
    input restore_want_beat_next,
    input restore_copied
);

    // Return sources, one-hot
    localparam [2:0] SOURCE_FAST = 3'b001;
    localparam [2:0] SOURCE_BUFFER = 3'b010;
    localparam [2:0] SOURCE_FORWARD = 3'b100;

    // Read queue
    reg [15:0] rq_valid;
    reg [15:0] rq_scrub;
    reg [15:0] rq_hit;
    reg [15:0] rq_forward;
    reg [15:0] rq_bound;
    reg [15:0] rq_issued;
    reg [15:0] rq_superseded;
    reg [15:0] rq_covered;
    reg [16*6-1:0] rq_id;
    reg [16*13-1:0] rq_line;
    reg [16*6-1:0] rq_entry;
    reg rq_free_valid;
    reg [3:0] rq_free;

    // Arrival register: a read enters its queue entry one cycle after its CAM search
    reg arrival_valid;
    reg [15:0] arrival_vector;
    reg [5:0] arrival_id;
    reg [12:0] arrival_line;
    reg arrival_scrub;
    reg arrival_hit;
    reg [5:0] arrival_entry;
    reg arrival_superseded;
    reg arrival_covered;

    // Corrected-line buffer lines
    reg [3:0] buffer_busy;
    reg [4*4-1:0] buffer_read;
    reg [4*6-1:0] buffer_id;
    reg [4*13-1:0] buffer_line;
    reg [3:0] buffer_scrub;
    reg [3:0] restore_done;
    reg [7:0] beat_final;
    reg [7:0] beat_corrected;
    reg [7:0] beat_uncorrectable;
    reg [7:0] beat_pending;
    reg [7:0] beat_requested;

    // Slot requests waiting for grants, head first
    reg [2:0] line_count;
    reg [3:0] line_forward;
    reg [7:0] line_buffer;
    reg [2:0] beat_count;
    reg [11:0] beat_slot;

    // Slot and read delay lines, bit k is grant or issue cycle + k + 1
    reg [7:0] forward_delay;
    reg [6:0] beat_delay;
    reg [20:0] beat_delay_index;
    reg [6:0] read_delay;
    reg [13:0] read_delay_buffer;

    // Banks
    reg [31:0] bank_count;
    reg [7:0] bank_reserved;
    reg [7:0] bank_bindable;
    reg write_ready;
    reg [7:0] bank_written;
    reg written_valid;
    reg [12:0] written_line;

    // Bind candidate
    reg bind_valid;
    reg [3:0] bind_read;
    reg [15:0] bind_onehot_q;
    reg [2:0] bind_bank;

    // Arrival order of each pair of queue entries (i, j) with i < j, set while entry i is the older
    reg [119:0] arrival_older;

    // Forward
    reg forward_active;
    reg [3:0] forward_read;
    reg [5:0] forward_id;
    reg forward_requested;
    reg [3:0] forward_pointer;

    // Restore
    reg restore_active;
    reg restore_candidate;
    reg restore_superseded_q;
    reg beat0_q;
    reg [1:0] restore_buffer;
    reg [1:0] restore_pointer;

    reg [4:0] credit_count;

    integer i;

    wire [2:0] waiting_slots;
    wire request_room;
    wire beat_pending_any;
    wire [7:0] beat_pending_onehot;
    wire [2:0] beat_pending_index;
    wire request_beat;
    wire request_forward;
    wire buffer_free_any;
    wire [3:0] buffer_free_onehot;
    wire [1:0] buffer_free_index;
    wire bind_ready;
    wire bind_go;
    wire [1:0] restore_buffer_next;

    wire beat0;
    assign beat0 = wr_valid & ~wr_last;

    // Grants and command issue
    wire line_grant;
    wire beat_grant;
    wire read_issue;
    wire forward_grant;
    wire [1:0] issue_buffer;
    wire [12:0] issue_line;
    wire [2:0] read_bank;
    wire [2:0] write_bank;
    wire write_go;

    assign line_grant = slot_grant & slot_grant_line & (line_count != 3'd0);
    assign beat_grant = slot_grant & ~slot_grant_line & (beat_count != 3'd0);
    assign read_issue = line_grant & ~line_forward[0];
    assign forward_grant = line_grant & line_forward[0];
    assign issue_buffer = line_buffer[1:0];
    assign issue_line = buffer_line[issue_buffer*13 +: 13];
    assign read_bank = issue_line[6:4];
    assign write_bank = staged_line[6:4];
    assign write_go = write_ready & ~read_issue;
    assign write_issue = write_go;

    // Bank counters and the vectors for the next cycle
    wire [7:0] load_read;
    wire [7:0] load_write;
    wire [7:0] bind_set;
    wire [7:0] reserved_next;
    wire [7:0] ready_next;
    wire [7:0] write_turn;

    assign load_read = read_issue ? (8'd1 << read_bank) : 8'd0;
    assign load_write = write_go ? (8'd1 << write_bank) : 8'd0;
    assign bind_set = bind_go ? (8'd1 << bind_bank) : 8'd0;
    assign reserved_next = (bank_reserved & ~load_read) | bind_set;

    // A staged write takes its bank next unless the bank's last command was a write. A bound
    // read holds its bank until its slot grant, so without this turn the staged write could
    // wait behind one bound read after another.
    assign write_turn = (staged_loaded & ~bank_written[write_bank]) ? (8'd1 << write_bank) : 8'd0;

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : bank_state
            wire [3:0] count;
            wire loaded;
            assign count = bank_count[bank*4 +: 4];
            assign loaded = load_read[bank] | load_write[bank];
            assign ready_next[bank] = ~loaded & (count <= 4'd2);

            always @(posedge clk) begin
                if (rst) begin
                    bank_count[bank*4 +: 4] <= 4'd12;
                    bank_bindable[bank] <= 1'b0;
                end else begin
                    if (load_read[bank]) begin
                        bank_count[bank*4 +: 4] <= 4'd4;
                    end else if (load_write[bank]) begin
                        bank_count[bank*4 +: 4] <= 4'd12;
                    end else if (count != 4'd0) begin
                        bank_count[bank*4 +: 4] <= count - 4'd1;
                    end
                    bank_bindable[bank] <= ~loaded & (count <= 4'd4) & ~reserved_next[bank] & ~write_turn[bank];
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            bank_reserved <= 8'd0;
            bank_ready <= 8'd0;
            write_ready <= 1'b0;
            bank_written <= 8'd0;
            written_valid <= 1'b0;
            mram_cmd_valid <= 1'b0;
            mram_cmd_write <= 1'b0;
            mram_cmd_bank <= 3'd0;
            mram_cmd_row <= 10'd0;
        end else begin
            bank_reserved <= reserved_next;
            bank_ready <= ready_next;
            write_ready <= staged_loaded & ~write_go & ready_next[write_bank] & ~reserved_next[write_bank];
            bank_written <= (bank_written | load_write) & ~load_read;
            written_valid <= write_go;
            mram_cmd_valid <= read_issue | write_go;
            mram_cmd_write <= write_go;
            if (read_issue) begin
                mram_cmd_bank <= read_bank;
                mram_cmd_row <= {issue_line[12:7], issue_line[3:0]};
            end else if (write_go) begin
                mram_cmd_bank <= write_bank;
                mram_cmd_row <= {staged_line[12:7], staged_line[3:0]};
            end
        end
    end

    always @(posedge clk) begin
        if (write_go) begin
            written_line <= staged_line;
        end
    end

    // Read arrivals
    wire rq_take;
    wire [15:0] scrub_done;
    wire [15:0] rq_take_vector;
    wire compare_valid;
    wire [12:0] compare_line;
    wire new_superseded;
    wire arrival_superseded_now;
    wire new_compare;
    wire arrival_compare;
    wire new_covered;
    wire arrival_covered_now;
    wire [15:0] issued_now;
    wire [15:0] covered_match;
    wire [15:0] written_match;
    wire keep_arrival;
    wire [15:0] compare_match;
    wire [15:0] issue_set_read;
    wire [15:0] drain_match;
    wire [15:0] keep_match;
    wire [15:0] bind_request;
    wire [15:0] forward_request;
    wire [16*20-1:0] bind_fields;
    wire [16*3-1:0] pick_banks;
    wire [16*12-1:0] forward_fields;
    reg [19:0] bind_selected;
    reg [2:0] pick_bank;
    reg [11:0] forward_selected;
    wire bind_any;
    wire [15:0] bind_onehot;
    wire [3:0] bind_index;
    wire forward_any;
    wire [15:0] forward_onehot;
    wire [3:0] forward_index;

    assign rq_take = rd_valid & rq_free_valid;
    assign keep_arrival = arrival_valid & arrival_hit & ~arrival_scrub & (arrival_entry == fwd_entry);
    assign scrub_done = rq_valid & rq_scrub & rq_hit;
    assign rq_take_vector = rq_take ? (16'd1 << rq_free) : 16'd0;

    // A write's beat 0 supersedes every older read of its line. A restore that becomes visible
    // supersedes the reads of its line that have read MRAM and covers the others, which it then
    // supersedes if they read MRAM before its own write is issued. A covered read that issues
    // later may find a new error, so it keeps its own restore.
    assign compare_valid = beat0 | restore_finish;
    assign compare_line = beat0 ? wr_line : buffer_line[restore_buffer*13 +: 13];
    assign new_compare = rd_line == compare_line;
    assign arrival_compare = arrival_line == compare_line;
    assign new_superseded = beat0 & new_compare;
    assign arrival_superseded_now = arrival_superseded | (beat0 & arrival_compare);
    assign new_covered = restore_finish & new_compare;
    assign arrival_covered_now = arrival_covered | (restore_finish & arrival_compare);
    assign issued_now = rq_issued | issue_set_read;

    genvar read;
    genvar other;
    generate
        for (read = 0; read < 16; read = read + 1) begin : queue
            wire [12:0] line;
            wire [2:0] line_bank;
            assign line = rq_line[read*13 +: 13];
            assign line_bank = line[6:4];
            assign compare_match[read] = rq_valid[read] & compare_valid & (beat0 | issued_now[read]) & (line == compare_line);
            assign covered_match[read] = rq_valid[read] & restore_finish & ~issued_now[read] & (line == compare_line);
            assign written_match[read] = written_valid & (line == written_line);
            assign drain_match[read] = rq_valid[read] & ~rq_hit[read] & ~rq_issued[read] & (line == drain_line);
            assign keep_match[read] = rq_valid[read] & rq_hit[read] & ~rq_scrub[read] & ~rq_forward[read] & (rq_entry[read*6 +: 6] == fwd_entry);
            assign bind_request[read] = rq_valid[read] & ~rq_hit[read] & ~rq_bound[read] & bank_bindable[line_bank] & ~(bind_go & (bind_bank == line_bank));
            assign forward_request[read] = rq_valid[read] & rq_hit[read] & ~rq_scrub[read] & ~rq_forward[read];

            // The oldest bindable read wins the bind pick
            wire [15:0] older;
            for (other = 0; other < 16; other = other + 1) begin : order
                if (other < read) begin : below
                    assign older[other] = arrival_older[(other * (31 - other)) / 2 + read - other - 1];
                end else if (other > read) begin : above
                    assign older[other] = ~arrival_older[(read * (31 - read)) / 2 + other - read - 1];
                end else begin : self
                    assign older[other] = 1'b0;
                end
            end
            assign bind_onehot[read] = bind_request[read] & ~|(older & bind_request);

            // An arrival is newer than every entry in the queue
            for (other = read + 1; other < 16; other = other + 1) begin : order_state
                always @(posedge clk) begin
                    if (arrival_vector[read]) begin
                        arrival_older[(read * (31 - read)) / 2 + other - read - 1] <= 1'b0;
                    end else if (arrival_vector[other]) begin
                        arrival_older[(read * (31 - read)) / 2 + other - read - 1] <= 1'b1;
                    end
                end
            end

            wire fields_clk;

            ldc_clock_gate u_fields_gate (
                .clk(clk),
                .enable(arrival_vector[read]),
                .scan_en(scan_en),
                .gated_clk(fields_clk)
            );

            always @(posedge fields_clk) begin
                rq_id[read*6 +: 6] <= arrival_id;
                rq_line[read*13 +: 13] <= arrival_line;
                rq_entry[read*6 +: 6] <= arrival_entry;
            end

            // Fields of the bind candidate, the bind pick and the forward pick
            assign bind_fields[read*20 +: 20] = bind_onehot_q[read] ? {rq_scrub[read], rq_id[read*6 +: 6], line} : 20'd0;
            assign pick_banks[read*3 +: 3] = bind_onehot[read] ? line_bank : 3'd0;
            assign forward_fields[read*12 +: 12] = forward_onehot[read] ? {rq_id[read*6 +: 6], rq_entry[read*6 +: 6]} : 12'd0;
        end
    endgenerate

    always @(*) begin
        bind_selected = 20'd0;
        pick_bank = 3'd0;
        forward_selected = 12'd0;
        for (i = 0; i < 16; i = i + 1) begin
            bind_selected = bind_selected | bind_fields[i*20 +: 20];
            pick_bank = pick_bank | pick_banks[i*3 +: 3];
            forward_selected = forward_selected | forward_fields[i*12 +: 12];
        end
    end

    always @(posedge clk) begin
        arrival_id <= rd_id;
        arrival_line <= rd_line;
        arrival_entry <= rd_hit_entry;
    end

    // A write never drains ahead of an older read of its line that missed; checked a cycle ahead of staging
    always @(posedge clk) begin
        if (rst) begin
            drain_blocked <= 1'b0;
        end else begin
            drain_blocked <= |drain_match;
        end
    end

    // Read queue free entry for the next arrival
    wire rq_free_any;
    wire [3:0] rq_free_index;

    ldc_first_pick #(
        .WIDTH(16),
        .INDEX_WIDTH(4)
    ) u_queue_pick (
        .request(~rq_valid & ~rq_take_vector & ~arrival_vector),
        .any(rq_free_any),
        .onehot(),
        .index(rq_free_index)
    );

    // Forward: one hit read at a time through the forward buffer
    wire forward_begin;
    wire forward_done;

    ldc_priority_pick #(
        .WIDTH(16),
        .INDEX_WIDTH(4)
    ) u_forward_pick (
        .request(forward_request),
        .last(forward_pointer),
        .any(forward_any),
        .onehot(forward_onehot),
        .index(forward_index)
    );

    assign forward_begin = ~forward_active & forward_any;
    assign fwd_start = forward_begin;
    assign fwd_keep_pin = (|keep_match) | keep_arrival;
    assign forward_done = forward_delay[7];
    assign fwd_release = forward_done;
    assign fwd_advance = forward_delay[6];

    always @(posedge clk) begin
        if (rst) begin
            forward_active <= 1'b0;
            forward_read <= 4'd0;
            fwd_entry <= 6'd0;
            forward_id <= 6'd0;
            forward_requested <= 1'b0;
            forward_pointer <= 4'd0;
        end else if (forward_begin) begin
            forward_active <= 1'b1;
            forward_read <= forward_index;
            fwd_entry <= forward_selected[5:0];
            forward_id <= forward_selected[11:6];
            forward_requested <= 1'b0;
            forward_pointer <= forward_index;
        end else if (forward_done) begin
            forward_active <= 1'b0;
        end else if (request_forward) begin
            forward_requested <= 1'b1;
        end
    end

    // Slot requests: finished beats first, then the forward, then a bind
    assign waiting_slots = line_count + beat_count;
    assign request_room = waiting_slots < 3'd4;

    ldc_first_pick #(
        .WIDTH(8),
        .INDEX_WIDTH(3)
    ) u_beat_pick (
        .request(beat_pending),
        .any(beat_pending_any),
        .onehot(beat_pending_onehot),
        .index(beat_pending_index)
    );

    ldc_first_pick #(
        .WIDTH(4),
        .INDEX_WIDTH(2)
    ) u_buffer_pick (
        .request(~buffer_busy),
        .any(buffer_free_any),
        .onehot(buffer_free_onehot),
        .index(buffer_free_index)
    );

    assign request_beat = request_room & beat_pending_any;
    assign request_forward = request_room & ~request_beat & forward_active & fwd_loaded & ~forward_requested;
    assign bind_ready = bind_valid & bank_bindable[bind_bank] & ~(write_ready & (write_bank == bind_bank)) & buffer_free_any & |(bind_onehot_q & rq_valid & ~rq_bound);
    assign bind_go = request_room & ~request_beat & ~request_forward & bind_ready;

    // Bind candidate for the next cycle. The candidate and its bank are struck out only
    // when it binds, so a candidate that has to wait is picked again.
    assign bind_any = |bind_request;

    genvar index_bit;
    genvar index_read;
    generate
        for (index_bit = 0; index_bit < 4; index_bit = index_bit + 1) begin : bind_encode
            wire [15:0] select;
            for (index_read = 0; index_read < 16; index_read = index_read + 1) begin : member
                assign select[index_read] = (((index_read >> index_bit) & 1) != 0) ? bind_onehot[index_read] : 1'b0;
            end
            assign bind_index[index_bit] = |select;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            bind_valid <= 1'b0;
            bind_read <= 4'd0;
            bind_onehot_q <= 16'd0;
            bind_bank <= 3'd0;
        end else begin
            bind_valid <= bind_any;
            bind_read <= bind_index;
            bind_onehot_q <= bind_onehot;
            bind_bank <= pick_bank;
        end
    end

    // Waiting slot requests
    reg [3:0] line_forward_next;
    reg [7:0] line_buffer_next;
    reg [11:0] beat_slot_next;
    wire line_push;
    wire [2:0] line_tail;
    wire [2:0] beat_tail;

    assign line_push = request_forward | bind_go;
    assign line_tail = line_count - {2'd0, line_grant};
    assign beat_tail = beat_count - {2'd0, beat_grant};

    always @(*) begin
        line_forward_next = line_grant ? {1'b0, line_forward[3:1]} : line_forward;
        line_buffer_next = line_grant ? {2'd0, line_buffer[7:2]} : line_buffer;
        beat_slot_next = beat_grant ? {3'd0, beat_slot[11:3]} : beat_slot;
        for (i = 0; i < 4; i = i + 1) begin
            if (line_push & (line_tail == i[2:0])) begin
                line_forward_next[i] = request_forward;
                line_buffer_next[i*2 +: 2] = buffer_free_index;
            end
            if (request_beat & (beat_tail == i[2:0])) begin
                beat_slot_next[i*3 +: 3] = beat_pending_index;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            line_count <= 3'd0;
            line_forward <= 4'd0;
            line_buffer <= 8'd0;
            beat_count <= 3'd0;
            beat_slot <= 12'd0;
            slot_req <= 1'b0;
            slot_req_line <= 1'b0;
        end else begin
            line_count <= line_tail + {2'd0, line_push};
            line_forward <= line_forward_next;
            line_buffer <= line_buffer_next;
            beat_count <= beat_tail + {2'd0, request_beat};
            beat_slot <= beat_slot_next;
            slot_req <= request_beat | line_push;
            slot_req_line <= line_push;
        end
    end

    // Delay lines from grant to return and from issue to the input register
    always @(posedge clk) begin
        if (rst) begin
            forward_delay <= 8'd0;
            beat_delay <= 7'd0;
            read_delay <= 7'd0;
        end else begin
            forward_delay <= {forward_delay[6:0], forward_grant};
            beat_delay <= {beat_delay[5:0], beat_grant};
            read_delay <= {read_delay[5:0], read_issue};
        end
    end

    always @(posedge clk) begin
        beat_delay_index <= {beat_delay_index[17:0], beat_slot[2:0]};
        read_delay_buffer <= {read_delay_buffer[11:0], issue_buffer};
    end

    // Beats from MRAM enter the decoder in stage 1; data with no read outstanding is dropped
    assign dec_in_valid = (read_delay[5] | read_delay[6]) & mram_rvalid;
    assign dec_in_beat = read_delay[6];
    assign dec_in_line = read_delay[6] ? read_delay_buffer[13:12] : read_delay_buffer[11:10];

    // Return register
    wire fast_return;
    wire beat_slot_now;
    wire [2:0] beat_slot_index;
    wire [1:0] beat_slot_buffer;

    assign fast_return = fast_valid & fast_clean & ~buffer_scrub[fast_line];
    assign beat_slot_now = beat_delay[6];
    assign beat_slot_index = beat_delay_index[20:18];
    assign beat_slot_buffer = beat_slot_index[2:1];

    assign ret_load = fast_return | beat_slot_now | forward_delay[6] | forward_delay[7];

    assign ret_load_id = beat_slot_now ? buffer_id[beat_slot_buffer*6 +: 6] : ((forward_delay[6] | forward_delay[7]) ? forward_id : buffer_id[fast_line*6 +: 6]);
    assign ret_load_beat = beat_slot_now ? beat_slot_index[0] : ((forward_delay[6] | forward_delay[7]) ? forward_delay[7] : fast_beat);
    assign ret_load_error = beat_slot_now & beat_uncorrectable[beat_slot_index];

    // Buffer read port and return source, registered from the stage before: beat slots first, restore copies otherwise
    always @(posedge clk) begin
        if (rst) begin
            buffer_read_line <= 2'd0;
            buffer_read_beat <= 1'b0;
            ret_source <= SOURCE_FAST;
        end else begin
            buffer_read_line <= beat_delay[5] ? beat_delay_index[17:16] : restore_buffer_next;
            buffer_read_beat <= beat_delay[5] ? beat_delay_index[15] : restore_want_beat_next;
            if (beat_delay[5]) begin
                ret_source <= SOURCE_BUFFER;
            end else if (forward_delay[5] | forward_delay[6]) begin
                ret_source <= SOURCE_FORWARD;
            end else begin
                ret_source <= SOURCE_FAST;
            end
        end
    end

    assign restore_port = restore_want & ~beat_slot_now;

    // Restores
    wire [3:0] restore_needed;
    wire [3:0] restore_waiting;
    wire restore_pick_any;
    wire [1:0] restore_pick;
    wire restore_superseded;
    wire restore_skip;
    wire [3:0] buffer_complete;

    genvar line_slot;
    generate
        for (line_slot = 0; line_slot < 4; line_slot = line_slot + 1) begin : buffer_state
            wire both_final;
            wire quiet;
            assign both_final = beat_final[line_slot*2] & beat_final[line_slot*2+1];
            assign quiet = ~|beat_pending[line_slot*2 +: 2] & ~|beat_requested[line_slot*2 +: 2];
            assign restore_needed[line_slot] = (|beat_corrected[line_slot*2 +: 2]) & ~|beat_uncorrectable[line_slot*2 +: 2];
            assign restore_waiting[line_slot] = buffer_busy[line_slot] & both_final & restore_needed[line_slot] & ~restore_done[line_slot];
            assign buffer_complete[line_slot] = buffer_busy[line_slot] & both_final & quiet & (restore_done[line_slot] | ~restore_needed[line_slot]);
        end
    endgenerate

    // Restores are picked in turn by buffer line, since a waiting restore must not lose to
    // restores of lines bound after it
    ldc_priority_pick #(
        .WIDTH(4),
        .INDEX_WIDTH(2)
    ) u_restore_pick (
        .request(restore_waiting),
        .last(restore_pointer),
        .any(restore_pick_any),
        .onehot(),
        .index(restore_pick)
    );

    // The next restore is picked a cycle ahead and held until it starts or is skipped. Its
    // superseded flag is looked up a cycle ahead too, so a restore becomes visible only after
    // two cycles with no write's beat 0.
    assign restore_superseded = restore_superseded_q;
    assign restore_line = buffer_line[restore_buffer*13 +: 13];
    assign restore_skip = ~restore_active & restore_candidate & restore_superseded;
    assign restore_start = ~restore_active & restore_candidate & ~restore_superseded & restore_ready;
    assign restore_drop = restore_active & restore_superseded;
    assign restore_finish = restore_active & ~restore_superseded & restore_copied & ~beat0 & ~beat0_q;
    assign restore_buffer_next = (restore_active | restore_candidate) ? restore_buffer : restore_pick;

    always @(posedge clk) begin
        if (rst) begin
            restore_active <= 1'b0;
            restore_candidate <= 1'b0;
            restore_buffer <= 2'd0;
            restore_pointer <= 2'd0;
            restore_superseded_q <= 1'b0;
            beat0_q <= 1'b0;
        end else begin
            beat0_q <= beat0;
            restore_superseded_q <= rq_superseded[buffer_read[restore_buffer_next*4 +: 4]];
            restore_buffer <= restore_buffer_next;
            if (restore_active) begin
                if (restore_drop | restore_finish) begin
                    restore_active <= 1'b0;
                    restore_candidate <= 1'b0;
                end
            end else if (restore_start) begin
                restore_active <= 1'b1;
            end else if (restore_skip) begin
                restore_candidate <= 1'b0;
            end else if (~restore_candidate) begin
                restore_candidate <= restore_pick_any;
                if (restore_pick_any) begin
                    restore_pointer <= restore_pick;
                end
            end
        end
    end

    // Completed reads free their buffer line and queue entry, one a cycle
    wire complete_any;
    wire [3:0] complete_onehot;
    wire [1:0] complete_index;
    wire [3:0] complete_read;
    wire [15:0] rq_release;

    ldc_first_pick #(
        .WIDTH(4),
        .INDEX_WIDTH(2)
    ) u_complete_pick (
        .request(buffer_complete),
        .any(complete_any),
        .onehot(complete_onehot),
        .index(complete_index)
    );

    assign complete_read = buffer_read[complete_index*4 +: 4];
    assign rq_release = (complete_any ? (16'd1 << complete_read) : 16'd0) | (forward_done ? (16'd1 << forward_read) : 16'd0) | scrub_done;

    // Buffer line and beat state
    wire [2:0] fast_index;
    wire [2:0] done_index;
    wire [7:0] bind_beats;
    wire [3:0] bind_buffer_set;
    wire [3:0] restore_resolved;

    assign fast_index = {fast_line, fast_beat};
    assign done_index = {done_line, done_beat};
    assign bind_buffer_set = bind_go ? buffer_free_onehot : 4'd0;
    assign bind_beats = {{2{bind_buffer_set[3]}}, {2{bind_buffer_set[2]}}, {2{bind_buffer_set[1]}}, {2{bind_buffer_set[0]}}};
    assign restore_resolved = (restore_skip | restore_drop | restore_finish) ? (4'd1 << restore_buffer) : 4'd0;

    wire [7:0] fast_final;
    wire [7:0] done_set;
    wire [7:0] beat_request_set;
    wire [7:0] beat_delivered;

    assign fast_final = (fast_valid & fast_clean) ? (8'd1 << fast_index) : 8'd0;
    assign done_set = done_valid ? (8'd1 << done_index) : 8'd0;
    assign beat_request_set = request_beat ? beat_pending_onehot : 8'd0;
    assign beat_delivered = beat_slot_now ? (8'd1 << beat_slot_index) : 8'd0;

    always @(posedge clk) begin
        if (rst) begin
            buffer_busy <= 4'd0;
            restore_done <= 4'd0;
            beat_final <= 8'd0;
            beat_corrected <= 8'd0;
            beat_uncorrectable <= 8'd0;
            beat_pending <= 8'd0;
            beat_requested <= 8'd0;
        end else begin
            buffer_busy <= (buffer_busy | bind_buffer_set) & ~(complete_any ? complete_onehot : 4'd0);
            restore_done <= (restore_done & ~bind_buffer_set) | restore_resolved;
            beat_final <= (beat_final & ~bind_beats) | fast_final | done_set;
            beat_corrected <= (beat_corrected & ~bind_beats) | (done_uncorrectable ? 8'd0 : done_set);
            beat_uncorrectable <= (beat_uncorrectable & ~bind_beats) | (done_uncorrectable ? done_set : 8'd0);
            beat_pending <= ((beat_pending & ~bind_beats) | (done_set & ~{{2{buffer_scrub[3]}}, {2{buffer_scrub[2]}}, {2{buffer_scrub[1]}}, {2{buffer_scrub[0]}}})) & ~beat_request_set;
            beat_requested <= ((beat_requested & ~bind_beats) | beat_request_set) & ~beat_delivered;
        end
    end

    generate
        for (line_slot = 0; line_slot < 4; line_slot = line_slot + 1) begin : buffer_fields
            always @(posedge clk) begin
                if (bind_buffer_set[line_slot]) begin
                    buffer_read[line_slot*4 +: 4] <= bind_read;
                    buffer_id[line_slot*6 +: 6] <= bind_selected[18:13];
                    buffer_line[line_slot*13 +: 13] <= bind_selected[12:0];
                end
            end

            always @(posedge clk) begin
                if (rst) begin
                    buffer_scrub[line_slot] <= 1'b0;
                end else if (bind_buffer_set[line_slot]) begin
                    buffer_scrub[line_slot] <= bind_selected[19];
                end
            end
        end
    endgenerate

    // Read queue flags
    wire [15:0] bind_set_read;
    wire [15:0] forward_set_read;

    assign bind_set_read = bind_go ? bind_onehot_q : 16'd0;
    assign issue_set_read = read_issue ? (16'd1 << buffer_read[issue_buffer*4 +: 4]) : 16'd0;
    assign forward_set_read = forward_begin ? forward_onehot : 16'd0;

    always @(posedge clk) begin
        if (rst) begin
            rq_valid <= 16'd0;
            rq_scrub <= 16'd0;
            rq_hit <= 16'd0;
            rq_forward <= 16'd0;
            rq_bound <= 16'd0;
            rq_issued <= 16'd0;
            rq_superseded <= 16'd0;
            rq_covered <= 16'd0;
            rq_free_valid <= 1'b1;
            rq_free <= 4'd0;
            arrival_valid <= 1'b0;
            arrival_vector <= 16'd0;
            arrival_scrub <= 1'b0;
            arrival_hit <= 1'b0;
            arrival_superseded <= 1'b0;
            arrival_covered <= 1'b0;
        end else begin
            rq_valid <= (rq_valid & ~rq_release) | arrival_vector;
            rq_scrub <= (rq_scrub & ~arrival_vector) | (arrival_scrub ? arrival_vector : 16'd0);
            rq_hit <= (rq_hit & ~arrival_vector) | (arrival_hit ? arrival_vector : 16'd0);
            rq_forward <= (rq_forward & ~arrival_vector) | forward_set_read;
            rq_bound <= (rq_bound & ~arrival_vector) | bind_set_read;
            rq_issued <= (rq_issued & ~arrival_vector) | issue_set_read;
            rq_superseded <= (rq_superseded & ~arrival_vector) | compare_match | (arrival_superseded_now ? arrival_vector : 16'd0) | (issue_set_read & rq_covered);
            rq_covered <= (rq_covered & ~arrival_vector & ~written_match) | covered_match | (arrival_covered_now ? arrival_vector : 16'd0);
            rq_free_valid <= rq_free_any;
            rq_free <= rq_free_index;
            arrival_valid <= rq_take;
            arrival_vector <= rq_take_vector;
            arrival_scrub <= rd_scrub;
            arrival_hit <= rd_hit;
            arrival_superseded <= new_superseded;
            arrival_covered <= new_covered;
        end
    end

    // Read-queue credits, one pulse a cycle
    wire [1:0] credit_add;

    assign credit_add = {1'b0, |scrub_done} + {1'b0, complete_any} + {1'b0, forward_done};

    always @(posedge clk) begin
        if (rst) begin
            credit_count <= 5'd0;
            rd_credit <= 1'b0;
        end else begin
            credit_count <= credit_count + {3'd0, credit_add} - {4'd0, credit_count != 5'd0};
            rd_credit <= credit_count != 5'd0;
        end
    end

    // Events
    always @(posedge clk) begin
        if (rst) begin
            evt_valid <= 1'b0;
            evt_uncorrectable <= 1'b0;
            evt_scrub <= 1'b0;
            evt_beat <= 1'b0;
            evt_line <= 13'd0;
        end else begin
            evt_valid <= done_valid;
            if (done_valid) begin
                evt_uncorrectable <= done_uncorrectable;
                evt_scrub <= buffer_scrub[done_line];
                evt_beat <= done_beat;
                evt_line <= buffer_line[done_line*13 +: 13];
            end
        end
    end

endmodule
