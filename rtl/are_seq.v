// Line and iteration sequencer
//
// A run starts with run_start, and each iteration with iteration_start and take_lines. Each line is loaded as
// soon as it waits in the input buffer, together with the clear of the cross-spectrum bank (line 0) or the
// correlate of the line before, and is then transformed. After the last line's correlate the peak unit
// evaluates the iteration and decides whether another follows, and a framing error aborts the run until the
// peak unit has reported it.
module are_seq (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       cfg_start,
    input  wire [6:0] cfg_lines,
    output reg        busy,

    output reg        run_start,
    output reg        iteration_start,
    output wire       take_lines,
    output reg        abort,
    input  wire       framing_error,

    input  wire       line_ready,
    output reg        load_start,
    output reg        load_slot,
    input  wire       load_done,
    output reg        clear_start,
    output reg        corr_start,
    output reg        corr_slot,
    input  wire       corr_done,
    output reg        line_start,
    output reg        line_slot,
    input  wire       line_done,
    output reg        eval_start,
    input  wire       eval_done,
    input  wire       eval_continue
);

    localparam IDLE      = 3'd0;
    localparam STARTING  = 3'd1;
    localparam WAIT_LINE = 3'd2;
    localparam LOADING   = 3'd3;
    localparam TRANSFORM = 3'd4;
    localparam LAST_CORR = 3'd5;
    localparam EVALUATE  = 3'd6;
    localparam ABORTING  = 3'd7;

    reg [2:0] state;
    reg [6:0] line_index;
    reg       load_seen;
    reg       corr_seen;

    wire last_line;
    wire load_finished;
    wire corr_finished;
    wire next_load;

    assign last_line = (line_index == cfg_lines - 7'd1);
    assign load_finished = load_seen | load_done;
    assign corr_finished = corr_seen | corr_done;

    // The next line's load follows line_done at once when that line already waits
    assign next_load = (state == TRANSFORM) & line_done & ~last_line & line_ready;

    assign take_lines = iteration_start;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            busy <= 1'b0;
            line_index <= 7'd0;
            load_seen <= 1'b0;
            corr_seen <= 1'b0;
            run_start <= 1'b0;
            iteration_start <= 1'b0;
            abort <= 1'b0;
            load_start <= 1'b0;
            load_slot <= 1'b0;
            clear_start <= 1'b0;
            corr_start <= 1'b0;
            corr_slot <= 1'b0;
            line_start <= 1'b0;
            line_slot <= 1'b0;
            eval_start <= 1'b0;
        end else begin
            run_start <= 1'b0;
            iteration_start <= 1'b0;
            abort <= 1'b0;
            load_start <= 1'b0;
            clear_start <= 1'b0;
            corr_start <= 1'b0;
            line_start <= 1'b0;
            eval_start <= 1'b0;

            if (framing_error) begin
                abort <= 1'b1;
                state <= ABORTING;
            end else begin
                case (state)
                    IDLE: begin
                        if (cfg_start) begin
                            busy <= 1'b1;
                            run_start <= 1'b1;
                            state <= STARTING;
                        end
                    end

                    STARTING: begin
                        iteration_start <= 1'b1;
                        line_index <= 7'd0;
                        state <= WAIT_LINE;
                    end

                    WAIT_LINE: begin
                        if (line_ready) begin
                            load_start <= 1'b1;
                            load_slot <= line_index[0];
                            clear_start <= (line_index == 7'd0);
                            corr_start <= (line_index != 7'd0);
                            corr_slot <= ~line_index[0];
                            load_seen <= 1'b0;
                            corr_seen <= 1'b0;
                            state <= LOADING;
                        end
                    end

                    LOADING: begin
                        load_seen <= load_finished;
                        corr_seen <= corr_finished;
                        if (load_finished & corr_finished) begin
                            line_start <= 1'b1;
                            line_slot <= line_index[0];
                            state <= TRANSFORM;
                        end
                    end

                    TRANSFORM: begin
                        if (line_done) begin
                            if (last_line) begin
                                corr_start <= 1'b1;
                                corr_slot <= line_index[0];
                                state <= LAST_CORR;
                            end else begin
                                line_index <= line_index + 7'd1;
                                state <= next_load ? LOADING : WAIT_LINE;
                            end
                        end
                        if (next_load) begin
                            load_start <= 1'b1;
                            load_slot <= ~line_index[0];
                            corr_start <= 1'b1;
                            corr_slot <= line_index[0];
                            load_seen <= 1'b0;
                            corr_seen <= 1'b0;
                        end
                    end

                    LAST_CORR: begin
                        if (corr_done) begin
                            eval_start <= 1'b1;
                            state <= EVALUATE;
                        end
                    end

                    EVALUATE: begin
                        if (eval_done) begin
                            if (eval_continue) begin
                                iteration_start <= 1'b1;
                                line_index <= 7'd0;
                                state <= WAIT_LINE;
                            end else begin
                                busy <= 1'b0;
                                state <= IDLE;
                            end
                        end
                    end

                    default: begin
                        if (eval_done) begin
                            busy <= 1'b0;
                            state <= IDLE;
                        end
                    end
                endcase
            end
        end
    end

endmodule
