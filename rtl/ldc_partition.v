// One partition of Shale-LDC: port registers around the write buffer, the
// bank scheduler, the BCH encoder and decoder. Every input is registered at
// the boundary (the reset too, so the logic leaves reset one cycle after the
// pin) and every output comes from a register.
module ldc_partition #(
    parameter LOCATOR_WIDTH = 32
) (
    input clk,
    input rst,
    input scan_en,
    input [3:0] scan_in,
    output [3:0] scan_out,

    input wr_valid,
    input wr_last,
    input [12:0] wr_line,
    input [255:0] wr_data,
    output wb_credit,

    input rd_valid,
    input [5:0] rd_id,
    input [12:0] rd_line,
    input rd_scrub,
    output rd_credit,

    output slot_req,
    output slot_req_line,
    input slot_grant,
    input slot_grant_line,

    output reg ret_valid,
    output reg [5:0] ret_id,
    output reg ret_beat,
    output reg ret_error,
    output reg [255:0] ret_data,

    output evt_valid,
    output evt_uncorrectable,
    output evt_scrub,
    output evt_beat,
    output [12:0] evt_line,

    output mram_cmd_valid,
    output mram_cmd_write,
    output [2:0] mram_cmd_bank,
    output [9:0] mram_cmd_row,
    output reg [274:0] mram_wdata,
    input [274:0] mram_rdata,
    input mram_rvalid
);

    // Scan chains are stitched by the flow
    assign scan_out = 4'd0;

    // Input registers
    reg rst_q;
    reg wr_valid_q;
    reg wr_last_q;
    reg [12:0] wr_line_q;
    reg [255:0] wr_data_q;
    reg rd_valid_q;
    reg [5:0] rd_id_q;
    reg [12:0] rd_line_q;
    reg rd_scrub_q;
    reg slot_grant_q;
    reg slot_grant_line_q;
    reg [274:0] mram_rdata_q;
    reg mram_rvalid_q;

    always @(posedge clk) begin
        rst_q <= rst;
        wr_valid_q <= wr_valid;
        wr_last_q <= wr_last;
        wr_line_q <= wr_line;
        wr_data_q <= wr_data;
        rd_valid_q <= rd_valid;
        rd_id_q <= rd_id;
        rd_line_q <= rd_line;
        rd_scrub_q <= rd_scrub;
        slot_grant_q <= slot_grant;
        slot_grant_line_q <= slot_grant_line;
        mram_rdata_q <= mram_rdata;
        mram_rvalid_q <= mram_rvalid;
    end

    // Connections between the units
    wire rd_hit;
    wire [5:0] rd_hit_entry;
    wire fwd_start;
    wire [5:0] fwd_entry;
    wire fwd_keep_pin;
    wire fwd_release;
    wire fwd_advance;
    wire fwd_loaded;
    wire [255:0] fwd_data;
    wire [7:0] bank_ready;
    wire drain_blocked;
    wire write_issue;
    wire [12:0] drain_line;
    wire staged_loaded;
    wire [12:0] staged_line;
    wire [255:0] staged_data;
    wire restore_start;
    wire [12:0] restore_line;
    wire restore_port;
    wire restore_finish;
    wire restore_drop;
    wire restore_ready;
    wire restore_want;
    wire restore_want_beat_next;
    wire restore_copied;
    wire dec_in_valid;
    wire dec_in_beat;
    wire [1:0] dec_in_line;
    wire fast_valid;
    wire fast_beat;
    wire [1:0] fast_line;
    wire [255:0] fast_data;
    wire fast_clean;
    wire done_valid;
    wire [1:0] done_line;
    wire done_beat;
    wire done_uncorrectable;
    wire [1:0] buffer_read_line;
    wire buffer_read_beat;
    wire [255:0] buffer_read_data;
    wire ret_load;
    wire [2:0] ret_source;
    wire [5:0] ret_load_id;
    wire ret_load_beat;
    wire ret_load_error;
    wire [274:0] codeword;

    ldc_write_buffer u_write_buffer (
        .clk(clk),
        .rst(rst_q),
        .scan_en(scan_en),
        .wr_valid(wr_valid_q),
        .wr_last(wr_last_q),
        .wr_line(wr_line_q),
        .wr_data(wr_data_q),
        .wb_credit(wb_credit),
        .rd_valid(rd_valid_q),
        .rd_scrub(rd_scrub_q),
        .rd_line(rd_line_q),
        .rd_hit(rd_hit),
        .rd_hit_entry(rd_hit_entry),
        .fwd_start(fwd_start),
        .fwd_entry(fwd_entry),
        .fwd_keep_pin(fwd_keep_pin),
        .fwd_release(fwd_release),
        .fwd_advance(fwd_advance),
        .fwd_loaded(fwd_loaded),
        .fwd_data(fwd_data),
        .bank_ready(bank_ready),
        .drain_blocked(drain_blocked),
        .write_issue(write_issue),
        .drain_line(drain_line),
        .staged_loaded(staged_loaded),
        .staged_line(staged_line),
        .staged_data(staged_data),
        .restore_start(restore_start),
        .restore_line(restore_line),
        .restore_port(restore_port),
        .restore_data(buffer_read_data),
        .restore_finish(restore_finish),
        .restore_drop(restore_drop),
        .restore_ready(restore_ready),
        .restore_want(restore_want),
        .restore_want_beat_next(restore_want_beat_next),
        .restore_copied(restore_copied)
    );

    ldc_bank_scheduler u_bank_scheduler (
        .clk(clk),
        .rst(rst_q),
        .scan_en(scan_en),
        .rd_valid(rd_valid_q),
        .rd_id(rd_id_q),
        .rd_line(rd_line_q),
        .rd_scrub(rd_scrub_q),
        .rd_hit(rd_hit),
        .rd_hit_entry(rd_hit_entry),
        .wr_valid(wr_valid_q),
        .wr_last(wr_last_q),
        .wr_line(wr_line_q),
        .rd_credit(rd_credit),
        .slot_req(slot_req),
        .slot_req_line(slot_req_line),
        .slot_grant(slot_grant_q),
        .slot_grant_line(slot_grant_line_q),
        .mram_cmd_valid(mram_cmd_valid),
        .mram_cmd_write(mram_cmd_write),
        .mram_cmd_bank(mram_cmd_bank),
        .mram_cmd_row(mram_cmd_row),
        .mram_rvalid(mram_rvalid_q),
        .dec_in_valid(dec_in_valid),
        .dec_in_beat(dec_in_beat),
        .dec_in_line(dec_in_line),
        .fast_valid(fast_valid),
        .fast_beat(fast_beat),
        .fast_line(fast_line),
        .fast_clean(fast_clean),
        .done_valid(done_valid),
        .done_line(done_line),
        .done_beat(done_beat),
        .done_uncorrectable(done_uncorrectable),
        .buffer_read_line(buffer_read_line),
        .buffer_read_beat(buffer_read_beat),
        .ret_load(ret_load),
        .ret_source(ret_source),
        .ret_load_id(ret_load_id),
        .ret_load_beat(ret_load_beat),
        .ret_load_error(ret_load_error),
        .evt_valid(evt_valid),
        .evt_uncorrectable(evt_uncorrectable),
        .evt_scrub(evt_scrub),
        .evt_beat(evt_beat),
        .evt_line(evt_line),
        .fwd_start(fwd_start),
        .fwd_entry(fwd_entry),
        .fwd_keep_pin(fwd_keep_pin),
        .fwd_release(fwd_release),
        .fwd_advance(fwd_advance),
        .fwd_loaded(fwd_loaded),
        .bank_ready(bank_ready),
        .drain_blocked(drain_blocked),
        .write_issue(write_issue),
        .drain_line(drain_line),
        .staged_loaded(staged_loaded),
        .staged_line(staged_line),
        .restore_start(restore_start),
        .restore_line(restore_line),
        .restore_port(restore_port),
        .restore_finish(restore_finish),
        .restore_drop(restore_drop),
        .restore_ready(restore_ready),
        .restore_want(restore_want),
        .restore_want_beat_next(restore_want_beat_next),
        .restore_copied(restore_copied)
    );

    ldc_bch_decoder #(
        .LOCATOR_WIDTH(LOCATOR_WIDTH)
    ) u_decoder (
        .clk(clk),
        .rst(rst_q),
        .scan_en(scan_en),
        .in_valid(dec_in_valid),
        .in_beat(dec_in_beat),
        .in_line(dec_in_line),
        .in_codeword(mram_rdata_q),
        .fast_valid(fast_valid),
        .fast_beat(fast_beat),
        .fast_line(fast_line),
        .fast_data(fast_data),
        .fast_clean(fast_clean),
        .done_valid(done_valid),
        .done_line(done_line),
        .done_beat(done_beat),
        .done_uncorrectable(done_uncorrectable),
        .read_line(buffer_read_line),
        .read_beat(buffer_read_beat),
        .read_data(buffer_read_data)
    );

    ldc_bch_encoder u_encoder (
        .data(staged_data),
        .codeword(codeword)
    );

    // Write codeword: beat 0 with the command, beat 1 in the next cycle
    always @(posedge clk) begin
        mram_wdata <= codeword;
    end

    // Return output register
    always @(posedge clk) begin
        if (rst_q) begin
            ret_valid <= 1'b0;
            ret_id <= 6'd0;
            ret_beat <= 1'b0;
            ret_error <= 1'b0;
        end else begin
            ret_valid <= ret_load;
            if (ret_load) begin
                ret_id <= ret_load_id;
                ret_beat <= ret_load_beat;
                ret_error <= ret_load_error;
            end
        end
    end

    // One-hot source select, a single AND-OR level
    always @(posedge clk) begin
        ret_data <= ({256{ret_source[0]}} & fast_data) | ({256{ret_source[1]}} & buffer_read_data) | ({256{ret_source[2]}} & fwd_data);
    end

endmodule
