// Unit testbench of ldc_bch_encoder and ldc_bch_decoder against a bit-level model of the code
`timescale 1ns / 1ps

module tb_ldc_bch;

    parameter LOCATOR_WIDTH = 64;
    parameter SEED = 1;

    localparam WINDOWS = 256 / LOCATOR_WIDTH;

    reg clk = 1'b0;

    always #5 clk = ~clk;

    // Encoder under test
    reg [255:0] encoder_data;
    wire [274:0] encoder_codeword;

    ldc_bch_encoder u_encoder (
        .data(encoder_data),
        .codeword(encoder_codeword)
    );

    // Decoder under test
    reg rst;
    reg in_valid;
    reg in_beat;
    reg [1:0] in_line;
    reg [274:0] in_codeword;
    reg [1:0] read_line;
    reg read_beat;
    wire fast_valid;
    wire fast_beat;
    wire [1:0] fast_line;
    wire [255:0] fast_data;
    wire fast_clean;
    wire done_valid;
    wire [1:0] done_line;
    wire done_beat;
    wire done_uncorrectable;
    wire [255:0] read_data;

    ldc_bch_decoder #(
        .LOCATOR_WIDTH(LOCATOR_WIDTH)
    ) u_decoder (
        .clk(clk),
        .rst(rst),
        .scan_en(1'b0),
        .in_valid(in_valid),
        .in_beat(in_beat),
        .in_line(in_line),
        .in_codeword(in_codeword),
        .fast_valid(fast_valid),
        .fast_beat(fast_beat),
        .fast_line(fast_line),
        .fast_data(fast_data),
        .fast_clean(fast_clean),
        .done_valid(done_valid),
        .done_line(done_line),
        .done_beat(done_beat),
        .done_uncorrectable(done_uncorrectable),
        .read_line(read_line),
        .read_beat(read_beat),
        .read_data(read_data)
    );

    integer errors = 0;
    integer cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    task fail(input string message);
        begin
            errors = errors + 1;
            if (errors <= 12) begin
                $display("ERROR cycle %0d: %0s", cycle, message);
            end
        end
    endtask

    // Random numbers (xorshift64, the same sequence in every simulator)
    reg [63:0] random_state = 64'h9E3779B97F4A7C15 ^ SEED;

    function [63:0] next_random(input [63:0] value);
        reg [63:0] x;
        begin
            x = value;
            x = x ^ (x << 13);
            x = x ^ (x >> 7);
            x = x ^ (x << 17);
            next_random = x;
        end
    endfunction

    task random64(output [63:0] value);
        begin
            random_state = next_random(random_state);
            value = random_state;
        end
    endtask

    task random_below(input integer limit, output integer value);
        reg [63:0] r;
        begin
            random64(r);
            value = r[31:0] % limit;
        end
    endtask

    task random_data(output [255:0] value);
        reg [63:0] r;
        integer k;
        begin
            for (k = 0; k < 4; k = k + 1) begin
                random64(r);
                value[64 * k +: 64] = r;
            end
        end
    endtask

    // GF(2^9) with p(x) = x^9 + x^4 + 1
    function [8:0] gf_multiply(input [8:0] a, input [8:0] b);
        reg [9:0] shifted;
        integer k;
        begin
            gf_multiply = 9'd0;
            shifted = {1'b0, a};
            for (k = 0; k < 9; k = k + 1) begin
                if (b[k]) begin
                    gf_multiply = gf_multiply ^ shifted[8:0];
                end
                shifted = shifted << 1;
                if (shifted[9]) begin
                    shifted = shifted ^ 10'h211;
                end
            end
        end
    endfunction

    function [8:0] gf_power(input integer exponent);
        integer k;
        begin
            gf_power = 9'd1;
            for (k = 0; k < exponent; k = k + 1) begin
                gf_power = gf_multiply(gf_power, 9'd2);
            end
        end
    endfunction

    // g(x) is the product of (x + alpha^e) over the cyclotomic cosets of 1 and 3
    reg [18:0] generator;

    task build_generator;
        reg [8:0] coefficient [0:18];
        reg [8:0] root;
        integer exponent;
        integer degree;
        integer coset;
        integer member;
        integer k;
        begin
            for (k = 0; k <= 18; k = k + 1) begin
                coefficient[k] = 9'd0;
            end
            coefficient[0] = 9'd1;
            degree = 0;
            for (coset = 1; coset <= 3; coset = coset + 2) begin
                exponent = coset;
                for (member = 0; member < 9; member = member + 1) begin
                    root = gf_power(exponent);
                    for (k = degree + 1; k >= 1; k = k - 1) begin
                        coefficient[k] = coefficient[k - 1] ^ gf_multiply(root, coefficient[k]);
                    end
                    coefficient[0] = gf_multiply(root, coefficient[0]);
                    degree = degree + 1;
                    exponent = (exponent * 2) % 511;
                end
            end
            for (k = 0; k <= 18; k = k + 1) begin
                if (coefficient[k] > 9'd1) begin
                    fail("generator coefficient outside GF(2)");
                end
                generator[k] = coefficient[k][0];
            end
        end
    endtask

    // Remainder of word(x) mod g(x) by long division
    function [17:0] model_remainder(input [273:0] word);
        reg [18:0] remainder;
        integer k;
        begin
            remainder = 19'd0;
            for (k = 273; k >= 0; k = k - 1) begin
                remainder = {remainder[17:0], word[k]};
                if (remainder[18]) begin
                    remainder = remainder ^ generator;
                end
            end
            model_remainder = remainder[17:0];
        end
    endfunction

    function [274:0] model_encode(input [255:0] data);
        reg [17:0] check;
        begin
            check = model_remainder({data, 18'd0});
            model_encode = {^{data, check}, data, check};
        end
    endfunction

    // Syndrome of a received word: overall parity and remainder
    function [18:0] model_syndrome(input [274:0] word);
        model_syndrome = {^word, model_remainder(word[273:0])};
    endfunction

    // Brute-force decoder: find the unique pattern of 0, 1 or 2 errors with the same syndrome
    reg [18:0] column [0:274];
    integer position_of [0:524287];

    task build_columns;
        reg [274:0] single;
        integer k;
        begin
            for (k = 0; k < 524288; k = k + 1) begin
                position_of[k] = -1;
            end
            for (k = 0; k < 275; k = k + 1) begin
                single = 275'd1 << k;
                column[k] = model_syndrome(single);
                if (column[k] == 19'd0 || position_of[column[k]] != -1) begin
                    fail("single-error syndromes not distinct");
                end
                position_of[column[k]] = k;
            end
        end
    endtask

    task model_decode(input [274:0] received, output integer weight, output [274:0] corrected);
        reg [18:0] syndrome;
        integer first;
        integer second;
        begin
            syndrome = model_syndrome(received);
            corrected = received;
            weight = -1;
            if (syndrome == 19'd0) begin
                weight = 0;
            end else if (position_of[syndrome] != -1) begin
                weight = 1;
                corrected[position_of[syndrome]] = ~received[position_of[syndrome]];
            end else begin
                for (first = 0; first < 275 && weight == -1; first = first + 1) begin
                    second = position_of[syndrome ^ column[first]];
                    if (second > first) begin
                        weight = 2;
                        corrected[first] = ~received[first];
                        corrected[second] = ~received[second];
                    end
                end
            end
        end
    endtask

    // Driver. A row stays pending from the send of a beat that is not clean
    // until its done pulse, and is then held for 0 to 7 cycles, as if the
    // partition were still reading it.
    reg [7:0] pending = 8'd0;
    reg [7:0] holding = 8'd0;
    integer hold_left [0:7];
    reg drive_clean;
    reg drive_uncorrectable;
    reg [255:0] drive_final;

    task send(input [274:0] received);
        integer weight;
        integer row;
        integer start;
        integer k;
        reg [274:0] corrected;
        begin
            while ((pending | holding) == 8'hFF) begin
                @(negedge clk);
            end
            random_below(8, start);
            row = -1;
            for (k = 0; k < 8; k = k + 1) begin
                if (row == -1 && !pending[(start + k) % 8] && !holding[(start + k) % 8]) begin
                    row = (start + k) % 8;
                end
            end
            model_decode(received, weight, corrected);
            drive_clean = weight == 0;
            drive_uncorrectable = weight == -1;
            drive_final = corrected[273:18];
            if (!drive_clean) begin
                pending[row] = 1'b1;
            end
            in_valid = 1'b1;
            in_line = row[2:1];
            in_beat = row[0];
            in_codeword = received;
            @(negedge clk);
            in_valid = 1'b0;
        end
    endtask

    task wait_idle;
        integer timeout;
        begin
            timeout = 0;
            while ((pending | holding) != 8'd0 && timeout < 200) begin
                @(negedge clk);
                timeout = timeout + 1;
            end
            if ((pending | holding) != 8'd0) begin
                fail("beats still pending after 200 cycles");
            end
            repeat (2) @(negedge clk);
        end
    endtask

    task flip_bits(inout [274:0] word, input integer count);
        integer chosen [0:3];
        integer k;
        integer m;
        integer duplicate;
        begin
            for (k = 0; k < count; k = k + 1) begin
                duplicate = 1;
                while (duplicate != 0) begin
                    random_below(275, chosen[k]);
                    duplicate = 0;
                    for (m = 0; m < k; m = m + 1) begin
                        if (chosen[m] == chosen[k]) begin
                            duplicate = 1;
                        end
                    end
                end
                word[chosen[k]] = ~word[chosen[k]];
            end
        end
    endtask

    task random_codeword(output [274:0] word);
        reg [255:0] data;
        begin
            random_data(data);
            word = model_encode(data);
        end
    endtask

    // Beat as seen by stage 2
    reg seen_valid = 1'b0;
    reg seen_write = 1'b0;
    reg seen_reset = 1'b0;
    reg [2:0] seen_row;
    reg [274:0] seen_codeword;
    reg seen_clean;
    reg seen_uncorrectable;
    reg [255:0] seen_final;

    always @(posedge clk) begin
        seen_valid <= in_valid & ~rst;
        seen_write <= in_valid;
        seen_reset <= rst;
        seen_row <= {in_line, in_beat};
        seen_codeword <= in_codeword;
        seen_clean <= drive_clean;
        seen_uncorrectable <= drive_uncorrectable;
        seen_final <= drive_final;
    end

    integer r;
    integer r2;
    reg [2:0] done_row;

    // Beats waiting for their done pulse, in order
    reg [2:0] expect_row [0:15];
    reg expect_uncorrectable [0:15];
    reg [255:0] expect_final [0:15];
    integer expect_cycle [0:15];
    integer expect_head = 0;
    integer expect_tail = 0;

    integer count_clean = 0;
    integer count_corrected = 0;
    integer count_uncorrectable = 0;
    integer latency_last = 0;
    integer done_last = 0;
    integer done_spacing = 0;
    integer count_partial_roots = 0;

    // Coverage of uncorrectable beats in which some roots were found, which
    // must commit nothing to their row
    always @(posedge clk) begin
        if (u_decoder.u_locator.state == 2'd2 && u_decoder.u_locator.flip_enable
            && !u_decoder.u_locator.correctable && u_decoder.u_locator.roots_total != 2'd0) begin
            count_partial_roots = count_partial_roots + 1;
        end
    end

    // Row model: a row is known from the write of a clean beat, from the done
    // pulse of its beat, or from a reset that cuts its correction short
    reg row_known [0:7];
    reg row_pending [0:7];
    reg [255:0] row_value [0:7];
    integer row_checks = 0;

    initial begin
        for (r = 0; r < 8; r = r + 1) begin
            row_known[r] = 1'b0;
            row_pending[r] = 1'b0;
            hold_left[r] = 0;
        end
    end

    // Monitor, just after each rising edge
    always @(posedge clk) begin
        #1;
        for (r = 0; r < 8; r = r + 1) begin
            if (hold_left[r] > 0) begin
                hold_left[r] = hold_left[r] - 1;
            end
            holding[r] = hold_left[r] != 0;
        end
        if (seen_reset) begin
            for (r = 0; r < 8; r = r + 1) begin
                if (row_pending[r]) begin
                    row_pending[r] = 1'b0;
                    row_known[r] = 1'b1;
                end
            end
        end
        if (seen_write) begin
            row_value[seen_row] = seen_codeword[273:18];
            row_known[seen_row] = seen_reset | seen_clean;
            row_pending[seen_row] = ~seen_reset & ~seen_clean;
        end
        if (fast_valid !== seen_valid) begin
            fail("fast_valid differs from the beat sent");
        end
        if (seen_valid) begin
            if ({fast_line, fast_beat} !== seen_row) begin
                fail("fast_line or fast_beat wrong");
            end
            if (fast_data !== seen_codeword[273:18]) begin
                fail("fast_data is not the received data");
            end
            if (fast_clean !== seen_clean) begin
                fail("fast_clean differs from the model");
            end
            {read_line, read_beat} = seen_row;
            #1;
            if (read_data !== seen_codeword[273:18]) begin
                fail("buffer row does not hold the received beat");
            end
            if (seen_clean) begin
                count_clean = count_clean + 1;
            end else begin
                expect_row[expect_tail % 16] = seen_row;
                expect_uncorrectable[expect_tail % 16] = seen_uncorrectable;
                expect_final[expect_tail % 16] = seen_final;
                expect_cycle[expect_tail % 16] = cycle;
                expect_tail = expect_tail + 1;
            end
        end
        if (done_valid === 1'b1) begin
            if (expect_head == expect_tail) begin
                fail("done_valid with no beat outstanding");
            end else begin
                if ({done_line, done_beat} !== expect_row[expect_head % 16]) begin
                    fail("done for the wrong row");
                end
                if (done_uncorrectable !== expect_uncorrectable[expect_head % 16]) begin
                    fail("done_uncorrectable differs from the model");
                end
                done_row = {done_line, done_beat};
                {read_line, read_beat} = done_row;
                #1;
                if (read_data !== expect_final[expect_head % 16]) begin
                    fail("buffer row differs from the model after done");
                end
                if (expect_uncorrectable[expect_head % 16]) begin
                    count_uncorrectable = count_uncorrectable + 1;
                end else begin
                    count_corrected = count_corrected + 1;
                end
                row_value[done_row] = expect_final[expect_head % 16];
                row_known[done_row] = 1'b1;
                row_pending[done_row] = 1'b0;
                latency_last = cycle - expect_cycle[expect_head % 16];
                done_spacing = cycle - done_last;
                done_last = cycle;
                pending[expect_row[expect_head % 16]] = 1'b0;
                hold_left[done_row] = (expect_head * 3) % 8;
                holding[done_row] = hold_left[done_row] != 0;
                expect_head = expect_head + 1;
            end
        end else if (done_valid !== 1'b0 && !rst) begin
            fail("done_valid unknown");
        end
    end

    // Every known row through the read port, in every cycle
    always @(posedge clk) begin
        #3;
        for (r2 = 0; r2 < 8; r2 = r2 + 1) begin
            if (row_known[r2]) begin
                {read_line, read_beat} = r2[2:0];
                #0.1;
                row_checks = row_checks + 1;
                if (read_data !== row_value[r2]) begin
                    fail($sformatf("row %0d differs from the model at the read port", r2));
                end
            end
        end
    end

    // Test sequence
    reg [255:0] data;
    reg [274:0] word;
    reg [274:0] received;
    reg [274:0] corrected;
    integer weight;
    integer k;
    integer m;
    integer n;
    integer encoder_mismatches;
    integer latency_longest;
    integer partial_roots_before;

    initial begin
        rst = 1'b1;
        in_valid = 1'b0;
        in_beat = 1'b0;
        in_line = 2'd0;
        in_codeword = 275'd0;
        read_line = 2'd0;
        read_beat = 1'b0;
        drive_clean = 1'b1;
        drive_uncorrectable = 1'b0;
        drive_final = 256'd0;
        encoder_data = 256'd0;

        build_generator;
        build_columns;
        $display("LOCATOR_WIDTH %0d, g(x) = 0x%05h", LOCATOR_WIDTH, generator);

        // Encoder
        encoder_mismatches = 0;
        for (k = 0; k < 2000 + 258; k = k + 1) begin
            if (k < 256) begin
                data = 256'd1 << k;
            end else if (k == 256) begin
                data = 256'd0;
            end else if (k == 257) begin
                data = ~256'd0;
            end else begin
                random_data(data);
            end
            encoder_data = data;
            #1;
            if (encoder_codeword !== model_encode(data)) begin
                encoder_mismatches = encoder_mismatches + 1;
            end
            if (model_syndrome(model_encode(data)) != 19'd0) begin
                fail("model codeword has a nonzero syndrome");
            end
        end
        if (encoder_mismatches != 0) begin
            fail("encoder differs from the model");
        end
        $display("encoder: %0d data words, %0d mismatches", 2000 + 258, encoder_mismatches);

        repeat (3) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);

        // Clean beats, back to back
        for (k = 0; k < 64; k = k + 1) begin
            random_codeword(word);
            send(word);
        end
        wait_idle;
        $display("clean beats done");

        // Every single-bit error position of three codewords
        for (n = 0; n < 3; n = n + 1) begin
            if (n == 0) begin
                word = model_encode(256'd0);
            end else if (n == 1) begin
                word = model_encode(~256'd0);
            end else begin
                random_codeword(word);
            end
            for (k = 0; k < 275; k = k + 1) begin
                received = word;
                received[k] = ~received[k];
                send(received);
            end
        end
        wait_idle;
        $display("single-bit errors done");

        // Overall parity bit only
        for (k = 0; k < 16; k = k + 1) begin
            random_codeword(word);
            word[274] = ~word[274];
            send(word);
        end
        wait_idle;

        // Check bits: every pair inside them, each with the parity bit, and with a data bit
        random_codeword(word);
        for (k = 0; k < 18; k = k + 1) begin
            for (m = k + 1; m < 19; m = m + 1) begin
                received = word;
                received[k] = ~received[k];
                if (m == 18) begin
                    received[274] = ~received[274];
                end else begin
                    received[m] = ~received[m];
                end
                send(received);
            end
            random_below(256, m);
            received = word;
            received[k] = ~received[k];
            received[18 + m] = ~received[18 + m];
            send(received);
        end
        wait_idle;
        $display("check-bit and parity-bit errors done");

        // Random double errors, then data bit with the parity bit
        for (k = 0; k < 1500; k = k + 1) begin
            random_codeword(word);
            flip_bits(word, 2);
            send(word);
        end
        for (k = 0; k < 100; k = k + 1) begin
            random_codeword(word);
            random_below(256, m);
            word[18 + m] = ~word[18 + m];
            word[274] = ~word[274];
            send(word);
        end
        wait_idle;
        $display("double errors done");

        // Random triple errors must all be uncorrectable
        for (k = 0; k < 1000; k = k + 1) begin
            random_codeword(word);
            flip_bits(word, 3);
            model_decode(word, weight, corrected);
            if (weight != -1) begin
                fail("model corrects a triple error");
            end
            send(word);
        end
        wait_idle;
        $display("triple errors done");

        // Random quadruple errors, checked against the bounded-distance model
        for (k = 0; k < 1000; k = k + 1) begin
            random_codeword(word);
            flip_bits(word, 4);
            send(word);
        end
        wait_idle;
        $display("quadruple errors done");

        // Quadruple errors one at a time: every beat, with or without roots found, takes the same latency
        partial_roots_before = count_partial_roots;
        latency_longest = 0;
        for (k = 0; k < 100; k = k + 1) begin
            random_codeword(word);
            flip_bits(word, 4);
            send(word);
            wait_idle;
            if (latency_last != WINDOWS + 3) begin
                fail("latency of an isolated beat");
            end
            if (latency_last > latency_longest) begin
                latency_longest = latency_last;
            end
        end
        if (count_partial_roots == partial_roots_before) begin
            fail("no isolated beat was uncorrectable with roots found");
        end
        $display("FIGURE uncorrectable_beat_latency_cycles %0d", latency_longest);

        // Pairs of adjacent data bits and pairs one window apart
        random_codeword(word);
        for (k = 0; k < 255; k = k + 1) begin
            received = word;
            received[18 + k] = ~received[18 + k];
            received[19 + k] = ~received[19 + k];
            send(received);
            if (k + LOCATOR_WIDTH < 256) begin
                received = word;
                received[18 + k] = ~received[18 + k];
                received[18 + k + LOCATOR_WIDTH] = ~received[18 + k + LOCATOR_WIDTH];
                send(received);
            end
        end
        wait_idle;
        $display("paired data errors done");

        // Eight beats that need correction, one per row, in consecutive cycles.
        // The locator takes each entry in the decision cycle of the one before.
        fork
            begin
                for (k = 0; k < 8; k = k + 1) begin
                    random_codeword(word);
                    flip_bits(word, 2);
                    send(word);
                end
            end
            begin
                m = 0;
                while (m < 8) begin
                    @(posedge clk);
                    #4;
                    if (done_valid === 1'b1) begin
                        if (m > 0 && done_spacing != WINDOWS + 1) begin
                            fail("queued beats not done every WINDOWS + 1 cycles");
                        end
                        m = m + 1;
                    end
                end
            end
        join
        wait_idle;
        $display("FIGURE queued_beat_cycles %0d", done_spacing);
        $display("eight queued beats done");

        // One corrected beat on an idle decoder
        random_codeword(word);
        word[20] = ~word[20];
        word[100] = ~word[100];
        send(word);
        wait_idle;
        if (latency_last != WINDOWS + 3) begin
            fail("latency of an isolated corrected beat");
        end
        $display("FIGURE corrected_beat_latency_cycles %0d", latency_last);

        // Mixed traffic with random gaps
        for (k = 0; k < 2000; k = k + 1) begin
            random_codeword(word);
            random_below(8, m);
            if (m > 4) begin
                m = 0;
            end
            flip_bits(word, m);
            send(word);
            random_below(4, m);
            if (m == 0) begin
                @(negedge clk);
            end
        end
        wait_idle;
        $display("mixed traffic done");

        // Reset in mid-traffic, then a beat in the first cycle after it
        for (k = 0; k < 4; k = k + 1) begin
            random_codeword(word);
            flip_bits(word, 2);
            send(word);
        end
        @(negedge clk);
        rst = 1'b1;
        random_codeword(word);
        in_valid = 1'b1;
        in_codeword = word;
        @(negedge clk);
        rst = 1'b0;
        in_valid = 1'b0;
        pending = 8'd0;
        expect_head = expect_tail;
        for (k = 0; k < 4; k = k + 1) begin
            random_codeword(word);
            flip_bits(word, k % 3);
            send(word);
        end
        wait_idle;

        // Reset in the decision cycle of a correctable beat: no done pulse, and the row reads back as received
        random_codeword(word);
        word[30] = ~word[30];
        word[200] = ~word[200];
        send(word);
        repeat (WINDOWS + 2) @(negedge clk);
        if (u_decoder.u_locator.state !== 2'd2) begin
            fail("reset missed the decision cycle");
        end
        rst = 1'b1;
        pending = 8'd0;
        expect_head = expect_tail;
        @(negedge clk);
        rst = 1'b0;
        random_codeword(word);
        flip_bits(word, 1);
        send(word);
        wait_idle;
        $display("reset in traffic done");

        $display("beats: %0d clean, %0d corrected, %0d uncorrectable, %0d of them with roots found",
                 count_clean, count_corrected, count_uncorrectable, count_partial_roots);
        $display("read-port row checks: %0d", row_checks);
        if (count_partial_roots == 0) begin
            fail("no uncorrectable beat had roots found");
        end
        if (errors == 0) begin
            $display("PASS tb_ldc_bch LOCATOR_WIDTH=%0d", LOCATOR_WIDTH);
            $finish;
        end else begin
            $display("FAIL tb_ldc_bch LOCATOR_WIDTH=%0d, %0d errors", LOCATOR_WIDTH, errors);
            $fatal(1);
        end
    end

    initial begin
        #5000000;
        $display("FAIL tb_ldc_bch timeout");
        $fatal(1);
    end

endmodule
