// APB slave in the pclk domain, with the APB side of the four-phase handshake to the core
//
// An access loads the address, write data and direction into hold registers, which have no reset and load
// only while the request is low, and raises the request. Once the synchronized acknowledge is high we take
// the core's read data and error, drop the request and end the access with pready. A new request waits
// until the acknowledge has fallen, and an access ends with pslverr while the core is not alive.
module are_apb (
    input  wire        pclk,
    input  wire        rst_n,

    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [11:0] paddr,
    input  wire [31:0] pwdata,
    output reg  [31:0] prdata,
    output reg         pready,
    output reg         pslverr,

    output reg         req,
    output reg  [11:2] hold_addr,
    output reg  [31:0] hold_wdata,
    output reg         hold_write,
    input  wire        ack,
    input  wire [31:0] core_rdata,
    input  wire        core_err,
    input  wire        core_alive
);

    localparam [1:0] APB_IDLE     = 2'd0;
    localparam [1:0] APB_PENDING  = 2'd1;
    localparam [1:0] APB_RESPONSE = 2'd2;

    reg [1:0] apb_state;
    reg [1:0] settle;

    // Synchronizers from the core domain
    wire ack_sync;
    wire alive_sync;

    are_sync u_ack_sync (
        .clk   (pclk),
        .rst_n (rst_n),
        .d     (ack),
        .q     (ack_sync)
    );

    are_sync u_alive_sync (
        .clk   (pclk),
        .rst_n (rst_n),
        .d     (core_alive),
        .q     (alive_sync)
    );

    // Both synchronizers show the core's state two cycles after our reset, so an access waits until then
    // instead of taking the reset value of core_alive for a core in reset.
    wire settled;

    assign settled = settle[1];

    always @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            settle <= 2'b00;
        end else begin
            settle <= {settle[0], 1'b1};
        end
    end

    // Start of an access: the previous acknowledge has fallen
    wire start;

    assign start = (apb_state == APB_IDLE) & psel & settled & ~ack_sync;

    always @(posedge pclk) begin
        if (start && alive_sync) begin
            hold_addr  <= paddr[11:2];
            hold_wdata <= pwdata;
            hold_write <= pwrite;
        end
    end

    // Handshake and response
    always @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            apb_state <= APB_IDLE;
            req       <= 1'b0;
            pready    <= 1'b0;
            pslverr   <= 1'b0;
            prdata    <= 32'd0;
        end else begin
            case (apb_state)
                APB_IDLE: begin
                    if (start) begin
                        if (alive_sync) begin
                            apb_state <= APB_PENDING;
                            req       <= 1'b1;
                        end else begin
                            apb_state <= APB_RESPONSE;
                            pready    <= 1'b1;
                            pslverr   <= 1'b1;
                            prdata    <= 32'd0;
                        end
                    end
                end

                APB_PENDING: begin
                    if (!alive_sync) begin
                        apb_state <= APB_RESPONSE;
                        req       <= 1'b0;
                        pready    <= 1'b1;
                        pslverr   <= 1'b1;
                        prdata    <= 32'd0;
                    end else if (ack_sync) begin
                        apb_state <= APB_RESPONSE;
                        req       <= 1'b0;
                        pready    <= 1'b1;
                        pslverr   <= core_err;
                        prdata    <= core_rdata;
                    end
                end

                // The transfer ends in the access phase
                APB_RESPONSE: begin
                    if (penable) begin
                        apb_state <= APB_IDLE;
                        pready    <= 1'b0;
                        pslverr   <= 1'b0;
                    end
                end

                default: begin
                    apb_state <= APB_IDLE;
                    req       <= 1'b0;
                    pready    <= 1'b0;
                    pslverr   <= 1'b0;
                end
            endcase
        end
    end

endmodule
