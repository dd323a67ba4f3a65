// Correlate unit: intensity sums and the cross-spectrum accumulate
//
// The intensities of the last look stage feed the line sum and the block sums S1 and S2. A correlate reads
// F[k] and F[128 - k] of the previous line through the transform engine, forms the product of the two look
// spectra for each bin, and adds it into the current cross-spectrum bank by read-modify-write, one word a
// cycle. A clear writes zeros instead, and the accumulate write enable is the single gate acc_write, on which
// the bright-target rule can add a term.
module are_corr (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        abort,

    input  wire        iteration_start,
    input  wire        clear_start,
    input  wire        corr_start,
    input  wire        corr_slot,
    output reg         corr_done,
    input  wire        line_start,
    input  wire        xs_current,

    input  wire        int_valid,
    input  wire [59:0] int_data,

    output reg         f_rd_en,
    output reg         f_rd_slot,
    output reg  [6:0]  f_rd_pos,
    input  wire [31:0] f_rd_data,

    input  wire        peak_rd_en,
    input  wire [6:0]  peak_rd_addr,
    output wire [31:0] peak_rd_data,

    output wire [31:0] sum1,
    output wire [47:0] sum2,

    output wire [1:0]  xs_p0_we,
    output wire [15:0] xs_p0_addr,
    output wire [63:0] xs_p0_wdata,
    output wire [1:0]  xs_p1_en,
    output wire [15:0] xs_p1_addr,
    input  wire [63:0] xs_p1_rdata
);

    // Rows of the carry-save trees
    localparam PRODUCT_ROWS = 19;
    localparam PRODUCT_KEPT = 4;
    localparam SQUARE_ROWS = 32;
    localparam SQUARE_KEPT = 4;

    `include "rtl/are_booth.vh"

    // Booth digits of a 17-bit look spectrum part, digit i in bits 3i + 2 .. 3i
    function automatic [26:0] booth_digits17;
        input [16:0] value;
        integer i;
        reg [18:0] padded;
        begin
            padded = {value[16], value, 1'b0};
            for (i = 0; i < 9; i = i + 1) begin
                booth_digits17[3 * i +: 3] = booth_digit(padded[2 * i +: 3]);
            end
        end
    endfunction

    // Partial product of one digit at its place, with the +1 of the negative digit below
    // The row's sign bit is inverted instead of extended, and the constant row carries the extensions.
    function automatic [34:0] booth_row;
        input [16:0] value;
        input [2:0] digit;
        input lower_negative;
        input integer place;
        reg [17:0] multiple;
        reg [17:0] selected;
        begin
            multiple = digit[1] ? {value, 1'b0} : (digit[0] ? {value[16], value} : 18'd0);
            selected = digit[2] ? ~multiple : multiple;
            booth_row = {17'd0, ~selected[17], selected[16:0]} << (2 * place);
            if (place > 0) begin
                booth_row = booth_row | ({34'd0, lower_negative} << (2 * place - 2));
            end
        end
    endfunction

    // Square of a 15-bit intensity as eight rows: x_i (2^2i + sum over j > i of x_j 2^(i+j+1)), with
    // rows i and i + 8 packed into one word because they never overlap
    function automatic [31:0] square_row;
        input [14:0] value;
        input integer place;
        reg [31:0] lower;
        reg [31:0] upper;
        begin
            lower = value[place] ? ((32'd1 << (2 * place)) | (({17'd0, value} >> (place + 1)) << (2 * place + 2)))
                                 : 32'd0;
            upper = 32'd0;
            if (place < 7) begin
                upper = value[place + 8] ? ((32'd1 << (2 * place + 16)) |
                                            (({17'd0, value} >> (place + 9)) << (2 * place + 18)))
                                         : 32'd0;
            end
            square_row = lower | upper;
        end
    endfunction

    function automatic [31:0] sat32;
        input [32:0] value;
        begin
            if (value[32] != value[31]) begin
                sat32 = {value[32], {31{~value[32]}}};
            end else begin
                sat32 = value[31:0];
            end
        end
    endfunction

    // Current bank, held locally because it comes from the peak unit
    reg bank;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank <= 1'b0;
        end else begin
            bank <= xs_current;
        end
    end

    // Spectrum reads: step s = 0 reads F[0], s = 1 reads F[64], and s = 2k and 2k + 1 read F[k] and F[128 - k]
    reg  [6:0] read_step;
    wire [6:0] next_step;
    wire [6:0] next_position;

    assign next_step = corr_start ? 7'd0 : read_step + 7'd1;
    assign next_position = next_step[0] ? {1'b1, 6'd0 - next_step[6:1]} : {1'b0, next_step[6:1]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            f_rd_en <= 1'b0;
            f_rd_slot <= 1'b0;
            f_rd_pos <= 7'd0;
            read_step <= 7'd0;
        end else begin
            if (corr_start) begin
                f_rd_slot <= corr_slot;
            end
            f_rd_en <= ~abort & (corr_start | (f_rd_en & (read_step != 7'd127)));
            if (corr_start | f_rd_en) begin
                read_step <= next_step;
                f_rd_pos <= next_position;
            end
        end
    end

    // Step tags follow the reads to their data: valid, second read of a bin, single-read bin (k = 0, 64)
    reg [3:0] tag_valid;
    reg [3:0] tag_odd;
    reg [3:0] tag_single;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= 4'd0;
        end else if (abort) begin
            tag_valid <= 4'd0;
        end else begin
            tag_valid <= {tag_valid[2:0], f_rd_en};
        end
    end

    always @(posedge clk) begin
        tag_odd <= {tag_odd[2:0], read_step[0]};
        tag_single <= {tag_single[2:0], read_step[6:1] == 6'd0};
    end

    // Look spectra of one bin: u0 = (A_re + B_re, A_im - B_im), u1 = (A_im + B_im, B_re - A_re)
    reg  [31:0] spectrum;
    reg  [31:0] first;
    wire [31:0] bin_a;
    wire        bin_complete;
    wire        bin_first;
    wire        bin_second;
    reg  [16:0] u0_re;
    reg  [16:0] u0_im;
    reg  [16:0] u1_re;
    reg  [16:0] u1_im;

    assign bin_complete = tag_valid[3] & (tag_odd[3] | tag_single[3]);
    assign bin_first = tag_valid[3] & ~tag_odd[3] & ~tag_single[3];
    assign bin_second = tag_valid[3] & tag_odd[3] & ~tag_single[3];
    assign bin_a = tag_single[3] ? spectrum : first;

    always @(posedge clk) begin
        spectrum <= f_rd_data;
        if (bin_first) begin
            first <= spectrum;
        end
        if (bin_complete) begin
            u0_re <= {bin_a[31], bin_a[31:16]} + {spectrum[31], spectrum[31:16]};
            u0_im <= {bin_a[15], bin_a[15:0]} - {spectrum[15], spectrum[15:0]};
            u1_re <= {bin_a[15], bin_a[15:0]} + {spectrum[15], spectrum[15:0]};
            u1_im <= {spectrum[31], spectrum[31:16]} - {bin_a[31], bin_a[31:16]};
        end
    end

    // Words of a bin: the real part, then for k = 1 .. 63 the imaginary part in the next cycle
    reg product_valid;
    reg product_imaginary;
    reg imaginary_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_imaginary <= 1'b0;
            imaginary_pending <= 1'b0;
        end else begin
            product_valid <= bin_complete | imaginary_pending;
            product_imaginary <= imaginary_pending;
            imaginary_pending <= bin_second;
        end
    end

    // Product stage 1: P = X1 Y1 + X2 Y2 + 2^7 reduced to four rows, with
    // P_re = u0_re u1_re + u0_im u1_im and P_im = u0_im u1_re + u0_re (-u1_im)
    wire [16:0] factor_1;
    wire [16:0] factor_2;
    wire [26:0] digits_1;
    wire [26:0] digits_2;
    wire [34:0] product_tree [0:3*PRODUCT_ROWS-2*PRODUCT_KEPT-1];
    reg  [35*PRODUCT_KEPT-1:0] product_rows;
    reg  product_rows_valid;
    integer product_kept;

    assign factor_1 = product_imaginary ? u0_im : u0_re;
    assign factor_2 = product_imaginary ? u0_re : u0_im;
    assign digits_1 = booth_digits17(u1_re);
    assign digits_2 = booth_digits17(u1_im) ^ {9{product_imaginary, 2'b00}};

    genvar row;

    generate
        for (row = 0; row < 9; row = row + 1) begin : product_rows_of_digit
            if (row == 0) begin : first_row
                assign product_tree[row] = booth_row(factor_1, digits_1[2:0], 1'b0, 0);
                assign product_tree[9 + row] = booth_row(factor_2, digits_2[2:0], 1'b0, 0);
            end else begin : other_row
                assign product_tree[row] = booth_row(factor_1, digits_1[3 * row +: 3], digits_1[3 * row - 1], row);
                assign product_tree[9 + row] =
                    booth_row(factor_2, digits_2[3 * row +: 3], digits_2[3 * row - 1], row);
            end
        end

        // Minus the sign extensions of the eighteen rows (0xaaab << 18 modulo 2^35), the rounding 2^7, and the
        // +1 of both top digits, which share a place
        assign product_tree[18] = {17'h0aaab, digits_1[26] & digits_2[26], digits_1[26] ^ digits_2[26],
                                   8'd0, 1'b1, 7'd0};

        for (row = 0; row < PRODUCT_ROWS - PRODUCT_KEPT; row = row + 1) begin : product_csa
            assign product_tree[PRODUCT_ROWS + 2 * row] =
                product_tree[3 * row] ^ product_tree[3 * row + 1] ^ product_tree[3 * row + 2];
            assign product_tree[PRODUCT_ROWS + 2 * row + 1] =
                ((product_tree[3 * row] & product_tree[3 * row + 1]) |
                 (product_tree[3 * row] & product_tree[3 * row + 2]) |
                 (product_tree[3 * row + 1] & product_tree[3 * row + 2])) << 1;
        end
    endgenerate

    always @(posedge clk) begin
        for (product_kept = 0; product_kept < PRODUCT_KEPT; product_kept = product_kept + 1) begin
            product_rows[35 * product_kept +: 35] <= product_tree[3 * (PRODUCT_ROWS - PRODUCT_KEPT) + product_kept];
        end
    end

    // Product stage 2: last carry-save levels and final add, T = (P + 2^7) >>> 8
    wire [34:0] level_sum;
    wire [34:0] level_carry;
    wire [34:0] final_sum;
    wire [34:0] final_carry;
    wire [34:0] product;
    reg  [26:0] term;
    reg  [31:0] old_sum;
    reg  term_valid;

    assign level_sum = product_rows[34:0] ^ product_rows[69:35] ^ product_rows[104:70];
    assign level_carry = ((product_rows[34:0] & product_rows[69:35]) | (product_rows[34:0] & product_rows[104:70]) |
                          (product_rows[69:35] & product_rows[104:70])) << 1;
    assign final_sum = level_sum ^ level_carry ^ product_rows[139:105];
    assign final_carry = ((level_sum & level_carry) | (level_sum & product_rows[139:105]) |
                          (level_carry & product_rows[139:105])) << 1;
    assign product = final_sum + final_carry;

    always @(posedge clk) begin
        term <= product[34:8];
        old_sum <= bank ? xs_p1_rdata[63:32] : xs_p1_rdata[31:0];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_rows_valid <= 1'b0;
            term_valid <= 1'b0;
        end else begin
            product_rows_valid <= product_valid;
            term_valid <= product_rows_valid;
        end
    end

    // Bank reads: the old sum of each word two cycles ahead of its add, or the peak unit's read
    wire accumulate_read;
    reg  read_en;
    reg  [6:0] read_addr;

    assign accumulate_read = (tag_valid[2] & (tag_odd[2] | tag_single[2])) | bin_second;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_en <= 1'b0;
            read_addr <= 7'd0;
        end else begin
            read_en <= peak_rd_en | accumulate_read;
            if (peak_rd_en) begin
                read_addr <= peak_rd_addr;
            end else if (corr_start) begin
                read_addr <= 7'd127;
            end else if (accumulate_read) begin
                read_addr <= read_addr + 7'd1;
            end
        end
    end

    assign xs_p1_en = {read_en & bank, read_en & ~bank};
    assign xs_p1_addr = {1'b0, read_addr, 1'b0, read_addr};
    assign peak_rd_data = bank ? xs_p1_rdata[63:32] : xs_p1_rdata[31:0];

    // Bank writes: the saturated sum, or zero during a clear
    reg        clear_write;
    reg        acc_write_request;
    reg        acc_line_keep;
    reg  [6:0] write_addr;
    reg  [31:0] write_data;

    (* keep *) wire acc_write;

    assign acc_write = acc_write_request & acc_line_keep;

    wire        clear_next;
    wire [32:0] total;

    assign clear_next = ~abort & (clear_start | (clear_write & (write_addr != 7'd127)));
    assign total = {old_sum[31], old_sum} + {{6{term[26]}}, term};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_write <= 1'b0;
            acc_write_request <= 1'b0;
            acc_line_keep <= 1'b0;
            write_addr <= 7'd0;
            corr_done <= 1'b0;
        end else begin
            clear_write <= clear_next;
            acc_write_request <= term_valid;

            // Abort stops the writes still in the pipeline, and the last write ends the correlate
            acc_line_keep <= ~abort & (corr_start | (acc_line_keep & ~(acc_write_request & (write_addr == 7'd127))));

            if (clear_start) begin
                write_addr <= 7'd0;
            end else if (corr_start) begin
                write_addr <= 7'd127;
            end else if ((clear_write & (write_addr != 7'd127)) | term_valid) begin
                write_addr <= write_addr + 7'd1;
            end

            corr_done <= ~abort & (write_addr == 7'd126) & (clear_write | (term_valid & acc_line_keep));
        end
    end

    always @(posedge clk) begin
        write_data <= clear_next ? 32'd0 : sat32(total);
    end

    assign xs_p0_we = {(acc_write | clear_write) & bank, (acc_write | clear_write) & ~bank};
    assign xs_p0_addr = {1'b0, write_addr, 1'b0, write_addr};
    assign xs_p0_wdata = {write_data, write_data};

    // Intensity sums: stage 1 takes the four intensities, stage 2 forms their sum and the squares' rows
    reg        intensity_valid;
    reg [59:0] intensities;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            intensity_valid <= 1'b0;
        end else begin
            intensity_valid <= int_valid;
        end
    end

    always @(posedge clk) begin
        intensities <= int_data;
    end

    wire [31:0] square_tree [0:3*SQUARE_ROWS-2*SQUARE_KEPT-1];
    reg  [32*SQUARE_KEPT-1:0] square_rows;
    reg  [16:0] four_sum;
    reg         four_valid;
    integer     square_kept;

    genvar part;

    generate
        for (part = 0; part < 4; part = part + 1) begin : square_parts
            for (row = 0; row < 8; row = row + 1) begin : square_rows_of_part
                assign square_tree[8 * part + row] = square_row(intensities[15 * part +: 15], row);
            end
        end

        for (row = 0; row < SQUARE_ROWS - SQUARE_KEPT; row = row + 1) begin : square_csa
            assign square_tree[SQUARE_ROWS + 2 * row] =
                square_tree[3 * row] ^ square_tree[3 * row + 1] ^ square_tree[3 * row + 2];
            assign square_tree[SQUARE_ROWS + 2 * row + 1] =
                ((square_tree[3 * row] & square_tree[3 * row + 1]) |
                 (square_tree[3 * row] & square_tree[3 * row + 2]) |
                 (square_tree[3 * row + 1] & square_tree[3 * row + 2])) << 1;
        end
    endgenerate

    always @(posedge clk) begin
        four_sum <= {2'd0, intensities[14:0]} + {2'd0, intensities[29:15]} +
                    {2'd0, intensities[44:30]} + {2'd0, intensities[59:45]};
        for (square_kept = 0; square_kept < SQUARE_KEPT; square_kept = square_kept + 1) begin
            square_rows[32 * square_kept +: 32] <= square_tree[3 * (SQUARE_ROWS - SQUARE_KEPT) + square_kept];
        end
    end

    // Stage 3: line sum and S1, and the squares' final add
    wire [31:0] square_level_sum;
    wire [31:0] square_level_carry;
    wire [31:0] square_final_sum;
    wire [31:0] square_final_carry;
    reg  [31:0] square_sum;
    reg         square_valid;
    // Nothing in the base revision reads the line sum, so it is kept for the bright-target rule to compare.
    (* keep *) reg [23:0] line_sum;
    reg  [31:0] block_sum;
    reg  [47:0] block_square_sum;

    assign square_level_sum = square_rows[31:0] ^ square_rows[63:32] ^ square_rows[95:64];
    assign square_level_carry = ((square_rows[31:0] & square_rows[63:32]) | (square_rows[31:0] & square_rows[95:64]) |
                                 (square_rows[63:32] & square_rows[95:64])) << 1;
    assign square_final_sum = square_level_sum ^ square_level_carry ^ square_rows[127:96];
    assign square_final_carry = ((square_level_sum & square_level_carry) |
                                 (square_level_sum & square_rows[127:96]) |
                                 (square_level_carry & square_rows[127:96])) << 1;

    always @(posedge clk) begin
        square_sum <= square_final_sum + square_final_carry;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            four_valid <= 1'b0;
            square_valid <= 1'b0;
            line_sum <= 24'd0;
            block_sum <= 32'd0;
            block_square_sum <= 48'd0;
        end else begin
            four_valid <= intensity_valid;
            square_valid <= four_valid;

            if (line_start) begin
                line_sum <= 24'd0;
            end else if (four_valid) begin
                line_sum <= line_sum + {7'd0, four_sum};
            end

            // Stage 4: S2
            if (iteration_start) begin
                block_sum <= 32'd0;
                block_square_sum <= 48'd0;
            end else begin
                if (four_valid) begin
                    block_sum <= block_sum + {15'd0, four_sum};
                end
                if (square_valid) begin
                    block_square_sum <= block_square_sum + {16'd0, square_sum};
                end
            end
        end
    end

    assign sum1 = block_sum;
    assign sum2 = block_square_sum;

endmodule
