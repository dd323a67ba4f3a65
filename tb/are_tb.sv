// Self-checking top-level testbench of the azimuth rate estimator
module are_tb;

    // Register map
    localparam logic [11:0] ADDR_CTRL = 12'h000;
    localparam logic [11:0] ADDR_LINES = 12'h004;
    localparam logic [11:0] ADDR_RATE_INIT = 12'h008;
    localparam logic [11:0] ADDR_RATE_GAIN = 12'h00c;
    localparam logic [11:0] ADDR_DRIFT_THRESH = 12'h010;
    localparam logic [11:0] ADDR_INT_SHIFT = 12'h014;
    localparam logic [11:0] ADDR_STATUS = 12'h018;
    localparam logic [11:0] ADDR_IRQ = 12'h01c;
    localparam logic [11:0] ADDR_RESULT_RATE = 12'h020;
    localparam logic [11:0] ADDR_RESULT_DRIFT = 12'h024;
    localparam logic [11:0] ADDR_CONTRAST_SUM = 12'h028;
    localparam logic [11:0] ADDR_CONTRAST_SQ_LO = 12'h02c;
    localparam logic [11:0] ADDR_CONTRAST_SQ_HI = 12'h030;
    localparam logic [11:0] ADDR_ITERS = 12'h034;
    localparam logic [11:0] ADDR_CMAP = 12'h400;

    localparam int REGISTERS = 14;
    localparam int R_CTRL = 0;
    localparam int R_LINES = 1;
    localparam int R_RATE_INIT = 2;
    localparam int R_RATE_GAIN = 3;
    localparam int R_DRIFT_THRESH = 4;
    localparam int R_INT_SHIFT = 5;
    localparam int R_STATUS = 6;
    localparam int R_IRQ = 7;
    localparam int R_RESULT_RATE = 8;
    localparam int R_RESULT_DRIFT = 9;
    localparam int R_CONTRAST_SUM = 10;
    localparam int R_CONTRAST_SQ_LO = 11;
    localparam int R_CONTRAST_SQ_HI = 12;
    localparam int R_ITERS = 13;

    // Stop reasons
    localparam int STOP_CONVERGED = 1;
    localparam int STOP_CONTRAST = 2;
    localparam int STOP_LIMIT = 3;
    localparam int STOP_NO_PEAK = 4;
    localparam int STOP_FRAMING = 5;

    // Framing faults of the stream source
    localparam int FAULT_NONE = 0;
    localparam int FAULT_EARLY = 1;
    localparam int FAULT_LATE = 2;
    localparam int FAULT_MISSING = 3;

    localparam int SAMPLES = 256;
    localparam int MAP_WORDS = 256;
    localparam int RECORD_WORDS = 40;
    localparam int LINE_CYCLES = 800;
    localparam int FRAMING_RESULT_CYCLES = 2000;

    // A start delay that holds the sender back until the test lets it go
    localparam int HOLD_CYCLES = 1000000000;

    localparam real PCLK_NS = 40.0;
    localparam real RESET_NS = 200.0;

    // pclk starts off the clk grid, so that no edge of one clock meets an edge of the other
    localparam real PCLK_PHASE_NS = 3.137;

    // Clocks
    real clk_ns = 12.5;
    logic clk = 1'b0;
    logic pclk = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", clk_ns)) begin
            clk_ns = 12.5;
        end
        forever begin
            #(clk_ns / 2.0);
            clk = ~clk;
        end
    end

    initial begin
        #(PCLK_PHASE_NS);
        forever begin
            #(PCLK_NS / 2.0);
            pclk = ~pclk;
        end
    end

    // Design under test
    // The resets start high and fall at 1 ns, so that their asynchronous edge reaches every flop
    logic rst_n = 1'b1;
    logic presetn = 1'b1;

    // scan_mode takes the reset ports around their synchronizers; scan_en stays 0 in every run
    logic scan_mode = 1'b0;

    wire        in_valid;
    wire [31:0] in_data;
    wire        in_last;
    wire        in_ready;
    wire        res_valid;
    wire [63:0] res_data;
    wire        irq;
    wire        psel;
    wire        penable;
    wire        pwrite;
    wire [11:0] paddr;
    wire [31:0] pwdata;
    wire [31:0] prdata;
    wire        pready;
    wire        pslverr;
    wire [7:0]  scan_out;

    are dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .in_data   (in_data),
        .in_last   (in_last),
        .in_ready  (in_ready),
        .res_valid (res_valid),
        .res_data  (res_data),
        .irq       (irq),
        .pclk      (pclk),
        .presetn   (presetn),
        .psel      (psel),
        .penable   (penable),
        .pwrite    (pwrite),
        .paddr     (paddr),
        .pwdata    (pwdata),
        .prdata    (prdata),
        .pready    (pready),
        .pslverr   (pslverr),
        .scan_en   (1'b0),
        .scan_mode (scan_mode),
        .scan_in   (8'd0),
        .scan_out  (scan_out)
    );

    are_tb_apb apb (
        .pclk      (pclk),
        .presetn   (presetn),
        .psel      (psel),
        .penable   (penable),
        .pwrite    (pwrite),
        .paddr     (paddr),
        .pwdata    (pwdata),
        .prdata    (prdata),
        .pready    (pready),
        .pslverr   (pslverr),
        .scan_mode (scan_mode)
    );

    are_tb_stream stream (
        .clk       (clk),
        .in_valid  (in_valid),
        .in_data   (in_data),
        .in_last   (in_last),
        .in_ready  (in_ready),
        .res_valid (res_valid)
    );

    // Verdict
    int errors = 0;

    function automatic int all_errors();
        return errors + apb.errors + stream.errors;
    endfunction

    task automatic finish_bench();
        if (all_errors() == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", all_errors());
        end
        $finish;
    endtask

    task automatic fail(input string message);
        errors++;
        $display("ERROR: %s (at %0t)", message, $time);
        if (all_errors() >= 40) begin
            $display("stopping after %0d errors", all_errors());
            finish_bench();
        end
    endtask

    task automatic fatal(input string message);
        fail(message);
        finish_bench();
    endtask

    // Watchdog
    string test_name = "";
    realtime deadline_ns = 8.0e6;

    always begin
        #1000;
        if ($realtime > deadline_ns) begin
            fatal($sformatf("watchdog: test %s still running after %0.0f ns", test_name, deadline_ns));
        end
    end

    // Random numbers of the bench, independent of the simulator's own
    int unsigned random_state = 32'h2545_f491;

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_below(input int limit);
        return int'(next_random() % limit);
    endfunction

    // Core-domain monitor, on the values that the block presents at each rising edge
    longint cycle = 0;
    int results = 0;
    logic [63:0] result_data = 64'd0;
    longint result_cycle = 0;
    logic [63:0] held_res_data = 64'd0;
    bit res_valid_before = 0;
    bit stream_permitted = 0;
    bit reset_outputs_bad = 0;

    // A flop whose reset was already low at power-up takes it only at its first clock edge, so the outputs
    // are judged from the second edge of each clock in reset
    bit outputs_judged = 0;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (!rst_n) begin
            if (outputs_judged && (in_ready || res_valid || irq || res_data != 64'd0) && !reset_outputs_bad) begin
                reset_outputs_bad = 1;
                fail($sformatf("while rst_n is low: in_ready=%b res_valid=%b irq=%b res_data=%h", in_ready,
                               res_valid, irq, res_data));
            end
            held_res_data = 64'd0;
        end else begin
            reset_outputs_bad = 0;
            if (res_valid) begin
                if (res_valid_before) begin
                    fail("res_valid high for more than one cycle");
                end
                if (!stream_permitted) begin
                    fail("res_valid while no run was started");
                end
                results++;
                result_data = res_data;
                result_cycle = cycle;
                held_res_data = res_data;
            end else if (res_data != held_res_data) begin
                fail($sformatf("res_data changed from %h to %h without res_valid", held_res_data, res_data));
                held_res_data = res_data;
            end
            if (in_ready && !stream_permitted) begin
                fail("in_ready high while the block is idle");
            end
            if (res_valid) begin
                stream_permitted = 0;
            end
        end
        res_valid_before = res_valid;
    end

    // Resets
    realtime core_reset_fall = -1.0e9;
    realtime core_reset_rise = -1.0e9;

    // Moves the present time clear of both clocks' edges, so that a reset edge never meets a clock edge
    task automatic clear_of_edges();
        real half;
        real phase;
        bit near;
        half = clk_ns / 2.0;
        do begin
            near = 0;
            phase = $realtime - $floor($realtime / half) * half;
            if (phase < 0.3 || phase > half - 0.3) begin
                near = 1;
            end
            phase = $realtime - PCLK_PHASE_NS;
            phase = phase - $floor(phase / (PCLK_NS / 2.0)) * (PCLK_NS / 2.0);
            if (phase < 0.3 || phase > PCLK_NS / 2.0 - 0.3) begin
                near = 1;
            end
            if (near) begin
                #0.41;
            end
        end while (near);
    endtask

    task automatic assert_resets(input bit core, input bit bus);
        clear_of_edges();
        if (core) begin
            rst_n = 1'b0;
            core_reset_fall = $realtime;
            stream_permitted = 0;
        end
        if (bus) begin
            presetn = 1'b0;
        end
    endtask

    task automatic release_resets();
        clear_of_edges();
        if (!rst_n) begin
            core_reset_rise = $realtime;
        end
        rst_n = 1'b1;
        presetn = 1'b1;
    endtask

    task automatic pulse_resets(input bit core, input bit bus, input real length_ns);
        assert_resets(core, bus);
        #(length_ns);
        release_resets();
    endtask

    // The core takes APB accesses from the third rising edge of clk after rst_n rises (the first in scan mode),
    // and the first access that completes normally is the one whose setup phase is sampled at the third rising
    // edge of pclk after that
    int release_clk_needed = 3;
    int release_clk_edges = 3;
    int release_pclk_edges = 3;
    realtime first_access_edge = 0.0;

    always @(negedge rst_n) begin
        first_access_edge = 1.0e18;
    end

    always @(posedge rst_n) begin
        release_clk_needed = scan_mode ? 1 : 3;
        release_clk_edges = 0;
        release_pclk_edges = 3;
        first_access_edge = 1.0e18;
    end

    always @(posedge clk) begin
        if (rst_n && release_clk_edges < release_clk_needed) begin
            release_clk_edges++;
            if (release_clk_edges == release_clk_needed) begin
                release_pclk_edges = 0;
            end
        end
    end

    always @(posedge pclk) begin
        if (rst_n && release_pclk_edges < 3) begin
            release_pclk_edges++;
            if (release_pclk_edges == 3) begin
                first_access_edge = $realtime;
            end
        end
    end

    // The domain leaves reset on the second rising edge of its clock after the port rises
    task automatic wait_core_out_of_reset();
        @(posedge clk);
        @(posedge clk);
    endtask

    task automatic wait_apb_out_of_reset();
        @(posedge pclk);
        @(posedge pclk);
    endtask

    // Expected register contents
    logic [31:0] reset_value [0:REGISTERS - 1];
    logic [31:0] reg_value [0:REGISTERS - 1];
    logic [31:0] reg_care [0:REGISTERS - 1];
    bit irq_enable = 0;

    initial begin
        reset_value[R_CTRL] = 32'h0000_0700;
        reset_value[R_LINES] = 32'd64;
        reset_value[R_RATE_INIT] = 32'd0;
        reset_value[R_RATE_GAIN] = 32'd0;
        reset_value[R_DRIFT_THRESH] = 32'h0000_0020;
        reset_value[R_INT_SHIFT] = 32'd16;
        for (int r = R_STATUS; r < REGISTERS; r++) begin
            reset_value[r] = 32'd0;
        end
    end

    function automatic string register_name(input int r);
        case (r)
            R_CTRL: return "CTRL";
            R_LINES: return "LINES";
            R_RATE_INIT: return "RATE_INIT";
            R_RATE_GAIN: return "RATE_GAIN";
            R_DRIFT_THRESH: return "DRIFT_THRESH";
            R_INT_SHIFT: return "INT_SHIFT";
            R_STATUS: return "STATUS";
            R_IRQ: return "IRQ";
            R_RESULT_RATE: return "RESULT_RATE";
            R_RESULT_DRIFT: return "RESULT_DRIFT";
            R_CONTRAST_SUM: return "CONTRAST_SUM";
            R_CONTRAST_SQ_LO: return "CONTRAST_SQ_LO";
            R_CONTRAST_SQ_HI: return "CONTRAST_SQ_HI";
            R_ITERS: return "ITERS";
            default: return "?";
        endcase
    endfunction

    function automatic logic [11:0] address_of(input int r);
        return 12'(r * 4);
    endfunction

    task automatic expect_reset_registers();
        for (int r = 0; r < REGISTERS; r++) begin
            reg_value[r] = reset_value[r];
            reg_care[r] = 32'hffff_ffff;
        end
        irq_enable = 0;
    endtask

    // Correlation map words as the bench knows them
    logic [31:0] map_value [0:MAP_WORDS - 1];
    bit map_known [0:MAP_WORDS - 1];

    initial begin
        for (int w = 0; w < MAP_WORDS; w++) begin
            map_value[w] = 32'd0;
            map_known[w] = 0;
        end
    end

    // APB accesses
    task automatic bus_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error, output bit completed);
        apb.access(write, address, write_data, read_data, error, completed);
    endtask

    task automatic bus_read(input logic [11:0] address, output logic [31:0] data, input string where);
        bit error;
        bit completed;
        bus_access(0, address, 32'd0, data, error, completed);
        if (!completed) begin
            fail($sformatf("%s: read of 0x%03h did not complete", where, address));
        end else if (error) begin
            fail($sformatf("%s: read of 0x%03h ended with pslverr", where, address));
        end
    endtask

    task automatic bus_write(input logic [11:0] address, input logic [31:0] data, input string where);
        logic [31:0] unused;
        bit error;
        bit completed;
        bus_access(1, address, data, unused, error, completed);
        if (!completed) begin
            fail($sformatf("%s: write of 0x%03h did not complete", where, address));
        end else if (error) begin
            fail($sformatf("%s: write of %h to 0x%03h ended with pslverr", where, data, address));
        end
    endtask

    task automatic bus_expect_error(input bit write, input logic [11:0] address, input logic [31:0] data,
                                    input string where);
        logic [31:0] unused;
        bit error;
        bit completed;
        bus_access(write, address, data, unused, error, completed);
        if (!completed) begin
            fail($sformatf("%s: %s of 0x%03h did not complete", where, write ? "write" : "read", address));
        end else if (!error) begin
            fail($sformatf("%s: %s of 0x%03h ended without pslverr", where, write ? "write" : "read", address));
        end
    endtask

    task automatic check_read(input logic [11:0] address, input logic [31:0] value, input logic [31:0] care,
                              input string what, input string where);
        logic [31:0] data;
        bus_read(address, data, where);
        if ((data & care) !== (value & care)) begin
            fail($sformatf("%s: %s reads %h, expected %h (bits %h)", where, what, data, value, care));
        end
    endtask

    task automatic check_register(input int r, input string where);
        check_read(address_of(r), reg_value[r], reg_care[r], register_name(r), where);
    endtask

    task automatic do_check_registers(input string where);
        for (int r = 0; r < REGISTERS; r++) begin
            check_register(r, where);
        end
    endtask

    task automatic write_register(input int r, input logic [31:0] data, input string where);
        bus_write(address_of(r), data, where);
    endtask

    // irq follows IRQ.DONE and CTRL.IRQ_EN; checked once the APB access that changed either has ended
    task automatic check_irq(input string where);
        logic expected;
        repeat (4) @(posedge clk);
        expected = reg_value[R_IRQ][0] && irq_enable;
        if (irq !== expected) begin
            fail($sformatf("%s: irq is %b, expected %b (IRQ.DONE %b, IRQ_EN %b)", where, irq, expected,
                           reg_value[R_IRQ][0], irq_enable));
        end
    endtask

    // Test case
    string case_name = "";
    logic [31:0] case_config [0:7];
    logic [31:0] case_expect [0:335];
    int case_lines = 1;
    int case_iterations = 0;

    function automatic logic [31:0] record(input int i, input int k);
        return case_expect[16 + RECORD_WORDS * (i - 1) + k];
    endfunction

    function automatic logic [31:0] record_rate(input int i);
        return record(i, 0);
    endfunction

    function automatic logic [31:0] record_drift(input int i);
        return record(i, 1);
    endfunction

    function automatic bit record_peak(input int i);
        return record(i, 2) != 0;
    endfunction

    function automatic logic [31:0] record_s1(input int i);
        return record(i, 3);
    endfunction

    function automatic logic [47:0] record_s2(input int i);
        return {record(i, 5)[15:0], record(i, 4)};
    endfunction

    function automatic logic [31:0] record_map(input int i, input int w);
        return record(i, 8 + w);
    endfunction

    function automatic int magnitude(input logic [31:0] drift);
        int value;
        value = int'($signed(drift[15:0]));
        return value < 0 ? -value : value;
    endfunction

    // Contrast S2 / S1^2 of record i above that of record b, by cross-multiplication
    function automatic bit contrast_above(input int i, input int b);
        logic [127:0] left;
        logic [127:0] right;
        left = 128'(record_s2(i)) * 128'(record_s1(b)) * 128'(record_s1(b));
        right = 128'(record_s2(b)) * 128'(record_s1(i)) * 128'(record_s1(i));
        return left > right;
    endfunction

    function automatic logic [31:0] next_rate(input logic [31:0] rate, input logic [31:0] gain,
                                              input logic [31:0] drift);
        logic signed [63:0] product;
        product = 64'($signed(gain)) * 64'($signed(drift[15:0]));
        return rate + product[39:8];
    endfunction

    // Outcome of a run as the specification's decision table gives it
    typedef struct packed {
        logic [3:0]  iterations;
        logic        iterations_known;
        logic [3:0]  reported;
        logic [2:0]  stop;
        logic [31:0] rate;
        logic [31:0] drift;
        logic [31:0] s1;
        logic [47:0] s2;
        logic [3:0]  first;
    } outcome_t;

    function automatic outcome_t take_record(input outcome_t base, input int i, input bit zero_drift);
        outcome_t o;
        o = base;
        o.rate = record_rate(i);
        o.drift = zero_drift ? 32'd0 : record_drift(i);
        o.s1 = record_s1(i);
        o.s2 = record_s2(i);
        o.reported = 4'(i - int'(base.first) + 1);
        return o;
    endfunction

    // The run starts at the rate of record first, so its iteration j is record first + j - 1
    bit prediction_failed = 0;

    function automatic outcome_t predict(input int first, input int max_iter, input logic [15:0] thresh);
        outcome_t o;
        int best;
        int i;
        o = '0;
        o.first = 4'(first);
        o.iterations_known = 1;
        best = first;
        for (int j = 1; j <= max_iter; j++) begin
            i = first + j - 1;
            if (i > case_iterations) begin
                prediction_failed = 1;
                return o;
            end
            o.iterations = 4'(j);
            if (!record_peak(i)) begin
                o = take_record(o, i, 1);
                o.stop = 3'(STOP_NO_PEAK);
                return o;
            end
            if (magnitude(record_drift(i)) < int'(thresh)) begin
                o = take_record(o, i, 0);
                o.stop = 3'(STOP_CONVERGED);
                return o;
            end
            if (j > 1 && !contrast_above(i, best)) begin
                o = take_record(o, best, 0);
                o.stop = 3'(STOP_CONTRAST);
                return o;
            end
            if (j > 1) begin
                best = i;
            end
            if (j == max_iter) begin
                o = take_record(o, best, 0);
                o.stop = 3'(STOP_LIMIT);
                return o;
            end
        end
        prediction_failed = 1;
        return o;
    endfunction

    // A framing error in iteration completed + 1 reports the best completed iteration
    function automatic outcome_t predict_framing(input int first, input int completed, input logic [31:0] rate_init);
        outcome_t o;
        int best;
        o = '0;
        o.first = 4'(first);
        o.iterations_known = 0;
        o.stop = 3'(STOP_FRAMING);
        if (completed == 0) begin
            o.rate = rate_init;
            return o;
        end
        best = first;
        for (int j = 2; j <= completed; j++) begin
            if (contrast_above(first + j - 1, best)) begin
                best = first + j - 1;
            end
        end
        return take_record(o, best, 0);
    endfunction

    function automatic logic [63:0] result_word(input outcome_t o);
        return {o.rate, o.drift[15:0], o.iterations, o.reported, 5'd0, o.stop};
    endfunction

    // Loads a case and holds its files to the specification's rules
    task automatic do_load_case(input string name);
        string folder;
        outcome_t o;
        folder = {"tests/cases/", name, "/"};
        case_name = name;
        for (int k = 0; k < 8; k++) begin
            case_config[k] = 32'hffff_ffff;
        end
        for (int k = 0; k < 336; k++) begin
            case_expect[k] = 32'hffff_ffff;
        end
        $readmemh({folder, "config.hex"}, case_config);
        $readmemh({folder, "expect.hex"}, case_expect);
        if (case_config[7] !== 32'd0 || case_config[0] < 1 || case_config[0] > 64 || case_config[5] < 1
            || case_config[5] > 8) begin
            fatal($sformatf("case %s: config.hex is missing or out of range", name));
        end
        for (int k = 8; k < 16; k++) begin
            if (case_expect[k] !== 32'd0) begin
                fatal($sformatf("case %s: expect.hex is missing or word %0d is not 0", name, k));
            end
        end
        case_lines = int'(case_config[0]);
        case_iterations = int'(case_expect[0]);
        if (case_iterations < 1 || case_iterations > 8 || case_config[6] != case_expect[0]) begin
            fatal($sformatf("case %s: %0d iterations in expect.hex, %0d replays in config.hex", name,
                            case_expect[0], case_config[6]));
        end
        stream.load({folder, "samples.hex"}, case_lines);

        // The records must follow the rate update and the decision table
        if (record_rate(1) != case_config[1]) begin
            fail($sformatf("case %s: iteration 1 uses rate %h, RATE_INIT is %h", name, record_rate(1),
                           case_config[1]));
        end
        for (int i = 1; i < case_iterations; i++) begin
            if (record_rate(i + 1) != next_rate(record_rate(i), case_config[2], record_drift(i))) begin
                fail($sformatf("case %s: rate of iteration %0d is %h, the update gives %h", name, i + 1,
                               record_rate(i + 1), next_rate(record_rate(i), case_config[2], record_drift(i))));
            end
        end
        o = predict(1, int'(case_config[5]), case_config[3][15:0]);
        if (prediction_failed || o.iterations != case_expect[0][3:0] || o.stop != case_expect[1][2:0]
            || o.rate != case_expect[2] || o.drift != case_expect[3] || o.s1 != case_expect[4]
            || o.s2 != {case_expect[6][15:0], case_expect[5]} || o.reported != case_expect[7][3:0]) begin
            fail($sformatf("case %s: the result in expect.hex does not follow from its iteration records", name));
        end
        $display("case %s: %0d lines, %0d iterations, stop %0d", name, case_lines, case_iterations,
                 case_expect[1]);
    endtask

    // Runs
    int run_first = 1;
    outcome_t run_outcome;
    int results_before = 0;

    task automatic configure(input logic [31:0] rate_init, input logic [15:0] thresh, input string where);
        write_register(R_LINES, case_config[0], where);
        write_register(R_RATE_INIT, rate_init, where);
        write_register(R_RATE_GAIN, case_config[2], where);
        write_register(R_DRIFT_THRESH, {16'd0, thresh}, where);
        write_register(R_INT_SHIFT, case_config[4], where);
        reg_value[R_LINES] = case_config[0];
        reg_value[R_RATE_INIT] = rate_init;
        reg_value[R_RATE_GAIN] = case_config[2];
        reg_value[R_DRIFT_THRESH] = {16'd0, thresh};
        reg_value[R_INT_SHIFT] = case_config[4] & 32'h1f;
    endtask

    function automatic logic [31:0] ctrl_word(input bit start, input bit enable, input int max_iter);
        return {21'd0, 3'(max_iter - 1), 6'd0, enable, start};
    endfunction

    task automatic do_start_run(input int first, input int max_iter, input logic [15:0] thresh, input bit enable,
                                input int stall, input int delay, input int fault, input int fault_replay,
                                input int fault_line, input int fault_sample, input string where);
        run_first = first;
        prediction_failed = 0;
        if (fault == FAULT_NONE) begin
            run_outcome = predict(first, max_iter, thresh);
        end else begin
            run_outcome = predict_framing(first, fault_replay, record_rate(first));
        end
        if (prediction_failed) begin
            fatal($sformatf("%s: case %s has no record for every iteration of this run", where, case_name));
        end
        configure(record_rate(first), thresh, where);
        stream.prepare(stall, next_random(), delay, fault, fault_replay, fault_line, fault_sample);
        results_before = results;
        stream_permitted = 1;
        write_register(R_CTRL, ctrl_word(1, enable, max_iter), where);
        irq_enable = enable;
        reg_value[R_CTRL] = ctrl_word(0, enable, max_iter);
        reg_care[R_STATUS] = 32'h0000_0003;
        reg_value[R_STATUS] = 32'h0000_0001;
        stream.go();
    endtask

    task automatic wait_result(input longint limit, input string where);
        longint start;
        start = cycle;
        while (results == results_before) begin
            @(negedge clk);
            if (cycle - start > limit) begin
                fatal($sformatf("%s: no result within %0d cycles (%0d samples taken)", where, limit,
                                stream.transfers));
            end
        end
    endtask

    function automatic longint run_limit(input int stall);
        longint per_line;
        per_line = stall > 0 ? 8 * LINE_CYCLES : 2 * LINE_CYCLES;
        return longint'(run_outcome.iterations_known ? run_outcome.iterations : 8) * (case_lines * per_line + 4000)
               + 20000;
    endfunction

    // Reads the words of iterations 1 to count of the run, and the other words where they are known
    task automatic check_map(input int count, input bit every, input string where);
        logic [31:0] data;
        logic [31:0] expected;
        int w;
        for (int j = 1; j <= 8; j++) begin
            for (int lag = 0; lag < 32; lag++) begin
                w = 32 * (j - 1) + lag;
                if (j <= count) begin
                    expected = record_map(run_first + j - 1, lag);
                    bus_read(ADDR_CMAP + 12'(4 * w), data, where);
                    if (data !== expected) begin
                        fail($sformatf("%s: map word %0d (iteration %0d, lag %0d) reads %h, expected %h", where, w,
                                       j, lag - 16, data, expected));
                    end
                    map_value[w] = expected;
                    map_known[w] = 1;
                end else if (every) begin
                    bus_read(ADDR_CMAP + 12'(4 * w), data, where);
                    if (map_known[w] && data !== map_value[w]) begin
                        fail($sformatf("%s: map word %0d of an iteration not reached reads %h, it held %h", where,
                                       w, data, map_value[w]));
                    end
                    map_value[w] = data;
                    map_known[w] = 1;
                end
            end
        end
    endtask

    task automatic do_read_whole_map(input string where);
        logic [31:0] data;
        for (int w = 0; w < MAP_WORDS; w++) begin
            bus_read(ADDR_CMAP + 12'(4 * w), data, where);
            if (map_known[w] && data !== map_value[w]) begin
                fail($sformatf("%s: map word %0d reads %h, it held %h", where, w, data, map_value[w]));
            end
            map_value[w] = data;
            map_known[w] = 1;
        end
    endtask

    function automatic logic [31:0] result_register(input int r, input outcome_t o);
        case (r)
            R_RESULT_RATE: return o.rate;
            R_RESULT_DRIFT: return {{16{o.drift[15]}}, o.drift[15:0]};
            R_CONTRAST_SUM: return o.s1;
            R_CONTRAST_SQ_LO: return o.s2[31:0];
            R_CONTRAST_SQ_HI: return {16'd0, o.s2[47:32]};
            R_ITERS: return {20'd0, o.reported, 4'd0, o.iterations};
            default: return 32'd0;
        endcase
    endfunction

    // Checks the result port, the result registers, STATUS, IRQ, irq and the map after a run
    task automatic check_outcome(input bit every_map_word, input string where);
        outcome_t o;
        logic [63:0] expected;
        logic [63:0] care;
        int taken;
        o = run_outcome;
        expected = result_word(o);
        care = o.iterations_known ? 64'hffff_ffff_ffff_ffff : 64'hffff_ffff_ffff_0fff;
        if ((result_data & care) !== (expected & care)) begin
            fail($sformatf("%s: res_data %h, expected %h (rate %h drift %h iterations %0d reported %0d stop %0d)",
                           where, result_data, expected, o.rate, o.drift[15:0], o.iterations, o.reported, o.stop));
        end
        if (o.stop != STOP_FRAMING) begin
            taken = case_lines * SAMPLES * int'(o.iterations);
            if (stream.transfers != taken) begin
                fail($sformatf("%s: %0d samples taken, the run needs %0d", where, stream.transfers, taken));
            end
        end

        reg_value[R_STATUS] = {23'd0, o.stop == STOP_FRAMING, 1'b0, o.stop, 4'b0010};
        reg_care[R_STATUS] = 32'hffff_ffff;
        reg_value[R_IRQ] = 32'd1;
        for (int r = R_RESULT_RATE; r <= R_ITERS; r++) begin
            reg_value[r] = result_register(r, o);
        end
        reg_care[R_ITERS] = o.iterations_known ? 32'hffff_ffff : 32'hffff_fff0;
        do_check_registers(where);
        check_irq(where);

        if (o.stop == STOP_FRAMING) begin
            check_map(stream.fault_replay, every_map_word, where);
        end else begin
            check_map(int'(o.iterations), every_map_word, where);
        end
    endtask

    // Clears IRQ.DONE and checks that irq follows
    task automatic clear_irq(input string where);
        write_register(R_IRQ, 32'd1, where);
        reg_value[R_IRQ] = 32'd0;
        check_register(R_IRQ, where);
        check_irq(where);
    endtask

    // Waits for the result and checks it; a run with a framing fault is also held to the fault's timing
    task automatic do_finish_run(input bit every_map_word, input bit clear, input string where);
        wait_result(run_limit(stream.stall_percent), where);
        if (stream.fault_kind != FAULT_NONE) begin
            if (stream.fault_cycle < 0) begin
                fail($sformatf("%s: the faulty sample was never taken", where));
            end else if (result_cycle - stream.fault_cycle > FRAMING_RESULT_CYCLES) begin
                fail($sformatf("%s: the result came %0d cycles after the framing error", where,
                               result_cycle - stream.fault_cycle));
            end
        end
        check_outcome(every_map_word, where);
        $display("%s: stop %0d, %0d samples taken, result at cycle %0d", where, run_outcome.stop, stream.transfers,
                 result_cycle);
        if (clear) begin
            clear_irq(where);
        end
    endtask

    // Heavy steps run in one server process, so that Verilator builds the code of each step once
    localparam int OP_NONE = 0;
    localparam int OP_LOAD = 1;
    localparam int OP_START = 2;
    localparam int OP_FINISH = 3;
    localparam int OP_REGISTERS = 4;
    localparam int OP_WHOLE_MAP = 5;

    int op = OP_NONE;
    bit op_busy = 0;
    bit op_done = 0;
    string op_name = "";
    string op_where = "";
    int op_first = 1;
    int op_max_iter = 1;
    logic [15:0] op_thresh = 16'd0;
    bit op_enable = 0;
    int op_stall = 0;
    int op_delay = 0;
    int op_fault = FAULT_NONE;
    int op_fault_replay = 0;
    int op_fault_line = 0;
    int op_fault_sample = 0;
    bit op_every = 0;
    bit op_clear = 1;

    task automatic serve(input int code);
        while (op_busy) begin
            @(negedge clk);
        end
        op_busy = 1;
        op_done = 0;
        op = code;
        wait (op_done);
        op_busy = 0;
    endtask

    initial begin
        forever begin
            wait (op != OP_NONE);
            case (op)
                OP_LOAD: do_load_case(op_name);
                OP_START: do_start_run(op_first, op_max_iter, op_thresh, op_enable, op_stall, op_delay, op_fault,
                                       op_fault_replay, op_fault_line, op_fault_sample, op_where);
                OP_FINISH: do_finish_run(op_every, op_clear, op_where);
                OP_REGISTERS: do_check_registers(op_where);
                OP_WHOLE_MAP: do_read_whole_map(op_where);
                default: fatal("bench: unknown step");
            endcase
            op = OP_NONE;
            op_done = 1;
        end
    end

    task automatic load_case(input string name);
        op_name = name;
        serve(OP_LOAD);
    endtask

    task automatic check_registers(input string where);
        op_where = where;
        serve(OP_REGISTERS);
    endtask

    task automatic read_whole_map(input string where);
        op_where = where;
        serve(OP_WHOLE_MAP);
    endtask

    // Starts a run of the loaded case at the rate of record first; the sender offers line 0 after START
    task automatic start_run(input int first, input int max_iter, input logic [15:0] thresh, input bit enable,
                             input int stall, input int delay, input int fault, input int fault_replay,
                             input int fault_line, input int fault_sample, input string where);
        op_first = first;
        op_max_iter = max_iter;
        op_thresh = thresh;
        op_enable = enable;
        op_stall = stall;
        op_delay = delay;
        op_fault = fault;
        op_fault_replay = fault_replay;
        op_fault_line = fault_line;
        op_fault_sample = fault_sample;
        op_where = where;
        serve(OP_START);
    endtask

    task automatic finish_run(input bit every_map_word, input bit clear, input string where);
        op_every = every_map_word;
        op_clear = clear;
        op_where = where;
        serve(OP_FINISH);
    endtask

    task automatic run_case(input int first, input int max_iter, input logic [15:0] thresh, input bit enable,
                            input int stall, input bit every_map_word, input string where);
        start_run(first, max_iter, thresh, enable, stall, 0, FAULT_NONE, 0, 0, 0, where);
        finish_run(every_map_word, 1, where);
    endtask

    task automatic run_loaded_case(input bit enable, input int stall, input string where);
        run_case(1, int'(case_config[5]), case_config[3][15:0], enable, stall, 0, where);
    endtask

    // Each iteration again on its own: a one-iteration run at the rate that the iteration used
    task automatic run_each_iteration(input int stall, input string where);
        for (int i = 1; i <= case_iterations; i++) begin
            run_case(i, 1, case_config[3][15:0], 0, stall, 0, $sformatf("%s, iteration %0d alone", where, i));
        end
    endtask

    // Power-up: both resets low together
    task automatic power_up();
        expect_reset_registers();
        #1;
        rst_n = 1'b0;
        presetn = 1'b0;
        core_reset_fall = $realtime;
        fork
            repeat (2) @(posedge clk);
            repeat (2) @(posedge pclk);
        join
        outputs_judged = 1;
        apb.outputs_judged = 1;
        #(RESET_NS + 17.3 - ($realtime - core_reset_fall));
        clear_of_edges();
        release_resets();
        wait_core_out_of_reset();
        wait_apb_out_of_reset();
        repeat (6) @(posedge pclk);
    endtask

    // Tests
    int unsigned seed = 1;

    // Sustained workload: one iteration of 64 lines with the stream always valid
    task automatic test_workload();
        longint interval;
        longint longest;
        string where;
        where = "workload";
        load_case("full_block");
        deadline_ns = 4.0e6;
        run_loaded_case(1, 0, where);
        longest = 0;
        for (int line = 3; line < case_lines; line++) begin
            interval = stream.line_start[0][line] - stream.line_start[0][line - 1];
            if (stream.line_start[0][line] < 0 || stream.line_start[0][line - 1] < 0) begin
                fail($sformatf("%s: line %0d was not taken", where, line));
            end else if (interval > longest) begin
                longest = interval;
            end
        end
        $display("%s: lines 0 to 2 started at cycles %0d %0d %0d", where, stream.line_start[0][0],
                 stream.line_start[0][1], stream.line_start[0][2]);
        $display("FIGURE cycles_per_line %0d", longest);
        if (longest > LINE_CYCLES) begin
            fail($sformatf("%s: lines started up to %0d cycles apart, the interface allows %0d", where, longest,
                           LINE_CYCLES));
        end
    endtask

    // A scene with a known rate error, every iteration compared with the model
    task automatic test_scene(input string name, input int stall);
        string where;
        where = stall > 0 ? {name, " with stalls"} : name;
        load_case(name);
        if (case_iterations < 3) begin
            fail($sformatf("%s: the case takes %0d iterations, fewer than three", where, case_iterations));
        end
        run_loaded_case(1, stall, where);
        run_each_iteration(stall, where);
    endtask

    task automatic test_registers();
        string where;
        logic [31:0] data;
        logic [31:0] patterns [0:5];
        logic [11:0] unmapped [0:7];

        where = "reset values";
        check_registers(where);
        check_irq(where);
        if (in_ready !== 1'b0 || res_valid !== 1'b0 || res_data !== 64'd0) begin
            fail("after reset: in_ready, res_valid or res_data is not 0");
        end

        // Read and write, reserved bits
        where = "read and write";
        patterns[0] = 32'hffff_ffff;
        patterns[1] = 32'h0000_0000;
        patterns[2] = 32'ha5a5_a5a5;
        patterns[3] = 32'h5a5a_5a5a;
        patterns[4] = 32'h8000_0001;
        patterns[5] = 32'h0f0f_0f0e;
        for (int p = 0; p < 6; p++) begin
            write_register(R_RATE_INIT, patterns[p], where);
            write_register(R_RATE_GAIN, ~patterns[p], where);
            write_register(R_DRIFT_THRESH, patterns[p], where);
            write_register(R_INT_SHIFT, ~patterns[p], where);
            write_register(R_CTRL, patterns[p] & 32'hffff_fffe, where);
            reg_value[R_RATE_INIT] = patterns[p];
            reg_value[R_RATE_GAIN] = ~patterns[p];
            reg_value[R_DRIFT_THRESH] = patterns[p] & 32'h0000_ffff;
            reg_value[R_INT_SHIFT] = ~patterns[p] & 32'h0000_001f;
            reg_value[R_CTRL] = patterns[p] & 32'h0000_0702;
            irq_enable = patterns[p][1];
            check_registers(where);
            check_irq(where);
        end
        for (int m = 0; m < 8; m++) begin
            write_register(R_CTRL, ctrl_word(0, m[0], m + 1), where);
            reg_value[R_CTRL] = ctrl_word(0, m[0], m + 1);
            irq_enable = m[0];
            check_register(R_CTRL, where);
        end
        for (int v = 1; v <= 64; v = v * 2 + 1) begin
            write_register(R_LINES, v, where);
            reg_value[R_LINES] = v;
            check_register(R_LINES, where);
        end
        write_register(R_LINES, 64, where);
        reg_value[R_LINES] = 64;
        check_register(R_LINES, where);

        // Byte address bits 1 and 0 are ignored
        where = "address bits 1 and 0";
        bus_write(ADDR_RATE_INIT | 12'h3, 32'h1357_9bdf, where);
        reg_value[R_RATE_INIT] = 32'h1357_9bdf;
        check_read(ADDR_RATE_INIT | 12'h1, 32'h1357_9bdf, 32'hffff_ffff, "RATE_INIT at offset 0x009", where);
        check_read(ADDR_LINES | 12'h2, 32'd64, 32'hffff_ffff, "LINES at offset 0x006", where);

        // LINES outside 1 to 64
        where = "LINES out of range";
        bus_expect_error(1, ADDR_LINES, 32'd0, where);
        bus_expect_error(1, ADDR_LINES, 32'd65, where);
        bus_expect_error(1, ADDR_LINES, 32'd127, where);
        check_registers(where);

        // Read-only registers and the map window
        where = "read-only write";
        for (int r = R_STATUS; r < REGISTERS; r++) begin
            if (r != R_IRQ) begin
                bus_expect_error(1, address_of(r), 32'hffff_ffff, {where, " ", register_name(r)});
            end
        end
        bus_read(ADDR_CMAP, data, where);
        map_value[0] = data;
        map_known[0] = 1;
        bus_read(ADDR_CMAP + 12'h3fc, data, where);
        map_value[255] = data;
        map_known[255] = 1;
        bus_expect_error(1, ADDR_CMAP, ~map_value[0], {where, " CMAP word 0"});
        bus_expect_error(1, ADDR_CMAP + 12'h3fc, ~map_value[255], {where, " CMAP word 255"});
        check_read(ADDR_CMAP, map_value[0], 32'hffff_ffff, "CMAP word 0", where);
        check_read(ADDR_CMAP + 12'h3fc, map_value[255], 32'hffff_ffff, "CMAP word 255", where);
        check_registers(where);

        // Unmapped addresses
        where = "unmapped";
        unmapped[0] = 12'h038;
        unmapped[1] = 12'h03c;
        unmapped[2] = 12'h100;
        unmapped[3] = 12'h3fc;
        unmapped[4] = 12'h800;
        unmapped[5] = 12'h804;
        unmapped[6] = 12'hc00;
        unmapped[7] = 12'hffc;
        for (int u = 0; u < 8; u++) begin
            bus_expect_error(0, unmapped[u], 32'd0, $sformatf("%s read 0x%03h", where, unmapped[u]));
            bus_expect_error(1, unmapped[u], 32'hffff_ffff, $sformatf("%s write 0x%03h", where, unmapped[u]));
        end
        check_registers(where);

        // IRQ writes while nothing is pending
        where = "IRQ while clear";
        write_register(R_IRQ, 32'hffff_ffff, where);
        write_register(R_IRQ, 32'd0, where);
        check_register(R_IRQ, where);

        // A run that waits for the stream keeps the block busy
        where = "busy";
        load_case("zero_block");
        start_run(1, 4, 16'h0040, 0, 0, HOLD_CYCLES, FAULT_EARLY, 0, 0, 3, where);
        check_registers(where);
        check_read(ADDR_CTRL, ctrl_word(0, 0, 4), 32'hffff_ffff, "CTRL (START reads 0)", where);
        bus_expect_error(1, ADDR_CTRL, ctrl_word(1, 1, 8), {where, " START"});
        bus_expect_error(1, ADDR_CTRL, ctrl_word(0, 1, 8), {where, " CTRL"});
        bus_expect_error(1, ADDR_LINES, 32'd5, {where, " LINES"});
        bus_expect_error(1, ADDR_RATE_INIT, 32'd5, {where, " RATE_INIT"});
        bus_expect_error(1, ADDR_RATE_GAIN, 32'd5, {where, " RATE_GAIN"});
        bus_expect_error(1, ADDR_DRIFT_THRESH, 32'd5, {where, " DRIFT_THRESH"});
        bus_expect_error(1, ADDR_INT_SHIFT, 32'd5, {where, " INT_SHIFT"});
        bus_expect_error(1, ADDR_STATUS, 32'd0, {where, " STATUS"});
        write_register(R_IRQ, 32'd1, {where, " IRQ"});
        check_registers(where);
        check_irq(where);

        // An early in_last ends the run with the stop reason framing
        where = "framing end";
        stream.start_delay = 0;
        finish_run(0, 0, where);
        if (reg_value[R_STATUS] != 32'h0000_0152) begin
            fail("bench: STATUS after framing");
        end

        // irq is IRQ.DONE and IRQ_EN
        where = "irq";
        write_register(R_CTRL, ctrl_word(0, 1, 4), where);
        reg_value[R_CTRL] = ctrl_word(0, 1, 4);
        irq_enable = 1;
        check_irq(where);
        write_register(R_IRQ, 32'd0, where);
        check_register(R_IRQ, where);
        check_irq(where);
        write_register(R_IRQ, 32'hffff_fffe, where);
        check_register(R_IRQ, where);
        check_irq(where);
        clear_irq(where);
        write_register(R_IRQ, 32'd1, where);
        check_register(R_IRQ, where);

        // A second run with IRQ_EN set in the START write
        where = "irq of a run";
        start_run(1, 2, 16'h0040, 1, 0, HOLD_CYCLES, FAULT_MISSING, 0, 1, 0, where);
        check_registers(where);
        stream.start_delay = 0;
        finish_run(1, 0, where);

        // IRQ.DONE is cleared only by writing 1, so a new START leaves it set
        where = "IRQ over a START";
        start_run(1, 1, 16'h0040, 1, 0, HOLD_CYCLES, FAULT_EARLY, 0, 0, 0, where);
        check_registers(where);
        check_irq(where);
        stream.start_delay = 0;
        finish_run(0, 0, where);
        write_register(R_CTRL, ctrl_word(0, 0, 2), where);
        reg_value[R_CTRL] = ctrl_word(0, 0, 2);
        irq_enable = 0;
        check_irq(where);
        check_registers(where);
        clear_irq(where);

        // A full run afterwards
        where = "run after the register test";
        load_case("zero_block");
        run_loaded_case(1, 0, where);
    endtask

    // Result of an access near a core reset, against the specification's rules
    task automatic judge_core_reset_access(input bit write, input bit error, input bit completed, input bit bus_reset,
                                           input logic [31:0] data, input logic [31:0] earlier,
                                           input string where);
        realtime start;
        realtime rise;
        bit taken;
        start = apb.started_at;
        rise = core_reset_rise < core_reset_fall ? 1.0e18 : core_reset_rise;
        taken = start > first_access_edge - 1.0;
        if (!completed) begin
            if (!bus_reset) begin
                fail($sformatf("%s: the access did not complete", where));
            end
        end else if (apb.ended_at < core_reset_fall || taken) begin
            if (error) begin
                fail($sformatf("%s: an access from %0.1f to %0.1f ns ended with pslverr, rst_n low from %0.1f to %0.1f ns",
                               where, start, apb.ended_at, core_reset_fall, rise));
            end else if (!write && data !== earlier) begin
                fail($sformatf("%s: read returned %h, expected %h", where, data, earlier));
            end
        end else if (start >= core_reset_fall) begin
            if (!error) begin
                fail($sformatf("%s: an access sampled at %0.1f ns, before the edge at %0.1f ns, ended without pslverr",
                               where, start, first_access_edge));
            end
        end else if (!write && !error && data !== earlier) begin
            fail($sformatf("%s: interrupted read returned %h, expected %h or pslverr", where, data, earlier));
        end
    endtask

    // Sets every configuration register to a value other than its reset value
    task automatic set_configuration(input int variant, input string where);
        write_register(R_LINES, 32'(3 + variant % 50), where);
        write_register(R_RATE_INIT, 32'hc3a5_0f96 ^ 32'(variant), where);
        write_register(R_RATE_GAIN, 32'h5a0f_c3e1 + 32'(variant), where);
        write_register(R_DRIFT_THRESH, 32'h0000_7e81 ^ 32'(variant), where);
        write_register(R_INT_SHIFT, 32'(variant % 16), where);
        write_register(R_CTRL, ctrl_word(0, 1, 1 + variant % 8), where);
        reg_value[R_LINES] = 32'(3 + variant % 50);
        reg_value[R_RATE_INIT] = 32'hc3a5_0f96 ^ 32'(variant);
        reg_value[R_RATE_GAIN] = 32'h5a0f_c3e1 + 32'(variant);
        reg_value[R_DRIFT_THRESH] = (32'h0000_7e81 ^ 32'(variant)) & 32'h0000_ffff;
        reg_value[R_INT_SHIFT] = 32'(variant % 16);
        reg_value[R_CTRL] = ctrl_word(0, 1, 1 + variant % 8);
        irq_enable = 1;
    endtask

    // Asserts the resets in clk cycle offset of the access, with a quarter of a cycle more
    task automatic reset_during_access(input bit core, input bit bus, input int offset, input real fraction,
                                       input bit write, input logic [11:0] address, input logic [31:0] write_data,
                                       output logic [31:0] read_data, output bit error, output bit completed);
        logic [31:0] data;
        bit e;
        bit c;
        fork
            begin
                bus_access(write, address, write_data, data, e, c);
            end
            begin
                wait (apb.active);
                @(posedge clk);
                repeat (offset) @(posedge clk);
                #(clk_ns * fraction);
                pulse_resets(core, bus, RESET_NS);
            end
        join
        read_data = data;
        error = e;
        completed = c;
    endtask

    // The handshake of one access, in clk cycles, with room for the acknowledge to fall
    int handshake_cycles = 0;

    task automatic measure_handshake();
        logic [31:0] data;
        longint start;
        start = cycle;
        bus_read(ADDR_LINES, data, "handshake length");
        handshake_cycles = int'(cycle - start) + 12;
        $display("an access and its acknowledge take up to %0d clk cycles", handshake_cycles);
    endtask

    // rst_n in each clk cycle of a write and of a read handshake
    task automatic sweep_core_reset(input string where);
        logic [31:0] data;
        bit error;
        bit completed;
        string at;
        measure_handshake();
        for (int kind = 0; kind < 2; kind++) begin
            for (int offset = 0; offset < handshake_cycles; offset++) begin
                at = $sformatf("%s, rst_n in cycle %0d of a %s", where, offset, kind == 0 ? "write" : "read");
                set_configuration(offset, at);
                if (kind == 0) begin
                    reset_during_access(1, 0, offset, 0.3, 1, ADDR_LINES, 32'd9, data, error, completed);
                end else begin
                    reset_during_access(1, 0, offset, 0.3, 0, ADDR_RATE_INIT, 32'd0, data, error, completed);
                end
                judge_core_reset_access(kind == 0, error, completed, 0, data, reg_value[R_RATE_INIT], at);
                wait_core_out_of_reset();
                repeat (5) @(posedge pclk);
                expect_reset_registers();
                check_registers(at);
                check_irq(at);
            end
        end
    endtask

    // presetn in each clk cycle of a write and of a read handshake
    task automatic sweep_apb_reset(input string where);
        logic [31:0] data;
        logic [31:0] value;
        logic [31:0] old_value;
        bit error;
        bit completed;
        string at;
        int target;
        measure_handshake();
        set_configuration(7, where);
        for (int kind = 0; kind < 3; kind++) begin
            for (int offset = 0; offset < handshake_cycles; offset++) begin
                at = $sformatf("%s, presetn in cycle %0d of a %s", where, offset,
                               kind == 2 ? "read" : kind == 0 ? "RATE_INIT write" : "LINES write");
                target = kind == 0 ? R_RATE_INIT : R_LINES;
                old_value = reg_value[target];
                value = kind == 0 ? ~old_value : 32'(old_value == 32'd5 ? 9 : 5);
                if (kind < 2) begin
                    reset_during_access(0, 1, offset, 0.3, 1, address_of(target), value, data, error, completed);
                end else begin
                    reset_during_access(0, 1, offset, 0.3, 0, ADDR_RATE_GAIN, 32'd0, data, error, completed);
                end
                if (completed && !error && kind == 2 && data !== reg_value[R_RATE_GAIN]) begin
                    fail($sformatf("%s: read returned %h, expected %h", at, data, reg_value[R_RATE_GAIN]));
                end else if (completed && error) begin
                    fail($sformatf("%s: the access ended with pslverr", at));
                end
                wait_apb_out_of_reset();

                // The first access after presetn reads another register
                check_register(R_DRIFT_THRESH, {at, ", first access after presetn"});
                if (kind < 2) begin
                    bus_read(address_of(target), data, at);
                    if (data !== old_value && data !== value) begin
                        fail($sformatf("%s: %s reads %h, neither the old %h nor the written %h", at,
                                       register_name(target), data, old_value, value));
                    end
                    reg_value[target] = data;
                end
                check_registers(at);
                check_irq(at);
            end
        end
    endtask

    // At the 12.5 ns clk period the edges of both clocks repeat every 200 ns
    localparam real COMMON_PERIOD_NS = 200.0;

    // rst_n released at sixteen offsets over one common period, each at another phase of both clocks, with a write
    // sampled at the last edge that ends with pslverr and one sampled at the first edge that completes.
    // In scan mode the core takes accesses from the first clk edge after rst_n rises.
    task automatic sweep_core_release(input string where, input bit scan);
        logic [31:0] data;
        logic [31:0] value;
        bit error;
        bit completed;
        string at;
        real offset;
        realtime origin;
        realtime taking_clk_edge;
        int moved_edges_seen;
        moved_edges_seen = 0;
        scan_mode = scan;
        for (int phase = 0; phase < 16; phase++) begin
            for (int taken = 0; taken < 2; taken++) begin
                offset = 0.4 + 13.1 * real'(phase);
                at = $sformatf("%s, offset %0.1f ns, write at the %s edge", where, offset,
                               taken == 1 ? "first normal" : "last pslverr");
                value = 32'h6b00_0000 | 32'(2 * phase + taken);
                assert_resets(1, 0);
                #(RESET_NS);
                origin = PCLK_PHASE_NS + PCLK_NS / 2.0;
                origin = origin + COMMON_PERIOD_NS * ($floor(($realtime - origin) / COMMON_PERIOD_NS) + 1.0);
                #(origin + offset - $realtime);
                release_resets();
                repeat (scan ? 1 : 3) @(posedge clk);
                taking_clk_edge = $realtime;
                repeat (1 + taken) @(posedge pclk);
                bus_access(1, ADDR_RATE_INIT, value, data, error, completed);
                if (apb.started_at < first_access_edge - PCLK_NS * real'(1 - taken) - 1.0
                    || apb.started_at > first_access_edge - PCLK_NS * real'(1 - taken) + 1.0) begin
                    fatal($sformatf("bench: %s: setup sampled at %0.1f ns, first normal edge %0.1f ns", at,
                                    apb.started_at, first_access_edge));
                end
                if (!completed) begin
                    fail($sformatf("%s: the write did not complete", at));
                end else if (taken == 1 && error) begin
                    fail($sformatf("%s: the write sampled at %0.1f ns ended with pslverr", at, apb.started_at));
                end else if (taken == 0 && !error) begin
                    fail($sformatf("%s: the write sampled at %0.1f ns ended without pslverr", at, apb.started_at));
                end
                check_read(ADDR_RATE_INIT, taken == 1 ? value : 32'd0, 32'hffff_ffff, "RATE_INIT", at);

                // A core that took accesses two clk edges early, or in scan mode two edges late, would move the
                // edge wherever a pclk edge falls between the first and the third clk edge
                if (taken == 1 && (scan ? first_access_edge - 2 * PCLK_NS < taking_clk_edge + 2 * clk_ns
                                        : first_access_edge - 3 * PCLK_NS > taking_clk_edge - 2 * clk_ns)) begin
                    moved_edges_seen++;
                end
            end
        end
        $display("%s: at %0d of 16 offsets a pclk edge falls between the first and third clk edges after rst_n",
                 where, moved_edges_seen);
        expect_reset_registers();
        reg_value[R_RATE_INIT] = 32'h6b00_0000 | 32'(2 * 15 + 1);
        repeat (5) @(posedge pclk);
        check_registers(where);
        check_irq(where);
        scan_mode = 1'b0;
    endtask

    // rst_n alone in mid-traffic, then DR-1 for rst_n
    task automatic test_core_reset();
        string where;
        logic [31:0] data;
        bit error;
        bit completed;
        bit polling;
        int taken;

        load_case("point_positive");
        where = "core reset, first run";
        run_case(1, 1, case_config[3][15:0], 1, 0, 1, where);

        // rst_n in line 2 of a run, while the sender offers and STATUS is polled.
        // This reset is longer than the minimum, so that some accesses start and end inside it.
        where = "core reset in mid-traffic";
        start_run(1, int'(case_config[5]), case_config[3][15:0], 1, 0, 0, FAULT_NONE, 0, 0, 0, where);
        wait (stream.transfers >= 2 * SAMPLES + 100);
        polling = 1;
        fork
            begin
                while (polling) begin
                    bus_access(0, ADDR_STATUS, 32'd0, data, error, completed);
                    judge_core_reset_access(0, error, completed, 0, data, data, where);
                end
            end
            begin
                wait (apb.active);
                repeat (3) @(posedge clk);
                #(clk_ns * 0.4);
                assert_resets(1, 0);
                #(3 * RESET_NS - 8 * PCLK_NS);
                polling = 0;
                wait (!apb.in_use);
                if ($realtime < core_reset_fall + 3 * RESET_NS) begin
                    #(core_reset_fall + 3 * RESET_NS - $realtime);
                end
                release_resets();
            end
        join
        taken = stream.transfers;

        // An access and a stream offer in the first cycle after the core leaves reset
        wait_core_out_of_reset();
        bus_access(1, ADDR_RATE_INIT, 32'h0bad_cafe, data, error, completed);
        judge_core_reset_access(1, error, completed, 0, data, data, {where, ", first access"});
        expect_reset_registers();
        if (completed && !error) begin
            reg_value[R_RATE_INIT] = 32'h0bad_cafe;
        end
        repeat (100) @(posedge clk);
        stream.stop();
        if (stream.transfers != taken) begin
            fail($sformatf("%s: %0d samples taken after rst_n", where, stream.transfers - taken));
        end
        if (results != results_before) begin
            fail($sformatf("%s: the run that rst_n ended gave a result", where));
        end
        repeat (5) @(posedge pclk);
        check_registers({where, ", after the reset"});
        check_irq(where);
        read_whole_map(where);

        // A clean run afterwards
        where = "core reset, run after";
        run_loaded_case(1, 0, where);

        sweep_core_reset("core reset sweep");
        sweep_core_release("core release sweep", 0);
        sweep_core_release("core release sweep in scan mode", 1);
        load_case("zero_block");
        run_loaded_case(1, 0, "core reset, run after the sweep");
    endtask

    // Rising edges of pclk after time from, up to and including time to
    function automatic int pclk_edges_between(input realtime from, input realtime to);
        real origin;
        origin = PCLK_PHASE_NS + PCLK_NS / 2.0;
        return int'($floor((to - origin) / PCLK_NS + 1.0e-6) - $floor((from - origin) / PCLK_NS));
    endfunction

    // presetn alone in mid-traffic, then DR-1 for presetn
    task automatic test_apb_reset();
        string where;
        logic [31:0] data;
        bit error;
        bit completed;
        bit polling;
        realtime release_time;
        int ending_edge;

        load_case("point_positive");
        where = "APB reset in mid-traffic";
        start_run(1, int'(case_config[5]), case_config[3][15:0], 1, 0, 0, FAULT_NONE, 0, 0, 0, where);
        wait (stream.transfers >= 3 * SAMPLES + 17);
        polling = 1;
        fork
            begin
                while (polling) begin
                    bus_access(0, ADDR_STATUS, 32'd0, data, error, completed);
                    if (completed && (error || (data & 32'h3) != 32'h1)) begin
                        fail($sformatf("%s: STATUS reads %h with pslverr %b during the run", where, data, error));
                    end
                end
            end
            begin
                wait (apb.active);
                repeat (2) @(posedge clk);
                #(clk_ns * 0.6);
                assert_resets(0, 1);
                polling = 0;
                #(RESET_NS);
                release_resets();
            end
        join

        // The first access after presetn completes normally
        wait_apb_out_of_reset();
        check_register(R_LINES, {where, ", first access"});
        check_register(R_STATUS, where);
        finish_run(0, 1, where);

        sweep_apb_reset("APB reset sweep");

        // presetn rises while rst_n is still low, and an access starts at the release. The APB side takes it
        // at the fifth rising edge of pclk, or the third in scan mode, and refuses it without a wait state.
        for (int scan = 0; scan < 2; scan++) begin
            where = scan == 1 ? "presetn released in core reset, scan mode" : "presetn released in core reset";
            scan_mode = 1'(scan);
            assert_resets(1, 1);
            #(RESET_NS);
            clear_of_edges();
            presetn = 1'b1;
            release_time = $realtime;
            bus_expect_error(0, ADDR_LINES, 32'd0, where);
            ending_edge = pclk_edges_between(release_time, apb.ended_at);
            if (ending_edge != (scan == 1 ? 4 : 6)) begin
                fail($sformatf("%s: the access ended at rising edge %0d of pclk after presetn rose, expected %0d",
                               where, ending_edge, scan == 1 ? 4 : 6));
            end
            #(RESET_NS);
            release_resets();
            wait_core_out_of_reset();
            repeat (5) @(posedge pclk);
            expect_reset_registers();
            check_registers(where);
            check_irq(where);
        end
        scan_mode = 1'b0;

        load_case("zero_block");
        run_loaded_case(1, 0, "APB reset, run after the sweep");
    endtask

    // Random traffic on both sides, so that the resets meet the block in some state
    task automatic random_traffic(input string where);
        logic [31:0] data;
        bit error;
        bit completed;
        int count;
        count = 2 + random_below(6);
        for (int k = 0; k < count; k++) begin
            bus_access(random_below(2) == 1, 12'(4 * random_below(16)), next_random() & 32'hffff_fffe, data, error,
                       completed);
        end
        if (random_below(3) != 0) begin
            start_run(1, int'(case_config[5]), case_config[3][15:0], random_below(2) == 1, random_below(40), 0,
                      FAULT_NONE, 0, 0, 0, where);
            repeat (random_below(case_lines * LINE_CYCLES * 2)) @(posedge clk);
        end
    endtask

    task automatic test_both_resets();
        string where;
        logic [31:0] data;
        logic [31:0] value;
        logic [31:0] old_value;
        bit error;
        bit completed;
        int kind;
        int target;
        bit core;
        bit bus;
        bit write;

        load_case("iteration_limit");
        where = "both resets, first run";
        run_case(1, int'(case_config[5]), case_config[3][15:0], 1, 0, 1, where);

        // From a random state, both resets at their minimum length
        for (int trial = 0; trial < 4; trial++) begin
            where = $sformatf("both resets from a random state, trial %0d", trial);
            random_traffic(where);
            pulse_resets(1, 1, RESET_NS);
            stream.stop();
            wait_core_out_of_reset();
            wait_apb_out_of_reset();
            repeat (5) @(posedge pclk);
            expect_reset_registers();
            check_registers(where);
            check_irq(where);

            // The peak unit may have been writing the map
            for (int w = 0; w < MAP_WORDS; w++) begin
                map_known[w] = 0;
            end
            run_loaded_case(1, 0, where);
        end

        // Resets of minimum length at random offsets of transfers between the clocks
        measure_handshake();
        set_configuration(11, "random resets");
        for (int trial = 0; trial < 24; trial++) begin
            kind = random_below(3);
            core = kind != 1;
            bus = kind != 0;
            where = $sformatf("random reset, trial %0d (%0d: 0 rst_n, 1 presetn, 2 both)", trial, kind);
            target = R_LINES + random_below(5);
            old_value = reg_value[target];
            value = target == R_LINES ? 32'(1 + random_below(64)) : next_random();
            if (target == R_INT_SHIFT) begin
                value = value & 32'h1f;
            end else if (target == R_DRIFT_THRESH) begin
                value = value & 32'hffff;
            end
            write = random_below(2) == 1;
            reset_during_access(core, bus, random_below(handshake_cycles), 0.05 + 0.009 * real'(random_below(100)),
                                write, address_of(target), value, data, error, completed);
            if (core) begin
                judge_core_reset_access(write, error, completed, bus, data, old_value, where);
                wait_core_out_of_reset();
            end else if (completed && error) begin
                fail($sformatf("%s: the access ended with pslverr", where));
            end else if (completed && !write && data !== old_value) begin
                fail($sformatf("%s: read returned %h, expected %h", where, data, old_value));
            end
            if (bus) begin
                wait_apb_out_of_reset();
            end
            repeat (5) @(posedge pclk);
            if (core) begin
                expect_reset_registers();
            end else begin
                bus_read(address_of(target), data, where);
                if (data !== old_value && data !== value) begin
                    fail($sformatf("%s: %s reads %h, neither the old %h nor the written %h", where,
                                   register_name(target), data, old_value, value));
                end
                reg_value[target] = data;
            end
            check_registers(where);
            check_irq(where);
            if (core) begin
                set_configuration(trial, where);
            end
        end

        load_case("iteration_limit");
        run_loaded_case(1, 0, "both resets, run after the random resets");
    endtask

    // Stop and restart, rst_n in mid-line, and in_last early, late and missing
    task automatic run_with_fault(input int fault, input int replay, input int line, input int sample,
                                  input string where);
        start_run(1, int'(case_config[5]), case_config[3][15:0], 1, 0, 0, fault, replay, line, sample, where);
        finish_run(0, 1, where);
    endtask

    // A new run started as soon as the framing result appears, while the abandoned line may still be in work
    task automatic restart_after_fault(input int fault, input int replay, input int line, input int sample,
                                       input string where);
        logic [63:0] care;
        start_run(1, int'(case_config[5]), case_config[3][15:0], 1, 0, 0, fault, replay, line, sample, where);
        wait_result(run_limit(0), where);
        care = 64'hffff_ffff_ffff_0fff;
        if ((result_data & care) !== (result_word(run_outcome) & care)) begin
            fail($sformatf("%s: res_data %h, expected %h", where, result_data, result_word(run_outcome)));
        end
        run_loaded_case(1, 0, {where, ", next run"});
    endtask

    task automatic test_framing();
        string where;

        // A run that stops while the next replay is offered, then a new block
        load_case("point_positive");
        run_loaded_case(1, 0, "stop with the next replay offered");
        load_case("full_scale");
        run_loaded_case(1, 0, "restart on a new block");

        // rst_n in mid-line, then a clean restart
        where = "rst_n in mid-line";
        start_run(1, int'(case_config[5]), case_config[3][15:0], 1, 0, 0, FAULT_NONE, 0, 0, 0, where);
        wait (stream.transfers >= SAMPLES + 128);
        pulse_resets(1, 0, RESET_NS);
        stream.stop();
        wait_core_out_of_reset();
        repeat (5) @(posedge pclk);
        expect_reset_registers();
        check_registers(where);
        run_loaded_case(1, 0, "clean restart after rst_n");

        // Framing errors in iteration 1
        load_case("point_positive");
        run_with_fault(FAULT_EARLY, 0, 1, 100, "in_last early");
        restart_after_fault(FAULT_EARLY, 0, 1, 100, "restart at once after in_last early");
        run_with_fault(FAULT_LATE, 0, 2, 0, "in_last late");
        run_with_fault(FAULT_MISSING, 0, 0, 0, "in_last missing");
        run_with_fault(FAULT_EARLY, 0, 0, 0, "in_last on the first sample");

        // A framing error in iteration 2 reports iteration 1
        run_with_fault(FAULT_EARLY, 1, 0, 7, "in_last early in iteration 2");
        run_with_fault(FAULT_MISSING, 1, case_lines - 1, 0, "in_last missing on the last line of iteration 2");
        run_loaded_case(1, 0, "clean run after the framing errors");
    endtask

    // Stopping rules at their edges, then the datapath's clamps and rounding steps
    task automatic test_stop_rules();
        load_case("zero_block");
        run_loaded_case(1, 0, "all-zero block");
        load_case("flat_correlation");
        run_loaded_case(1, 0, "flat correlation");
        load_case("threshold_equal");
        run_loaded_case(1, 0, "drift at the threshold");
        load_case("threshold_above");
        run_loaded_case(1, 0, "threshold just above the drift");
        load_case("equal_contrast");
        run_loaded_case(1, 0, "equal contrasts");
        load_case("single_bit_sum");
        run_loaded_case(1, 0, "rising contrast with S1 of exactly 2^27");
        load_case("iteration_limit");
        run_loaded_case(1, 0, "iteration limit");
        load_case("full_scale");
        run_loaded_case(1, 0, "full-scale samples");
        load_case("rounding_edges");
        run_loaded_case(1, 0, "dechirp products on rounding steps");
        load_case("strong_tones");
        run_loaded_case(1, 0, "strong tones");
    endtask

    // Map reads during the peak unit's writes: each read returns the old word or the new one
    int map_reads_between = 0;

    // Lag index that every read of a run takes, or -1 for a new lag at each read
    localparam int ROTATE_LAGS = -1;

    task automatic poll_map(input int rotation, input int fixed_lag, input string where);
        logic [31:0] data;
        logic [31:0] fresh;
        bit error;
        bit completed;
        int j;
        int lag;
        int w;
        int r;
        int count;
        count = 0;
        while (results == results_before) begin
            j = stream.transfers / (case_lines * SAMPLES);
            if (j == run_outcome.iterations && stream.transfers % (case_lines * SAMPLES) == 0 && count % 4 == 3) begin
                r = R_RESULT_RATE + (count / 4) % 6;
                fresh = result_register(r, run_outcome);
                bus_access(0, address_of(r), 32'd0, data, error, completed);
                count++;
                if (!completed || error) begin
                    fail($sformatf("%s: read of %s failed", where, register_name(r)));
                end else if (data !== fresh && data !== reg_value[r]) begin
                    fail($sformatf("%s: %s reads %h at the end of the run, neither the old %h nor the new %h", where,
                                   register_name(r), data, reg_value[r], fresh));
                end
            end else if (j >= 1 && j <= run_outcome.iterations && stream.transfers % (case_lines * SAMPLES) == 0) begin
                lag = fixed_lag == ROTATE_LAGS ? (rotation + count) % 32 : fixed_lag;
                w = 32 * (j - 1) + lag;
                fresh = record_map(run_first + j - 1, lag);
                bus_access(0, ADDR_CMAP + 12'(4 * w), 32'd0, data, error, completed);
                count++;
                if (!completed || error) begin
                    fail($sformatf("%s: map read of word %0d failed", where, w));
                end else if (data !== fresh && !(map_known[w] && data === map_value[w])) begin
                    fail($sformatf("%s: map word %0d reads %h, neither the old %h nor the new %h", where, w, data,
                                   map_value[w], fresh));
                end else if (data === fresh && map_value[w] !== fresh) begin
                    map_reads_between++;
                end
            end else begin
                @(negedge pclk);
            end
        end
    endtask

    task automatic test_map_read();
        string where;
        string names [0:1];
        names[0] = "full_scale";
        names[1] = "point_positive";
        load_case(names[1]);
        read_whole_map("map earlier");
        for (int trial = 0; trial < 16; trial++) begin
            where = $sformatf("map reads during the write, trial %0d", trial);
            load_case(names[trial % 2]);
            start_run(1, int'(case_config[5]), case_config[3][15:0], 1, 0, trial, FAULT_NONE, 0, 0, 0, where);
            poll_map(2 * trial, ROTATE_LAGS, where);
            finish_run(0, 1, where);
        end

        // Every read on one edge word of the window, so that some read falls in any stretch of the write burst
        for (int trial = 0; trial < 4; trial++) begin
            where = $sformatf("map reads of lag %0d during the write, %s", trial < 2 ? -16 : 15, names[trial % 2]);
            load_case(names[trial % 2]);
            start_run(1, int'(case_config[5]), case_config[3][15:0], 1, 0, trial, FAULT_NONE, 0, 0, 0, where);
            poll_map(0, trial < 2 ? 0 : 31, where);
            finish_run(0, 1, where);
        end
        $display("map reads that returned the new word: %0d", map_reads_between);
        if (map_reads_between == 0) begin
            fail("map reads: no read returned a new word while the peak unit was writing");
        end
    endtask

    initial begin
        $timeformat(-9, 1, " ns", 0);
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        random_state = random_state ^ (seed * 32'h9e37_79b9);
        if (random_state == 0) begin
            random_state = 1;
        end
        $display("test %s, seed %0d, clk %0.3f ns, pclk %0.1f ns", test_name, seed, clk_ns, PCLK_NS);

        power_up();
        case (test_name)
            "workload": test_workload();
            "scene_positive": test_scene("point_positive", 0);
            "scene_negative": test_scene("point_negative", 0);
            "stalls": test_scene("contrast_fall", 30);
            "registers": test_registers();
            "core_reset": test_core_reset();
            "apb_reset": test_apb_reset();
            "both_resets": test_both_resets();
            "framing": test_framing();
            "stop_rules": test_stop_rules();
            "map_read": test_map_read();
            default: fail($sformatf("unknown test '%s'", test_name));
        endcase
        finish_bench();
    end

endmodule
