// Decoded codeword pairs to RGMII transmit: core and pins of the clk_sys part
module eth_egress (
    input  wire        clk_sys,
    input  wire        rst_sys,
    input  wire [1:0]  in_valid,
    input  wire [15:0] in_data,
    input  wire [1:0]  in_start,
    input  wire [1:0]  in_uncorrectable,
    input  wire [31:0] in_stamp,
    input  wire        lock_lost,
    input  wire        receive_stop,
    output wire [31:0] time_now,
    output wire        eth_txc,
    output wire [3:0]  eth_txd,
    output wire        eth_tx_ctl,
    output wire [31:0] pairs,
    output wire [31:0] pairs_lost,
    output wire [31:0] frames,
    output wire [31:0] fcs_errors,
    output wire [31:0] aborted,
    output wire [31:0] dropped,
    output wire [31:0] cut,
    output wire [31:0] chunks_dropped,
    output wire [31:0] format_errors,
    output wire [31:0] late
);
    wire       tx_en;
    wire       tx_er;
    wire [7:0] txd;
    eth_egress_core core (
        .clk_sys(clk_sys),
        .rst_sys(rst_sys),
        .in_valid(in_valid),
        .in_data(in_data),
        .in_start(in_start),
        .in_uncorrectable(in_uncorrectable),
        .in_stamp(in_stamp),
        .lock_lost(lock_lost),
        .receive_stop(receive_stop),
        .time_now(time_now),
        .tx_en(tx_en),
        .tx_er(tx_er),
        .txd(txd),
        .pairs(pairs),
        .pairs_lost(pairs_lost),
        .frames(frames),
        .fcs_errors(fcs_errors),
        .aborted(aborted),
        .dropped(dropped),
        .cut(cut),
        .chunks_dropped(chunks_dropped),
        .format_errors(format_errors),
        .late(late)
    );

    rgmii_tx pins (
        .clk(clk_sys),
        .rst(rst_sys),
        .tx_en(tx_en),
        .tx_er(tx_er),
        .tx_data(txd),
        .txc(eth_txc),
        .txd(eth_txd),
        .tx_ctl(eth_tx_ctl)
    );
endmodule
