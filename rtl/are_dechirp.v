// Dechirp lanes and the first radix-2 stage
//
// Each lane takes one sample of an input-buffer pair, looks up the cosine and sine of its quadratic phase
// rate * m * m, and multiplies the sample by the conjugate phasor. The input buffer delivers each look's pairs
// in natural sample order, so the phase follows the exact recurrence phase += step, step += 2 * rate from a
// start value at the first pair of each look. The first radix-2 stage then combines the two samples of a pair
// into the even and odd positions of their look, which go to the working banks.
module are_dechirp #(
    parameter BUTTERFLIES = 2
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        abort,

    input  wire [31:0] rate,
    input  wire        slot,

    input  wire        pair_valid,
    input  wire [6:0]  pair_index,
    input  wire [31:0] pair_a,
    input  wire [31:0] pair_b,

    output reg         wr_valid,
    output reg         wr_look,
    output reg  [7:0]  wr_addr,
    output reg  [31:0] wr_data_even,
    output reg  [31:0] wr_data_odd,
    output reg         load_done
);

    localparam LANES = (BUTTERFLIES == 1) ? 1 : 2;

    // Stages from the lane input to the registered lane result
    localparam DEPTH = 4;

    // Rows of the complex product trees
    localparam PRODUCT_ROWS = 17;
    localparam PRODUCT_KEPT = 3;

    `include "rtl/are_booth.vh"

    // Partial product of one digit at its place, with the +1 of the negative digit below
    // The row's sign bit is inverted instead of extended, and the constant row carries the extensions.
    function automatic [31:0] booth_row;
        input [15:0] value;
        input [2:0] digit;
        input lower_negative;
        input integer place;
        reg [16:0] multiple;
        reg [16:0] selected;
        begin
            multiple = digit[1] ? {value, 1'b0} : (digit[0] ? {value[15], value} : 17'd0);
            selected = digit[2] ? ~multiple : multiple;
            booth_row = {15'd0, ~selected[16], selected[15:0]} << (2 * place);
            if (place > 0) begin
                booth_row = booth_row | ({31'd0, lower_negative} << (2 * place - 2));
            end
        end
    endfunction

    function automatic [15:0] sat16;
        input [16:0] value;
        begin
            if (value[16] != value[15]) begin
                sat16 = {value[16], {15{~value[16]}}};
            end else begin
                sat16 = value[15:0];
            end
        end
    endfunction

    // Start values at r = 0 of each look. The step is rate * (2 m + 1), with m = -128 or 0 for lane a
    // (n = 128 L + r) and m = -64 or 64 for lane b (n = 128 L + 64 + r).
    wire [31:0] start_phase_a [0:1];
    wire [31:0] start_phase_b [0:1];
    wire [31:0] start_step_a [0:1];
    wire [31:0] start_step_b [0:1];
    wire [31:0] double_rate;

    assign start_phase_a[0] = rate << 14;
    assign start_phase_a[1] = 32'd0;
    assign start_phase_b[0] = rate << 12;
    assign start_phase_b[1] = rate << 12;
    assign start_step_a[0] = rate - (rate << 8);
    assign start_step_a[1] = rate;
    assign start_step_b[0] = rate - (rate << 7);
    assign start_step_b[1] = rate + (rate << 7);
    assign double_rate = rate << 1;

    // Phase generators, one for the a samples and one for the b samples
    reg  [31:0] phase_a;
    reg  [31:0] phase_b;
    reg  [31:0] step_a;
    reg  [31:0] step_b;
    wire        advance_a;
    wire        advance_b;
    wire        start_a;
    wire        start_b;
    wire        look_a;
    wire        look_b;

    always @(posedge clk) begin
        if (advance_a) begin
            phase_a <= start_a ? start_phase_a[look_a] : phase_a + step_a;
            step_a <= start_a ? start_step_a[look_a] : step_a + double_rate;
        end
        if (advance_b) begin
            phase_b <= start_b ? start_phase_b[look_b] : phase_b + step_b;
            step_b <= start_b ? start_step_b[look_b] : step_b + double_rate;
        end
    end

    // Lane inputs
    wire        lane_valid;
    wire        lane_second;
    wire [6:0]  lane_index;
    wire [31:0] lane_sample [0:LANES-1];
    wire [31:0] lane_phase [0:LANES-1];

    // Control pipeline, stage k in bit k - 1
    reg [DEPTH-1:0]   valid_pipe;
    reg [7*DEPTH-1:0] index_pipe;
    reg [DEPTH-1:0]   second_pipe;

    wire [16:0] lane_re [0:LANES-1];
    wire [16:0] lane_im [0:LANES-1];

    generate
        if (LANES == 2) begin : two_lanes
            assign advance_a = pair_valid;
            assign advance_b = pair_valid;
            assign start_a = (pair_index[5:0] == 6'd0);
            assign start_b = (pair_index[5:0] == 6'd0);
            assign look_a = pair_index[6];
            assign look_b = pair_index[6];

            assign lane_valid = pair_valid;
            assign lane_second = 1'b0;
            assign lane_index = pair_index;
            assign lane_sample[0] = pair_a;
            assign lane_sample[1] = pair_b;
            assign lane_phase[0] = phase_a;
            assign lane_phase[1] = phase_b;
        end else begin : one_lane
            // Sample b follows sample a one cycle later, since pairs arrive every other cycle
            reg        second;
            reg        phase_second;
            reg [6:0]  held_index;
            reg [31:0] held_b;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    second <= 1'b0;
                end else begin
                    second <= pair_valid & ~abort;
                end
            end

            always @(posedge clk) begin
                held_index <= pair_index;
                held_b <= pair_b;
                phase_second <= second;
            end

            assign advance_a = pair_valid;
            assign advance_b = second;
            assign start_a = (pair_index[5:0] == 6'd0);
            assign start_b = (held_index[5:0] == 6'd0);
            assign look_a = pair_index[6];
            assign look_b = held_index[6];

            assign lane_valid = pair_valid | second;
            assign lane_second = second;
            assign lane_index = second ? held_index : pair_index;
            assign lane_sample[0] = second ? held_b : pair_a;
            assign lane_phase[0] = phase_second ? phase_b : phase_a;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe <= {DEPTH{1'b0}};
        end else if (abort) begin
            valid_pipe <= {DEPTH{1'b0}};
        end else begin
            valid_pipe <= {valid_pipe[DEPTH-2:0], lane_valid};
        end
    end

    always @(posedge clk) begin
        index_pipe <= {index_pipe[7*(DEPTH-1)-1:0], lane_index};
        second_pipe <= {second_pipe[DEPTH-2:0], lane_second};
    end

    genvar lane;
    genvar row;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes

            // Stage 1: phase of this sample from its generator
            reg  [31:0] sample1;

            always @(posedge clk) begin
                sample1 <= lane_sample[lane];
            end

            // Stage 2: table look-up from the top ten phase bits, Booth digits of the sample
            wire [15:0] table_cosine;
            wire [15:0] table_sine;
            reg  [15:0] cosine;
            reg  [15:0] sine;
            reg  [23:0] digits_re;
            reg  [23:0] digits_im;

            are_trig_rom u_table (
                .index  (lane_phase[lane][31:22]),
                .cosine (table_cosine),
                .sine   (table_sine)
            );

            always @(posedge clk) begin
                cosine <= table_cosine;
                sine <= table_sine;
                digits_re <= booth_digits(sample1[31:16]);
                digits_im <= booth_digits(sample1[15:0]);
            end

            // Stage 3: complex products reduced to three rows per part
            // y_re = x_re C + x_im S and y_im = x_im C + x_re (-S), where -S flips the sign of the x_re digits.
            wire [23:0] digits_negated;
            wire [31:0] re_tree [0:3*PRODUCT_ROWS-2*PRODUCT_KEPT-1];
            wire [31:0] im_tree [0:3*PRODUCT_ROWS-2*PRODUCT_KEPT-1];
            reg  [32*PRODUCT_KEPT-1:0] re_rows;
            reg  [32*PRODUCT_KEPT-1:0] im_rows;
            integer kept;

            for (row = 0; row < 8; row = row + 1) begin : product_rows
                assign digits_negated[3 * row +: 3] = digits_re[3 * row +: 3] ^ 3'b100;

                if (row == 0) begin : first
                    assign re_tree[row] = booth_row(cosine, digits_re[2:0], 1'b0, 0);
                    assign re_tree[8 + row] = booth_row(sine, digits_im[2:0], 1'b0, 0);
                    assign im_tree[row] = booth_row(cosine, digits_im[2:0], 1'b0, 0);
                    assign im_tree[8 + row] = booth_row(sine, digits_negated[2:0], 1'b0, 0);
                end else begin : other
                    assign re_tree[row] =
                        booth_row(cosine, digits_re[3 * row +: 3], digits_re[3 * row - 1], row);
                    assign re_tree[8 + row] =
                        booth_row(sine, digits_im[3 * row +: 3], digits_im[3 * row - 1], row);
                    assign im_tree[row] =
                        booth_row(cosine, digits_im[3 * row +: 3], digits_im[3 * row - 1], row);
                    assign im_tree[8 + row] =
                        booth_row(sine, digits_negated[3 * row +: 3], digits_negated[3 * row - 1], row);
                end
            end

            // Minus the sign extensions of the sixteen rows (0x5556 << 16 modulo 2^32), the rounding 2^14, and
            // the +1 of both top digits, which share a place
            assign re_tree[16] = {16'h5556, digits_re[23] | digits_im[23], ~(digits_re[23] ^ digits_im[23]), 14'd0};
            assign im_tree[16] = {16'h5556, digits_im[23] | digits_negated[23],
                                  ~(digits_im[23] ^ digits_negated[23]), 14'd0};

            for (row = 0; row < PRODUCT_ROWS - PRODUCT_KEPT; row = row + 1) begin : product_csa
                assign re_tree[PRODUCT_ROWS + 2 * row] =
                    re_tree[3 * row] ^ re_tree[3 * row + 1] ^ re_tree[3 * row + 2];
                assign re_tree[PRODUCT_ROWS + 2 * row + 1] =
                    ((re_tree[3 * row] & re_tree[3 * row + 1]) |
                     (re_tree[3 * row] & re_tree[3 * row + 2]) |
                     (re_tree[3 * row + 1] & re_tree[3 * row + 2])) << 1;
                assign im_tree[PRODUCT_ROWS + 2 * row] =
                    im_tree[3 * row] ^ im_tree[3 * row + 1] ^ im_tree[3 * row + 2];
                assign im_tree[PRODUCT_ROWS + 2 * row + 1] =
                    ((im_tree[3 * row] & im_tree[3 * row + 1]) |
                     (im_tree[3 * row] & im_tree[3 * row + 2]) |
                     (im_tree[3 * row + 1] & im_tree[3 * row + 2])) << 1;
            end

            always @(posedge clk) begin
                for (kept = 0; kept < PRODUCT_KEPT; kept = kept + 1) begin
                    re_rows[32 * kept +: 32] <= re_tree[3 * (PRODUCT_ROWS - PRODUCT_KEPT) + kept];
                    im_rows[32 * kept +: 32] <= im_tree[3 * (PRODUCT_ROWS - PRODUCT_KEPT) + kept];
                end
            end

            // Stage 4: last carry-save level and final add, keeping bits 31 .. 15
            wire [31:0] re_sum;
            wire [31:0] re_carry;
            wire [31:0] im_sum;
            wire [31:0] im_carry;
            wire [31:0] re_total;
            wire [31:0] im_total;
            reg  [16:0] result_re;
            reg  [16:0] result_im;

            assign re_sum = re_rows[31:0] ^ re_rows[63:32] ^ re_rows[95:64];
            assign re_carry = ((re_rows[31:0] & re_rows[63:32]) | (re_rows[31:0] & re_rows[95:64]) |
                               (re_rows[63:32] & re_rows[95:64])) << 1;
            assign im_sum = im_rows[31:0] ^ im_rows[63:32] ^ im_rows[95:64];
            assign im_carry = ((im_rows[31:0] & im_rows[63:32]) | (im_rows[31:0] & im_rows[95:64]) |
                               (im_rows[63:32] & im_rows[95:64])) << 1;
            assign re_total = re_sum + re_carry;
            assign im_total = im_sum + im_carry;

            always @(posedge clk) begin
                result_re <= re_total[31:15];
                result_im <= im_total[31:15];
            end

            assign lane_re[lane] = result_re;
            assign lane_im[lane] = result_im;
        end
    endgenerate

    // Stage 5: saturation and the first radix-2 stage
    wire        result_valid;
    wire        result_second;
    wire [6:0]  result_index;
    wire [15:0] a_re;
    wire [15:0] a_im;
    wire [15:0] b_re;
    wire [15:0] b_im;
    wire        fire;

    assign result_valid = valid_pipe[DEPTH-1];
    assign result_second = second_pipe[DEPTH-1];
    assign result_index = index_pipe[7*DEPTH-1 -: 7];

    generate
        if (LANES == 2) begin : two_results
            assign a_re = sat16(lane_re[0]);
            assign a_im = sat16(lane_im[0]);
            assign b_re = sat16(lane_re[1]);
            assign b_im = sat16(lane_im[1]);
            assign fire = result_valid;
        end else begin : one_result
            reg [15:0] held_re;
            reg [15:0] held_im;

            always @(posedge clk) begin
                if (result_valid & ~result_second) begin
                    held_re <= sat16(lane_re[0]);
                    held_im <= sat16(lane_im[0]);
                end
            end

            assign a_re = held_re;
            assign a_im = held_im;
            assign b_re = sat16(lane_re[0]);
            assign b_im = sat16(lane_im[0]);
            assign fire = result_valid & result_second;
        end
    endgenerate

    wire [16:0] even_re;
    wire [16:0] even_im;
    wire [17:0] odd_re;
    wire [17:0] odd_im;

    assign even_re = {a_re[15], a_re} + {b_re[15], b_re} + 17'd1;
    assign even_im = {a_im[15], a_im} + {b_im[15], b_im} + 17'd1;
    assign odd_re = {{2{a_re[15]}}, a_re} - {{2{b_re[15]}}, b_re} + 18'd1;
    assign odd_im = {{2{a_im[15]}}, a_im} - {{2{b_im[15]}}, b_im} + 18'd1;

    // The difference reaches 32768 for a = 32767 and b = -32768, so the odd output saturates.
    always @(posedge clk) begin
        wr_look <= result_index[6];
        wr_addr <= {slot, 1'b0, result_index[5:0]};
        wr_data_even <= {even_re[16:1], even_im[16:1]};
        wr_data_odd <= {sat16(odd_re[17:1]), sat16(odd_im[17:1])};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_valid <= 1'b0;
            load_done <= 1'b0;
        end else begin
            wr_valid <= fire & ~abort;
            load_done <= fire & ~abort & (result_index == 7'd127);
        end
    end

endmodule
