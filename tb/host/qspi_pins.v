// QSPI port with its I/O buffers on the planned balls, for the pin-to-register delays of the timing budget
module qspi_pins (
    input  wire       qspi_sck,
    input  wire       qspi_cs_n,
    inout  wire [3:0] qspi_io,
    input  wire       ref_clk
);
    wire [3:0] io_in;
    wire [3:0] io_out;
    wire io_oe;
    wire request_toggle;
    wire request_write;
    wire [15:0] request_address;
    wire [31:0] request_data;

    // the pads as the top level has them, with the input delay in front of the I/O registers
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : pad
            assign qspi_io[lane] = io_oe ? io_out[lane] : 1'bz;

            DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(127)) hold_delay (
                .A(qspi_io[lane]),
                .Z(io_in[lane])
            );
        end
    endgenerate

    // stands in for the clk_sys side, which samples the hand-over registers and holds the answer
    reg [53:0] held;

    always @(posedge ref_clk)
        held <= {request_toggle, request_write, request_address, request_data, 4'h0};

    qspi_port port (
        .qspi_sck(qspi_sck),
        .qspi_cs_n(qspi_cs_n),
        .qspi_io_in(io_in),
        .qspi_io_out(io_out),
        .qspi_io_oe(io_oe),
        .request_toggle(request_toggle),
        .request_write(request_write),
        .request_address(request_address),
        .request_data(request_data),
        .answer_toggle(held[0]),
        .answer_error(held[1]),
        .answer_code(held[4:2]),
        .answer_data(held[53:22])
    );
endmodule
