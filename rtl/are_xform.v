// Transform engine and owner of the four working banks
//
// A line runs look stages 2 to 7 of both looks and the seven stages of the intensity transform, and an
// inverse request runs the seven stages with conjugate twiddles on slot 0. A read-side pass counter sends each
// butterfly's operand reads to the banks in natural butterfly order, which lets every pass start right after
// the previous one. A copy of the counter started seven cycles later steers the results back in place, or in
// the last look stage as Z words to their bit-reversed positions. Between transforms the bank ports serve the
// dechirp writes and the correlate and peak accesses.
module are_xform #(
    parameter BUTTERFLIES = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         abort,
    input  wire [4:0]   cfg_int_shift,

    input  wire         line_start,
    input  wire         line_slot,
    output reg          line_done,
    input  wire         inverse_start,
    output reg          inverse_done,

    input  wire         dc_wr_valid,
    input  wire         dc_wr_look,
    input  wire [7:0]   dc_wr_addr,
    input  wire [31:0]  dc_wr_data_even,
    input  wire [31:0]  dc_wr_data_odd,

    input  wire         corr_rd_en,
    input  wire         corr_rd_slot,
    input  wire [6:0]   corr_rd_pos,
    output wire [31:0]  corr_rd_data,

    input  wire         peak_wr_en,
    input  wire [6:0]   peak_wr_pos,
    input  wire [31:0]  peak_wr_data,
    input  wire         peak_rd_en,
    input  wire [6:0]   peak_rd_pos,
    output wire [31:0]  peak_rd_data,

    output reg          int_valid,
    output reg  [59:0]  int_data,

    output reg  [3:0]   bank_p0_we,
    output reg  [31:0]  bank_p0_addr,
    output reg  [127:0] bank_p0_wdata,
    output reg  [3:0]   bank_p1_en,
    output reg  [31:0]  bank_p1_addr,
    input  wire [127:0] bank_p1_rdata
);

    localparam LANES = (BUTTERFLIES == 1) ? 1 : 2;

    // With one butterfly the two units' work of a step takes two cycles
    localparam PHASES = 3 - LANES;
    localparam LOOK_STEPS = 64 * PHASES;
    localparam INTENSITY_STEPS = 32 * PHASES;
    localparam LOOK_TOTAL = 6 * LOOK_STEPS;
    localparam LAST_POSITION = LOOK_TOTAL + 7 * INTENSITY_STEPS - 1;

    // Bank read to bank write of one butterfly
    localparam LATENCY = 7;

    // Requests of one bank port: both operands of every lane, then two more
    localparam SOURCES = 2 * LANES + 2;

    // Write sources of a bank after the lane outputs
    localparam [2:0] SOURCE_Z_A = 3'd4;
    localparam [2:0] SOURCE_Z_B = 3'd5;

    function automatic [6:0] bitrev7;
        input [6:0] value;
        integer i;
        begin
            for (i = 0; i < 7; i = i + 1) begin
                bitrev7[i] = value[6 - i];
            end
        end
    endfunction

    // Bank of a Z-array position: odd bits give bank bit 1, even bits bank bit 0
    function automatic [1:0] z_bank;
        input [6:0] position;
        begin
            z_bank = {position[1] ^ position[3] ^ position[5], position[0] ^ position[2] ^ position[4] ^ position[6]};
        end
    endfunction

    // Word of a Z-array position within its slot
    function automatic [6:0] z_word;
        input [6:0] position;
        begin
            z_word = {2'b10, position[6:2]};
        end
    endfunction

    // Index with a zero inserted at bit b
    function automatic [6:0] insert_zero;
        input [5:0] index;
        input [2:0] b;
        reg [6:0] below;
        begin
            below = (7'd1 << b) - 7'd1;
            insert_zero = ({1'b0, index} & below) | ({index, 1'b0} & ~below & ~(7'd1 << b));
        end
    endfunction

    // Index with zeros inserted at bits low and low + 1
    function automatic [6:0] insert_two_zeros;
        input [4:0] index;
        input [2:0] low;
        reg [6:0] below;
        begin
            below = (7'd1 << low) - 7'd1;
            insert_two_zeros = ({2'b00, index} & below) | ({index, 2'b00} & ~below & ~(7'd3 << low));
        end
    endfunction

    // One lane's butterfly of a pass step: {bank a, bank b, word a, word b, twiddle index}. A look stage of
    // span 2^b pairs position p with p + 2^b, and unit u works on look u in banks 2u and 2u + 1 by parity.
    // An intensity stage takes two butterflies a cycle whose positions also differ in the partner bit
    // (b + 1 for even b below 6, else b - 1), so that their four operands fall in four banks.
    function automatic [23:0] lane_access;
        input       intensity;
        input [2:0] stage;
        input [6:0] step;
        input       lane;
        reg         unit;
        reg [5:0]   index;
        reg [2:0]   low;
        reg [2:0]   partner;
        reg [6:0]   position_a;
        reg [6:0]   position_b;
        reg [1:0]   bank_a;
        reg [1:0]   bank_b;
        reg [6:0]   word_a;
        reg [6:0]   word_b;
        reg [5:0]   twiddle;
        begin
            unit = (LANES == 2) ? lane : step[0];
            index = (LANES == 2) ? step[5:0] : step[6:1];
            if (!intensity) begin
                position_a = insert_zero(index, stage);
                position_b = position_a | (7'd1 << stage);
                bank_a = {unit, ^position_a};
                bank_b = {unit, ~^position_a};
                word_a = {1'b0, position_a[6:1]};
                word_b = {1'b0, position_b[6:1]};
            end else begin
                low = (stage == 3'd6) ? 3'd5 : {stage[2:1], 1'b0};
                partner = (stage == low) ? low + 3'd1 : low;
                position_a = insert_two_zeros(index[4:0], low) | ({6'd0, unit} << partner);
                position_b = position_a | (7'd1 << stage);
                bank_a = z_bank(position_a);
                bank_b = z_bank(position_b);
                word_a = z_word(position_a);
                word_b = z_word(position_b);
            end
            twiddle = position_a[5:0] << (3'd6 - stage);
            lane_access = {bank_a, bank_b, word_a, word_b, twiddle};
        end
    endfunction

    // Next step of a pass counter {active, intensity, stage, step}
    function automatic [11:0] advance;
        input       intensity;
        input [2:0] stage;
        input [6:0] step;
        begin
            if (step != (intensity ? INTENSITY_STEPS - 1 : LOOK_STEPS - 1)) begin
                advance = {1'b1, intensity, stage, step + 7'd1};
            end else if (stage != 3'd6) begin
                advance = {1'b1, intensity, stage + 3'd1, 7'd0};
            end else begin
                advance = {~intensity, 1'b1, 3'd0, 7'd0};
            end
        end
    endfunction

    // Step count from the start of a line
    function automatic integer pass_position;
        input       intensity;
        input [2:0] stage;
        input [6:0] step;
        begin
            if (intensity) begin
                pass_position = LOOK_TOTAL + stage * INTENSITY_STEPS + step;
            end else begin
                pass_position = (stage - 1) * LOOK_STEPS + step;
            end
        end
    endfunction

    genvar lane;

    // Transform requests
    wire start;
    reg  transform_inverse;
    reg  transform_slot;
    reg  [4:0] int_shift;

    assign start = line_start | inverse_start;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transform_inverse <= 1'b0;
            transform_slot <= 1'b0;
            int_shift <= 5'd0;
        end else if (start) begin
            transform_inverse <= inverse_start;
            transform_slot <= line_start & line_slot;
            int_shift <= cfg_int_shift;
        end
    end

    // Read-side pass counter, two cycles ahead of the bank reads
    reg        read_active;
    reg        read_intensity;
    reg [2:0]  read_stage;
    reg [6:0]  read_step;
    wire [11:0] read_next;

    assign read_next = advance(read_intensity, read_stage, read_step);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            {read_active, read_intensity, read_stage, read_step} <= 12'd0;
        end else if (abort) begin
            read_active <= 1'b0;
        end else if (start) begin
            {read_active, read_intensity, read_stage, read_step} <= {1'b1, inverse_start, inverse_start ? 3'd0 : 3'd1, 7'd0};
        end else if (read_active) begin
            {read_active, read_intensity, read_stage, read_step} <= read_next;
        end
    end

    // Write side follows the same passes seven cycles later
    reg [LATENCY-1:0] start_delay;
    reg        write_active;
    reg        write_intensity;
    reg [2:0]  write_stage;
    reg [6:0]  write_step;
    wire [11:0] write_next;

    assign write_next = advance(write_intensity, write_stage, write_step);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_delay <= {LATENCY{1'b0}};
        end else if (abort) begin
            start_delay <= {LATENCY{1'b0}};
        end else begin
            start_delay <= {start_delay[LATENCY-2:0], start};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            {write_active, write_intensity, write_stage, write_step} <= 12'd0;
        end else if (abort) begin
            write_active <= 1'b0;
        end else if (start_delay[LATENCY-1]) begin
            {write_active, write_intensity, write_stage, write_step} <= {1'b1, transform_inverse, transform_inverse ? 3'd0 : 3'd1, 7'd0};
        end else if (write_active) begin
            {write_active, write_intensity, write_stage, write_step} <= write_next;
        end
    end

    // Read decode: banks, words and twiddles of the step, one cycle ahead of the bank reads
    reg [24*LANES-1:0] read_step_access;
    reg                read_valid;
    reg [2*LANES-1:0]  read_bank_a;
    reg [2*LANES-1:0]  read_bank_b;
    reg [7*LANES-1:0]  read_word_a;
    reg [7*LANES-1:0]  read_word_b;
    reg [6*LANES-1:0]  read_twiddle;

    always @(*) begin
        for (integer u = 0; u < LANES; u = u + 1) begin
            read_step_access[24*u +: 24] = lane_access(read_intensity, read_stage, read_step, u[0]);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= read_active & ~abort;
        end
    end

    always @(posedge clk) begin
        for (integer u = 0; u < LANES; u = u + 1) begin
            read_bank_a[2*u +: 2] <= read_step_access[24*u + 22 +: 2];
            read_bank_b[2*u +: 2] <= read_step_access[24*u + 20 +: 2];
            read_word_a[7*u +: 7] <= read_step_access[24*u + 13 +: 7];
            read_word_b[7*u +: 7] <= read_step_access[24*u + 6 +: 7];
            read_twiddle[6*u +: 6] <= read_step_access[24*u +: 6];
        end
    end

    // Read requests of each bank: both operands of every lane, then the correlate and the peak read
    reg [4*SOURCES-1:0] read_sources;
    reg [3:0]           read_request;
    reg [31:0]          read_address;
    reg [1:0]           external_read_bank;

    always @(*) begin
        external_read_bank = corr_rd_en ? z_bank(corr_rd_pos) : z_bank(peak_rd_pos);
        for (integer k = 0; k < 4; k = k + 1) begin
            read_address[8*k +: 8] = 8'd0;
            for (integer u = 0; u < LANES; u = u + 1) begin
                read_sources[SOURCES*k + 2*u] = read_valid && read_bank_a[2*u +: 2] == k[1:0];
                read_sources[SOURCES*k + 2*u + 1] = read_valid && read_bank_b[2*u +: 2] == k[1:0];
                if (read_sources[SOURCES*k + 2*u]) begin
                    read_address[8*k +: 8] = read_address[8*k +: 8] | {transform_slot, read_word_a[7*u +: 7]};
                end
                if (read_sources[SOURCES*k + 2*u + 1]) begin
                    read_address[8*k +: 8] = read_address[8*k +: 8] | {transform_slot, read_word_b[7*u +: 7]};
                end
            end
            read_sources[SOURCES*k + 2*LANES] = corr_rd_en && z_bank(corr_rd_pos) == k[1:0];
            read_sources[SOURCES*k + 2*LANES + 1] = peak_rd_en && z_bank(peak_rd_pos) == k[1:0];
            if (read_sources[SOURCES*k + 2*LANES]) begin
                read_address[8*k +: 8] = read_address[8*k +: 8] | {corr_rd_slot, z_word(corr_rd_pos)};
            end
            if (read_sources[SOURCES*k + 2*LANES + 1]) begin
                read_address[8*k +: 8] = read_address[8*k +: 8] | {1'b0, z_word(peak_rd_pos)};
            end
            read_request[k] = |read_sources[SOURCES*k +: SOURCES];
        end
    end

    // Bank read ports
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_p1_en <= 4'd0;
        end else begin
            bank_p1_en <= read_request;
        end
    end

    always @(posedge clk) begin
        bank_p1_addr <= read_address;
    end

    // Operand selects and twiddle indices follow the reads to the captured data
    reg [2*LANES-1:0] select_a_1;
    reg [2*LANES-1:0] select_b_1;
    reg [2*LANES-1:0] select_a_2;
    reg [2*LANES-1:0] select_b_2;
    reg [2*LANES-1:0] select_a_3;
    reg [2*LANES-1:0] select_b_3;
    reg [6*LANES-1:0] twiddle_index_1;
    reg [6*LANES-1:0] twiddle_index_2;
    reg [1:0]         external_select_1;
    reg [1:0]         external_select_2;
    reg [1:0]         external_select_3;

    always @(posedge clk) begin
        select_a_1 <= read_bank_a;
        select_b_1 <= read_bank_b;
        select_a_2 <= select_a_1;
        select_b_2 <= select_b_1;
        select_a_3 <= select_a_2;
        select_b_3 <= select_b_2;
        twiddle_index_1 <= read_twiddle;
        twiddle_index_2 <= twiddle_index_1;
        external_select_1 <= external_read_bank;
        external_select_2 <= external_select_1;
        external_select_3 <= external_select_2;
    end

    // Correlate and peak read data, three cycles after the request
    assign corr_rd_data = bank_p1_rdata[32*external_select_3 +: 32];
    assign peak_rd_data = corr_rd_data;

    // Butterfly lanes
    wire [32*LANES-1:0] lane_result_a;
    wire [32*LANES-1:0] lane_result_b;
    wire [15*LANES-1:0] lane_intensity_a;
    wire [15*LANES-1:0] lane_intensity_b;

    for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
        wire [15:0] rom_cosine;
        wire [15:0] rom_sine;
        reg  [15:0] twiddle_cosine;
        reg  [15:0] twiddle_sine;

        // Twiddle W[k] = (C[8k], -S[8k]), the butterfly applies the sign of the sine
        are_trig_rom u_twiddle (
            .index  ({1'b0, twiddle_index_2[6*lane +: 6], 3'b000}),
            .cosine (rom_cosine),
            .sine   (rom_sine)
        );

        always @(posedge clk) begin
            twiddle_cosine <= rom_cosine;
            twiddle_sine <= rom_sine;
        end

        are_bfly u_bfly (
            .clk            (clk),
            .operand_a      (bank_p1_rdata[32*select_a_3[2*lane +: 2] +: 32]),
            .operand_b      (bank_p1_rdata[32*select_b_3[2*lane +: 2] +: 32]),
            .twiddle_cosine (twiddle_cosine),
            .twiddle_sine   (twiddle_sine),
            .conjugate      (transform_inverse),
            .int_shift      (int_shift),
            .result_a       (lane_result_a[32*lane +: 32]),
            .result_b       (lane_result_b[32*lane +: 32]),
            .intensity_a    (lane_intensity_a[15*lane +: 15]),
            .intensity_b    (lane_intensity_b[15*lane +: 15])
        );
    end

    // Write decode: destinations of the butterfly results, one cycle ahead of the bank writes
    reg [24*LANES-1:0]  write_step_access;
    reg [6:0]           z_position;
    reg                 z_pass;
    reg                 z_write;
    reg [4*SOURCES-1:0] write_sources;
    reg [3:0]           write_hit;
    reg [31:0]          write_target;
    reg [11:0]          write_from;

    always @(*) begin
        for (integer u = 0; u < LANES; u = u + 1) begin
            write_step_access[24*u +: 24] = lane_access(write_intensity, write_stage, write_step, u[0]);
        end
        z_pass = write_active && !write_intensity && write_stage == 3'd6;
        z_write = z_pass && (LANES == 2 || write_step[0]);
        z_position = bitrev7({1'b0, write_step[PHASES-1 +: 6]});
        for (integer k = 0; k < 4; k = k + 1) begin
            write_sources[SOURCES*k +: SOURCES] = {SOURCES{1'b0}};
            write_target[8*k +: 8] = 8'd0;
            write_from[3*k +: 3] = 3'd0;
            if (z_pass) begin
                write_sources[SOURCES*k + 2*LANES] = z_write && z_bank(z_position) == k[1:0];
                write_sources[SOURCES*k + 2*LANES + 1] = z_write && z_bank(z_position | 7'd1) == k[1:0];
                write_target[8*k +: 8] = {transform_slot, z_word(z_position)};
                write_from[3*k +: 3] = write_sources[SOURCES*k + 2*LANES] ? SOURCE_Z_A : SOURCE_Z_B;
            end else begin
                for (integer u = 0; u < LANES; u = u + 1) begin
                    write_sources[SOURCES*k + 2*u] = write_active && write_step_access[24*u + 22 +: 2] == k[1:0];
                    write_sources[SOURCES*k + 2*u + 1] = write_active && write_step_access[24*u + 20 +: 2] == k[1:0];
                    if (write_sources[SOURCES*k + 2*u]) begin
                        write_target[8*k +: 8] = {transform_slot, write_step_access[24*u + 13 +: 7]};
                        write_from[3*k +: 3] = {1'b0, u[0], 1'b0};
                    end
                    if (write_sources[SOURCES*k + 2*u + 1]) begin
                        write_target[8*k +: 8] = {transform_slot, write_step_access[24*u + 6 +: 7]};
                        write_from[3*k +: 3] = {1'b0, u[0], 1'b1};
                    end
                end
            end
            write_hit[k] = |write_sources[SOURCES*k +: SOURCES];
        end
    end

    reg [3:0]  write_enable;
    reg [31:0] write_address;
    reg [11:0] write_source;
    reg        write_z;
    reg        write_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 4'd0;
            write_z <= 1'b0;
            write_last <= 1'b0;
        end else begin
            write_enable <= write_hit & {4{~abort}};
            write_z <= z_write & ~abort;
            write_last <= write_active & ~write_next[11] & ~abort;
        end
    end

    always @(posedge clk) begin
        write_address <= write_target;
        write_source <= write_from;
    end

    // Z words {I0, I1} of both outputs of the last look stage. For look butterfly j, int_data holds I0[j],
    // I0[j + 64], I1[j] and I1[j + 64] in 15-bit fields from bit 0 up.
    wire [31:0] z_word_a;
    wire [31:0] z_word_b;
    wire [59:0] intensities;

    if (LANES == 2) begin : z_two
        assign z_word_a = {1'b0, lane_intensity_a[14:0], 1'b0, lane_intensity_a[29:15]};
        assign z_word_b = {1'b0, lane_intensity_b[14:0], 1'b0, lane_intensity_b[29:15]};
        assign intensities = {lane_intensity_b[29:15], lane_intensity_a[29:15], lane_intensity_b[14:0], lane_intensity_a[14:0]};
    end else begin : z_one
        // Look 0 comes one cycle before look 1 of the same butterfly
        reg        write_z_first;
        reg [14:0] first_a;
        reg [14:0] first_b;

        always @(posedge clk) begin
            write_z_first <= z_pass & ~z_write;
        end

        always @(posedge clk) begin
            if (write_z_first) begin
                first_a <= lane_intensity_a;
                first_b <= lane_intensity_b;
            end
        end

        assign z_word_a = {1'b0, first_a, 1'b0, lane_intensity_a};
        assign z_word_b = {1'b0, first_b, 1'b0, lane_intensity_b};
        assign intensities = {lane_intensity_b, lane_intensity_a, first_b, first_a};
    end

    // Transform results by source code: lane outputs, then the Z words
    wire [32*8-1:0] transform_results;

    if (LANES == 2) begin : results_two
        assign transform_results = {64'd0, z_word_b, z_word_a, lane_result_b[63:32], lane_result_a[63:32], lane_result_b[31:0], lane_result_a[31:0]};
    end else begin : results_one
        assign transform_results = {64'd0, z_word_b, z_word_a, 64'd0, lane_result_b, lane_result_a};
    end

    // External writes: a dechirp pair goes to its look's banks by the parity of j, a peak word by position
    reg [1:0]   even_bank;
    reg [11:0]  external_sources;
    reg [3:0]   external_write;
    reg [31:0]  external_address;
    reg [127:0] external_data;

    always @(*) begin
        even_bank = {dc_wr_look, ^dc_wr_addr[5:0]};
        for (integer k = 0; k < 4; k = k + 1) begin
            external_sources[3*k] = dc_wr_valid && even_bank == k[1:0];
            external_sources[3*k + 1] = dc_wr_valid && (even_bank ^ 2'd1) == k[1:0];
            external_sources[3*k + 2] = peak_wr_en && z_bank(peak_wr_pos) == k[1:0];
            external_write[k] = |external_sources[3*k +: 3];
            if (dc_wr_valid) begin
                external_address[8*k +: 8] = dc_wr_addr;
                external_data[32*k +: 32] = external_sources[3*k] ? dc_wr_data_even : dc_wr_data_odd;
            end else begin
                external_address[8*k +: 8] = {1'b0, z_word(peak_wr_pos)};
                external_data[32*k +: 32] = peak_wr_data;
            end
        end
    end

    // Bank write ports, closed from the abort cycle on
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_p0_we <= 4'd0;
        end else begin
            bank_p0_we <= (write_enable | external_write) & {4{~abort}};
        end
    end

    always @(posedge clk) begin
        for (integer k = 0; k < 4; k = k + 1) begin
            if (write_enable[k]) begin
                bank_p0_addr[8*k +: 8] <= write_address[8*k +: 8];
                bank_p0_wdata[32*k +: 32] <= transform_results[32*write_source[3*k +: 3] +: 32];
            end else begin
                bank_p0_addr[8*k +: 8] <= external_address[8*k +: 8];
                bank_p0_wdata[32*k +: 32] <= external_data[32*k +: 32];
            end
        end
    end

    // Intensities for the correlate unit and the end of a transform
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            int_valid <= 1'b0;
            line_done <= 1'b0;
            inverse_done <= 1'b0;
        end else begin
            int_valid <= write_z & ~abort;
            line_done <= write_last & ~transform_inverse & ~abort;
            inverse_done <= write_last & transform_inverse & ~abort;
        end
    end

    always @(posedge clk) begin
        int_data <= intensities;
    end

    // Checks of the bank schedule
    wire engine_busy;

    assign engine_busy = read_active | read_valid | write_active | (|write_enable) | (|start_delay);

    always @(posedge clk) begin
        if (rst_n) begin
            for (integer k = 0; k < 4; k = k + 1) begin
                // One access per bank port and cycle
                assert ((read_sources[SOURCES*k +: SOURCES] & (read_sources[SOURCES*k +: SOURCES] - 1'b1)) == 0);
                assert ((write_sources[SOURCES*k +: SOURCES] & (write_sources[SOURCES*k +: SOURCES] - 1'b1)) == 0);
                assert ((external_sources[3*k +: 3] & (external_sources[3*k +: 3] - 1'b1)) == 0);
                assert (!(write_enable[k] && external_write[k]));

                // No read and write of one word of a bank in the same cycle
                assert (!(bank_p0_we[k] && bank_p1_en[k] && bank_p0_addr[8*k +: 8] == bank_p1_addr[8*k +: 8]));
            end

            // Every write step comes exactly seven steps after its read step
            if (write_active && read_active) begin
                assert (pass_position(read_intensity, read_stage, read_step) == pass_position(write_intensity, write_stage, write_step) + LATENCY);
            end
            if (write_active && !read_active) begin
                assert (pass_position(write_intensity, write_stage, write_step) + LATENCY > LAST_POSITION);
            end
            if (read_active && !write_active) begin
                assert (pass_position(read_intensity, read_stage, read_step) - pass_position(transform_inverse, transform_inverse ? 3'd0 : 3'd1, 7'd0) < LATENCY);
            end

            // Requests arrive only while the engine is idle, and only the load and the correlate overlap
            assert (!(start && engine_busy));
            assert (!(line_start && inverse_start));
            assert (!((dc_wr_valid || corr_rd_en || peak_wr_en || peak_rd_en) && engine_busy));
            assert (!(corr_rd_en && peak_rd_en));
            assert (!(dc_wr_valid && peak_wr_en));
        end
    end

endmodule
