// Input buffer control: stream acceptance, framing check and the load's pair reads
//
// Accepted samples are written through port 0 into the two line slots, and a slot is full once its 256th sample
// has come with in_last. A load reads the oldest full slot as 128 pairs (samples r and r + 64 of each look, r in
// natural order) on both ports, so the stream waits while port 0 reads. At most LINES lines are accepted after
// each take_lines, and a framing error stops acceptance until the next one.
module are_inbuf #(
    parameter BUTTERFLIES = 2
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        in_valid,
    input  wire [31:0] in_data,
    input  wire        in_last,
    output reg         in_ready,

    input  wire [6:0]  cfg_lines,
    input  wire        take_lines,
    input  wire        abort,
    output reg         framing_error,
    output reg         line_ready,

    input  wire        load_start,
    output reg         pair_valid,
    output reg  [6:0]  pair_index,
    output wire [31:0] pair_a,
    output wire [31:0] pair_b,

    output reg         ram_p0_en,
    output reg         ram_p0_we,
    output reg  [8:0]  ram_p0_addr,
    output reg  [31:0] ram_p0_wdata,
    input  wire [31:0] ram_p0_rdata,
    output reg         ram_p1_en,
    output reg  [8:0]  ram_p1_addr,
    input  wire [31:0] ram_p1_rdata
);

    function automatic [5:0] bitrev6;
        input [5:0] value;
        integer i;
        begin
            for (i = 0; i < 6; i = i + 1) begin
                bitrev6[i] = value[5 - i];
            end
        end
    endfunction

    // Stream side
    reg  [6:0] lines_left;
    reg        write_slot;
    reg  [7:0] write_index;
    reg        last_index;
    reg  [1:0] slot_full;

    wire transfer;
    wire line_end;
    wire framing;
    wire line_complete;

    assign transfer = in_valid & in_ready;
    assign line_end = transfer & last_index;
    assign framing = transfer & (in_last ^ last_index);
    assign line_complete = line_end & in_last;

    // Load side
    reg        read_slot;
    reg        reading;
    reg  [6:0] read_count;
    wire       read_issue;
    wire       read_last;

    generate
        if (BUTTERFLIES == 1) begin : half_rate
            // One pair every other cycle
            reg read_wait;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    read_wait <= 1'b0;
                end else begin
                    read_wait <= reading & ~read_wait & ~abort;
                end
            end

            assign read_issue = reading & ~read_wait & ~abort;
        end else begin : full_rate
            assign read_issue = reading & ~abort;
        end
    endgenerate

    assign read_last = read_issue & (read_count == 7'd127);

    // Next state
    reg  [6:0] lines_left_next;
    reg        write_slot_next;
    reg  [1:0] slot_full_next;
    reg        read_slot_next;
    reg        reading_next;

    always @(*) begin
        lines_left_next = lines_left;
        write_slot_next = write_slot;
        slot_full_next = slot_full;
        read_slot_next = read_slot;
        reading_next = reading;

        if (framing) begin
            lines_left_next = 7'd0;
        end else if (line_complete) begin
            lines_left_next = lines_left - 7'd1;
            write_slot_next = ~write_slot;
            slot_full_next[write_slot] = 1'b1;
        end
        // Both slots are empty at every take_lines, because each accepted line is loaded before its iteration
        // ends, so only abort has to empty them.
        if (take_lines) begin
            lines_left_next = cfg_lines;
        end

        if (load_start) begin
            reading_next = 1'b1;
        end
        if (read_last) begin
            reading_next = 1'b0;
            read_slot_next = ~read_slot;
            slot_full_next[read_slot] = 1'b0;
        end

        // Abort empties both slots
        if (abort) begin
            lines_left_next = 7'd0;
            write_slot_next = 1'b0;
            slot_full_next = 2'b00;
            read_slot_next = 1'b0;
            reading_next = 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lines_left <= 7'd0;
            write_slot <= 1'b0;
            write_index <= 8'd0;
            last_index <= 1'b0;
            slot_full <= 2'b00;
            read_slot <= 1'b0;
            reading <= 1'b0;
            read_count <= 7'd0;
            in_ready <= 1'b0;
            line_ready <= 1'b0;
            framing_error <= 1'b0;
        end else begin
            lines_left <= lines_left_next;
            write_slot <= write_slot_next;
            slot_full <= slot_full_next;
            read_slot <= read_slot_next;
            reading <= reading_next;

            if (abort) begin
                write_index <= 8'd0;
                last_index <= 1'b0;
            end else if (transfer) begin
                write_index <= write_index + 8'd1;
                last_index <= (write_index == 8'd254);
            end

            if (load_start) begin
                read_count <= 7'd0;
            end else if (read_issue) begin
                read_count <= read_count + 7'd1;
            end

            // Ready only with lines to take, a free slot to write and port 0 free of the load
            in_ready <= (lines_left_next != 7'd0) & ~slot_full_next[write_slot_next] & ~reading_next;

            line_ready <= reading_next ? slot_full_next[~read_slot_next] : slot_full_next[read_slot_next];
            framing_error <= framing;
        end
    end

    // Port 0 writes the stream or reads sample r + 64, port 1 reads sample r
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_p0_en <= 1'b0;
            ram_p0_we <= 1'b0;
            ram_p1_en <= 1'b0;
        end else begin
            ram_p0_en <= transfer | read_issue;
            ram_p0_we <= transfer;
            ram_p1_en <= read_issue;
        end
    end

    always @(posedge clk) begin
        ram_p0_addr <= transfer ? {write_slot, write_index} : {read_slot, read_count[6], 1'b1, read_count[5:0]};
        ram_p0_wdata <= in_data;
        ram_p1_addr <= {read_slot, read_count[6], 1'b0, read_count[5:0]};
    end

    // Pair stream, from the wrappers' capture flops two cycles after the reads
    reg       read_valid;
    reg [6:0] read_index;
    reg [6:0] pending_index;
    reg       pending_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            pending_valid <= 1'b0;
            pair_valid <= 1'b0;
        end else begin
            read_valid <= read_issue;
            pending_valid <= read_valid & ~abort;
            pair_valid <= pending_valid & ~abort;
        end
    end

    always @(posedge clk) begin
        read_index <= {read_count[6], bitrev6(read_count[5:0])};
        pending_index <= read_index;
        pair_index <= pending_index;
    end

    assign pair_a = ram_p1_rdata;
    assign pair_b = ram_p0_rdata;

endmodule
