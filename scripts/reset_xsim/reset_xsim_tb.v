// Four-state reset simulation of the shale_ldc netlist
`timescale 1ns/1ps

module reset_xsim_tb;

    localparam RESET_CYCLES = 16;
    localparam RUN_CYCLES = 40;
    // Both domains have left reset by then: the core six edges after the
    // release, the control domain four control edges (eight core edges).
    localparam SETTLE_CYCLES = 10;
    // By then the core domain is four edges and the control domain two
    // control edges into reset.
    localparam ENTER_CYCLES = 8;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg ctrl_rst_n = 1'b0;
    reg ctrl_clk_en = 1'b0;

    always #5 clk = ~clk;

    // Control outputs
    wire ctrl_irq;
    wire tp_wr_ready;
    wire tp_wrsp_valid;
    wire tp_wrsp_declined;
    wire [3:0] tp_credit;
    wire tp_rd_ready;
    wire tp_rsp_valid;
    wire tp_rsp_beat;
    wire tp_rsp_error;
    wire mram0_cmd_valid;
    wire mram0_cmd_write;
    wire mram1_cmd_valid;
    wire mram1_cmd_write;
    wire mram2_cmd_valid;
    wire mram2_cmd_write;
    wire mram3_cmd_valid;
    wire mram3_cmd_write;
    wire axil_awready;
    wire axil_wready;
    wire axil_bvalid;
    wire [1:0] axil_bresp;
    wire axil_arready;
    wire axil_rvalid;
    wire [1:0] axil_rresp;

    // Data, address, ID and scan outputs, not judged
    wire [19:0] scan_out;
    wire [5:0] tp_wrsp_id;
    wire [5:0] tp_rsp_id;
    wire [255:0] tp_rsp_data;
    wire [2:0] mram0_cmd_bank;
    wire [9:0] mram0_cmd_row;
    wire [274:0] mram0_wdata;
    wire [2:0] mram1_cmd_bank;
    wire [9:0] mram1_cmd_row;
    wire [274:0] mram1_wdata;
    wire [2:0] mram2_cmd_bank;
    wire [9:0] mram2_cmd_row;
    wire [274:0] mram2_wdata;
    wire [2:0] mram3_cmd_bank;
    wire [9:0] mram3_cmd_row;
    wire [274:0] mram3_wdata;
    wire [31:0] axil_rdata;

    localparam CONTROL_COUNT = 24;
    wire [CONTROL_COUNT-1:0] known;
    reg [8*24-1:0] names [0:CONTROL_COUNT-1];

    assign known[0] = ^ctrl_irq !== 1'bx;
    assign known[1] = ^tp_wr_ready !== 1'bx;
    assign known[2] = ^tp_wrsp_valid !== 1'bx;
    assign known[3] = ^tp_wrsp_declined !== 1'bx;
    assign known[4] = ^tp_credit !== 1'bx;
    assign known[5] = ^tp_rd_ready !== 1'bx;
    assign known[6] = ^tp_rsp_valid !== 1'bx;
    assign known[7] = ^tp_rsp_beat !== 1'bx;
    assign known[8] = ^tp_rsp_error !== 1'bx;
    assign known[9] = ^mram0_cmd_valid !== 1'bx;
    assign known[10] = ^mram0_cmd_write !== 1'bx;
    assign known[11] = ^mram1_cmd_valid !== 1'bx;
    assign known[12] = ^mram1_cmd_write !== 1'bx;
    assign known[13] = ^mram2_cmd_valid !== 1'bx;
    assign known[14] = ^mram2_cmd_write !== 1'bx;
    assign known[15] = ^mram3_cmd_valid !== 1'bx;
    assign known[16] = ^mram3_cmd_write !== 1'bx;
    assign known[17] = ^axil_awready !== 1'bx;
    assign known[18] = ^axil_wready !== 1'bx;
    assign known[19] = ^axil_bvalid !== 1'bx;
    assign known[20] = ^axil_bresp !== 1'bx;
    assign known[21] = ^axil_arready !== 1'bx;
    assign known[22] = ^axil_rvalid !== 1'bx;
    assign known[23] = ^axil_rresp !== 1'bx;

    initial begin
        names[0] = "ctrl_irq";
        names[1] = "tp_wr_ready";
        names[2] = "tp_wrsp_valid";
        names[3] = "tp_wrsp_declined";
        names[4] = "tp_credit";
        names[5] = "tp_rd_ready";
        names[6] = "tp_rsp_valid";
        names[7] = "tp_rsp_beat";
        names[8] = "tp_rsp_error";
        names[9] = "mram0_cmd_valid";
        names[10] = "mram0_cmd_write";
        names[11] = "mram1_cmd_valid";
        names[12] = "mram1_cmd_write";
        names[13] = "mram2_cmd_valid";
        names[14] = "mram2_cmd_write";
        names[15] = "mram3_cmd_valid";
        names[16] = "mram3_cmd_write";
        names[17] = "axil_awready";
        names[18] = "axil_wready";
        names[19] = "axil_bvalid";
        names[20] = "axil_bresp";
        names[21] = "axil_arready";
        names[22] = "axil_rvalid";
        names[23] = "axil_rresp";
    end

    // Every input is driven: valids low, readies high, data zero. The
    // pins' X and Z are the only unknowns the netlist starts with, apart
    // from its own flops and SRAMs.
    shale_ldc dut (
        .clk(clk),
        .rst_n(rst_n),
        .ctrl_clk_en(ctrl_clk_en),
        .ctrl_rst_n(ctrl_rst_n),
        .ctrl_irq(ctrl_irq),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(20'd0),
        .scan_out(scan_out),
        .tp_wr_valid(1'b0),
        .tp_wr_ready(tp_wr_ready),
        .tp_wr_id(6'd0),
        .tp_wr_fill(1'b0),
        .tp_wr_set(11'd0),
        .tp_wr_way(4'd0),
        .tp_wr_last(1'b0),
        .tp_wr_data(256'd0),
        .tp_wrsp_valid(tp_wrsp_valid),
        .tp_wrsp_id(tp_wrsp_id),
        .tp_wrsp_declined(tp_wrsp_declined),
        .tp_credit(tp_credit),
        .tp_rd_valid(1'b0),
        .tp_rd_ready(tp_rd_ready),
        .tp_rd_id(6'd0),
        .tp_rd_set(11'd0),
        .tp_rd_way(4'd0),
        .tp_rsp_valid(tp_rsp_valid),
        .tp_rsp_id(tp_rsp_id),
        .tp_rsp_beat(tp_rsp_beat),
        .tp_rsp_error(tp_rsp_error),
        .tp_rsp_data(tp_rsp_data),
        .mram0_cmd_valid(mram0_cmd_valid),
        .mram0_cmd_write(mram0_cmd_write),
        .mram0_cmd_bank(mram0_cmd_bank),
        .mram0_cmd_row(mram0_cmd_row),
        .mram0_wdata(mram0_wdata),
        .mram0_rdata(275'd0),
        .mram0_rvalid(1'b0),
        .mram1_cmd_valid(mram1_cmd_valid),
        .mram1_cmd_write(mram1_cmd_write),
        .mram1_cmd_bank(mram1_cmd_bank),
        .mram1_cmd_row(mram1_cmd_row),
        .mram1_wdata(mram1_wdata),
        .mram1_rdata(275'd0),
        .mram1_rvalid(1'b0),
        .mram2_cmd_valid(mram2_cmd_valid),
        .mram2_cmd_write(mram2_cmd_write),
        .mram2_cmd_bank(mram2_cmd_bank),
        .mram2_cmd_row(mram2_cmd_row),
        .mram2_wdata(mram2_wdata),
        .mram2_rdata(275'd0),
        .mram2_rvalid(1'b0),
        .mram3_cmd_valid(mram3_cmd_valid),
        .mram3_cmd_write(mram3_cmd_write),
        .mram3_cmd_bank(mram3_cmd_bank),
        .mram3_cmd_row(mram3_cmd_row),
        .mram3_wdata(mram3_wdata),
        .mram3_rdata(275'd0),
        .mram3_rvalid(1'b0),
        .axil_awvalid(1'b0),
        .axil_awready(axil_awready),
        .axil_awaddr(12'd0),
        .axil_wvalid(1'b0),
        .axil_wready(axil_wready),
        .axil_wdata(32'd0),
        .axil_wstrb(4'd0),
        .axil_bvalid(axil_bvalid),
        .axil_bready(1'b1),
        .axil_bresp(axil_bresp),
        .axil_arvalid(1'b0),
        .axil_arready(axil_arready),
        .axil_araddr(12'd0),
        .axil_rvalid(axil_rvalid),
        .axil_rready(1'b1),
        .axil_rdata(axil_rdata),
        .axil_rresp(axil_rresp)
    );

    // Control-clock phase, high in the core cycle that ends with a control edge
    always @(negedge clk) begin
        ctrl_clk_en <= ~ctrl_clk_en;
    end

    integer cycle;
    integer index;
    integer checked;
    integer unknown [0:CONTROL_COUNT-1];
    integer first_unknown [0:CONTROL_COUNT-1];

    task check_outputs;
        begin
            for (index = 0; index < CONTROL_COUNT; index = index + 1) begin
                checked = checked + 1;
                if (!known[index]) begin
                    if (unknown[index] == 0) begin
                        first_unknown[index] = cycle - RESET_CYCLES;
                    end
                    unknown[index] = unknown[index] + 1;
                end
            end
        end
    endtask

    // Both resets held with the clocks running, then released together
    initial begin
        checked = 0;
        for (index = 0; index < CONTROL_COUNT; index = index + 1) begin
            unknown[index] = 0;
        end
        for (cycle = 0; cycle < RESET_CYCLES + RUN_CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            if (cycle == RESET_CYCLES) begin
                rst_n = 1'b1;
                ctrl_rst_n = 1'b1;
            end
            if ((cycle >= ENTER_CYCLES && cycle < RESET_CYCLES) || cycle >= RESET_CYCLES + SETTLE_CYCLES) begin
                check_outputs;
            end
        end
        for (index = 0; index < CONTROL_COUNT; index = index + 1) begin
            if (unknown[index] != 0) begin
                $display("XSIM %0s unknown in %0d cycles from %0d", names[index], unknown[index],
                         first_unknown[index]);
            end
        end
        $display("XSIM checked %0d", checked);
        $finish;
    end

endmodule
