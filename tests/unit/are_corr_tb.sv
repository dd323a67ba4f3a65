// Unit test of are_corr: cross-spectrum banks, line and block sums against the reference model
module are_corr_tb;

    localparam LINES = 6;
    localparam ITERATIONS = 2;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg abort = 1'b0;
    reg iteration_start = 1'b0;
    reg clear_start = 1'b0;
    reg corr_start = 1'b0;
    reg corr_slot = 1'b0;
    reg line_start = 1'b0;
    reg xs_current = 1'b0;
    reg int_valid = 1'b0;
    reg [59:0] int_data = 60'd0;
    reg peak_rd_en = 1'b0;
    reg [6:0] peak_rd_addr = 7'd0;

    wire corr_done;
    wire f_rd_en;
    wire f_rd_slot;
    wire [6:0] f_rd_pos;
    reg  [31:0] f_rd_data;
    wire [31:0] peak_rd_data;
    wire [31:0] sum1;
    wire [47:0] sum2;
    wire [1:0] xs_p0_we;
    wire [15:0] xs_p0_addr;
    wire [63:0] xs_p0_wdata;
    wire [1:0] xs_p1_en;
    wire [15:0] xs_p1_addr;
    wire [63:0] xs_p1_rdata;

    are_corr dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .abort           (abort),
        .iteration_start (iteration_start),
        .clear_start     (clear_start),
        .corr_start      (corr_start),
        .corr_slot       (corr_slot),
        .corr_done       (corr_done),
        .line_start      (line_start),
        .xs_current      (xs_current),
        .int_valid       (int_valid),
        .int_data        (int_data),
        .f_rd_en         (f_rd_en),
        .f_rd_slot       (f_rd_slot),
        .f_rd_pos        (f_rd_pos),
        .f_rd_data       (f_rd_data),
        .peak_rd_en      (peak_rd_en),
        .peak_rd_addr    (peak_rd_addr),
        .peak_rd_data    (peak_rd_data),
        .sum1            (sum1),
        .sum2            (sum2),
        .xs_p0_we        (xs_p0_we),
        .xs_p0_addr      (xs_p0_addr),
        .xs_p0_wdata     (xs_p0_wdata),
        .xs_p1_en        (xs_p1_en),
        .xs_p1_addr      (xs_p1_addr),
        .xs_p1_rdata     (xs_p1_rdata)
    );

    are_sram_256x32 u_xs0 (
        .clk      (clk),
        .p0_we    (xs_p0_we[0]),
        .p0_addr  (xs_p0_addr[7:0]),
        .p0_wdata (xs_p0_wdata[31:0]),
        .p1_en    (xs_p1_en[0]),
        .p1_addr  (xs_p1_addr[7:0]),
        .p1_rdata (xs_p1_rdata[31:0])
    );

    are_sram_256x32 u_xs1 (
        .clk      (clk),
        .p0_we    (xs_p0_we[1]),
        .p0_addr  (xs_p0_addr[15:8]),
        .p0_wdata (xs_p0_wdata[63:32]),
        .p1_en    (xs_p1_en[1]),
        .p1_addr  (xs_p1_addr[15:8]),
        .p1_rdata (xs_p1_rdata[63:32])
    );

    always #6.25 clk = ~clk;

    reg [31:0] initial_bank [0:127];
    reg [31:0] spectra [0:ITERATIONS*LINES*128-1];
    reg [31:0] intensity_values [0:ITERATIONS*LINES*256-1];
    reg [31:0] banks [0:ITERATIONS*LINES*128-1];
    reg [31:0] sums [0:ITERATIONS*LINES*4-1];

    integer errors = 0;

    // Spectrum port of the transform engine: two slots of F, data three cycles after the request
    reg [31:0] f_memory [0:255];
    reg [31:0] f_delay1;
    reg [31:0] f_delay2;

    always @(posedge clk) begin
        f_delay1 <= f_rd_en ? f_memory[{f_rd_slot, f_rd_pos}] : 32'hxxxxxxxx;
        f_delay2 <= f_delay1;
        f_rd_data <= f_delay2;
    end

    // Write monitor: the last write of a clear or correlate comes with corr_done
    integer write_count = 0;
    integer done_count = 0;
    reg writes_allowed = 1'b1;

    always @(posedge clk) begin
        if (rst_n) begin
            if (xs_p0_we != 2'b00) begin
                write_count = write_count + 1;
                if (!writes_allowed) begin
                    $error("bank write after the abort cycle");
                    errors = errors + 1;
                end
                if (xs_p0_we != (xs_current ? 2'b10 : 2'b01)) begin
                    $error("write to bank %b while bank %0d is current", xs_p0_we, xs_current);
                    errors = errors + 1;
                end
            end
            if (corr_done) begin
                done_count = done_count + 1;
                if (xs_p0_we == 2'b00 || xs_p0_addr[6:0] != 7'd127) begin
                    $error("corr_done without the write of word 127");
                    errors = errors + 1;
                end
            end
        end
    end

    task pulse_iteration_start;
        begin
            @(negedge clk);
            iteration_start = 1'b1;
            @(negedge clk);
            iteration_start = 1'b0;
        end
    endtask

    task pulse_line_start;
        begin
            @(negedge clk);
            line_start = 1'b1;
            @(negedge clk);
            line_start = 1'b0;
        end
    endtask

    task pulse_clear_start;
        begin
            @(negedge clk);
            clear_start = 1'b1;
            @(negedge clk);
            clear_start = 1'b0;
        end
    endtask

    task wait_done;
        integer cycles;
        begin
            cycles = 0;
            while (!corr_done && cycles < 400) begin
                @(posedge clk);
                cycles = cycles + 1;
            end
            if (!corr_done) begin
                $error("corr_done missing");
                errors = errors + 1;
            end
            @(negedge clk);
        end
    endtask

    task start_correlate(input slot);
        begin
            @(negedge clk);
            corr_start = 1'b1;
            corr_slot = slot;
            @(negedge clk);
            corr_start = 1'b0;
            corr_slot = ~slot;
        end
    endtask

    task run_correlate(input slot);
        integer writes_before;
        begin
            writes_before = write_count;
            done_count = 0;
            start_correlate(slot);
            wait_done;
            repeat (3) @(negedge clk);
            if (write_count - writes_before != 128 || done_count != 1) begin
                $error("correlate: %0d writes, %0d corr_done", write_count - writes_before, done_count);
                errors = errors + 1;
            end
        end
    endtask

    task run_clear;
        integer writes_before;
        begin
            writes_before = write_count;
            done_count = 0;
            pulse_clear_start;
            wait_done;
            repeat (3) @(negedge clk);
            if (write_count - writes_before != 128 || done_count != 1) begin
                $error("clear: %0d writes, %0d corr_done", write_count - writes_before, done_count);
                errors = errors + 1;
            end
        end
    endtask

    task send_intensities(input integer line);
        integer cycle;
        integer base;
        begin
            base = line * 256;
            for (cycle = 0; cycle < 64; cycle = cycle + 1) begin
                @(negedge clk);
                int_valid = 1'b1;
                int_data = {intensity_values[base + 4 * cycle + 3][14:0], intensity_values[base + 4 * cycle + 2][14:0],
                            intensity_values[base + 4 * cycle + 1][14:0], intensity_values[base + 4 * cycle][14:0]};
                if (($urandom % 5) == 0) begin
                    @(negedge clk);
                    int_valid = 1'b0;
                    int_data = 60'hxxxxxxxxxxxxxxx;
                end
            end
            @(negedge clk);
            int_valid = 1'b0;
            int_data = 60'hxxxxxxxxxxxxxxx;
            repeat (6) @(negedge clk);
        end
    endtask

    task load_spectrum(input integer line, input slot);
        integer k;
        begin
            for (k = 0; k < 128; k = k + 1) begin
                f_memory[{slot, k[6:0]}] = spectra[line * 128 + k];
            end
        end
    endtask

    // Compare the current bank with the model, once in the memory and once through the peak unit's port
    task check_bank(input integer line);
        integer w;
        integer cycle;
        reg [31:0] expected;
        reg [31:0] stored;
        begin
            for (w = 0; w < 128; w = w + 1) begin
                expected = banks[line * 128 + w];
                stored = xs_current ? u_xs1.u_ram.mem[w] : u_xs0.u_ram.mem[w];
                if (stored !== expected) begin
                    $error("line %0d word %0d: bank %h, model %h", line, w, stored, expected);
                    errors = errors + 1;
                end
            end
            for (cycle = 0; cycle < 131; cycle = cycle + 1) begin
                @(negedge clk);
                if (cycle >= 3 && peak_rd_data !== banks[line * 128 + cycle - 3]) begin
                    $error("peak read of word %0d: %h, model %h", cycle - 3, peak_rd_data,
                           banks[line * 128 + cycle - 3]);
                    errors = errors + 1;
                end
                peak_rd_en = (cycle < 128);
                peak_rd_addr = cycle;
            end
            peak_rd_en = 1'b0;
        end
    endtask

    task check_sums(input integer line);
        begin
            if (dut.line_sum !== sums[4 * line][23:0]) begin
                $error("line %0d: line_sum %0d, model %0d", line, dut.line_sum, sums[4 * line]);
                errors = errors + 1;
            end
            if (sum1 !== sums[4 * line + 1] || sum2 !== {sums[4 * line + 3][15:0], sums[4 * line + 2]}) begin
                $error("line %0d: S1 %0d S2 %0d, model %0d %0d", line, sum1, sum2, sums[4 * line + 1],
                       {sums[4 * line + 3][15:0], sums[4 * line + 2]});
                errors = errors + 1;
            end
        end
    endtask

    // One iteration as the sequencer runs it: line n's load phase carries the clear (n = 0) or the correlate
    // of line n - 1, then line n's intensities follow line_start
    task run_iteration(input integer iteration, input clear_first);
        integer n;
        integer line;
        begin
            pulse_iteration_start;
            for (n = 0; n < LINES; n = n + 1) begin
                line = iteration * LINES + n;
                if (n == 0) begin
                    if (clear_first) begin
                        run_clear;
                    end
                end else begin
                    run_correlate((n - 1) % 2);
                    check_bank(line - 1);
                end
                load_spectrum(line, n % 2);
                pulse_line_start;
                send_intensities(line);
                check_sums(line);
            end
            run_correlate((LINES - 1) % 2);
            check_bank(iteration * LINES + LINES - 1);
        end
    endtask

    // Abort in the middle of a correlate: no write after the abort cycle, and no corr_done
    task run_abort(input integer wait_cycles);
        integer quiet;
        begin
            done_count = 0;
            start_correlate(1'b0);
            repeat (wait_cycles) @(negedge clk);
            abort = 1'b1;
            @(negedge clk);
            abort = 1'b0;
            writes_allowed = 1'b0;
            done_count = 0;
            repeat (30) @(negedge clk);
            writes_allowed = 1'b1;
            if (done_count != 0) begin
                $error("corr_done after an abort");
                errors = errors + 1;
            end
        end
    endtask

    string folder;
    integer w;

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            folder = "build/rtl-line/unit/vectors";
        end
        $readmemh({folder, "/corr_initial.hex"}, initial_bank);
        $readmemh({folder, "/corr_spectra.hex"}, spectra);
        $readmemh({folder, "/corr_intensities.hex"}, intensity_values);
        $readmemh({folder, "/corr_banks.hex"}, banks);
        $readmemh({folder, "/corr_sums.hex"}, sums);

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // Iteration 1 accumulates onto sums near both ends of the range in bank 0, and leaves bank 1 alone
        for (w = 0; w < 256; w = w + 1) begin
            u_xs0.u_ram.mem[w] = (w < 128) ? initial_bank[w] : 32'h5a5a5a5a;
            u_xs1.u_ram.mem[w] = 32'ha5a5a5a5;
        end
        xs_current = 1'b0;
        run_iteration(0, 1'b0);
        for (w = 0; w < 256; w = w + 1) begin
            if (u_xs1.u_ram.mem[w] !== 32'ha5a5a5a5) begin
                $error("bank 1 word %0d changed while bank 0 was current", w);
                errors = errors + 1;
            end
        end

        // Iteration 2 clears bank 1 first
        xs_current = 1'b1;
        repeat (2) @(negedge clk);
        run_iteration(1, 1'b1);

        // Aborts early and late in a correlate, then a full correlate from a cleared bank
        run_abort(3);
        run_abort(100);
        run_abort(134);
        xs_current = 1'b0;
        repeat (2) @(negedge clk);
        run_clear;
        load_spectrum(LINES, 1'b0);
        run_correlate(1'b0);
        check_bank(LINES);

        if (errors == 0) begin
            $display("BENCH PASS are_corr");
        end else begin
            $display("BENCH FAIL are_corr: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #5ms;
        $display("BENCH FAIL are_corr: watchdog");
        $finish;
    end

endmodule
