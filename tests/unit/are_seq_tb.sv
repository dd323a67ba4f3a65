// Unit test of are_seq: line and iteration order, overhead per line, and the abort
module are_seq_tb;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg cfg_start = 1'b0;
    reg [6:0] cfg_lines = 7'd1;
    reg framing_error = 1'b0;
    reg line_ready = 1'b0;
    reg load_done = 1'b0;
    reg corr_done = 1'b0;
    reg line_done = 1'b0;
    reg eval_done = 1'b0;
    reg eval_continue = 1'b0;

    wire busy;
    wire run_start;
    wire iteration_start;
    wire take_lines;
    wire abort;
    wire load_start;
    wire load_slot;
    wire clear_start;
    wire corr_start;
    wire corr_slot;
    wire line_start;
    wire line_slot;
    wire eval_start;

    are_seq dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .cfg_start       (cfg_start),
        .cfg_lines       (cfg_lines),
        .busy            (busy),
        .run_start       (run_start),
        .iteration_start (iteration_start),
        .take_lines      (take_lines),
        .abort           (abort),
        .framing_error   (framing_error),
        .line_ready      (line_ready),
        .load_start      (load_start),
        .load_slot       (load_slot),
        .load_done       (load_done),
        .clear_start     (clear_start),
        .corr_start      (corr_start),
        .corr_slot       (corr_slot),
        .corr_done       (corr_done),
        .line_start      (line_start),
        .line_slot       (line_slot),
        .line_done       (line_done),
        .eval_start      (eval_start),
        .eval_done       (eval_done),
        .eval_continue   (eval_continue)
    );

    always #6.25 clk = ~clk;

    integer errors = 0;
    integer cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Latencies of the other units
    integer load_latency = 138;
    integer corr_latency = 137;
    integer line_latency = 640;
    integer eval_latency = 900;
    integer stream_latency = 300;
    reg random_latency = 1'b0;

    // Input buffer: lines arrive stream_latency apart after take_lines, into two slots at most
    integer lines_wanted = 0;
    integer lines_waiting = 0;
    integer lines_loading = 0;
    integer stream_timer = 0;
    integer arrive;

    always @(posedge clk) begin
        if (!rst_n || abort) begin
            lines_wanted = 0;
            lines_waiting = 0;
            lines_loading = 0;
            stream_timer = 0;
            line_ready <= 1'b0;
        end else begin
            arrive = 0;
            if (take_lines) begin
                lines_wanted = cfg_lines;
                stream_timer = stream_latency;
            end else if (lines_wanted > 0) begin
                if (stream_timer > 1) begin
                    stream_timer = stream_timer - 1;
                end else if (lines_waiting + lines_loading < 2) begin
                    arrive = 1;
                    lines_wanted = lines_wanted - 1;
                    stream_timer = random_latency ? 1 + $urandom % 400 : stream_latency;
                end
            end
            lines_waiting = lines_waiting + arrive - (load_start ? 1 : 0);
            if (load_start) begin
                lines_loading = 1;
            end else if (load_done) begin
                lines_loading = 0;
            end
            line_ready <= (lines_waiting > 0);
        end
    end

    // Load, correlate, transform and evaluation units answer after their latencies
    integer load_timer = 0;
    integer corr_timer = 0;
    integer line_timer = 0;
    integer eval_timer = 0;
    integer iterations_to_run = 1;
    integer iterations_seen = 0;

    function integer latency(input integer nominal);
        latency = random_latency ? nominal - 20 + $urandom % 40 : nominal;
    endfunction

    always @(negedge clk) begin
        load_done = 1'b0;
        corr_done = 1'b0;
        line_done = 1'b0;
        eval_done = 1'b0;
        eval_continue = 1'b0;
        if (load_timer == 1) load_done = 1'b1;
        if (corr_timer == 1) corr_done = 1'b1;
        if (line_timer == 1) line_done = 1'b1;
        if (eval_timer == 1) begin
            eval_done = 1'b1;
            eval_continue = (iterations_seen < iterations_to_run);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            load_timer <= 0;
            corr_timer <= 0;
            line_timer <= 0;
            eval_timer <= 0;
        end else begin
            load_timer <= load_start ? latency(load_latency) : (load_timer > 0 ? load_timer - 1 : 0);
            corr_timer <= (corr_start || clear_start) ? latency(corr_latency) : (corr_timer > 0 ? corr_timer - 1 : 0);
            line_timer <= line_start ? latency(line_latency) : (line_timer > 0 ? line_timer - 1 : 0);
            if (eval_start) begin
                eval_timer <= latency(eval_latency);
            end else if (abort) begin
                eval_timer <= 20;
            end else begin
                eval_timer <= (eval_timer > 0) ? eval_timer - 1 : 0;
            end
            if (abort) begin
                load_timer <= 0;
                corr_timer <= 0;
                line_timer <= 0;
            end
        end
    end

    // Order checker
    reg framing_seen = 1'b0;

    always @(posedge clk) begin
        if (framing_error) framing_seen <= 1'b1;
        if (!busy && !framing_error) framing_seen <= 1'b0;
    end

    localparam IDLE = 0;
    localparam STARTED = 1;
    localparam ITERATING = 2;
    localparam LOADING = 3;
    localparam TRANSFORMING = 4;
    localparam LAST_CORRELATE = 5;
    localparam EVALUATING = 6;
    localparam ABORTING = 7;
    localparam ENDING = 8;

    integer phase = IDLE;
    integer line = 0;
    reg load_seen = 1'b0;
    reg corr_seen = 1'b0;
    integer last_load_cycle = 0;
    integer period_count = 0;
    integer worst_period = 0;
    integer lines_processed = 0;

    task fail(input [8*64-1:0] message);
        begin
            $error("cycle %0d, phase %0d, line %0d: %0s", cycle, phase, line, message);
            errors = errors + 1;
        end
    endtask

    wire any_start = run_start | iteration_start | load_start | clear_start | corr_start | line_start | eval_start;

    always @(posedge clk) begin
        if (rst_n) begin
            if (take_lines !== iteration_start) fail("take_lines apart from iteration_start");
            if (abort && !(phase != IDLE && framing_seen)) fail("abort without a framing error");

            case (phase)
                IDLE: begin
                    if (busy) fail("busy while idle");
                    if (any_start) fail("start pulse while idle");
                    if (cfg_start) phase = STARTED;
                end
                STARTED: begin
                    if (!busy) fail("busy low after cfg_start");
                    if (!run_start || iteration_start || load_start) fail("run_start missing");
                    phase = ITERATING;
                    iterations_seen = 0;
                end
                ITERATING: begin
                    if (load_start || clear_start || corr_start || line_start || eval_start) begin
                        fail("start before iteration_start");
                    end
                    if (iteration_start) begin
                        phase = LOADING;
                        line = 0;
                        iterations_seen = iterations_seen + 1;
                        load_seen = 1'b1;
                        corr_seen = 1'b1;
                    end
                end
                LOADING: begin
                    // Waiting for line_ready, then for load_done and corr_done
                    if (load_start) begin
                        if (!line_ready) fail("load_start without line_ready");
                        if (load_slot !== line[0]) fail("load_slot");
                        if (clear_start !== (line == 0)) fail("clear_start");
                        if (corr_start !== (line != 0)) fail("corr_start with the load");
                        if (corr_start && corr_slot !== ~line[0]) fail("corr_slot with the load");
                        if (line != 0 && last_load_cycle != 0) begin
                            if (cycle - last_load_cycle > worst_period) worst_period = cycle - last_load_cycle;
                            period_count = period_count + 1;
                        end
                        last_load_cycle = cycle;
                        load_seen = 1'b0;
                        corr_seen = 1'b0;
                    end else begin
                        if (clear_start || corr_start || eval_start || iteration_start || run_start) begin
                            fail("unexpected start");
                        end
                        if (load_done) load_seen = 1'b1;
                        if (corr_done) corr_seen = 1'b1;
                        if (line_start) begin
                            if (!load_seen || !corr_seen) fail("line_start before load_done and corr_done");
                            if (line_slot !== line[0]) fail("line_slot");
                            phase = TRANSFORMING;
                        end
                    end
                end
                TRANSFORMING: begin
                    if (line_done) begin
                        lines_processed = lines_processed + 1;
                        if (line == cfg_lines - 1) begin
                            phase = LAST_CORRELATE;
                        end else begin
                            line = line + 1;
                            phase = LOADING;
                        end
                    end
                    if (any_start) fail("start pulse during the transform");
                end
                LAST_CORRELATE: begin
                    if (corr_start) begin
                        if (corr_slot !== line[0]) fail("corr_slot of the last line");
                        corr_seen = 1'b0;
                        if (load_start || clear_start || line_start || eval_start) begin
                            fail("start with the last correlate");
                        end
                    end else begin
                        if (load_start || clear_start || line_start || iteration_start) fail("unexpected start");
                        if (corr_done) corr_seen = 1'b1;
                        if (eval_start) begin
                            if (!corr_seen) fail("eval_start before corr_done");
                            phase = EVALUATING;
                        end
                    end
                end
                EVALUATING: begin
                    if (any_start) fail("start pulse during the evaluation");
                    if (eval_done) begin
                        phase = eval_continue ? ITERATING : ENDING;
                    end
                end
                ENDING: begin
                    // busy drops in the cycle after eval_done
                    if (busy) fail("busy after the result");
                    if (any_start) fail("start pulse after the result");
                    phase = IDLE;
                end
                ABORTING: begin
                    if (any_start) fail("start pulse after the abort");
                    if (!busy) fail("busy low before the abort's result");
                    if (eval_done) phase = ENDING;
                end
                default: begin
                end
            endcase

            if (abort) begin
                if (any_start) fail("start pulse with abort");
                phase = ABORTING;
            end
            if (busy && phase == IDLE) fail("busy while idle");
        end
    end

    task run(input integer lines, input integer iterations);
        integer cycles;
        begin
            cfg_lines = lines;
            iterations_to_run = iterations;
            @(negedge clk);
            cfg_start = 1'b1;
            @(negedge clk);
            cfg_start = 1'b0;
            cycles = 0;
            while (busy && cycles < 200000) begin
                @(negedge clk);
                cycles = cycles + 1;
            end
            if (busy || lines_processed != lines * iterations) begin
                $error("run of %0d lines, %0d iterations: %0d lines processed, busy %b", lines, iterations,
                       lines_processed, busy);
                errors = errors + 1;
            end
            lines_processed = 0;
            repeat (5) @(negedge clk);
        end
    endtask

    task run_abort(input integer lines, input integer delay);
        integer cycles;
        begin
            cfg_lines = lines;
            iterations_to_run = 3;
            @(negedge clk);
            cfg_start = 1'b1;
            @(negedge clk);
            cfg_start = 1'b0;
            repeat (delay) @(negedge clk);
            framing_error = 1'b1;
            @(negedge clk);
            framing_error = 1'b0;
            cycles = 0;
            while (busy && cycles < 2000) begin
                @(negedge clk);
                cycles = cycles + 1;
            end
            if (busy) begin
                $error("abort did not end the run");
                errors = errors + 1;
            end
            lines_processed = 0;
            repeat (5) @(negedge clk);
        end
    endtask

    initial begin
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);

        // Steady state with the stream ahead: the load-to-load period is the units' latencies plus two cycles
        stream_latency = 2;
        run(8, 1);
        $display("FIGURE seq_line_period %0d", worst_period);
        if (period_count != 7 || worst_period > load_latency + line_latency + 2) begin
            $error("line period %0d over %0d periods, expected at most %0d", worst_period, period_count,
                   load_latency + line_latency + 2);
            errors = errors + 1;
        end

        // A slow stream, several iterations, one line, and the largest block
        stream_latency = 900;
        run(3, 2);
        stream_latency = 100;
        run(1, 3);
        run(64, 1);
        random_latency = 1'b1;
        run(5, 4);
        run(2, 2);

        // Framing errors at points of a run
        random_latency = 1'b0;
        stream_latency = 100;
        run_abort(4, 5);
        run_abort(4, 150);
        run_abort(4, 420);
        run_abort(4, 800);
        run_abort(2, 2300);
        run(2, 1);

        if (errors == 0) begin
            $display("BENCH PASS are_seq");
        end else begin
            $display("BENCH FAIL are_seq: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #50ms;
        $display("BENCH FAIL are_seq: watchdog");
        $finish;
    end

endmodule
