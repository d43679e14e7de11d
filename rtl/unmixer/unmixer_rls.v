// RLS update of the unmixer: the P recursion and the weight update in a 12-cycle schedule
//
// An update runs through steps 1 to 12, one clock each, and the next one may start in the
// cycle after step 12. The P loop reads A, B, Cr, Ci and E in step 1 and writes them at the
// end of step 12. The weight loop reads stream 1 at the start and stream 2 one cycle later,
// and writes them back at the end of steps 11 and 12. Every multiplier is a dsp_mult18,
// whose input registers in the DSP take the operands at the end of the step before its
// product is registered in the fabric.

module unmixer_rls #(
    parameter RECIP_A_FILE = "rtl/unmixer/recip_a.mem",
    parameter RECIP_B_FILE = "rtl/unmixer/recip_b.mem"
) (
    input  wire                clk,
    input  wire                rst,
    input  wire                init,
    input  wire         [3:0]  cfg_k,
    input  wire signed  [5:0]  cfg_e_delta,
    input  wire signed  [5:0]  cfg_e_limit,

    input  wire                start,
    input  wire                boost,
    input  wire         [3:0]  s,
    input  wire signed [15:0]  x1r, x1i, x2r, x2i,
    input  wire signed [15:0]  xn1r, xn1i, xn2r, xn2i,
    input  wire        [16:0]  n1, n2,
    input  wire signed [17:0]  gr, gi,
    input  wire signed [15:0]  ref1r, ref1i, ref2r, ref2i,

    output wire                busy,
    output reg                 done,
    output reg                 done_viol,
    output reg                 done_limit,
    output wire       [143:0]  w_latest,
    output wire        [77:0]  p_state
);

    genvar g;

    // P exponent step at the end of a fade
    localparam signed [6:0] BOOST = 7'sd4;

    // Reset and settings copies for each part, as in unmixer. The reset copies clear a cycle
    // after rst, and no update can start in that cycle, so only done takes rst itself.
    reg               rst_step, rst_p, rst_w;
    reg         [3:0] k_l, k_h, k_m;
    reg signed  [5:0] e_delta_p, e_limit_rel_in, e_limit_p;

    (* keep *) always @(posedge clk) rst_step <= rst;
    (* keep *) always @(posedge clk) rst_p <= rst;
    (* keep *) always @(posedge clk) rst_w <= rst;
    (* keep *) always @(posedge clk) k_l <= cfg_k;
    (* keep *) always @(posedge clk) k_h <= cfg_k;
    (* keep *) always @(posedge clk) k_m <= cfg_k;
    (* keep *) always @(posedge clk) e_delta_p <= cfg_e_delta;
    (* keep *) always @(posedge clk) e_limit_rel_in <= cfg_e_limit;
    (* keep *) always @(posedge clk) e_limit_p <= cfg_e_limit;

    // init discards an update in progress. A start in the same cycle comes after it and
    // runs from the initial P and W.
    reg [12:1] step;
    assign busy = |step[11:1];

    always @(posedge clk) begin
        if (rst_step)
            step <= 12'd0;
        else if (init)
            step <= {11'd0, start};
        else
            step <= {step[11:1], start};
    end

    // State
    reg        [17:0] p_a, p_b;
    reg signed [17:0] p_cr, p_ci;
    reg signed  [5:0] p_e;
    reg signed [17:0] w11r, w11i, w12r, w12i, w21r, w21i, w22r, w22i;

    assign p_state = {p_a, p_b, p_cr, p_ci, p_e};
    assign w_latest = {w11r, w11i, w12r, w12i, w21r, w21i, w22r, w22i};

    wire clear = rst_p || init;
    wire clear_w = rst_w || init;

    // Inputs widened to the multiplier width
    wire signed [17:0] xn1r_w = {{2{xn1r[15]}}, xn1r};
    wire signed [17:0] xn1i_w = {{2{xn1i[15]}}, xn1i};
    wire signed [17:0] xn2r_w = {{2{xn2r[15]}}, xn2r};
    wire signed [17:0] xn2i_w = {{2{xn2i[15]}}, xn2i};

    // Kept for the length of the update
    reg         [3:0] u_s;
    reg signed [15:0] u_ref1r, u_ref1i, u_ref2r, u_ref2i;
    reg signed [15:0] u_x1r, u_x1i, u_x2r, u_x2i;

    always @(posedge clk) begin
        if (start) begin
            u_s <= s;
            u_x1r <= x1r;
            u_x1i <= x1i;
            u_x2r <= x2r;
            u_x2i <= x2i;
            u_ref1r <= ref1r;
            u_ref1i <= ref1i;
            u_ref2r <= ref2r;
            u_ref2i <= ref2i;
        end
    end

    // ------------------------------------------------------------------
    // Products on P
    // ------------------------------------------------------------------
    // Q and the definiteness test in step 1, P xn in steps 2 (real) and 3 (imaginary).
    // The P entries enter the multipliers' input registers together with the state, so each
    // input register always holds the current entry. The other input steps through a short
    // list. The second Cr and Ci multipliers have no step-1 product and take their first
    // operand twice. Subtracted products take a negated x so that every sum is an addition.
    // In step 12 the one-hot choice picks the new entries, and in every other cycle keep_p
    // gives the current ones, so the select is an AND-OR of registered terms.
    wire [17:0] new_a, new_b, new_cr, new_ci;
    reg   [3:0] keep_p;

    wire [17:0] a_next = clear ? 18'd65536 : new_a | ({18{keep_p[0]}} & p_a);
    wire [17:0] b_next = clear ? 18'd65536 : new_b | ({18{keep_p[1]}} & p_b);
    wire [17:0] cr_next = clear ? 18'd0 : new_cr | ({18{keep_p[2]}} & p_cr);
    wire [17:0] ci_next = clear ? 18'd0 : new_ci | ({18{keep_p[3]}} & p_ci);

    reg signed [17:0] opa_2, opa_3, opb_2, opb_3, opc0_2, opc0_3;
    reg signed [17:0] opc1_2, opc1_3, opi0_2, opi0_3, opi1_2, opi1_3;

    always @(posedge clk) begin
        if (start) begin
            opa_2 <= xn1r_w;
            opa_3 <= xn1i_w;
            opb_2 <= xn2r_w;
            opb_3 <= xn2i_w;
            opc0_2 <= xn2r_w;
            opc0_3 <= xn2i_w;
            opc1_2 <= xn1r_w;
            opc1_3 <= xn1i_w;
            opi0_2 <= -xn2i_w;
            opi0_3 <= xn2r_w;
            opi1_2 <= xn1i_w;
            opi1_3 <= -xn1r_w;
        end else begin
            opa_2 <= opa_3;
            opb_2 <= opb_3;
            opc0_2 <= opc0_3;
            opc1_2 <= opc1_3;
            opi0_2 <= opi0_3;
            opi1_2 <= opi1_3;
        end
    end

    wire [17:0] opa_next = start ? {1'b0, n1} : opa_2;
    wire [17:0] opb_next = start ? {1'b0, n2} : opb_2;
    wire [17:0] opc0_next = start ? gr : opc0_2;
    wire [17:0] opc1_next = start ? xn1r_w : opc1_2;
    wire [17:0] opi0_next = start ? gi : opi0_2;
    wire [17:0] opi1_next = start ? xn1i_w : opi1_2;

    wire [35:0] prod_a_out, prod_b_out, prod_c0_out, prod_c1_out, prod_i0_out, prod_i1_out;
    wire [35:0] prod_ab_out, prod_cc_out, prod_ii_out;

    dsp_mult18 mult_a (.clk(clk), .ce(1'b1), .a(a_next), .b(opa_next), .p(prod_a_out));
    dsp_mult18 mult_b (.clk(clk), .ce(1'b1), .a(b_next), .b(opb_next), .p(prod_b_out));
    dsp_mult18 mult_c0 (.clk(clk), .ce(1'b1), .a(cr_next), .b(opc0_next), .p(prod_c0_out));
    dsp_mult18 mult_c1 (.clk(clk), .ce(1'b1), .a(cr_next), .b(opc1_next), .p(prod_c1_out));
    dsp_mult18 mult_i0 (.clk(clk), .ce(1'b1), .a(ci_next), .b(opi0_next), .p(prod_i0_out));
    dsp_mult18 mult_i1 (.clk(clk), .ce(1'b1), .a(ci_next), .b(opi1_next), .p(prod_i1_out));
    dsp_mult18 mult_ab (.clk(clk), .ce(1'b1), .a(a_next), .b(b_next), .p(prod_ab_out));
    dsp_mult18 mult_cc (.clk(clk), .ce(1'b1), .a(cr_next), .b(cr_next), .p(prod_cc_out));
    dsp_mult18 mult_ii (.clk(clk), .ce(1'b1), .a(ci_next), .b(ci_next), .p(prod_ii_out));

    reg signed [35:0] prod_a, prod_b, prod_c0, prod_c1, prod_i0, prod_i1;
    reg signed [35:0] prod_ab, prod_cc, prod_ii;

    always @(posedge clk) begin
        prod_a <= prod_a_out;
        prod_b <= prod_b_out;
        prod_c0 <= prod_c0_out;
        prod_c1 <= prod_c1_out;
        prod_i0 <= prod_i0_out;
        prod_i1 <= prod_i1_out;
        prod_ab <= prod_ab_out;
        prod_cc <= prod_cc_out;
        prod_ii <= prod_ii_out;
    end

    // Step 2: Q with and without the C terms, and viol = (A B < Cr^2 + Ci^2), which holds
    // exactly when Cr^2 + Ci^2 + ~(A B) is not negative
    wire [38:0] a_term = {{3{prod_a[35]}}, prod_a};
    wire [38:0] b_term = {{3{prod_b[35]}}, prod_b};
    wire [38:0] cg_term = {{2{prod_c0[35]}}, prod_c0, 1'b0};
    wire [38:0] ig_term = ~{{2{prod_i0[35]}}, prod_i0, 1'b0};
    // Carry vectors have a free lowest bit, and only the sign of the test sum is used
    // verilator lint_off UNUSEDSIGNAL
    wire [77:0] q_first = carry_save(a_term, b_term, cg_term);
    wire [77:0] q_second = carry_save(q_first[77:39], q_first[38:0], ig_term);

    wire [73:0] viol_save = carry_save_37({prod_cc[35], prod_cc}, {prod_ii[35], prod_ii},
                                          ~{prod_ab[35], prod_ab});
    wire [36:0] viol_total = viol_save[73:37] + viol_save[36:0];
    // verilator lint_on UNUSEDSIGNAL

    reg signed [38:0] q_diag, q_all;
    reg               viol;

    always @(posedge clk) begin
        q_diag <= a_term + b_term;
        q_all <= {q_second[77:40], 1'b1} + q_second[38:0];
        if (step[2])
            viol <= ~viol_total[36];
    end

    // Steps 3 and 4: P xn, real parts then imaginary parts. viol selects the diagonal term
    // after the sum, because it arrives late and drives every bit.
    wire [71:0] pr1_save = carry_save_36(prod_a, prod_c0, prod_i0);
    wire [71:0] pr2_save = carry_save_36(prod_b, prod_c1, prod_i1);
    wire [35:0] pr1_sum = viol ? prod_a : pr1_save[71:36] + pr1_save[35:0];
    wire [35:0] pr2_sum = viol ? prod_b : pr2_save[71:36] + pr2_save[35:0];

    // PR fits 35 bits. The PRt shifters have their own copy.
    // verilator lint_off UNUSEDSIGNAL
    reg signed [35:0] pr1r, pr1i, pr2r, pr2i;
    reg signed [35:0] ps1r, ps1i, ps2r, ps2i;
    // verilator lint_on UNUSEDSIGNAL

    always @(posedge clk) begin
        if (step[3]) begin
            pr1r <= pr1_sum;
            pr2r <= pr2_sum;
        end
        if (step[4]) begin
            pr1i <= pr1_sum;
            pr2i <= pr2_sum;
        end
    end

    (* keep *) always @(posedge clk) begin
        if (step[3]) begin
            ps1r <= pr1_sum;
            ps2r <= pr2_sum;
        end
        if (step[4]) begin
            ps1i <= pr1_sum;
            ps2i <= pr2_sum;
        end
    end

    // ------------------------------------------------------------------
    // Denominator and reciprocal
    // ------------------------------------------------------------------
    // Step 1: L is the run of ones from bit 30 - k + eL to bit 29 + eL, with eL = 2s + 3 - E.
    // Its two ends, 30 + eL and 30 - k + eL, are registered here.
    reg [6:0] k_offset;
    reg [6:0] l_end, l_start;

    always @(posedge clk) begin
        k_offset <= 7'd33 - {3'b000, k_l};
        l_end <= {2'b00, u_s, 1'b0} + 7'd33 - {p_e[5], p_e};
        l_start <= {2'b00, u_s, 1'b0} + k_offset - {p_e[5], p_e};
    end

    // Step 2: the mask of L from two thermometer codes, the low end alone for the carry
    // test, and the case of a long L, whose top bit 29 + eL is at or above 39
    reg [64:0] l_mask;
    reg [38:0] low_mask;
    reg        l_long;
    reg  [5:0] mm_long0, mm_long1;
    reg  [5:0] shift_long0, shift_long1;
    reg  [2:0] group_long0, group_long1;

    wire [5:0] mm_top0 = l_end[5:0] - 6'd18;
    wire [5:0] mm_top1 = l_end[5:0] - 6'd17;

    generate
        for (g = 0; g < 65; g = g + 1) begin : gen_l_mask
            always @(posedge clk)
                l_mask[g] <= below(l_end, g) && !below(l_start, g);
        end
        for (g = 0; g < 39; g = g + 1) begin : gen_low_mask
            always @(posedge clk)
                low_mask[g] <= !below(l_start, g);
        end
    endgenerate

    always @(posedge clk) begin
        l_long <= l_end >= 7'd40;
        mm_long0 <= mm_top0;
        mm_long1 <= mm_top1;
        shift_long0 <= half_up(mm_top0);
        shift_long1 <= half_up(mm_top1);
        group_long0 <= mm_top0[5:3];
        group_long1 <= mm_top1[5:3];
    end

    // Step 3: Dsum = max(Q, 0) + L, and whether Q carries out of the run of L. Both values
    // of Q are added and the leading-one search begun on both, and viol, which drives every
    // bit, selects between them at the end.
    wire [38:0] q_pos_diag = q_diag[38] ? 39'd0 : q_diag;
    wire [38:0] q_pos_all = q_all[38] ? 39'd0 : q_all;

    wire carry_diag = !q_diag[38] && |(q_diag & low_mask);
    wire carry_all = !q_all[38] && |(q_all & low_mask);

    wire [64:0] dsum_diag = {26'd0, q_pos_diag} + l_mask;
    wire [64:0] dsum_all = {26'd0, q_pos_all} + l_mask;
    wire [64:0] dsum_next = viol ? dsum_diag : dsum_all;
    wire [23:0] nibbles_diag = {1'b0, dsum_diag[39:17]};
    wire [23:0] nibbles_all = {1'b0, dsum_all[39:17]};

    reg [64:0] dsum;
    reg        carry_out;

    always @(posedge clk) begin
        if (step[3]) begin
            dsum <= dsum_next;
            carry_out <= viol ? carry_diag : carry_all;
        end
    end

    // The leading-one search over Dsum[39:17] starts here, one nibble at a time: whether the
    // nibble is set, and mm and the shift of PRt if its leading one is the leading one of
    // Dsum. A leading one at 4 n + o gives mm = 4 n + o and a shift of (mm + 1) >> 1.
    reg [5:0] nibble_set;
    reg [4:0] nibble_mm [0:5];
    reg [4:0] nibble_shift [0:5];

    generate
        for (g = 0; g < 6; g = g + 1) begin : gen_nibble
            localparam [2:0] NIBBLE = g;

            wire [3:0] nibble = viol ? nibbles_diag[4 * g +: 4] : nibbles_all[4 * g +: 4];
            wire [1:0] offset_diag = leading_offset(nibbles_diag[4 * g +: 4]);
            wire [1:0] offset_all = leading_offset(nibbles_all[4 * g +: 4]);
            wire [1:0] offset = viol ? offset_diag : offset_all;

            always @(posedge clk) begin
                if (step[3]) begin
                    nibble_set[g] <= |nibble;
                    nibble_mm[g] <= {NIBBLE, offset};
                    nibble_shift[g] <= half_up_5({NIBBLE, offset});
                end
            end
        end
    endgenerate

    // Step 4: mm = m - 17. When the top of L is at bit 39 or above, m is that bit plus the
    // carry; otherwise m lies in 17..39 and is the highest set nibble's. The shift of PRt,
    // j - 9 = (mm + 1) >> 1, is found alongside and kept once per PRt component, and the
    // mantissa window has its own copy of mm, so that no select drives more than one shifter.
    wire [5:0] mm_short = {1'b0, highest_nibble(nibble_set, nibble_mm[5], nibble_mm[4], nibble_mm[3],
                                                nibble_mm[2], nibble_mm[1], nibble_mm[0])};
    wire [5:0] shift_short = {1'b0, highest_nibble(nibble_set, nibble_shift[5], nibble_shift[4],
                                                   nibble_shift[3], nibble_shift[2],
                                                   nibble_shift[1], nibble_shift[0])};
    wire [5:0] mm_next = l_long ? (carry_out ? mm_long1 : mm_long0) : mm_short;
    wire [5:0] shift_next = l_long ? (carry_out ? shift_long1 : shift_long0) : shift_short;

    reg [5:0] mm;
    reg [2:0] window_mm;
    reg [5:0] gain_shift [0:3];

    always @(posedge clk)
        mm <= mm_next;

    (* keep *) always @(posedge clk) window_mm <= mm_next[2:0];

    generate
        for (g = 0; g < 4; g = g + 1) begin : gen_gain_shift
            (* keep *) always @(posedge clk)
                gain_shift[g] <= shift_next;
        end
    endgenerate

    // Steps 4 and 5: F, the 17 bits below the leading one, in two shifts. The coarse one is
    // taken with mm: for a short L its group of eight bits follows from the highest set
    // nibble, for a long L from the ends of L. Table reads are registered in block RAM and
    // again in the fabric, and R is registered in step 7.
    wire [23:0] window_short = (nibble_set[5] || nibble_set[4]) ? dsum[39:16]
                             : (nibble_set[3] || nibble_set[2]) ? dsum[31:8] : dsum[23:0];
    wire [23:0] window_long = coarse_window(dsum, carry_out ? group_long1 : group_long0);

    reg [23:0] frac_coarse;

    always @(posedge clk)
        frac_coarse <= l_long ? window_long : window_short;

    wire [16:0] frac = fine_window(frac_coarse, window_mm[2:0]);

    reg [16:0] recip_a [0:4095];
    reg  [5:0] recip_b [0:2047];

    initial begin
        $readmemh(RECIP_A_FILE, recip_a);
        $readmemh(RECIP_B_FILE, recip_b);
    end

    reg [16:0] ta_read, ta_q;
    reg  [5:0] tb_read, tb_q;

    always @(posedge clk) begin
        ta_read <= recip_a[frac[16:5]];
        tb_read <= recip_b[{frac[16:11], frac[4:0]}];
        ta_q <= ta_read;
        tb_q <= tb_read;
    end

    // Step 7: R, one copy for the Z multipliers and one for the weight multipliers
    wire [17:0] recip_sum = {1'b0, ta_q} + {{12{tb_q[5]}}, tb_q};

    reg [17:0] recip_next, recip_weight;

    always @(posedge clk)
        recip_next <= recip_sum;

    (* keep *) always @(posedge clk)
        recip_weight <= recip_sum;

    // ------------------------------------------------------------------
    // Correction term
    // ------------------------------------------------------------------
    // Step 5: PRt = PR >> j, below 2^16 for a positive definite P, one copy per input
    wire signed [17:0] prt1r = scale_gain(ps1r[34:0], gain_shift[0]);
    wire signed [17:0] prt1i = scale_gain(ps1i[34:0], gain_shift[1]);
    wire signed [17:0] prt2r = scale_gain(ps2r[34:0], gain_shift[2]);
    wire signed [17:0] prt2i = scale_gain(ps2i[34:0], gain_shift[3]);

    // Step 6: the products of pi pi^H and their sums H, of which H >> 16 is needed up to bit
    // 17 because Htl stays below 2^17 for a positive definite P. The sums are taken straight
    // from the multipliers, whose products need only half of the cycle.
    // verilator lint_off UNUSEDSIGNAL
    wire [35:0] h11a_out, h11b_out, h22a_out, h22b_out, h12a_out, h12b_out, h12c_out, h12d_out;
    // verilator lint_on UNUSEDSIGNAL

    dsp_mult18 mult_h11a (.clk(clk), .ce(1'b1), .a(prt1r), .b(prt1r), .p(h11a_out));
    dsp_mult18 mult_h11b (.clk(clk), .ce(1'b1), .a(prt1i), .b(prt1i), .p(h11b_out));
    dsp_mult18 mult_h22a (.clk(clk), .ce(1'b1), .a(prt2r), .b(prt2r), .p(h22a_out));
    dsp_mult18 mult_h22b (.clk(clk), .ce(1'b1), .a(prt2i), .b(prt2i), .p(h22b_out));
    dsp_mult18 mult_h12a (.clk(clk), .ce(1'b1), .a(prt1r), .b(prt2r), .p(h12a_out));
    dsp_mult18 mult_h12b (.clk(clk), .ce(1'b1), .a(prt1i), .b(prt2i), .p(h12b_out));
    dsp_mult18 mult_h12c (.clk(clk), .ce(1'b1), .a(prt1i), .b(prt2r), .p(h12c_out));
    dsp_mult18 mult_h12d (.clk(clk), .ce(1'b1), .a(prt1r), .b(prt2i), .p(h12d_out));

    // verilator lint_off UNUSEDSIGNAL
    wire [33:0] h11_sum = h11a_out[33:0] + h11b_out[33:0];
    wire [33:0] h22_sum = h22a_out[33:0] + h22b_out[33:0];
    wire [33:0] h12r_sum = h12a_out[33:0] + h12b_out[33:0];
    wire [33:0] h12i_sum = h12c_out[33:0] - h12d_out[33:0];
    // verilator lint_on UNUSEDSIGNAL

    reg [17:0] ht11, ht22, ht12r, ht12i;

    always @(posedge clk) begin
        ht11 <= h11_sum[33:16];
        ht22 <= h22_sum[33:16];
        ht12r <= h12r_sum[33:16];
        ht12i <= h12i_sum[33:16];
    end

    // Step 7: Ht >> k and Ht >> 2k, the terms of Htl = Ht + (Ht >> k) + (Ht >> 2k), which
    // folds in 1/lambda
    reg [17:0] hu11, hu22, hu12r, hu12i;
    reg [17:0] hk11, hk22, hk12r, hk12i, h2k11, h2k22, h2k12r, h2k12i;

    always @(posedge clk) begin
        hu11 <= ht11;
        hu22 <= ht22;
        hu12r <= ht12r;
        hu12i <= ht12i;
        hk11 <= shift_by(ht11, {1'b0, k_h});
        hk22 <= shift_by(ht22, {1'b0, k_h});
        hk12r <= shift_by(ht12r, {1'b0, k_h});
        hk12i <= shift_by(ht12i, {1'b0, k_h});
        h2k11 <= shift_by(ht11, {k_h, 1'b0});
        h2k22 <= shift_by(ht22, {k_h, 1'b0});
        h2k12r <= shift_by(ht12r, {k_h, 1'b0});
        h2k12i <= shift_by(ht12i, {k_h, 1'b0});
    end

    // Step 8: Htl, straight into the Z multipliers
    wire [17:0] htl11 = forget(hu11, hk11, h2k11);
    wire [17:0] htl22 = forget(hu22, hk22, h2k22);
    wire [17:0] htl12r = forget(hu12r, hk12r, h2k12r);
    wire [17:0] htl12i = forget(hu12i, hk12i, h2k12i);

    // Step 8: R and Htl into the Z multipliers, Z in step 9
    wire [35:0] z11_out, z22_out, z12r_out, z12i_out;

    dsp_mult18 mult_z11 (.clk(clk), .ce(1'b1), .a(recip_next), .b(htl11), .p(z11_out));
    dsp_mult18 mult_z22 (.clk(clk), .ce(1'b1), .a(recip_next), .b(htl22), .p(z22_out));
    dsp_mult18 mult_z12r (.clk(clk), .ce(1'b1), .a(recip_next), .b(htl12r), .p(z12r_out));
    dsp_mult18 mult_z12i (.clk(clk), .ce(1'b1), .a(recip_next), .b(htl12i), .p(z12i_out));

    reg signed [35:0] z11, z22, z12r, z12i;

    always @(posedge clk) begin
        z11 <= z11_out;
        z22 <= z22_out;
        z12r <= z12r_out;
        z12i <= z12i_out;
    end

    // ------------------------------------------------------------------
    // New mantissas and the shared exponent
    // ------------------------------------------------------------------
    // Steps 6 and 7: Mw + (Mw >> k) + (Mw >> 2k), once the parity of m has fixed Gz
    reg parity;

    always @(posedge clk)
        if (step[5])
            parity <= ~mm[0];

    reg signed [17:0] cr_used, ci_used;

    always @(posedge clk) begin
        if (step[3]) begin
            cr_used <= viol ? 18'sd0 : p_cr;
            ci_used <= viol ? 18'sd0 : p_ci;
        end
    end

    reg [31:0] mw_a, mw_b, mw_cr, mw_ci;
    reg [31:0] mk_a, mk_b, mk_cr, mk_ci;
    reg [31:0] m2k_a, m2k_b, m2k_cr, m2k_ci;
    reg [33:0] tm_a, tm_b, tm_cr, tm_ci;

    wire signed [31:0] mw_a_next = scaled(p_a, parity);
    wire signed [31:0] mw_b_next = scaled(p_b, parity);
    wire signed [31:0] mw_cr_next = scaled(cr_used, parity);
    wire signed [31:0] mw_ci_next = scaled(ci_used, parity);

    always @(posedge clk) begin
        if (step[6]) begin
            mw_a <= mw_a_next;
            mw_b <= mw_b_next;
            mw_cr <= mw_cr_next;
            mw_ci <= mw_ci_next;
            mk_a <= mw_a_next >>> k_m;
            mk_b <= mw_b_next >>> k_m;
            mk_cr <= mw_cr_next >>> k_m;
            mk_ci <= mw_ci_next >>> k_m;
            m2k_a <= mw_a_next >>> {k_m, 1'b0};
            m2k_b <= mw_b_next >>> {k_m, 1'b0};
            m2k_cr <= mw_cr_next >>> {k_m, 1'b0};
            m2k_ci <= mw_ci_next >>> {k_m, 1'b0};
        end
        if (step[7]) begin
            tm_a <= sum3_34(mw_a, mk_a, m2k_a);
            tm_b <= sum3_34(mw_b, mk_b, m2k_b);
            tm_cr <= sum3_34(mw_cr, mk_cr, m2k_cr);
            tm_ci <= sum3_34(mw_ci, mk_ci, m2k_ci);
        end
    end

    // Step 10: V, halved when Gz is 14 so that the shift t - p lies in 6..14 for both parities
    wire [36:0] v_a_full = {{3{tm_a[33]}}, tm_a} - {z11[35], z11};
    wire [36:0] v_b_full = {{3{tm_b[33]}}, tm_b} - {z22[35], z22};
    wire [36:0] v_cr_full = {{3{tm_cr[33]}}, tm_cr} - {z12r[35], z12r};
    wire [36:0] v_ci_full = {{3{tm_ci[33]}}, tm_ci} - {z12i[35], z12i};

    wire [36:0] v_a_next = parity ? {v_a_full[36], v_a_full[36:1]} : v_a_full;
    wire [36:0] v_b_next = parity ? {v_b_full[36], v_b_full[36:1]} : v_b_full;
    wire [36:0] v_cr_next = parity ? {v_cr_full[36], v_cr_full[36:1]} : v_cr_full;
    wire [36:0] v_ci_next = parity ? {v_ci_full[36], v_ci_full[36:1]} : v_ci_full;

    reg signed [36:0] v_a, v_b, v_cr, v_ci;

    always @(posedge clk) begin
        v_a <= v_a_next;
        v_b <= v_b_next;
        v_cr <= v_cr_next;
        v_ci <= v_ci_next;
    end

    // The range tests of step 11 are taken here on V before the halving, so that step 11
    // only selects: V >= 2^(6 + c) for candidate c of A and B, V >= 2^(23 + i) for level i,
    // and whether V of Cr and Ci reaches bit 23 + c, where candidate c saturates. After the
    // halving each test is the one a bit higher.
    reg [8:0] fits_a_now, fits_b_now, over_cr_now, over_ci_now;
    reg [7:0] level_now;

    generate
        for (g = 0; g < 9; g = g + 1) begin : gen_range
            always @(posedge clk) begin
                fits_a_now[g] <= at_least(v_a_full, 6 + g + parity);
                fits_b_now[g] <= at_least(v_b_full, 6 + g + parity);
                over_cr_now[g] <= beyond(v_cr_full, 23 + g + parity);
                over_ci_now[g] <= beyond(v_ci_full, 23 + g + parity);
            end
        end
        for (g = 0; g < 8; g = g + 1) begin : gen_range_level
            always @(posedge clk)
                level_now[g] <= at_least(v_a_full, 23 + g + parity)
                              | at_least(v_b_full, 23 + g + parity);
        end
    endgenerate

    // Exponent bounds of this update relative to E, for e_delta and e_limit in -16..15
    // The floor part of floor_level below is fixed by E, so it is registered as a
    // thermometer: floor_fixed[i] = (i - 6 <= E_MIN - E).
    reg signed [6:0] e_limit_rel;
    reg        [7:0] floor_fixed;

    always @(posedge clk)
        e_limit_rel <= $signed({e_limit_rel_in[5], e_limit_rel_in}) - $signed({p_e[5], p_e});

    generate
        for (g = 0; g < 8; g = g + 1) begin : gen_floor_fixed
            always @(posedge clk)
                floor_fixed[g] <= g - 6 <= -7'sd16 - $signed({p_e[5], p_e});
        end
    endgenerate

    // Step 11: rel as a thermometer, the new mantissas for every shift it can choose, and
    // the one taken. level[i] = (rel >= i - 6), that is V >= 2^(23 + i) after the halving.
    // floor_level is the same for u = max(rel, E_MIN - E), the exponent step actually taken,
    // and choice marks its candidate. Candidate c is the result for u = c - 7, a shift of
    // 6 + c. The new entries, exponent and limit flag are registered here, and the new
    // entries are zero unless step 12 follows.
    wire [7:0] floor_level;
    wire [17:0] cand_a  [0:8];
    wire [17:0] cand_b  [0:8];
    wire [17:0] cand_cr [0:8];
    wire [17:0] cand_ci [0:8];

    generate
        for (g = 0; g < 8; g = g + 1) begin : gen_level
            assign floor_level[g] = level_now[g] | floor_fixed[g];
        end
        for (g = 0; g < 9; g = g + 1) begin : gen_candidate
            assign cand_a[g] = diagonal(v_a, 6 + g, fits_a_now[g]);
            assign cand_b[g] = diagonal(v_b, 6 + g, fits_b_now[g]);
            assign cand_cr[g] = off_diagonal(v_cr, 6 + g, over_cr_now[g]);
            assign cand_ci[g] = off_diagonal(v_ci, 6 + g, over_ci_now[g]);
        end
    endgenerate

    // E + u for every candidate, and which level bit means rel > e_limit - E.
    // limit_pick[0] stands for always and no bit for never.
    reg [5:0] exponent_for [0:8];
    reg [8:0] limit_pick;

    generate
        for (g = 0; g < 9; g = g + 1) begin : gen_exponent
            always @(posedge clk)
                exponent_for[g] <= p_e + g - 7;
        end
        for (g = 0; g < 9; g = g + 1) begin : gen_limit
            always @(posedge clk)
                if (g == 0)
                    limit_pick[g] <= e_limit_rel <= -7'sd8;
                else
                    limit_pick[g] <= e_limit_rel == g - 8;
        end
    endgenerate

    wire [8:0] choice = {floor_level, 1'b1} & ~{1'b0, floor_level};
    wire       take = step[11] && !clear;

    reg [17:0] pick_a, pick_b, pick_cr, pick_ci;
    reg  [5:0] pick_e;
    integer i;

    always @* begin
        pick_a = 18'd0;
        pick_b = 18'd0;
        pick_cr = 18'd0;
        pick_ci = 18'd0;
        pick_e = 6'd0;
        for (i = 0; i < 9; i = i + 1) begin
            pick_a = pick_a | ({18{choice[i]}} & cand_a[i]);
            pick_b = pick_b | ({18{choice[i]}} & cand_b[i]);
            pick_cr = pick_cr | ({18{choice[i]}} & cand_cr[i]);
            pick_ci = pick_ci | ({18{choice[i]}} & cand_ci[i]);
            pick_e = pick_e | ({6{choice[i]}} & exponent_for[i]);
        end
    end

    reg [17:0] new_a_q, new_b_q, new_cr_q, new_ci_q;
    reg  [5:0] new_u_e;
    reg        limit_hit;

    always @(posedge clk) begin
        new_a_q <= take ? pick_a : 18'd0;
        new_b_q <= take ? pick_b : 18'd0;
        new_cr_q <= take ? pick_cr : 18'd0;
        new_ci_q <= take ? pick_ci : 18'd0;
        new_u_e <= pick_e;
        limit_hit <= limit_pick[0] | |(limit_pick[8:1] & level_now);
    end

    generate
        for (g = 0; g < 4; g = g + 1) begin : gen_keep
            (* keep *) always @(posedge clk)
                keep_p[g] <= !take;
        end
    endgenerate

    // A boost comes only while updates are held, so it never meets step 12
    wire signed [6:0] raised_e = $signed({p_e[5], p_e}) + BOOST;
    wire signed [5:0] boosted_e = raised_e > $signed({e_limit_p[5], e_limit_p}) ? e_limit_p : raised_e[5:0];

    // Step 12: write P
    assign new_a = new_a_q;
    assign new_b = new_b_q;
    assign new_cr = new_cr_q;
    assign new_ci = new_ci_q;

    always @(posedge clk) begin
        if (clear) begin
            p_a <= 18'd65536;
            p_b <= 18'd65536;
            p_cr <= 18'sd0;
            p_ci <= 18'sd0;
            p_e <= e_delta_p;
        end else if (step[12]) begin
            p_a <= new_a;
            p_b <= new_b;
            p_cr <= new_cr;
            p_ci <= new_ci;
            p_e <= limit_hit ? e_limit_p : new_u_e;
        end else if (boost) begin
            p_e <= boosted_e;
        end
    end

    always @(posedge clk) begin
        done <= step[12] && !clear && !rst;
        if (step[12]) begin
            done_viol <= viol;
            done_limit <= limit_hit;
        end
    end

    // ------------------------------------------------------------------
    // Weight loop on eight shared multipliers
    // ------------------------------------------------------------------
    // Steps 1 and 2: w_i^H x for stream 1 and stream 2
    // Steps 6 and 7: the products of Gt for stream 1 and stream 2
    // Steps 9 and 10: R Gt for stream 1 and stream 2
    wire        [17:0] wa [0:7];
    wire        [17:0] wb [0:7];
    wire        [35:0] wp_out [0:7];
    reg  signed [35:0] wp [0:7];

    generate
        for (g = 0; g < 8; g = g + 1) begin : gen_weight_product
            dsp_mult18 mult (.clk(clk), .ce(1'b1), .a(wa[g]), .b(wb[g]), .p(wp_out[g]));

            always @(posedge clk)
                wp[g] <= wp_out[g];
        end
    endgenerate

    // Steps 2 to 4: pairs, then stream sums with the rounding constant of rnd(., 14)
    reg [34:0] yu_pair [0:3];
    reg [35:0] yu_re, yu_im;

    always @(posedge clk) begin
        yu_pair[0] <= wp[0][34:0] + wp[1][34:0];
        yu_pair[1] <= wp[2][34:0] + wp[3][34:0];
        yu_pair[2] <= wp[4][34:0] - wp[5][34:0];
        yu_pair[3] <= wp[6][34:0] - wp[7][34:0];
        yu_re <= sum_rounded(yu_pair[0], yu_pair[1]);
        yu_im <= sum_rounded(yu_pair[2], yu_pair[3]);
    end

    // Steps 4 and 5: a priori errors
    wire signed [15:0] ref_re = step[4] ? u_ref1r : u_ref2r;
    wire signed [15:0] ref_im = step[4] ? u_ref1i : u_ref2i;
    wire signed [16:0] err_re = $signed({ref_re[15], ref_re}) - round_output(yu_re);
    wire signed [16:0] err_im = $signed({ref_im[15], ref_im}) - round_output(yu_im);

    reg signed [17:0] e1r, e1i, e2r, e2i;

    always @(posedge clk) begin
        if (step[4]) begin
            e1r <= {err_re[16], err_re};
            e1i <= {err_im[16], err_im};
        end
        if (step[5]) begin
            e2r <= {err_re[16], err_re};
            e2i <= {err_im[16], err_im};
        end
    end

    // PRk = PR >> 17 always fits 18 bits
    wire signed [17:0] prk1r = pr1r[34:17];
    wire signed [17:0] prk1i = pr1i[34:17];
    wire signed [17:0] prk2r = pr2r[34:17];
    wire signed [17:0] prk2i = pr2i[34:17];

    // Steps 7 and 8: sums of Gt for stream 1 and stream 2
    reg [35:0] gt_sum [0:3];

    always @(posedge clk) begin
        gt_sum[0] <= wp[0] + wp[1];
        gt_sum[1] <= wp[2] - wp[3];
        gt_sum[2] <= wp[4] + wp[5];
        gt_sum[3] <= wp[6] - wp[7];
    end

    wire signed [17:0] gt [0:3];

    generate
        for (g = 0; g < 4; g = g + 1) begin : gen_gt
            assign gt[g] = gain_step(gt_sum[g][35:17]);
        end
    endgenerate

    // Operands of the weight multipliers, in schedule order. The loads never coincide, so
    // each operand is an OR of gated sources rather than a priority chain, selected by
    // copies of the step bits kept per multiplier. The input registers load every cycle.
    // Between scheduled loads they take w of stream 1 and x, so that these are in place at
    // the start without the start itself selecting them. x is given again in step 1 from
    // its copy and the gain in step 6, and the weight operands are zero in the steps of
    // the other multipliers.
    wire signed [17:0] w11r_now = init ? 18'sd16384 : w11r;
    wire signed [17:0] w11i_now = init ? 18'sd0 : w11i;
    wire signed [17:0] w12r_now = init ? 18'sd0 : w12r;
    wire signed [17:0] w12i_now = init ? 18'sd0 : w12i;

    wire [143:0] a_start = {w11r_now, w11i_now, w12r_now, w12i_now,
                            w11r_now, w11i_now, w12r_now, w12i_now};
    wire [143:0] a_second = {w21r, w21i, w22r, w22i, w21r, w21i, w22r, w22i};
    wire [143:0] a_gain = {prk1r, prk1i, prk1i, prk1r, prk2r, prk2i, prk2i, prk2r};
    wire [143:0] b_start = {{{2{x1r[15]}}, x1r}, {{2{x1i[15]}}, x1i}, {{2{x2r[15]}}, x2r},
                            {{2{x2i[15]}}, x2i}, {{2{x1i[15]}}, x1i}, {{2{x1r[15]}}, x1r},
                            {{2{x2i[15]}}, x2i}, {{2{x2r[15]}}, x2r}};
    wire [143:0] b_again = {{{2{u_x1r[15]}}, u_x1r}, {{2{u_x1i[15]}}, u_x1i},
                            {{2{u_x2r[15]}}, u_x2r}, {{2{u_x2i[15]}}, u_x2i},
                            {{2{u_x1i[15]}}, u_x1i}, {{2{u_x1r[15]}}, u_x1r},
                            {{2{u_x2i[15]}}, u_x2i}, {{2{u_x2r[15]}}, u_x2r}};
    wire [143:0] b_first = {e1r, e1i, e1r, e1i, e1r, e1i, e1r, e1i};
    wire [143:0] b_second = {e2r, e2i, e2r, e2i, e2r, e2i, e2r, e2i};
    wire  [71:0] b_weight = {gt[0], gt[1], gt[2], gt[3]};
    wire  [71:0] a_weight = {4{recip_weight}};

    // Next-cycle versions of the step bits: step 1, 5, 6 and 8 or 9
    wire next_1 = start && !rst_w;
    wire next_5 = step[4] && !clear_w;
    wire next_6 = step[5] && !clear_w;
    wire next_8_9 = (step[7] || step[8]) && !clear_w;

    reg [7:0] on_idle, on_second, on_gain, on_first_error, on_second_error, on_weight;

    generate
        for (g = 0; g < 8; g = g + 1) begin : gen_weight_operand
            (* keep *) always @(posedge clk) begin
                on_idle[g] <= !(next_1 || next_5 || next_6 || next_8_9);
                on_second[g] <= next_1;
                on_gain[g] <= next_5 || next_6;
                on_first_error[g] <= next_5;
                on_second_error[g] <= next_6;
                on_weight[g] <= g < 4 && next_8_9;
            end

            assign wa[g] = ({18{on_idle[g]}} & a_start[143 - 18 * g -: 18])
                         | ({18{on_second[g]}} & a_second[143 - 18 * g -: 18])
                         | ({18{on_gain[g]}} & a_gain[143 - 18 * g -: 18])
                         | ({18{on_weight[g]}} & a_weight[71 - 18 * (g % 4) -: 18]);
            assign wb[g] = ({18{on_idle[g]}} & b_start[143 - 18 * g -: 18])
                         | ({18{on_second[g]}} & b_again[143 - 18 * g -: 18])
                         | ({18{on_first_error[g]}} & b_first[143 - 18 * g -: 18])
                         | ({18{on_second_error[g]}} & b_second[143 - 18 * g -: 18])
                         | ({18{on_weight[g]}} & b_weight[71 - 18 * (g % 4) -: 18]);
        end
    endgenerate

    // Steps 10 and 11: rnd(R Gt, sw) as ((2v >> sw) + 1) >> 1. The shifted value is kept to
    // 21 bits, because anything larger saturates the new weight whatever its exact size.
    // sw = mm - s is ready long before it is used, so it is formed over three steps.
    // Each rounding shifter has its own copy of sw.
    reg  [6:0] sw_full;
    reg  [5:0] sw;
    reg  [5:0] sw_copy [0:3];
    reg [34:19] big_mask;

    always @(posedge clk)
        if (step[5])
            sw_full <= {1'b0, mm} - {3'b000, u_s};

    (* keep *) always @(posedge clk)
        if (step[6])
            sw <= (sw_full > 7'd36) ? 6'd36 : sw_full[5:0];

    generate
        for (g = 0; g < 4; g = g + 1) begin : gen_sw_copy
            (* keep *) always @(posedge clk)
                if (step[6])
                    sw_copy[g] <= (sw_full > 7'd36) ? 6'd36 : sw_full[5:0];
        end
    endgenerate

    generate
        for (g = 19; g < 35; g = g + 1) begin : gen_big_mask
            always @(posedge clk)
                if (step[7])
                    big_mask[g] <= g >= sw + 19;
        end
    endgenerate

    // The shift by a multiple of eight is taken straight from the multiplier, whose product
    // needs only half of the cycle, the rest with the saturation test on the registered one.
    reg signed [36:0] wq [0:3];
    reg signed [20:0] step_round [0:3];

    generate
        for (g = 0; g < 4; g = g + 1) begin : gen_step_round
            always @(posedge clk) begin
                wq[g] <= coarse_step(wp_out[g], sw_copy[g][5:3]);
                step_round[g] <= weight_step(wq[g], wp[g], sw_copy[g][2:0], big_mask);
            end
        end
    endgenerate

    // Steps 11 and 12: new weights, stream 1 then stream 2, each added to its old value
    // taken into a register the cycle before
    reg signed [17:0] w_old [0:3];

    always @(posedge clk) begin
        if (step[10]) begin
            w_old[0] <= w11r; w_old[1] <= w11i; w_old[2] <= w12r; w_old[3] <= w12i;
        end else begin
            w_old[0] <= w21r; w_old[1] <= w21i; w_old[2] <= w22r; w_old[3] <= w22i;
        end
    end

    wire signed [17:0] w_new [0:3];

    generate
        for (g = 0; g < 4; g = g + 1) begin : gen_w_new
            assign w_new[g] = weight_add(w_old[g], step_round[g]);
        end
    endgenerate

    always @(posedge clk) begin
        if (clear_w) begin
            w11r <= 18'sd16384; w11i <= 18'sd0; w12r <= 18'sd0; w12i <= 18'sd0;
            w21r <= 18'sd0; w21i <= 18'sd0; w22r <= 18'sd16384; w22i <= 18'sd0;
        end else if (step[11]) begin
            w11r <= w_new[0]; w11i <= w_new[1]; w12r <= w_new[2]; w12i <= w_new[3];
        end else if (step[12]) begin
            w21r <= w_new[0]; w21i <= w_new[1]; w22r <= w_new[2]; w22i <= w_new[3];
        end
    end

    // ------------------------------------------------------------------
    // Functions
    // ------------------------------------------------------------------
    // Several return a slice of a wider intermediate or use only part of an input.
    // verilator lint_off UNUSEDSIGNAL

    // Three operands to two: {carry << 1, sum}
    function [77:0] carry_save;
        input [38:0] x, y, z;
        begin
            carry_save = {x[37:0] & y[37:0] | x[37:0] & z[37:0] | y[37:0] & z[37:0], 1'b0,
                          x ^ y ^ z};
        end
    endfunction

    function [73:0] carry_save_37;
        input [36:0] x, y, z;
        begin
            carry_save_37 = {x[35:0] & y[35:0] | x[35:0] & z[35:0] | y[35:0] & z[35:0], 1'b0,
                             x ^ y ^ z};
        end
    endfunction

    function [71:0] carry_save_36;
        input [35:0] x, y, z;
        begin
            carry_save_36 = {x[34:0] & y[34:0] | x[34:0] & z[34:0] | y[34:0] & z[34:0], 1'b0,
                             x ^ y ^ z};
        end
    endfunction

    // Position of the leading one within a nibble, 0 for none
    function [1:0] leading_offset;
        input [3:0] value;
        begin
            leading_offset = value[3] ? 2'd3 : value[2] ? 2'd2 : value[1] ? 2'd1 : 2'd0;
        end
    endfunction

    // (value + 1) >> 1 for a 5-bit value
    function [4:0] half_up_5;
        input [4:0] value;
        begin
            half_up_5 = {1'b0, value[4:1]} + {4'd0, value[0]};
        end
    endfunction

    // The entry of the highest set nibble, nibble 0's when none is set
    function [4:0] highest_nibble;
        input [5:0] set;
        input [4:0] entry5, entry4, entry3, entry2, entry1, entry0;
        begin
            highest_nibble = set[5] ? entry5 : set[4] ? entry4 : set[3] ? entry3
                           : set[2] ? entry2 : set[1] ? entry1 : entry0;
        end
    endfunction

    // value > position, for the thermometer codes of L
    function below;
        input [6:0] value;
        input integer position;
        begin
            below = $signed({25'd0, value}) > position;
        end
    endfunction

    // Dsum[8 group + 23 : 8 group]
    function [23:0] coarse_window;
        input [64:0] value;
        input  [2:0] group;
        begin
            case (group)
                3'd0: coarse_window = value[23:0];
                3'd1: coarse_window = value[31:8];
                3'd2: coarse_window = value[39:16];
                3'd3: coarse_window = value[47:24];
                3'd4: coarse_window = value[55:32];
                default: coarse_window = value[63:40];
            endcase
        end
    endfunction

    function [16:0] fine_window;
        input [23:0] value;
        input  [2:0] offset;
        reg   [23:0] moved;
        begin
            moved = value >> offset;
            fine_window = moved[16:0];
        end
    endfunction

    // PR >> j in the low 18 bits, given j - 9 of 0 to 32, a bit of the shift at a time.
    // This form maps to fewer levels of wide multiplexers than a case on groups of bits.
    function signed [17:0] scale_gain;
        input signed [34:0] value;
        input         [5:0] shift;
        reg   signed [34:0] moved;
        begin
            moved = shift[0] ? value >>> 1 : value;
            moved = shift[1] ? moved >>> 2 : moved;
            moved = shift[2] ? moved >>> 4 : moved;
            moved = shift[3] ? moved >>> 8 : moved;
            moved = shift[4] ? moved >>> 16 : moved;
            if (shift[5])
                moved = {35{value[34]}};
            scale_gain = moved[26:9];
        end
    endfunction

    // (mm + 1) >> 1, the shift of PRt less 9, for mm of 0 to 63
    function [5:0] half_up;
        input [5:0] value;
        begin
            half_up = {1'b0, value[5:1]} + {5'd0, value[0]};
        end
    endfunction

    // Ht >> n for n of 0 to 31, a bit of n at a time
    function signed [17:0] shift_by;
        input signed [17:0] value;
        input         [4:0] amount;
        reg   signed [17:0] moved;
        begin
            moved = amount[0] ? value >>> 1 : value;
            moved = amount[1] ? moved >>> 2 : moved;
            moved = amount[2] ? moved >>> 4 : moved;
            moved = amount[3] ? moved >>> 8 : moved;
            shift_by = amount[4] ? moved >>> 16 : moved;
        end
    endfunction

    // Ht + (Ht >> k) + (Ht >> 2k) in one carry chain
    function signed [17:0] forget;
        input signed [17:0] ht;
        input signed [17:0] by_k;
        input signed [17:0] by_2k;
        begin
            forget = (ht ^ by_k ^ by_2k)
                     + {ht[16:0] & by_k[16:0] | ht[16:0] & by_2k[16:0] | by_k[16:0] & by_2k[16:0], 1'b0};
        end
    endfunction

    // M << Gz with Gz = 13 + parity
    function signed [31:0] scaled;
        input signed [17:0] mantissa;
        input               odd;
        begin
            if (odd)
                scaled = {mantissa, 14'd0};
            else
                scaled = {mantissa[17], mantissa, 13'd0};
        end
    endfunction

    function [33:0] sum3_34;
        input [31:0] first, second, third;
        reg   [33:0] x, y, z;
        begin
            x = {{2{first[31]}}, first};
            y = {{2{second[31]}}, second};
            z = {{2{third[31]}}, third};
            sum3_34 = (x ^ y ^ z) + {x[32:0] & y[32:0] | x[32:0] & z[32:0] | y[32:0] & z[32:0], 1'b0};
        end
    endfunction

    // The sum of two pairs and the rounding constant 2^13
    function [35:0] sum_rounded;
        input [34:0] first, second;
        reg   [71:0] saved;
        begin
            saved = carry_save_36({first[34], first}, {second[34], second}, 36'd8192);
            sum_rounded = saved[71:36] + saved[35:0];
        end
    endfunction

    // sat_16(rnd(., 14)) of a sum that already holds the rounding constant
    function signed [15:0] round_output;
        input signed [35:0] value;
        begin
            if (value[35:29] == 7'h00 || value[35:29] == 7'h7f)
                round_output = value[29:14];
            else
                round_output = value[35] ? -16'sd32768 : 16'sd32767;
        end
    endfunction

    // sat_18(. >> 17), given the bits above 16
    function signed [17:0] gain_step;
        input signed [18:0] value;
        begin
            if (value[18] == value[17])
                gain_step = value[17:0];
            else
                gain_step = value[18] ? -18'sd131072 : 18'sd131071;
        end
    endfunction

    // (2v) >> 8 c for c of 0 to 7
    function signed [36:0] coarse_step;
        input signed [35:0] value;
        input         [2:0] coarse;
        reg   signed [36:0] moved;
        begin
            moved = $signed({value, 1'b0});
            moved = coarse[0] ? moved >>> 8 : moved;
            moved = coarse[1] ? moved >>> 16 : moved;
            coarse_step = coarse[2] ? moved >>> 32 : moved;
        end
    endfunction

    // (2v) >> sw while it fits 21 bits, otherwise a value of the same sign beyond 2^20,
    // given (2v) >> 8 sw[5:3] and sw[2:0]
    function signed [20:0] weight_step;
        input signed [36:0] coarse;
        input signed [35:0] value;
        input         [2:0] fine;
        input       [34:19] mask;
        reg   signed [36:0] moved;
        reg                 oversize;
        integer n;
        begin
            moved = fine[0] ? coarse >>> 1 : coarse;
            moved = fine[1] ? moved >>> 2 : moved;
            moved = fine[2] ? moved >>> 4 : moved;
            oversize = 1'b0;
            for (n = 19; n < 35; n = n + 1)
                oversize = oversize | (mask[n] & (value[n] ^ value[35]));
            if (oversize)
                weight_step = value[35] ? -21'sd1048576 : 21'sd1048575;
            else
                weight_step = moved[20:0];
        end
    endfunction

    // sat_18(w + rnd) = sat_18((2w + step + 1) >> 1), with the + 1 as the borrow of a
    // subtraction of ~step
    function signed [17:0] weight_add;
        input signed [17:0] w;
        input signed [20:0] half_step;
        reg          [22:0] sum;
        begin
            sum = {{4{w[17]}}, w, 1'b0} - ~{{2{half_step[20]}}, half_step};
            if (sum[22:18] == 5'b00000 || sum[22:18] == 5'b11111)
                weight_add = sum[18:1];
            else
                weight_add = sum[22] ? -18'sd131072 : 18'sd131071;
        end
    endfunction

    // V >= 2^position, for a V that may be negative
    function at_least;
        input signed [36:0] value;
        input integer       position;
        integer n;
        begin
            at_least = 1'b0;
            for (n = 0; n < 36; n = n + 1)
                if (n >= position)
                    at_least = at_least | value[n];
            at_least = at_least & ~value[36];
        end
    endfunction

    // Some bit of V from position up differs from the sign
    function beyond;
        input signed [36:0] value;
        input integer       position;
        integer n;
        begin
            beyond = 1'b0;
            for (n = 0; n < 36; n = n + 1)
                if (n >= position)
                    beyond = beyond | (value[n] ^ value[36]);
        end
    endfunction

    // max(V >> t, 1), given V >= 2^t
    function [17:0] diagonal;
        input signed [36:0] value;
        input integer       shift;
        input               fits;
        reg   signed [36:0] moved;
        begin
            moved = value >>> shift;
            diagonal = fits ? moved[17:0] : 18'd1;
        end
    endfunction

    // sat_18(V >> t), given whether a bit from t + 17 up differs from the sign
    function [17:0] off_diagonal;
        input signed [36:0] value;
        input integer       shift;
        input               over;
        reg   signed [36:0] moved;
        begin
            moved = value >>> shift;
            if (!over)
                off_diagonal = moved[17:0];
            else
                off_diagonal = value[36] ? 18'h20000 : 18'h1ffff;
        end
    endfunction

    // verilator lint_on UNUSEDSIGNAL

endmodule
