// Unit testbench of ldc_partition: directed cases, then random traffic
`timescale 1ns / 1ps

module tb_ldc_partition;

    // Pool of 128 lines: bank = k[2:0], way = k[6:3], upper set bits 0
    localparam POOL = 128;
    localparam WB_CREDITS = 60;
    localparam RD_CREDITS = 16;
    localparam SERVED = 2048;
    localparam QUEUE = 512;

    integer seed;
    integer first_seed;
    integer random_cycles;
    integer errors;
    integer cycle;
    integer k;
    integer n;

    reg clk;
    reg rst;
    reg wr_valid;
    reg wr_last;
    reg [12:0] wr_line;
    reg [255:0] wr_data;
    reg rd_valid;
    reg [5:0] rd_id;
    reg [12:0] rd_line;
    reg rd_scrub;
    reg slot_grant;
    reg slot_grant_line;
    reg [274:0] mram_rdata;
    reg mram_rvalid;

    wire [3:0] scan_out;
    wire wb_credit;
    wire rd_credit;
    wire slot_req;
    wire slot_req_line;
    wire ret_valid;
    wire [5:0] ret_id;
    wire ret_beat;
    wire ret_error;
    wire [255:0] ret_data;
    wire evt_valid;
    wire evt_uncorrectable;
    wire evt_scrub;
    wire evt_beat;
    wire [12:0] evt_line;
    wire mram_cmd_valid;
    wire mram_cmd_write;
    wire [2:0] mram_cmd_bank;
    wire [9:0] mram_cmd_row;
    wire [274:0] mram_wdata;

    ldc_partition u_dut (
        .clk(clk),
        .rst(rst),
        .scan_en(1'b0),
        .scan_in(4'd0),
        .scan_out(scan_out),
        .wr_valid(wr_valid),
        .wr_last(wr_last),
        .wr_line(wr_line),
        .wr_data(wr_data),
        .wb_credit(wb_credit),
        .rd_valid(rd_valid),
        .rd_id(rd_id),
        .rd_line(rd_line),
        .rd_scrub(rd_scrub),
        .rd_credit(rd_credit),
        .slot_req(slot_req),
        .slot_req_line(slot_req_line),
        .slot_grant(slot_grant),
        .slot_grant_line(slot_grant_line),
        .ret_valid(ret_valid),
        .ret_id(ret_id),
        .ret_beat(ret_beat),
        .ret_error(ret_error),
        .ret_data(ret_data),
        .evt_valid(evt_valid),
        .evt_uncorrectable(evt_uncorrectable),
        .evt_scrub(evt_scrub),
        .evt_beat(evt_beat),
        .evt_line(evt_line),
        .mram_cmd_valid(mram_cmd_valid),
        .mram_cmd_write(mram_cmd_write),
        .mram_cmd_bank(mram_cmd_bank),
        .mram_cmd_row(mram_cmd_row),
        .mram_wdata(mram_wdata),
        .mram_rdata(mram_rdata),
        .mram_rvalid(mram_rvalid)
    );

    // Encoder used to fill the MRAM model
    reg [255:0] encode_in;
    wire [274:0] encode_out;

    ldc_bch_encoder u_encoder_model (
        .data(encode_in),
        .codeword(encode_out)
    );

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    // Address helpers
    function [12:0] pool_line;
        input integer index;
        begin
            pool_line = {6'd0, index[2:0], index[6:3]};
        end
    endfunction

    function integer pool_index;
        input [12:0] line;
        begin
            pool_index = {line[3:0], line[6:4]};
        end
    endfunction

    function [13:0] mram_address;
        input [2:0] bank;
        input [9:0] row;
        input beat;
        begin
            mram_address = {bank, row, beat};
        end
    endfunction

    function [255:0] random_data;
        input integer dummy;
        begin
            random_data = {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed)};
        end
    endfunction

    function integer popcount;
        input [274:0] value;
        integer b;
        begin
            popcount = 0;
            for (b = 0; b < 275; b = b + 1) begin
                popcount = popcount + value[b];
            end
        end
    endfunction

    function [274:0] random_flips;
        input integer count;
        integer f;
        integer position;
        reg [274:0] mask;
        begin
            mask = 275'd0;
            f = 0;
            while (f < count) begin
                position = {$random(seed)} % 275;
                if (!mask[position]) begin
                    mask[position] = 1'b1;
                    f = f + 1;
                end
            end
            random_flips = mask;
        end
    endfunction

    // Scoreboard: contents in request order
    reg [255:0] line_data0 [0:POOL-1];
    reg [255:0] line_data1 [0:POOL-1];

    // MRAM model
    reg [274:0] mram_clean [0:16383];
    reg [274:0] mram_mask [0:16383];
    reg restore_due [0:POOL-1];
    integer unc_served [0:2*POOL-1];
    integer bank_last [0:7];
    reg bank_last_write [0:7];
    integer last_write_cycle;
    integer last_read_cycle;
    integer write_beat1_cycle;
    reg [13:0] write_beat1_address;
    reg return_valid [0:15];
    reg [13:0] return_address [0:15];
    reg return_beat [0:15];
    reg return_orphan [0:15];
    integer return_class0 [0:15];
    integer transient_percent;
    integer transient_unc_percent;
    integer spurious_percent;

    // Events expected from beats served with errors
    reg served_valid [0:SERVED-1];
    reg [12:0] served_line [0:SERVED-1];
    reg served_beat [0:SERVED-1];
    reg served_unc [0:SERVED-1];

    // Slot allocator model
    integer pending_line;
    integer pending_beat;
    integer grant_percent;
    reg grant_hold;
    reg previous_line_grant;
    reg line_grant_at [0:15];
    reg return_allowed [0:31];

    // Reads by ID
    reg id_busy [0:63];
    reg [12:0] id_line [0:63];
    reg [255:0] id_expect0 [0:63];
    reg [255:0] id_expect1 [0:63];
    reg [1:0] id_returned [0:63];
    integer id_mark0 [0:63];
    integer id_mark1 [0:63];
    integer id_sent [0:63];
    integer outstanding_reads;
    integer next_id;
    integer read_latency_max;

    // Request queues
    reg [12:0] write_queue_line [0:QUEUE-1];
    reg [255:0] write_queue_data0 [0:QUEUE-1];
    reg [255:0] write_queue_data1 [0:QUEUE-1];
    integer write_head;
    integer write_tail;
    reg [12:0] read_queue_line [0:QUEUE-1];
    reg read_queue_scrub [0:QUEUE-1];
    integer read_head;
    integer read_tail;
    reg beat1_pending;
    reg [255:0] beat1_data;
    integer wb_credits;
    integer rd_credits;

    // Reset control
    integer reset_left;
    reg in_reset;
    integer reset_cycle;
    integer release_cycle;
    integer reinit_cycle;
    reg [255:0] reinit_data0 [0:POOL-1];
    reg [255:0] reinit_data1 [0:POOL-1];

    // Random traffic
    reg random_on;
    integer random_lines;
    integer random_write_percent;
    integer random_read_percent;
    integer random_scrub_percent;
    integer random_inject_percent;

    // Coverage
    integer cover_coalesce;
    integer cover_supersede_pinned;
    integer cover_supersede_staged;
    integer cover_restore_overwritten;
    integer cover_forward;
    integer cover_restore_start;
    integer cover_restore_finish;
    integer cover_restore_drop;
    integer cover_restore_skip;
    integer cover_scrub_skip;
    integer cover_scrub_bound;
    integer cover_drain_blocked;
    integer cover_restore_exempt;
    integer cover_starve;
    integer cover_full;
    integer cover_corrected;
    integer cover_uncorrectable;
    integer cover_spurious;
    integer cover_beat_slot;
    integer cover_scrub_events;
    integer busy_cycles;
    integer busy_writes;
    integer occupancy;

    task fail;
        input [8*80-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 20) begin
                $display("ERROR cycle %0d: %0s", cycle, message);
            end
        end
    endtask

    // Fill the pool with encoded data
    task encode_pool;
        input use_reinit;
        integer index;
        integer beat;
        reg [12:0] line;
        begin
            for (index = 0; index < POOL; index = index + 1) begin
                line = pool_line(index);
                for (beat = 0; beat < 2; beat = beat + 1) begin
                    if (use_reinit) begin
                        encode_in = beat ? reinit_data1[index] : reinit_data0[index];
                    end else begin
                        encode_in = beat ? line_data1[index] : line_data0[index];
                    end
                    #0.005;
                    mram_clean[mram_address(line[6:4], {line[12:7], line[3:0]}, beat)] = encode_out;
                    mram_mask[mram_address(line[6:4], {line[12:7], line[3:0]}, beat)] = 275'd0;
                end
                restore_due[index] = 1'b0;
            end
        end
    endtask

    task clear_model_state;
        integer index;
        begin
            for (index = 0; index < SERVED; index = index + 1) begin
                served_valid[index] = 1'b0;
            end
            for (index = 0; index < 64; index = index + 1) begin
                id_busy[index] = 1'b0;
                id_returned[index] = 2'd0;
            end
            for (index = 0; index < 32; index = index + 1) begin
                return_allowed[index] = 1'b0;
            end
            for (index = 0; index < 16; index = index + 1) begin
                line_grant_at[index] = 1'b0;
            end
            outstanding_reads = 0;
            pending_line = 0;
            pending_beat = 0;
            previous_line_grant = 1'b0;
            wb_credits = WB_CREDITS;
            rd_credits = RD_CREDITS;
        end
    endtask

    // Observe the outputs of this cycle
    reg ignore_outputs;
    integer class0;
    integer slot;

    task observe;
        reg [13:0] address;
        reg found;
        integer index;
        integer bank;
        begin
            ignore_outputs = in_reset || (cycle == release_cycle);

            // MRAM commands
            if (cycle > 2 && mram_cmd_valid !== 1'b0 && mram_cmd_valid !== 1'b1) begin
                fail("mram_cmd_valid unknown");
            end
            if (mram_cmd_valid === 1'b1) begin
                bank = mram_cmd_bank;
                if (in_reset && cycle > reset_cycle + 1) begin
                    fail("MRAM command in reset");
                end
                if (bank_last_write[bank] && cycle - bank_last[bank] < 12) begin
                    fail("bank busy after write");
                end
                if (!bank_last_write[bank] && cycle - bank_last[bank] < 4) begin
                    fail("bank busy after read");
                end
                if (mram_cmd_write && last_write_cycle == cycle - 1) begin
                    fail("write command after write command");
                end
                if (!mram_cmd_write && last_read_cycle == cycle - 1) begin
                    fail("read command after read command");
                end
                bank_last[bank] = cycle;
                bank_last_write[bank] = mram_cmd_write;
                address = mram_address(mram_cmd_bank, mram_cmd_row, 1'b0);
                if (mram_cmd_write) begin
                    last_write_cycle = cycle;
                    mram_clean[address] = mram_wdata;
                    mram_mask[address] = 275'd0;
                    write_beat1_cycle = cycle + 1;
                    write_beat1_address = address | 14'd1;
                    if (mram_cmd_row[9:4] == 6'd0) begin
                        restore_due[{mram_cmd_row[3:0], mram_cmd_bank}] = 1'b0;
                    end
                end else begin
                    last_read_cycle = cycle;
                    if (!line_grant_at[(cycle - 2) % 16] && cycle > reset_cycle + 1) begin
                        fail("read command without a line grant two cycles before");
                    end
                    for (index = 0; index < 2; index = index + 1) begin
                        slot = (cycle + 4 + index) % 16;
                        return_valid[slot] = 1'b1;
                        return_address[slot] = address | index;
                        return_beat[slot] = index;
                        return_orphan[slot] = in_reset || (cycle <= reset_cycle + 1);
                    end
                end
            end
            if (write_beat1_cycle == cycle) begin
                mram_clean[write_beat1_address] = mram_wdata;
                mram_mask[write_beat1_address] = 275'd0;
            end

            if (!ignore_outputs) begin
                // Control outputs are known once out of reset
                if (^{wb_credit, rd_credit, slot_req, slot_req_line, ret_valid, ret_id, ret_beat, ret_error, evt_valid, evt_uncorrectable, evt_scrub, evt_beat, evt_line, mram_cmd_valid, mram_cmd_write, mram_cmd_bank, mram_cmd_row} === 1'bx) begin
                    fail("control output unknown");
                end

                // Slot requests
                if (slot_req === 1'b1) begin
                    if (slot_req_line) begin
                        pending_line = pending_line + 1;
                    end else begin
                        pending_beat = pending_beat + 1;
                    end
                end
                if (pending_line + pending_beat > 4) begin
                    fail("more than four slot requests outstanding");
                end

                // Returns
                if (ret_valid === 1'b1) begin
                    if (!return_allowed[cycle % 32]) begin
                        fail("return beat outside a granted slot");
                    end
                    if (!id_busy[ret_id]) begin
                        fail("return for an ID with no read");
                    end else if (id_returned[ret_id][ret_beat]) begin
                        fail("beat returned twice");
                    end else begin
                        if (ret_error) begin
                            index = pool_index(id_line[ret_id]) * 2 + ret_beat;
                            if (unc_served[index] <= (ret_beat ? id_mark1[ret_id] : id_mark0[ret_id])) begin
                                fail("error beat without an uncorrectable beat served");
                            end
                        end else if (ret_data !== (ret_beat ? id_expect1[ret_id] : id_expect0[ret_id])) begin
                            fail("return data mismatch");
                            $display("  id %0d line %h beat %0d", ret_id, id_line[ret_id], ret_beat);
                        end
                        id_returned[ret_id][ret_beat] = 1'b1;
                        if (id_returned[ret_id] == 2'b11) begin
                            id_busy[ret_id] = 1'b0;
                            id_returned[ret_id] = 2'b00;
                            outstanding_reads = outstanding_reads - 1;
                            if (cycle - id_sent[ret_id] > read_latency_max) begin
                                read_latency_max = cycle - id_sent[ret_id];
                            end
                        end
                    end
                end else if (ret_valid !== 1'b0) begin
                    fail("ret_valid unknown");
                end

                // Events
                if (evt_valid === 1'b1) begin
                    found = 1'b0;
                    for (index = 0; index < SERVED; index = index + 1) begin
                        if (!found && served_valid[index] && served_line[index] == evt_line && served_beat[index] == evt_beat && served_unc[index] == evt_uncorrectable) begin
                            served_valid[index] = 1'b0;
                            found = 1'b1;
                        end
                    end
                    if (!found) begin
                        fail("event with no matching served beat");
                    end
                    if (evt_scrub) begin
                        cover_scrub_events = cover_scrub_events + 1;
                    end
                    if (evt_uncorrectable) begin
                        cover_uncorrectable = cover_uncorrectable + 1;
                    end else begin
                        cover_corrected = cover_corrected + 1;
                    end
                end

                // Credits
                if (wb_credit === 1'b1) begin
                    wb_credits = wb_credits + 1;
                    if (wb_credits > WB_CREDITS) begin
                        fail("write-buffer credit overflow");
                    end
                end
                if (rd_credit === 1'b1) begin
                    rd_credits = rd_credits + 1;
                    if (rd_credits > RD_CREDITS) begin
                        fail("read-queue credit overflow");
                    end
                end
            end
            return_allowed[cycle % 32] = 1'b0;
        end
    endtask

    // Drive the inputs of this cycle
    integer grant_kind;
    integer classes;
    integer found_slot;
    reg [274:0] flips;
    reg [12:0] line;

    task drive;
        integer index;
        integer id;
        integer count;
        begin
            // Reset
            if (reset_left > 0) begin
                if (!in_reset) begin
                    reset_cycle = cycle;
                    write_head = write_tail;
                    read_head = read_tail;
                    beat1_pending = 1'b0;
                    for (index = 0; index < 16; index = index + 1) begin
                        return_orphan[index] = 1'b1;
                    end
                end
                rst = 1'b1;
                in_reset = 1'b1;
                reset_left = reset_left - 1;
            end else begin
                rst = 1'b0;
                if (in_reset) begin
                    in_reset = 1'b0;
                    release_cycle = cycle;
                    reinit_cycle = cycle + 3;
                    clear_model_state;
                    for (index = 0; index < POOL; index = index + 1) begin
                        reinit_data0[index] = random_data(0);
                        reinit_data1[index] = random_data(0);
                        line_data0[index] = reinit_data0[index];
                        line_data1[index] = reinit_data1[index];
                    end
                end
            end
            if (cycle == reinit_cycle) begin
                encode_pool(1'b1);
            end

            // MRAM read data
            slot = cycle % 16;
            mram_rvalid = 1'b0;
            mram_rdata = {random_data(0), 19'd0};
            if (return_valid[slot]) begin
                return_valid[slot] = 1'b0;
                flips = 275'd0;
                count = popcount(mram_mask[return_address[slot]]);
                if (random_on && count == 0 && ({$random(seed)} % 1000) < transient_unc_percent) begin
                    flips = random_flips(3);
                end else if (random_on && count <= 1 && ({$random(seed)} % 100) < transient_percent) begin
                    flips = random_flips(1);
                end
                mram_rdata = mram_clean[return_address[slot]] ^ mram_mask[return_address[slot]] ^ flips;
                mram_rvalid = 1'b1;
                count = popcount(mram_mask[return_address[slot]] ^ flips);
                classes = (count == 0) ? 0 : ((count <= 2) ? 1 : 2);
                line = {return_address[slot][10:5], return_address[slot][13:11], return_address[slot][4:1]};
                if (!return_orphan[slot]) begin
                    if (classes != 0) begin
                        found_slot = 0;
                        for (index = 0; index < SERVED; index = index + 1) begin
                            if (!served_valid[index] && found_slot == 0) begin
                                served_valid[index] = 1'b1;
                                served_line[index] = line;
                                served_beat[index] = return_beat[slot];
                                served_unc[index] = (classes == 2);
                                found_slot = 1;
                            end
                        end
                    end
                    if (classes == 2) begin
                        unc_served[pool_index(line) * 2 + return_beat[slot]] = unc_served[pool_index(line) * 2 + return_beat[slot]] + 1;
                    end
                    if (return_beat[slot] == 1'b0) begin
                        return_class0[(slot + 1) % 16] = classes;
                    end else begin
                        class0 = return_class0[slot];
                        if (class0 != 2 && classes != 2 && (mram_mask[return_address[slot]] != 0 || mram_mask[return_address[slot] & 14'h3ffe] != 0)) begin
                            restore_due[pool_index(line)] = 1'b1;
                        end
                    end
                end
            end else if (random_on && ({$random(seed)} % 100) < spurious_percent) begin
                mram_rvalid = 1'b1;
                cover_spurious = cover_spurious + 1;
            end

            // Slot grants
            slot_grant = 1'b0;
            slot_grant_line = 1'b0;
            line_grant_at[cycle % 16] = 1'b0;
            if (!in_reset && !grant_hold && !previous_line_grant && (pending_line + pending_beat) > 0 && ({$random(seed)} % 100) < grant_percent) begin
                if (pending_line > 0 && (pending_beat == 0 || ({$random(seed)} % 2) == 0)) begin
                    grant_kind = 1;
                end else begin
                    grant_kind = 0;
                end
                slot_grant = 1'b1;
                slot_grant_line = grant_kind;
                return_allowed[(cycle + 9) % 32] = 1'b1;
                if (grant_kind) begin
                    pending_line = pending_line - 1;
                    return_allowed[(cycle + 10) % 32] = 1'b1;
                    line_grant_at[cycle % 16] = 1'b1;
                end else begin
                    pending_beat = pending_beat - 1;
                end
            end
            previous_line_grant = slot_grant & slot_grant_line;

            // Reads, ordered ahead of a write's beat 0 in the same cycle
            rd_valid = 1'b0;
            rd_scrub = 1'b0;
            if (!in_reset && read_head != read_tail && rd_credits > 0) begin
                if (read_queue_scrub[read_head % QUEUE]) begin
                    rd_valid = 1'b1;
                    rd_scrub = 1'b1;
                    rd_id = 6'd0;
                    rd_line = read_queue_line[read_head % QUEUE];
                    read_head = read_head + 1;
                    rd_credits = rd_credits - 1;
                end else begin
                    id = -1;
                    for (index = 0; index < 64; index = index + 1) begin
                        if (id < 0 && !id_busy[(next_id + index) % 64]) begin
                            id = (next_id + index) % 64;
                        end
                    end
                    if (id >= 0) begin
                        next_id = id + 1;
                        rd_valid = 1'b1;
                        rd_id = id;
                        rd_line = read_queue_line[read_head % QUEUE];
                        read_head = read_head + 1;
                        rd_credits = rd_credits - 1;
                        id_busy[id] = 1'b1;
                        id_line[id] = rd_line;
                        id_returned[id] = 2'd0;
                        id_expect0[id] = line_data0[pool_index(rd_line)];
                        id_expect1[id] = line_data1[pool_index(rd_line)];
                        id_mark0[id] = unc_served[pool_index(rd_line) * 2];
                        id_mark1[id] = unc_served[pool_index(rd_line) * 2 + 1];
                        id_sent[id] = cycle;
                        outstanding_reads = outstanding_reads + 1;
                    end
                end
            end

            // Writes: beat 1 always follows beat 0
            wr_valid = 1'b0;
            wr_last = 1'b0;
            if (!in_reset && beat1_pending) begin
                wr_valid = 1'b1;
                wr_last = 1'b1;
                wr_data = beat1_data;
                beat1_pending = 1'b0;
            end else if (!in_reset && write_head != write_tail && wb_credits > 0) begin
                wr_valid = 1'b1;
                wr_last = 1'b0;
                wr_line = write_queue_line[write_head % QUEUE];
                wr_data = write_queue_data0[write_head % QUEUE];
                beat1_data = write_queue_data1[write_head % QUEUE];
                beat1_pending = 1'b1;
                line_data0[pool_index(wr_line)] = wr_data;
                line_data1[pool_index(wr_line)] = beat1_data;
                write_head = write_head + 1;
                wb_credits = wb_credits - 1;
            end
        end
    endtask

    always @(posedge clk) begin
        #1;
        cycle = cycle + 1;
        observe;
        drive;
        if (random_on) begin
            random_traffic;
        end
    end

    // Random traffic and error injection
    task random_traffic;
        integer index;
        integer beat;
        begin
            if (({$random(seed)} % 100) < random_write_percent && write_tail - write_head < 4) begin
                push_write(pool_line({$random(seed)} % random_lines));
            end
            if (({$random(seed)} % 100) < random_read_percent && read_tail - read_head < 4) begin
                push_read(pool_line({$random(seed)} % random_lines), 1'b0);
            end
            if (({$random(seed)} % 1000) < random_scrub_percent && read_tail - read_head < 4) begin
                push_read(pool_line({$random(seed)} % random_lines), 1'b1);
            end
            if (({$random(seed)} % 1000) < random_inject_percent) begin
                index = {$random(seed)} % random_lines;
                beat = {$random(seed)} % 2;
                line = pool_line(index);
                if (mram_mask[mram_address(line[6:4], {line[12:7], line[3:0]}, beat)] == 0) begin
                    mram_mask[mram_address(line[6:4], {line[12:7], line[3:0]}, beat)] = random_flips(1);
                end
            end
        end
    endtask

    // Requests from the test sequence
    task push_write;
        input [12:0] line_address;
        begin
            write_queue_line[write_tail % QUEUE] = line_address;
            write_queue_data0[write_tail % QUEUE] = random_data(0);
            write_queue_data1[write_tail % QUEUE] = random_data(0);
            write_tail = write_tail + 1;
        end
    endtask

    task push_read;
        input [12:0] line_address;
        input scrub;
        begin
            read_queue_line[read_tail % QUEUE] = line_address;
            read_queue_scrub[read_tail % QUEUE] = scrub;
            read_tail = read_tail + 1;
        end
    endtask

    task inject;
        input [12:0] line_address;
        input beat;
        input integer bits;
        begin
            mram_mask[mram_address(line_address[6:4], {line_address[12:7], line_address[3:0]}, beat)] = random_flips(bits);
        end
    endtask

    task step;
        input integer count;
        begin
            repeat (count) @(negedge clk);
        end
    endtask

    // Wait until every request is done and the write buffer is empty
    task quiesce;
        input [8*40-1:0] name;
        integer waited;
        begin
            waited = 0;
            while (waited < 4000 && !(write_head == write_tail && read_head == read_tail && !beat1_pending && outstanding_reads == 0 && wb_credits == WB_CREDITS && rd_credits == RD_CREDITS && pending_line == 0 && pending_beat == 0 && u_dut.u_write_buffer.entry_valid == 64'd0)) begin
                @(negedge clk);
                waited = waited + 1;
            end
            if (waited >= 4000) begin
                fail("no progress: requests still open after 4000 cycles");
                $display("  in %0s: writes %0d reads %0d outstanding %0d wb %0d rd %0d slots %0d/%0d entries %h", name, write_tail - write_head, read_tail - read_head, outstanding_reads, wb_credits, rd_credits, pending_line, pending_beat, u_dut.u_write_buffer.entry_valid);
            end
            step(20);
            $display("done %0s at cycle %0d, errors %0d", name, cycle, errors);
        end
    endtask

    task check_restores;
        integer index;
        reg [12:0] address_line;
        begin
            for (index = 0; index < POOL; index = index + 1) begin
                address_line = pool_line(index);
                if (restore_due[index] && (mram_mask[mram_address(address_line[6:4], {address_line[12:7], address_line[3:0]}, 1'b0)] != 0 || mram_mask[mram_address(address_line[6:4], {address_line[12:7], address_line[3:0]}, 1'b1)] != 0)) begin
                    fail("corrected line was not restored");
                    $display("  line %h", address_line);
                end
            end
        end
    endtask

    task check_events;
        integer index;
        begin
            for (index = 0; index < SERVED; index = index + 1) begin
                if (served_valid[index]) begin
                    fail("beat served with errors but no event");
                    $display("  line %h beat %0d", served_line[index], served_beat[index]);
                    served_valid[index] = 1'b0;
                end
            end
        end
    endtask

    // Coverage from inside the design
    wire cover_bus_alloc;
    wire [63:0] cover_match;

    assign cover_bus_alloc = u_dut.u_write_buffer.bus_alloc;
    assign cover_match = u_dut.u_write_buffer.write_match;

    always @(posedge clk) begin
        if (!u_dut.rst_q) begin
            if (u_dut.u_write_buffer.wr_valid && !u_dut.u_write_buffer.wr_last && !u_dut.u_write_buffer.alloc_valid) begin
                fail("write beat 0 with no free entry");
            end
            if ((cover_bus_alloc || u_dut.u_write_buffer.restore_start) && u_dut.u_write_buffer.entry_valid[u_dut.u_write_buffer.alloc_entry]) begin
                fail("entry allocated twice");
            end
            if (cover_bus_alloc && |(cover_match & ~u_dut.u_write_buffer.entry_pinned & ~u_dut.u_write_buffer.staged_vector & ~u_dut.u_write_buffer.entry_restore)) begin
                cover_coalesce = cover_coalesce + 1;
            end
            if (cover_bus_alloc && |(cover_match & u_dut.u_write_buffer.entry_pinned)) begin
                cover_supersede_pinned = cover_supersede_pinned + 1;
            end
            if (cover_bus_alloc && |(cover_match & u_dut.u_write_buffer.staged_vector)) begin
                cover_supersede_staged = cover_supersede_staged + 1;
            end
            if (cover_bus_alloc && |(cover_match & u_dut.u_write_buffer.entry_restore & ~u_dut.u_write_buffer.entry_pinned & ~u_dut.u_write_buffer.staged_vector)) begin
                cover_restore_overwritten = cover_restore_overwritten + 1;
            end
            if (u_dut.u_bank_scheduler.fwd_start) begin
                cover_forward = cover_forward + 1;
            end
            if (u_dut.u_bank_scheduler.restore_start) begin
                cover_restore_start = cover_restore_start + 1;
            end
            if (u_dut.u_bank_scheduler.restore_finish) begin
                cover_restore_finish = cover_restore_finish + 1;
            end
            if (u_dut.u_bank_scheduler.restore_drop) begin
                cover_restore_drop = cover_restore_drop + 1;
            end
            if (u_dut.u_bank_scheduler.restore_skip) begin
                cover_restore_skip = cover_restore_skip + 1;
            end
            if (u_dut.rd_valid_q && u_dut.rd_scrub_q && u_dut.u_write_buffer.rd_hit) begin
                cover_scrub_skip = cover_scrub_skip + 1;
            end
            if (u_dut.u_bank_scheduler.bind_go && u_dut.u_bank_scheduler.rq_scrub[u_dut.u_bank_scheduler.bind_read]) begin
                cover_scrub_bound = cover_scrub_bound + 1;
            end
            if (u_dut.u_write_buffer.check_valid && !u_dut.u_write_buffer.stage_busy && u_dut.u_bank_scheduler.drain_blocked) begin
                if (u_dut.u_write_buffer.entry_restore[u_dut.u_write_buffer.check_entry]) begin
                    if (u_dut.u_write_buffer.drain_accept) begin
                        cover_restore_exempt = cover_restore_exempt + 1;
                    end
                end else begin
                    cover_drain_blocked = cover_drain_blocked + 1;
                end
            end
            if (u_dut.u_bank_scheduler.write_turn != 8'd0) begin
                cover_starve = cover_starve + 1;
            end
            if (u_dut.u_bank_scheduler.beat_grant) begin
                cover_beat_slot = cover_beat_slot + 1;
            end
            occupancy = 0;
            for (n = 0; n < 64; n = n + 1) begin
                occupancy = occupancy + u_dut.u_write_buffer.entry_valid[n];
            end
            if (occupancy >= 60) begin
                cover_full = cover_full + 1;
            end
            if (occupancy >= 16) begin
                busy_cycles = busy_cycles + 1;
                if (u_dut.u_bank_scheduler.write_go) begin
                    busy_writes = busy_writes + 1;
                end
            end
        end
    end

    // Test sequence
    integer stamp;
    integer credit_stamp;
    reg [12:0] line_a;
    reg [12:0] line_b;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        first_seed = seed;
        if (!$value$plusargs("cycles=%d", random_cycles)) begin
            random_cycles = 20000;
        end
        errors = 0;
        cycle = 0;
        reset_left = 0;
        in_reset = 1'b1;
        reset_cycle = 0;
        release_cycle = -100;
        reinit_cycle = -100;
        random_on = 1'b0;
        grant_hold = 1'b0;
        grant_percent = 70;
        transient_percent = 0;
        transient_unc_percent = 0;
        spurious_percent = 0;
        last_write_cycle = -100;
        last_read_cycle = -100;
        write_beat1_cycle = -100;
        next_id = 0;
        read_latency_max = 0;
        cover_coalesce = 0;
        cover_supersede_pinned = 0;
        cover_supersede_staged = 0;
        cover_restore_overwritten = 0;
        cover_forward = 0;
        cover_restore_start = 0;
        cover_restore_finish = 0;
        cover_restore_drop = 0;
        cover_restore_skip = 0;
        cover_scrub_skip = 0;
        cover_scrub_bound = 0;
        cover_drain_blocked = 0;
        cover_restore_exempt = 0;
        cover_starve = 0;
        cover_full = 0;
        cover_corrected = 0;
        cover_uncorrectable = 0;
        cover_spurious = 0;
        cover_beat_slot = 0;
        cover_scrub_events = 0;
        busy_cycles = 0;
        busy_writes = 0;
        for (k = 0; k < 8; k = k + 1) begin
            bank_last[k] = -100;
            bank_last_write[k] = 1'b0;
        end
        for (k = 0; k < 16; k = k + 1) begin
            return_valid[k] = 1'b0;
            return_orphan[k] = 1'b0;
            return_class0[k] = 0;
        end
        for (k = 0; k < 2 * POOL; k = k + 1) begin
            unc_served[k] = 0;
        end
        write_head = 0;
        write_tail = 0;
        read_head = 0;
        read_tail = 0;
        beat1_pending = 1'b0;
        clear_model_state;
        for (k = 0; k < POOL; k = k + 1) begin
            line_data0[k] = random_data(0);
            line_data1[k] = random_data(0);
        end
        encode_pool(1'b0);

        rst = 1'b1;
        wr_valid = 1'b0;
        wr_last = 1'b0;
        wr_line = 13'd0;
        wr_data = 256'd0;
        rd_valid = 1'b0;
        rd_id = 6'd0;
        rd_line = 13'd0;
        rd_scrub = 1'b0;
        slot_grant = 1'b0;
        slot_grant_line = 1'b0;
        mram_rdata = 275'd0;
        mram_rvalid = 1'b0;
        reset_left = 4;
        step(8);

        // Write then read: the read forwards from the write buffer
        line_a = pool_line(0);
        push_write(line_a);
        step(2);
        push_read(line_a, 1'b0);
        quiesce("write then read");
        if (cover_forward == 0) begin
            fail("write then read did not forward");
        end

        // Read then write: the read misses and must return the old data
        grant_hold = 1'b1;
        for (k = 4; k < 8; k = k + 1) begin
            push_read(pool_line(8 * 2 + k), 1'b0);
        end
        step(6);
        line_a = pool_line(1);
        push_read(line_a, 1'b0);
        step(1);
        push_write(line_a);
        step(30);
        grant_hold = 1'b0;
        quiesce("read then write");
        if (cover_drain_blocked == 0) begin
            fail("read then write never blocked the drain");
        end

        // Coalescing: a write staged behind a bound read holds the staging register
        grant_hold = 1'b1;
        push_read(pool_line(8 + 2), 1'b0);
        step(6);
        push_write(pool_line(8 * 2 + 2));
        step(8);
        line_a = pool_line(2);
        push_write(line_a);
        step(4);
        stamp = cover_coalesce;
        credit_stamp = wb_credits;
        push_write(line_a);
        step(6);
        if (cover_coalesce == stamp) begin
            fail("second write did not coalesce");
        end
        if (wb_credits != credit_stamp) begin
            fail("coalesced write did not return its credit at once");
        end
        grant_hold = 1'b0;
        push_read(line_a, 1'b0);
        quiesce("coalesce");

        // Superseding a pinned entry: the read holds the first data. A
        // missed read of the line, held without grants, keeps the entry
        // from draining, since pinned entries drain too.
        grant_hold = 1'b1;
        push_write(pool_line(13));
        step(2);
        push_read(pool_line(13), 1'b0);
        step(4);
        line_a = pool_line(3);
        push_read(line_a, 1'b0);
        step(4);
        push_write(line_a);
        step(2);
        push_read(line_a, 1'b0);
        step(8);
        stamp = cover_supersede_pinned;
        push_write(line_a);
        step(4);
        push_read(line_a, 1'b0);
        step(10);
        grant_hold = 1'b0;
        quiesce("supersede pinned");
        if (cover_supersede_pinned == stamp) begin
            fail("no write met a pinned entry");
        end

        // Superseding a staged entry: a bound read on its bank keeps the write staged
        grant_hold = 1'b1;
        line_a = pool_line(4);
        line_b = pool_line(8 + 4);
        push_read(line_b, 1'b0);
        step(6);
        push_write(line_a);
        step(10);
        if (!(u_dut.u_write_buffer.stage_busy && u_dut.u_write_buffer.stage_line == line_a)) begin
            fail("write was not held in staging");
        end
        stamp = cover_supersede_staged;
        push_write(line_a);
        step(4);
        push_read(line_a, 1'b0);
        step(10);
        grant_hold = 1'b0;
        quiesce("supersede staged");
        if (cover_supersede_staged == stamp) begin
            fail("no write met a staged entry");
        end

        // A 1-bit error is corrected and restored; a second read is clean
        line_a = pool_line(5);
        inject(line_a, 1'b0, 1);
        stamp = cover_restore_finish;
        push_read(line_a, 1'b0);
        quiesce("restore");
        if (cover_restore_finish == stamp) begin
            fail("corrected read was not restored");
        end
        check_restores;
        stamp = cover_corrected;
        push_read(line_a, 1'b0);
        quiesce("read after restore");
        if (cover_corrected != stamp) begin
            fail("line still had errors after its restore");
        end

        // A write between a read's arrival and its issue drops the restore
        grant_hold = 1'b1;
        line_a = pool_line(6);
        inject(line_a, 1'b1, 1);
        stamp = cover_restore_finish;
        push_read(line_a, 1'b0);
        step(2);
        push_write(line_a);
        step(20);
        grant_hold = 1'b0;
        quiesce("write before issue");
        if (cover_restore_finish != stamp) begin
            fail("restore of a superseded read was kept");
        end
        push_read(line_a, 1'b0);
        quiesce("read of the newer write");

        // The same by a scrub read
        grant_hold = 1'b1;
        line_a = pool_line(7);
        inject(line_a, 1'b0, 1);
        stamp = cover_restore_finish;
        push_read(line_a, 1'b1);
        step(2);
        push_write(line_a);
        step(20);
        grant_hold = 1'b0;
        quiesce("write before scrub issue");
        if (cover_restore_finish != stamp) begin
            fail("restore of a superseded scrub was kept");
        end
        push_read(line_a, 1'b0);
        quiesce("read after scrub");

        // Uncorrectable beat: error flag, no restore
        line_a = pool_line(9);
        inject(line_a, 1'b1, 3);
        stamp = cover_uncorrectable;
        credit_stamp = cover_scrub_events;
        push_read(line_a, 1'b0);
        quiesce("uncorrectable");
        if (cover_uncorrectable == stamp) begin
            fail("no uncorrectable event");
        end
        if (cover_scrub_events != credit_stamp) begin
            fail("event of a tag-pipeline read marked as scrub");
        end
        inject(line_a, 1'b1, 0);

        // Scrub reads: a hit is skipped, a miss with an error restores
        stamp = cover_scrub_skip;
        line_a = pool_line(10);
        push_write(line_a);
        step(2);
        push_read(line_a, 1'b1);
        quiesce("scrub hit");
        if (cover_scrub_skip == stamp) begin
            fail("scrub of a buffered line was not skipped");
        end
        line_a = pool_line(11);
        inject(line_a, 1'b1, 1);
        stamp = cover_restore_finish;
        credit_stamp = cover_scrub_events;
        push_read(line_a, 1'b1);
        push_read(pool_line(12), 1'b1);
        quiesce("scrub miss");
        if (cover_restore_finish == stamp) begin
            fail("scrub with a corrected beat was not restored");
        end
        if (cover_scrub_events != credit_stamp + 1) begin
            fail("corrected scrub beat not reported as scrub");
        end
        check_restores;

        // Eight lines read, then the first four again, each with one bad bit
        for (k = 0; k < 8; k = k + 1) begin
            inject(pool_line(16 + k), k % 2, 1);
        end
        for (k = 0; k < 8; k = k + 1) begin
            push_read(pool_line(16 + k), 1'b0);
        end
        for (k = 0; k < 4; k = k + 1) begin
            push_read(pool_line(16 + k), 1'b0);
        end
        quiesce("four lines read twice");
        check_restores;

        // Full write buffer: bound reads reserve banks 0 to 3, sixty writes wait behind them
        grant_hold = 1'b1;
        for (k = 0; k < 4; k = k + 1) begin
            push_read(pool_line(k + 8 * 15), 1'b0);
        end
        step(12);
        for (k = 0; k < 60; k = k + 1) begin
            push_write(pool_line((k / 4) * 8 + (k % 4)));
        end
        step(150);
        if (wb_credits != 0) begin
            fail("write buffer did not fill");
        end
        if (cover_full == 0) begin
            fail("write buffer never held sixty lines");
        end
        grant_hold = 1'b0;
        quiesce("full write buffer");

        // Reset in mid-traffic, then requests in the first cycle after it
        random_on = 1'b1;
        random_lines = 16;
        random_write_percent = 30;
        random_read_percent = 30;
        random_scrub_percent = 20;
        random_inject_percent = 10;
        transient_percent = 3;
        transient_unc_percent = 5;
        spurious_percent = 1;
        step(300);
        random_on = 1'b0;
        reset_left = 1;
        step(1);
        push_write(pool_line(1));
        push_read(pool_line(1), 1'b0);
        push_read(pool_line(2), 1'b0);
        random_on = 1'b1;
        step(300);
        random_on = 1'b0;
        reset_left = 6;
        step(6);
        push_read(pool_line(3), 1'b0);
        push_write(pool_line(3));
        random_on = 1'b1;
        step(300);
        random_on = 1'b0;
        quiesce("reset in traffic");

        // Random traffic
        random_on = 1'b1;
        random_lines = 24;
        grant_percent = 50;
        step(random_cycles / 2);
        random_lines = 128;
        random_write_percent = 45;
        random_read_percent = 45;
        grant_percent = 80;
        step(random_cycles / 2);
        random_on = 1'b0;
        quiesce("random traffic");

        // Read every line back from MRAM
        for (k = 0; k < POOL; k = k + 1) begin
            push_read(pool_line(k), 1'b0);
        end
        quiesce("read back");
        check_restores;
        check_events;

        $display("coverage: coalesce %0d, supersede pinned %0d, supersede staged %0d, restore overwritten %0d, forward %0d", cover_coalesce, cover_supersede_pinned, cover_supersede_staged, cover_restore_overwritten, cover_forward);
        $display("coverage: restore start %0d finish %0d drop %0d skip %0d, scrub skip %0d bound %0d", cover_restore_start, cover_restore_finish, cover_restore_drop, cover_restore_skip, cover_scrub_skip, cover_scrub_bound);
        $display("coverage: drain blocked %0d, restore exempt %0d, starve %0d, full %0d, corrected %0d, uncorrectable %0d, spurious %0d, beat slots %0d, scrub events %0d", cover_drain_blocked, cover_restore_exempt, cover_starve, cover_full, cover_corrected, cover_uncorrectable, cover_spurious, cover_beat_slot, cover_scrub_events);
        $display("longest read %0d cycles", read_latency_max);
        $display("drain: %0d writes in %0d cycles with 16 or more lines buffered", busy_writes, busy_cycles);
        if (errors == 0) begin
            $display("PASS seed %0d, %0d cycles", first_seed, cycle);
        end else begin
            $display("FAIL seed %0d, %0d errors", first_seed, errors);
        end
        $finish;
    end

endmodule
