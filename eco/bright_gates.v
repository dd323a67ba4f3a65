// Bright-target gates added to the routed base: the exponent's write and read terms and the line test
//
// The ECO script connects each port to the base net of the same role. The new exponent flip-flops hold
// bright_exp, and a new flip-flop takes line_bright and returns it as line_excluded. The terms follow the
// register file's decode for a CTRL access, in which a read is never an error and a write is refused only
// while the core is busy.
module are_bright_gates (
    input  wire        decode,
    input  wire        request_write,
    input  wire [9:0]  request_word,
    input  wire        busy,
    input  wire [5:0]  request_data,
    input  wire [5:0]  bright_exp,
    input  wire [5:0]  rdata_base,
    input  wire [23:0] line_sum,
    input  wire        acc_write_base,
    input  wire        line_excluded,
    output wire [5:0]  bright_exp_next,
    output wire [5:0]  rdata_next,
    output wire        line_bright,
    output wire        acc_write
);

    // CTRL access
    wire word_ctrl;
    wire ctrl_write;
    wire ctrl_read;

    assign word_ctrl = (request_word == 10'd0);
    assign ctrl_write = decode & request_write & ~busy & word_ctrl;
    assign ctrl_read = decode & ~request_write & word_ctrl;

    assign bright_exp_next = ctrl_write ? request_data : bright_exp;
    assign rdata_next = rdata_base | ({6{ctrl_read}} & bright_exp);

    // Line test
    // LS is above 2^e when it has a bit above bit e, or bit e and a bit below it. The masks of e are static
    // during a correlate, so the line sum passes only the masks' AND and the OR trees behind them.
    wire [23:0] above_exp;
    wire [23:0] at_exp;
    wire [23:0] below_exp;

    genvar place;

    generate
        for (place = 0; place < 24; place = place + 1) begin : places
            assign above_exp[place] = (bright_exp < place);
            assign at_exp[place] = (bright_exp == place);
            assign below_exp[place] = (bright_exp > place);
        end
    endgenerate

    assign line_bright = (bright_exp != 6'd0) &
                         (|(line_sum & above_exp) | (|(line_sum & at_exp) & |(line_sum & below_exp)));
    assign acc_write = acc_write_base & ~line_excluded;

endmodule
