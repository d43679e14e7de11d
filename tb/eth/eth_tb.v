// Testbench top: ingress, egress and the ingress counters side by side, joined by the C++ harness
module eth_tb #(
    parameter DELAY_U = 1600
) (
    input  wire        clk_eth_rx,
    input  wire        rst_eth_rx,
    input  wire [3:0]  eth_rxd,
    input  wire        eth_rx_ctl,
    output wire [3:0]  rgmii_status,
    output wire        write_ready,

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
    output wire [31:0] dac_time,
    output wire        start_valid,
    output wire [31:0] start_time,
    output wire [14:0] ingress_level,
    output wire [15:0] last_wait,
    output wire        tracker_locked,
    output wire [31:0] chunks,
    output wire [31:0] idle_bytes,
    output wire [31:0] stalls,
    output wire [31:0] forwarded,
    output wire [31:0] underruns,

    input  wire        clk_sys,
    input  wire        rst_sys,
    input  wire [1:0]  in_valid,
    input  wire [15:0] in_data,
    input  wire [1:0]  in_start,
    input  wire [1:0]  in_uncorrectable,
    input  wire [31:0] in_stamp,
    input  wire        lock_lost,
    input  wire        receive_stop,
    output wire [31:0] sys_time,
    output wire        eth_txc,
    output wire [3:0]  eth_txd,
    output wire        eth_tx_ctl,
    output wire [31:0] pairs,
    output wire [31:0] pairs_lost,
    output wire [31:0] out_frames,
    output wire [31:0] out_fcs_errors,
    output wire [31:0] out_aborted,
    output wire [31:0] out_dropped,
    output wire [31:0] out_cut,
    output wire [31:0] chunks_dropped,
    output wire [31:0] format_errors,
    output wire [31:0] late,
    output wire [31:0] in_taken,
    output wire [31:0] in_runts,
    output wire [31:0] in_cut,
    output wire [31:0] in_bad_fcs,
    output wire [31:0] in_dropped,

    // framer state, for resets placed inside a chunk
    output wire [6:0]  framer_chunk_left,
    output wire        framer_chunk_last,
    output wire        framer_in_data,
    output wire        framer_on_air
);
    assign framer_chunk_left = ingress.core.framing.chunk_left;
    assign framer_chunk_last = ingress.core.framing.chunk_last;
    assign framer_in_data = ingress.core.framing.state == 3'd5;
    assign framer_on_air = ingress.core.framing.head_valid && ingress.core.framing.head_started;

    wire [19:0] event_gray;

    eth_ingress #(.DELAY_U(DELAY_U)) ingress (
        .clk_eth_rx(clk_eth_rx),
        .rst_eth_rx(rst_eth_rx),
        .eth_rxd(eth_rxd),
        .eth_rx_ctl(eth_rx_ctl),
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
        .time_now(dac_time),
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

    eth_egress egress (
        .clk_sys(clk_sys),
        .rst_sys(rst_sys),
        .in_valid(in_valid),
        .in_data(in_data),
        .in_start(in_start),
        .in_uncorrectable(in_uncorrectable),
        .in_stamp(in_stamp),
        .lock_lost(lock_lost),
        .receive_stop(receive_stop),
        .time_now(sys_time),
        .eth_txc(eth_txc),
        .eth_txd(eth_txd),
        .eth_tx_ctl(eth_tx_ctl),
        .pairs(pairs),
        .pairs_lost(pairs_lost),
        .frames(out_frames),
        .fcs_errors(out_fcs_errors),
        .aborted(out_aborted),
        .dropped(out_dropped),
        .cut(out_cut),
        .chunks_dropped(chunks_dropped),
        .format_errors(format_errors),
        .late(late)
    );

    ingress_counters counters (
        .clk(clk_sys),
        .rst(rst_sys),
        .event_gray(event_gray),
        .taken(in_taken),
        .runts(in_runts),
        .cut(in_cut),
        .bad_fcs(in_bad_fcs),
        .dropped(in_dropped)
    );
endmodule
