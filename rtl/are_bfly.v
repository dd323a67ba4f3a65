// Radix-2 butterfly of the transform engine
//
// The operands and the Booth digits of the twiddle are registered at edge 2, the twiddle products are held as
// carry-save pairs at edge 3, and edge 4 holds both rounded and saturated results. The multiplier is written
// out as partial products and carry-save adders, because the pipeline cuts it before its final adder. Edge 5
// holds the results again with the sums of their squares in carry-save form, and the intensity adder, the
// INT_SHIFT shift and the saturation follow it in front of the engine's bank write registers.
module are_bfly (
    input  wire        clk,

    input  wire [31:0] operand_a,
    input  wire [31:0] operand_b,
    input  wire [15:0] twiddle_cosine,
    input  wire [15:0] twiddle_sine,
    input  wire        conjugate,
    input  wire [4:0]  int_shift,

    output reg  [31:0] result_a,
    output reg  [31:0] result_b,
    output wire [14:0] intensity_a,
    output wire [14:0] intensity_b
);

    // Sign-extension constants of the sixteen partial product rows, less one for the rounding at edge 4
    localparam [32:0] ROW_CONSTANT = 33'h0 - 33'h0_AAAA_0000 - 33'd1;

    // Flips the sign of every Booth digit
    localparam [23:0] NEGATE_DIGITS = {8{3'b100}};

    // Carry-save trees: every tree takes TREE_ROWS rows and reduces three rows into two per level
    localparam TREE_ROWS = 18;
    localparam TREE_WIDTH = 33;

    function automatic integer rows_after;
        input integer count;
        begin
            rows_after = 2 * (count / 3) + count % 3;
        end
    endfunction

    function automatic integer level_rows;
        input integer level;
        integer n;
        begin
            level_rows = TREE_ROWS;
            for (n = 0; n < level; n = n + 1) begin
                level_rows = rows_after(level_rows);
            end
        end
    endfunction

    function automatic integer level_base;
        input integer level;
        integer n;
        begin
            level_base = 0;
            for (n = 0; n < level; n = n + 1) begin
                level_base = level_base + level_rows(n);
            end
        end
    endfunction

    function automatic integer level_count;
        input integer count;
        begin
            level_count = 0;
            while (count > 2) begin
                count = rows_after(count);
                level_count = level_count + 1;
            end
        end
    endfunction

    localparam TREE_LEVELS = level_count(TREE_ROWS);
    localparam TREE_NODES = level_base(TREE_LEVELS) + 2;

    // Radix-4 Booth digits {negative, double, single} of a 16-bit signed value, digit i in bits 3i + 2 .. 3i
    function automatic [23:0] booth_digits;
        input [15:0] value;
        integer i;
        reg [16:0] padded;
        reg [2:0] bits;
        begin
            padded = {value, 1'b0};
            for (i = 0; i < 8; i = i + 1) begin
                bits = padded[2*i +: 3];
                booth_digits[3*i + 2] = bits[2];
                booth_digits[3*i + 1] = (bits == 3'b100) || (bits == 3'b011);
                booth_digits[3*i] = bits[1] ^ bits[0];
            end
        end
    endfunction

    // Partial product of one digit with its sign bit inverted, which the row constant balances
    function automatic [16:0] booth_row;
        input [15:0] multiplicand;
        input [2:0] digit;
        reg [16:0] selected;
        begin
            selected = ({17{digit[0]}} & {multiplicand[15], multiplicand}) | ({17{digit[1]}} & {multiplicand, 1'b0});
            booth_row = selected ^ {17{digit[2]}};
            booth_row[16] = ~booth_row[16];
        end
    endfunction

    // Eight rows of one product at their places, each negative digit's +1 in the free bits of the next row
    function automatic [8*33-1:0] product_rows;
        input [15:0] multiplicand;
        input [23:0] digits;
        integer i;
        begin
            product_rows = {8*33{1'b0}};
            for (i = 0; i < 8; i = i + 1) begin
                product_rows[33*i +: 33] = {16'd0, booth_row(multiplicand, digits[3*i +: 3])} << (2 * i);
            end
            for (i = 1; i < 8; i = i + 1) begin
                product_rows[33*i + 2*i - 2] = digits[3*i - 1];
            end
        end
    endfunction

    // Row constant with the +1 of the last digit of both products
    function automatic [32:0] constant_row;
        input first_negative;
        input second_negative;
        begin
            constant_row = ROW_CONSTANT + ({32'd0, first_negative} << 14) + ({32'd0, second_negative} << 14);
        end
    endfunction

    // sat16(x >>> 16) of a 33-bit sum, held as the sign and the low 15 bits inverted for a negative value,
    // which is the form the squares start from. Both saturated values have all low bits set in that form.
    function automatic [15:0] round_saturate;
        input [32:0] x;
        begin
            if (x[32] != x[31]) begin
                round_saturate = {x[32], 15'h7fff};
            end else begin
                round_saturate = {x[32], x[30:16] ^ {15{x[32]}}};
            end
        end
    endfunction

    // Two's complement of both parts from their signs and inverted low bits
    function automatic [31:0] restore_parts;
        input [31:0] value;
        begin
            restore_parts = {value[31], value[30:16] ^ {15{value[31]}}, value[15], value[14:0] ^ {15{value[15]}}};
        end
    endfunction

    // First operand scaled by 2^15, with 2^15 - 1 of the rounding in its free low bits
    function automatic [32:0] scaled_operand;
        input [15:0] value;
        begin
            scaled_operand = {{2{value[15]}}, value, 15'h7fff};
        end
    endfunction

    // x + y + z + 2 with one carry-save level, the two ones in the free carry bit and the carry-in
    function automatic [32:0] add_three;
        input [32:0] x;
        input [32:0] y;
        input [32:0] z;
        reg [32:0] sum;
        reg [32:0] carry;
        begin
            sum = x ^ y ^ z;
            carry = (x & y) | (x & z) | (y & z);
            add_three = sum + {carry[31:0], 1'b1} + 33'd1;
        end
    endfunction

    // Square of a 16-bit signed value in nine rows, from its sign and low bits y (inverted for a negative
    // value): x^2 = y^2 + 2y + 1 for a negative x. The folded array of y^2 packs into eight rows, the pairs of
    // distance d in row 0 (with the diagonal) for d = 2, in row (d + 1) / 2 for odd d and d / 2 - 1 for even d.
    function automatic [9*32-1:0] square_rows;
        input [15:0] value;
        integer i;
        integer j;
        integer distance;
        integer row;
        reg negative;
        reg [14:0] y;
        begin
            negative = value[15];
            y = value[14:0];
            square_rows = {9*32{1'b0}};
            for (i = 0; i < 15; i = i + 1) begin
                square_rows[2*i] = y[i];
                for (j = i + 1; j < 15; j = j + 1) begin
                    distance = j - i;
                    row = (distance % 2 == 1) ? (distance + 1) / 2 : distance / 2 - 1;
                    square_rows[32*row + i + j + 1] = y[i] & y[j];
                end
            end
            square_rows[32*8 +: 16] = {y & {15{negative}}, negative};
        end
    endfunction

    // min(32767, (sum of squares) >> INT_SHIFT); the saturation test masks the sum instead of shifting it
    function automatic [14:0] scaled_intensity;
        input [31:0] sum;
        input [4:0] shift;
        reg [31:0] shifted;
        reg [31:0] overflow_mask;
        begin
            shifted = sum >> shift;
            overflow_mask = {32{1'b1}} << ({1'b0, shift} + 6'd15);
            scaled_intensity = |(sum & overflow_mask) ? 15'h7fff : shifted[14:0];
        end
    endfunction

    // Edge 2: operands and twiddle digits
    reg [15:0] a_re_2;
    reg [15:0] a_im_2;
    reg [15:0] b_re_2;
    reg [15:0] b_im_2;
    reg [23:0] cosine_digits_2;
    reg [23:0] sine_digits_2;

    always @(posedge clk) begin
        a_re_2 <= operand_a[31:16];
        a_im_2 <= operand_a[15:0];
        b_re_2 <= operand_b[31:16];
        b_im_2 <= operand_b[15:0];
        cosine_digits_2 <= booth_digits(twiddle_cosine);
        sine_digits_2 <= booth_digits(twiddle_sine) ^ (conjugate ? 24'd0 : NEGATE_DIGITS);
    end

    // Carry-save trees of the twiddle products (0 and 1) and of the sums of squares (2 and 3)
    wire [4*TREE_ROWS*TREE_WIDTH-1:0] tree_rows;
    wire [4*TREE_WIDTH-1:0] tree_sum;
    wire [4*TREE_WIDTH-1:0] tree_carry;

    genvar tree;
    genvar row;
    genvar level;
    genvar group;

    for (tree = 0; tree < 4; tree = tree + 1) begin : trees
        wire [TREE_WIDTH-1:0] node [0:TREE_NODES-1];

        for (row = 0; row < TREE_ROWS; row = row + 1) begin : operands
            assign node[row] = tree_rows[TREE_ROWS*TREE_WIDTH*tree + TREE_WIDTH*row +: TREE_WIDTH];
        end

        for (level = 0; level < TREE_LEVELS; level = level + 1) begin : levels
            localparam IN = level_base(level);
            localparam OUT = level_base(level + 1);
            localparam COUNT = level_rows(level);

            for (group = 0; group < COUNT / 3; group = group + 1) begin : adders
                wire [TREE_WIDTH-1:0] x;
                wire [TREE_WIDTH-1:0] y;
                wire [TREE_WIDTH-1:0] z;

                assign x = node[IN + 3*group];
                assign y = node[IN + 3*group + 1];
                assign z = node[IN + 3*group + 2];
                assign node[OUT + 2*group] = x ^ y ^ z;
                assign node[OUT + 2*group + 1] = {(x[TREE_WIDTH-2:0] & y[TREE_WIDTH-2:0]) | (x[TREE_WIDTH-2:0] & z[TREE_WIDTH-2:0]) | (y[TREE_WIDTH-2:0] & z[TREE_WIDTH-2:0]), 1'b0};
            end

            for (group = 0; group < COUNT % 3; group = group + 1) begin : passes
                assign node[OUT + 2*(COUNT/3) + group] = node[IN + 3*(COUNT/3) + group];
            end
        end

        assign tree_sum[TREE_WIDTH*tree +: TREE_WIDTH] = node[TREE_NODES-2];
        assign tree_carry[TREE_WIDTH*tree +: TREE_WIDTH] = node[TREE_NODES-1];
    end

    // Stage 3: t = b w as carry-save pairs, t_re = b_re w_re - b_im w_im, t_im = b_re w_im + b_im w_re
    wire [23:0] negated_sine_digits;
    wire [17*33-1:0] t_re_rows;
    wire [17*33-1:0] t_im_rows;
    wire [32:0] t_re_sum;
    wire [32:0] t_re_carry;
    wire [32:0] t_im_sum;
    wire [32:0] t_im_carry;

    assign negated_sine_digits = sine_digits_2 ^ NEGATE_DIGITS;

    assign t_re_rows = {
        constant_row(cosine_digits_2[23], negated_sine_digits[23]),
        product_rows(b_im_2, negated_sine_digits),
        product_rows(b_re_2, cosine_digits_2)
    };

    assign t_im_rows = {
        constant_row(sine_digits_2[23], cosine_digits_2[23]),
        product_rows(b_im_2, cosine_digits_2),
        product_rows(b_re_2, sine_digits_2)
    };

    assign tree_rows[0 +: TREE_ROWS*TREE_WIDTH] = {33'd0, t_re_rows};
    assign tree_rows[TREE_ROWS*TREE_WIDTH +: TREE_ROWS*TREE_WIDTH] = {33'd0, t_im_rows};
    assign t_re_sum = tree_sum[0 +: 33];
    assign t_re_carry = tree_carry[0 +: 33];
    assign t_im_sum = tree_sum[33 +: 33];
    assign t_im_carry = tree_carry[33 +: 33];

    // Edge 3
    reg [32:0] t_re_sum_3;
    reg [32:0] t_re_carry_3;
    reg [32:0] t_im_sum_3;
    reg [32:0] t_im_carry_3;
    reg [15:0] a_re_3;
    reg [15:0] a_im_3;

    always @(posedge clk) begin
        t_re_sum_3 <= t_re_sum;
        t_re_carry_3 <= t_re_carry;
        t_im_sum_3 <= t_im_sum;
        t_im_carry_3 <= t_im_carry;
        a_re_3 <= a_re_2;
        a_im_3 <= a_im_2;
    end

    // Stage 4: a' = sat16((a 2^15 + t + 2^15) >>> 16), b' = sat16((a 2^15 - t + 2^15) >>> 16)
    wire [32:0] top_re;
    wire [32:0] top_im;
    wire [32:0] bottom_re;
    wire [32:0] bottom_im;

    assign top_re = add_three(scaled_operand(a_re_3), t_re_sum_3, t_re_carry_3);
    assign top_im = add_three(scaled_operand(a_im_3), t_im_sum_3, t_im_carry_3);
    assign bottom_re = add_three(scaled_operand(a_re_3), ~t_re_sum_3, ~t_re_carry_3);
    assign bottom_im = add_three(scaled_operand(a_im_3), ~t_im_sum_3, ~t_im_carry_3);

    // Edge 4, both parts as sign and inverted low bits
    reg [31:0] top_4;
    reg [31:0] bottom_4;

    always @(posedge clk) begin
        top_4 <= {round_saturate(top_re), round_saturate(top_im)};
        bottom_4 <= {round_saturate(bottom_re), round_saturate(bottom_im)};
    end

    // Stage 5: sums of squares of both results as carry-save pairs
    wire [18*32-1:0] top_square_rows;
    wire [18*32-1:0] bottom_square_rows;
    wire [31:0] top_square_sum;
    wire [31:0] top_square_carry;
    wire [31:0] bottom_square_sum;
    wire [31:0] bottom_square_carry;

    assign top_square_rows = {square_rows(top_4[15:0]), square_rows(top_4[31:16])};
    assign bottom_square_rows = {square_rows(bottom_4[15:0]), square_rows(bottom_4[31:16])};

    for (row = 0; row < TREE_ROWS; row = row + 1) begin : square_rows_widened
        assign tree_rows[2*TREE_ROWS*TREE_WIDTH + TREE_WIDTH*row +: TREE_WIDTH] = {1'b0, top_square_rows[32*row +: 32]};
        assign tree_rows[3*TREE_ROWS*TREE_WIDTH + TREE_WIDTH*row +: TREE_WIDTH] = {1'b0, bottom_square_rows[32*row +: 32]};
    end

    assign top_square_sum = tree_sum[66 +: 32];
    assign top_square_carry = tree_carry[66 +: 32];
    assign bottom_square_sum = tree_sum[99 +: 32];
    assign bottom_square_carry = tree_carry[99 +: 32];

    // Edge 5
    reg [31:0] top_square_sum_5;
    reg [31:0] top_square_carry_5;
    reg [31:0] bottom_square_sum_5;
    reg [31:0] bottom_square_carry_5;

    always @(posedge clk) begin
        result_a <= restore_parts(top_4);
        result_b <= restore_parts(bottom_4);
        top_square_sum_5 <= top_square_sum;
        top_square_carry_5 <= top_square_carry;
        bottom_square_sum_5 <= bottom_square_sum;
        bottom_square_carry_5 <= bottom_square_carry;
    end

    // Stage 6: intensities, registered by the engine with the bank writes
    assign intensity_a = scaled_intensity(top_square_sum_5 + top_square_carry_5, int_shift);
    assign intensity_b = scaled_intensity(bottom_square_sum_5 + bottom_square_carry_5, int_shift);

endmodule
