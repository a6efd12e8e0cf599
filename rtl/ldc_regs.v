// AXI4-Lite register block. The slave and the settings run on ctrl_clk and
// are reset by ctrl_rst. Event counts, STATUS and the error log run on clk and
// are reset by core_rst, so that every one-cycle event of every partition
// counts. The control side reads them directly because the clocks are
// synchronous, and a STATUS clear reaches them in the one core cycle flagged
// by ctrl_phase.
module ldc_regs (
    input ctrl_clk,
    input ctrl_rst,
    input clk,
    input core_rst,
    input ctrl_phase,
    input axil_awvalid,
    output axil_awready,
    input [11:0] axil_awaddr,
    input axil_wvalid,
    output axil_wready,
    input [31:0] axil_wdata,
    input [3:0] axil_wstrb,
    output axil_bvalid,
    input axil_bready,
    output [1:0] axil_bresp,
    input axil_arvalid,
    output axil_arready,
    input [11:0] axil_araddr,
    output axil_rvalid,
    input axil_rready,
    output [31:0] axil_rdata,
    output [1:0] axil_rresp,
    output ctrl_irq,
    output scrub_enable,
    output [15:0] scrub_interval,
    output [6:0] decline_threshold,
    input [27:0] occupancy,
    input [14:0] scrub_position,
    input [15:0] scrub_passes,
    input [3:0] evt_valid,
    input [3:0] evt_uncorrectable,
    input [3:0] evt_scrub,
    input [3:0] evt_beat,
    input [51:0] evt_line,
    input declined_writeback,
    input declined_fill
);

    // Register word indices (byte offset / 4)
    localparam [3:0] INDEX_CONTROL = 4'h0;
    localparam [3:0] INDEX_SCRUB_INTERVAL = 4'h1;
    localparam [3:0] INDEX_DECLINE_THRESHOLD = 4'h2;
    localparam [3:0] INDEX_STATUS = 4'h3;
    localparam [3:0] INDEX_CORRECTED_COUNT = 4'h4;
    localparam [3:0] INDEX_UNCORRECTABLE_COUNT = 4'h5;
    localparam [3:0] INDEX_ERROR_LOG = 4'h6;
    localparam [3:0] INDEX_DECLINE_COUNT = 4'h7;
    localparam [3:0] INDEX_OCCUPANCY0 = 4'h8;
    localparam [3:0] INDEX_OCCUPANCY1 = 4'h9;
    localparam [3:0] INDEX_OCCUPANCY2 = 4'ha;
    localparam [3:0] INDEX_OCCUPANCY3 = 4'hb;
    localparam [3:0] INDEX_SCRUB_STATUS = 4'hc;

    localparam [1:0] RESP_OKAY = 2'b00;
    localparam [1:0] RESP_SLVERR = 2'b10;

    // Control-domain registers
    reg awready_reg;
    reg wready_reg;
    reg bvalid_reg;
    reg [1:0] bresp_reg;
    reg address_held;
    reg data_held;
    reg [3:0] write_index;
    reg write_mapped;
    reg [15:0] write_data;
    reg [1:0] write_strobe;

    reg arready_reg;
    reg rvalid_reg;
    reg [31:0] rdata_reg;
    reg [1:0] rresp_reg;

    reg [2:0] control;
    reg [15:0] interval;
    reg [6:0] threshold;
    reg [1:0] status_clear;
    reg irq_reg;

    // Core-domain registers
    reg status_uncorrectable;
    reg status_corrected;
    reg [10:0] log_set;
    reg [3:0] log_way;
    reg log_beat;
    reg log_scrub;
    wire [31:0] corrected_count;
    wire [31:0] uncorrectable_count;
    wire [15:0] declined_writeback_count;
    wire [15:0] declined_fill_count;

    // Write channel
    // Address and data are taken in either order and held. The write is
    // done in the cycle after both are held, and both readies stay low
    // until its response has been taken. No register has bits above 15,
    // so only the low half of the data is kept.
    wire address_taken;
    wire data_taken;
    wire write_execute;
    wire address_held_next;
    wire data_held_next;
    wire bvalid_next;

    assign address_taken = axil_awvalid & awready_reg;
    assign data_taken = axil_wvalid & wready_reg;
    assign write_execute = address_held & data_held;
    assign address_held_next = (address_held | address_taken) & ~write_execute;
    assign data_held_next = (data_held | data_taken) & ~write_execute;
    assign bvalid_next = write_execute | (bvalid_reg & ~axil_bready);

    always @(posedge ctrl_clk) begin
        if (ctrl_rst) begin
            awready_reg <= 1'b0;
            wready_reg <= 1'b0;
            bvalid_reg <= 1'b0;
            bresp_reg <= RESP_OKAY;
            address_held <= 1'b0;
            data_held <= 1'b0;
        end else begin
            awready_reg <= ~address_held_next & ~bvalid_next;
            wready_reg <= ~data_held_next & ~bvalid_next;
            bvalid_reg <= bvalid_next;
            address_held <= address_held_next;
            data_held <= data_held_next;
            if (write_execute) begin
                bresp_reg <= write_mapped ? RESP_OKAY : RESP_SLVERR;
            end
        end
    end

    always @(posedge ctrl_clk) begin
        if (address_taken) begin
            write_index <= axil_awaddr[5:2];
            write_mapped <= (axil_awaddr[11:6] == 6'd0) && (axil_awaddr[5:2] <= INDEX_SCRUB_STATUS);
        end
        if (data_taken) begin
            write_data <= axil_wdata[15:0];
            write_strobe <= axil_wstrb[1:0];
        end
    end

    // Settings and STATUS clear
    // status_clear is held for a whole control cycle, two or more core
    // cycles, so the core side applies it only while ctrl_phase is high.
    wire write_control;
    wire write_interval;
    wire write_threshold;
    wire write_status;

    assign write_control = write_execute & write_mapped & (write_index == INDEX_CONTROL);
    assign write_interval = write_execute & write_mapped & (write_index == INDEX_SCRUB_INTERVAL);
    assign write_threshold = write_execute & write_mapped & (write_index == INDEX_DECLINE_THRESHOLD);
    assign write_status = write_execute & write_mapped & (write_index == INDEX_STATUS);

    always @(posedge ctrl_clk) begin
        if (ctrl_rst) begin
            control <= 3'b000;
            interval <= 16'd4096;
            threshold <= 7'd64;
            status_clear <= 2'b00;
        end else begin
            if (write_control & write_strobe[0]) begin
                control <= write_data[2:0];
            end
            if (write_interval & write_strobe[0]) begin
                interval[7:0] <= write_data[7:0];
            end
            if (write_interval & write_strobe[1]) begin
                interval[15:8] <= write_data[15:8];
            end
            if (write_threshold & write_strobe[0]) begin
                threshold <= write_data[6:0];
            end
            if (write_status & write_strobe[0]) begin
                status_clear <= write_data[1:0];
            end else begin
                status_clear <= 2'b00;
            end
        end
    end

    assign scrub_enable = control[0];
    assign scrub_interval = interval;
    assign decline_threshold = threshold;

    // Read channel
    // The read is done at the address handshake. Core-domain values are
    // sampled directly and are one core cycle old at the control edge.
    wire read_taken;
    wire read_mapped;
    wire rvalid_next;
    reg [31:0] read_value;

    assign read_taken = axil_arvalid & arready_reg;
    assign read_mapped = (axil_araddr[11:6] == 6'd0) && (axil_araddr[5:2] <= INDEX_SCRUB_STATUS);
    assign rvalid_next = read_taken | (rvalid_reg & ~axil_rready);

    always @(*) begin
        case (axil_araddr[5:2])
            INDEX_CONTROL: read_value = {29'd0, control};
            INDEX_SCRUB_INTERVAL: read_value = {16'd0, interval};
            INDEX_DECLINE_THRESHOLD: read_value = {25'd0, threshold};
            INDEX_STATUS: read_value = {30'd0, status_corrected, status_uncorrectable};
            INDEX_CORRECTED_COUNT: read_value = corrected_count;
            INDEX_UNCORRECTABLE_COUNT: read_value = uncorrectable_count;
            INDEX_ERROR_LOG: read_value = {status_uncorrectable, 14'd0, log_scrub, log_beat, log_way, log_set};
            INDEX_DECLINE_COUNT: read_value = {declined_fill_count, declined_writeback_count};
            INDEX_OCCUPANCY0: read_value = {25'd0, occupancy[6:0]};
            INDEX_OCCUPANCY1: read_value = {25'd0, occupancy[13:7]};
            INDEX_OCCUPANCY2: read_value = {25'd0, occupancy[20:14]};
            INDEX_OCCUPANCY3: read_value = {25'd0, occupancy[27:21]};
            INDEX_SCRUB_STATUS: read_value = {scrub_passes, 1'b0, scrub_position};
            default: read_value = 32'd0;
        endcase
    end

    always @(posedge ctrl_clk) begin
        if (ctrl_rst) begin
            arready_reg <= 1'b0;
            rvalid_reg <= 1'b0;
            rdata_reg <= 32'd0;
            rresp_reg <= RESP_OKAY;
        end else begin
            arready_reg <= ~rvalid_next;
            rvalid_reg <= rvalid_next;
            if (read_taken) begin
                rdata_reg <= read_mapped ? read_value : 32'd0;
                rresp_reg <= read_mapped ? RESP_OKAY : RESP_SLVERR;
            end
        end
    end

    // Interrupt
    always @(posedge ctrl_clk) begin
        if (ctrl_rst) begin
            irq_reg <= 1'b0;
        end else begin
            irq_reg <= (status_uncorrectable & control[1]) | (status_corrected & control[2]);
        end
    end

    assign axil_awready = awready_reg;
    assign axil_wready = wready_reg;
    assign axil_bvalid = bvalid_reg;
    assign axil_bresp = bresp_reg;
    assign axil_arready = arready_reg;
    assign axil_rvalid = rvalid_reg;
    assign axil_rdata = rdata_reg;
    assign axil_rresp = rresp_reg;
    assign ctrl_irq = irq_reg;

    // Event split
    wire [3:0] corrected_events;
    wire [3:0] uncorrectable_events;
    wire [2:0] corrected_total;
    wire [2:0] uncorrectable_total;

    assign corrected_events = evt_valid & ~evt_uncorrectable;
    assign uncorrectable_events = evt_valid & evt_uncorrectable;
    assign corrected_total = {2'd0, corrected_events[0]} + {2'd0, corrected_events[1]} + {2'd0, corrected_events[2]} + {2'd0, corrected_events[3]};
    assign uncorrectable_total = {2'd0, uncorrectable_events[0]} + {2'd0, uncorrectable_events[1]} + {2'd0, uncorrectable_events[2]} + {2'd0, uncorrectable_events[3]};

    // Counts
    ldc_event_counter #(
        .WIDTH(32),
        .STEP_WIDTH(3)
    ) u_corrected_count (
        .clk(clk),
        .rst(core_rst),
        .step(corrected_total),
        .count(corrected_count)
    );

    ldc_event_counter #(
        .WIDTH(32),
        .STEP_WIDTH(3)
    ) u_uncorrectable_count (
        .clk(clk),
        .rst(core_rst),
        .step(uncorrectable_total),
        .count(uncorrectable_count)
    );

    ldc_event_counter #(
        .WIDTH(16),
        .STEP_WIDTH(1)
    ) u_declined_writeback_count (
        .clk(clk),
        .rst(core_rst),
        .step(declined_writeback),
        .count(declined_writeback_count)
    );

    ldc_event_counter #(
        .WIDTH(16),
        .STEP_WIDTH(1)
    ) u_declined_fill_count (
        .clk(clk),
        .rst(core_rst),
        .step(declined_fill),
        .count(declined_fill_count)
    );

    // STATUS
    // An event in the clearing cycle wins, so it is never lost.
    wire [1:0] clear_now;

    assign clear_now = status_clear & {2{ctrl_phase}};

    always @(posedge clk) begin
        if (core_rst) begin
            status_uncorrectable <= 1'b0;
            status_corrected <= 1'b0;
        end else begin
            status_uncorrectable <= (status_uncorrectable & ~clear_now[0]) | (|uncorrectable_events);
            status_corrected <= (status_corrected & ~clear_now[1]) | (|corrected_events);
        end
    end

    // Error log
    // ERROR_LOG.VALID is STATUS.UNCORRECTABLE itself, as both are set by the
    // same beats and cleared by the same write, which also zeroes the fields. Of simultaneous uncorrectable
    // beats, the lowest partition is logged.
    reg [1:0] first_partition;
    reg [12:0] first_line;
    reg first_beat;
    reg first_scrub;
    wire log_capture;

    always @(*) begin
        if (uncorrectable_events[0]) begin
            first_partition = 2'd0;
            first_line = evt_line[12:0];
            first_beat = evt_beat[0];
            first_scrub = evt_scrub[0];
        end else if (uncorrectable_events[1]) begin
            first_partition = 2'd1;
            first_line = evt_line[25:13];
            first_beat = evt_beat[1];
            first_scrub = evt_scrub[1];
        end else if (uncorrectable_events[2]) begin
            first_partition = 2'd2;
            first_line = evt_line[38:26];
            first_beat = evt_beat[2];
            first_scrub = evt_scrub[2];
        end else begin
            first_partition = 2'd3;
            first_line = evt_line[51:39];
            first_beat = evt_beat[3];
            first_scrub = evt_scrub[3];
        end
    end

    assign log_capture = (|uncorrectable_events) & (~status_uncorrectable | clear_now[0]);

    // The partition's line is {set[10:2], way}; set[1:0] is the partition
    always @(posedge clk) begin
        if (core_rst) begin
            log_set <= 11'd0;
            log_way <= 4'd0;
            log_beat <= 1'b0;
            log_scrub <= 1'b0;
        end else if (log_capture) begin
            log_set <= {first_line[12:4], first_partition};
            log_way <= first_line[3:0];
            log_beat <= first_beat;
            log_scrub <= first_scrub;
        end else if (clear_now[0]) begin
            log_set <= 11'd0;
            log_way <= 4'd0;
            log_beat <= 1'b0;
            log_scrub <= 1'b0;
        end
    end

endmodule
