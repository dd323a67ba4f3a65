// Behavioural model of the kit's 256 x 32 dual-port SRAM for simulation
module sky130_sram_1kbyte_1rw1r_32x256_8 (
    input  wire        clk0,
    input  wire        csb0,
    input  wire        web0,
    input  wire [3:0]  wmask0,
    input  wire [7:0]  addr0,
    input  wire [31:0] din0,
    output reg  [31:0] dout0,
    input  wire        clk1,
    input  wire        csb1,
    input  wire [7:0]  addr1,
    output reg  [31:0] dout1
);

    reg [31:0] mem [0:255];

    reg        csb0_q;
    reg        web0_q;
    reg [3:0]  wmask0_q;
    reg [7:0]  addr0_q;
    reg [31:0] din0_q;
    reg        csb1_q;
    reg [7:0]  addr1_q;

    // Inputs are taken at the rising edge
    always @(posedge clk0) begin
        csb0_q   <= csb0;
        web0_q   <= web0;
        wmask0_q <= wmask0;
        addr0_q  <= addr0;
        din0_q   <= din0;
    end

    always @(posedge clk1) begin
        csb1_q  <= csb1;
        addr1_q <= addr1;
    end

    // A read of the address that port 0 writes in the same cycle is undefined in the macro
    always @(posedge clk1) begin
        assert (csb0 || web0 || csb1 || addr0 != addr1)
            else $error("%m: port 1 reads address %0d while port 0 writes it", addr1);
    end

    // Writes and reads complete after the falling edge
    always @(negedge clk0) begin
        if (!csb0_q && !web0_q) begin
            if (wmask0_q[0]) mem[addr0_q][7:0]   <= din0_q[7:0];
            if (wmask0_q[1]) mem[addr0_q][15:8]  <= din0_q[15:8];
            if (wmask0_q[2]) mem[addr0_q][23:16] <= din0_q[23:16];
            if (wmask0_q[3]) mem[addr0_q][31:24] <= din0_q[31:24];
        end
        if (!csb0_q && web0_q) begin
            dout0 <= mem[addr0_q];
        end
    end

    always @(negedge clk1) begin
        if (!csb1_q) begin
            dout1 <= mem[addr1_q];
        end
    end

endmodule
