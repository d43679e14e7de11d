// MAC receive to codeword pairs: the clk_eth_rx and clk_dac logic of the payload path behind the pins
module eth_ingress_core #(
    parameter DELAY_U = 1600
) (
    // clk_eth_rx domain
    input  wire        clk_eth_rx,
    input  wire        rst_eth_rx,
    input  wire        rx_dv,
    input  wire        rx_er,
    input  wire [7:0]  rx_data,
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
    // Receive
    wire       sfd;
    wire       byte_valid;
    wire [7:0] byte_data;
    wire       frame_end;
    wire       frame_good;
    mac_rx mac (
        .clk(clk_eth_rx),
        .rst(rst_eth_rx),
        .rx_dv(rx_dv),
        .rx_er(rx_er),
        .rx_data(rx_data),
        .sfd(sfd),
        .byte_valid(byte_valid),
        .byte_data(byte_data),
        .frame_end(frame_end),
        .frame_good(frame_good),
        .status(rgmii_status)
    );

    // The read side follows the domain reset, so frames are taken while the framer waits
    // for its start after the reset. A framer restart on its own flushes the read side too,
    // since the framer forgets the frame it was reading. The framer also takes the domain
    // reset, so a top level that ties rst_framer low and gives rst_dac the framer's reset
    // keeps both sides of the old wiring.
    reg framer_ran;
    always @(posedge clk_dac or posedge rst_dac)
        if (rst_dac) framer_ran <= 1'b0;
        else if (!rst_framer) framer_ran <= 1'b1;
    wire read_side_reset = rst_dac | (rst_framer & framer_ran);
    wire framer_reset = rst_dac | rst_framer;

    // FIFO
    wire [15:0] rx_count_gray;
    wire        rx_count_parity;
    wire        read_reset;
    wire        record_valid;
    wire [24:0] record_data;
    wire        record_pop;
    wire        data_read;
    wire        data_advance;
    wire        fetch_follow;
    wire [7:0]  data_out;
    ingress_fifo fifo (
        .rx_clk(clk_eth_rx),
        .rx_rst(rst_eth_rx),
        .sfd(sfd),
        .byte_valid(byte_valid),
        .byte_data(byte_data),
        .frame_end(frame_end),
        .frame_good(frame_good),
        .write_ready(write_ready),
        .rx_count_gray(rx_count_gray),
        .rx_count_parity(rx_count_parity),
        .taken_gray(event_gray[3:0]),
        .runts_gray(event_gray[7:4]),
        .cut_gray(event_gray[11:8]),
        .bad_fcs_gray(event_gray[15:12]),
        .dropped_gray(event_gray[19:16]),
        .dac_clk(clk_dac),
        .dac_rst(read_side_reset),
        .read_reset(read_reset),
        .record_valid(record_valid),
        .record_data(record_data),
        .record_pop(record_pop),
        .data_read(data_read),
        .data_advance(data_advance),
        .fetch_follow(fetch_follow),
        .data_out(data_out),
        .level(ingress_level)
    );

    // Phase of clk_eth_rx and the framer
    wire [21:0] rx_phase;
    phase_tracker tracker (
        .clk(clk_dac),
        .rst(read_reset),
        .count_gray(rx_count_gray),
        .count_parity(rx_count_parity),
        .phase(rx_phase),
        .locked(tracker_locked)
    );

    framer #(.DELAY_U(DELAY_U)) framing (
        .clk(clk_dac),
        .rst(framer_reset),
        .fifo_reset(read_reset),
        .record_valid(record_valid),
        .record_data(record_data),
        .record_pop(record_pop),
        .data_read(data_read),
        .data_advance(data_advance),
        .fetch_follow(fetch_follow),
        .data_in(data_out),
        .rx_phase(rx_phase),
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
        .last_wait(last_wait),
        .chunks(chunks),
        .idle_bytes(idle_bytes),
        .stalls(stalls),
        .forwarded(forwarded),
        .underruns(underruns)
    );
endmodule
