// Unit testbench for ldc_regs behind ldc_clock_reset
// +phase=random gives the control clock random gaps instead of every second edge.
`timescale 1ns / 1ps

module tb_regs;

    localparam [11:0] CONTROL = 12'h000;
    localparam [11:0] SCRUB_INTERVAL = 12'h004;
    localparam [11:0] DECLINE_THRESHOLD = 12'h008;
    localparam [11:0] STATUS = 12'h00c;
    localparam [11:0] CORRECTED_COUNT = 12'h010;
    localparam [11:0] UNCORRECTABLE_COUNT = 12'h014;
    localparam [11:0] ERROR_LOG = 12'h018;
    localparam [11:0] DECLINE_COUNT = 12'h01c;
    localparam [11:0] OCCUPANCY0 = 12'h020;
    localparam [11:0] SCRUB_STATUS = 12'h030;

    localparam [1:0] OKAY = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    reg clk;
    reg rst_n;
    reg ctrl_rst_n;
    reg ctrl_clk_en;
    wire ctrl_clk;
    wire ctrl_phase;
    wire core_rst;
    wire ctrl_rst;

    reg axil_awvalid;
    wire axil_awready;
    reg [11:0] axil_awaddr;
    reg axil_wvalid;
    wire axil_wready;
    reg [31:0] axil_wdata;
    reg [3:0] axil_wstrb;
    wire axil_bvalid;
    reg axil_bready;
    wire [1:0] axil_bresp;
    reg axil_arvalid;
    wire axil_arready;
    reg [11:0] axil_araddr;
    wire axil_rvalid;
    reg axil_rready;
    wire [31:0] axil_rdata;
    wire [1:0] axil_rresp;
    wire ctrl_irq;
    wire scrub_enable;
    wire [15:0] scrub_interval;
    wire [6:0] decline_threshold;
    reg [27:0] occupancy;
    reg [14:0] scrub_position;
    reg [15:0] scrub_passes;
    reg [3:0] evt_valid;
    reg [3:0] evt_uncorrectable;
    reg [3:0] evt_scrub;
    reg [3:0] evt_beat;
    reg [51:0] evt_line;
    reg declined_writeback;
    reg declined_fill;

    ldc_clock_reset u_clock_reset (
        .clk(clk),
        .rst_n(rst_n),
        .ctrl_rst_n(ctrl_rst_n),
        .ctrl_clk_en(ctrl_clk_en),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .ctrl_clk(ctrl_clk),
        .ctrl_phase(ctrl_phase),
        .core_rst(core_rst),
        .ctrl_rst(ctrl_rst)
    );

    ldc_regs dut (
        .ctrl_clk(ctrl_clk),
        .ctrl_rst(ctrl_rst),
        .clk(clk),
        .core_rst(core_rst),
        .ctrl_phase(ctrl_phase),
        .axil_awvalid(axil_awvalid),
        .axil_awready(axil_awready),
        .axil_awaddr(axil_awaddr),
        .axil_wvalid(axil_wvalid),
        .axil_wready(axil_wready),
        .axil_wdata(axil_wdata),
        .axil_wstrb(axil_wstrb),
        .axil_bvalid(axil_bvalid),
        .axil_bready(axil_bready),
        .axil_bresp(axil_bresp),
        .axil_arvalid(axil_arvalid),
        .axil_arready(axil_arready),
        .axil_araddr(axil_araddr),
        .axil_rvalid(axil_rvalid),
        .axil_rready(axil_rready),
        .axil_rdata(axil_rdata),
        .axil_rresp(axil_rresp),
        .ctrl_irq(ctrl_irq),
        .scrub_enable(scrub_enable),
        .scrub_interval(scrub_interval),
        .decline_threshold(decline_threshold),
        .occupancy(occupancy),
        .scrub_position(scrub_position),
        .scrub_passes(scrub_passes),
        .evt_valid(evt_valid),
        .evt_uncorrectable(evt_uncorrectable),
        .evt_scrub(evt_scrub),
        .evt_beat(evt_beat),
        .evt_line(evt_line),
        .declined_writeback(declined_writeback),
        .declined_fill(declined_fill)
    );

    integer errors;
    integer checks;
    integer seed;

    task check;
        input condition;
        input [8*56-1:0] what;
        begin
            checks = checks + 1;
            if (condition !== 1'b1) begin
                errors = errors + 1;
                $display("FAIL %0s at %0t", what, $time);
            end
        end
    endtask

    task check_value;
        input [31:0] got;
        input [31:0] want;
        input [8*56-1:0] what;
        begin
            checks = checks + 1;
            if (got !== want) begin
                errors = errors + 1;
                $display("FAIL %0s: read %h, expected %h at %0t", what, got, want, $time);
            end
        end
    endtask

    task section;
        input [8*80-1:0] name;
        begin
            $display("tb_regs: %0s at %0t, %0d errors so far", name, $time, errors);
        end
    endtask

    // Core clock, 1 ns
    initial begin
        clk = 1'b0;
        forever begin
            #0.5 clk = ~clk;
        end
    end

    // Control phase, driven just after each core edge
    reg random_phase;
    reg phase_last;
    integer phase_gap;

    initial begin
        random_phase = $test$plusargs("phase=random");
        phase_last = 1'b0;
        phase_gap = 0;
        ctrl_clk_en = 1'b0;
    end

    always @(posedge clk) begin
        #0.1;
        if (phase_last) begin
            ctrl_clk_en = 1'b0;
            phase_gap = random_phase ? ($random(seed) & 3) : 0;
        end else if (phase_gap > 0) begin
            ctrl_clk_en = 1'b0;
            phase_gap = phase_gap - 1;
        end else begin
            ctrl_clk_en = 1'b1;
        end
        phase_last = ctrl_clk_en;
    end

    // Edge times
    realtime last_clk_edge;
    realtime last_ctrl_edge;

    always @(posedge clk) begin
        last_clk_edge = $realtime;
    end

    always @(posedge ctrl_clk) begin
        last_ctrl_edge = $realtime;
    end

    // AXI4-Lite protocol monitor
    // Counts handshakes, checks that responses hold while not taken, and
    // that the port is not ready in a control reset.
    integer address_count;
    integer data_count;
    integer response_count;
    reg ctrl_rst_seen;
    reg held_bvalid;
    reg [1:0] held_bresp;
    reg held_rvalid;
    reg [31:0] held_rdata;
    reg [1:0] held_rresp;

    initial begin
        address_count = 0;
        data_count = 0;
        response_count = 0;
        ctrl_rst_seen = 1'b0;
        held_bvalid = 1'b0;
        held_rvalid = 1'b0;
    end

    always @(posedge ctrl_clk) begin
        if (ctrl_rst_seen === 1'b1) begin
            check(!axil_awready && !axil_wready && !axil_arready, "not ready in control reset");
            check(!axil_bvalid && !axil_rvalid && !ctrl_irq, "no response or interrupt in control reset");
        end
        if (held_bvalid) begin
            check(axil_bvalid && axil_bresp === held_bresp, "write response held until taken");
        end
        if (held_rvalid) begin
            check(axil_rvalid && axil_rdata === held_rdata && axil_rresp === held_rresp, "read response held until taken");
        end
        if (axil_awvalid && axil_awready) begin
            address_count = address_count + 1;
        end
        if (axil_wvalid && axil_wready) begin
            data_count = data_count + 1;
        end
        if (axil_bvalid && axil_bready) begin
            response_count = response_count + 1;
        end
        if (axil_bvalid && !ctrl_rst_seen) begin
            check(response_count <= address_count && response_count <= data_count, "write response after address and data");
        end
        held_bvalid = axil_bvalid & ~axil_bready & ~ctrl_rst;
        held_bresp = axil_bresp;
        held_rvalid = axil_rvalid & ~axil_rready & ~ctrl_rst;
        held_rdata = axil_rdata;
        held_rresp = axil_rresp;
        ctrl_rst_seen = ctrl_rst;
    end

    // Control outputs change only at control edges
    always @(ctrl_irq or axil_awready or axil_wready or axil_arready or axil_bvalid or axil_rvalid or axil_rdata) begin
        if ($realtime > 0.0) begin
            check($realtime == last_ctrl_edge, "control output changes only at a control edge");
        end
    end

    // AXI4-Lite master, driven just after control edges
    task automatic send_address;
        input [11:0] address;
        input integer delay;
        begin
            repeat (delay) @(posedge ctrl_clk);
            #0.1;
            axil_awvalid = 1'b1;
            axil_awaddr = address;
            @(posedge ctrl_clk);
            while (!axil_awready) begin
                @(posedge ctrl_clk);
            end
            #0.1;
            axil_awvalid = 1'b0;
            axil_awaddr = 12'hxxx;
        end
    endtask

    task automatic send_data;
        input [31:0] data;
        input [3:0] strobe;
        input integer delay;
        begin
            repeat (delay) @(posedge ctrl_clk);
            #0.1;
            axil_wvalid = 1'b1;
            axil_wdata = data;
            axil_wstrb = strobe;
            @(posedge ctrl_clk);
            while (!axil_wready) begin
                @(posedge ctrl_clk);
            end
            #0.1;
            axil_wvalid = 1'b0;
            axil_wdata = 32'hxxxxxxxx;
            axil_wstrb = 4'hx;
        end
    endtask

    task automatic take_response;
        input integer delay;
        output [1:0] response;
        begin
            repeat (delay) @(posedge ctrl_clk);
            #0.1;
            axil_bready = 1'b1;
            @(posedge ctrl_clk);
            while (!axil_bvalid) begin
                @(posedge ctrl_clk);
            end
            response = axil_bresp;
            #0.1;
            axil_bready = 1'b0;
        end
    endtask

    task automatic axi_write_timed;
        input [11:0] address;
        input [31:0] data;
        input [3:0] strobe;
        input integer address_delay;
        input integer data_delay;
        input integer ready_delay;
        output [1:0] response;
        begin
            fork
                send_address(address, address_delay);
                send_data(data, strobe, data_delay);
            join
            take_response(ready_delay, response);
        end
    endtask

    task automatic axi_read_timed;
        input [11:0] address;
        input integer address_delay;
        input integer ready_delay;
        output [31:0] data;
        output [1:0] response;
        begin
            repeat (address_delay) @(posedge ctrl_clk);
            #0.1;
            axil_arvalid = 1'b1;
            axil_araddr = address;
            @(posedge ctrl_clk);
            while (!axil_arready) begin
                @(posedge ctrl_clk);
            end
            #0.1;
            axil_arvalid = 1'b0;
            axil_araddr = 12'hxxx;
            repeat (ready_delay) @(posedge ctrl_clk);
            #0.1;
            axil_rready = 1'b1;
            @(posedge ctrl_clk);
            while (!axil_rvalid) begin
                @(posedge ctrl_clk);
            end
            data = axil_rdata;
            response = axil_rresp;
            #0.1;
            axil_rready = 1'b0;
        end
    endtask

    // Random channel timing
    task automatic axi_write;
        input [11:0] address;
        input [31:0] data;
        input [3:0] strobe;
        input [1:0] want;
        reg [1:0] response;
        begin
            axi_write_timed(address, data, strobe, $random(seed) & 3, $random(seed) & 3, $random(seed) & 3, response);
            check_value(response, want, "write response");
        end
    endtask

    task automatic expect_read;
        input [11:0] address;
        input [31:0] want;
        input [1:0] want_response;
        input [8*56-1:0] what;
        reg [31:0] data;
        reg [1:0] response;
        begin
            axi_read_timed(address, $random(seed) & 3, $random(seed) & 3, data, response);
            check_value(data, want, what);
            check_value(response, want_response, what);
        end
    endtask

    // Reference model of the registers
    reg [2:0] model_control;
    reg [15:0] model_interval;
    reg [6:0] model_threshold;
    reg [1:0] model_status;
    reg [31:0] model_corrected;
    reg [31:0] model_uncorrectable;
    reg [30:0] model_log;
    reg [15:0] model_declined_writeback;
    reg [15:0] model_declined_fill;

    task model_ctrl_reset;
        begin
            model_control = 3'd0;
            model_interval = 16'd4096;
            model_threshold = 7'd64;
        end
    endtask

    task model_core_reset;
        begin
            model_status = 2'd0;
            model_corrected = 32'd0;
            model_uncorrectable = 32'd0;
            model_log = 31'd0;
            model_declined_writeback = 16'd0;
            model_declined_fill = 16'd0;
        end
    endtask

    function [31:0] model_read;
        input [11:0] address;
        begin
            case (address)
                CONTROL: model_read = {29'd0, model_control};
                SCRUB_INTERVAL: model_read = {16'd0, model_interval};
                DECLINE_THRESHOLD: model_read = {25'd0, model_threshold};
                STATUS: model_read = {30'd0, model_status};
                CORRECTED_COUNT: model_read = model_corrected;
                UNCORRECTABLE_COUNT: model_read = model_uncorrectable;
                ERROR_LOG: model_read = {model_status[0], model_log};
                DECLINE_COUNT: model_read = {model_declined_fill, model_declined_writeback};
                12'h020: model_read = {25'd0, occupancy[6:0]};
                12'h024: model_read = {25'd0, occupancy[13:7]};
                12'h028: model_read = {25'd0, occupancy[20:14]};
                12'h02c: model_read = {25'd0, occupancy[27:21]};
                SCRUB_STATUS: model_read = {scrub_passes, 1'b0, scrub_position};
                default: model_read = 32'd0;
            endcase
        end
    endfunction

    function [31:0] saturating_add;
        input [31:0] value;
        input [2:0] step;
        reg [32:0] sum;
        begin
            sum = {1'b0, value} + step;
            saturating_add = sum[32] ? 32'hffffffff : sum[31:0];
        end
    endfunction

    function [2:0] popcount;
        input [3:0] bits;
        begin
            popcount = bits[0] + bits[1] + bits[2] + bits[3];
        end
    endfunction

    // Model of one cycle of events, without a STATUS clear in it
    task model_events;
        input [3:0] valid;
        input [3:0] uncorrectable;
        input [3:0] scrub;
        input [3:0] beat;
        input [51:0] line;
        input clear_uncorrectable;
        input clear_corrected;
        reg [3:0] corrected_bits;
        reg [3:0] uncorrectable_bits;
        integer p;
        integer first;
        begin
            corrected_bits = valid & ~uncorrectable;
            uncorrectable_bits = valid & uncorrectable;
            model_corrected = saturating_add(model_corrected, popcount(corrected_bits));
            model_uncorrectable = saturating_add(model_uncorrectable, popcount(uncorrectable_bits));
            first = -1;
            for (p = 3; p >= 0; p = p - 1) begin
                if (uncorrectable_bits[p]) begin
                    first = p;
                end
            end
            if (first >= 0 && (!model_status[0] || clear_uncorrectable)) begin
                model_log = {14'd0, scrub[first], beat[first], line[13 * first +: 4], line[13 * first + 4 +: 9], first[1:0]};
            end else if (clear_uncorrectable) begin
                model_log = 31'd0;
            end
            if (clear_uncorrectable) begin
                model_status[0] = 1'b0;
            end
            if (clear_corrected) begin
                model_status[1] = 1'b0;
            end
            if (first >= 0) begin
                model_status[0] = 1'b1;
            end
            if (corrected_bits != 4'd0) begin
                model_status[1] = 1'b1;
            end
        end
    endtask

    // One core cycle of events, driven just after a core edge
    task drive_events;
        input [3:0] valid;
        input [3:0] uncorrectable;
        input [3:0] scrub;
        input [3:0] beat;
        input [51:0] line;
        begin
            @(posedge clk);
            #0.1;
            evt_valid = valid;
            evt_uncorrectable = uncorrectable;
            evt_scrub = scrub;
            evt_beat = beat;
            evt_line = line;
            model_events(valid, uncorrectable, scrub, beat, line, 1'b0, 1'b0);
            @(posedge clk);
            #0.1;
            evt_valid = 4'd0;
            evt_uncorrectable = $random(seed);
            evt_scrub = $random(seed);
            evt_beat = $random(seed);
            evt_line = {$random(seed), $random(seed)};
        end
    endtask

    task drive_random_events;
        reg [3:0] valid;
        begin
            valid = $random(seed);
            drive_events(valid, $random(seed), $random(seed), $random(seed), {$random(seed), $random(seed)});
        end
    endtask

    task drive_declines;
        input writeback;
        input fill;
        begin
            @(posedge clk);
            #0.1;
            declined_writeback = writeback;
            declined_fill = fill;
            if (writeback && model_declined_writeback != 16'hffff) begin
                model_declined_writeback = model_declined_writeback + 16'd1;
            end
            if (fill && model_declined_fill != 16'hffff) begin
                model_declined_fill = model_declined_fill + 16'd1;
            end
            @(posedge clk);
            #0.1;
            declined_writeback = 1'b0;
            declined_fill = 1'b0;
        end
    endtask

    // Register checks against the model
    task check_register;
        input [11:0] address;
        begin
            expect_read(address, model_read(address), OKAY, "register value");
        end
    endtask

    task check_all_registers;
        integer index;
        begin
            for (index = 0; index <= 12; index = index + 1) begin
                check_register(index * 4);
            end
            check(scrub_enable === model_control[0], "scrub_enable output");
            check(scrub_interval === model_interval, "scrub_interval output");
            check(decline_threshold === model_threshold, "decline_threshold output");
        end
    endtask

    task settle;
        begin
            repeat (4) @(posedge clk);
            #0.1;
        end
    endtask

    // STATUS clear with one event placed relative to the write
    // The write is done at the control edge where bvalid rises; offset 1
    // puts the event in the core cycle after that edge, the one that clears.
    task clear_with_event;
        input [1:0] clear_bits;
        input integer offset;
        input [3:0] valid;
        input [3:0] uncorrectable;
        input [51:0] line;
        reg seen;
        begin
            seen = 1'b0;
            fork
                axi_write(STATUS, {30'd0, clear_bits}, 4'b0001, OKAY);
                begin
                    if (offset == 0) begin
                        @(posedge clk);
                        #0.1;
                        evt_valid = valid;
                        evt_uncorrectable = uncorrectable;
                        evt_line = line;
                        evt_beat = 4'b0101;
                        evt_scrub = 4'b0011;
                        model_events(valid, uncorrectable, 4'b0011, 4'b0101, line, 1'b0, 1'b0);
                        @(posedge clk);
                        #0.1;
                        evt_valid = 4'd0;
                    end
                    while (!seen) begin
                        @(posedge clk);
                        #0.1;
                        seen = axil_bvalid;
                    end
                    if (offset == 0) begin
                        model_events(4'd0, 4'd0, 4'd0, 4'd0, 52'd0, clear_bits[0], clear_bits[1]);
                    end else begin
                        repeat (offset - 1) begin
                            @(posedge clk);
                            #0.1;
                        end
                        evt_valid = valid;
                        evt_uncorrectable = uncorrectable;
                        evt_line = line;
                        evt_beat = 4'b0101;
                        evt_scrub = 4'b0011;
                        if (offset == 1) begin
                            model_events(valid, uncorrectable, 4'b0011, 4'b0101, line, clear_bits[0], clear_bits[1]);
                        end else begin
                            model_events(4'd0, 4'd0, 4'd0, 4'd0, 52'd0, clear_bits[0], clear_bits[1]);
                            model_events(valid, uncorrectable, 4'b0011, 4'b0101, line, 1'b0, 1'b0);
                        end
                        @(posedge clk);
                        #0.1;
                        evt_valid = 4'd0;
                    end
                end
            join
            settle;
        end
    endtask

    // Settings outputs never show a mix of reset and programmed values
    reg watch_settings;
    reg [2:0] programmed_control;
    reg [15:0] programmed_interval;
    reg [6:0] programmed_threshold;

    initial begin
        watch_settings = 1'b0;
    end

    always @(posedge clk) begin
        #0.2;
        if (watch_settings) begin
            check(({scrub_enable, scrub_interval, decline_threshold} === {1'b0, 16'd4096, 7'd64})
                || ({scrub_enable, scrub_interval, decline_threshold} === {programmed_control[0], programmed_interval, programmed_threshold}),
                "settings fully reset or untouched");
        end
    end

    task program_settings;
        begin
            programmed_control = 3'b111;
            programmed_interval = 16'h5a3c;
            programmed_threshold = 7'h15;
            axi_write(CONTROL, 32'h7, 4'hf, OKAY);
            axi_write(SCRUB_INTERVAL, 32'h5a3c, 4'hf, OKAY);
            axi_write(DECLINE_THRESHOLD, 32'h15, 4'hf, OKAY);
            model_control = 3'b111;
            model_interval = 16'h5a3c;
            model_threshold = 7'h15;
        end
    endtask

    // Control reset pulse at a phase, then a write waiting on the port
    // The write is raised once the register block sees the reset, one control
    // edge after ctrl_rst rises, and must be taken in the first cycle that
    // the port is ready again.
    task ctrl_reset_with_write;
        input real offset;
        input real width;
        reg [1:0] response;
        begin
            @(posedge ctrl_clk);
            #(offset);
            ctrl_rst_n = 1'b0;
            #(width);
            #0.01;
            ctrl_rst_n = 1'b1;
            model_ctrl_reset;
            if (ctrl_rst !== 1'b1) begin
                @(posedge ctrl_rst);
            end
            @(posedge ctrl_clk);
            #0.1;
            axil_awvalid = 1'b1;
            axil_awaddr = SCRUB_INTERVAL;
            axil_wvalid = 1'b1;
            axil_wdata = 32'h0000_0777;
            axil_wstrb = 4'hf;
            @(posedge ctrl_clk);
            while (!axil_awready) begin
                @(posedge ctrl_clk);
            end
            watch_settings = 1'b0;
            check(axil_wready === 1'b1, "both write readies rise together");
            #0.1;
            axil_awvalid = 1'b0;
            axil_wvalid = 1'b0;
            check(axil_awready === 1'b0 && axil_wready === 1'b0, "write taken at the first ready edge");
            take_response(0, response);
            check_value(response, OKAY, "first write after control reset");
            model_interval = 16'h0777;
        end
    endtask

    // Core reset pulse at a phase
    task core_reset_pulse;
        input real offset;
        input real width;
        begin
            @(posedge clk);
            #(offset);
            rst_n = 1'b0;
            #(width);
            #0.01;
            rst_n = 1'b1;
            model_core_reset;
            @(negedge core_rst);
        end
    endtask

    // Test sequence
    integer step;
    integer index;
    integer width_step;
    reg [31:0] data;
    reg [1:0] response;
    reg [11:0] address;
    reg [3:0] strobe;
    reg [31:0] value;
    reg [51:0] line;
    reg [51:0] slice;

    initial begin
        errors = 0;
        checks = 0;
        seed = 11;
        rst_n = 1'b1;
        ctrl_rst_n = 1'b1;
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        axil_bready = 1'b0;
        axil_arvalid = 1'b0;
        axil_rready = 1'b0;
        occupancy = 28'h0a1_4c3f;
        scrub_position = 15'h1234;
        scrub_passes = 16'hbeef;
        evt_valid = 4'd0;
        evt_uncorrectable = 4'd0;
        evt_scrub = 4'd0;
        evt_beat = 4'd0;
        evt_line = 52'd0;
        declined_writeback = 1'b0;
        declined_fill = 1'b0;
        model_ctrl_reset;
        model_core_reset;

        // Both resets from power-up
        section("Both resets from power-up");
        #0.2;
        rst_n = 1'b0;
        ctrl_rst_n = 1'b0;
        repeat (10) @(posedge clk);
        #0.3;
        rst_n = 1'b1;
        ctrl_rst_n = 1'b1;
        @(negedge ctrl_rst);
        repeat (4) @(posedge clk);

        // Reset values
        section("Reset values");
        check_all_registers;
        check(ctrl_irq === 1'b0, "ctrl_irq low after reset");

        // Read and write, reserved bits
        section("Read and write, reserved bits");
        axi_write(CONTROL, 32'hffff_ffff, 4'hf, OKAY);
        axi_write(SCRUB_INTERVAL, 32'hffff_ffff, 4'hf, OKAY);
        axi_write(DECLINE_THRESHOLD, 32'hffff_ffff, 4'hf, OKAY);
        model_control = 3'h7;
        model_interval = 16'hffff;
        model_threshold = 7'h7f;
        check_all_registers;
        axi_write(CONTROL, 32'h0000_0002, 4'hf, OKAY);
        axi_write(SCRUB_INTERVAL, 32'h0000_0000, 4'hf, OKAY);
        axi_write(DECLINE_THRESHOLD, 32'h0000_0080, 4'hf, OKAY);
        model_control = 3'h2;
        model_interval = 16'h0000;
        model_threshold = 7'h00;
        check_all_registers;
        for (step = 0; step < 60; step = step + 1) begin
            value = $random(seed);
            index = $random(seed) & 3;
            address = (index == 3) ? CONTROL : index * 4;
            axi_write(address, value, 4'hf, OKAY);
            case (address)
                CONTROL: model_control = value[2:0];
                SCRUB_INTERVAL: model_interval = value[15:0];
                default: model_threshold = value[6:0];
            endcase
            check_register(address);
        end
        check_all_registers;

        // Write strobes
        section("Write strobes");
        axi_write(SCRUB_INTERVAL, 32'h0000_0000, 4'hf, OKAY);
        axi_write(SCRUB_INTERVAL, 32'hffff_1234, 4'b0001, OKAY);
        model_interval = 16'h0034;
        check_register(SCRUB_INTERVAL);
        axi_write(SCRUB_INTERVAL, 32'hffff_5678, 4'b0010, OKAY);
        model_interval = 16'h5634;
        check_register(SCRUB_INTERVAL);
        axi_write(SCRUB_INTERVAL, 32'hffff_ffff, 4'b1100, OKAY);
        axi_write(SCRUB_INTERVAL, 32'hffff_ffff, 4'b0000, OKAY);
        check_register(SCRUB_INTERVAL);
        axi_write(CONTROL, 32'h0000_0000, 4'hf, OKAY);
        axi_write(CONTROL, 32'hffff_ffff, 4'b1110, OKAY);
        axi_write(DECLINE_THRESHOLD, 32'h0000_0000, 4'hf, OKAY);
        axi_write(DECLINE_THRESHOLD, 32'hffff_ffff, 4'b1110, OKAY);
        model_control = 3'd0;
        model_threshold = 7'd0;
        check_all_registers;
        for (step = 0; step < 60; step = step + 1) begin
            value = $random(seed);
            strobe = $random(seed);
            index = $random(seed) % 3;
            if (index < 0) begin
                index = -index;
            end
            address = index * 4;
            axi_write(address, value, strobe, OKAY);
            case (address)
                CONTROL: begin
                    if (strobe[0]) begin
                        model_control = value[2:0];
                    end
                end
                SCRUB_INTERVAL: begin
                    if (strobe[0]) begin
                        model_interval[7:0] = value[7:0];
                    end
                    if (strobe[1]) begin
                        model_interval[15:8] = value[15:8];
                    end
                end
                default: begin
                    if (strobe[0]) begin
                        model_threshold = value[6:0];
                    end
                end
            endcase
            check_register(address);
        end

        // Every ordering of address and data, responses held back
        section("Every ordering of address and data, responses held back");
        for (step = 0; step < 64; step = step + 1) begin
            value = $random(seed);
            axi_write_timed(SCRUB_INTERVAL, value, 4'hf, step & 3, (step >> 2) & 3, (step >> 4) & 3, response);
            check_value(response, OKAY, "write with channel timing");
            model_interval = value[15:0];
            axi_read_timed(SCRUB_INTERVAL, step & 3, (step >> 2) & 3, data, response);
            check_value(data, {16'd0, model_interval}, "read with channel timing");
        end
        check(address_count == data_count && data_count == response_count, "one response per write");

        // Read-only registers ignore writes
        section("Read-only registers ignore writes");
        drive_events(4'b0011, 4'b0010, 4'd0, 4'd0, 52'd0);
        drive_declines(1'b1, 1'b1);
        settle;
        check_all_registers;
        for (index = 4; index <= 12; index = index + 1) begin
            axi_write(index * 4, 32'hffff_ffff, 4'hf, OKAY);
        end
        settle;
        check_all_registers;

        // Unmapped addresses
        section("Unmapped addresses");
        for (step = 0; step < 40; step = step + 1) begin
            case (step)
                0: address = 12'h034;
                1: address = 12'h038;
                2: address = 12'h03c;
                3: address = 12'h040;
                4: address = 12'h044;
                5: address = 12'h080;
                6: address = 12'h100;
                7: address = 12'h800;
                8: address = 12'hffc;
                9: address = 12'h7c0;
                default: begin
                    address = 12'h034 + (($random(seed) & 12'hfff) % 12'hfcc);
                end
            endcase
            expect_read(address, 32'd0, SLVERR, "unmapped read");
            axi_write(address, 32'hffff_ffff, 4'hf, SLVERR);
        end
        check_all_registers;

        // Byte offsets within a word select the word
        section("Byte offsets within a word select the word");
        expect_read(SCRUB_INTERVAL + 12'd2, {16'd0, model_interval}, OKAY, "unaligned read");
        axi_write(DECLINE_THRESHOLD + 12'd3, 32'h33, 4'h1, OKAY);
        model_threshold = 7'h33;
        check_register(DECLINE_THRESHOLD);

        // Occupancy and scrub status follow their inputs
        section("Occupancy and scrub status follow their inputs");
        for (step = 0; step < 10; step = step + 1) begin
            occupancy = {$random(seed), $random(seed)};
            scrub_position = $random(seed);
            scrub_passes = $random(seed);
            for (index = 8; index <= 12; index = index + 1) begin
                check_register(index * 4);
            end
        end

        // Four partitions' events in one cycle all count
        section("Four partitions' events in one cycle all count");
        core_reset_pulse(0.3, 1.0);
        settle;
        check_all_registers;
        drive_events(4'b1111, 4'b0000, 4'd0, 4'd0, 52'd0);
        settle;
        check_value(model_corrected, 32'd4, "model count of four corrected beats");
        check_register(CORRECTED_COUNT);
        drive_events(4'b1111, 4'b1111, 4'd0, 4'd0, 52'd0);
        settle;
        check_value(model_uncorrectable, 32'd4, "model count of four uncorrectable beats");
        check_register(UNCORRECTABLE_COUNT);
        drive_events(4'b1111, 4'b0110, 4'd0, 4'd0, 52'd0);
        drive_events(4'b0000, 4'b1111, 4'd0, 4'd0, 52'd0);
        drive_events(4'b1010, 4'b1000, 4'd0, 4'd0, 52'd0);
        settle;
        check_value(model_corrected, 32'd7, "model count of corrected beats");
        check_value(model_uncorrectable, 32'd7, "model count of uncorrectable beats");
        check_all_registers;

        // Events in consecutive cycles
        section("Events in consecutive cycles");
        @(posedge clk);
        #0.1;
        for (step = 0; step < 200; step = step + 1) begin
            evt_valid = $random(seed);
            evt_uncorrectable = $random(seed);
            evt_scrub = $random(seed);
            evt_beat = $random(seed);
            evt_line = {$random(seed), $random(seed)};
            model_events(evt_valid, evt_uncorrectable, evt_scrub, evt_beat, evt_line, 1'b0, 1'b0);
            declined_writeback = $random(seed);
            declined_fill = $random(seed);
            if (declined_writeback) begin
                model_declined_writeback = model_declined_writeback + 16'd1;
            end
            if (declined_fill) begin
                model_declined_fill = model_declined_fill + 16'd1;
            end
            @(posedge clk);
            #0.1;
        end
        evt_valid = 4'd0;
        declined_writeback = 1'b0;
        declined_fill = 1'b0;
        settle;
        check_all_registers;

        // Events while reads are in flight
        section("Events while reads are in flight");
        fork
            begin
                for (step = 0; step < 300; step = step + 1) begin
                    drive_random_events;
                end
            end
            begin
                for (index = 0; index < 40; index = index + 1) begin
                    axi_read_timed(CORRECTED_COUNT, 0, 0, data, response);
                    check(data <= model_corrected, "count never ahead of the events");
                end
            end
        join
        settle;
        check_all_registers;

        // RW1C
        section("RW1C");
        check_value(model_status, 2'b11, "both status bits set");
        axi_write(STATUS, 32'h0, 4'hf, OKAY);
        axi_write(STATUS, 32'h3, 4'b1110, OKAY);
        settle;
        check_all_registers;
        axi_write(STATUS, 32'h1, 4'hf, OKAY);
        model_status = 2'b10;
        model_log = 31'd0;
        settle;
        check_all_registers;
        axi_write(STATUS, 32'h2, 4'hf, OKAY);
        model_status = 2'b00;
        model_log = 31'd0;
        settle;
        check_all_registers;
        drive_events(4'b0011, 4'b0001, 4'd0, 4'd0, 52'd0);
        settle;
        axi_write(STATUS, 32'hffff_ffff, 4'hf, OKAY);
        model_status = 2'b00;
        model_log = 31'd0;
        settle;
        check_all_registers;

        // The clear takes exactly one core cycle, and an event in it wins
        section("The clear takes exactly one core cycle, and an event in it wins");
        for (step = 0; step < 8; step = step + 1) begin
            drive_events(4'b1111, 4'b0101, 4'd0, 4'd0, {$random(seed), $random(seed)});
            settle;
            line = {$random(seed), $random(seed)};
            clear_with_event(2'b11, step % 4, 4'b0110, 4'b0100, line);
            check_all_registers;
        end
        for (step = 0; step < 8; step = step + 1) begin
            drive_events(4'b1111, 4'b0101, 4'd0, 4'd0, {$random(seed), $random(seed)});
            settle;
            clear_with_event(2'b01, step % 4, 4'b1000, 4'b0000, {$random(seed), $random(seed)});
            check_all_registers;
            clear_with_event(2'b10, step % 4, 4'b0001, 4'b0001, {$random(seed), $random(seed)});
            check_all_registers;
        end

        // Error log: first beat only, lowest partition, SET and WAY
        section("Error log: first beat only, lowest partition, SET and WAY");
        axi_write(STATUS, 32'h3, 4'hf, OKAY);
        model_status = 2'b00;
        model_log = 31'd0;
        settle;
        for (index = 0; index < 4; index = index + 1) begin
            line = {$random(seed), $random(seed)};
            drive_events(4'b1111, 4'b1111 << index, 4'b1010, 4'b0110, line);
            drive_events(4'b1111, 4'b1111, 4'b0101, 4'b1001, {$random(seed), $random(seed)});
            settle;
            slice = line >> (13 * index);
            value = {1'b1, 14'd0, 1'b0, 1'b0, slice[3:0], slice[12:4], index[1:0]};
            value[16] = (index == 1) || (index == 3);
            value[15] = (index == 1) || (index == 2);
            check_value(model_read(ERROR_LOG), value, "model of the logged line");
            check_all_registers;
            axi_write(STATUS, 32'h1, 4'hf, OKAY);
            model_status[0] = 1'b0;
            model_log = 31'd0;
            settle;
            check_all_registers;
        end
        for (step = 0; step < 40; step = step + 1) begin
            drive_random_events;
            if (step % 5 == 4) begin
                settle;
                check_all_registers;
                axi_write(STATUS, 32'h1, 4'hf, OKAY);
                model_status[0] = 1'b0;
                model_log = 31'd0;
                settle;
                check_all_registers;
            end
        end

        // Interrupt
        section("Interrupt");
        for (step = 0; step < 16; step = step + 1) begin
            axi_write(STATUS, 32'h3, 4'hf, OKAY);
            model_status = 2'b00;
            model_log = 31'd0;
            axi_write(CONTROL, {29'd0, step[1:0], 1'b0}, 4'hf, OKAY);
            model_control = {step[1:0], 1'b0};
            if (step[2]) begin
                drive_events(4'b0001, 4'b0000, 4'd0, 4'd0, 52'd0);
            end
            if (step[3]) begin
                drive_events(4'b0001, 4'b0001, 4'd0, 4'd0, 52'd0);
            end
            settle;
            @(posedge ctrl_clk);
            @(posedge ctrl_clk);
            #0.1;
            check(ctrl_irq === ((step[0] & step[3]) | (step[1] & step[2])), "ctrl_irq from STATUS and its enables");
        end
        axi_write(STATUS, 32'h3, 4'hf, OKAY);
        model_status = 2'b00;
        model_log = 31'd0;
        settle;
        @(posedge ctrl_clk);
        @(posedge ctrl_clk);
        #0.1;
        check(ctrl_irq === 1'b0, "ctrl_irq falls after the clear");

        // Decline counts saturate
        section("Decline counts saturate");
        core_reset_pulse(0.3, 1.0);
        settle;
        @(posedge clk);
        #0.1;
        declined_writeback = 1'b1;
        declined_fill = 1'b1;
        for (step = 0; step < 65533; step = step + 1) begin
            @(posedge clk);
        end
        #0.1;
        declined_writeback = 1'b0;
        declined_fill = 1'b0;
        model_declined_writeback = 16'd65533;
        model_declined_fill = 16'd65533;
        settle;
        check_register(DECLINE_COUNT);
        for (step = 0; step < 8; step = step + 1) begin
            drive_declines(1'b1, step[0]);
            settle;
            check_register(DECLINE_COUNT);
        end
        check_value(model_read(DECLINE_COUNT), 32'hffff_ffff, "model decline counts saturated");

        // Control reset at every phase of a control cycle
        section("Control reset at every phase of a control cycle");
        // Settings return to their reset values at one edge; counts stay.
        for (width_step = 0; width_step < 3; width_step = width_step + 1) begin
            for (step = 0; step < 20; step = step + 1) begin
                program_settings;
                drive_random_events;
                settle;
                check_all_registers;
                watch_settings = 1'b1;
                ctrl_reset_with_write(0.05 + 0.1 * step, (width_step == 0) ? 0.02 : (width_step == 1) ? 1.0 : 7.3);
                watch_settings = 1'b0;
                settle;
                check_all_registers;
            end
        end

        // Control reset in the middle of a write and of a read
        section("Control reset in the middle of a write and of a read");
        program_settings;
        fork
            begin
                #0.1;
                axil_awvalid = 1'b1;
                axil_awaddr = DECLINE_THRESHOLD;
                @(posedge ctrl_clk);
                while (!axil_awready) begin
                    @(posedge ctrl_clk);
                end
                #0.1;
                axil_awvalid = 1'b0;
                repeat (3) @(posedge ctrl_clk);
            end
            begin
                #0.1;
                axil_arvalid = 1'b1;
                axil_araddr = CORRECTED_COUNT;
                @(posedge ctrl_clk);
                while (!axil_arready) begin
                    @(posedge ctrl_clk);
                end
                #0.1;
                axil_arvalid = 1'b0;
                repeat (3) @(posedge ctrl_clk);
            end
        join
        check(axil_rvalid === 1'b1 && axil_bvalid === 1'b0, "read waiting and write half done");
        #0.2;
        ctrl_rst_n = 1'b0;
        #3.0;
        ctrl_rst_n = 1'b1;
        model_ctrl_reset;
        @(negedge ctrl_rst);
        @(posedge ctrl_clk);
        #0.1;
        check(axil_rvalid === 1'b0 && axil_bvalid === 1'b0, "responses dropped by control reset");
        axil_rready = 1'b1;
        axil_bready = 1'b1;
        send_data(32'h44, 4'hf, 0);
        repeat (4) @(posedge ctrl_clk);
        check(axil_bvalid === 1'b0, "data alone after reset gives no response");
        axil_rready = 1'b0;
        axil_bready = 1'b0;
        send_address(DECLINE_THRESHOLD, 0);
        take_response(0, response);
        check_value(response, OKAY, "write completes after reset");
        model_threshold = 7'h44;
        settle;
        check_all_registers;

        // Core reset at every phase, registers on the control side kept
        section("Core reset at every phase, registers on the control side kept");
        for (width_step = 0; width_step < 3; width_step = width_step + 1) begin
            for (step = 0; step < 10; step = step + 1) begin
                program_settings;
                drive_random_events;
                drive_declines(1'b1, 1'b1);
                settle;
                check_all_registers;
                core_reset_pulse(0.05 + 0.1 * step, (width_step == 0) ? 0.02 : (width_step == 1) ? 0.5 : 4.3);
                check_all_registers;
            end
        end

        // Core reset during events and reads; the first cycle after it counts
        section("Core reset during events and reads; the first cycle after it counts");
        program_settings;
        fork
            begin
                for (step = 0; step < 6; step = step + 1) begin
                    axi_read_timed(CORRECTED_COUNT, 0, 0, data, response);
                    check_value(response, OKAY, "read during core reset");
                end
            end
            begin
                @(posedge clk);
                #0.1;
                evt_valid = 4'b1111;
                rst_n = 1'b0;
                #2.3;
                rst_n = 1'b1;
                @(negedge core_rst);
                #0.1;
                evt_valid = 4'b0001;
                evt_uncorrectable = 4'b0000;
                @(posedge clk);
                #0.1;
                evt_valid = 4'b0000;
            end
        join
        model_core_reset;
        model_corrected = 32'd1;
        model_status = 2'b10;
        settle;
        check_all_registers;

        // Result
        if (errors == 0 && checks > 1000) begin
            $display("PASS tb_regs: %0d checks", checks);
        end else begin
            $display("FAIL tb_regs: %0d errors in %0d checks", errors, checks);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #2000000;
        $display("FAIL tb_regs: timeout");
        $finish;
    end

endmodule
