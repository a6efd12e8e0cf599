// Ingress write queue. Write beats are registered at the pins, and beat 0
// declines the line when its partition's occupancy has reached the threshold.
// Accepted lines wait in four 16-line queues held in two SRAMs (beat 0 in one,
// beat 1 in the other) and drain in turn onto the write bus, one beat a cycle.
// A queue drains only while we hold a write-buffer credit for its partition
// and its head is not held behind an earlier read in the router.
module ldc_ingress_queue (
    input clk,
    input rst,
    input rst_next,
    input scan_en,

    input tp_wr_valid,
    output tp_wr_ready,
    input [5:0] tp_wr_id,
    input tp_wr_fill,
    input [10:0] tp_wr_set,
    input [3:0] tp_wr_way,
    input tp_wr_last,
    input [255:0] tp_wr_data,
    output tp_wrsp_valid,
    output [5:0] tp_wrsp_id,
    output tp_wrsp_declined,
    output [3:0] tp_credit,

    input [6:0] decline_threshold,
    output [27:0] occupancy,
    output declined_writeback,
    output declined_fill,

    output arrival_valid,
    output [1:0] arrival_partition,
    output [12:0] arrival_line,
    input arrival_hold,
    input hold_release,
    output [63:0] queue_valid,
    output [831:0] queue_line,
    output depart_valid,
    output [1:0] depart_partition,
    output [12:0] depart_line,

    output [3:0] bus_valid,
    output bus_last,
    output [12:0] bus_line,
    output [255:0] bus_data,
    input [3:0] wb_credit
);

    localparam [5:0] WB_CREDITS = 6'd60;

    // Port registers
    reg pin_valid;
    reg pin_last;
    reg [5:0] pin_id;
    reg pin_fill;
    reg [10:0] pin_set;
    reg [3:0] pin_way;
    reg [255:0] pin_data;

    always @(posedge clk) begin
        pin_valid <= tp_wr_valid;
        pin_last <= tp_wr_last;
        pin_id <= tp_wr_id;
        pin_fill <= tp_wr_fill;
        pin_set <= tp_wr_set;
        pin_way <= tp_wr_way;
        pin_data <= tp_wr_data;
    end

    // Ready
    // Ready falls one edge before the core units see reset, so no beat is
    // taken at the edge where they enter it, and rises as they leave it.
    reg ready;
    reg ready_seen;

    always @(posedge clk) begin
        ready <= ~rst_next;
    end

    always @(posedge clk) begin
        if (rst) begin
            ready_seen <= 1'b0;
        end else begin
            ready_seen <= ready;
        end
    end

    assign tp_wr_ready = ready;

    // Beat in the port register
    reg mid;
    reg [1:0] current_partition;
    reg current_declined;
    reg [5:0] current_id;

    wire beat = pin_valid & ready_seen;
    wire beat0 = beat & ~pin_last;
    wire beat1 = beat & pin_last & mid;
    wire [1:0] partition = pin_set[1:0];
    wire [12:0] line = {pin_set[10:2], pin_way};

    // Between the beats of a line, beat 1 can arrive in any cycle and then
    // needs the beat 1 SRAM in the next one, so no drain may start.
    wire mid_now = beat0 | (mid & ~beat1);

    // Decline
    wire [27:0] occupied_all;
    wire [6:0] arrival_occupied = occupied_all[partition * 7 +: 7];
    wire decline = arrival_occupied >= decline_threshold;
    wire write0 = beat0 & ~decline;
    wire write1 = beat1 & ~current_declined;

    always @(posedge clk) begin
        if (rst) begin
            mid <= 1'b0;
        end else begin
            mid <= mid_now;
        end
    end

    always @(posedge clk) begin
        if (beat0) begin
            current_partition <= partition;
            current_id <= pin_id;
        end
    end

    // The write response's decline flag takes this one every cycle, so it
    // is reset too: no control output is unknown after reset.
    always @(posedge clk) begin
        if (rst) begin
            current_declined <= 1'b0;
        end else if (beat0) begin
            current_declined <= decline;
        end
    end

    // Drain stages: beat 0 data and the beat 1 read in A, beat 1 data in B
    reg a_valid;
    reg [1:0] a_partition;
    reg [3:0] a_slot;
    reg b_valid;
    reg [1:0] b_partition;

    // Per-partition events
    wire [3:0] allocate;
    wire [3:0] enqueue;
    wire [3:0] declined_here;
    wire [3:0] drain_pick;
    wire [3:0] a_onehot = {4{a_valid}} & (4'b0001 << a_partition);
    wire [3:0] b_onehot = {4{b_valid}} & (4'b0001 << b_partition);

    // Queues
    wire [15:0] head_all;
    wire [15:0] tail_all;
    wire [63:0] held_all;
    wire [3:0] candidate;

    genvar p;
    genvar s;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_queue
            reg [6:0] occupied;
            reg [5:0] credits;
            reg [3:0] head;
            reg [3:0] tail;
            reg [4:0] lines;
            reg [4:0] returns;
            reg credit_out;

            wire return_due = |returns;
            wire head_held = held_all[p * 16 + head];

            // Counter updates
            // The drain pick and the decline come late, so each counter's
            // sum without them is formed first and they only select.
            wire [6:0] occupied_kept = occupied - {6'd0, wb_credit[p]};
            wire [6:0] occupied_added = occupied_kept + 7'd1;
            wire [5:0] credits_kept = credits + {5'd0, wb_credit[p]};
            wire [5:0] credits_drained = credits_kept - 6'd1;
            wire [4:0] lines_kept = lines + {4'd0, enqueue[p]};
            wire [4:0] lines_drained = lines_kept - 5'd1;
            wire [4:0] returns_kept = returns + {4'd0, declined_here[p]} - {4'd0, return_due};
            wire [4:0] returns_drained = returns_kept + 5'd1;

            assign allocate[p] = write0 & (partition == p);
            assign enqueue[p] = write1 & (current_partition == p);
            assign declined_here[p] = beat0 & decline & (partition == p);
            assign candidate[p] = (|lines) & (|credits) & ~head_held;

            always @(posedge clk) begin
                if (rst) begin
                    occupied <= 7'd0;
                    credits <= WB_CREDITS;
                    head <= 4'd0;
                    tail <= 4'd0;
                    lines <= 5'd0;
                    returns <= 5'd0;
                    credit_out <= 1'b0;
                end else begin
                    occupied <= allocate[p] ? occupied_added : occupied_kept;
                    credits <= drain_pick[p] ? credits_drained : credits_kept;
                    lines <= drain_pick[p] ? lines_drained : lines_kept;
                    returns <= drain_pick[p] ? returns_drained : returns_kept;
                    credit_out <= return_due;
                    if (drain_pick[p]) begin
                        head <= head + 4'd1;
                    end
                    if (enqueue[p]) begin
                        tail <= tail + 4'd1;
                    end
                end
            end

            assign occupied_all[p * 7 +: 7] = occupied;
            assign head_all[p * 4 +: 4] = head;
            assign tail_all[p * 4 +: 4] = tail;
            assign tp_credit[p] = credit_out;

            // Slot headers
            // A slot stays pending for one cycle after its drain starts, which
            // is the first cycle of the router's delay line.
            for (s = 0; s < 16; s = s + 1) begin : g_slot
                reg pending;
                reg held;
                reg [12:0] slot_line;
                wire line_clk;

                wire fill_here = allocate[p] & (tail == s);
                wire free_here = a_onehot[p] & (a_slot == s);

                ldc_clock_gate u_line_gate (
                    .clk(clk),
                    .enable(fill_here),
                    .scan_en(scan_en),
                    .gated_clk(line_clk)
                );

                always @(posedge clk) begin
                    if (rst) begin
                        pending <= 1'b0;
                        held <= 1'b0;
                    end else begin
                        if (fill_here) begin
                            pending <= 1'b1;
                        end else if (free_here) begin
                            pending <= 1'b0;
                        end
                        if (fill_here) begin
                            held <= arrival_hold;
                        end else if (hold_release) begin
                            held <= 1'b0;
                        end
                    end
                end

                always @(posedge line_clk) begin
                    slot_line <= line;
                end

                assign held_all[p * 16 + s] = held;
                assign queue_valid[p * 16 + s] = pending & ~held;
                assign queue_line[(p * 16 + s) * 13 +: 13] = slot_line;
            end
        end
    endgenerate

    // Drain choice
    // The queue is chosen a cycle ahead so that the SRAM address comes from a
    // register. A chosen queue stays a candidate into the next cycle unless it
    // drains in this one, and then the next cycle cannot start a drain anyway.
    reg [1:0] drain_first;
    reg choice_valid;
    reg [1:0] choice_partition;
    reg [3:0] choice_slot;

    wire [3:0] choice;

    ldc_round_robin u_drain_pick (
        .request(candidate),
        .first(drain_first),
        .grant(choice)
    );

    wire [1:0] choice_index = {choice[3] | choice[2], choice[3] | choice[1]};

    always @(posedge clk) begin
        if (rst) begin
            choice_valid <= 1'b0;
        end else begin
            choice_valid <= |choice;
        end
    end

    always @(posedge clk) begin
        choice_partition <= choice_index;
        choice_slot <= head_all[choice_index * 4 +: 4];
    end

    // Drain start
    // Beat 0 is read in a cycle without a beat 0 write and beat 1 in the
    // next. Under a steady stream the drain runs opposite the writes.
    wire drain_start = choice_valid & ~mid_now & ~a_valid;
    wire [1:0] drain_partition = choice_partition;
    wire [3:0] drain_slot = choice_slot;

    assign drain_pick = {4{drain_start}} & (4'b0001 << choice_partition);

    always @(posedge clk) begin
        if (rst) begin
            drain_first <= 2'd0;
        end else if (drain_start) begin
            drain_first <= drain_partition + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            a_valid <= 1'b0;
            b_valid <= 1'b0;
        end else begin
            a_valid <= drain_start;
            b_valid <= a_valid;
        end
    end

    // The departing line is picked from the chosen slot's registers, so the
    // router's delay-line compare starts from a register
    reg [12:0] a_line;

    always @(posedge clk) begin
        a_partition <= drain_partition;
        a_slot <= drain_slot;
        a_line <= queue_line[{drain_partition, drain_slot} * 13 +: 13];
        b_partition <= a_partition;
    end

    // Queue SRAMs
    // A drain never starts in a cycle with a beat 0 write, so the port
    // selects use the early beat flags rather than the decline.
    wire [5:0] write0_address = {partition, tail_all[partition * 4 +: 4]};
    wire [5:0] write1_address = {current_partition, tail_all[current_partition * 4 +: 4]};
    wire [5:0] drain_address = {drain_partition, drain_slot};
    wire [5:0] second_address = {a_partition, a_slot};
    wire [255:0] first_data;
    wire [255:0] second_data;

    ldc_sram_64x256 u_beat0_sram (
        .clk(clk),
        .enable(write0 | drain_start),
        .write(beat0),
        .address(beat0 ? write0_address : drain_address),
        .write_data(pin_data),
        .read_data(first_data)
    );

    ldc_sram_64x256 u_beat1_sram (
        .clk(clk),
        .enable(write1 | a_valid),
        .write(beat1),
        .address(beat1 ? write1_address : second_address),
        .write_data(pin_data),
        .read_data(second_data)
    );

    // West bus register
    reg [3:0] west_valid;
    reg west_last;
    reg [12:0] west_line;
    reg [255:0] west_data;

    always @(posedge clk) begin
        if (rst) begin
            west_valid <= 4'd0;
        end else begin
            west_valid <= a_onehot | b_onehot;
        end
    end

    always @(posedge clk) begin
        west_last <= b_valid;
        west_line <= a_line;
        west_data <= b_valid ? second_data : first_data;
    end

    assign bus_valid = west_valid;
    assign bus_last = west_last;
    assign bus_line = west_line;
    assign bus_data = west_data;

    // Write response, two cycles after beat 1
    reg wrsp_valid;
    reg [5:0] wrsp_id;
    reg wrsp_declined;

    // The decline flag is reset with the valid, so that no control output
    // is unknown after reset.
    always @(posedge clk) begin
        if (rst) begin
            wrsp_valid <= 1'b0;
            wrsp_declined <= 1'b0;
        end else begin
            wrsp_valid <= beat1;
            wrsp_declined <= current_declined;
        end
    end

    always @(posedge clk) begin
        wrsp_id <= current_id;
    end

    assign tp_wrsp_valid = wrsp_valid;
    assign tp_wrsp_id = wrsp_id;
    assign tp_wrsp_declined = wrsp_declined;

    // Decline counts
    reg declined_writeback_pulse;
    reg declined_fill_pulse;

    always @(posedge clk) begin
        if (rst) begin
            declined_writeback_pulse <= 1'b0;
            declined_fill_pulse <= 1'b0;
        end else begin
            declined_writeback_pulse <= beat0 & decline & ~pin_fill;
            declined_fill_pulse <= beat0 & decline & pin_fill;
        end
    end

    assign declined_writeback = declined_writeback_pulse;
    assign declined_fill = declined_fill_pulse;
    assign occupancy = occupied_all;

    // Router view
    assign arrival_valid = beat0;
    assign arrival_partition = partition;
    assign arrival_line = line;
    assign depart_valid = a_valid;
    assign depart_partition = a_partition;
    assign depart_line = a_line;

endmodule
