// Stream source of the bench: replays one block of lines, with optional gaps and framing faults
module are_tb_stream (
    input  wire        clk,
    output logic       in_valid,
    output logic [31:0] in_data,
    output logic       in_last,
    input  wire        in_ready,
    input  wire        res_valid
);

    localparam int SAMPLES = 256;
    localparam int MAX_LINES = 64;
    localparam int MAX_REPLAYS = 9;

    // Framing faults
    localparam int FAULT_NONE = 0;
    localparam int FAULT_EARLY = 1;
    localparam int FAULT_LATE = 2;
    localparam int FAULT_MISSING = 3;

    logic [31:0] samples [0:MAX_LINES * SAMPLES - 1];
    int lines = 1;

    int errors = 0;

    // Only the first few complaints of a run are printed
    localparam int PRINT_LIMIT = 4;

    // Run setup
    bit enabled = 0;
    int stall_percent = 0;
    int unsigned random_state = 1;
    int start_delay = 0;
    int fault_kind = FAULT_NONE;
    int fault_replay = 0;
    int fault_line = 0;
    int fault_sample = 0;

    // Progress
    longint cycle = 0;
    int position = 0;
    int transfers = 0;
    int gap = 0;
    bit took = 0;
    bit result_seen = 0;
    longint line_start [0:MAX_REPLAYS - 1][0:MAX_LINES - 1];
    longint fault_cycle = -1;
    int fault_position = -1;

    initial begin
        in_valid = 1'b0;
        in_data = 32'd0;
        in_last = 1'b0;
    end

    task automatic load(input string path, input int line_count);
        lines = line_count;
        $readmemh(path, samples, 0, line_count * SAMPLES - 1);
    endtask

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int replay_of(input int at);
        return at / (lines * SAMPLES);
    endfunction

    function automatic int line_of(input int at);
        return (at / SAMPLES) % lines;
    endfunction

    function automatic int sample_of(input int at);
        return at % SAMPLES;
    endfunction

    // in_last as the sender presents it, with the fault applied
    function automatic logic last_of(input int at);
        logic last;
        bit here;
        last = sample_of(at) == SAMPLES - 1;
        here = replay_of(at) == fault_replay && line_of(at) == fault_line;
        case (fault_kind)
            FAULT_EARLY: begin
                if (here && sample_of(at) == fault_sample) begin
                    last = 1'b1;
                end
            end
            FAULT_LATE: begin
                if (here && sample_of(at) == SAMPLES - 1) begin
                    last = 1'b0;
                end
                if (replay_of(at) == fault_replay && line_of(at) == fault_line + 1 && sample_of(at) == 0) begin
                    last = 1'b1;
                end
            end
            FAULT_MISSING: begin
                if (here && sample_of(at) == SAMPLES - 1) begin
                    last = 1'b0;
                end
            end
            default: begin
            end
        endcase
        return last;
    endfunction

    function automatic int fault_at();
        int offset;
        offset = fault_replay * lines * SAMPLES + fault_line * SAMPLES;
        if (fault_kind == FAULT_EARLY) begin
            return offset + fault_sample;
        end
        return offset + SAMPLES - 1;
    endfunction

    // Sets up the next run; the first sample is offered only after go
    task automatic prepare(input int stall, input int unsigned seed, input int delay, input int kind,
                           input int replay, input int line, input int sample);
        enabled = 0;
        in_valid = 1'b0;
        in_last = 1'b0;
        stall_percent = stall;
        random_state = seed == 0 ? 32'h1234_5679 : seed;
        start_delay = delay;
        fault_kind = kind;
        fault_replay = replay;
        fault_line = line;
        fault_sample = sample;
        position = 0;
        transfers = 0;
        gap = 0;
        result_seen = 0;
        fault_cycle = -1;
        fault_position = kind == FAULT_NONE ? -1 : fault_at();
        for (int r = 0; r < MAX_REPLAYS; r++) begin
            for (int l = 0; l < MAX_LINES; l++) begin
                line_start[r][l] = -1;
            end
        end
    endtask

    task automatic go();
        result_seen = 0;
        enabled = 1;
    endtask

    // Withdraws the offer at once, as the sender does at a system reset
    task automatic stop();
        enabled = 0;
        in_valid = 1'b0;
    endtask

    // Transfer monitor
    always @(posedge clk) begin
        cycle = cycle + 1;
        took = in_valid && in_ready;
        if (took) begin
            transfers++;
            if (sample_of(position) == 0 && replay_of(position) < MAX_REPLAYS) begin
                line_start[replay_of(position)][line_of(position)] = cycle;
            end
            if (position == fault_position) begin
                fault_cycle = cycle;
            end
            if (fault_cycle >= 0 && cycle > fault_cycle + 1) begin
                errors++;
                if (errors <= PRINT_LIMIT) begin
                    $display("ERROR: stream: sample %0d taken %0d cycles after the framing error", position,
                             cycle - fault_cycle);
                end
            end
        end
        if (fault_cycle >= 0 && cycle >= fault_cycle + 2 && in_ready) begin
            errors++;
            if (errors <= PRINT_LIMIT) begin
                $display("ERROR: stream: in_ready still high %0d cycles after the framing error",
                         cycle - fault_cycle);
            end
        end
        if (res_valid) begin
            result_seen = 1;
        end
    end

    // Driver: inputs change on the falling edge, away from the block's sampling edge
    always @(negedge clk) begin
        if (took) begin
            position++;
            in_valid = 1'b0;
            gap = 0;
            if (stall_percent > 0 && next_random() % 100 < stall_percent) begin
                gap = 1 + next_random() % (next_random() % 8 == 0 ? 300 : 12);
            end
        end

        if (result_seen) begin
            enabled = 0;
        end

        // Data and in_last are noise while nothing is offered
        if (!enabled) begin
            in_valid = 1'b0;
            in_data = next_random();
            in_last = next_random() % 2 == 1;
        end else if (!in_valid) begin
            if (start_delay > 0) begin
                start_delay--;
                in_data = next_random();
                in_last = next_random() % 2 == 1;
            end else if (gap > 0) begin
                gap--;
                in_data = next_random();
                in_last = next_random() % 2 == 1;
            end else begin
                in_valid = 1'b1;
                in_data = samples[position % (lines * SAMPLES)];
                in_last = last_of(position);
            end
        end
    end

endmodule
