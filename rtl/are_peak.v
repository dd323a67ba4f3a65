// Peak unit: evaluation of an iteration, decision and result
//
// At eval_start we read the current cross-spectrum bank twice, first for its largest magnitude and then to
// scale each word to 16 bits and write the Hermitian spectrum into the Z region of working-bank slot 0.
// After the transform engine has inverted it, the 34 lags around zero are read back, 32 of them go to the
// correlation map, and the peak with its two neighbours gives the drift through a restoring divider. A
// shift-add multiplier compares the contrasts while the passes run and then scales the drift for the rate
// update. Every register sits behind a clock gate, which runs during an evaluation and in the cycles of
// run_start and abort.
module are_peak (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        run_start,
    input  wire        abort,
    input  wire [31:0] cfg_rate_init,
    input  wire [31:0] cfg_rate_gain,
    input  wire [15:0] cfg_drift_thresh,
    input  wire [3:0]  cfg_max_iter,

    input  wire        eval_start,
    output reg         eval_done,
    output reg         eval_continue,
    output reg  [31:0] rate,
    output reg         xs_current,
    input  wire [31:0] sum1,
    input  wire [47:0] sum2,

    output reg         xs_rd_en,
    output wire [6:0]  xs_rd_addr,
    input  wire [31:0] xs_rd_data,

    output reg         wb_wr_en,
    output reg  [6:0]  wb_wr_pos,
    output reg  [31:0] wb_wr_data,
    output reg         wb_rd_en,
    output wire [6:0]  wb_rd_pos,
    input  wire [31:0] wb_rd_data,
    output reg         inverse_start,
    input  wire        inverse_done,

    output reg         map_wr_en,
    output reg  [7:0]  map_wr_addr,
    output reg  [31:0] map_wr_data,

    output reg         result_valid,
    output wire [31:0] result_rate,
    output wire [15:0] result_drift,
    output reg  [31:0] result_sum1,
    output reg  [47:0] result_sum2,
    output wire [3:0]  result_iters,
    output wire [3:0]  result_reported,
    output wire [2:0]  result_stop,
    output wire        res_valid,
    output reg  [63:0] res_data
);

    localparam [3:0] STATE_IDLE      = 4'd0;
    localparam [3:0] STATE_MAGNITUDE = 4'd1;
    localparam [3:0] STATE_SCALE     = 4'd2;
    localparam [3:0] STATE_SPECTRUM  = 4'd3;
    localparam [3:0] STATE_SETTLE    = 4'd4;
    localparam [3:0] STATE_INVERSE   = 4'd5;
    localparam [3:0] STATE_RESUME    = 4'd6;
    localparam [3:0] STATE_LAGS      = 4'd7;
    localparam [3:0] STATE_DIVIDE    = 4'd8;
    localparam [3:0] STATE_DRIFT     = 4'd9;
    localparam [3:0] STATE_PRODUCT   = 4'd10;
    localparam [3:0] STATE_RATE      = 4'd11;
    localparam [3:0] STATE_DECIDE    = 4'd12;
    localparam [3:0] STATE_FINISH    = 4'd13;

    localparam [2:0] MULTIPLY_IDLE           = 3'd0;
    localparam [2:0] MULTIPLY_SQUARE_BEST    = 3'd1;
    localparam [2:0] MULTIPLY_LEFT           = 3'd2;
    localparam [2:0] MULTIPLY_SQUARE_CURRENT = 3'd3;
    localparam [2:0] MULTIPLY_RIGHT          = 3'd4;
    localparam [2:0] MULTIPLY_COMPARE        = 3'd5;
    localparam [2:0] MULTIPLY_RATE           = 3'd6;

    localparam [2:0] STOP_CONVERGED = 3'd1;
    localparam [2:0] STOP_CONTRAST  = 3'd2;
    localparam [2:0] STOP_LIMIT     = 3'd3;
    localparam [2:0] STOP_NO_PEAK   = 3'd4;
    localparam [2:0] STOP_FRAMING   = 3'd5;

    // One multiplier bit per step, and one product bit per step of the comparison
    localparam [6:0] MULTIPLY_STEPS = 7'd48;
    localparam [6:0] COMPARE_STEPS  = 7'd112;

    function automatic [6:0] bitrev7;
        input [6:0] index;
        integer bit_index;
        begin
            for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin
                bitrev7[bit_index] = index[6 - bit_index];
            end
        end
    endfunction

    function automatic [5:0] bit_length;
        input [31:0] value;
        integer bit_index;
        begin
            bit_length = 6'd0;
            for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
                if (value[bit_index]) begin
                    bit_length = bit_index[5:0] + 6'd1;
                end
            end
        end
    endfunction

    reg  [3:0]   state;
    reg  [1:0]   wait_count;

    reg  [3:0]   evaluated;
    reg  [31:0]  best_rate;
    reg  [15:0]  best_drift;
    reg  [31:0]  best_sum1;
    reg  [47:0]  best_sum2;
    reg  [3:0]   best_iteration;

    reg  [6:0]   read_address;
    reg  [6:0]   read_last;
    reg  [2:0]   read_pipe;
    reg          read_valid;
    reg  [31:0]  read_data;
    reg  [6:0]   receive_count;

    reg  [31:0]  magnitude_bits;
    reg  [4:0]   shift;
    reg          scaled_valid;
    reg  [17:0]  scaled;
    reg          normalized_valid;
    reg  [15:0]  normalized;
    reg  [6:0]   word_count;
    reg  [15:0]  real_hold;
    reg          conjugate_flush;
    reg  [6:0]   conjugate_pos;
    reg  [31:0]  conjugate_data;

    reg  [15:0]  previous_real;
    reg  [15:0]  peak_value;
    reg  [15:0]  minus_value;
    reg  [15:0]  plus_value;
    reg  [4:0]   peak_lag;
    reg          plus_pending;

    reg  [3:0]   divide_step;
    reg  [16:0]  difference_minus;
    reg  [16:0]  difference_plus;
    reg          has_peak;
    reg          numerator_positive;
    reg  [17:0]  divisor;
    reg  [17:0]  remainder;
    reg  [6:0]   quotient;
    reg  [15:0]  drift;

    reg  [2:0]   multiply_op;
    reg  [6:0]   multiply_count;
    reg  [63:0]  multiplicand;
    reg  [111:0] product;
    reg  [111:0] left_product;
    reg          rising;

    // Gated clock
    wire gated_clk;
    wire clock_enable;

    assign clock_enable = (state != STATE_IDLE) | run_start | eval_start | abort;

    are_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Both banks are read from one address counter
    assign xs_rd_addr = read_address;
    assign wb_rd_pos  = read_address;

    // Result fields
    assign result_rate     = res_data[63:32];
    assign result_drift    = res_data[31:16];
    assign result_iters    = res_data[15:12];
    assign result_reported = res_data[11:8];
    assign result_stop     = res_data[2:0];
    assign res_valid       = result_valid;

    // Magnitude of a bank word, 2^31 included
    wire [31:0] read_magnitude;

    assign read_magnitude = read_data[31] ? (~read_data + 32'd1) : read_data;

    // Scale to 16 bits: ((2v >>> s) + 1) >>> 1 equals (v + 2^(s-1)) >>> s, and v for s = 0. Every word is
    // at most the largest magnitude, below 2^b, so 2v >>> s lies in -2^16 .. 2^16 and 18 bits hold it.
    wire [32:0] shift_input;
    wire [32:0] shifted;
    wire [17:0] rounded_sum;
    wire [16:0] rounded;
    wire        rounded_fits;
    wire [15:0] saturated;

    assign shift_input  = {read_data, 1'b0};
    assign shifted      = $signed(shift_input) >>> shift;
    assign rounded_sum  = scaled + 18'd1;
    assign rounded      = rounded_sum[17:1];
    assign rounded_fits = (rounded[16:15] == 2'b00) | (rounded[16:15] == 2'b11);
    assign saturated    = rounded_fits ? rounded[15:0] : (rounded[16] ? 16'h8000 : 16'h7fff);

    // Conjugate part, saturating at -32768
    wire [15:0] negated;

    assign negated = (normalized == 16'h8000) ? 16'h7fff : (~normalized + 16'd1);

    // Bin of an imaginary word and its mirror
    wire [6:0] bin;
    wire [6:0] mirror_bin;

    assign bin        = {1'b0, word_count[6:1]};
    assign mirror_bin = 7'd0 - bin;

    // Lag window
    wire [15:0] lag_real;
    wire        lag_in_window;
    wire        lag_first;
    wire        lag_above;

    assign lag_real      = read_data[31:16];
    assign lag_in_window = (receive_count >= 7'd1) && (receive_count <= 7'd32);
    assign lag_first     = (receive_count == 7'd1);
    assign lag_above     = $signed(lag_real) > $signed(peak_value);

    // Interpolation terms
    wire [17:0] numerator_forward;
    wire [17:0] numerator_backward;
    wire [18:0] remainder_double;
    wire [18:0] remainder_trial;

    assign numerator_forward  = {difference_plus[16], difference_plus} - {difference_minus[16], difference_minus};
    assign numerator_backward = {difference_minus[16], difference_minus} - {difference_plus[16], difference_plus};
    assign remainder_double   = {remainder, 1'b0};
    assign remainder_trial    = remainder_double - {1'b0, divisor};

    wire [7:0]  fraction;
    wire [15:0] drift_sum;

    assign fraction  = numerator_positive ? (8'd0 - {1'b0, quotient}) : {1'b0, quotient};
    assign drift_sum = {{3{peak_lag[4]}}, peak_lag, 8'd0} + {{8{fraction[7]}}, fraction};

    // Decision of the iteration
    wire [3:0]  iteration;
    wire [16:0] drift_wide;
    wire [16:0] threshold_wide;
    wire        converged;
    wire        contrast_rising;
    wire        first_iteration;
    wire        stop_no_peak;
    wire        stop_converged;
    wire        stop_contrast;
    wire        stop_limit;
    wire        stopping;
    wire        becomes_best;
    wire [2:0]  stop_code;

    assign iteration       = evaluated + 4'd1;
    assign drift_wide      = {drift[15], drift};
    assign threshold_wide  = {1'b0, cfg_drift_thresh};
    assign converged       = ($signed(drift_wide) < $signed(threshold_wide))
                           & ($signed(drift_wide) > $signed(17'd0 - threshold_wide));
    assign first_iteration = (evaluated == 4'd0);

    // A zero S1 means zero contrast, which cross-multiplication alone would not give against a zero best
    assign contrast_rising = (sum1 != 32'd0) & ((best_sum1 == 32'd0) ? (sum2 != 48'd0) : rising);

    assign stop_no_peak   = ~has_peak;
    assign stop_converged = has_peak & converged;
    assign stop_contrast  = has_peak & ~converged & ~first_iteration & ~contrast_rising;
    assign stop_limit     = has_peak & ~converged & ~stop_contrast & (iteration == cfg_max_iter);
    assign stopping       = stop_no_peak | stop_converged | stop_contrast | stop_limit;
    assign becomes_best   = has_peak & ~converged & ~stop_contrast;

    assign stop_code = stop_no_peak   ? STOP_NO_PEAK   :
                       stop_converged ? STOP_CONVERGED :
                       stop_contrast  ? STOP_CONTRAST  :
                                        STOP_LIMIT;

    // Multiplier controls
    wire       start_contrast;
    wire       start_rate;
    wire [6:0] multiply_steps;
    wire       multiply_stepping;
    wire       multiply_finished;

    assign start_contrast    = eval_start & (state == STATE_IDLE) & ~first_iteration;
    assign start_rate        = (state == STATE_PRODUCT) & (multiply_op == MULTIPLY_IDLE);
    assign multiply_steps    = (multiply_op == MULTIPLY_COMPARE) ? COMPARE_STEPS : MULTIPLY_STEPS;
    assign multiply_stepping = (multiply_op != MULTIPLY_IDLE) & (multiply_count != multiply_steps);
    assign multiply_finished = (multiply_op != MULTIPLY_IDLE) & (multiply_count == multiply_steps);

    // Shift-add step: add the multiplicand on a set low bit, then shift right. With a zero multiplicand it
    // is a plain shift, which the comparison uses.
    wire [64:0]  partial_sum;
    wire [64:0]  step_upper;
    wire [111:0] product_step;

    assign partial_sum  = {1'b0, product[111:48]} + {1'b0, multiplicand};
    assign step_upper   = product[0] ? partial_sum : {1'b0, product[111:48]};
    assign product_step = {step_upper, product[47:1]};

    // Main sequence
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            state            <= STATE_IDLE;
            wait_count       <= 2'd0;
            evaluated        <= 4'd0;
            rate             <= 32'd0;
            xs_current       <= 1'b0;
            best_rate        <= 32'd0;
            best_drift       <= 16'd0;
            best_sum1        <= 32'd0;
            best_sum2        <= 48'd0;
            best_iteration   <= 4'd0;
            xs_rd_en         <= 1'b0;
            wb_rd_en         <= 1'b0;
            read_address     <= 7'd0;
            read_last        <= 7'd0;
            receive_count    <= 7'd0;
            inverse_start    <= 1'b0;
            divide_step      <= 4'd0;
            eval_done        <= 1'b0;
            eval_continue    <= 1'b0;
            result_valid     <= 1'b0;
            res_data         <= 64'd0;
            result_sum1      <= 32'd0;
            result_sum2      <= 48'd0;
        end else if (abort) begin
            // Framing: drop the evaluation and report the best completed iteration
            state            <= STATE_FINISH;
            xs_rd_en         <= 1'b0;
            wb_rd_en         <= 1'b0;
            inverse_start    <= 1'b0;
            eval_done        <= 1'b1;
            eval_continue    <= 1'b0;
            result_valid     <= 1'b1;
            res_data         <= {best_rate, best_drift, evaluated, best_iteration, 5'd0, STOP_FRAMING};
            result_sum1      <= best_sum1;
            result_sum2      <= best_sum2;
        end else begin
            eval_done     <= 1'b0;
            result_valid  <= 1'b0;
            inverse_start <= 1'b0;

            // Read addresses
            if (xs_rd_en || wb_rd_en) begin
                read_address <= read_address + 7'd1;
                if (read_address == read_last) begin
                    xs_rd_en <= 1'b0;
                    wb_rd_en <= 1'b0;
                end
            end

            if (read_valid) begin
                receive_count <= receive_count + 7'd1;
            end

            if (run_start) begin
                evaluated      <= 4'd0;
                rate           <= cfg_rate_init;
                xs_current     <= 1'b0;
                best_rate      <= cfg_rate_init;
                best_drift     <= 16'd0;
                best_sum1      <= 32'd0;
                best_sum2      <= 48'd0;
                best_iteration <= 4'd0;
            end

            case (state)
                STATE_IDLE: begin
                    if (eval_start) begin
                        state         <= STATE_MAGNITUDE;
                        xs_rd_en      <= 1'b1;
                        read_address  <= 7'd0;
                        read_last     <= 7'd127;
                        receive_count <= 7'd0;
                    end
                end

                STATE_MAGNITUDE: begin
                    if (read_valid && receive_count == 7'd127) begin
                        state <= STATE_SCALE;
                    end
                end

                STATE_SCALE: begin
                    state         <= STATE_SPECTRUM;
                    xs_rd_en      <= 1'b1;
                    read_address  <= 7'd0;
                    read_last     <= 7'd127;
                end

                STATE_SPECTRUM: begin
                    if (conjugate_flush) begin
                        state      <= STATE_SETTLE;
                        wait_count <= 2'd3;
                    end
                end

                // Lets the last spectrum writes land before the transform reads them
                STATE_SETTLE: begin
                    wait_count <= wait_count - 2'd1;
                    if (wait_count == 2'd0) begin
                        state         <= STATE_INVERSE;
                        inverse_start <= 1'b1;
                    end
                end

                STATE_INVERSE: begin
                    if (inverse_done) begin
                        state      <= STATE_RESUME;
                        wait_count <= 2'd1;
                    end
                end

                STATE_RESUME: begin
                    wait_count <= wait_count - 2'd1;
                    if (wait_count == 2'd0) begin
                        state         <= STATE_LAGS;
                        wb_rd_en      <= 1'b1;
                        read_address  <= 7'd111;
                        read_last     <= 7'd16;
                        receive_count <= 7'd0;
                    end
                end

                STATE_LAGS: begin
                    if (read_valid && receive_count == 7'd33) begin
                        state       <= STATE_DIVIDE;
                        divide_step <= 4'd0;
                    end
                end

                STATE_DIVIDE: begin
                    divide_step <= divide_step + 4'd1;
                    if (divide_step == 4'd8) begin
                        state <= STATE_DRIFT;
                    end
                end

                STATE_DRIFT: begin
                    state <= STATE_PRODUCT;
                end

                // The contrast products are done long before this point
                STATE_PRODUCT: begin
                    if (start_rate) begin
                        state <= STATE_RATE;
                    end
                end

                STATE_RATE: begin
                    if (multiply_finished) begin
                        state <= STATE_DECIDE;
                    end
                end

                // The decision is the cycle that ends the iteration, so an abort before it drops the iteration
                STATE_DECIDE: begin
                    state         <= STATE_FINISH;
                    evaluated     <= iteration;
                    eval_done     <= 1'b1;
                    eval_continue <= ~stopping;
                    if (becomes_best) begin
                        best_rate      <= rate;
                        best_drift     <= drift;
                        best_sum1      <= sum1;
                        best_sum2      <= sum2;
                        best_iteration <= iteration;
                        xs_current     <= ~xs_current;
                    end
                    if (stopping) begin
                        result_valid <= 1'b1;
                        if (stop_contrast) begin
                            res_data    <= {best_rate, best_drift, iteration, best_iteration, 5'd0, stop_code};
                            result_sum1 <= best_sum1;
                            result_sum2 <= best_sum2;
                        end else begin
                            res_data    <= {rate, drift, iteration, iteration, 5'd0, stop_code};
                            result_sum1 <= sum1;
                            result_sum2 <= sum2;
                        end
                    end else begin
                        rate <= rate + product[39:8];
                    end
                end

                STATE_FINISH: begin
                    state <= STATE_IDLE;
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // Read data, three cycles after the request
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pipe  <= 3'd0;
            read_valid <= 1'b0;
        end else if (abort) begin
            read_pipe  <= 3'd0;
            read_valid <= 1'b0;
        end else begin
            read_pipe  <= {read_pipe[1:0], xs_rd_en | wb_rd_en};
            read_valid <= read_pipe[2];
        end
    end

    always @(posedge gated_clk) begin
        if (read_pipe[2]) begin
            read_data <= (state == STATE_LAGS) ? wb_rd_data : xs_rd_data;
        end
    end

    // Normalization shift from the bit length of the largest magnitude
    wire [5:0] magnitude_length;

    assign magnitude_length = bit_length(magnitude_bits);

    always @(posedge gated_clk) begin
        if (state == STATE_IDLE) begin
            magnitude_bits <= 32'd0;
        end else if (state == STATE_MAGNITUDE && read_valid) begin
            magnitude_bits <= magnitude_bits | read_magnitude;
        end

        if (state == STATE_SCALE) begin
            shift <= (magnitude_length > 6'd15) ? (magnitude_length[4:0] - 5'd15) : 5'd0;
        end
    end

    // Spectrum pipeline: scale, round and saturate, then write
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            scaled_valid     <= 1'b0;
            normalized_valid <= 1'b0;
            conjugate_flush  <= 1'b0;
            word_count       <= 7'd0;
            wb_wr_en         <= 1'b0;
        end else if (abort) begin
            scaled_valid     <= 1'b0;
            normalized_valid <= 1'b0;
            conjugate_flush  <= 1'b0;
            wb_wr_en         <= 1'b0;
        end else begin
            scaled_valid     <= read_valid & (state == STATE_SPECTRUM);
            normalized_valid <= scaled_valid;
            wb_wr_en         <= 1'b0;
            conjugate_flush  <= 1'b0;

            if (state == STATE_IDLE) begin
                word_count <= 7'd0;
            end

            if (normalized_valid) begin
                word_count <= word_count + 7'd1;
                if (word_count == 7'd127) begin
                    conjugate_flush <= 1'b1;
                end
                if (word_count <= 7'd1 || word_count[0] || word_count >= 7'd4) begin
                    wb_wr_en <= 1'b1;
                end
            end else if (conjugate_flush) begin
                wb_wr_en <= 1'b1;
            end
        end
    end

    // Words 0 and 1 are the real bins 0 and 64; then each bin k gives P[k] and its mirror P[128 - k]
    always @(posedge gated_clk) begin
        if (read_valid) begin
            scaled <= shifted[17:0];
        end

        if (scaled_valid) begin
            normalized <= saturated;
        end

        if (normalized_valid) begin
            if (word_count <= 7'd1) begin
                wb_wr_pos  <= {6'd0, word_count[0]};
                wb_wr_data <= {normalized, 16'd0};
            end else if (word_count[0]) begin
                wb_wr_pos      <= bitrev7(bin);
                wb_wr_data     <= {real_hold, normalized};
                conjugate_pos  <= bitrev7(mirror_bin);
                conjugate_data <= {real_hold, negated};
            end else begin
                real_hold  <= normalized;
                wb_wr_pos  <= conjugate_pos;
                wb_wr_data <= conjugate_data;
            end
        end else if (conjugate_flush) begin
            wb_wr_pos  <= conjugate_pos;
            wb_wr_data <= conjugate_data;
        end
    end

    // Lags -17 to 16: map words for -16 to 15, peak search with the lowest lag on a tie
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            map_wr_en    <= 1'b0;
            plus_pending <= 1'b0;
        end else if (abort) begin
            map_wr_en    <= 1'b0;
            plus_pending <= 1'b0;
        end else begin
            map_wr_en <= read_valid & (state == STATE_LAGS) & lag_in_window;
            if (read_valid && state == STATE_LAGS) begin
                if (lag_in_window && (lag_first || lag_above)) begin
                    plus_pending <= 1'b1;
                end else if (plus_pending) begin
                    plus_pending <= 1'b0;
                end
            end
        end
    end

    always @(posedge gated_clk) begin
        if (read_valid && state == STATE_LAGS) begin
            previous_real <= lag_real;
            map_wr_addr   <= {evaluated[2:0], receive_count[4:0] - 5'd1};
            map_wr_data   <= read_data;
            if (lag_in_window && (lag_first || lag_above)) begin
                peak_value  <= lag_real;
                minus_value <= previous_real;
                peak_lag    <= receive_count[4:0] - 5'd17;
            end else if (plus_pending) begin
                plus_value <= lag_real;
            end
        end
    end

    // Interpolation: two set-up steps, then seven restoring division steps for f = 128 N / D
    always @(posedge gated_clk) begin
        if (state == STATE_DIVIDE) begin
            if (divide_step == 4'd0) begin
                difference_minus <= {peak_value[15], peak_value} - {minus_value[15], minus_value};
                difference_plus  <= {peak_value[15], peak_value} - {plus_value[15], plus_value};
            end else if (divide_step == 4'd1) begin
                has_peak           <= ~difference_minus[16] & (difference_minus != 17'd0)
                                    & ~difference_plus[16] & (difference_plus != 17'd0);
                divisor            <= {difference_minus[16], difference_minus}
                                    + {difference_plus[16], difference_plus};
                numerator_positive <= ~numerator_forward[17] & (numerator_forward != 18'd0);
                remainder          <= numerator_forward[17] ? numerator_backward : numerator_forward;
                quotient           <= 7'd0;
            end else begin
                if (remainder_trial[18]) begin
                    remainder <= remainder_double[17:0];
                    quotient  <= {quotient[5:0], 1'b0};
                end else begin
                    remainder <= remainder_trial[17:0];
                    quotient  <= {quotient[5:0], 1'b1};
                end
            end
        end

        if (state == STATE_DRIFT) begin
            drift <= has_peak ? drift_sum : 16'd0;
        end
    end

    // Shared multiplier: S1 squares and their products with S2 for the contrast, a serial comparison of the
    // two products from the least significant bit, then the rate step
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            multiply_op    <= MULTIPLY_IDLE;
            multiply_count <= 7'd0;
            rising         <= 1'b0;
        end else if (abort) begin
            multiply_op    <= MULTIPLY_IDLE;
        end else if (start_contrast) begin
            multiply_op    <= MULTIPLY_SQUARE_BEST;
            multiply_count <= 7'd0;
            rising         <= 1'b0;
        end else if (start_rate) begin
            multiply_op    <= MULTIPLY_RATE;
            multiply_count <= 7'd0;
        end else if (multiply_stepping) begin
            multiply_count <= multiply_count + 7'd1;
            if (multiply_op == MULTIPLY_COMPARE && left_product[0] != product[0]) begin
                rising <= left_product[0];
            end
        end else if (multiply_finished) begin
            multiply_count <= 7'd0;
            case (multiply_op)
                MULTIPLY_SQUARE_BEST: begin
                    multiply_op <= MULTIPLY_LEFT;
                end
                MULTIPLY_LEFT: begin
                    multiply_op <= MULTIPLY_SQUARE_CURRENT;
                end
                MULTIPLY_SQUARE_CURRENT: begin
                    multiply_op <= MULTIPLY_RIGHT;
                end
                MULTIPLY_RIGHT: begin
                    multiply_op <= MULTIPLY_COMPARE;
                end
                default: begin
                    multiply_op <= MULTIPLY_IDLE;
                end
            endcase
        end
    end

    always @(posedge gated_clk) begin
        if (start_contrast) begin
            multiplicand <= {32'd0, best_sum1};
            product      <= {80'd0, best_sum1};
        end else if (start_rate) begin
            multiplicand <= {{32{cfg_rate_gain[31]}}, cfg_rate_gain};
            product      <= {64'd0, {32{drift[15]}}, drift};
        end else if (multiply_stepping) begin
            product <= product_step;
            if (multiply_op == MULTIPLY_COMPARE) begin
                left_product <= {1'b0, left_product[111:1]};
            end
        end else if (multiply_finished) begin
            case (multiply_op)
                MULTIPLY_SQUARE_BEST: begin
                    multiplicand <= product[63:0];
                    product      <= {64'd0, sum2};
                end
                MULTIPLY_LEFT: begin
                    left_product <= product;
                    multiplicand <= {32'd0, sum1};
                    product      <= {80'd0, sum1};
                end
                MULTIPLY_SQUARE_CURRENT: begin
                    multiplicand <= product[63:0];
                    product      <= {64'd0, best_sum2};
                end
                MULTIPLY_RIGHT: begin
                    multiplicand <= 64'd0;
                end
                default: begin
                end
            endcase
        end
    end

endmodule
