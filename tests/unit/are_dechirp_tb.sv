// Unit test of are_dechirp against the reference model's looks after the first radix-2 stage
module are_dechirp_tb;

    parameter BUTTERFLIES = 2;

    localparam LINES = 12;
    localparam PAIR_GAP = (BUTTERFLIES == 1) ? 2 : 1;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg abort = 1'b0;
    reg [31:0] rate = 32'd0;
    reg slot = 1'b0;
    reg pair_valid = 1'b0;
    reg [6:0] pair_index = 7'd0;
    reg [31:0] pair_a = 32'd0;
    reg [31:0] pair_b = 32'd0;

    wire wr_valid;
    wire wr_look;
    wire [7:0] wr_addr;
    wire [31:0] wr_data_even;
    wire [31:0] wr_data_odd;
    wire load_done;

    are_dechirp #(
        .BUTTERFLIES (BUTTERFLIES)
    ) dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .abort        (abort),
        .rate         (rate),
        .slot         (slot),
        .pair_valid   (pair_valid),
        .pair_index   (pair_index),
        .pair_a       (pair_a),
        .pair_b       (pair_b),
        .wr_valid     (wr_valid),
        .wr_look      (wr_look),
        .wr_addr      (wr_addr),
        .wr_data_even (wr_data_even),
        .wr_data_odd  (wr_data_odd),
        .load_done    (load_done)
    );

    always #6.25 clk = ~clk;

    reg [31:0] rates [0:LINES-1];
    reg [31:0] samples [0:LINES*256-1];
    reg [31:0] looks [0:LINES*256-1];

    integer errors = 0;
    integer line = 0;
    integer writes = 0;
    integer done_count = 0;
    integer last_write_line = 0;
    reg checking = 1'b0;
    reg [255:0] seen;

    function [5:0] bitrev6(input [5:0] value);
        integer i;
        for (i = 0; i < 6; i = i + 1) begin
            bitrev6[i] = value[5 - i];
        end
    endfunction

    // Write checker
    always @(posedge clk) begin
        if (rst_n && wr_valid) begin
            if (!checking) begin
                $error("write outside a load: addr %0d", wr_addr);
                errors = errors + 1;
            end else begin
                if (wr_addr[7] !== slot || wr_addr[6] !== 1'b0) begin
                    $error("line %0d: address %h does not carry slot %0d", line, wr_addr, slot);
                    errors = errors + 1;
                end
                if (seen[{wr_look, wr_addr[5:0], 1'b0}]) begin
                    $error("line %0d: look %0d word %0d written twice", line, wr_look, wr_addr[5:0]);
                    errors = errors + 1;
                end
                seen[{wr_look, wr_addr[5:0], 1'b0}] = 1'b1;
                if (wr_data_even !== looks[line * 256 + wr_look * 128 + 2 * wr_addr[5:0]]) begin
                    $error("line %0d look %0d position %0d: %h, model %h", line, wr_look, 2 * wr_addr[5:0],
                           wr_data_even, looks[line * 256 + wr_look * 128 + 2 * wr_addr[5:0]]);
                    errors = errors + 1;
                end
                if (wr_data_odd !== looks[line * 256 + wr_look * 128 + 2 * wr_addr[5:0] + 1]) begin
                    $error("line %0d look %0d position %0d: %h, model %h", line, wr_look, 2 * wr_addr[5:0] + 1,
                           wr_data_odd, looks[line * 256 + wr_look * 128 + 2 * wr_addr[5:0] + 1]);
                    errors = errors + 1;
                end
                writes = writes + 1;
            end
        end
        if (rst_n && load_done) begin
            done_count = done_count + 1;
            if (!wr_valid || writes != 128) begin
                $error("line %0d: load_done after %0d writes, wr_valid %b", line, writes, wr_valid);
                errors = errors + 1;
            end
        end
    end

    // Pair k of a load: r = k mod 64 in natural order, j = bitrev6(r)
    task send_pair(input integer number, input integer k);
        integer n_a;
        begin
            n_a = 128 * (k / 64) + k % 64;
            @(negedge clk);
            pair_valid = 1'b1;
            pair_index = {k[6], bitrev6(k[5:0])};
            pair_a = samples[number * 256 + n_a];
            pair_b = samples[number * 256 + n_a + 64];
            @(negedge clk);
            pair_valid = 1'b0;
            pair_a = 32'hxxxxxxxx;
            pair_b = 32'hxxxxxxxx;
            repeat (PAIR_GAP - 1) @(negedge clk);
        end
    endtask

    task run_line(input integer number, input integer stalls);
        integer t;
        begin
            line = number;
            rate = rates[number];
            slot = number % 2;
            writes = 0;
            done_count = 0;
            seen = 256'd0;
            checking = 1'b1;
            for (t = 0; t < 128; t = t + 1) begin
                send_pair(number, t);
                if (stalls != 0 && ($urandom % 4) == 0) begin
                    repeat ($urandom % 3) @(negedge clk);
                end
            end
            repeat (12) @(negedge clk);
            if (writes != 128 || done_count != 1) begin
                $error("line %0d: %0d writes and %0d load_done pulses", number, writes, done_count);
                errors = errors + 1;
            end
            checking = 1'b0;
        end
    endtask

    // Abort in the middle of a load: nothing is written after the abort cycle
    task run_abort;
        integer t;
        integer quiet;
        begin
            line = 0;
            rate = rates[0];
            slot = 1'b0;
            writes = 0;
            seen = 256'd0;
            checking = 1'b1;
            for (t = 0; t < 40; t = t + 1) begin
                send_pair(0, t);
            end
            @(negedge clk);
            abort = 1'b1;
            @(negedge clk);
            abort = 1'b0;
            checking = 1'b0;
            quiet = 1;
            repeat (20) begin
                @(posedge clk);
                if (wr_valid || load_done) begin
                    quiet = 0;
                end
            end
            if (!quiet) begin
                $error("write or load_done after the abort cycle");
                errors = errors + 1;
            end
        end
    endtask

    string folder;

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            folder = "build/rtl-line/unit/vectors";
        end
        $readmemh({folder, "/dechirp_rates.hex"}, rates);
        $readmemh({folder, "/dechirp_samples.hex"}, samples);
        $readmemh({folder, "/dechirp_looks.hex"}, looks);

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        for (line = 0; line < LINES; line = line + 1) begin
            run_line(line, line % 3);
        end
        run_abort;
        run_line(5, 0);
        run_line(2, 1);

        if (errors == 0) begin
            $display("BENCH PASS are_dechirp BUTTERFLIES=%0d", BUTTERFLIES);
        end else begin
            $display("BENCH FAIL are_dechirp: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #5ms;
        $display("BENCH FAIL are_dechirp: watchdog");
        $finish;
    end

endmodule
