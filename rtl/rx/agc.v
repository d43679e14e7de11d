// AGC of one branch on two multipliers: on-time gain in phase 1 and mid gain in phase 2. The
// power of the on-time output is squared on the branch's Gardner multipliers in phase 1.
// Every update is kept per slot (mod 4), so that the on-time output of slot s uses the gain
// after slot s-3 and the mid output the gain after slot s-4, whatever the spacing of the
// slots. Even at the closest spacing an update is in the ring before its first product.

module agc #(
    parameter [18:0] INITIAL = 19'd360448,
    parameter SHIFT_SETTLE = 18,
    parameter SHIFT_TRACK = 24
) (
    input  wire               clk,
    input  wire               rst,
    input  wire         [2:0] phase,

    input  wire signed [19:0] v_b_re,
    input  wire signed [19:0] v_b_im,
    input  wire signed [19:0] v_a_re,
    input  wire signed [19:0] v_a_im,

    input  wire         [1:0] ring_b,
    input  wire         [1:0] ring_y,
    input  wire               valid_y,
    input  wire               hold_y,
    input  wire               settle_y,

    // squares of the on-time output, from the Gardner multipliers, in phase 2
    input  wire signed [32:0] square_re,
    input  wire signed [32:0] square_im,

    output wire signed [15:0] g_re,
    output wire signed [15:0] g_im,
    output reg  signed [15:0] g_hold_re,
    output reg  signed [15:0] g_hold_im,
    output reg         [31:0] power,
    output reg         [18:0] latest
);

    // Local reset copy, asserted at once and released on the clock. Keep on the process, not
    // only on the register, stops synthesis from merging the copies of all parts into one flop.
    (* keep *) reg reset;
    (* keep *)
    always @(posedge clk or posedge rst)
        if (rst) reset <= 1'b1;
        else reset <= 1'b0;

    // local copy of the grid phase, in step with the timing loop's
    (* keep *) reg [2:0] grid;
    (* keep *)
    always @(posedge clk)
        if (reset) grid <= 3'b001;
        else grid <= {phase[1:0], phase[2]};

    wire ph0 = grid[0];
    wire ph2 = grid[2];

    // gain after each slot's update
    reg [18:0] ring [0:3];

    // Gain A as a multiplier operand: mantissa 2^15 + A[14:0] shifted left by A[15], so that
    // only an even shift (26 - 2 A[18:16]) is left after the product.
    function [17:0] mantissa;
        input [18:0] gain;
        mantissa = gain[15] ? {1'b0, 1'b1, gain[14:0], 1'b0} : {2'b00, 1'b1, gain[14:0]};
    endfunction

    // update, phase 0: A' = clamp(A + step)
    reg signed [15:0] step;
    wire signed [20:0] next = $signed({2'b00, latest}) + {{5{step[15]}}, step};
    wire [18:0] clamped = next[20] ? 19'd0 : next[19] ? 19'h7FFFF : next[18:0];
    wire [18:0] updated = hold_y ? latest : clamped;

    // The ring entries of both products are read a cycle ahead into registers: in phase 2 the
    // on-time output's, and in phase 0 the mid output's (ring_b - 1). The entry written at
    // that phase-0 edge is never the mid one of a valid pass, because ring_y lags ring_b by
    // at most two slots and an equal slot number there belongs to a grid without a pass.
    reg [17:0] y_ring;
    reg [2:0] code_ring;
    wire [18:0] gain_b = ring[ring_b];
    wire [18:0] gain_a_next = ring[ring_b - 2'd1];

    always @(posedge clk)
        if (ph2) begin
            y_ring <= mantissa(gain_b);
            code_ring <= gain_b[18:16];
        end else if (ph0) begin
            y_ring <= mantissa(gain_a_next);
            code_ring <= gain_a_next[18:16];
        end

    // Multiplier operands, the on-time output's in phase 0 and the mid output's in phase 1,
    // taken into the DSP's input registers
    wire signed [15:0] post_re, post_im;
    wire signed [17:0] x_re, x_im;
    wire [17:0] y = y_ring;

    // pick of the product in the DSP in the next cycle, registered in each output's stage
    wire [7:0] pick_next = 8'd1 << code_ring;

    // x = sat18(v_b) in phase 0 and sat18(v_a) in phase 1. Each bit below the sign is two LUT4s
    // of the saturation, one per output, on the bit and bits 17 to 19, and the slice's
    // multiplexer picks one of them by the phase. The sign of sat18(v) is always bit 19.
    genvar i;
    generate
        for (i = 0; i < 18; i = i + 1) begin : operand
            wire b_re, a_re, b_im, a_im;
            if (i < 17) begin : low
                // Z = (B, C, D alike) ? A : !D
                LUT4 #(.INIT(16'h80FE)) b_re_bit (
                    .A(v_b_re[i]), .B(v_b_re[17]), .C(v_b_re[18]), .D(v_b_re[19]), .Z(b_re));
                LUT4 #(.INIT(16'h80FE)) a_re_bit (
                    .A(v_a_re[i]), .B(v_a_re[17]), .C(v_a_re[18]), .D(v_a_re[19]), .Z(a_re));
                LUT4 #(.INIT(16'h80FE)) b_im_bit (
                    .A(v_b_im[i]), .B(v_b_im[17]), .C(v_b_im[18]), .D(v_b_im[19]), .Z(b_im));
                LUT4 #(.INIT(16'h80FE)) a_im_bit (
                    .A(v_a_im[i]), .B(v_a_im[17]), .C(v_a_im[18]), .D(v_a_im[19]), .Z(a_im));
            end else begin : sign
                // Z = D
                LUT4 #(.INIT(16'hFF00)) b_re_bit (
                    .A(1'b0), .B(1'b0), .C(1'b0), .D(v_b_re[19]), .Z(b_re));
                LUT4 #(.INIT(16'hFF00)) a_re_bit (
                    .A(1'b0), .B(1'b0), .C(1'b0), .D(v_a_re[19]), .Z(a_re));
                LUT4 #(.INIT(16'hFF00)) b_im_bit (
                    .A(1'b0), .B(1'b0), .C(1'b0), .D(v_b_im[19]), .Z(b_im));
                LUT4 #(.INIT(16'hFF00)) a_im_bit (
                    .A(1'b0), .B(1'b0), .C(1'b0), .D(v_a_im[19]), .Z(a_im));
            end
            PFUMX pick_re (.ALUT(b_re), .BLUT(a_re), .C0(ph0), .Z(x_re[i]));
            PFUMX pick_im (.ALUT(b_im), .BLUT(a_im), .C0(ph0), .Z(x_im[i]));
        end
    endgenerate

    wire [35:0] dsp_re, dsp_im;
    dsp_mult18 mult_re (.clk(clk), .ce(1'b1), .a(x_re), .b(y), .p(dsp_re));
    dsp_mult18 mult_im (.clk(clk), .ce(1'b1), .a(x_im), .b(y), .p(dsp_im));

    // g = sat16(rnd(v M', 26 - 2 code)), the on-time output in phase 2, the mid one in phase 0
    agc_post post_r (.clk(clk), .product(dsp_re), .pick_next(pick_next), .pick_load(!ph2), .g(post_re));
    agc_post post_i (.clk(clk), .product(dsp_im), .pick_next(pick_next), .pick_load(!ph2), .g(post_im));

    // g goes straight into the derotator's DSP input registers, and the hold copy serves the
    // Gardner multipliers in phase 0. The copy is zero in phases 1 and 2, so that the
    // derotator can merge it into its output with an or.
    assign g_re = post_re;
    assign g_im = post_im;

    always @(posedge clk)
        if (ph2) begin
            g_hold_re <= post_re;
            g_hold_im <= post_im;
        end else begin
            g_hold_re <= 16'sd0;
            g_hold_im <= 16'sd0;
        end

    // Phase 2: step = (2^27 + 2^(s-1) - gr^2 - gi^2) >> s, the rounded step of the document
    localparam signed [33:0] OFFSET_SETTLE = (34'sd1 <<< 27) + (34'sd1 <<< (SHIFT_SETTLE - 1));
    localparam signed [33:0] OFFSET_TRACK = (34'sd1 <<< 27) + (34'sd1 <<< (SHIFT_TRACK - 1));
    wire [33:0] offset = settle_y ? OFFSET_SETTLE : OFFSET_TRACK;
    wire [33:0] minus_re = ~{1'b0, square_re[32:0]};
    wire [33:0] minus_im = ~{1'b0, square_im[32:0]};
    wire [33:0] partial = offset ^ minus_re ^ minus_im;
    wire [33:0] carries = {(offset[32:0] & minus_re[32:0]) | (offset[32:0] & minus_im[32:0]) |
                           (minus_re[32:0] & minus_im[32:0]), 1'b0};
    wire signed [33:0] error = partial + carries + 34'sd2;
    wire signed [33:0] step_settle = error >>> SHIFT_SETTLE;
    wire signed [33:0] step_track = error >>> SHIFT_TRACK;

    always @(posedge clk)
        if (ph2) begin
            step <= settle_y ? step_settle[15:0] : step_track[15:0];
            power <= square_re[31:0] + square_im[31:0];
        end

    integer k;
    always @(posedge clk)
        if (reset) begin
            latest <= INITIAL;
            for (k = 0; k < 4; k = k + 1) ring[k] <= INITIAL;
        end else if (ph0 && valid_y) begin
            latest <= updated;
            ring[ring_y] <= updated;
        end
endmodule
