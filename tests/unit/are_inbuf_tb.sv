// Unit test of are_inbuf: stream acceptance, framing, line slots and the load's pair stream
module are_inbuf_tb;

    parameter BUTTERFLIES = 2;

    localparam MAX_LINES = 64;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg in_valid = 1'b0;
    reg [31:0] in_data = 32'd0;
    reg in_last = 1'b0;
    reg [6:0] cfg_lines = 7'd0;
    reg take_lines = 1'b0;
    reg abort = 1'b0;
    reg load_start = 1'b0;

    wire in_ready;
    wire framing_error;
    wire line_ready;
    wire pair_valid;
    wire [6:0] pair_index;
    wire [31:0] pair_a;
    wire [31:0] pair_b;
    wire ram_p0_en;
    wire ram_p0_we;
    wire [8:0] ram_p0_addr;
    wire [31:0] ram_p0_wdata;
    wire [31:0] ram_p0_rdata;
    wire ram_p1_en;
    wire [8:0] ram_p1_addr;
    wire [31:0] ram_p1_rdata;

    are_inbuf #(
        .BUTTERFLIES (BUTTERFLIES)
    ) dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .in_valid      (in_valid),
        .in_data       (in_data),
        .in_last       (in_last),
        .in_ready      (in_ready),
        .cfg_lines     (cfg_lines),
        .take_lines    (take_lines),
        .abort         (abort),
        .framing_error (framing_error),
        .line_ready    (line_ready),
        .load_start    (load_start),
        .pair_valid    (pair_valid),
        .pair_index    (pair_index),
        .pair_a        (pair_a),
        .pair_b        (pair_b),
        .ram_p0_en     (ram_p0_en),
        .ram_p0_we     (ram_p0_we),
        .ram_p0_addr   (ram_p0_addr),
        .ram_p0_wdata  (ram_p0_wdata),
        .ram_p0_rdata  (ram_p0_rdata),
        .ram_p1_en     (ram_p1_en),
        .ram_p1_addr   (ram_p1_addr),
        .ram_p1_rdata  (ram_p1_rdata)
    );

    are_sram_512x32 u_ram (
        .clk      (clk),
        .p0_en    (ram_p0_en),
        .p0_we    (ram_p0_we),
        .p0_addr  (ram_p0_addr),
        .p0_wdata (ram_p0_wdata),
        .p0_rdata (ram_p0_rdata),
        .p1_en    (ram_p1_en),
        .p1_addr  (ram_p1_addr),
        .p1_rdata (ram_p1_rdata)
    );

    always #6.25 clk = ~clk;

    integer errors = 0;

    function [5:0] bitrev6(input [5:0] value);
        integer i;
        for (i = 0; i < 6; i = i + 1) begin
            bitrev6[i] = value[5 - i];
        end
    endfunction

    // Sender: lines of 256 samples, in_last on sample 255, with optional gaps and framing faults
    reg sending = 1'b0;
    reg gaps = 1'b0;
    integer send_index = 0;
    integer fault_line = -1;
    integer early_last = -1;
    reg drop_last = 1'b0;

    // Accepted samples by line of the current take_lines, and the count of transfers
    reg [31:0] accepted [0:MAX_LINES*256-1];
    integer accepted_lines = 0;
    integer accepted_samples = 0;
    integer transfer_count = 0;
    integer expected_framing = 0;
    integer framing_count = 0;

    always @(posedge clk) begin
        if (rst_n && in_valid && in_ready) begin
            accepted[accepted_lines * 256 + accepted_samples] = in_data;
            transfer_count = transfer_count + 1;
            if (in_last != (accepted_samples == 255)) begin
                expected_framing = expected_framing + 1;
            end
            if (in_last && accepted_samples == 255) begin
                accepted_lines = accepted_lines + 1;
                accepted_samples = 0;
            end else begin
                accepted_samples = accepted_samples + 1;
            end
            send_index = (send_index + 1) % 256;
        end
        if (rst_n && framing_error) begin
            framing_count = framing_count + 1;
        end
    end

    // Drive just after the falling edge, once the test has set its controls for this cycle
    always @(negedge clk) begin
        #1;
        if (sending && (!gaps || ($urandom % 3) != 0)) begin
            in_valid = 1'b1;
            in_data = $urandom;
            if (accepted_lines == fault_line) begin
                in_last = (send_index == early_last) || (send_index == 255 && !drop_last);
            end else begin
                in_last = (send_index == 255);
            end
        end else begin
            in_valid = 1'b0;
            in_data = 32'hxxxxxxxx;
            in_last = 1'bx;
        end
    end

    // Loads: the pairs of each load come in natural r order from the oldest accepted line
    integer load_line = 0;
    integer pair_count = 0;
    reg loading = 1'b0;

    always @(posedge clk) begin
        if (rst_n && pair_valid) begin
            if (!loading) begin
                $error("pair outside a load");
                errors = errors + 1;
            end else begin
                if (pair_index !== {pair_count[6], bitrev6(pair_count[5:0])}) begin
                    $error("pair %0d: index %0d", pair_count, pair_index);
                    errors = errors + 1;
                end
                if (pair_a !== accepted[load_line * 256 + 128 * pair_count[6] + pair_count[5:0]] ||
                    pair_b !== accepted[load_line * 256 + 128 * pair_count[6] + pair_count[5:0] + 64]) begin
                    $error("line %0d pair %0d: %h %h", load_line, pair_count, pair_a, pair_b);
                    errors = errors + 1;
                end
                pair_count = pair_count + 1;
            end
        end
    end

    // The sequencer's part: a load on line_ready, the next one only after the previous load's pairs
    reg loads_enabled = 1'b0;
    integer loads_done = 0;

    integer abort_count = 0;

    always @(posedge clk) begin
        if (abort) begin
            abort_count = abort_count + 1;
        end
    end

    task run_load;
        integer cycles;
        integer aborts_before;
        begin
            aborts_before = abort_count;
            pair_count = 0;
            @(negedge clk);
            if (line_ready && !abort) begin
                loading = 1'b1;
                load_start = 1'b1;
                @(negedge clk);
                load_start = 1'b0;
                if (line_ready != (accepted_lines - load_line >= 2)) begin
                    $error("line_ready %b once the load of line %0d started, with %0d lines taken", line_ready,
                           load_line, accepted_lines);
                    errors = errors + 1;
                end
                cycles = 0;
                while (pair_count < 128 && cycles < 400) begin
                    @(negedge clk);
                    cycles = cycles + 1;
                end
                repeat (4) @(negedge clk);
                if (pair_count != 128 && abort_count == aborts_before) begin
                    $error("load of line %0d gave %0d pairs", load_line, pair_count);
                    errors = errors + 1;
                end
                loading = 1'b0;
                load_line = load_line + 1;
                loads_done = loads_done + 1;
            end
        end
    endtask

    always begin
        @(negedge clk);
        if (loads_enabled && line_ready && !loading) begin
            repeat ($urandom % 4) @(negedge clk);
            if (loads_enabled && line_ready) begin
                run_load;
            end
        end
    end

    // Properties that hold in every cycle
    reg open_expected = 1'b0;

    always @(posedge clk) begin
        if (!rst_n && in_ready) begin
            $error("in_ready during reset");
            errors = errors + 1;
        end
        if (rst_n && load_start && !line_ready) begin
            $error("testbench fault: load_start without line_ready");
            errors = errors + 1;
        end
        if (rst_n && in_ready && !open_expected) begin
            $error("in_ready while no lines are wanted");
            errors = errors + 1;
        end
    end

    task pulse_take_lines(input integer lines);
        begin
            accepted_lines = 0;
            accepted_samples = 0;
            load_line = 0;
            loads_done = 0;
            @(negedge clk);
            cfg_lines = lines;
            take_lines = 1'b1;
            open_expected = 1'b1;
            @(negedge clk);
            take_lines = 1'b0;
        end
    endtask

    task pulse_abort;
        begin
            @(negedge clk);
            abort = 1'b1;
            @(negedge clk);
            abort = 1'b0;
        end
    endtask

    // An iteration of LINES lines with a sender that keeps sending: exactly LINES lines are taken
    task run_iteration(input integer lines, input with_gaps);
        integer cycles;
        begin
            gaps = with_gaps;
            send_index = 0;
            transfer_count = 0;
            pulse_take_lines(lines);
            sending = 1'b1;
            loads_enabled = 1'b1;
            cycles = 0;
            while (loads_done < lines && cycles < 20000 * lines) begin
                @(negedge clk);
                cycles = cycles + 1;
                if (accepted_lines == lines) begin
                    open_expected = 1'b0;
                end
            end
            repeat (300) @(negedge clk);
            if (loads_done != lines || transfer_count != 256 * lines) begin
                $error("iteration of %0d lines: %0d loads, %0d transfers", lines, loads_done, transfer_count);
                errors = errors + 1;
            end
            sending = 1'b0;
            loads_enabled = 1'b0;
            repeat (2) @(negedge clk);
        end
    endtask

    // A framing fault in line 1: framing_error the cycle after the transfer, abort, then nothing more
    task run_framing(input integer early, input late, input load_in_flight);
        integer cycles;
        integer transfers_after;
        integer pairs_after;
        begin
            gaps = 1'b0;
            send_index = 0;
            framing_count = 0;
            expected_framing = 0;
            fault_line = 1;
            early_last = early;
            drop_last = late;
            pulse_take_lines(4);
            sending = 1'b1;
            loads_enabled = load_in_flight;
            cycles = 0;
            while (!framing_error && cycles < 2000) begin
                @(posedge clk);
                cycles = cycles + 1;
            end
            fault_line = -1;
            // The sequencer's abort follows framing_error by one cycle
            @(negedge clk);
            abort = 1'b1;
            open_expected = 1'b0;
            @(negedge clk);
            abort = 1'b0;
            loads_enabled = 1'b0;
            transfers_after = transfer_count;
            pairs_after = pair_count;
            repeat (300) @(negedge clk);
            while (loading) begin
                @(negedge clk);
            end
            if (framing_count != 1 || expected_framing != 1) begin
                $error("framing fault: %0d framing_error pulses for %0d faults", framing_count, expected_framing);
                errors = errors + 1;
            end
            if (transfer_count != transfers_after || pair_count != pairs_after || line_ready) begin
                $error("activity after the abort: %0d transfers, %0d pairs, line_ready %b",
                       transfer_count - transfers_after, pair_count - pairs_after, line_ready);
                errors = errors + 1;
            end
            sending = 1'b0;
            repeat (2) @(negedge clk);
        end
    endtask

    // Abort in the middle of a load: the pairs stop and both slots are empty
    task run_load_abort;
        integer pairs_after;
        begin
            gaps = 1'b0;
            send_index = 0;
            pulse_take_lines(3);
            sending = 1'b1;
            while (accepted_lines < 2) begin
                @(negedge clk);
            end
            pair_count = 0;
            loading = 1'b1;
            @(negedge clk);
            load_start = 1'b1;
            @(negedge clk);
            load_start = 1'b0;
            repeat (30) @(negedge clk);
            abort = 1'b1;
            open_expected = 1'b0;
            @(negedge clk);
            abort = 1'b0;
            pairs_after = pair_count;
            repeat (300) @(negedge clk);
            loading = 1'b0;
            if (pair_count != pairs_after || line_ready || in_ready) begin
                $error("after an abort in a load: %0d pairs, line_ready %b, in_ready %b", pair_count - pairs_after,
                       line_ready, in_ready);
                errors = errors + 1;
            end
            sending = 1'b0;
            repeat (2) @(negedge clk);
        end
    endtask

    initial begin
        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        // Idle: nothing is taken however long the sender waits
        sending = 1'b1;
        repeat (50) @(negedge clk);
        sending = 1'b0;
        if (transfer_count != 0) begin
            $error("%0d transfers while idle", transfer_count);
            errors = errors + 1;
        end

        run_iteration(5, 1'b0);
        run_iteration(3, 1'b1);
        run_iteration(1, 1'b0);
        run_framing(100, 1'b0, 1'b0);
        run_iteration(2, 1'b0);
        run_framing(0, 1'b0, 1'b1);
        run_framing(-1, 1'b1, 1'b1);
        run_iteration(4, 1'b1);
        run_framing(254, 1'b0, 1'b0);
        run_iteration(1, 1'b0);
        run_load_abort;
        run_iteration(2, 1'b0);

        if (errors == 0) begin
            $display("BENCH PASS are_inbuf BUTTERFLIES=%0d", BUTTERFLIES);
        end else begin
            $display("BENCH FAIL are_inbuf: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #20ms;
        $display("BENCH FAIL are_inbuf: watchdog");
        $finish;
    end

endmodule
