// Interpolators, shared timing loop, AGCs and derotators of both branches, from the sample
// FIFO pair to the derotator outputs z at T/2.

module timing_frontend #(
    parameter TABLE_FILE = "rtl/rx/derotator_table.mem",
    parameter [18:0] AGC_INITIAL = 19'd360448,
    parameter AGC_SHIFT_SETTLE = 18,
    parameter AGC_SHIFT_TRACK = 24,
    parameter TIMING_KP_ACQUIRE = 4,
    parameter TIMING_KI_ACQUIRE = 13,
    parameter TIMING_KP_TRACK = 6,
    parameter TIMING_KI_TRACK = 17
) (
    input  wire               clk,
    input  wire               rst,

    // sample FIFO pair
    input  wire signed  [9:0] i0,
    input  wire signed  [9:0] q0,
    input  wire signed  [9:0] i1,
    input  wire signed  [9:0] q1,
    input  wire               pair_valid,
    output wire               pair_ready,

    // loop controls from the acquisition controller
    input  wire               timing_hold,
    input  wire               timing_track,
    input  wire               timing_both,
    input  wire               agc_hold,
    input  wire               agc_settle,
    input  wire signed [31:0] frequency0,
    input  wire signed [31:0] frequency1,

    // derotator outputs at T/2, on-time outputs flagged by the strobe
    output wire               z_valid,
    output wire               z_strobe,
    output wire signed [15:0] z0_re,
    output wire signed [15:0] z0_im,
    output wire signed [15:0] z1_re,
    output wire signed [15:0] z1_im,
    output wire        [15:0] mu,
    output wire        [31:0] agc_power0,
    output wire        [31:0] agc_power1,
    output wire        [18:0] agc_gain0,
    output wire        [18:0] agc_gain1,
    output wire signed [25:0] timing_integrator,
    output wire signed [25:0] timing_step
);

    wire [2:0] phase;
    wire write_enable;
    wire [3:0] write_address;
    wire [3:0] window_base;
    wire window_swap, window_count_mid;
    wire [7:0] window_count;
    wire [15:0] mu_b, mu_a;
    wire valid_c7, valid_c8, valid_c14, valid_c15;
    wire [1:0] ring_b, ring_y;
    wire agc_hold_y, agc_settle_y;
    wire signed [32:0] gardner_re [0:1];
    wire signed [32:0] gardner_im [0:1];

    timing_loop #(
        .KP_ACQUIRE(TIMING_KP_ACQUIRE),
        .KI_ACQUIRE(TIMING_KI_ACQUIRE),
        .KP_TRACK(TIMING_KP_TRACK),
        .KI_TRACK(TIMING_KI_TRACK)
    ) timing (
        .clk(clk),
        .rst(rst),
        .hold(timing_hold),
        .track(timing_track),
        .both_branches(timing_both),
        .agc_hold(agc_hold),
        .agc_settle(agc_settle),
        .pair_valid(pair_valid),
        .pair_ready(pair_ready),
        .write_enable(write_enable),
        .write_address(write_address),
        .phase(phase),
        .window_base(window_base),
        .window_swap(window_swap),
        .window_count(window_count),
        .window_count_mid(window_count_mid),
        .mu_b(mu_b),
        .mu_a(mu_a),
        .valid_c7(valid_c7),
        .valid_c8(valid_c8),
        .valid_c14(valid_c14),
        .valid_c15(valid_c15),
        .ring_b(ring_b),
        .ring_y(ring_y),
        .agc_hold_y(agc_hold_y),
        .agc_settle_y(agc_settle_y),
        .out_mu(mu),
        .gardner0_re(gardner_re[0]),
        .gardner0_im(gardner_im[0]),
        .gardner1_re(gardner_re[1]),
        .gardner1_im(gardner_im[1]),
        .integrator(timing_integrator),
        .step(timing_step)
    );

    wire signed [9:0] sample_re [0:1];
    wire signed [9:0] sample_im [0:1];
    assign sample_re[0] = i0;
    assign sample_im[0] = q0;
    assign sample_re[1] = i1;
    assign sample_im[1] = q1;

    wire signed [31:0] frequency [0:1];
    assign frequency[0] = frequency0;
    assign frequency[1] = frequency1;

    wire signed [15:0] z_re [0:1];
    wire signed [15:0] z_im [0:1];
    wire [1:0] branch_valid, branch_strobe;
    wire [31:0] power [0:1];
    wire [18:0] gain [0:1];

    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : branch
            wire signed [19:0] v_b_re, v_b_im, v_a_re, v_a_im;
            wire signed [15:0] g_re, g_im, g_hold_re, g_hold_im;

            farrow interpolator (
                .clk(clk),
                .rst(rst),
                .phase(phase),
                .write_enable(write_enable),
                .write_address(write_address),
                .sample_re(sample_re[b]),
                .sample_im(sample_im[b]),
                .window_base(window_base),
                .window_swap(window_swap),
                .window_count(window_count[4 * b +: 4]),
                .window_count_mid(window_count_mid),
                .mu_b(mu_b),
                .mu_a(mu_a),
                .v_b_re(v_b_re),
                .v_b_im(v_b_im),
                .v_a_re(v_a_re),
                .v_a_im(v_a_im)
            );

            agc #(
                .INITIAL(AGC_INITIAL),
                .SHIFT_SETTLE(AGC_SHIFT_SETTLE),
                .SHIFT_TRACK(AGC_SHIFT_TRACK)
            ) gain_control (
                .clk(clk),
                .rst(rst),
                .phase(phase),
                .v_b_re(v_b_re),
                .v_b_im(v_b_im),
                .v_a_re(v_a_re),
                .v_a_im(v_a_im),
                .ring_b(ring_b),
                .ring_y(ring_y),
                .valid_y(valid_c15),
                .hold_y(agc_hold_y),
                .settle_y(agc_settle_y),
                .square_re(gardner_re[b]),
                .square_im(gardner_im[b]),
                .g_re(g_re),
                .g_im(g_im),
                .g_hold_re(g_hold_re),
                .g_hold_im(g_hold_im),
                .power(power[b]),
                .latest(gain[b])
            );

            derotator #(.TABLE_FILE(TABLE_FILE)) rotation (
                .clk(clk),
                .rst(rst),
                .phase(phase),
                .frequency(frequency[b]),
                .valid_c7(valid_c7),
                .valid_c8(valid_c8),
                .valid_c14(valid_c14),
                .valid_c15(valid_c15),
                .g_re(g_re),
                .g_im(g_im),
                .g_hold_re(g_hold_re),
                .g_hold_im(g_hold_im),
                .z_re(z_re[b]),
                .z_im(z_im[b]),
                .z_valid(branch_valid[b]),
                .z_strobe(branch_strobe[b]),
                .gardner_re(gardner_re[b]),
                .gardner_im(gardner_im[b])
            );

        end
    endgenerate

    assign z_valid = branch_valid[0];
    assign z_strobe = branch_strobe[0];
    assign z0_re = z_re[0];
    assign z0_im = z_im[0];
    assign z1_re = z_re[1];
    assign z1_im = z_im[1];
    assign agc_power0 = power[0];
    assign agc_power1 = power[1];
    assign agc_gain0 = gain[0];
    assign agc_gain1 = gain[1];
endmodule
