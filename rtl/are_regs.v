// Register file in the core clock domain, with the core side of the APB handshake
//
// The request from the APB side passes a two-flop synchronizer. When it rises we capture the address,
// write data and direction from the APB side's hold registers once, perform the access, load the read
// data and error into hold registers of our own and raise the acknowledge, which falls once the request
// has fallen. Correlation map reads go through the map bank's port 1 and wait while the peak unit writes
// the same word, so they return the new word.
module are_regs (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        apb_req,
    input  wire [11:2] apb_addr,
    input  wire [31:0] apb_wdata,
    input  wire        apb_write,
    output reg         apb_ack,
    output reg  [31:0] apb_rdata,
    output reg         apb_err,
    output reg         core_alive,

    output reg         cfg_start,
    output reg  [3:0]  cfg_max_iter,
    output reg  [6:0]  cfg_lines,
    output reg  [31:0] cfg_rate_init,
    output reg  [31:0] cfg_rate_gain,
    output reg  [15:0] cfg_drift_thresh,
    output reg  [4:0]  cfg_int_shift,

    input  wire        busy,
    input  wire        result_valid,
    input  wire [31:0] result_rate,
    input  wire [15:0] result_drift,
    input  wire [31:0] result_sum1,
    input  wire [47:0] result_sum2,
    input  wire [3:0]  result_iters,
    input  wire [3:0]  result_reported,
    input  wire [2:0]  result_stop,

    output wire        map_rd_en,
    output reg  [7:0]  map_rd_addr,
    input  wire [31:0] map_rd_data,
    input  wire        map_wr_en,
    input  wire [7:0]  map_wr_addr,

    output reg         irq
);

    localparam [2:0] ACCESS_IDLE      = 3'd0;
    localparam [2:0] ACCESS_DECODE    = 3'd1;
    localparam [2:0] ACCESS_MAP_ISSUE = 3'd2;
    localparam [2:0] ACCESS_MAP_WAIT  = 3'd3;
    localparam [2:0] ACCESS_MAP_DATA  = 3'd4;
    localparam [2:0] ACCESS_ACK       = 3'd5;

    // Word offsets
    localparam [9:0] WORD_CTRL           = 10'd0;
    localparam [9:0] WORD_LINES          = 10'd1;
    localparam [9:0] WORD_RATE_INIT      = 10'd2;
    localparam [9:0] WORD_RATE_GAIN      = 10'd3;
    localparam [9:0] WORD_DRIFT_THRESH   = 10'd4;
    localparam [9:0] WORD_INT_SHIFT      = 10'd5;
    localparam [9:0] WORD_STATUS         = 10'd6;
    localparam [9:0] WORD_IRQ            = 10'd7;
    localparam [9:0] WORD_RESULT_RATE    = 10'd8;
    localparam [9:0] WORD_RESULT_DRIFT   = 10'd9;
    localparam [9:0] WORD_CONTRAST_SUM   = 10'd10;
    localparam [9:0] WORD_CONTRAST_SQ_LO = 10'd11;
    localparam [9:0] WORD_CONTRAST_SQ_HI = 10'd12;
    localparam [9:0] WORD_ITERS          = 10'd13;

    localparam [2:0] STOP_FRAMING = 3'd5;

    reg [2:0]  access_state;
    reg [9:0]  request_word;
    reg [31:0] request_data;
    reg        request_write;
    reg        map_pending;

    reg        irq_enable;
    reg        status_done;
    reg [2:0]  status_stop;
    reg        irq_done;

    // Request synchronizer
    wire request_sync;

    are_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (apb_req),
        .q     (request_sync)
    );

    // Hold registers of the APB side are stable while the request is high
    wire capture;

    assign capture = (access_state == ACCESS_IDLE) & request_sync;

    always @(posedge clk) begin
        if (capture) begin
            request_word  <= apb_addr;
            request_data  <= apb_wdata;
            request_write <= apb_write;
        end
    end

    // Decode
    wire in_registers;
    wire in_map;
    wire is_config;
    wire is_read_only;
    wire lines_valid;
    wire access_error;
    wire map_read;
    wire register_write;

    assign in_registers   = (request_word <= WORD_ITERS);
    assign in_map         = (request_word[9:8] == 2'b01);
    assign is_config      = (request_word <= WORD_INT_SHIFT);
    assign is_read_only   = in_map | (in_registers & (request_word >= WORD_STATUS) & (request_word != WORD_IRQ));
    assign lines_valid    = (request_data >= 32'd1) & (request_data <= 32'd64);

    assign access_error   = ~(in_registers | in_map)
                          | (request_write & is_read_only)
                          | (request_write & is_config & busy)
                          | (request_write & (request_word == WORD_LINES) & ~lines_valid);

    assign map_read       = in_map & ~request_write;
    assign register_write = (access_state == ACCESS_DECODE) & request_write & ~access_error;

    // Register read data
    reg [31:0] register_data;

    always @(*) begin
        case (request_word)
            WORD_CTRL:           register_data = {21'd0, cfg_max_iter[2:0] - 3'd1, 6'd0, irq_enable, 1'b0};
            WORD_LINES:          register_data = {25'd0, cfg_lines};
            WORD_RATE_INIT:      register_data = cfg_rate_init;
            WORD_RATE_GAIN:      register_data = cfg_rate_gain;
            WORD_DRIFT_THRESH:   register_data = {16'd0, cfg_drift_thresh};
            WORD_INT_SHIFT:      register_data = {27'd0, cfg_int_shift};
            WORD_STATUS:         register_data = {23'd0, status_stop == STOP_FRAMING, 1'b0, status_stop, 2'd0,
                                                  status_done, busy};
            WORD_IRQ:            register_data = {31'd0, irq_done};
            WORD_RESULT_RATE:    register_data = result_rate;
            WORD_RESULT_DRIFT:   register_data = {{16{result_drift[15]}}, result_drift};
            WORD_CONTRAST_SUM:   register_data = result_sum1;
            WORD_CONTRAST_SQ_LO: register_data = result_sum2[31:0];
            WORD_CONTRAST_SQ_HI: register_data = {16'd0, result_sum2[47:32]};
            WORD_ITERS:          register_data = {20'd0, result_reported, 4'd0, result_iters};
            default:             register_data = 32'd0;
        endcase
    end

    // A map read waits while port 0 writes the same word, since the macro gives no data then
    wire map_collision;

    assign map_collision = map_wr_en & (map_wr_addr == map_rd_addr);
    assign map_rd_en     = map_pending & ~map_collision;

    // Access sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_state <= ACCESS_IDLE;
            apb_ack      <= 1'b0;
            map_pending  <= 1'b0;
            map_rd_addr  <= 8'd0;
        end else begin
            case (access_state)
                ACCESS_IDLE: begin
                    if (request_sync) begin
                        access_state <= ACCESS_DECODE;
                    end
                end

                ACCESS_DECODE: begin
                    if (map_read) begin
                        access_state <= ACCESS_MAP_ISSUE;
                        map_pending  <= 1'b1;
                        map_rd_addr  <= request_word[7:0];
                    end else begin
                        access_state <= ACCESS_ACK;
                        apb_ack      <= 1'b1;
                    end
                end

                ACCESS_MAP_ISSUE: begin
                    if (!map_collision) begin
                        access_state <= ACCESS_MAP_WAIT;
                        map_pending  <= 1'b0;
                    end
                end

                ACCESS_MAP_WAIT: begin
                    access_state <= ACCESS_MAP_DATA;
                end

                ACCESS_MAP_DATA: begin
                    access_state <= ACCESS_ACK;
                    apb_ack      <= 1'b1;
                end

                ACCESS_ACK: begin
                    if (!request_sync) begin
                        access_state <= ACCESS_IDLE;
                        apb_ack      <= 1'b0;
                    end
                end

                default: begin
                    access_state <= ACCESS_IDLE;
                    apb_ack      <= 1'b0;
                    map_pending  <= 1'b0;
                end
            endcase
        end
    end

    // Read data and error for the APB side, which samples them only after the acknowledge. They have no
    // reset, so a core reset cannot change them while they are sampled.
    always @(posedge clk) begin
        if (access_state == ACCESS_DECODE && !map_read) begin
            apb_rdata <= (access_error || request_write) ? 32'd0 : register_data;
            apb_err   <= access_error;
        end else if (access_state == ACCESS_MAP_DATA) begin
            apb_rdata <= map_rd_data;
            apb_err   <= 1'b0;
        end
    end

    // Configuration
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_start        <= 1'b0;
            irq_enable       <= 1'b0;
            cfg_max_iter     <= 4'd8;
            cfg_lines        <= 7'd64;
            cfg_rate_init    <= 32'd0;
            cfg_rate_gain    <= 32'd0;
            cfg_drift_thresh <= 16'h0020;
            cfg_int_shift    <= 5'd16;
        end else begin
            cfg_start <= 1'b0;
            if (register_write) begin
                case (request_word)
                    WORD_CTRL: begin
                        cfg_start    <= request_data[0];
                        irq_enable   <= request_data[1];
                        cfg_max_iter <= {1'b0, request_data[10:8]} + 4'd1;
                    end
                    WORD_LINES: begin
                        cfg_lines <= request_data[6:0];
                    end
                    WORD_RATE_INIT: begin
                        cfg_rate_init <= request_data;
                    end
                    WORD_RATE_GAIN: begin
                        cfg_rate_gain <= request_data;
                    end
                    WORD_DRIFT_THRESH: begin
                        cfg_drift_thresh <= request_data[15:0];
                    end
                    WORD_INT_SHIFT: begin
                        cfg_int_shift <= request_data[4:0];
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    // Status and interrupt; a run that ends wins over a clear in the same cycle
    wire irq_clear;

    assign irq_clear = register_write & (request_word == WORD_IRQ) & request_data[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_alive  <= 1'b0;
            status_done <= 1'b0;
            status_stop <= 3'd0;
            irq_done    <= 1'b0;
            irq         <= 1'b0;
        end else begin
            core_alive <= 1'b1;

            if (result_valid) begin
                status_done <= 1'b1;
                status_stop <= result_stop;
            end else if (cfg_start) begin
                status_done <= 1'b0;
            end

            if (result_valid) begin
                irq_done <= 1'b1;
            end else if (irq_clear) begin
                irq_done <= 1'b0;
            end

            irq <= irq_done & irq_enable;
        end
    end

endmodule
