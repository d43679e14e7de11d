// Decoded codeword pairs to MAC transmit bytes: the clk_sys logic of the payload path behind the pins
module eth_egress_core (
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
    output wire        tx_en,
    output wire        tx_er,
    output wire [7:0]  txd,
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
    wire       tx_start;
    wire       tx_ready;
    wire       tx_valid;
    wire [7:0] tx_data;
    wire       tx_end;
    wire [1:0] tx_kind;
    wire       tx_underrun;
    egress frames_out (
        .clk(clk_sys),
        .rst(rst_sys),
        .in_valid(in_valid),
        .in_data(in_data),
        .in_start(in_start),
        .in_uncorrectable(in_uncorrectable),
        .in_stamp(in_stamp),
        .lock_lost(lock_lost),
        .receive_stop(receive_stop),
        .time_now(time_now),
        .tx_start(tx_start),
        .tx_ready(tx_ready),
        .tx_valid(tx_valid),
        .tx_data(tx_data),
        .tx_end(tx_end),
        .tx_kind(tx_kind),
        .tx_underrun(tx_underrun),
        .pairs(pairs),
        .pairs_lost(pairs_lost),
        .dropped(dropped),
        .chunks_dropped(chunks_dropped),
        .format_errors(format_errors),
        .late(late)
    );

    mac_tx mac (
        .clk(clk_sys),
        .rst(rst_sys),
        .tx_start(tx_start),
        .tx_ready(tx_ready),
        .tx_valid(tx_valid),
        .tx_data(tx_data),
        .tx_end(tx_end),
        .tx_kind(tx_kind),
        .tx_underrun(tx_underrun),
        .tx_en(tx_en),
        .tx_er(tx_er),
        .txd(txd),
        .frames(frames),
        .fcs_errors(fcs_errors),
        .aborted(aborted),
        .cut(cut)
    );
endmodule
