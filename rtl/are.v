// Mirabilite-ARE azimuth rate estimator, top level
module are #(
    parameter BUTTERFLIES = 2
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        in_valid,
    input  wire [31:0] in_data,
    input  wire        in_last,
    output wire        in_ready,

    output wire        res_valid,
    output wire [63:0] res_data,
    output wire        irq,

    input  wire        pclk,
    input  wire        presetn,
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [11:0] paddr,
    input  wire [31:0] pwdata,
    output wire [31:0] prdata,
    output wire        pready,
    output wire        pslverr,

    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // Scan chains are stitched by the flow
    assign scan_out = 8'd0;

    // Resets
    wire core_rst_n;
    wire apb_rst_n;

    are_reset_sync u_core_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_rst_n)
    );

    are_reset_sync u_apb_reset (
        .clk       (pclk),
        .rst_in_n  (presetn),
        .scan_mode (scan_mode),
        .rst_out_n (apb_rst_n)
    );

    // APB side to core handshake
    wire        apb_req;
    wire [11:2] apb_addr;
    wire [31:0] apb_wdata;
    wire        apb_write;
    wire        apb_ack;
    wire [31:0] apb_rdata;
    wire        apb_err;
    wire        core_alive;

    // Configuration
    wire        cfg_start;
    wire [3:0]  cfg_max_iter;
    wire [6:0]  cfg_lines;
    wire [31:0] cfg_rate_init;
    wire [31:0] cfg_rate_gain;
    wire [15:0] cfg_drift_thresh;
    wire [4:0]  cfg_int_shift;

    // Sequencer controls
    wire       busy;
    wire       run_start;
    wire       iteration_start;
    wire       take_lines;
    wire       abort;
    wire       line_ready;
    wire       load_start;
    wire       load_slot;
    wire       load_done;
    wire       clear_start;
    wire       corr_start;
    wire       corr_slot;
    wire       corr_done;
    wire       line_start;
    wire       line_slot;
    wire       line_done;
    wire       eval_start;
    wire       eval_done;
    wire       eval_continue;
    wire       framing_error;

    // Line pair stream from the input buffer
    wire        pair_valid;
    wire [6:0]  pair_index;
    wire [31:0] pair_a;
    wire [31:0] pair_b;

    // Dechirp writes
    wire        dc_wr_valid;
    wire        dc_wr_look;
    wire [7:0]  dc_wr_addr;
    wire [31:0] dc_wr_data_even;
    wire [31:0] dc_wr_data_odd;

    // Correlate access to the spectrum
    wire        f_rd_en;
    wire        f_rd_slot;
    wire [6:0]  f_rd_pos;
    wire [31:0] f_rd_data;

    // Intensities of the last look stage
    wire        int_valid;
    wire [59:0] int_data;

    // Peak unit access
    wire        pk_wb_wr_en;
    wire [6:0]  pk_wb_wr_pos;
    wire [31:0] pk_wb_wr_data;
    wire        pk_wb_rd_en;
    wire [6:0]  pk_wb_rd_pos;
    wire [31:0] pk_wb_rd_data;
    wire        inverse_start;
    wire        inverse_done;
    wire        pk_xs_rd_en;
    wire [6:0]  pk_xs_rd_addr;
    wire [31:0] pk_xs_rd_data;
    wire        xs_current;
    wire [31:0] rate;
    wire [31:0] sum1;
    wire [47:0] sum2;

    // Results
    wire        result_valid;
    wire [31:0] result_rate;
    wire [15:0] result_drift;
    wire [31:0] result_sum1;
    wire [47:0] result_sum2;
    wire [3:0]  result_iters;
    wire [3:0]  result_reported;
    wire [2:0]  result_stop;

    // Correlation map ports
    wire        map_wr_en;
    wire [7:0]  map_wr_addr;
    wire [31:0] map_wr_data;
    wire        map_rd_en;
    wire [7:0]  map_rd_addr;
    wire [31:0] map_rd_data;

    // Input buffer ports
    wire        ib_p0_en;
    wire        ib_p0_we;
    wire [8:0]  ib_p0_addr;
    wire [31:0] ib_p0_wdata;
    wire [31:0] ib_p0_rdata;
    wire        ib_p1_en;
    wire [8:0]  ib_p1_addr;
    wire [31:0] ib_p1_rdata;

    // Working bank ports, bank b in slice b
    wire [3:0]   wb_p0_we;
    wire [31:0]  wb_p0_addr;
    wire [127:0] wb_p0_wdata;
    wire [3:0]   wb_p1_en;
    wire [31:0]  wb_p1_addr;
    wire [127:0] wb_p1_rdata;

    // Cross-spectrum bank ports, bank b in slice b
    wire [1:0]   xs_p0_we;
    wire [15:0]  xs_p0_addr;
    wire [63:0]  xs_p0_wdata;
    wire [1:0]   xs_p1_en;
    wire [15:0]  xs_p1_addr;
    wire [63:0]  xs_p1_rdata;

    are_apb u_apb (
        .pclk        (pclk),
        .rst_n       (apb_rst_n),
        .psel        (psel),
        .penable     (penable),
        .pwrite      (pwrite),
        .paddr       (paddr),
        .pwdata      (pwdata),
        .prdata      (prdata),
        .pready      (pready),
        .pslverr     (pslverr),
        .req         (apb_req),
        .hold_addr   (apb_addr),
        .hold_wdata  (apb_wdata),
        .hold_write  (apb_write),
        .ack         (apb_ack),
        .core_rdata  (apb_rdata),
        .core_err    (apb_err),
        .core_alive  (core_alive)
    );

    are_regs u_regs (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .apb_req          (apb_req),
        .apb_addr         (apb_addr),
        .apb_wdata        (apb_wdata),
        .apb_write        (apb_write),
        .apb_ack          (apb_ack),
        .apb_rdata        (apb_rdata),
        .apb_err          (apb_err),
        .core_alive       (core_alive),
        .cfg_start        (cfg_start),
        .cfg_max_iter     (cfg_max_iter),
        .cfg_lines        (cfg_lines),
        .cfg_rate_init    (cfg_rate_init),
        .cfg_rate_gain    (cfg_rate_gain),
        .cfg_drift_thresh (cfg_drift_thresh),
        .cfg_int_shift    (cfg_int_shift),
        .busy             (busy),
        .result_valid     (result_valid),
        .result_rate      (result_rate),
        .result_drift     (result_drift),
        .result_sum1      (result_sum1),
        .result_sum2      (result_sum2),
        .result_iters     (result_iters),
        .result_reported  (result_reported),
        .result_stop      (result_stop),
        .map_rd_en        (map_rd_en),
        .map_rd_addr      (map_rd_addr),
        .map_rd_data      (map_rd_data),
        .map_wr_en        (map_wr_en),
        .map_wr_addr      (map_wr_addr),
        .irq              (irq)
    );

    are_seq u_seq (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .cfg_start       (cfg_start),
        .cfg_lines       (cfg_lines),
        .busy            (busy),
        .run_start       (run_start),
        .iteration_start (iteration_start),
        .take_lines      (take_lines),
        .abort           (abort),
        .framing_error   (framing_error),
        .line_ready      (line_ready),
        .load_start      (load_start),
        .load_slot       (load_slot),
        .load_done       (load_done),
        .clear_start     (clear_start),
        .corr_start      (corr_start),
        .corr_slot       (corr_slot),
        .corr_done       (corr_done),
        .line_start      (line_start),
        .line_slot       (line_slot),
        .line_done       (line_done),
        .eval_start      (eval_start),
        .eval_done       (eval_done),
        .eval_continue   (eval_continue)
    );

    are_inbuf #(
        .BUTTERFLIES (BUTTERFLIES)
    ) u_inbuf (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .in_valid      (in_valid),
        .in_data       (in_data),
        .in_last       (in_last),
        .in_ready      (in_ready),
        .cfg_lines     (cfg_lines),
        .take_lines    (take_lines),
        .abort         (abort),
        .framing_error (framing_error),
        .line_ready    (line_ready),
        .load_start    (load_start),
        .pair_valid    (pair_valid),
        .pair_index    (pair_index),
        .pair_a        (pair_a),
        .pair_b        (pair_b),
        .ram_p0_en     (ib_p0_en),
        .ram_p0_we     (ib_p0_we),
        .ram_p0_addr   (ib_p0_addr),
        .ram_p0_wdata  (ib_p0_wdata),
        .ram_p0_rdata  (ib_p0_rdata),
        .ram_p1_en     (ib_p1_en),
        .ram_p1_addr   (ib_p1_addr),
        .ram_p1_rdata  (ib_p1_rdata)
    );

    are_dechirp #(
        .BUTTERFLIES (BUTTERFLIES)
    ) u_dechirp (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .abort        (abort),
        .rate         (rate),
        .slot         (load_slot),
        .pair_valid   (pair_valid),
        .pair_index   (pair_index),
        .pair_a       (pair_a),
        .pair_b       (pair_b),
        .wr_valid     (dc_wr_valid),
        .wr_look      (dc_wr_look),
        .wr_addr      (dc_wr_addr),
        .wr_data_even (dc_wr_data_even),
        .wr_data_odd  (dc_wr_data_odd),
        .load_done    (load_done)
    );

    are_xform #(
        .BUTTERFLIES (BUTTERFLIES)
    ) u_xform (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .abort           (abort),
        .cfg_int_shift   (cfg_int_shift),
        .line_start      (line_start),
        .line_slot       (line_slot),
        .line_done       (line_done),
        .inverse_start   (inverse_start),
        .inverse_done    (inverse_done),
        .dc_wr_valid     (dc_wr_valid),
        .dc_wr_look      (dc_wr_look),
        .dc_wr_addr      (dc_wr_addr),
        .dc_wr_data_even (dc_wr_data_even),
        .dc_wr_data_odd  (dc_wr_data_odd),
        .corr_rd_en      (f_rd_en),
        .corr_rd_slot    (f_rd_slot),
        .corr_rd_pos     (f_rd_pos),
        .corr_rd_data    (f_rd_data),
        .peak_wr_en      (pk_wb_wr_en),
        .peak_wr_pos     (pk_wb_wr_pos),
        .peak_wr_data    (pk_wb_wr_data),
        .peak_rd_en      (pk_wb_rd_en),
        .peak_rd_pos     (pk_wb_rd_pos),
        .peak_rd_data    (pk_wb_rd_data),
        .int_valid       (int_valid),
        .int_data        (int_data),
        .bank_p0_we      (wb_p0_we),
        .bank_p0_addr    (wb_p0_addr),
        .bank_p0_wdata   (wb_p0_wdata),
        .bank_p1_en      (wb_p1_en),
        .bank_p1_addr    (wb_p1_addr),
        .bank_p1_rdata   (wb_p1_rdata)
    );

    are_corr u_corr (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .abort           (abort),
        .iteration_start (iteration_start),
        .clear_start     (clear_start),
        .corr_start      (corr_start),
        .corr_slot       (corr_slot),
        .corr_done       (corr_done),
        .line_start      (line_start),
        .xs_current      (xs_current),
        .int_valid       (int_valid),
        .int_data        (int_data),
        .f_rd_en         (f_rd_en),
        .f_rd_slot       (f_rd_slot),
        .f_rd_pos        (f_rd_pos),
        .f_rd_data       (f_rd_data),
        .peak_rd_en      (pk_xs_rd_en),
        .peak_rd_addr    (pk_xs_rd_addr),
        .peak_rd_data    (pk_xs_rd_data),
        .sum1            (sum1),
        .sum2            (sum2),
        .xs_p0_we        (xs_p0_we),
        .xs_p0_addr      (xs_p0_addr),
        .xs_p0_wdata     (xs_p0_wdata),
        .xs_p1_en        (xs_p1_en),
        .xs_p1_addr      (xs_p1_addr),
        .xs_p1_rdata     (xs_p1_rdata)
    );

    are_peak u_peak (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .run_start        (run_start),
        .abort            (abort),
        .cfg_rate_init    (cfg_rate_init),
        .cfg_rate_gain    (cfg_rate_gain),
        .cfg_drift_thresh (cfg_drift_thresh),
        .cfg_max_iter     (cfg_max_iter),
        .eval_start       (eval_start),
        .eval_done        (eval_done),
        .eval_continue    (eval_continue),
        .rate             (rate),
        .xs_current       (xs_current),
        .sum1             (sum1),
        .sum2             (sum2),
        .xs_rd_en         (pk_xs_rd_en),
        .xs_rd_addr       (pk_xs_rd_addr),
        .xs_rd_data       (pk_xs_rd_data),
        .wb_wr_en         (pk_wb_wr_en),
        .wb_wr_pos        (pk_wb_wr_pos),
        .wb_wr_data       (pk_wb_wr_data),
        .wb_rd_en         (pk_wb_rd_en),
        .wb_rd_pos        (pk_wb_rd_pos),
        .wb_rd_data       (pk_wb_rd_data),
        .inverse_start    (inverse_start),
        .inverse_done     (inverse_done),
        .map_wr_en        (map_wr_en),
        .map_wr_addr      (map_wr_addr),
        .map_wr_data      (map_wr_data),
        .result_valid     (result_valid),
        .result_rate      (result_rate),
        .result_drift     (result_drift),
        .result_sum1      (result_sum1),
        .result_sum2      (result_sum2),
        .result_iters     (result_iters),
        .result_reported  (result_reported),
        .result_stop      (result_stop),
        .res_valid        (res_valid),
        .res_data         (res_data)
    );

    // Memories
    are_sram_512x32 u_inbuf_ram (
        .clk      (clk),
        .p0_en    (ib_p0_en),
        .p0_we    (ib_p0_we),
        .p0_addr  (ib_p0_addr),
        .p0_wdata (ib_p0_wdata),
        .p0_rdata (ib_p0_rdata),
        .p1_en    (ib_p1_en),
        .p1_addr  (ib_p1_addr),
        .p1_rdata (ib_p1_rdata)
    );

    are_sram_256x32 u_bank0 (
        .clk      (clk),
        .p0_we    (wb_p0_we[0]),
        .p0_addr  (wb_p0_addr[7:0]),
        .p0_wdata (wb_p0_wdata[31:0]),
        .p1_en    (wb_p1_en[0]),
        .p1_addr  (wb_p1_addr[7:0]),
        .p1_rdata (wb_p1_rdata[31:0])
    );

    are_sram_256x32 u_bank1 (
        .clk      (clk),
        .p0_we    (wb_p0_we[1]),
        .p0_addr  (wb_p0_addr[15:8]),
        .p0_wdata (wb_p0_wdata[63:32]),
        .p1_en    (wb_p1_en[1]),
        .p1_addr  (wb_p1_addr[15:8]),
        .p1_rdata (wb_p1_rdata[63:32])
    );

    are_sram_256x32 u_bank2 (
        .clk      (clk),
        .p0_we    (wb_p0_we[2]),
        .p0_addr  (wb_p0_addr[23:16]),
        .p0_wdata (wb_p0_wdata[95:64]),
        .p1_en    (wb_p1_en[2]),
        .p1_addr  (wb_p1_addr[23:16]),
        .p1_rdata (wb_p1_rdata[95:64])
    );

    are_sram_256x32 u_bank3 (
        .clk      (clk),
        .p0_we    (wb_p0_we[3]),
        .p0_addr  (wb_p0_addr[31:24]),
        .p0_wdata (wb_p0_wdata[127:96]),
        .p1_en    (wb_p1_en[3]),
        .p1_addr  (wb_p1_addr[31:24]),
        .p1_rdata (wb_p1_rdata[127:96])
    );

    are_sram_256x32 u_xs0 (
        .clk      (clk),
        .p0_we    (xs_p0_we[0]),
        .p0_addr  (xs_p0_addr[7:0]),
        .p0_wdata (xs_p0_wdata[31:0]),
        .p1_en    (xs_p1_en[0]),
        .p1_addr  (xs_p1_addr[7:0]),
        .p1_rdata (xs_p1_rdata[31:0])
    );

    are_sram_256x32 u_xs1 (
        .clk      (clk),
        .p0_we    (xs_p0_we[1]),
        .p0_addr  (xs_p0_addr[15:8]),
        .p0_wdata (xs_p0_wdata[63:32]),
        .p1_en    (xs_p1_en[1]),
        .p1_addr  (xs_p1_addr[15:8]),
        .p1_rdata (xs_p1_rdata[63:32])
    );

    are_sram_256x32 u_map (
        .clk      (clk),
        .p0_we    (map_wr_en),
        .p0_addr  (map_wr_addr),
        .p0_wdata (map_wr_data),
        .p1_en    (map_rd_en),
        .p1_addr  (map_rd_addr),
        .p1_rdata (map_rd_data)
    );

endmodule
