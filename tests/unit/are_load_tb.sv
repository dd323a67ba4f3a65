// Unit test of a load through are_inbuf and are_dechirp, against the reference model's looks
module are_load_tb;

    parameter BUTTERFLIES = 2;

    localparam LINES = 12;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg in_valid = 1'b0;
    reg [31:0] in_data = 32'd0;
    reg in_last = 1'b0;
    reg take_lines = 1'b0;
    reg load_start = 1'b0;
    reg [31:0] rate = 32'd0;
    reg slot = 1'b0;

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
    wire wr_valid;
    wire wr_look;
    wire [7:0] wr_addr;
    wire [31:0] wr_data_even;
    wire [31:0] wr_data_odd;
    wire load_done;

    are_inbuf #(
        .BUTTERFLIES (BUTTERFLIES)
    ) u_inbuf (
        .clk           (clk),
        .rst_n         (rst_n),
        .in_valid      (in_valid),
        .in_data       (in_data),
        .in_last       (in_last),
        .in_ready      (in_ready),
        .cfg_lines     (7'd12),
        .take_lines    (take_lines),
        .abort         (1'b0),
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

    are_dechirp #(
        .BUTTERFLIES (BUTTERFLIES)
    ) u_dechirp (
        .clk          (clk),
        .rst_n        (rst_n),
        .abort        (1'b0),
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

    always @(posedge clk) begin
        if (rst_n && wr_valid) begin
            if (wr_addr !== {slot, 1'b0, wr_addr[5:0]} ||
                wr_data_even !== looks[line * 256 + wr_look * 128 + 2 * wr_addr[5:0]] ||
                wr_data_odd !== looks[line * 256 + wr_look * 128 + 2 * wr_addr[5:0] + 1]) begin
                $error("line %0d look %0d word %0d: %h %h", line, wr_look, wr_addr, wr_data_even, wr_data_odd);
                errors = errors + 1;
            end
            writes = writes + 1;
        end
        if (rst_n && framing_error) begin
            $error("framing error");
            errors = errors + 1;
        end
    end

    // Stream: every line of the block, as fast as in_ready allows
    integer sent = 0;

    always @(negedge clk) begin
        #1;
        if (rst_n && sent < LINES * 256) begin
            in_valid = 1'b1;
            in_data = samples[sent];
            in_last = (sent % 256 == 255);
        end else begin
            in_valid = 1'b0;
        end
    end

    always @(posedge clk) begin
        if (in_valid && in_ready) begin
            sent = sent + 1;
        end
    end

    integer start_cycle;
    integer cycles;
    integer latency;

    initial begin
        $readmemh({folder(), "/dechirp_rates.hex"}, rates);
        $readmemh({folder(), "/dechirp_samples.hex"}, samples);
        $readmemh({folder(), "/dechirp_looks.hex"}, looks);

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        take_lines = 1'b1;
        @(negedge clk);
        take_lines = 1'b0;

        for (line = 0; line < LINES; line = line + 1) begin
            while (!line_ready) begin
                @(negedge clk);
            end
            rate = rates[line];
            slot = line % 2;
            writes = 0;
            load_start = 1'b1;
            @(negedge clk);
            load_start = 1'b0;
            cycles = 1;
            while (!load_done && cycles < 1000) begin
                @(negedge clk);
                cycles = cycles + 1;
            end
            @(posedge clk);
            #1;
            if (line == 0) begin
                latency = cycles;
            end
            if (writes != 128 || cycles != latency) begin
                $error("line %0d: %0d writes, load_done after %0d cycles", line, writes, cycles);
                errors = errors + 1;
            end
            repeat ($urandom % 50) @(negedge clk);
        end

        $display("FIGURE load_cycles %0d", latency);
        if (errors == 0) begin
            $display("BENCH PASS are_load BUTTERFLIES=%0d", BUTTERFLIES);
        end else begin
            $display("BENCH FAIL are_load: %0d errors", errors);
        end
        $finish;
    end

    function string folder();
        if (!$value$plusargs("vectors=%s", folder)) begin
            folder = "build/rtl-line/unit/vectors";
        end
    endfunction

    initial begin
        #5ms;
        $display("BENCH FAIL are_load: watchdog");
        $finish;
    end

endmodule
