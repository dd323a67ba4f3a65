// Unit bench of are_apb and are_regs: registers, errors, map window, interrupt and resets during handshakes
`timescale 1ns/1ps

module are_apb_regs_tb;

    localparam int RESET_NS = 200;
    localparam int SWEEP_CYCLES = 44;

    // Clocks: pclk drifts against clk so that the crossings see every phase. +clk_ns sets another core
    // clock period, to show that the handshake does not rely on the ratio of the clocks.
    logic clk = 1'b0;
    logic pclk = 1'b0;
    real  clk_half = 6.25;

    initial begin
        real period;
        if ($value$plusargs("clk_ns=%f", period)) begin
            clk_half = period / 2.0;
        end
    end

    always #(clk_half) clk = ~clk;
    always #20.0173 pclk = ~pclk;

    // Resets
    logic rst_n = 1'b0;
    logic presetn = 1'b0;
    wire  core_rst_n;
    wire  apb_rst_n;

    are_reset_sync u_core_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .scan_mode (1'b0),
        .rst_out_n (core_rst_n)
    );

    are_reset_sync u_apb_reset (
        .clk       (pclk),
        .rst_in_n  (presetn),
        .scan_mode (1'b0),
        .rst_out_n (apb_rst_n)
    );

    // APB
    logic        psel = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite = 1'b0;
    logic [11:0] paddr = 12'd0;
    logic [31:0] pwdata = 32'd0;
    wire  [31:0] prdata;
    wire         pready;
    wire         pslverr;

    // Handshake
    wire        apb_req;
    wire [11:2] apb_addr;
    wire [31:0] apb_wdata;
    wire        apb_write;
    wire        apb_ack;
    wire [31:0] apb_rdata;
    wire        apb_err;
    wire        core_alive;

    // Core side
    wire        cfg_start;
    wire [3:0]  cfg_max_iter;
    wire [6:0]  cfg_lines;
    wire [31:0] cfg_rate_init;
    wire [31:0] cfg_rate_gain;
    wire [15:0] cfg_drift_thresh;
    wire [4:0]  cfg_int_shift;
    logic       busy = 1'b0;
    logic       result_valid = 1'b0;
    logic [31:0] result_rate = 32'd0;
    logic [15:0] result_drift = 16'd0;
    logic [31:0] result_sum1 = 32'd0;
    logic [47:0] result_sum2 = 48'd0;
    logic [3:0]  result_iters = 4'd0;
    logic [3:0]  result_reported = 4'd0;
    logic [2:0]  result_stop = 3'd0;
    wire        map_rd_en;
    wire [7:0]  map_rd_addr;
    wire [31:0] map_rd_data;
    logic       map_wr_en = 1'b0;
    logic [7:0] map_wr_addr = 8'd0;
    logic [31:0] map_wr_data = 32'd0;
    wire        irq;

    are_apb u_apb (
        .pclk       (pclk),
        .rst_n      (apb_rst_n),
        .psel       (psel),
        .penable    (penable),
        .pwrite     (pwrite),
        .paddr      (paddr),
        .pwdata     (pwdata),
        .prdata     (prdata),
        .pready     (pready),
        .pslverr    (pslverr),
        .req        (apb_req),
        .hold_addr  (apb_addr),
        .hold_wdata (apb_wdata),
        .hold_write (apb_write),
        .ack        (apb_ack),
        .core_rdata (apb_rdata),
        .core_err   (apb_err),
        .core_alive (core_alive)
    );

    are_regs u_regs (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .apb_req          (apb_req),
        .apb_addr         (apb_addr),
        .apb_wdata        (apb_wdata),
        .apb_write        (apb_write),
        .apb_ack          (apb_ack),
        .apb_rdata        (apb_rdata),
        .apb_err          (apb_err),
        .core_alive       (core_alive),
        .cfg_start        (cfg_start),
        .cfg_max_iter     (cfg_max_iter),
        .cfg_lines        (cfg_lines),
        .cfg_rate_init    (cfg_rate_init),
        .cfg_rate_gain    (cfg_rate_gain),
        .cfg_drift_thresh (cfg_drift_thresh),
        .cfg_int_shift    (cfg_int_shift),
        .busy             (busy),
        .result_valid     (result_valid),
        .result_rate      (result_rate),
        .result_drift     (result_drift),
        .result_sum1      (result_sum1),
        .result_sum2      (result_sum2),
        .result_iters     (result_iters),
        .result_reported  (result_reported),
        .result_stop      (result_stop),
        .map_rd_en        (map_rd_en),
        .map_rd_addr      (map_rd_addr),
        .map_rd_data      (map_rd_data),
        .map_wr_en        (map_wr_en),
        .map_wr_addr      (map_wr_addr),
        .irq              (irq)
    );

    are_sram_256x32 u_map (
        .clk      (clk),
        .p0_we    (map_wr_en),
        .p0_addr  (map_wr_addr),
        .p0_wdata (map_wr_data),
        .p1_en    (map_rd_en),
        .p1_addr  (map_rd_addr),
        .p1_rdata (map_rd_data)
    );

    int errors = 0;
    int checks = 0;

    task automatic fail(input string message);
        errors++;
        $display("ERROR: %s at %0t", message, $time);
    endtask

    // Register offsets
    localparam logic [11:0] CTRL           = 12'h000;
    localparam logic [11:0] LINES          = 12'h004;
    localparam logic [11:0] RATE_INIT      = 12'h008;
    localparam logic [11:0] RATE_GAIN      = 12'h00c;
    localparam logic [11:0] DRIFT_THRESH   = 12'h010;
    localparam logic [11:0] INT_SHIFT      = 12'h014;
    localparam logic [11:0] STATUS         = 12'h018;
    localparam logic [11:0] IRQ            = 12'h01c;
    localparam logic [11:0] RESULT_RATE    = 12'h020;
    localparam logic [11:0] RESULT_DRIFT   = 12'h024;
    localparam logic [11:0] CONTRAST_SUM   = 12'h028;
    localparam logic [11:0] CONTRAST_SQ_LO = 12'h02c;
    localparam logic [11:0] CONTRAST_SQ_HI = 12'h030;
    localparam logic [11:0] ITERS          = 12'h034;
    localparam logic [11:0] CMAP           = 12'h400;

    // Expected contents of the readable registers, by word offset
    logic [31:0] expected[14];

    function automatic void reset_expected();
        expected[0] = 32'h0000_0700;
        expected[1] = 32'd64;
        expected[2] = 32'd0;
        expected[3] = 32'd0;
        expected[4] = 32'h0000_0020;
        expected[5] = 32'd16;
        expected[6] = 32'd0;
        expected[7] = 32'd0;
        for (int i = 8; i < 14; i++) begin
            expected[i] = 32'd0;
        end
    endfunction

    // APB master; inputs change on the falling edge. An access that presetn interrupts is dropped. An
    // access that follows another at once starts its setup phase in the cycle after the previous transfer.
    int last_wait = 0;
    int longest_wait = 0;
    realtime last_end = -1.0;
    int setups = 0;

    task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error, output bit completed);
        int waited = 0;
        completed = 0;
        error = 0;
        read_data = 32'd0;
        if ($realtime != last_end) begin
            @(negedge pclk);
        end
        if (!presetn) begin
            return;
        end
        psel = 1'b1;
        penable = 1'b0;
        pwrite = write;
        paddr = address;
        pwdata = write ? data : $urandom;
        setups++;
        @(negedge pclk);
        penable = 1'b1;
        while (presetn) begin
            if (pready) begin
                completed = 1;
                error = pslverr;
                read_data = prdata;
                break;
            end
            @(negedge pclk);
            waited++;
            if (waited > (clk_half == 6.25 ? 16 : 64)) begin
                fail($sformatf("no pready in time (%s %03h)", write ? "write" : "read", address));
                break;
            end
        end
        last_wait = waited;
        if (completed && waited > longest_wait) begin
            longest_wait = waited;
        end
        @(negedge pclk);
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
        paddr = $urandom;
        pwdata = $urandom;
        last_end = $realtime;
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
        logic [31:0] read_data;
        bit error;
        bit completed;
        access(1, address, data, read_data, error, completed);
        checks++;
        if (!completed || error != expect_error) begin
            fail($sformatf("write %03h = %08h: completed %0d pslverr %0d, expected pslverr %0d", address, data,
                           completed, error, expect_error));
        end
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] read_data,
                                 input bit expect_error);
        bit error;
        bit completed;
        access(0, address, 32'd0, read_data, error, completed);
        checks++;
        if (!completed || error != expect_error) begin
            fail($sformatf("read %03h: completed %0d pslverr %0d, expected pslverr %0d", address, completed, error,
                           expect_error));
        end
    endtask

    task automatic check_register(input logic [11:0] address, input logic [31:0] value);
        logic [31:0] read_data;
        read_register(address, read_data, 0);
        if (read_data !== value) begin
            fail($sformatf("register %03h reads %08h, expected %08h", address, read_data, value));
        end
    endtask

    task automatic check_all();
        for (int i = 0; i < 14; i++) begin
            check_register(12'(4 * i), expected[i]);
        end
        if (cfg_lines !== expected[1][6:0] || cfg_rate_init !== expected[2] || cfg_rate_gain !== expected[3]
            || cfg_drift_thresh !== expected[4][15:0] || cfg_int_shift !== expected[5][4:0]
            || cfg_max_iter !== {1'b0, expected[0][10:8]} + 4'd1) begin
            fail("configuration outputs differ from the registers");
        end
    endtask

    // Sequencer stand-in: busy from the cycle after cfg_start until a result
    int starts = 0;
    bit run_on_start = 0;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            busy <= 1'b0;
        end else begin
            if (cfg_start) begin
                starts++;
                if (busy) begin
                    fail("cfg_start while busy");
                end
                busy <= run_on_start;
            end
            if (result_valid) begin
                busy <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (cfg_start && !(u_regs.access_state == 3'd0 || u_regs.access_state == 3'd5)) begin
            fail("cfg_start outside an access");
        end
    end

    // Peak unit stand-in: its result registers clear with the core reset
    always @(negedge core_rst_n) begin
        result_rate = 32'd0;
        result_drift = 16'd0;
        result_sum1 = 32'd0;
        result_sum2 = 48'd0;
        result_iters = 4'd0;
        result_reported = 4'd0;
        result_stop = 3'd0;
    end

    // Peak unit stand-in: one result strobe
    task automatic pulse_result(input logic [31:0] rate_value, input logic [15:0] drift, input logic [31:0] s1,
                                input logic [47:0] s2, input logic [3:0] iters, input logic [3:0] reported,
                                input logic [2:0] stop);
        @(negedge clk);
        result_rate = rate_value;
        result_drift = drift;
        result_sum1 = s1;
        result_sum2 = s2;
        result_iters = iters;
        result_reported = reported;
        result_stop = stop;
        result_valid = 1'b1;
        @(negedge clk);
        result_valid = 1'b0;
        expected[6] = {23'd0, stop == 3'd5, 1'b0, stop, 2'd0, 1'b1, 1'b0};
        expected[7] = 32'd1;
        expected[8] = rate_value;
        expected[9] = {{16{drift[15]}}, drift};
        expected[10] = s1;
        expected[11] = s2[31:0];
        expected[12] = {16'd0, s2[47:32]};
        expected[13] = {20'd0, reported, 4'd0, iters};
    endtask

    // A result strobe in exactly the cycle of an IRQ write
    bit collide_irq = 0;
    int irq_collisions = 0;

    always @(posedge clk) begin
        if (collide_irq && u_regs.capture && apb_write && apb_addr == IRQ[11:2]) begin
            result_valid <= 1'b1;
            irq_collisions++;
        end else if (collide_irq) begin
            result_valid <= 1'b0;
        end
    end

    // Map bank: a shadow of its words as port 1 sees them, and the value each read must return
    logic [31:0] map_shadow[256];
    logic [31:0] map_read_value;
    int          map_reads_issued = 0;
    int          map_holds = 0;

    always @(posedge clk) begin
        if (map_rd_en) begin
            map_read_value <= map_shadow[map_rd_addr];
            map_reads_issued++;
        end
        if (map_wr_en) begin
            map_shadow[map_wr_addr] <= map_wr_data;
        end
        if (u_regs.map_pending && map_wr_en && map_wr_addr == map_rd_addr) begin
            map_holds++;
        end
    end

    // Peak unit stand-in for the map: a fill of every word, bursts of 32 words, or one write at a read's
    // address in the read's issue cycle
    bit map_bursts = 0;
    bit collide_map = 0;
    bit map_fill = 0;
    int fill_count = 0;
    int burst_count = 0;

    always @(posedge clk) begin
        if (map_fill) begin
            map_wr_en <= fill_count < 256;
            map_wr_addr <= 8'(fill_count);
            map_wr_data <= $urandom;
            fill_count <= fill_count + 1;
        end else if (collide_map) begin
            map_wr_en <= u_regs.access_state == 3'd1 && u_regs.map_read;
            map_wr_addr <= u_regs.request_word[7:0];
            map_wr_data <= $urandom;
        end else if (map_bursts) begin
            if (burst_count == 0 && $urandom_range(0, 3) == 0) begin
                burst_count <= 32;
                map_wr_addr <= 8'($urandom_range(0, 7) * 32);
                map_wr_en <= 1'b1;
                map_wr_data <= $urandom;
            end else if (burst_count > 1) begin
                burst_count <= burst_count - 1;
                map_wr_addr <= map_wr_addr + 8'd1;
                map_wr_en <= 1'b1;
                map_wr_data <= $urandom;
            end else begin
                burst_count <= 0;
                map_wr_en <= 1'b0;
            end
        end else begin
            map_wr_en <= 1'b0;
        end
    end

    // Map reads return the word as port 1 saw it when the read was issued
    task automatic check_map_read(input logic [7:0] word);
        logic [31:0] read_data;
        int issued = map_reads_issued;
        read_register(CMAP + 12'(4 * word), read_data, 0);
        if (map_reads_issued != issued + 1) begin
            fail($sformatf("map read of word %0d issued %0d reads", word, map_reads_issued - issued));
        end else if (read_data !== map_read_value) begin
            fail($sformatf("map word %0d reads %08h, expected %08h", word, read_data, map_read_value));
        end
    endtask

    task automatic fill_map();
        map_fill = 1;
        wait (fill_count == 257);
        @(negedge clk);
        map_fill = 0;
        @(negedge clk);
    endtask

    // Random configuration, written while idle
    task automatic random_configuration();
        logic [31:0] value;
        value = {$urandom} & 32'h003f_0703;
        value[0] = 1'b0;
        write_register(CTRL, value, 0);
        expected[0] = value & 32'h0000_0702;
        value = $urandom_range(1, 64);
        write_register(LINES, value, 0);
        expected[1] = value;
        value = $urandom;
        write_register(RATE_INIT, value, 0);
        expected[2] = value;
        value = $urandom;
        write_register(RATE_GAIN, value, 0);
        expected[3] = value;
        value = $urandom;
        write_register(DRIFT_THRESH, value, 0);
        expected[4] = value & 32'h0000_ffff;
        value = $urandom;
        write_register(INT_SHIFT, value, 0);
        expected[5] = value & 32'h0000_001f;
    endtask

    // Resets during a handshake. Modes: 0 presetn, 1 rst_n, 2 both. The reset asserts the given number of
    // clk cycles after the access starts and lasts RESET_NS.
    int interrupted_completed = 0;
    int interrupted_dropped = 0;
    int late_errors = 0;

    task automatic reset_during_access(input int mode, input bit write, input int delay);
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] read_data;
        logic [31:0] first_data;
        bit error;
        bit completed;
        bit first_error;
        bit first_completed;
        int setup_mark;

        random_configuration();
        old_value = expected[2];
        new_value = $urandom;
        setup_mark = setups;

        fork
            begin
                access(write, RATE_INIT, new_value, read_data, error, completed);
            end
            begin
                wait (setups > setup_mark);
                repeat (delay) @(posedge clk);
                #1;
                if (mode != 1) begin
                    presetn = 1'b0;
                end
                if (mode != 0) begin
                    rst_n = 1'b0;
                end
                #(RESET_NS);
                presetn = 1'b1;
                rst_n = 1'b1;
            end
        join

        // Outcome of the interrupted access
        if (mode == 1) begin
            if (!completed) begin
                fail("an access during a core reset did not complete");
            end else if (!error) begin
                interrupted_completed++;
                if (!write && read_data !== old_value) begin
                    fail("a read completed across a core reset with wrong data");
                end
            end else begin
                interrupted_dropped++;
            end
        end

        // An access in the first cycle after the reset ends
        access(0, LINES, 32'd0, first_data, first_error, first_completed);
        checks++;
        if (!first_completed) begin
            fail("the first access after a reset did not complete");
        end
        if (mode == 0 && (first_error || first_data !== expected[1])) begin
            fail($sformatf("first access after presetn: pslverr %0d data %08h", first_error, first_data));
        end
        if (mode != 0 && first_error) begin
            late_errors++;
        end
        if (mode != 0 && !first_error && first_data !== 32'd64) begin
            fail("first access after a core reset read a value other than the reset value");
        end

        // Contents after the reset
        repeat (8) @(negedge pclk);
        if (mode == 0) begin
            logic [31:0] now;
            read_register(RATE_INIT, now, 0);
            if (write && now === new_value) begin
                expected[2] = new_value;
                interrupted_completed++;
            end else if (now === old_value) begin
                interrupted_dropped++;
            end else begin
                fail($sformatf("RATE_INIT %08h after presetn, neither old %08h nor new %08h", now, old_value,
                               new_value));
            end
            check_all();
        end else begin
            reset_expected();
            check_all();
        end
    endtask

    // Watchdog
    initial begin
        #100ms;
        $display("ERROR: watchdog");
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        int seed;
        logic [31:0] read_data;
        bit error;
        bit completed;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        reset_expected();

        // While both resets are low nothing responds
        #(RESET_NS);
        if (pready || pslverr || irq || apb_req || apb_ack || core_alive) begin
            fail("outputs active in reset");
        end

        // Core still in reset: every access ends with pslverr
        presetn = 1'b1;
        repeat (4) @(negedge pclk);
        access(1, LINES, 32'd5, read_data, error, completed);
        if (!completed || !error || apb_req) begin
            fail("an access while the core is in reset did not end with pslverr");
        end
        rst_n = 1'b1;
        repeat (8) @(negedge pclk);
        fill_map();

        // Reset values and every register
        check_all();
        random_configuration();
        check_all();

        // Errors: unmapped words, read-only registers, the map window, LINES out of range
        read_register(12'h038, read_data, 1);
        read_register(12'h3fc, read_data, 1);
        read_register(12'h800, read_data, 1);
        read_register(12'hffc, read_data, 1);
        write_register(12'h038, $urandom, 1);
        write_register(12'h900, $urandom, 1);
        for (int i = 6; i < 14; i++) begin
            if (i != 7) begin
                write_register(12'(4 * i), $urandom, 1);
            end
        end
        write_register(CMAP + 12'h10, $urandom, 1);
        write_register(LINES, 32'd0, 1);
        write_register(LINES, 32'd65, 1);
        write_register(LINES, 32'd128, 1);
        write_register(LINES, 32'h8000_0040, 1);
        write_register(LINES, 32'd1, 0);
        expected[1] = 32'd1;
        write_register(LINES, 32'd64, 0);
        expected[1] = 32'd64;
        check_all();

        // Byte offsets within a word are ignored
        check_register(RATE_GAIN + 12'd3, expected[3]);

        // START while idle pulses cfg_start once; the sequencer stand-in then stays busy
        run_on_start = 1;
        write_register(CTRL, expected[0] | 32'd1, 0);
        repeat (4) @(posedge clk);
        if (starts != 1 || !busy) begin
            fail($sformatf("%0d starts after one START", starts));
        end
        expected[6] = 32'd1;
        check_register(STATUS, expected[6]);

        // Configuration writes while busy end with pslverr and change nothing
        write_register(CTRL, 32'h0000_0001, 1);
        write_register(CTRL, 32'h0000_0302, 1);
        write_register(LINES, 32'd7, 1);
        write_register(RATE_INIT, $urandom, 1);
        write_register(RATE_GAIN, $urandom, 1);
        write_register(DRIFT_THRESH, $urandom, 1);
        write_register(INT_SHIFT, $urandom, 1);
        if (starts != 1) begin
            fail("START while busy pulsed cfg_start");
        end
        check_all();

        // Reads during a run; a run ends
        pulse_result($urandom, 16'($urandom), $urandom, {16'($urandom), 32'($urandom)}, 4'd3, 4'd2, 3'd2);
        repeat (2) @(posedge clk);
        if (busy) begin
            fail("stand-in still busy");
        end
        check_all();

        // Interrupt: enable, clear, and a clear in the cycle of a new result
        write_register(CTRL, expected[0] & ~32'h2, 0);
        expected[0] = expected[0] & ~32'h2;
        repeat (3) @(posedge clk);
        if (irq) begin
            fail("irq without IRQ_EN");
        end
        write_register(CTRL, expected[0] | 32'h2, 0);
        expected[0] = expected[0] | 32'h2;
        repeat (3) @(posedge clk);
        if (!irq) begin
            fail("no irq with IRQ.DONE and IRQ_EN");
        end
        write_register(IRQ, 32'h0, 0);
        check_register(IRQ, 32'd1);
        write_register(IRQ, 32'h1, 0);
        expected[7] = 32'd0;
        repeat (3) @(posedge clk);
        if (irq) begin
            fail("irq after IRQ.DONE was cleared");
        end
        check_register(IRQ, 32'd0);
        result_stop = 3'd5;
        collide_irq = 1;
        write_register(IRQ, 32'h1, 0);
        collide_irq = 0;
        repeat (3) @(posedge clk);
        if (irq_collisions != 1) begin
            fail("the IRQ write did not meet a result");
        end
        check_register(IRQ, 32'd1);
        check_register(STATUS, {23'd0, 1'b1, 1'b0, 3'd5, 2'd0, 1'b1, 1'b0});
        expected[6] = {23'd0, 1'b1, 1'b0, 3'd5, 2'd0, 1'b1, 1'b0};
        write_register(IRQ, 32'h1, 0);
        expected[7] = 32'd0;

        // DONE clears at the next start
        run_on_start = 0;
        write_register(CTRL, expected[0] | 32'd1, 0);
        expected[6] = {23'd0, 1'b1, 1'b0, 3'd5, 2'd0, 1'b0, 1'b0};
        check_register(STATUS, expected[6]);

        // Map window: every word, then every word with a write of the same word in the read's issue cycle,
        // then reads during write bursts
        for (int w = 0; w < 256; w++) begin
            check_map_read(8'(w));
        end
        collide_map = 1;
        for (int w = 0; w < 256; w++) begin
            check_map_read(8'(w));
        end
        collide_map = 0;
        if (map_holds < 256) begin
            fail($sformatf("only %0d map reads met a write of their word", map_holds));
        end
        map_bursts = 1;
        for (int n = 0; n < 600; n++) begin
            check_map_read(8'($urandom_range(0, 255)));
        end
        map_bursts = 0;

        // Resets in every clk cycle of a write and of a read handshake, at the specified clock only
        for (int mode = 0; mode < (clk_half == 6.25 ? 3 : 0); mode++) begin
            for (int write = 0; write < 2; write++) begin
                for (int delay = 0; delay < SWEEP_CYCLES; delay++) begin
                    reset_during_access(mode, write[0], delay);
                end
            end
        end

        $display("longest access %0d pclk cycles after the setup phase", longest_wait + 1);
        $display("map reads held for a write %0d", map_holds);
        $display("interrupted accesses: %0d took effect or completed, %0d dropped", interrupted_completed,
                 interrupted_dropped);
        $display("accesses right after a core reset with pslverr: %0d", late_errors);
        $display("%0d checks, %0d errors", checks, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
