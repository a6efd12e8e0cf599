// Unit testbench of the top's ingress queue, request router and return merge.
// The tag-pipeline side is driven against a scoreboard that knows the latest
// accepted write of every line, and four models stand in for the partitions.
`timescale 1ns / 1ps

module tb_top_units #(
    parameter WR_BUS_STAGES = 2,
    parameter RD_BUS_STAGES = 1
);

`include "tb_top_encode.vh"

    localparam MAX_WRITES = 1 << 18;
    localparam ADDRESSES = 1 << 15;
    localparam UNKNOWN = -1;

    reg clk;
    reg rst_n;
    integer cycle;
    integer errors;
    integer seed;
    integer k;
    integer p;

    // Knobs of the partition models and the ingress queue
    reg [6:0] threshold;
    reg [3:0] hold_write_credits;
    reg [3:0] hold_read_credits;
    reg [7:0] split_percent;
    reg [7:0] max_delay;

    // Traffic
    reg traffic;
    integer write_percent;
    integer read_percent;
    integer gap_percent;
    integer fill_percent;
    integer scrub_percent;
    integer line_span;
    reg [3:0] write_mask;
    reg [3:0] read_mask;

    // Tag-pipeline pins
    reg tp_wr_valid;
    reg [5:0] tp_wr_id;
    reg tp_wr_fill;
    reg [10:0] tp_wr_set;
    reg [3:0] tp_wr_way;
    reg tp_wr_last;
    reg [255:0] tp_wr_data;
    reg tp_rd_valid;
    reg [5:0] tp_rd_id;
    reg [10:0] tp_rd_set;
    reg [3:0] tp_rd_way;
    wire tp_wr_ready;
    wire tp_wrsp_valid;
    wire [5:0] tp_wrsp_id;
    wire tp_wrsp_declined;
    wire [3:0] tp_credit;
    wire tp_rd_ready;
    wire tp_rsp_valid;
    wire [5:0] tp_rsp_id;
    wire tp_rsp_beat;
    wire tp_rsp_error;
    wire [255:0] tp_rsp_data;

    // Scrub source
    reg scrub_valid;
    reg [1:0] scrub_partition;
    reg [12:0] scrub_line;
    wire scrub_ready;

    // Probes
    wire steerable;
    wire units_rst;
    wire [6:0] threshold_used;
    wire [27:0] occupancy;
    wire declined_writeback;
    wire declined_fill;
    wire [3:0] p_wr_valid;
    wire p_wr_last;
    wire [12:0] p_wr_line;
    wire [255:0] p_wr_data;
    wire [3:0] p_wb_credit;
    wire [3:0] p_rd_valid;
    wire [5:0] p_rd_id;
    wire [12:0] p_rd_line;
    wire p_rd_scrub;
    wire [3:0] p_rd_credit;
    wire [3:0] p_slot_req;
    wire [3:0] p_slot_req_line;
    wire [3:0] p_slot_grant;
    wire p_slot_grant_line;
    wire [3:0] p_ret_valid;
    wire [23:0] p_ret_id;
    wire [3:0] p_ret_beat;
    wire [3:0] p_ret_error;
    wire [1023:0] p_ret_data;
    wire merge_valid;
    wire write_held;
    wire read_held_queue;
    wire read_held_depart;
    wire credits_home;
    wire read_leaving;
    wire scrub_behind_write;
    wire [31:0] model_errors;
    wire [31:0] model_busy;

    tb_top_harness #(
        .WR_BUS_STAGES(WR_BUS_STAGES),
        .RD_BUS_STAGES(RD_BUS_STAGES)
    ) harness (
        .clk(clk),
        .rst_n(rst_n),
        .threshold(threshold),
        .scrub_valid(scrub_valid),
        .scrub_ready(scrub_ready),
        .scrub_partition(scrub_partition),
        .scrub_line(scrub_line),
        .hold_write_credits(hold_write_credits),
        .hold_read_credits(hold_read_credits),
        .split_percent(split_percent),
        .max_delay(max_delay),
        .tp_wr_valid(tp_wr_valid),
        .tp_wr_ready(tp_wr_ready),
        .tp_wr_id(tp_wr_id),
        .tp_wr_fill(tp_wr_fill),
        .tp_wr_set(tp_wr_set),
        .tp_wr_way(tp_wr_way),
        .tp_wr_last(tp_wr_last),
        .tp_wr_data(tp_wr_data),
        .tp_wrsp_valid(tp_wrsp_valid),
        .tp_wrsp_id(tp_wrsp_id),
        .tp_wrsp_declined(tp_wrsp_declined),
        .tp_credit(tp_credit),
        .tp_rd_valid(tp_rd_valid),
        .tp_rd_ready(tp_rd_ready),
        .tp_rd_id(tp_rd_id),
        .tp_rd_set(tp_rd_set),
        .tp_rd_way(tp_rd_way),
        .tp_rsp_valid(tp_rsp_valid),
        .tp_rsp_id(tp_rsp_id),
        .tp_rsp_beat(tp_rsp_beat),
        .tp_rsp_error(tp_rsp_error),
        .tp_rsp_data(tp_rsp_data),
        .steerable(steerable),
        .units_rst(units_rst),
        .threshold_used(threshold_used),
        .occupancy(occupancy),
        .declined_writeback(declined_writeback),
        .declined_fill(declined_fill),
        .p_wr_valid(p_wr_valid),
        .p_wr_last(p_wr_last),
        .p_wr_line(p_wr_line),
        .p_wr_data(p_wr_data),
        .p_wb_credit(p_wb_credit),
        .p_rd_valid(p_rd_valid),
        .p_rd_id(p_rd_id),
        .p_rd_line(p_rd_line),
        .p_rd_scrub(p_rd_scrub),
        .p_rd_credit(p_rd_credit),
        .p_slot_req(p_slot_req),
        .p_slot_req_line(p_slot_req_line),
        .p_slot_grant(p_slot_grant),
        .p_slot_grant_line(p_slot_grant_line),
        .p_ret_valid(p_ret_valid),
        .p_ret_id(p_ret_id),
        .p_ret_beat(p_ret_beat),
        .p_ret_error(p_ret_error),
        .p_ret_data(p_ret_data),
        .merge_valid(merge_valid),
        .write_held(write_held),
        .read_held_queue(read_held_queue),
        .read_held_depart(read_held_depart),
        .credits_home(credits_home),
        .read_leaving(read_leaving),
        .scrub_behind_write(scrub_behind_write),
        .model_errors(model_errors),
        .model_busy(model_busy)
    );

    initial begin
        clk = 1'b0;
        forever begin
            #5 clk = ~clk;
        end
    end

    // Scoreboard state
    integer credits [0:3];
    integer ref_serial [0:ADDRESSES - 1];
    reg id_busy [0:63];
    integer id_expect [0:63];
    integer id_address [0:63];
    reg [1:0] id_beats [0:63];
    integer ids_busy;
    integer w_address [0:MAX_WRITES - 1];
    integer w_id [0:MAX_WRITES - 1];
    reg w_declined [0:MAX_WRITES - 1];
    reg w_seen [0:MAX_WRITES - 1];
    integer next_serial;
    integer current_serial;
    integer current_address;
    reg current_fill;
    integer current_id;
    integer taken_serial;

    // Write responses due
    integer wrsp_due [0:15];
    integer wrsp_id [0:15];
    reg wrsp_declined [0:15];
    integer wrsp_head;
    integer wrsp_tail;

    // Occupancy as the ingress queue should count it
    integer occupied [0:3];
    reg [3:0] allocate_next;
    reg [3:0] wb_credit_last;

    // Return beats seen at the merge inputs, by cycle
    reg hist_valid [0:7];
    reg [5:0] hist_id [0:7];
    reg hist_beat [0:7];
    reg hist_error [0:7];
    reg [255:0] hist_data [0:7];

    // Slots
    reg [3:0] grant_last;
    reg grant_line_last;
    integer line_requests [0:3];
    integer beat_requests [0:3];
    integer line_grants [0:3];
    integer beat_grants [0:3];

    // Counts
    integer bus_beats;
    integer response_beats;
    integer reads_taken;
    integer writes_taken;
    integer declines_expected_writeback;
    integer declines_expected_fill;
    integer declines_seen_writeback;
    integer declines_seen_fill;
    integer writes_held;
    integer reads_held_queue;
    integer reads_held_depart;
    integer scrubs_taken;
    reg scrub_left_last;
    integer scrubs_sent;
    integer scrub_waits;
    integer first_cycle_transfers;
    integer read_outstanding [0:3];
    integer scrub_address [0:7];

    reg rst_last;
    reg wr_taken;
    reg rd_taken;
    reg scrub_taken;
    integer wstate;

    function integer below;
        input integer limit;
        begin
            below = ($random(seed) & 32'h7fffffff) % limit;
        end
    endfunction

    function integer count4;
        input [3:0] bits;
        begin
            count4 = bits[0] + bits[1] + bits[2] + bits[3];
        end
    endfunction

    function integer address_of;
        input integer partition;
        input integer index;
        begin
            address_of = partition * 8192 + ((index * 613 + 5) % 8192);
        end
    endfunction

    task fail;
        input [8 * 96 - 1:0] message;
        begin
            $display("ERROR cycle %0d: %0s", cycle, message);
            errors = errors + 1;
        end
    endtask

    task clear_scoreboard;
        begin
            for (k = 0; k < 4; k = k + 1) begin
                credits[k] = 16;
                occupied[k] = 0;
                read_outstanding[k] = 0;
            end
            for (k = 0; k < 64; k = k + 1) begin
                id_busy[k] = 1'b0;
                id_beats[k] = 2'b00;
            end
            for (k = 0; k < 8; k = k + 1) begin
                hist_valid[k] = 1'b0;
            end
            ids_busy = 0;
            wrsp_head = 0;
            wrsp_tail = 0;
            allocate_next = 4'd0;
            wb_credit_last = 4'd0;
            grant_last = 4'd0;
            grant_line_last = 1'b0;
            for (k = 0; k < 4; k = k + 1) begin
                line_requests[k] = line_grants[k];
                beat_requests[k] = beat_grants[k];
            end
        end
    endtask

    // Monitor and scoreboard, on the values of the cycle that just ended
    always @(posedge clk) begin
        wr_taken = tp_wr_valid & tp_wr_ready;
        rd_taken = tp_rd_valid & tp_rd_ready;
        scrub_taken = scrub_valid & scrub_ready;

        // Reset
        if (units_rst !== 1'b0) begin
            if (tp_wr_ready || tp_rd_ready) begin
                fail("a ready output is high while the units see reset");
            end
            if (rst_last && (tp_rsp_valid || tp_wrsp_valid || (|tp_credit) || (|p_wr_valid) || (|p_rd_valid) || (|p_slot_grant))) begin
                fail("an output is driven in reset");
            end
            clear_scoreboard;
            if (writes_taken != 0) begin
                for (k = 0; k < ADDRESSES; k = k + 1) begin
                    ref_serial[k] = UNKNOWN;
                end
            end
            wr_taken = 1'b0;
            rd_taken = 1'b0;
        end else begin
            if (rst_last) begin
                if (!tp_wr_ready || !tp_rd_ready) begin
                    fail("ready outputs not high in the first cycle after reset");
                end
                if (tp_wr_valid && tp_rd_valid) begin
                    first_cycle_transfers = first_cycle_transfers + 1;
                end
            end

            // Read taken: it sees writes taken before it, not one taken with it
            if (rd_taken) begin
                if (id_busy[tp_rd_id]) begin
                    fail("bench reused a busy read ID");
                end
                id_busy[tp_rd_id] = 1'b1;
                id_beats[tp_rd_id] = 2'b00;
                id_address[tp_rd_id] = {tp_rd_set[1:0], tp_rd_set[10:2], tp_rd_way};
                id_expect[tp_rd_id] = ref_serial[{tp_rd_set[1:0], tp_rd_set[10:2], tp_rd_way}];
                ids_busy = ids_busy + 1;
                reads_taken = reads_taken + 1;
            end

            // Occupancy: the ingress queue's count must follow allocations and write-buffer credits
            for (k = 0; k < 4; k = k + 1) begin
                if (occupancy[k * 7 +: 7] !== occupied[k]) begin
                    $display("ERROR cycle %0d: occupancy of partition %0d is %0d, expected %0d", cycle, k, occupancy[k * 7 +: 7], occupied[k]);
                    errors = errors + 1;
                    occupied[k] = occupancy[k * 7 +: 7];
                end
                occupied[k] = occupied[k] + allocate_next[k] - wb_credit_last[k];
            end
            allocate_next = 4'd0;

            // Write beats taken
            if (wr_taken) begin
                if (!tp_wr_last) begin
                    taken_serial = current_serial;
                    p = current_address / 8192;
                    if (credits[p] == 0) begin
                        fail("bench sent a write without an ingress credit");
                    end
                    credits[p] = credits[p] - 1;
                    writes_taken = writes_taken + 1;
                    w_id[taken_serial] = current_id;
                    if (occupied[p] >= threshold_used) begin
                        w_declined[taken_serial] = 1'b1;
                        if (current_fill) begin
                            declines_expected_fill = declines_expected_fill + 1;
                        end else begin
                            declines_expected_writeback = declines_expected_writeback + 1;
                        end
                    end else begin
                        w_declined[taken_serial] = 1'b0;
                        allocate_next[p] = 1'b1;
                        ref_serial[current_address] = taken_serial;
                    end
                end else begin
                    wrsp_due[wrsp_tail % 16] = cycle + 2;
                    wrsp_id[wrsp_tail % 16] = w_id[taken_serial];
                    wrsp_declined[wrsp_tail % 16] = w_declined[taken_serial];
                    wrsp_tail = wrsp_tail + 1;
                end
            end

            // Write responses
            if (wrsp_head != wrsp_tail && wrsp_due[wrsp_head % 16] == cycle) begin
                if (!tp_wrsp_valid) begin
                    fail("write response missing two cycles after beat 1");
                end else if (tp_wrsp_id !== wrsp_id[wrsp_head % 16] || tp_wrsp_declined !== wrsp_declined[wrsp_head % 16]) begin
                    $display("ERROR cycle %0d: write response ID %0d declined %0d, expected %0d %0d", cycle, tp_wrsp_id, tp_wrsp_declined, wrsp_id[wrsp_head % 16], wrsp_declined[wrsp_head % 16]);
                    errors = errors + 1;
                end
                wrsp_head = wrsp_head + 1;
            end else if (tp_wrsp_valid) begin
                fail("write response with no write due");
            end

            // Ingress credits
            for (k = 0; k < 4; k = k + 1) begin
                if (tp_credit[k]) begin
                    credits[k] = credits[k] + 1;
                    if (credits[k] > 16) begin
                        fail("more than 16 ingress credits returned");
                    end
                end
            end
            if (declined_writeback) begin
                declines_seen_writeback = declines_seen_writeback + 1;
            end
            if (declined_fill) begin
                declines_seen_fill = declines_seen_fill + 1;
            end

            // Responses: what the merge took three cycles ago, unchanged
            k = (cycle + 5) % 8;
            if (hist_valid[k]) begin
                if (!tp_rsp_valid || tp_rsp_id !== hist_id[k] || tp_rsp_beat !== hist_beat[k] || tp_rsp_error !== hist_error[k] || tp_rsp_data !== hist_data[k]) begin
                    fail("response differs from the return beat three cycles earlier");
                end
            end else if (tp_rsp_valid) begin
                fail("response with no return beat three cycles earlier");
            end
            if (tp_rsp_valid) begin
                response_beats = response_beats + 1;
                if (!id_busy[tp_rsp_id]) begin
                    fail("response for an ID with no read outstanding");
                end else if (id_beats[tp_rsp_id][tp_rsp_beat]) begin
                    fail("beat returned twice");
                end else begin
                    if (id_expect[tp_rsp_id] != UNKNOWN) begin
                        if (tp_rsp_data !== tb_encode(id_expect[tp_rsp_id], tp_rsp_beat, id_address[tp_rsp_id] / 8192, id_address[tp_rsp_id] % 8192)) begin
                            $display("ERROR cycle %0d: read ID %0d beat %0d returned write %0d, expected %0d", cycle, tp_rsp_id, tp_rsp_beat, tp_rsp_data[31:0], id_expect[tp_rsp_id]);
                            errors = errors + 1;
                        end
                    end
                    id_beats[tp_rsp_id][tp_rsp_beat] = 1'b1;
                    if (id_beats[tp_rsp_id] == 2'b11) begin
                        id_busy[tp_rsp_id] = 1'b0;
                        ids_busy = ids_busy - 1;
                    end
                end
            end

            // Merge inputs: at most one partition returns in a cycle
            if (count4(p_ret_valid) > 1) begin
                fail("two partitions return in one cycle");
            end
            if (merge_valid !== hist_valid[(cycle + 7) % 8]) begin
                fail("merge register not loaded with the slot's return beat");
            end
            k = cycle % 8;
            hist_valid[k] = |p_ret_valid;
            for (p = 0; p < 4; p = p + 1) begin
                if (p_ret_valid[p]) begin
                    hist_id[k] = p_ret_id[6 * p +: 6];
                    hist_beat[k] = p_ret_beat[p];
                    hist_error[k] = p_ret_error[p];
                    hist_data[k] = p_ret_data[256 * p +: 256];
                end
            end

            // Slot grants
            if (count4(p_slot_grant) > 1) begin
                fail("two slots granted in one cycle");
            end
            if ((|p_slot_grant) && (|grant_last) && grant_line_last) begin
                fail("slot granted in the cycle after a line slot");
            end
            if (|(p_slot_grant & grant_last)) begin
                fail("two slots in a row to one partition");
            end
            for (p = 0; p < 4; p = p + 1) begin
                if (p_slot_grant[p]) begin
                    if (p_slot_grant_line) begin
                        line_grants[p] = line_grants[p] + 1;
                    end else begin
                        beat_grants[p] = beat_grants[p] + 1;
                    end
                    if (line_grants[p] > line_requests[p] || beat_grants[p] > beat_requests[p]) begin
                        fail("slot granted beyond the requests");
                    end
                end
                if (p_slot_req[p]) begin
                    if (p_slot_req_line[p]) begin
                        line_requests[p] = line_requests[p] + 1;
                    end else begin
                        beat_requests[p] = beat_requests[p] + 1;
                    end
                end
            end
            grant_last = p_slot_grant;
            grant_line_last = p_slot_grant_line;

            // Write bus at the partitions
            if (count4(p_wr_valid) > 1) begin
                fail("write bus beat for two partitions");
            end
            for (p = 0; p < 4; p = p + 1) begin
                if (p_wr_valid[p]) begin
                    bus_beats = bus_beats + 1;
                    if (!p_wr_last) begin
                        k = p_wr_data[31:0];
                        if (k <= 0 || k >= next_serial) begin
                            fail("write bus carries an unknown write");
                        end else if (w_seen[k] || w_declined[k] || w_address[k] != p * 8192 + p_wr_line) begin
                            $display("ERROR cycle %0d: write %0d on the bus to partition %0d line %0d (seen %0d, declined %0d)", cycle, k, p, p_wr_line, w_seen[k], w_declined[k]);
                            errors = errors + 1;
                        end else begin
                            w_seen[k] = 1'b1;
                        end
                    end
                end
            end

            // Read requests at the partitions
            if (count4(p_rd_valid) > 1) begin
                fail("read request for two partitions");
            end
            for (p = 0; p < 4; p = p + 1) begin
                if (p_rd_valid[p]) begin
                    read_outstanding[p] = read_outstanding[p] + 1;
                    if (p_rd_scrub) begin
                        if (scrubs_sent == scrubs_taken) begin
                            fail("scrub read sent that was never taken");
                        end else if (p * 8192 + p_rd_line != scrub_address[scrubs_sent % 8]) begin
                            fail("scrub read sent with the wrong line");
                        end
                        scrubs_sent = scrubs_sent + 1;
                    end
                end
                if (p_rd_credit[p]) begin
                    read_outstanding[p] = read_outstanding[p] - 1;
                end
            end

            // A read goes ahead of a scrub with credit only after a scrub
            // was the last of the two to leave
            if (scrub_taken) begin
                scrub_address[scrubs_taken % 8] = scrub_partition * 8192 + scrub_line;
                scrubs_taken = scrubs_taken + 1;
            end else if (scrub_valid && !scrub_behind_write && read_outstanding[scrub_partition] <= 11 && read_leaving && !scrub_left_last) begin
                fail("a read left the router ahead of a scrub with credit after another read");
            end
            if (scrub_taken) begin
                scrub_left_last = 1'b1;
            end else if (read_leaving) begin
                scrub_left_last = 1'b0;
            end
            if (scrub_valid && !scrub_taken) begin
                scrub_waits = scrub_waits + 1;
            end

            // Hold coverage
            if (write_held) begin
                writes_held = writes_held + 1;
            end
            if (read_held_queue) begin
                reads_held_queue = reads_held_queue + 1;
            end
            if (read_held_depart) begin
                reads_held_depart = reads_held_depart + 1;
            end
        end

        wb_credit_last = p_wb_credit;
        rst_last = units_rst;
        cycle = cycle + 1;
    end

    // Tag-pipeline driver, just after each edge
    reg force_write;
    integer force_write_address;
    reg force_read;
    integer force_read_address;
    reg force_together;
    integer write_start_cycle;
    integer read_start_cycle;

    function integer free_id;
        input integer dummy;
        integer candidate;
        integer tries;
        begin
            free_id = -1;
            candidate = below(64);
            for (tries = 0; tries < 64; tries = tries + 1) begin
                if (free_id < 0 && !id_busy[(candidate + tries) % 64]) begin
                    free_id = (candidate + tries) % 64;
                end
            end
        end
    endfunction

    function integer random_partition;
        input [3:0] mask;
        input integer need_credit;
        integer start;
        integer tries;
        integer q;
        begin
            random_partition = -1;
            start = below(4);
            for (tries = 0; tries < 4; tries = tries + 1) begin
                q = (start + tries) % 4;
                if (random_partition < 0 && mask[q] && (!need_credit || credits[q] > 0)) begin
                    random_partition = q;
                end
            end
        end
    endfunction

    task present_beat0;
        input integer address;
        begin
            current_serial = next_serial;
            next_serial = next_serial + 1;
            current_address = address;
            current_fill = below(100) < fill_percent;
            current_id = below(64);
            w_address[current_serial] = address;
            w_seen[current_serial] = 1'b0;
            w_declined[current_serial] = 1'b0;
            tp_wr_valid = 1'b1;
            tp_wr_last = 1'b0;
            tp_wr_id = current_id;
            tp_wr_fill = current_fill;
            tp_wr_set = {address[12:4], address[14:13]};
            tp_wr_way = address[3:0];
            tp_wr_data = tb_encode(current_serial, 0, address / 8192, address % 8192);
            wstate = 1;
            write_start_cycle = cycle;
        end
    endtask

    // Beat 1 carries a random header, which the block must ignore
    task present_beat1;
        begin
            tp_wr_valid = 1'b1;
            tp_wr_last = 1'b1;
            tp_wr_id = below(64);
            tp_wr_fill = below(2);
            tp_wr_set = below(2048);
            tp_wr_way = below(16);
            tp_wr_data = tb_encode(taken_serial, 1, current_address / 8192, current_address % 8192);
            wstate = 3;
        end
    endtask

    task present_read;
        input integer address;
        integer id;
        begin
            id = free_id(0);
            if (id >= 0) begin
                tp_rd_valid = 1'b1;
                tp_rd_id = id;
                tp_rd_set = {address[12:4], address[14:13]};
                tp_rd_way = address[3:0];
                read_start_cycle = cycle;
            end
        end
    endtask

    always @(posedge clk) begin
        #1;

        // Writes
        if (wr_taken) begin
            if (!tp_wr_last) begin
                if (below(100) < gap_percent) begin
                    tp_wr_valid = 1'b0;
                    wstate = 2;
                end else begin
                    present_beat1;
                end
            end else begin
                tp_wr_valid = 1'b0;
                wstate = 0;
            end
        end else if (wstate == 2 && below(100) >= gap_percent) begin
            present_beat1;
        end
        if (units_rst !== 1'b0 && wstate >= 2) begin
            tp_wr_valid = 1'b0;
            wstate = 0;
        end

        // Reads
        if (rd_taken) begin
            tp_rd_valid = 1'b0;
        end

        // New requests
        if (force_together) begin
            if (wstate == 0 && !tp_wr_valid && !tp_rd_valid && tp_rd_ready) begin
                present_beat0(force_write_address);
                present_read(force_read_address);
                force_together = 1'b0;
            end
        end else begin
            if (wstate == 0 && !tp_wr_valid) begin
                if (force_write) begin
                    if (credits[force_write_address / 8192] > 0 || units_rst) begin
                        present_beat0(force_write_address);
                        force_write = 1'b0;
                    end
                end else if (traffic && below(100) < write_percent) begin
                    p = random_partition(write_mask, 1);
                    if (p >= 0) begin
                        present_beat0(address_of(p, below(line_span)));
                    end
                end
            end
            if (!tp_rd_valid) begin
                if (force_read) begin
                    present_read(force_read_address);
                    force_read = 1'b0;
                end else if (traffic && below(100) < read_percent) begin
                    p = random_partition(read_mask, 0);
                    if (p >= 0) begin
                        present_read(address_of(p, below(line_span)));
                    end
                end
            end
        end

        // Scrubs
        if (scrub_taken) begin
            scrub_valid = 1'b0;
        end
        if (!scrub_valid && traffic && below(1000) < scrub_percent) begin
            scrub_valid = 1'b1;
            scrub_partition = below(4);
            scrub_line = (below(line_span) * 613 + 5) % 8192;
        end
    end

    // Phases
    task settle;
        integer guard;
        begin
            traffic = 1'b0;
            guard = 0;
            while (guard < 5000 && !(wstate == 0 && !tp_wr_valid && !tp_rd_valid && !scrub_valid && !force_write && !force_read && !force_together
                    && ids_busy == 0 && model_busy == 0 && occupancy == 28'd0 && credits_home && wrsp_head == wrsp_tail
                    && credits[0] == 16 && credits[1] == 16 && credits[2] == 16 && credits[3] == 16)) begin
                @(posedge clk);
                guard = guard + 1;
            end
            if (guard == 5000) begin
                fail("block did not go idle with every credit home");
                $display("  ids busy %0d, model busy %0d, occupancy %h, credits %0d %0d %0d %0d, home %0d", ids_busy, model_busy, occupancy,
                    credits[0], credits[1], credits[2], credits[3], credits_home);
            end
            repeat (4) @(posedge clk);
        end
    endtask

    task defaults;
        begin
            write_percent = 0;
            read_percent = 0;
            gap_percent = 0;
            fill_percent = 30;
            scrub_percent = 0;
            line_span = 4096;
            write_mask = 4'b1111;
            read_mask = 4'b1111;
            split_percent = 8'd0;
            max_delay = 8'd4;
            hold_write_credits = 4'd0;
            hold_read_credits = 4'd0;
        end
    endtask

    task run_cycles;
        input integer count;
        begin
            repeat (count) @(posedge clk);
        end
    endtask

    task wait_write_presented;
        begin
            while (force_write || force_together) begin
                @(posedge clk);
                #2;
            end
        end
    endtask

    integer start_cycle;
    integer start_beats;
    integer offset;
    integer repeat_index;
    integer held_before;
    integer round_partition;
    integer read_index;
    integer address;

    initial begin
        seed = 7;
        if ($value$plusargs("seed=%d", seed)) begin
            $display("seed %0d", seed);
        end
        cycle = 0;
        errors = 0;
        next_serial = 1;
        wstate = 0;
        threshold = 7'd64;
        traffic = 1'b0;
        force_write = 1'b0;
        force_read = 1'b0;
        force_together = 1'b0;
        tp_wr_valid = 1'b0;
        tp_wr_last = 1'b0;
        tp_rd_valid = 1'b0;
        scrub_valid = 1'b0;
        scrub_partition = 2'd0;
        scrub_line = 13'd0;
        rst_last = 1'b0;
        bus_beats = 0;
        response_beats = 0;
        reads_taken = 0;
        writes_taken = 0;
        declines_expected_writeback = 0;
        declines_expected_fill = 0;
        declines_seen_writeback = 0;
        declines_seen_fill = 0;
        writes_held = 0;
        reads_held_queue = 0;
        reads_held_depart = 0;
        scrubs_taken = 0;
        scrub_left_last = 1'b1;
        scrubs_sent = 0;
        scrub_waits = 0;
        first_cycle_transfers = 0;
        for (k = 0; k < 4; k = k + 1) begin
            line_requests[k] = 0;
            beat_requests[k] = 0;
            line_grants[k] = 0;
            beat_grants[k] = 0;
        end
        for (k = 0; k < ADDRESSES; k = k + 1) begin
            ref_serial[k] = 0;
        end
        clear_scoreboard;
        defaults;

        // Reset, with a write and a read waiting for the first ready cycle
        rst_n = 1'b1;
        #2 rst_n = 1'b0;
        while (units_rst !== 1'b1) begin
            @(posedge clk);
        end
        force_write = 1'b1;
        force_write_address = address_of(1, 3);
        force_read = 1'b1;
        force_read_address = address_of(2, 9);
        run_cycles(4);
        #3 rst_n = 1'b1;
        run_cycles(10);
        settle;
        if (first_cycle_transfers != 1) begin
            fail("the waiting write and read were not taken in the first ready cycle");
        end

        // Steady write stream: the drain must keep up at one beat a cycle
        $display("phase at cycle %0d: steady writes", cycle);
        defaults;
        write_percent = 100;
        max_delay = 8'd8;
        traffic = 1'b1;
        run_cycles(300);
        start_cycle = cycle;
        start_beats = bus_beats;
        run_cycles(4000);
        $display("  write bus beats per cycle %0d.%03d", (bus_beats - start_beats) / (cycle - start_cycle), ((bus_beats - start_beats) * 1000 / (cycle - start_cycle)) % 1000);
        if ((bus_beats - start_beats) * 100 < (cycle - start_cycle) * 98) begin
            fail("drain below 0.98 beats a cycle under a steady write stream");
        end
        settle;

        // Steady read stream
        $display("phase at cycle %0d: steady reads", cycle);
        defaults;
        read_percent = 100;
        traffic = 1'b1;
        run_cycles(300);
        start_cycle = cycle;
        start_beats = response_beats;
        run_cycles(4000);
        $display("  response beats per cycle %0d.%03d", (response_beats - start_beats) / (cycle - start_cycle), ((response_beats - start_beats) * 1000 / (cycle - start_cycle)) % 1000);
        if ((response_beats - start_beats) * 100 < (cycle - start_cycle) * 98) begin
            fail("responses below 0.98 beats a cycle under a steady read stream");
        end
        settle;

        // A read taken with a write's beat 0 to its line is ordered first
        $display("phase at cycle %0d: read and write of one line in one cycle", cycle);
        defaults;
        // In odd rounds the read finds no read-queue credit, so it is still
        // waiting when the write's beat 0 is in the port register.
        held_before = writes_held;
        for (repeat_index = 0; repeat_index < 8; repeat_index = repeat_index + 1) begin
            round_partition = repeat_index % 4;
            address = address_of(round_partition, 100 + repeat_index);
            force_write_address = address;
            force_write = 1'b1;
            settle;
            if (repeat_index % 2 == 1) begin
                hold_read_credits[round_partition] = 1'b1;
                for (read_index = 0; read_index < 16; read_index = read_index + 1) begin
                    force_read_address = address_of(round_partition, 120 + read_index);
                    force_read = 1'b1;
                    @(posedge clk);
                    while (force_read || tp_rd_valid) begin
                        @(posedge clk);
                    end
                end
            end
            force_write_address = address;
            force_read_address = address;
            force_together = 1'b1;
            run_cycles(30);
            hold_read_credits = 4'd0;
            settle;
        end
        if (writes_held - held_before != 4) begin
            fail("a write taken with a blocked read of its line was not held");
        end

        // A read taken k cycles after a write's beat 0, across the delay line
        $display("phase at cycle %0d: read after write at every distance", cycle);
        for (offset = 0; offset < 12; offset = offset + 1) begin
            for (repeat_index = 0; repeat_index < 4; repeat_index = repeat_index + 1) begin
                address = address_of(repeat_index, 200 + offset);
                force_write_address = address;
                force_write = 1'b1;
                wait_write_presented;
                repeat (offset) @(posedge clk);
                #2;
                force_read_address = address;
                force_read = 1'b1;
                settle;
            end
        end
        if (WR_BUS_STAGES > RD_BUS_STAGES && reads_held_depart == 0) begin
            fail("no read was held by the delay line");
        end

        // A read waits for a read-queue credit and a write to its line arrives
        $display("phase at cycle %0d: write held behind a waiting read", cycle);
        defaults;
        max_delay = 8'd2;
        held_before = writes_held;
        hold_read_credits = 4'b0001;
        for (repeat_index = 0; repeat_index < 16; repeat_index = repeat_index + 1) begin
            force_read_address = address_of(0, 300 + repeat_index);
            force_read = 1'b1;
            @(posedge clk);
            while (force_read || tp_rd_valid) begin
                @(posedge clk);
            end
        end
        force_read_address = address_of(0, 400);
        force_read = 1'b1;
        run_cycles(4);
        force_write_address = address_of(0, 400);
        force_write = 1'b1;
        run_cycles(6);
        force_write_address = address_of(0, 401);
        force_write = 1'b1;
        run_cycles(40);
        hold_read_credits = 4'd0;
        settle;
        if (writes_held == held_before) begin
            fail("the write was not held behind the waiting read");
        end

        // A write waits for a write-buffer credit and a read of its line arrives
        $display("phase at cycle %0d: read held behind a queued write", cycle);
        defaults;
        held_before = reads_held_queue;
        hold_write_credits = 4'b0010;
        for (repeat_index = 0; repeat_index < 62; repeat_index = repeat_index + 1) begin
            force_write_address = address_of(1, 500 + repeat_index);
            force_write = 1'b1;
            wait_write_presented;
            @(posedge clk);
        end
        force_read_address = address_of(1, 561);
        force_read = 1'b1;
        run_cycles(20);
        hold_write_credits = 4'd0;
        settle;
        if (reads_held_queue == held_before) begin
            fail("the read was not held behind the queued write");
        end

        // Declines at the threshold, counted by kind
        $display("phase at cycle %0d: declines", cycle);
        defaults;
        fill_percent = 50;
        hold_write_credits = 4'b0100;
        for (repeat_index = 0; repeat_index < 75; repeat_index = repeat_index + 1) begin
            force_write_address = address_of(2, 600 + repeat_index % 20);
            force_write = 1'b1;
            wait_write_presented;
        end
        force_read_address = address_of(2, 600 + 74 % 20);
        force_read = 1'b1;
        run_cycles(30);
        hold_write_credits = 4'd0;
        settle;
        if (steerable) begin
            threshold = 7'd0;
            for (repeat_index = 0; repeat_index < 10; repeat_index = repeat_index + 1) begin
                force_write_address = address_of(repeat_index % 4, 700 + repeat_index);
                force_write = 1'b1;
                wait_write_presented;
            end
            settle;
            threshold = 7'd127;
            hold_write_credits = 4'b1000;
            for (repeat_index = 0; repeat_index < 76; repeat_index = repeat_index + 1) begin
                force_write_address = address_of(3, 800 + repeat_index);
                force_write = 1'b1;
                wait_write_presented;
            end
            run_cycles(20);
            hold_write_credits = 4'd0;
            settle;
            threshold = 7'd64;
            run_cycles(4);
        end
        if (declines_expected_writeback == 0 || declines_expected_fill == 0) begin
            fail("decline phase declined no writeback or no fill");
        end

        // Mixed traffic on a few hot lines
        $display("phase at cycle %0d: mixed traffic", cycle);
        defaults;
        write_percent = 45;
        read_percent = 60;
        gap_percent = 20;
        line_span = 6;
        split_percent = 8'd25;
        max_delay = 8'd12;
        scrub_percent = steerable ? 20 : 0;
        traffic = 1'b1;
        for (repeat_index = 0; repeat_index < 40; repeat_index = repeat_index + 1) begin
            hold_write_credits = below(16) & below(16);
            hold_read_credits = below(16) & below(16);
            if (steerable) begin
                threshold = 40 + below(40);
            end
            run_cycles(400);
            hold_write_credits = 4'd0;
            hold_read_credits = 4'd0;
            run_cycles(100);
        end
        settle;
        threshold = 7'd64;
        if (steerable && scrubs_sent == 0) begin
            fail("no scrub read was sent");
        end

        // Core reset in mid-traffic, long and one cycle short
        $display("phase at cycle %0d: reset in traffic", cycle);
        defaults;
        write_percent = 60;
        read_percent = 60;
        line_span = 16;
        split_percent = 8'd20;
        traffic = 1'b1;
        for (repeat_index = 0; repeat_index < 6; repeat_index = repeat_index + 1) begin
            run_cycles(150 + below(100));
            #3 rst_n = 1'b0;
            if (repeat_index % 2 == 0) begin
                run_cycles(1);
            end else begin
                run_cycles(8);
            end
            #3 rst_n = 1'b1;
            run_cycles(200);
        end
        settle;
        if (first_cycle_transfers < 4) begin
            fail("too few transfers in the first cycle after a reset");
        end

        // Summary
        if (declines_seen_writeback != declines_expected_writeback || declines_seen_fill != declines_expected_fill) begin
            $display("ERROR: decline pulses %0d writebacks %0d fills, expected %0d %0d", declines_seen_writeback, declines_seen_fill,
                declines_expected_writeback, declines_expected_fill);
            errors = errors + 1;
        end
        for (k = 0; k < 4; k = k + 1) begin
            if (line_grants[k] != line_requests[k] || beat_grants[k] != beat_requests[k]) begin
                $display("ERROR: partition %0d slots granted %0d/%0d of %0d/%0d requested", k, line_grants[k], beat_grants[k], line_requests[k], beat_requests[k]);
                errors = errors + 1;
            end
        end
        if (scrubs_sent != scrubs_taken) begin
            fail("scrub reads taken and sent differ");
        end
        errors = errors + model_errors;
        $display("writes %0d, reads %0d, declined %0d writebacks %0d fills, scrubs %0d", writes_taken, reads_taken,
            declines_seen_writeback, declines_seen_fill, scrubs_sent);
        $display("holds: writes %0d, reads by queue %0d cycles, reads by delay line %0d cycles; scrub waits %0d cycles", writes_held,
            reads_held_queue, reads_held_depart, scrub_waits);
        $display("slots: line %0d %0d %0d %0d, beat %0d %0d %0d %0d", line_grants[0], line_grants[1], line_grants[2], line_grants[3],
            beat_grants[0], beat_grants[1], beat_grants[2], beat_grants[3]);
        if (errors == 0) begin
            $display("PASS %0d cycles", cycle);
        end else begin
            $display("FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #20000000;
        $display("FAIL time-out");
        $finish;
    end

endmodule
