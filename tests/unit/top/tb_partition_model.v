// Behavioural model of one partition's north-edge ports for the top's unit
// testbench. It keeps the serial of the latest write to each line, answers
// reads in the slots it is granted and checks what the top sends it.
`timescale 1ns / 1ps

module tb_partition_model #(
    parameter PARTITION = 0,
    parameter SEED = 1
) (
    input clk,
    input rst,
    input hold_write_credits,
    input hold_read_credits,
    input [7:0] split_percent,
    input [7:0] max_delay,

    input wr_valid,
    input wr_last,
    input [12:0] wr_line,
    input [255:0] wr_data,
    output reg wb_credit,
    input rd_valid,
    input [5:0] rd_id,
    input [12:0] rd_line,
    input rd_scrub,
    output reg rd_credit,
    output reg slot_req,
    output reg slot_req_line,
    input slot_grant,
    input slot_grant_line,
    output reg ret_valid,
    output reg [5:0] ret_id,
    output reg ret_beat,
    output reg ret_error,
    output reg [255:0] ret_data,

    output reg [31:0] errors,
    output reg [31:0] write_lines_held,
    output reg [31:0] busy
);

`include "tb_top_encode.vh"

    localparam RING = 64;

    integer now;
    integer seed;
    integer mem [0:8191];
    integer k;
    integer e;
    integer idx;
    integer serial;
    integer mask;
    integer defer;

    // Write in progress
    reg beat1_due;
    integer beat1_serial;
    integer beat1_line;

    // Credit returns, each with the cycle it falls due
    integer wb_due [0:RING - 1];
    integer wb_head;
    integer wb_tail;
    integer rd_due [0:RING - 1];
    integer rd_head;
    integer rd_tail;

    // Read queue
    reg entry_used [0:15];
    integer entry_id [0:15];
    integer entry_serial [0:15];
    integer entry_line [0:15];
    reg entry_scrub [0:15];
    integer entry_left [0:15];
    integer entry_defer [0:15];
    integer entries_used;

    // Slots still to request (kind 1 line with a mask of carried beats, kind 0 one beat)
    integer need_entry [0:RING - 1];
    integer need_kind [0:RING - 1];
    integer need_arg [0:RING - 1];
    integer need_head;
    integer need_tail;

    // Requested slots of each kind, in request order
    integer line_entry [0:RING - 1];
    integer line_mask [0:RING - 1];
    integer line_head;
    integer line_tail;
    integer beat_entry [0:RING - 1];
    integer beat_index [0:RING - 1];
    integer beat_head;
    integer beat_tail;
    integer requests_out;

    // Slot plan by cycle
    reg plan_used [0:RING - 1];
    integer plan_entry [0:RING - 1];
    integer plan_beat [0:RING - 1];
    integer plan_defer [0:RING - 1];
    reg plan_scrub [0:RING - 1];

    function integer below;
        input integer limit;
        begin
            below = ($random(seed) & 32'h7fffffff) % limit;
        end
    endfunction

    task clear_state;
        begin
            beat1_due = 1'b0;
            wb_head = 0;
            wb_tail = 0;
            rd_head = 0;
            rd_tail = 0;
            need_head = 0;
            need_tail = 0;
            line_head = 0;
            line_tail = 0;
            beat_head = 0;
            beat_tail = 0;
            requests_out = 0;
            entries_used = 0;
            write_lines_held = 0;
            for (k = 0; k < 16; k = k + 1) begin
                entry_used[k] = 1'b0;
            end
            for (k = 0; k < RING; k = k + 1) begin
                plan_used[k] = 1'b0;
            end
        end
    endtask

    task plan_slot;
        input integer cycle;
        input integer entry;
        input integer beat;
        input integer deferred;
        input scrub;
        begin
            if (plan_used[cycle % RING]) begin
                $display("ERROR partition %0d cycle %0d: two slots return in cycle %0d", PARTITION, now, cycle);
                errors = errors + 1;
            end
            plan_used[cycle % RING] = 1'b1;
            plan_entry[cycle % RING] = entry;
            plan_beat[cycle % RING] = beat;
            plan_defer[cycle % RING] = deferred;
            plan_scrub[cycle % RING] = scrub;
        end
    endtask

    task push_need;
        input integer entry;
        input integer kind;
        input integer argument;
        begin
            need_entry[need_tail % RING] = entry;
            need_kind[need_tail % RING] = kind;
            need_arg[need_tail % RING] = argument;
            need_tail = need_tail + 1;
        end
    endtask

    initial begin
        seed = SEED;
        now = 0;
        errors = 0;
        busy = 0;
        wb_credit = 1'b0;
        rd_credit = 1'b0;
        slot_req = 1'b0;
        slot_req_line = 1'b0;
        ret_valid = 1'b0;
        ret_id = 6'd0;
        ret_beat = 1'b0;
        ret_error = 1'b0;
        ret_data = 256'd0;
        for (k = 0; k < 8192; k = k + 1) begin
            mem[k] = 0;
        end
        clear_state;
    end

    always @(posedge clk) begin
        if (rst) begin
            clear_state;
            wb_credit <= 1'b0;
            rd_credit <= 1'b0;
            slot_req <= 1'b0;
            ret_valid <= 1'b0;
        end else begin
            // Write bus
            if (beat1_due) begin
                if (wr_valid && wr_last) begin
                    if (wr_data !== tb_encode(beat1_serial, 1, PARTITION, beat1_line)) begin
                        $display("ERROR partition %0d cycle %0d: beat 1 data of write %0d", PARTITION, now, beat1_serial);
                        errors = errors + 1;
                    end
                    wb_due[wb_tail % RING] = now + 1 + below(max_delay + 1);
                    wb_tail = wb_tail + 1;
                end else begin
                    $display("ERROR partition %0d cycle %0d: beat 1 did not follow beat 0", PARTITION, now);
                    errors = errors + 1;
                end
                beat1_due = 1'b0;
            end else if (wr_valid && wr_last) begin
                $display("ERROR partition %0d cycle %0d: beat 1 without beat 0", PARTITION, now);
                errors = errors + 1;
            end

            if (wr_valid && !wr_last) begin
                serial = wr_data[31:0];
                if (wr_data !== tb_encode(serial, 0, PARTITION, wr_line)) begin
                    $display("ERROR partition %0d cycle %0d: beat 0 data or line of write %0d", PARTITION, now, serial);
                    errors = errors + 1;
                end
                if (rd_valid && rd_line == wr_line) begin
                    $display("ERROR partition %0d cycle %0d: a read (scrub %0d) and a write of line %0d reach the CAM together", PARTITION, now, rd_scrub, wr_line);
                    errors = errors + 1;
                end
                mem[wr_line] = serial;
                beat1_due = 1'b1;
                beat1_serial = serial;
                beat1_line = wr_line;
                write_lines_held = write_lines_held + 1;
                if (write_lines_held > 60) begin
                    $display("ERROR partition %0d cycle %0d: more than 60 write-buffer lines without credit", PARTITION, now);
                    errors = errors + 1;
                end
            end

            // Read requests
            if (rd_valid) begin
                if (entries_used + (rd_tail - rd_head) >= 16) begin
                    $display("ERROR partition %0d cycle %0d: read sent without a read-queue credit", PARTITION, now);
                    errors = errors + 1;
                end
                e = -1;
                for (k = 15; k >= 0; k = k - 1) begin
                    if (!entry_used[k]) begin
                        e = k;
                    end
                end
                if (e < 0) begin
                    $display("ERROR partition %0d cycle %0d: read queue overflow", PARTITION, now);
                    errors = errors + 1;
                end else begin
                    entry_used[e] = 1'b1;
                    entries_used = entries_used + 1;
                    entry_id[e] = rd_id;
                    entry_line[e] = rd_line;
                    entry_scrub[e] = rd_scrub;
                    entry_serial[e] = mem[rd_line];
                    entry_defer[e] = -1;
                    if (rd_scrub) begin
                        entry_left[e] = 1;
                        push_need(e, 1, 0);
                    end else begin
                        entry_left[e] = 2;
                        mask = 3;
                        if (below(100) < split_percent) begin
                            defer = below(2);
                            entry_defer[e] = defer;
                            mask = 3 - (1 << defer);
                        end
                        push_need(e, 1, mask);
                    end
                end
            end

            // Grants
            if (slot_grant) begin
                if (requests_out == 0) begin
                    $display("ERROR partition %0d cycle %0d: slot granted with no request outstanding", PARTITION, now);
                    errors = errors + 1;
                end else begin
                    requests_out = requests_out - 1;
                end
                if (slot_grant_line) begin
                    if (line_head == line_tail) begin
                        $display("ERROR partition %0d cycle %0d: line slot granted without a line request", PARTITION, now);
                        errors = errors + 1;
                    end else begin
                        e = line_entry[line_head % RING];
                        mask = line_mask[line_head % RING];
                        line_head = line_head + 1;
                        plan_slot(now + 9, e, (mask & 1) ? 0 : -1, -1, entry_scrub[e]);
                        plan_slot(now + 10, e, (mask & 2) ? 1 : -1, entry_scrub[e] ? -1 : entry_defer[e], 1'b0);
                    end
                end else begin
                    if (beat_head == beat_tail) begin
                        $display("ERROR partition %0d cycle %0d: beat slot granted without a beat request", PARTITION, now);
                        errors = errors + 1;
                    end else begin
                        e = beat_entry[beat_head % RING];
                        plan_slot(now + 9, e, beat_index[beat_head % RING], -1, 1'b0);
                        beat_head = beat_head + 1;
                    end
                end
            end

            // Return beats for the next cycle
            idx = (now + 1) % RING;
            ret_valid <= 1'b0;
            if (plan_used[idx]) begin
                e = plan_entry[idx];
                mask = entry_left[e];
                if (plan_beat[idx] >= 0) begin
                    ret_valid <= 1'b1;
                    ret_id <= entry_id[e];
                    ret_beat <= plan_beat[idx];
                    ret_error <= (plan_beat[idx] == entry_defer[e]) ? below(2) : 1'b0;
                    ret_data <= tb_encode(entry_serial[e], plan_beat[idx], PARTITION, entry_line[e]);
                    entry_left[e] = entry_left[e] - 1;
                end
                if (plan_scrub[idx]) begin
                    entry_left[e] = entry_left[e] - 1;
                end
                if (plan_defer[idx] >= 0) begin
                    push_need(e, 0, plan_defer[idx]);
                end
                if (entry_left[e] == 0 && mask != 0) begin
                    entry_used[e] = 1'b0;
                    entries_used = entries_used - 1;
                    rd_due[rd_tail % RING] = now + 2 + below(max_delay + 1);
                    rd_tail = rd_tail + 1;
                end
                plan_used[idx] = 1'b0;
            end

            // Slot request
            slot_req <= 1'b0;
            if (requests_out < 4 && need_head != need_tail) begin
                e = need_entry[need_head % RING];
                if (need_kind[need_head % RING] == 1) begin
                    line_entry[line_tail % RING] = e;
                    line_mask[line_tail % RING] = need_arg[need_head % RING];
                    line_tail = line_tail + 1;
                end else begin
                    beat_entry[beat_tail % RING] = e;
                    beat_index[beat_tail % RING] = need_arg[need_head % RING];
                    beat_tail = beat_tail + 1;
                end
                slot_req <= 1'b1;
                slot_req_line <= (need_kind[need_head % RING] == 1);
                need_head = need_head + 1;
                requests_out = requests_out + 1;
            end

            // Credit returns
            wb_credit <= 1'b0;
            if (!hold_write_credits && wb_head != wb_tail && wb_due[wb_head % RING] <= now + 1) begin
                wb_credit <= 1'b1;
                wb_head = wb_head + 1;
                write_lines_held = write_lines_held - 1;
            end
            rd_credit <= 1'b0;
            if (!hold_read_credits && rd_head != rd_tail && rd_due[rd_head % RING] <= now + 1) begin
                rd_credit <= 1'b1;
                rd_head = rd_head + 1;
            end
        end
        busy = entries_used + (rd_tail - rd_head) + (wb_tail - wb_head) + (beat1_due ? 1 : 0);
        now = now + 1;
    end

endmodule
