// 256 x 32 dual-port SRAM: port 0 writes, port 1 reads with captured data
module are_sram_256x32 (
    input  wire        clk,
    input  wire        p0_we,
    input  wire [7:0]  p0_addr,
    input  wire [31:0] p0_wdata,
    input  wire        p1_en,
    input  wire [7:0]  p1_addr,
    output reg  [31:0] p1_rdata
);

    wire [31:0] dout1;

    sky130_sram_1kbyte_1rw1r_32x256_8 u_ram (
        .clk0   (clk),
        .csb0   (~p0_we),
        .web0   (~p0_we),
        .wmask0 (4'hf),
        .addr0  (p0_addr),
        .din0   (p0_wdata),
        .dout0  (),
        .clk1   (clk),
        .csb1   (~p1_en),
        .addr1  (p1_addr),
        .dout1  (dout1)
    );

    // Read data arrive after the falling edge, so the capture flop has half a cycle
    always @(posedge clk) begin
        p1_rdata <= dout1;
    end

endmodule
