// Scan shift of every chain of are at 20 MHz, against the chain table in scan_chains.vh
`timescale 1ns / 1ps

module are_scan_tb;

    localparam real PERIOD = 50.0;
    localparam integer CHAINS = 8;
    localparam integer EXTRA = 96;

    // pclk starts later than clk, so that a chain holding flip-flops of both clocks loses bits
    localparam integer PCLK_DELAY = 29;

    reg         clk = 1'b0;
    reg         pclk = 1'b0;
    reg  [7:0]  scan_in = 8'd0;
    wire [7:0]  scan_out;
    wire        in_ready;
    wire        res_valid;
    wire [63:0] res_data;
    wire        irq;
    wire [31:0] prdata;
    wire        pready;
    wire        pslverr;

    integer chain_length [0:CHAINS-1];
    integer chain_clock [0:CHAINS-1];
    reg     chain_inverted [0:CHAINS-1];

    `include "scan_chains.vh"

    are dut (
        .clk       (clk),
        .rst_n     (1'b1),
        .in_valid  (1'b0),
        .in_data   (32'd0),
        .in_last   (1'b0),
        .in_ready  (in_ready),
        .res_valid (res_valid),
        .res_data  (res_data),
        .irq       (irq),
        .pclk      (pclk),
        .presetn   (1'b1),
        .psel      (1'b0),
        .penable   (1'b0),
        .pwrite    (1'b0),
        .paddr     (12'd0),
        .pwdata    (32'd0),
        .prdata    (prdata),
        .pready    (pready),
        .pslverr   (pslverr),
        .scan_en   (1'b1),
        .scan_mode (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // Pattern bit of a chain and a shift index, from an integer hash
    function pattern;
        input integer chain;
        input integer index;
        reg [31:0] mixed;
        begin
            mixed = (chain + 1) * 32'h9e3779b9 ^ index * 32'h85ebca6b;
            mixed = mixed ^ (mixed >> 16);
            mixed = mixed * 32'h7feb352d;
            mixed = mixed ^ (mixed >> 15);
            mixed = mixed * 32'h846ca68b;
            mixed = mixed ^ (mixed >> 16);
            pattern = mixed[0];
        end
    endfunction

    // Shift edges seen by a chain's clock after a given clk edge
    function integer edges;
        input integer chain;
        input integer clk_edges;
        begin
            if (chain_clock[chain] == 0) begin
                edges = clk_edges;
            end else begin
                edges = clk_edges > PCLK_DELAY ? clk_edges - PCLK_DELAY : 0;
            end
        end
    endfunction

    integer cycle;
    integer cycles;
    integer chain;
    integer shifted;
    integer checked [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    reg     expected;

    initial begin
        cycles = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            checked[chain] = 0;
            mismatches[chain] = 0;
            scan_in[chain] = pattern(chain, 0);
            shifted = chain_length[chain] + EXTRA + (chain_clock[chain] == 0 ? 0 : PCLK_DELAY);
            if (shifted > cycles) begin
                cycles = shifted;
            end
        end

        for (cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
            #(PERIOD / 2);
            clk = 1'b1;
            if (cycle > PCLK_DELAY) begin
                pclk = 1'b1;
            end
            #(PERIOD / 2);
            clk = 1'b0;
            pclk = 1'b0;

            // Sample and drive at the falling edge
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                shifted = edges(chain, cycle);
                if (shifted >= chain_length[chain]) begin
                    expected = pattern(chain, shifted - chain_length[chain]) ^ chain_inverted[chain];
                    checked[chain] = checked[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        if (mismatches[chain] == 0) begin
                            $display("SCAN first_miss chain %0d edge %0d got %b expected %b", chain, shifted,
                                scan_out[chain], expected);
                        end
                        mismatches[chain] = mismatches[chain] + 1;
                    end
                end
                scan_in[chain] = pattern(chain, shifted);
            end
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("SCAN chain %0d length %0d checked %0d mismatches %0d", chain, chain_length[chain],
                checked[chain], mismatches[chain]);
        end
        $display("SCAN done cycles %0d", cycles);
        $finish;
    end

endmodule
