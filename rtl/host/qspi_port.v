// QSPI slave on SCK, 4-4-4 in SPI mode 0. The data lanes are taken in the
// input registers of their I/O cells, and the decoder, held in reset while CS_n
// is high, works one edge behind them. A completed command is copied into
// hand-over registers that CS_n does not reset, which lets clk_sys pick it up
// through the request toggle after CS_n has already risen. The nibble that
// completes a command stays in the I/O cells, which take no more after it.
module qspi_port (
    input  wire        qspi_sck,
    input  wire        qspi_cs_n,
    input  wire [3:0]  qspi_io_in,
    output reg  [3:0]  qspi_io_out,
    output reg         qspi_io_oe,

    output reg         request_toggle,
    output reg         request_write,
    output wire [15:0] request_address,
    output wire [31:0] request_data,

    input  wire        answer_toggle,
    input  wire        answer_error,
    input  wire [2:0]  answer_code,
    input  wire [31:0] answer_data
);
    localparam [7:0] OPCODE_WRITE = 8'h02;
    localparam [7:0] OPCODE_READ = 8'h0B;

    // Rising edge k of a command is taken with edge_count = k - 1, and the
    // decoder sees the nibble of edge k - 1 on edge k.
    localparam [5:0] LAST_OPCODE_EDGE = 6'd2;
    localparam [5:0] LAST_ADDRESS_EDGE = 6'd6;
    localparam [5:0] READ_EDGE = 6'd5;
    localparam [5:0] WRITE_EDGE = 6'd13;
    localparam [5:0] STATUS_EDGE = 6'd21;
    localparam [5:0] EDGE_LIMIT = 6'd63;

    reg [5:0]  edge_count;
    reg [7:0]  opcode;
    reg [11:0] address_shift;
    reg [15:0] address;
    reg [23:0] data_shift;
    reg [35:0] answer_shift;
    reg        capture;
    wire [3:0] nibble;

    // input registers in the I/O cells
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : input_cell
            IFS1P3DX #(.GSR("ENABLED")) register (
                .D(qspi_io_in[lane]),
                .SP(capture),
                .SCLK(qspi_sck),
                .CD(1'b0),
                .Q(nibble[lane])
            );
        end
    endgenerate

    // The decoder starts in its reset state at configuration, so that the first
    // command is taken even if CS_n never rose before it. The clock enable of the
    // I/O cells must then be set, because nothing else would set it.
    initial begin
        edge_count = 6'd0;
        opcode = 8'h00;
        capture = 1'b1;
        qspi_io_oe = 1'b0;
    end

    wire read_done = opcode == OPCODE_READ && edge_count == READ_EDGE;
    wire write_done = opcode == OPCODE_WRITE && edge_count == WRITE_EDGE;

    // command decoder
    always @(posedge qspi_sck or posedge qspi_cs_n)
        if (qspi_cs_n) begin
            edge_count <= 6'd0;
            opcode <= 8'h00;
            address_shift <= 12'h000;
            address <= 16'h0000;
            data_shift <= 24'h0;
            capture <= 1'b1;
        end else begin
            if (edge_count != EDGE_LIMIT)
                edge_count <= edge_count + 6'd1;
            if (edge_count != 6'd0 && edge_count <= LAST_OPCODE_EDGE)
                opcode <= {opcode[3:0], nibble};
            if (edge_count > LAST_OPCODE_EDGE && edge_count < LAST_ADDRESS_EDGE)
                address_shift <= {address_shift[7:0], nibble};
            if (edge_count == LAST_ADDRESS_EDGE)
                address <= {address_shift, nibble};
            if (edge_count > LAST_ADDRESS_EDGE && edge_count < WRITE_EDGE)
                data_shift <= {data_shift[19:0], nibble};
            if (read_done || write_done)
                capture <= 1'b0;
        end

    // Hand-over registers, kept through CS_n high. The nibble of the edge that
    // completes a command (the address's last of a read, the data's last of a
    // write) stays in the I/O cells, which take no nibble after that edge, and
    // is held until the next command's first edge, at least 35 ns later, by
    // which time clk_sys has copied it. A read's nibble is also copied on the
    // next edge, because a read behind a slow write may be copied later.
    reg [11:0] address_high;
    reg [3:0]  address_low;
    reg        low_held;
    reg [27:0] data_high;
    wire read_copy = opcode == OPCODE_READ && edge_count == LAST_ADDRESS_EDGE;

    initial begin
        request_toggle = 1'b0;
        request_write = 1'b0;
        address_high = 12'h000;
        address_low = 4'h0;
        low_held = 1'b0;
        data_high = 28'h0;
    end

    always @(posedge qspi_sck)
        if (read_done || write_done) begin
            request_toggle <= ~request_toggle;
            request_write <= write_done;
            address_high <= write_done ? address[15:4] : {address_shift[7:0], nibble};
            address_low <= address[3:0];
            low_held <= write_done;
            if (write_done)
                data_high <= {data_shift, nibble};
        end else if (read_copy && !low_held) begin
            address_low <= nibble;
            low_held <= 1'b1;
        end

    assign request_address = {address_high, low_held ? address_low : nibble};
    assign request_data = {data_high, nibble};

    // answer toggle from clk_sys
    (* async_reg = "true" *) reg [1:0] answer_sync;

    initial answer_sync = 2'b00;

    always @(posedge qspi_sck)
        answer_sync <= {answer_sync[0], answer_toggle};

    // The answer registers are read only when the toggle says they are
    // settled. Without an answer the status and data go out as zero.
    wire answered = answer_sync[1] == request_toggle;
    wire [7:0] status = answered ? {1'b1, answer_error, answer_code, 3'b000} : 8'h00;
    wire [31:0] data = answered ? answer_data : 32'h0;

    // status and read data out
    always @(posedge qspi_sck or posedge qspi_cs_n)
        if (qspi_cs_n) begin
            qspi_io_oe <= 1'b0;
            qspi_io_out <= 4'h0;
            answer_shift <= 36'h0;
        end else if (opcode == OPCODE_READ) begin
            if (edge_count == STATUS_EDGE) begin
                qspi_io_oe <= 1'b1;
                qspi_io_out <= status[7:4];
                answer_shift <= {status[3:0], data};
            end else if (edge_count > STATUS_EDGE) begin
                qspi_io_out <= answer_shift[35:32];
                answer_shift <= {answer_shift[31:0], 4'h0};
            end
        end
endmodule
