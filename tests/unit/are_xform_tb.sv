// Unit testbench of the transform engine with the working banks
`timescale 1ns/1ps

module are_xform_tb;

    parameter BUTTERFLIES = 2;

    localparam real PERIOD_NS = 12.5;
    localparam real PI = 3.14159265358979323846;
    localparam integer WATCHDOG_CYCLES = 400000;
    localparam integer LATENCY = 7;

    // Bank writes of one line: five look stages in place, the Z words, seven intensity stages
    localparam integer LINE_WRITES = 5 * 256 + 128 + 7 * 128;

    // Clock and reset
    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #(PERIOD_NS / 2.0) clk = ~clk;

    // Engine ports
    reg          abort = 1'b0;
    reg  [4:0]   cfg_int_shift = 5'd0;
    reg          line_start = 1'b0;
    reg          line_slot = 1'b0;
    wire         line_done;
    reg          inverse_start = 1'b0;
    wire         inverse_done;
    reg          dc_wr_valid = 1'b0;
    reg          dc_wr_look = 1'b0;
    reg  [7:0]   dc_wr_addr = 8'd0;
    reg  [31:0]  dc_wr_data_even = 32'd0;
    reg  [31:0]  dc_wr_data_odd = 32'd0;
    reg          corr_rd_en = 1'b0;
    reg          corr_rd_slot = 1'b0;
    reg  [6:0]   corr_rd_pos = 7'd0;
    wire [31:0]  corr_rd_data;
    reg          peak_wr_en = 1'b0;
    reg  [6:0]   peak_wr_pos = 7'd0;
    reg  [31:0]  peak_wr_data = 32'd0;
    reg          peak_rd_en = 1'b0;
    reg  [6:0]   peak_rd_pos = 7'd0;
    wire [31:0]  peak_rd_data;
    wire         int_valid;
    wire [59:0]  int_data;
    wire [3:0]   bank_p0_we;
    wire [31:0]  bank_p0_addr;
    wire [127:0] bank_p0_wdata;
    wire [3:0]   bank_p1_en;
    wire [31:0]  bank_p1_addr;
    wire [127:0] bank_p1_rdata;

    are_xform #(
        .BUTTERFLIES (BUTTERFLIES)
    ) dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .abort           (abort),
        .cfg_int_shift   (cfg_int_shift),
        .line_start      (line_start),
        .line_slot       (line_slot),
        .line_done       (line_done),
        .inverse_start   (inverse_start),
        .inverse_done    (inverse_done),
        .dc_wr_valid     (dc_wr_valid),
        .dc_wr_look      (dc_wr_look),
        .dc_wr_addr      (dc_wr_addr),
        .dc_wr_data_even (dc_wr_data_even),
        .dc_wr_data_odd  (dc_wr_data_odd),
        .corr_rd_en      (corr_rd_en),
        .corr_rd_slot    (corr_rd_slot),
        .corr_rd_pos     (corr_rd_pos),
        .corr_rd_data    (corr_rd_data),
        .peak_wr_en      (peak_wr_en),
        .peak_wr_pos     (peak_wr_pos),
        .peak_wr_data    (peak_wr_data),
        .peak_rd_en      (peak_rd_en),
        .peak_rd_pos     (peak_rd_pos),
        .peak_rd_data    (peak_rd_data),
        .int_valid       (int_valid),
        .int_data        (int_data),
        .bank_p0_we      (bank_p0_we),
        .bank_p0_addr    (bank_p0_addr),
        .bank_p0_wdata   (bank_p0_wdata),
        .bank_p1_en      (bank_p1_en),
        .bank_p1_addr    (bank_p1_addr),
        .bank_p1_rdata   (bank_p1_rdata)
    );

    genvar bank;

    for (bank = 0; bank < 4; bank = bank + 1) begin : banks
        are_sram_256x32 u_bank (
            .clk      (clk),
            .p0_we    (bank_p0_we[bank]),
            .p0_addr  (bank_p0_addr[8*bank +: 8]),
            .p0_wdata (bank_p0_wdata[32*bank +: 32]),
            .p1_en    (bank_p1_en[bank]),
            .p1_addr  (bank_p1_addr[8*bank +: 8]),
            .p1_rdata (bank_p1_rdata[32*bank +: 32])
        );
    end

    // Reference arithmetic of the specification
    int twiddle_cosine [0:63];
    int twiddle_sine [0:63];

    function automatic int sat16(longint value);
        if (value > 32767) return 32767;
        if (value < -32768) return -32768;
        return int'(value);
    endfunction

    function automatic int high_part(logic [31:0] word);
        return int'($signed(word[31:16]));
    endfunction

    function automatic int low_part(logic [31:0] word);
        return int'($signed(word[15:0]));
    endfunction

    function automatic logic [31:0] pack(int re, int im);
        logic [15:0] high;
        logic [15:0] low;
        high = re[15:0];
        low = im[15:0];
        return {high, low};
    endfunction

    function automatic int bitrev7(int value);
        int result;
        result = 0;
        for (int i = 0; i < 7; i++) begin
            result |= ((value >> i) & 1) << (6 - i);
        end
        return result;
    endfunction

    // Working array of the reference, words in position order
    logic [31:0] work [0:127];

    task automatic reference_stage(int span, bit inverse);
        logic [31:0] next [0:127];
        for (int p = 0; p < 128; p++) begin
            next[p] = work[p];
        end
        for (int p = 0; p < 128; p++) begin
            if ((p & span) == 0) begin
                int k;
                longint w_re;
                longint w_im;
                longint t_re;
                longint t_im;
                longint a_re;
                longint a_im;
                longint b_re;
                longint b_im;
                k = (p % span) * 64 / span;
                w_re = twiddle_cosine[k];
                w_im = inverse ? twiddle_sine[k] : -twiddle_sine[k];
                a_re = high_part(work[p]);
                a_im = low_part(work[p]);
                b_re = high_part(work[p + span]);
                b_im = low_part(work[p + span]);
                t_re = b_re * w_re - b_im * w_im;
                t_im = b_re * w_im + b_im * w_re;
                next[p] = pack(sat16((a_re * 32768 + t_re + 32768) >>> 16), sat16((a_im * 32768 + t_im + 32768) >>> 16));
                next[p + span] = pack(sat16((a_re * 32768 - t_re + 32768) >>> 16), sat16((a_im * 32768 - t_im + 32768) >>> 16));
            end
        end
        for (int p = 0; p < 128; p++) begin
            work[p] = next[p];
        end
    endtask

    function automatic int intensity(logic [31:0] word, int shift);
        longint re;
        longint im;
        longint power;
        re = high_part(word);
        im = low_part(word);
        power = (re * re + im * im) >> shift;
        return (power > 32767) ? 32767 : int'(power);
    endfunction

    // Line data and its expected results
    logic [31:0] look_words [0:1][0:127];
    logic [31:0] expected_z [0:127];
    logic [31:0] expected_f [0:127];

    task automatic reference_line(int shift);
        int intensities [0:1][0:127];
        for (int look = 0; look < 2; look++) begin
            for (int p = 0; p < 128; p++) begin
                work[p] = look_words[look][p];
            end
            for (int span = 2; span <= 64; span *= 2) begin
                reference_stage(span, 1'b0);
            end
            for (int q = 0; q < 128; q++) begin
                intensities[look][q] = intensity(work[q], shift);
            end
        end
        for (int q = 0; q < 128; q++) begin
            expected_z[bitrev7(q)] = pack(intensities[0][q], intensities[1][q]);
        end
        for (int p = 0; p < 128; p++) begin
            work[p] = expected_z[p];
        end
        for (int span = 1; span <= 64; span *= 2) begin
            reference_stage(span, 1'b0);
        end
        for (int p = 0; p < 128; p++) begin
            expected_f[p] = work[p];
        end
    endtask

    // Bench state
    int cycle = 0;
    int errors = 0;
    int checks = 0;
    bit transform_running = 1'b0;
    bit closed = 1'b0;
    int line_writes = 0;
    int int_count = 0;
    int start_cycle = 0;
    int line_cycles = 0;
    int done_count = 0;
    int read_cycles = 0;
    int first_read = 0;
    int last_read = 0;

    // Expected data of the reads in flight, and of the intensities of the running line
    logic [31:0] read_expect [$];
    bit          read_check [$];
    logic [31:0] line_z [0:127];

    task automatic fail(string what);
        errors++;
        if (errors <= 20) begin
            $display("BENCH MISMATCH cycle %0d: %s", cycle, what);
        end
    endtask

    // Port monitor: read data, intensities, and the write schedule of the banks. It samples the ports at
    // each rising edge, so it sees the values of the cycle that ends there.
    bit          read_pipe [0:2];
    bit          read_history_en [0:7][0:3];
    logic [7:0]  read_history_addr [0:7][0:3];

    always @(posedge clk) begin
        // Read data three cycles after the request
        if (read_pipe[2]) begin
            logic [31:0] expect_word;
            bit expect_valid;
            expect_word = read_expect.pop_front();
            expect_valid = read_check.pop_front();
            if (corr_rd_data !== peak_rd_data) begin
                fail("correlate and peak read data differ");
            end
            if (expect_valid) begin
                checks++;
                if (corr_rd_data !== expect_word) begin
                    fail($sformatf("read data %08h, expected %08h", corr_rd_data, expect_word));
                end
            end
        end
        read_pipe[2] = read_pipe[1];
        read_pipe[1] = read_pipe[0];
        read_pipe[0] = corr_rd_en | peak_rd_en;

        // Intensities of the last look stage, in butterfly order
        if (int_valid) begin
            int j;
            j = int_count;
            if (j >= 64) begin
                fail("more than 64 intensity cycles in a line");
            end else begin
                checks++;
                if (int_data[14:0] !== line_z[bitrev7(j)][30:16] || int_data[29:15] !== line_z[bitrev7(j + 64)][30:16]
                    || int_data[44:30] !== line_z[bitrev7(j)][14:0] || int_data[59:45] !== line_z[bitrev7(j + 64)][14:0]) begin
                    fail($sformatf("intensities of butterfly %0d: %015h", j, int_data));
                end
            end
            int_count++;
        end

        // Every write of a transform comes seven cycles after the read of its butterfly
        for (int b = 0; b < 4; b++) begin
            if (bank_p0_we[b]) begin
                if (closed) begin
                    fail($sformatf("bank %0d write after the abort", b));
                end
                if (transform_running) begin
                    int earlier;
                    bit in_place;
                    bit z_word;
                    earlier = (cycle - LATENCY) % 8;
                    in_place = read_history_en[earlier][b] && read_history_addr[earlier][b] == bank_p0_addr[8*b +: 8];
                    z_word = bank_p0_addr[8*b + 6] && !bank_p0_addr[8*b + 5];
                    for (int r = 0; r < 4; r++) begin
                        z_word &= !(read_history_en[earlier][r] && read_history_addr[earlier][r][6]);
                    end
                    z_word &= read_history_en[earlier][0] | read_history_en[earlier][2];
                    if (!in_place && !z_word) begin
                        fail($sformatf("bank %0d write of word %0d without its read seven cycles earlier", b, bank_p0_addr[8*b +: 8]));
                    end
                    line_writes++;
                end
            end
        end
        if (transform_running && bank_p1_en != 4'd0) begin
            if (read_cycles == 0) begin
                first_read = cycle;
            end
            last_read = cycle;
            read_cycles++;
        end
        for (int b = 0; b < 4; b++) begin
            read_history_en[cycle % 8][b] = bank_p1_en[b];
            read_history_addr[cycle % 8][b] = bank_p1_addr[8*b +: 8];
        end

        // A transform runs from the cycle after its start request to its last write, and the count of its
        // cycles ends with that write
        if (line_start || inverse_start) begin
            start_cycle = cycle;
            transform_running = 1'b1;
            int_count = 0;
            line_writes = 0;
            read_cycles = 0;
        end
        if (line_done || inverse_done) begin
            line_cycles = cycle - start_cycle;
            done_count++;
            transform_running = 1'b0;
        end

        // Writes stop from the cycle after the abort
        if (abort) begin
            closed = 1'b1;
            transform_running = 1'b0;
        end
        cycle++;
    end

    // Drivers, one cycle per call
    task automatic tick();
        @(posedge clk);
    endtask

    task automatic idle_ports();
        dc_wr_valid <= 1'b0;
        corr_rd_en <= 1'b0;
        peak_wr_en <= 1'b0;
        peak_rd_en <= 1'b0;
        line_start <= 1'b0;
        inverse_start <= 1'b0;
        abort <= 1'b0;
    endtask

    // Load a line into a slot, with the correlate reads of the other slot in the same cycles
    task automatic load_line(bit slot, bit read_other, logic [31:0] other_f [0:127]);
        for (int t = 0; t < 128; t++) begin
            int look;
            int j;
            look = t / 64;
            j = t % 64;
            dc_wr_valid <= 1'b1;
            dc_wr_look <= look[0];
            dc_wr_addr <= {slot, 1'b0, j[5:0]};
            dc_wr_data_even <= look_words[look][2*j];
            dc_wr_data_odd <= look_words[look][2*j + 1];
            corr_rd_en <= read_other;
            corr_rd_slot <= ~slot;
            corr_rd_pos <= t[6:0];
            if (read_other) begin
                read_expect.push_back(other_f[t]);
                read_check.push_back(1'b1);
            end
            tick();
        end
        idle_ports();
        tick();
    endtask

    // Read a slot's F through the correlate port
    task automatic read_spectrum(bit slot, logic [31:0] f [0:127]);
        for (int p = 0; p < 128; p++) begin
            corr_rd_en <= 1'b1;
            corr_rd_slot <= slot;
            corr_rd_pos <= p[6:0];
            read_expect.push_back(f[p]);
            read_check.push_back(1'b1);
            tick();
        end
        idle_ports();
        repeat (4) tick();
    endtask

    task automatic wait_done();
        int waited;
        waited = 0;
        while (!(line_done || inverse_done)) begin
            tick();
            waited++;
            if (waited > 5000) begin
                fail("no end of transform");
                return;
            end
        end
        tick();
    endtask

    // Run the transforms of a loaded line and check the intensities
    task automatic run_line(bit slot);
        for (int p = 0; p < 128; p++) begin
            line_z[p] = expected_z[p];
        end
        line_start <= 1'b1;
        line_slot <= slot;
        tick();
        line_start <= 1'b0;
        wait_done();
        if (int_count != 64) begin
            fail($sformatf("%0d intensity cycles in the line", int_count));
        end
        if (line_writes != LINE_WRITES) begin
            fail($sformatf("%0d bank writes in the line, expected %0d", line_writes, LINE_WRITES));
        end
    endtask

    // Split of a transform's cycles: start to first read, read cycles, cycles without reads between the
    // first and the last read, and last read to last write. A line leaves 800 - 128 cycles for the load.
    task automatic report_schedule(string kind);
        $display("FIGURE xform_%s_cycles %0d", kind, line_cycles);
        $display("FIGURE xform_%s_fill_cycles %0d", kind, first_read - start_cycle);
        $display("FIGURE xform_%s_pass_cycles %0d", kind, read_cycles);
        $display("FIGURE xform_%s_changeover_cycles %0d", kind, last_read - first_read + 1 - read_cycles);
        $display("FIGURE xform_%s_drain_cycles %0d", kind, start_cycle + line_cycles - last_read);
        if (kind == "line") begin
            $display("FIGURE xform_line_budget_left %0d", (800 * (3 - BUTTERFLIES)) - (128 * (3 - BUTTERFLIES)) - line_cycles);
        end
    endtask

    // Lines one after the other, each load beside the previous line's correlate reads
    logic [31:0] previous_f [0:127];
    logic [31:0] case_looks [0:64*256-1];
    logic [31:0] case_lines [0:64*257-1];
    logic [31:0] case_config [0:7];

    task automatic run_lines(int count, bit from_case, int shift_base);
        bit have_previous;
        have_previous = 1'b0;
        for (int n = 0; n < count; n++) begin
            bit slot;
            int shift;
            slot = n[0];
            if (from_case) begin
                shift = int'(case_config[4]);
                for (int p = 0; p < 128; p++) begin
                    look_words[0][p] = case_looks[256*n + p];
                    look_words[1][p] = case_looks[256*n + 128 + p];
                end
                reference_line(shift);
                for (int p = 0; p < 128; p++) begin
                    if (expected_z[p] !== case_lines[257*n + p] || expected_f[p] !== case_lines[257*n + 128 + p]) begin
                        fail($sformatf("bench reference differs from the case file at line %0d, position %0d", n, p));
                        break;
                    end
                end
                for (int p = 0; p < 128; p++) begin
                    expected_z[p] = case_lines[257*n + p];
                    expected_f[p] = case_lines[257*n + 128 + p];
                end
            end else begin
                shift = (shift_base + 5 * n) % 20;
                random_looks(n);
                reference_line(shift);
            end
            cfg_int_shift <= shift[4:0];
            load_line(slot, have_previous, previous_f);
            run_line(slot);
            for (int p = 0; p < 128; p++) begin
                previous_f[p] = expected_f[p];
            end
            have_previous = 1'b1;
            if (n == 0) begin
                report_schedule("line");
            end
        end
        read_spectrum(~count[0], previous_f);
    endtask

    // Random looks: full scale, extreme values, and a quiet line
    task automatic random_looks(int n);
        for (int look = 0; look < 2; look++) begin
            for (int p = 0; p < 128; p++) begin
                case (n % 4)
                    0: look_words[look][p] = $urandom;
                    1: look_words[look][p] = ($urandom % 3 == 0) ? 32'h8000_8000 : (($urandom % 2) ? 32'h7fff_7fff : $urandom);
                    2: look_words[look][p] = pack(int'($urandom % 2001) - 1000, int'($urandom % 2001) - 1000);
                    default: look_words[look][p] = pack(int'($urandom % 201) - 100, int'($urandom % 201) - 100);
                endcase
            end
        end
    endtask

    // Inverse transform on slot 0 through the peak ports
    task automatic run_inverse(int mode);
        for (int p = 0; p < 128; p++) begin
            case (mode % 3)
                0: work[p] = $urandom;
                1: work[p] = ($urandom % 2) ? 32'h8000_7fff : 32'h7fff_8000;
                default: work[p] = pack(int'($urandom % 4001) - 2000, int'($urandom % 4001) - 2000);
            endcase
            peak_wr_en <= 1'b1;
            peak_wr_pos <= p[6:0];
            peak_wr_data <= work[p];
            tick();
        end
        idle_ports();
        for (int span = 1; span <= 64; span *= 2) begin
            reference_stage(span, 1'b1);
        end
        inverse_start <= 1'b1;
        tick();
        inverse_start <= 1'b0;
        wait_done();
        if (line_writes != 7 * 128) begin
            fail($sformatf("%0d bank writes in the inverse transform", line_writes));
        end
        for (int p = 0; p < 128; p++) begin
            peak_rd_en <= 1'b1;
            peak_rd_pos <= p[6:0];
            read_expect.push_back(work[p]);
            read_check.push_back(1'b1);
            tick();
        end
        idle_ports();
        repeat (4) tick();
    endtask

    // Abort in the middle of a line, then a clean line in the same slot
    task automatic run_abort(int when);
        int done_before;
        done_before = done_count;
        random_looks(0);
        reference_line(4);
        cfg_int_shift <= 5'd4;
        for (int p = 0; p < 128; p++) begin
            line_z[p] = expected_z[p];
        end
        load_line(1'b1, 1'b0, previous_f);
        line_start <= 1'b1;
        line_slot <= 1'b1;
        tick();
        line_start <= 1'b0;
        repeat (when) tick();
        abort <= 1'b1;
        tick();
        abort <= 1'b0;
        repeat (40) tick();
        if (done_count != done_before) begin
            fail("line done after the abort");
        end
        closed = 1'b0;
        load_line(1'b1, 1'b0, previous_f);
        run_line(1'b1);
        read_spectrum(1'b1, expected_f);
    endtask

    // Test selection
    string test_name;
    string case_dir;
    int seed;
    int lines;
    int expected_checks;

    initial begin
        int watchdog;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "random";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        for (int k = 0; k < 64; k++) begin
            twiddle_cosine[k] = int'($floor(32767.0 * $cos(2.0 * PI * (8 * k) / 1024.0) + 0.5));
            twiddle_sine[k] = int'($floor(32767.0 * $sin(2.0 * PI * (8 * k) / 1024.0) + 0.5));
        end
        read_pipe[0] = 1'b0;
        read_pipe[1] = 1'b0;
        read_pipe[2] = 1'b0;

        repeat (5) tick();
        rst_n <= 1'b1;
        repeat (3) tick();

        case (test_name)
            "case": begin
                if (!$value$plusargs("case=%s", case_dir)) begin
                    $fatal(1, "BENCH FAIL: +case=FOLDER is needed");
                end
                $readmemh({case_dir, "/config.hex"}, case_config);
                if ($isunknown(case_config[0]) || case_config[0] < 1 || case_config[0] > 64 || $isunknown(case_config[4])) begin
                    $fatal(1, "BENCH FAIL: no valid config.hex in %s", case_dir);
                end
                lines = int'(case_config[0]);
                $readmemh({case_dir, "/looks.hex"}, case_looks);
                $readmemh({case_dir, "/lines.hex"}, case_lines);
                if ($isunknown(case_looks[256 * lines - 1]) || $isunknown(case_lines[257 * lines - 1])) begin
                    $fatal(1, "BENCH FAIL: case files of %s are incomplete", case_dir);
                end
                run_lines(lines, 1'b1, 0);
                expected_checks = 192 * lines;
            end
            "random": begin
                run_lines(8, 1'b0, seed);
                expected_checks = 192 * 8;
            end
            "inverse": begin
                for (int n = 0; n < 3; n++) begin
                    run_inverse(n);
                    if (n == 0) begin
                        report_schedule("inverse");
                    end
                end
                run_lines(2, 1'b0, seed);
                expected_checks = 3 * 128 + 192 * 2;
            end
            "abort": begin
                run_abort(5);
                run_abort(200 + $urandom % 400);
                run_abort(612);
                expected_checks = -1;
            end
            default: begin
                $fatal(1, "BENCH FAIL: unknown test %s", test_name);
            end
        endcase

        repeat (10) tick();
        if (read_expect.size() != 0) begin
            fail("reads still in flight at the end");
        end
        $display("BENCH checks %0d, mismatches %0d", checks, errors);
        if (expected_checks >= 0 && checks != expected_checks) begin
            fail($sformatf("%0d checks made, expected %0d", checks, expected_checks));
        end
        if (errors == 0 && checks > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    // Watchdog
    initial begin
        repeat (WATCHDOG_CYCLES) @(posedge clk);
        $display("BENCH FAIL: watchdog after %0d cycles", WATCHDOG_CYCLES);
        $finish;
    end

endmodule
