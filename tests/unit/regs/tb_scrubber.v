// Unit testbench for ldc_scrubber
`timescale 1ns / 1ps

module tb_scrubber;

    reg clk;
    reg rst;
    reg enable;
    reg [15:0] interval;
    wire scrub_valid;
    reg scrub_ready;
    wire [1:0] scrub_partition;
    wire [12:0] scrub_line;
    wire [14:0] position;
    wire [15:0] passes;

    ldc_scrubber dut (
        .clk(clk),
        .rst(rst),
        .enable(enable),
        .interval(interval),
        .scrub_valid(scrub_valid),
        .scrub_ready(scrub_ready),
        .scrub_partition(scrub_partition),
        .scrub_line(scrub_line),
        .position(position),
        .passes(passes)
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
                if (errors < 20) begin
                    $display("FAIL %0s at %0t", what, $time);
                end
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

    // Reference model, updated at every edge from the values of the cycle
    // that ends there. A read is expected in cycle n if the previous one is
    // still waiting, or if the scrubber was enabled in cycle n-1 and at
    // least max(interval, 1) cycles have passed since the last acceptance.
    integer cycle;
    integer last_accept;
    integer accepted;
    integer wraps;
    reg model_valid;
    reg held;
    reg [12:0] held_line;
    reg [1:0] held_partition;
    integer row;
    integer bank;
    integer partition;
    integer set;
    integer way;
    integer wanted_interval;
    integer gap_count;
    integer gap_min;
    integer gap_max;

    always @(posedge clk) begin
        if (rst) begin
            last_accept = -100000;
            accepted = 0;
            wraps = 0;
            model_valid = 1'b0;
            held = 1'b0;
        end else begin
            check(scrub_valid === model_valid, "scrub_valid as specified");
            check(position === accepted % 32768, "position counts accepted reads");
            check(passes === ((wraps > 65535) ? 65535 : wraps), "passes counts wraps");
            if (held) begin
                check(scrub_line === held_line && scrub_partition === held_partition, "request stable until taken");
            end
            if (scrub_valid) begin
                row = (accepted % 32768) / 32;
                bank = (accepted / 4) % 8;
                partition = accepted % 4;
                set = (row / 16) * 32 + bank * 4 + partition;
                way = row % 16;
                check(scrub_partition === partition, "scrub partition");
                check(scrub_line === (set / 4) * 16 + way, "scrub line");
            end
            if (scrub_valid && !held) begin
                gap_count = gap_count + 1;
                if (cycle - last_accept < gap_min) begin
                    gap_min = cycle - last_accept;
                end
                if (cycle - last_accept > gap_max) begin
                    gap_max = cycle - last_accept;
                end
            end
            held = scrub_valid & ~scrub_ready;
            held_line = scrub_line;
            held_partition = scrub_partition;
            if (scrub_valid && scrub_ready) begin
                last_accept = cycle;
                accepted = accepted + 1;
                if (accepted % 32768 == 0) begin
                    wraps = wraps + 1;
                end
            end
            wanted_interval = (interval == 16'd0) ? 1 : interval;
            model_valid = held | (enable & (cycle + 1 - last_accept >= wanted_interval));
        end
        cycle = cycle + 1;
    end

    task measure;
        begin
            gap_count = 0;
            gap_min = 1000000;
            gap_max = 0;
        end
    endtask

    task run;
        input integer cycles;
        input integer ready_percent;
        input integer enable_percent;
        integer index;
        begin
            for (index = 0; index < cycles; index = index + 1) begin
                @(posedge clk);
                #0.1;
                scrub_ready = ($unsigned($random(seed)) % 100) < ready_percent;
                if (enable_percent < 100) begin
                    enable = ($unsigned($random(seed)) % 100) < enable_percent;
                end
            end
        end
    endtask

    integer step;

    initial begin
        errors = 0;
        checks = 0;
        seed = 5;
        cycle = 0;
        rst = 1'b1;
        enable = 1'b0;
        interval = 16'd0;
        scrub_ready = 1'b0;
        measure;
        repeat (4) @(posedge clk);
        #0.1;
        rst = 1'b0;

        // Nothing while disabled
        run(100, 100, 100);
        check(accepted == 0, "no read while disabled");

        // Back to back at interval 0 and 1, two wraps
        enable = 1'b1;
        run(3, 100, 100);
        check(accepted == 2, "first read at once when enabled");
        interval = 16'd1;
        run(2 * 32768 + 100, 100, 100);
        check(wraps == 2 && passes == 16'd2, "two passes after two wraps");
        check(accepted == 2 * 32768 + 102, "one read a cycle at interval 1");

        // Interval measured from acceptance, with a slow taker
        for (step = 0; step < 7; step = step + 1) begin
            case (step)
                0: interval = 16'd2;
                1: interval = 16'd3;
                2: interval = 16'd7;
                3: interval = 16'd100;
                4: interval = 16'd0;
                5: interval = 16'd4096;
                default: interval = 16'd5;
            endcase
            run(5, 100, 100);
            measure;
            run((step == 5) ? 20000 : 3000, (step == 6) ? 100 : 40, 100);
            wanted_interval = (interval == 16'd0) ? 1 : interval;
            check(gap_count > 2, "requests seen at this interval");
            check(gap_min == wanted_interval && gap_max == wanted_interval, "gap equals the interval");
        end

        // Enable toggling and interval changes while waiting
        interval = 16'd9;
        run(4000, 60, 70);
        for (step = 0; step < 40; step = step + 1) begin
            interval = $random(seed) & 16'h001f;
            run(50, 70, 90);
        end

        // Disabled while a request waits: it stays until taken, then stops
        enable = 1'b1;
        interval = 16'd1;
        scrub_ready = 1'b0;
        repeat (3) @(posedge clk);
        #0.1;
        enable = 1'b0;
        step = accepted;
        repeat (5) @(posedge clk);
        check(scrub_valid === 1'b1, "waiting request kept after disable");
        run(50, 100, 100);
        check(accepted == step + 1 && scrub_valid === 1'b0, "one read after disable, then none");

        // Reset clears the patrol
        enable = 1'b1;
        run(300, 80, 100);
        @(posedge clk);
        #0.1;
        rst = 1'b1;
        @(posedge clk);
        #0.1;
        rst = 1'b0;
        check(position === 15'd0 && passes === 16'd0 && scrub_valid === 1'b0, "reset clears position and passes");
        run(200, 80, 100);

        // Result
        if (errors == 0 && checks > 1000) begin
            $display("PASS tb_scrubber: %0d checks", checks);
        end else begin
            $display("FAIL tb_scrubber: %0d errors in %0d checks", errors, checks);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #1000000;
        $display("FAIL tb_scrubber: timeout");
        $finish;
    end

endmodule
