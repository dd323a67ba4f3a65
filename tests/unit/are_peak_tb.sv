// Unit bench of are_peak with stand-ins for the banks and the transform engine
`timescale 1ns/1ps

module are_peak_tb;

    localparam int RANDOM_RUNS = 150;
    localparam int ABORT_RUNS = 60;

    // Clock and reset
    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #6.25 clk = ~clk;

    // Unit ports
    logic        run_start = 1'b0;
    logic        abort = 1'b0;
    logic [31:0] cfg_rate_init = 32'd0;
    logic [31:0] cfg_rate_gain = 32'd0;
    logic [15:0] cfg_drift_thresh = 16'd0;
    logic [3:0]  cfg_max_iter = 4'd8;
    logic        eval_start = 1'b0;
    logic        eval_done;
    logic        eval_continue;
    logic [31:0] rate;
    logic        xs_current;
    logic [31:0] sum1 = 32'd0;
    logic [47:0] sum2 = 48'd0;
    logic        xs_rd_en;
    logic [6:0]  xs_rd_addr;
    logic [31:0] xs_rd_data;
    logic        wb_wr_en;
    logic [6:0]  wb_wr_pos;
    logic [31:0] wb_wr_data;
    logic        wb_rd_en;
    logic [6:0]  wb_rd_pos;
    logic [31:0] wb_rd_data;
    logic        inverse_start;
    logic        inverse_done = 1'b0;
    logic        map_wr_en;
    logic [7:0]  map_wr_addr;
    logic [31:0] map_wr_data;
    logic        result_valid;
    logic [31:0] result_rate;
    logic [15:0] result_drift;
    logic [31:0] result_sum1;
    logic [47:0] result_sum2;
    logic [3:0]  result_iters;
    logic [3:0]  result_reported;
    logic [2:0]  result_stop;
    logic        res_valid;
    logic [63:0] res_data;

    are_peak dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .run_start        (run_start),
        .abort            (abort),
        .cfg_rate_init    (cfg_rate_init),
        .cfg_rate_gain    (cfg_rate_gain),
        .cfg_drift_thresh (cfg_drift_thresh),
        .cfg_max_iter     (cfg_max_iter),
        .eval_start       (eval_start),
        .eval_done        (eval_done),
        .eval_continue    (eval_continue),
        .rate             (rate),
        .xs_current       (xs_current),
        .sum1             (sum1),
        .sum2             (sum2),
        .xs_rd_en         (xs_rd_en),
        .xs_rd_addr       (xs_rd_addr),
        .xs_rd_data       (xs_rd_data),
        .wb_wr_en         (wb_wr_en),
        .wb_wr_pos        (wb_wr_pos),
        .wb_wr_data       (wb_wr_data),
        .wb_rd_en         (wb_rd_en),
        .wb_rd_pos        (wb_rd_pos),
        .wb_rd_data       (wb_rd_data),
        .inverse_start    (inverse_start),
        .inverse_done     (inverse_done),
        .map_wr_en        (map_wr_en),
        .map_wr_addr      (map_wr_addr),
        .map_wr_data      (map_wr_data),
        .result_valid     (result_valid),
        .result_rate      (result_rate),
        .result_drift     (result_drift),
        .result_sum1      (result_sum1),
        .result_sum2      (result_sum2),
        .result_iters     (result_iters),
        .result_reported  (result_reported),
        .result_stop      (result_stop),
        .res_valid        (res_valid),
        .res_data         (res_data)
    );

    int errors = 0;
    int checks = 0;

    task automatic fail(input string message);
        errors++;
        $display("ERROR: %s at %0t", message, $time);
    endtask

    // Trigonometric table
    int cosine_table[1024];
    int sine_table[1024];

    initial begin
        for (int i = 0; i < 1024; i++) begin
            cosine_table[i] = $rtoi($floor(32767.0 * $cos(2.0 * 3.14159265358979323846 * i / 1024.0) + 0.5));
            sine_table[i] = $rtoi($floor(32767.0 * $sin(2.0 * 3.14159265358979323846 * i / 1024.0) + 0.5));
        end
    end

    // Reference arithmetic
    function automatic int sat16(longint value);
        if (value > 32767) begin
            return 32767;
        end
        if (value < -32768) begin
            return -32768;
        end
        return int'(value);
    endfunction

    function automatic int bitrev7(int index);
        int result = 0;
        for (int b = 0; b < 7; b++) begin
            result |= ((index >> b) & 1) << (6 - b);
        end
        return result;
    endfunction

    function automatic int real_part(logic [31:0] word);
        return int'($signed(word[31:16]));
    endfunction

    function automatic int imaginary_part(logic [31:0] word);
        return int'($signed(word[15:0]));
    endfunction

    function automatic logic [31:0] pack(int re, int im);
        logic [15:0] upper = re[15:0];
        logic [15:0] lower = im[15:0];
        return {upper, lower};
    endfunction

    function automatic int bit_length(longint value);
        int length = 0;
        while (value > 0) begin
            length++;
            value = value >> 1;
        end
        return length;
    endfunction

    // Normalization and spectrum: P[k] at position bitrev7(k)
    function automatic void spectrum_of(input logic [31:0] bank[128], output logic [31:0] spectrum[128]);
        longint largest = 0;
        int shift;
        longint rounding;
        int normalized[128];
        int natural_re[128];
        int natural_im[128];
        for (int w = 0; w < 128; w++) begin
            longint value = longint'($signed(bank[w]));
            longint magnitude = value < 0 ? -value : value;
            if (magnitude > largest) begin
                largest = magnitude;
            end
        end
        shift = bit_length(largest) > 15 ? bit_length(largest) - 15 : 0;
        rounding = shift > 0 ? (64'sd1 <<< (shift - 1)) : 0;
        for (int w = 0; w < 128; w++) begin
            normalized[w] = sat16((longint'($signed(bank[w])) + rounding) >>> shift);
        end
        natural_re[0] = normalized[0];
        natural_im[0] = 0;
        natural_re[64] = normalized[1];
        natural_im[64] = 0;
        for (int k = 1; k < 64; k++) begin
            natural_re[k] = normalized[2 * k];
            natural_im[k] = normalized[2 * k + 1];
            natural_re[128 - k] = normalized[2 * k];
            natural_im[128 - k] = sat16(-longint'(normalized[2 * k + 1]));
        end
        for (int k = 0; k < 128; k++) begin
            spectrum[bitrev7(k)] = pack(natural_re[k], natural_im[k]);
        end
    endfunction

    // Seven butterfly stages with the inverse twiddles, in place
    function automatic void inverse_of(inout logic [31:0] array[128]);
        logic [31:0] next[128];
        for (int span = 1; span <= 64; span = span * 2) begin
            next = array;
            for (int p = 0; p < 128; p++) begin
                if ((p & span) == 0) begin
                    int k = (p % span) * 64 / span;
                    longint w_re = cosine_table[8 * k];
                    longint w_im = sine_table[8 * k];
                    longint a_re = real_part(array[p]);
                    longint a_im = imaginary_part(array[p]);
                    longint b_re = real_part(array[p + span]);
                    longint b_im = imaginary_part(array[p + span]);
                    longint t_re = b_re * w_re - b_im * w_im;
                    longint t_im = b_re * w_im + b_im * w_re;
                    next[p] = pack(sat16((a_re * 32768 + t_re + 32768) >>> 16),
                                   sat16((a_im * 32768 + t_im + 32768) >>> 16));
                    next[p + span] = pack(sat16((a_re * 32768 - t_re + 32768) >>> 16),
                                          sat16((a_im * 32768 - t_im + 32768) >>> 16));
                end
            end
            array = next;
        end
    endfunction

    // Peak, interpolation and drift
    function automatic void peak_of(input logic [31:0] correlation[128], output int lag, output bit has_peak,
                                    output int drift);
        int left_value;
        int centre;
        int right_value;
        longint numerator;
        longint denominator;
        longint quotient;
        lag = -16;
        for (int l = -16; l < 16; l++) begin
            if (real_part(correlation[l & 127]) > real_part(correlation[lag & 127])) begin
                lag = l;
            end
        end
        left_value = real_part(correlation[(lag - 1) & 127]);
        centre = real_part(correlation[lag & 127]);
        right_value = real_part(correlation[(lag + 1) & 127]);
        has_peak = (centre > left_value) && (centre > right_value);
        drift = 0;
        if (has_peak) begin
            numerator = 128 * longint'(left_value - right_value);
            denominator = longint'(left_value) - 2 * longint'(centre) + longint'(right_value);
            quotient = (numerator < 0 ? -numerator : numerator) / (denominator < 0 ? -denominator : denominator);
            if ((numerator < 0) != (denominator < 0)) begin
                quotient = -quotient;
            end
            drift = 256 * lag + int'(quotient);
        end
    endfunction

    // Contrast rule of the specification, with zero contrast for a zero intensity sum
    function automatic bit contrast_above(longint s1, longint s2, longint best_s1, longint best_s2);
        logic [127:0] left;
        logic [127:0] right;
        if (s1 == 0) begin
            return 1'b0;
        end
        if (best_s1 == 0) begin
            return s2 > 0;
        end
        left = 128'(s2) * 128'(best_s1) * 128'(best_s1);
        right = 128'(best_s2) * 128'(s1) * 128'(s1);
        return left > right;
    endfunction

    function automatic logic [31:0] update_rate(logic [31:0] rate_value, logic [31:0] gain, int drift);
        longint product = longint'($signed(gain)) * longint'(drift);
        return rate_value + 32'(product >>> 8);
    endfunction

    // Cross-spectrum banks; the unit reads the one that xs_current selects
    logic [31:0] xs_bank[2][128];
    logic [7:0]  xs_request[2];
    logic        xs_request_valid[2];

    always @(posedge clk) begin
        xs_request_valid[0] <= xs_rd_en;
        xs_request[0] <= {xs_current, xs_rd_addr};
        xs_request_valid[1] <= xs_request_valid[0];
        xs_request[1] <= xs_request[0];
        xs_rd_data <= xs_request_valid[1] ? xs_bank[xs_request[1][7]][xs_request[1][6:0]] : 32'hxxxx_xxxx;
    end

    // Working bank slot 0 and the inverse transform. Writes land two cycles after the request, as
    // through the engine's port register and the macro.
    logic [31:0] z_array[128];
    int          z_writes[128];
    logic        write_delay_valid[2];
    logic [6:0]  write_delay_pos[2];
    logic [31:0] write_delay_data[2];
    logic        wb_request_valid[2];
    logic [6:0]  wb_request[2];
    bit          transform_running = 0;
    int          transform_cycles = 250;
    int          transform_generation = 0;
    logic [31:0] expected_spectrum[128];
    bit          spectrum_expected = 0;

    always @(posedge clk) begin
        wb_request_valid[0] <= wb_rd_en;
        wb_request[0] <= wb_rd_pos;
        wb_request_valid[1] <= wb_request_valid[0];
        wb_request[1] <= wb_request[0];
        wb_rd_data <= wb_request_valid[1] ? z_array[wb_request[1]] : 32'hxxxx_xxxx;
        if (wb_wr_en && transform_running) begin
            fail("working-bank write while the transform runs");
        end
        write_delay_valid[0] <= wb_wr_en;
        write_delay_pos[0] <= wb_wr_pos;
        write_delay_data[0] <= wb_wr_data;
        write_delay_valid[1] <= write_delay_valid[0];
        write_delay_pos[1] <= write_delay_pos[0];
        write_delay_data[1] <= write_delay_data[0];
        if (write_delay_valid[1]) begin
            z_array[write_delay_pos[1]] <= write_delay_data[1];
            z_writes[write_delay_pos[1]]++;
        end
        if ((wb_rd_en || xs_rd_en) && transform_running) begin
            fail("bank read while the transform runs");
        end
    end

    // The transform drops its work on abort and reset, as the engine does
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n || abort) begin
            transform_running = 0;
            transform_generation++;
        end else if (inverse_start) begin
            transform_running = 1;
            for (int p = 0; p < 128; p++) begin
                if (z_writes[p] != 1) begin
                    fail($sformatf("spectrum position %0d written %0d times", p, z_writes[p]));
                end
                if (spectrum_expected && z_array[p] !== expected_spectrum[p]) begin
                    fail($sformatf("spectrum position %0d is %08h, expected %08h", p, z_array[p],
                                   expected_spectrum[p]));
                end
                z_writes[p] = 0;
            end
            checks++;
            fork
                begin
                    automatic int generation = transform_generation;
                    repeat (transform_cycles) @(posedge clk);
                    if (generation == transform_generation) begin
                        inverse_of(z_array);
                        inverse_done <= 1'b1;
                        @(posedge clk);
                        inverse_done <= 1'b0;
                        transform_running = 0;
                    end
                end
            join_none
        end
    end

    int          after_abort = 1000;

    // Correlation map bank
    logic [31:0] map_bank[256];
    int          map_burst = 0;
    logic [7:0]  map_last_address;

    always @(posedge clk) begin
        if (map_wr_en) begin
            map_bank[map_wr_addr] <= map_wr_data;
            if (map_burst > 0 && map_wr_addr != map_last_address + 8'd1) begin
                fail("map writes are not one burst");
            end
            map_burst++;
            map_last_address <= map_wr_addr;
        end else if (map_burst != 0) begin
            if (map_burst != 32 && after_abort > 40) begin
                fail($sformatf("map burst of %0d words", map_burst));
            end
            map_burst = 0;
        end
    end

    // Nothing is written or started after the abort cycle

    always @(posedge clk) begin
        if (abort) begin
            after_abort <= 0;
        end else if (after_abort < 1000) begin
            after_abort <= after_abort + 1;
        end
        if (after_abort < 20 && !abort && (wb_wr_en || map_wr_en || inverse_start)) begin
            fail("bank write or inverse_start after abort");
        end
    end

    // State trace with +trace
    bit trace = 0;

    initial begin
        trace = $test$plusargs("trace");
    end

    logic [3:0] traced_state = 4'd0;

    always @(negedge clk) begin
        if (trace && dut.state != traced_state) begin
            $display("%0t state %0d -> %0d", $time, traced_state, dut.state);
        end
        traced_state <= dut.state;
    end

    // Clock gate activity while idle
    int gated_edges = 0;

    always @(posedge dut.gated_clk) begin
        gated_edges++;
    end

    // Run state of the reference
    typedef struct {
        logic [31:0] rate;
        int          drift;
        longint      s1;
        longint      s2;
        int          number;
    } iteration_t;

    logic [31:0] run_rate;
    iteration_t  best;
    bit          best_valid;
    int          evaluated;
    bit          expected_current;
    int          longest_evaluation = 0;
    int          shortest_evaluation = 1000000;
    int          stop_counts[8];
    int          threshold_hits = 0;

    task automatic start_run(input logic [31:0] rate_init, input logic [31:0] gain, input logic [15:0] threshold,
                             input int max_iter);
        @(negedge clk);
        cfg_rate_init = rate_init;
        cfg_rate_gain = gain;
        cfg_drift_thresh = threshold;
        cfg_max_iter = 4'(max_iter);
        @(negedge clk);
        run_start = 1'b1;
        @(negedge clk);
        run_start = 1'b0;
        if (rate !== rate_init || xs_current !== 1'b0) begin
            fail("run_start did not set the rate and the bank pointer");
        end
        run_rate = rate_init;
        best_valid = 0;
        best = '{rate: rate_init, drift: 0, s1: 0, s2: 0, number: 0};
        evaluated = 0;
        expected_current = 0;
    endtask

    task automatic check_result(input int stop, input iteration_t reported, input int iterations);
        logic [63:0] expected;
        expected = {reported.rate, 16'(reported.drift), 4'(iterations), 4'(reported.number), 5'd0, 3'(stop)};
        checks++;
        if (res_data !== expected) begin
            fail($sformatf("res_data %016h, expected %016h", res_data, expected));
        end
        if (result_sum1 !== 32'(reported.s1) || result_sum2 !== 48'(reported.s2)) begin
            fail($sformatf("result sums %0d %0d, expected %0d %0d", result_sum1, result_sum2, reported.s1,
                           reported.s2));
        end
        if (result_rate !== reported.rate || result_drift !== 16'(reported.drift)
            || result_iters !== 4'(iterations) || result_reported !== 4'(reported.number)
            || result_stop !== 3'(stop)) begin
            fail("result fields differ from res_data");
        end
        stop_counts[stop]++;
    endtask

    // One evaluation. Returns 1 when the run goes on. abort_at > 0 aborts that many cycles after eval_start,
    // and -1, -2 and -3 abort during the spectrum writes, at inverse_start and during the map burst.
    task automatic evaluate(input logic [31:0] bank[128], input longint s1, input longint s2, input int max_iter,
                            inout logic [15:0] threshold, input logic [31:0] gain, input int abort_at,
                            output bit continues, input logic [31:0] model_map[32] = '{default: 32'd0},
                            input bit model_given = 0, input int model_drift = 0);
        logic [31:0] correlation[128];
        int lag;
        bit has_peak;
        int drift;
        int cycles;
        int stop;
        bit above;
        bit converged;
        bit aborting;
        int activity;
        int offset;
        bit done_continue;
        bit done_result;
        bit done_any_result;
        iteration_t current;

        // Reference
        spectrum_of(bank, expected_spectrum);
        spectrum_expected = 1;
        correlation = expected_spectrum;
        inverse_of(correlation);
        peak_of(correlation, lag, has_peak, drift);

        // Now and then the threshold sits exactly at the drift magnitude, or one above
        if (!model_given && $urandom_range(0, 5) == 0) begin
            threshold = 16'((drift < 0 ? -drift : drift) + int'($urandom_range(0, 1)));
            cfg_drift_thresh = threshold;
            threshold_hits++;
        end
        if (model_given) begin
            checks++;
            for (int l = 0; l < 32; l++) begin
                if (model_map[l] !== correlation[(l - 16) & 127]) begin
                    fail($sformatf("bench reference map word %0d differs from the model", l));
                end
            end
            if (drift != model_drift) begin
                fail($sformatf("bench reference drift %0d differs from the model's %0d", drift, model_drift));
            end
        end

        // Stand-ins
        if (xs_current !== expected_current) begin
            fail("xs_current does not select the current bank");
        end
        xs_bank[expected_current] = bank;
        for (int w = 0; w < 128; w++) begin
            xs_bank[!expected_current][w] = $urandom;
        end
        transform_cycles = 200 + $urandom_range(0, 120);
        for (int p = 0; p < 128; p++) begin
            z_writes[p] = 0;
        end
        sum1 = 32'(s1);
        sum2 = 48'(s2);
        if (rate !== run_rate) begin
            fail($sformatf("rate %08h, expected %08h", rate, run_rate));
        end

        @(negedge clk);
        eval_start = 1'b1;
        @(negedge clk);
        eval_start = 1'b0;
        cycles = 1;
        aborting = 0;
        activity = 0;
        offset = $urandom_range(0, 31);
        while (!eval_done) begin
            if ((abort_at == -1 && wb_wr_en) || (abort_at == -3 && map_wr_en)) begin
                activity++;
            end
            if ((abort_at > 0 && cycles == abort_at) || (abort_at == -2 && inverse_start)
                || (abort_at < 0 && abort_at != -2 && activity == offset + 1)) begin
                aborting = 1;
                break;
            end
            @(negedge clk);
            cycles++;
            if (cycles > 5000) begin
                fail("no eval_done");
                break;
            end
        end

        if (aborting) begin
            abort = 1'b1;
            @(negedge clk);
            abort = 1'b0;
            if (!eval_done || eval_continue || !res_valid || !result_valid) begin
                fail("abort did not end the evaluation at once");
            end
            if (xs_current !== expected_current) begin
                fail("abort moved the bank pointer");
            end
            check_result(5, best, evaluated);
            continues = 0;
            sum1 = $urandom;
            sum2 = {16'($urandom), 32'($urandom)};
            @(negedge clk);
            if (eval_done || res_valid) begin
                fail("eval_done or res_valid longer than a cycle");
            end
            return;
        end

        if (cycles > longest_evaluation) begin
            longest_evaluation = cycles;
        end
        if (cycles < shortest_evaluation) begin
            shortest_evaluation = cycles;
        end

        // Pulses of the final cycle
        done_continue = eval_continue;
        done_result = res_valid & result_valid;
        done_any_result = res_valid | result_valid;

        // Map words of this iteration
        for (int l = 0; l < 32; l++) begin
            if (map_bank[evaluated * 32 + l] !== correlation[(l - 16) & 127]) begin
                fail($sformatf("map word %0d of iteration %0d is %08h, expected %08h", l, evaluated + 1,
                               map_bank[evaluated * 32 + l], correlation[(l - 16) & 127]));
            end
        end
        if (dut.drift !== 16'(drift) || dut.has_peak !== has_peak) begin
            fail($sformatf("drift %0d peak %0d, expected %0d %0d", $signed(dut.drift), dut.has_peak, drift,
                           has_peak));
        end

        // Decision
        evaluated++;
        current = '{rate: run_rate, drift: drift, s1: s1, s2: s2, number: evaluated};
        above = best_valid ? contrast_above(s1, s2, best.s1, best.s2) : 1'b1;
        converged = (drift < 0 ? -drift : drift) < int'(threshold);
        stop = 0;
        if (!has_peak) begin
            stop = 4;
        end else if (converged) begin
            stop = 1;
        end else if (!above) begin
            stop = 2;
        end else begin
            best = current;
            best_valid = 1;
            expected_current = !expected_current;
            if (evaluated == max_iter) begin
                stop = 3;
            end
        end

        continues = (stop == 0);
        if (done_continue !== continues) begin
            fail($sformatf("eval_continue %0d, expected %0d (stop %0d)", done_continue, continues, stop));
        end
        if (!continues) begin
            if (!done_result) begin
                fail("no res_valid with the final eval_done");
            end
            check_result(stop, stop == 2 ? best : current, evaluated);
        end else begin
            if (done_any_result) begin
                fail("res_valid on an iteration that goes on");
            end
            run_rate = update_rate(run_rate, gain, drift);
        end
        checks++;
        sum1 = $urandom;
        sum2 = {16'($urandom), 32'($urandom)};
        @(negedge clk);
        if (eval_done || res_valid) begin
            fail("eval_done or res_valid longer than a cycle");
        end
        if (continues && rate !== run_rate) begin
            fail($sformatf("updated rate %08h, expected %08h", rate, run_rate));
        end
    endtask

    // Model cases: each iteration's cross-spectrum bank and sums, with the model's drift, map and result
    task automatic run_case(input string name);
        logic [31:0] config_words[8];
        logic [31:0] expect_words[336];
        logic [31:0] xspec_words[1024];
        logic [31:0] bank[128];
        logic [31:0] model_map[32];
        iteration_t reported;
        int iterations;
        bit continues;
        int base;
        logic [15:0] case_threshold;

        $readmemh({"tests/cases/", name, "/config.hex"}, config_words);
        $readmemh({"tests/cases/", name, "/expect.hex"}, expect_words);
        $readmemh({"tests/cases/", name, "/xspec.hex"}, xspec_words);
        iterations = int'(config_words[6]);

        start_run(config_words[1], config_words[2], config_words[3][15:0], int'(config_words[5]));
        for (int i = 1; i <= iterations; i++) begin
            base = 16 + 40 * (i - 1);
            for (int w = 0; w < 128; w++) begin
                bank[w] = xspec_words[128 * (i - 1) + w];
            end
            for (int l = 0; l < 32; l++) begin
                model_map[l] = expect_words[base + 8 + l];
            end
            if (run_rate !== expect_words[base]) begin
                fail($sformatf("case %s: rate of iteration %0d differs from the model", name, i));
            end
            case_threshold = config_words[3][15:0];
            evaluate(bank, longint'(expect_words[base + 3]), {expect_words[base + 5][15:0], expect_words[base + 4]},
                     int'(config_words[5]), case_threshold, config_words[2], 0, continues, model_map, 1,
                     int'($signed(expect_words[base + 1])));
            if (continues != (i < iterations)) begin
                fail($sformatf("case %s: the run %s right_value iteration %0d", name, continues ? "goes on" : "stops",
                               i));
                break;
            end
        end

        reported = '{rate: expect_words[2], drift: int'($signed(expect_words[3])), s1: longint'(expect_words[4]),
                     s2: {expect_words[6][15:0], expect_words[5]}, number: int'(expect_words[7])};
        if (int'(expect_words[0]) != evaluated || int'(result_stop) != int'(expect_words[1])
            || res_data[63:32] !== reported.rate || $signed(res_data[31:16]) != reported.drift
            || result_sum1 !== 32'(reported.s1) || result_sum2 !== 48'(reported.s2)
            || int'(result_reported) != reported.number || int'(result_iters) != int'(expect_words[0])) begin
            fail($sformatf("case %s: result differs from the model", name));
        end
        $display("case %-16s stop %0d iterations %0d reported %0d", name, result_stop, result_iters, result_reported);
    endtask

    // Random cross-spectra
    function automatic longint clamp32(longint value);
        if (value > 64'sd2147483647) begin
            return 64'sd2147483647;
        end
        if (value < -64'sd2147483648) begin
            return -64'sd2147483648;
        end
        return value;
    endfunction

    function automatic void random_bank(output logic [31:0] bank[128], input int kind);
        real delay = ($urandom_range(0, 33999) - 17000) / 1000.0;
        int exponent = $urandom_range(0, 31);
        real amplitude = (2.0 ** exponent) * (0.5 + $urandom_range(0, 500) / 1000.0);
        int noise = $urandom_range(0, 3);
        for (int w = 0; w < 128; w++) begin
            bank[w] = 32'd0;
        end
        case (kind)
            0, 1, 2: begin
                // A shifted correlation peak
                for (int k = 0; k <= 64; k++) begin
                    real angle = -2.0 * 3.14159265358979323846 * k * delay / 128.0;
                    real re = amplitude * $cos(angle);
                    real im = amplitude * $sin(angle);
                    longint re_int = longint'(re) + longint'($urandom_range(0, 2 * noise)) - noise;
                    longint im_int = longint'(im) + longint'($urandom_range(0, 2 * noise)) - noise;
                    re_int = clamp32(re_int);
                    im_int = clamp32(im_int);
                    if (k == 0) begin
                        bank[0] = 32'(re_int);
                    end else if (k == 64) begin
                        bank[1] = 32'(re_int);
                    end else begin
                        bank[2 * k] = 32'(re_int);
                        bank[2 * k + 1] = 32'(im_int);
                    end
                end
            end
            3: begin
                for (int w = 0; w < 128; w++) begin
                    bank[w] = $urandom;
                end
            end
            4: begin
                // Flat correlation
                bank[0] = $urandom;
            end
            5: begin
                // Saturating conjugate: the largest magnitude is an imaginary word of -(2^b - 1), b > 16,
                // which normalizes to -32768
                for (int w = 0; w < 128; w++) begin
                    bank[w] = $urandom_range(0, 65535) - 32768;
                end
                bank[2 * $urandom_range(1, 63) + 1] = 32'd1 - (32'd1 << $urandom_range(17, 31));
                if ($urandom_range(0, 1)) begin
                    // A largest word of 2^b - 1 rounds up to 32768 and saturates
                    bank[$urandom_range(0, 127)] = (32'd1 << $urandom_range(16, 31)) - 32'd1;
                end
            end
            6: begin
                // All zero
            end
            default: begin
                for (int w = 0; w < 128; w++) begin
                    bank[w] = ($urandom_range(0, 1) ? 32'h8000_0000 : 32'h7fff_ffff);
                end
            end
        endcase
    endfunction

    function automatic int random_kind();
        int draw = $urandom_range(0, 99);
        if (draw < 70) return 0;
        if (draw < 82) return 3;
        if (draw < 86) return 4;
        if (draw < 92) return 5;
        if (draw < 95) return 6;
        return 7;
    endfunction

    // Sums: sometimes equal contrast (S1 and S2 scaled by 2 and 4), sometimes zero
    task automatic random_sums(output longint s1, output longint s2);
        int draw = $urandom_range(0, 9);
        if (best_valid && draw < 2 && best.s1 < (64'd1 << 28) && best.s2 < (64'd1 << 44)) begin
            s1 = best.s1 * 2;
            s2 = best.s2 * 4;
        end else if (draw == 2) begin
            s1 = 0;
            s2 = 0;
        end else if (draw == 4 || draw == 5) begin
            // Full port range, beyond what 64 lines can sum, so that the products reach bit 111
            bit top = $urandom_range(0, 1);
            s1 = longint'($urandom) | (top ? 64'hf000_0000 : 64'h8000_0000);
            s2 = ((longint'($urandom) << 16) ^ longint'($urandom)) & 64'hffff_ffff_ffff;
            s2 = s2 | (top ? 64'hf000_0000_0000 : 64'h8000_0000_0000);
        end else if (draw == 3) begin
            s1 = $urandom_range(0, 1000);
            s2 = longint'($urandom_range(0, 3)) * $urandom_range(0, 100000);
        end else begin
            s1 = longint'($urandom) & 64'h1fff_ffff;
            s2 = ((longint'($urandom) << 12) ^ longint'($urandom)) & 64'h0fff_ffff_ffff;
        end
    endtask

    task automatic random_run(input bit with_abort);
        logic [31:0] bank[128];
        logic [31:0] gain;
        logic [15:0] threshold;
        int max_iter;
        int abort_iteration;
        longint s1;
        longint s2;
        bit continues;
        int iteration = 0;

        gain = $urandom_range(0, 3) == 0 ? $urandom : (32'($urandom_range(0, 1 << 18)) - 32'(1 << 17));
        threshold = $urandom_range(0, 3) == 0 ? 16'($urandom) : 16'($urandom_range(0, 600));
        max_iter = $urandom_range(1, 8);
        abort_iteration = with_abort ? $urandom_range(1, max_iter) : 0;
        start_run($urandom, gain, threshold, max_iter);
        do begin
            int abort_at = 0;
            iteration++;
            random_bank(bank, random_kind());
            random_sums(s1, s2);
            if (iteration == abort_iteration) begin
                case ($urandom_range(0, 5))
                    0: abort_at = 1;
                    1: abort_at = -1;
                    2: abort_at = -2;
                    3: abort_at = -3;
                    default: abort_at = $urandom_range(1, 700);
                endcase
            end
            evaluate(bank, s1, s2, max_iter, threshold, gain, abort_at, continues);
            repeat ($urandom_range(1, 40)) @(negedge clk);
        end while (continues);
    endtask

    // Abort while no evaluation runs
    task automatic idle_abort();
        logic pointer;
        @(negedge clk);
        pointer = xs_current;
        abort = 1'b1;
        @(negedge clk);
        abort = 1'b0;
        if (!eval_done || eval_continue || !res_valid) begin
            fail("abort between evaluations gave no framing result");
        end
        if (xs_current !== pointer) begin
            fail("abort moved the bank pointer");
        end
        check_result(5, best, evaluated);
        @(negedge clk);
    endtask

    task automatic reset_during_evaluation();
        logic [31:0] bank[128];
        start_run(32'h1234_5678, 32'd0, 16'd0, 8);
        random_bank(bank, 0);
        xs_bank[0] = bank;
        spectrum_expected = 0;
        @(negedge clk);
        eval_start = 1'b1;
        @(negedge clk);
        eval_start = 1'b0;
        repeat (300) @(negedge clk);
        rst_n = 1'b0;
        @(negedge clk);
        if (res_data !== 64'd0 || rate !== 32'd0 || xs_rd_en || wb_rd_en || wb_wr_en || map_wr_en || eval_done) begin
            fail("reset did not clear the unit");
        end
    endtask

    // Watchdog
    initial begin
        #200ms;
        $display("ERROR: watchdog");
        $display("BENCH FAIL");
        $finish;
    end

    string cases[$] = '{"point_positive", "point_negative", "contrast_fall", "bright_target", "zero_block",
                        "flat_correlation", "equal_contrast", "threshold_equal", "threshold_above",
                        "iteration_limit", "full_scale", "full_block"};

    initial begin
        int seed;
        int edges;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        for (int p = 0; p < 128; p++) begin
            z_writes[p] = 0;
        end

        repeat (5) @(negedge clk);
        if (res_valid !== 1'b0 || res_data !== 64'd0 || eval_done !== 1'b0 || wb_wr_en !== 1'b0
            || map_wr_en !== 1'b0 || inverse_start !== 1'b0) begin
            fail("outputs not cleared in reset");
        end
        rst_n = 1'b1;
        repeat (5) @(negedge clk);

        // Model cases
        foreach (cases[i]) begin
            run_case(cases[i]);
            repeat (10) @(negedge clk);
        end

        // Random runs
        for (int run = 0; run < RANDOM_RUNS; run++) begin
            random_run(0);
        end

        // Aborts during an evaluation, then between evaluations and left_value any
        for (int run = 0; run < ABORT_RUNS; run++) begin
            random_run(1);
        end
        start_run($urandom, 32'd0, 16'd0, 8);
        idle_abort();
        random_run(0);
        idle_abort();

        // No gated clock edges while idle
        edges = gated_edges;
        repeat (500) @(negedge clk);
        if (gated_edges != edges) begin
            fail($sformatf("%0d gated clock edges while idle", gated_edges - edges));
        end

        // Reset in the middle of an evaluation
        reset_during_evaluation();
        rst_n = 1'b1;
        repeat (400) @(negedge clk);
        random_run(0);

        $display("FIGURE eval_cycles_max %0d", longest_evaluation);
        $display("FIGURE eval_cycles_min %0d", shortest_evaluation);
        $display("stops: converged %0d contrast %0d limit %0d no peak %0d framing %0d", stop_counts[1],
                 stop_counts[2], stop_counts[3], stop_counts[4], stop_counts[5]);
        $display("%0d thresholds at the drift magnitude", threshold_hits);
        $display("%0d checks, %0d errors", checks, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
