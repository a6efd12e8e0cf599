// Control clock gate, reset synchronizers and reset stages
module ldc_clock_reset (
    input clk,
    input rst_n,
    input ctrl_rst_n,
    input ctrl_clk_en,
    input scan_en,
    input test_mode,
    output ctrl_clk,
    output ctrl_phase,
    output core_rst,
    output ctrl_rst
);

    // Control clock gate
    // The enable comes from the pin itself, so the pin selects the clk edge
    // that ends its own cycle. passed blocks the following edge, so a pin
    // stuck high still lets only every second edge through. passed has no
    // reset, so this holds during a core reset too; it settles in the first
    // cycle in which the pin is low.
    reg passed;
    wire gate_enable;

    assign gate_enable = ctrl_clk_en & ~passed;

    always @(posedge clk) begin
        passed <= gate_enable;
    end

    ldc_clock_gate u_ctrl_clock_gate (
        .clk(clk),
        .enable(gate_enable),
        .scan_en(scan_en),
        .gated_clk(ctrl_clk)
    );

    assign ctrl_phase = passed;

    // Core reset
    // Two plain stages follow each synchronizer, so that assertion also
    // reaches the synchronously reset flops at a clock edge.
    wire core_sync_n;
    reg [1:0] core_stage;

    ldc_reset_sync u_core_reset_sync (
        .clk(clk),
        .reset_n(rst_n),
        .reset_sync_n(core_sync_n)
    );

    always @(posedge clk) begin
        core_stage <= {core_stage[0], ~core_sync_n};
    end

    assign core_rst = test_mode ? ~rst_n : core_stage[1];

    // Control reset
    wire ctrl_sync_n;
    reg [1:0] ctrl_stage;

    ldc_reset_sync u_ctrl_reset_sync (
        .clk(ctrl_clk),
        .reset_n(ctrl_rst_n),
        .reset_sync_n(ctrl_sync_n)
    );

    always @(posedge ctrl_clk) begin
        ctrl_stage <= {ctrl_stage[0], ~ctrl_sync_n};
    end

    assign ctrl_rst = test_mode ? ~ctrl_rst_n : ctrl_stage[1];

endmodule
