// Transmit chain behind the ingress framer, with an empty ingress FIFO
module tx_framer_bench (
    input  wire        clk,
    input  wire        rst,
    input  wire        flip,
    output wire        framer_reset,
    output wire        pair_valid,
    output wire [7:0]  pair_data0,
    output wire [7:0]  pair_data1,
    output wire        pair_first,
    input  wire        dac_aligned,
    input  wire        sample_take,
    input  wire [2:0]  sample_phase,
    output wire        sample_present,
    output wire [9:0]  i0,
    output wire [9:0]  q0,
    output wire [9:0]  i1,
    output wire [9:0]  q1,
    output wire        running,
    output wire [7:0]  restarts,
    output wire [7:0]  phase_errors,
    output wire [7:0]  byte_errors,
    output wire [31:0] framer_underruns,
    output wire        symbol_strobe,
    output wire [15:0] symbol_levels
);
    wire [7:0] framed0;

    framer framing (
        .clk(clk),
        .rst(framer_reset),
        .fifo_reset(1'b0),
        .record_valid(1'b0),
        .record_data(25'd0),
        .record_pop(),
        .data_read(),
        .data_advance(),
        .fetch_follow(),
        .data_in(8'd0),
        .rx_phase(22'd0),
        .out_valid(pair_valid),
        .out_data0(framed0),
        .out_data1(pair_data1),
        .out_first(pair_first),
        .out_last(),
        .frame_start(),
        .frame_time(),
        .time_now(),
        .start_valid(),
        .start_time(),
        .last_wait(),
        .chunks(),
        .idle_bytes(),
        .stalls(),
        .forwarded(),
        .underruns(framer_underruns)
    );

    // planted fault: the chain sees a byte the bench does not
    assign pair_data0 = framed0;
    wire [7:0] chain_data0 = framed0 ^ {7'd0, flip};

    tx_chain dut (
        .clk(clk),
        .rst(rst),
        .framer_reset(framer_reset),
        .pair_valid(pair_valid),
        .pair_data0(chain_data0),
        .pair_data1(pair_data1),
        .pair_first(pair_first),
        .dac_aligned(dac_aligned),
        .sample_take(sample_take),
        .sample_phase(sample_phase),
        .sample_present(sample_present),
        .i0(i0),
        .q0(q0),
        .i1(i1),
        .q1(q1),
        .running(running),
        .restarts(restarts),
        .phase_errors(phase_errors),
        .byte_errors(byte_errors)
    );

    assign symbol_strobe = dut.advance;
    assign symbol_levels = {dut.stream[1].mapped_q, dut.stream[1].mapped_i,
                            dut.stream[0].mapped_q, dut.stream[0].mapped_i};
endmodule
