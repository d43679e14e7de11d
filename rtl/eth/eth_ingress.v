// RGMII receive to codeword pairs: pins and core of the clk_eth_rx and clk_dac parts
module eth_ingress #(
    parameter DELAY_U = 1600
) (
    // clk_eth_rx domain
    input  wire        clk_eth_rx,
    input  wire        rst_eth_rx,
    input  wire [3:0]  eth_rxd,
    input  wire        eth_rx_ctl,
    output wire [3:0]  rgmii_status,
    output wire        write_ready,
    output wire [19:0] event_gray,

    // clk_dac domain
    input  wire        clk_dac,
    input  wire        rst_dac,
    input  wire        rst_framer,
    output wire        out_valid,
    output wire [7:0]  out_data0,
    output wire [7:0]  out_data1,
    output wire        out_first,
    output wire        out_last,
    output wire        frame_start,
    output wire [31:0] frame_time,
    output wire [31:0] time_now,
    output wire        start_valid,
    output wire [31:0] start_time,
    output wire [14:0] ingress_level,
    output wire [15:0] last_wait,
    output wire        tracker_locked,
    output wire [31:0] chunks,
    output wire [31:0] idle_bytes,
    output wire [31:0] stalls,
    output wire [31:0] forwarded,
    output wire [31:0] underruns
);
    wire       rx_dv;
    wire       rx_er;
    wire [7:0] rx_data;
    rgmii_rx pins (
        .clk(clk_eth_rx),
        .rxd(eth_rxd),
        .rx_ctl(eth_rx_ctl),
        .rx_dv(rx_dv),
        .rx_er(rx_er),
        .rx_data(rx_data)
    );

    eth_ingress_core #(.DELAY_U(DELAY_U)) core (
        .clk_eth_rx(clk_eth_rx),
        .rst_eth_rx(rst_eth_rx),
        .rx_dv(rx_dv),
        .rx_er(rx_er),
        .rx_data(rx_data),
        .rgmii_status(rgmii_status),
        .write_ready(write_ready),
        .event_gray(event_gray),
        .clk_dac(clk_dac),
        .rst_dac(rst_dac),
        .rst_framer(rst_framer),
        .out_valid(out_valid),
        .out_data0(out_data0),
        .out_data1(out_data1),
        .out_first(out_first),
        .out_last(out_last),
        .frame_start(frame_start),
        .frame_time(frame_time),
        .time_now(time_now),
        .start_valid(start_valid),
        .start_time(start_time),
        .ingress_level(ingress_level),
        .last_wait(last_wait),
        .tracker_locked(tracker_locked),
        .chunks(chunks),
        .idle_bytes(idle_bytes),
        .stalls(stalls),
        .forwarded(forwarded),
        .underruns(underruns)
    );
endmodule
