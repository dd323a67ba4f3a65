// Both resets and then idle clocks, with the outputs of are sampled for unknown values
`timescale 1ns / 1ps

module are_four_state_tb;

    localparam real CLK_HALF = 6.25;
    localparam real PCLK_HALF = 20.0;
    localparam real PCLK_PHASE = 3.0;
    localparam real RESET_NS = 200.0;
    localparam integer IDLE_CYCLES = 400;

    // Both resets assert at once and clear their flip-flops asynchronously, so sampling starts halfway
    // through the minimum reset length, with eight clk and two pclk edges taken in reset.
    localparam real SAMPLE_FROM = 100.0;

    reg         clk = 1'b0;
    reg         pclk = 1'b0;
    reg         rst_n = 1'b0;
    reg         presetn = 1'b0;
    wire        in_ready;
    wire        res_valid;
    wire [63:0] res_data;
    wire        irq;
    wire [31:0] prdata;
    wire        pready;
    wire        pslverr;
    wire [7:0]  scan_out;

    are dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (1'b0),
        .in_data   (32'd0),
        .in_last   (1'b0),
        .in_ready  (in_ready),
        .res_valid (res_valid),
        .res_data  (res_data),
        .irq       (irq),
        .pclk      (pclk),
        .presetn   (presetn),
        .psel      (1'b0),
        .penable   (1'b0),
        .pwrite    (1'b0),
        .paddr     (12'd0),
        .pwdata    (32'd0),
        .prdata    (prdata),
        .pready    (pready),
        .pslverr   (pslverr),
        .scan_en   (1'b0),
        .scan_mode (1'b0),
        .scan_in   (8'd0),
        .scan_out  (scan_out)
    );

    always #CLK_HALF clk = ~clk;

    initial begin
        #PCLK_PHASE;
        forever #PCLK_HALF pclk = ~pclk;
    end

    // Unknown samples of each output
    integer clk_samples = 0;
    integer pclk_samples = 0;
    integer unknown [0:7];
    real    first [0:7];
    integer output_index;

    initial begin
        for (output_index = 0; output_index < 8; output_index = output_index + 1) begin
            unknown[output_index] = 0;
            first[output_index] = 0.0;
        end
    end

    task sample;
        input integer index;
        input is_unknown;
        begin
            if (is_unknown) begin
                if (unknown[index] == 0) begin
                    first[index] = $realtime;
                end
                unknown[index] = unknown[index] + 1;
            end
        end
    endtask

    always @(posedge clk) begin
        if ($realtime >= SAMPLE_FROM) begin
            clk_samples = clk_samples + 1;
            sample(0, ^in_ready === 1'bx);
            sample(1, ^res_valid === 1'bx);
            sample(2, ^irq === 1'bx);
            sample(3, ^res_data === 1'bx);
        end
    end

    always @(posedge pclk) begin
        if ($realtime >= SAMPLE_FROM) begin
            pclk_samples = pclk_samples + 1;
            sample(4, ^pready === 1'bx);
            sample(5, ^pslverr === 1'bx);
            sample(6, ^prdata === 1'bx);
            sample(7, pready === 1'b1 && ^prdata === 1'bx);
        end
    end

    initial begin
        #RESET_NS;
        rst_n = 1'b1;
        presetn = 1'b1;
        repeat (IDLE_CYCLES) @(posedge clk);
        #1;
        $display("FOUR_STATE output in_ready unknown %0d first %0.3f", unknown[0], first[0]);
        $display("FOUR_STATE output res_valid unknown %0d first %0.3f", unknown[1], first[1]);
        $display("FOUR_STATE output irq unknown %0d first %0.3f", unknown[2], first[2]);
        $display("FOUR_STATE output res_data unknown %0d first %0.3f", unknown[3], first[3]);
        $display("FOUR_STATE output pready unknown %0d first %0.3f", unknown[4], first[4]);
        $display("FOUR_STATE output pslverr unknown %0d first %0.3f", unknown[5], first[5]);
        $display("FOUR_STATE output prdata unknown %0d first %0.3f", unknown[6], first[6]);
        $display("FOUR_STATE output prdata_with_pready unknown %0d first %0.3f", unknown[7], first[7]);
        $display("FOUR_STATE done clk_samples %0d pclk_samples %0d", clk_samples, pclk_samples);
        $finish;
    end

endmodule
