// Unit testbench for ldc_clock_reset
`timescale 1ns / 1ps

module tb_clock_reset;

    reg clk;
    reg rst_n;
    reg ctrl_rst_n;
    reg ctrl_clk_en;
    reg scan_en;
    reg test_mode;
    wire ctrl_clk;
    wire ctrl_phase;
    wire core_rst;
    wire ctrl_rst;

    ldc_clock_reset dut (
        .clk(clk),
        .rst_n(rst_n),
        .ctrl_rst_n(ctrl_rst_n),
        .ctrl_clk_en(ctrl_clk_en),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .ctrl_clk(ctrl_clk),
        .ctrl_phase(ctrl_phase),
        .core_rst(core_rst),
        .ctrl_rst(ctrl_rst)
    );

    integer errors;
    integer checks;
    integer seed;

    task check;
        input condition;
        input [8*48-1:0] what;
        begin
            checks = checks + 1;
            if (condition !== 1'b1) begin
                errors = errors + 1;
                $display("FAIL %0s at %0t", what, $time);
            end
        end
    endtask

    // Clock, 1 ns
    initial begin
        clk = 1'b0;
        forever begin
            #0.5 clk = ~clk;
        end
    end

    // Edge counters
    integer clk_edges;
    integer ctrl_edges;
    realtime last_clk_edge;
    realtime last_ctrl_edge;

    initial begin
        clk_edges = 0;
        ctrl_edges = 0;
        last_clk_edge = -1.0;
        last_ctrl_edge = -1.0;
    end

    always @(posedge clk) begin
        clk_edges = clk_edges + 1;
        last_clk_edge = $realtime;
    end

    always @(posedge ctrl_clk) begin
        ctrl_edges = ctrl_edges + 1;
        last_ctrl_edge = $realtime;
    end

    // Gate reference
    // expected_edge is the gate enable of the cycle that ends at this edge.
    reg model_passed;
    reg expected_edge;
    reg gate_check;
    integer expected_ctrl_edges;

    initial begin
        model_passed = 1'b0;
        gate_check = 1'b0;
        expected_ctrl_edges = 0;
    end

    always @(posedge clk) begin
        expected_edge = ctrl_clk_en & ~model_passed;
        model_passed <= expected_edge;
        if (expected_edge) begin
            expected_ctrl_edges = expected_ctrl_edges + 1;
        end
        if (gate_check) begin
            #0.1;
            check(ctrl_clk === expected_edge, "ctrl_clk high phase follows the enable");
            check(ctrl_phase === model_passed, "ctrl_phase is the last enable");
            #0.5;
            check(ctrl_clk === 1'b0, "ctrl_clk low in the low phase");
        end
    end

    // Resets change only at their own clock edge
    reg reset_watch;

    initial begin
        reset_watch = 1'b0;
    end

    always @(core_rst) begin
        if (reset_watch) begin
            check($realtime == last_clk_edge, "core_rst changes only at a clk edge");
        end
    end

    always @(ctrl_rst) begin
        if (reset_watch) begin
            check($realtime == last_ctrl_edge, "ctrl_rst changes only at a ctrl_clk edge");
        end
    end

    // Phase pattern, driven just after each clk edge
    // 0: stuck low, 1: stuck high, 2: regular, 3: random with gaps
    integer phase_mode;
    reg phase_last;

    initial begin
        phase_mode = 2;
        phase_last = 1'b0;
    end

    always @(posedge clk) begin
        #0.1;
        case (phase_mode)
            0: ctrl_clk_en = 1'b0;
            1: ctrl_clk_en = 1'b1;
            2: ctrl_clk_en = ~phase_last;
            default: ctrl_clk_en = $random(seed);
        endcase
        phase_last = ctrl_clk_en;
    end

    // Edges counted between two clk edges
    integer clk_mark;
    integer ctrl_mark;
    integer expected_mark;

    task mark;
        begin
            clk_mark = clk_edges;
            ctrl_mark = ctrl_edges;
            expected_mark = expected_ctrl_edges;
        end
    endtask

    // Reset latency, in edges of the reset's own clock
    // Assertion reaches the output at the second edge after the pin falls,
    // release at the fourth edge after the pin rises.
    integer assert_edges;
    integer release_edges;

    task core_reset_pulse;
        input real offset;
        input real width;
        begin
            @(posedge clk);
            #(offset);
            fork
                begin
                    rst_n = 1'b0;
                    assert_edges = clk_edges;
                    #(width);
                    rst_n = 1'b1;
                    release_edges = clk_edges;
                end
                begin
                    @(posedge core_rst);
                    check(clk_edges - assert_edges == 2, "core reset asserts at the second clk edge");
                    @(negedge core_rst);
                    check(clk_edges - release_edges == 4, "core reset releases at the fourth clk edge");
                end
            join
        end
    endtask

    task ctrl_reset_pulse;
        input real offset;
        input real width;
        begin
            @(posedge clk);
            #(offset);
            fork
                begin
                    ctrl_rst_n = 1'b0;
                    assert_edges = ctrl_edges;
                    #(width);
                    ctrl_rst_n = 1'b1;
                    release_edges = ctrl_edges;
                end
                begin
                    @(posedge ctrl_rst);
                    check(ctrl_edges - assert_edges == 2, "ctrl reset asserts at the second ctrl edge");
                    @(negedge ctrl_rst);
                    check(ctrl_edges - release_edges == 4, "ctrl reset releases at the fourth ctrl edge");
                end
            join
        end
    endtask

    integer step;
    integer width_step;
    integer count;

    initial begin
        errors = 0;
        checks = 0;
        seed = 7;
        rst_n = 1'b1;
        ctrl_rst_n = 1'b1;
        ctrl_clk_en = 1'b0;
        scan_en = 1'b0;
        test_mode = 1'b0;

        // Power-up reset of both domains
        #0.2;
        rst_n = 1'b0;
        ctrl_rst_n = 1'b0;
        repeat (8) @(posedge clk);
        check(core_rst === 1'b1, "core_rst high in reset");
        check(ctrl_rst === 1'b1, "ctrl_rst high in reset");
        #0.3;
        rst_n = 1'b1;
        ctrl_rst_n = 1'b1;
        repeat (12) @(posedge clk);
        check(core_rst === 1'b0, "core_rst low after release");
        check(ctrl_rst === 1'b0, "ctrl_rst low after release");

        // Regular phase
        reset_watch = 1'b1;
        gate_check = 1'b1;
        #0.3;
        mark;
        repeat (200) @(posedge clk);
        #0.3;
        check(ctrl_edges - ctrl_mark == 100, "regular phase gives every second edge");
        check(ctrl_edges - ctrl_mark == expected_ctrl_edges - expected_mark, "regular phase edge count");

        // Random phase, every edge checked against the reference
        phase_mode = 3;
        mark;
        repeat (4000) @(posedge clk);
        #0.3;
        check(ctrl_edges - ctrl_mark == expected_ctrl_edges - expected_mark, "random phase edge count");
        check(ctrl_edges - ctrl_mark > 1000, "random phase passed edges");

        // Stuck high passes every second edge only
        phase_mode = 1;
        @(posedge clk);
        #0.3;
        mark;
        repeat (300) @(posedge clk);
        #0.3;
        check(ctrl_edges - ctrl_mark == 150, "stuck high gives every second edge");
        check(ctrl_edges - ctrl_mark == expected_ctrl_edges - expected_mark, "stuck high edge count");

        // Stuck low passes nothing
        phase_mode = 0;
        @(posedge clk);
        #0.3;
        mark;
        repeat (50) @(posedge clk);
        #0.3;
        check(ctrl_edges == ctrl_mark, "stuck low gives no edge");

        // Core reset at every phase of the cycle, short and long pulses
        phase_mode = 2;
        for (width_step = 0; width_step < 3; width_step = width_step + 1) begin
            for (step = 0; step < 10; step = step + 1) begin
                core_reset_pulse(0.05 + 0.1 * step, (width_step == 0) ? 0.02 : (width_step == 1) ? 0.6 : 5.3);
                repeat (3) @(posedge clk);
            end
        end

        // Control reset at every phase of a control cycle
        for (width_step = 0; width_step < 3; width_step = width_step + 1) begin
            for (step = 0; step < 20; step = step + 1) begin
                ctrl_reset_pulse(0.05 + 0.1 * step, (width_step == 0) ? 0.02 : (width_step == 1) ? 1.3 : 9.7);
                repeat (6) @(posedge clk);
            end
        end

        // Control reset with a random phase
        phase_mode = 3;
        for (step = 0; step < 10; step = step + 1) begin
            ctrl_reset_pulse(0.05 + 0.17 * step, 2.5);
            repeat (9) @(posedge clk);
        end
        phase_mode = 2;

        // A core reset during traffic leaves the gate exact
        repeat (5) @(posedge clk);
        mark;
        core_reset_pulse(0.35, 3.0);
        repeat (20) @(posedge clk);
        #0.3;
        check(ctrl_edges - ctrl_mark == expected_ctrl_edges - expected_mark, "gate exact through a core reset");

        // Test mode takes the resets from the pins
        reset_watch = 1'b0;
        test_mode = 1'b1;
        #0.13;
        check(core_rst === 1'b0 && ctrl_rst === 1'b0, "test mode, pins high");
        rst_n = 1'b0;
        #0.01;
        check(core_rst === 1'b1 && ctrl_rst === 1'b0, "test mode, core reset from its pin");
        ctrl_rst_n = 1'b0;
        #0.01;
        check(ctrl_rst === 1'b1, "test mode, control reset from its pin");
        rst_n = 1'b1;
        ctrl_rst_n = 1'b1;
        #0.01;
        check(core_rst === 1'b0 && ctrl_rst === 1'b0, "test mode, pins released");

        // Shift mode opens the gate on every edge
        gate_check = 1'b0;
        scan_en = 1'b1;
        phase_mode = 0;
        @(posedge clk);
        #0.3;
        mark;
        repeat (40) @(posedge clk);
        #0.3;
        check(ctrl_edges - ctrl_mark == 40, "shift mode passes every edge");
        count = 0;
        for (step = 0; step < 40; step = step + 1) begin
            #0.25;
            if (ctrl_clk !== clk) begin
                count = count + 1;
            end
        end
        check(count == 0, "shift mode ctrl_clk follows clk");
        scan_en = 1'b0;
        test_mode = 1'b0;

        // Result
        if (errors == 0 && checks > 100) begin
            $display("PASS tb_clock_reset: %0d checks", checks);
        end else begin
            $display("FAIL tb_clock_reset: %0d errors in %0d checks", errors, checks);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #200000;
        $display("FAIL tb_clock_reset: timeout");
        $finish;
    end

endmodule
