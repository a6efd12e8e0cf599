// Unit testbench for ldc_event_counter at narrow widths, where saturation comes quickly
`timescale 1ns / 1ps

module tb_event_counter;

    reg clk;
    reg rst;
    reg [2:0] step;
    wire [5:0] count;
    wire [2:0] small_count;

    ldc_event_counter #(
        .WIDTH(6),
        .STEP_WIDTH(3)
    ) dut (
        .clk(clk),
        .rst(rst),
        .step(step),
        .count(count)
    );

    // Width equal to the step width, the tightest case
    ldc_event_counter #(
        .WIDTH(3),
        .STEP_WIDTH(3)
    ) dut_small (
        .clk(clk),
        .rst(rst),
        .step(step),
        .count(small_count)
    );

    integer errors;
    integer checks;
    integer seed;
    integer model;
    integer small_model;
    integer saturated;
    integer index;

    initial begin
        clk = 1'b0;
        forever begin
            #0.5 clk = ~clk;
        end
    end

    // Reference, checked and updated at every edge
    reg started;

    initial begin
        started = 1'b0;
    end

    always @(posedge clk) begin
        checks = checks + 1;
        if (started && (count !== model[5:0] || small_count !== small_model[2:0])) begin
            errors = errors + 1;
            $display("FAIL count %0d, %0d, expected %0d, %0d at %0t", count, small_count, model, small_model, $time);
        end
        if (count === 6'd63) begin
            saturated = saturated + 1;
        end
        if (rst) begin
            started = 1'b1;
            model = 0;
            small_model = 0;
        end else begin
            model = (model + step > 63) ? 63 : model + step;
            small_model = (small_model + step > 7) ? 7 : small_model + step;
        end
    end

    initial begin
        errors = 0;
        checks = 0;
        seed = 3;
        saturated = 0;
        model = 0;
        small_model = 0;
        rst = 1'b1;
        step = 3'd0;
        @(posedge clk);
        @(posedge clk);
        #0.2;
        rst = 1'b0;
        for (index = 0; index < 5000; index = index + 1) begin
            step = (index % 97 < 40) ? ($random(seed) & 7) : ($random(seed) & 1);
            if (index % 211 == 210) begin
                rst = 1'b1;
            end
            @(posedge clk);
            #0.2;
            rst = 1'b0;
        end
        @(posedge clk);
        @(posedge clk);
        if (errors == 0 && checks > 1000 && saturated > 100) begin
            $display("PASS tb_event_counter: %0d checks, %0d saturated", checks, saturated);
        end else begin
            $display("FAIL tb_event_counter: %0d errors in %0d checks, %0d saturated", errors, checks, saturated);
        end
        $finish;
    end

endmodule
