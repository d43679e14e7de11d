// Cubic Farrow interpolator of one branch: sample buffer, sub-filters and two Horner chains. The
// windows are read five samples wide as the timing loop commits a slot, and in the cycle after
// the commit the sub-filters take the first or the last four of them, as the slot's counts
// decide. The sub-filter sums C0..C3 of a window are formed by one shift-and-add
// unit, the on-time window in phase 1 and the mid window in phase 2 of the grid. Each output
// then has its own Horner chain on two multipliers (real and imaginary), which alternate between
// a product and a rounded, saturated addition. The on-time chain runs one cycle ahead. The
// outputs are the last addition before its saturation, which the AGC applies as it takes them.

module farrow (
    input  wire               clk,
    input  wire               rst,
    input  wire         [2:0] phase,

    input  wire               write_enable,
    input  wire         [3:0] write_address,
    input  wire signed  [9:0] sample_re,
    input  wire signed  [9:0] sample_im,
    input  wire         [3:0] window_base,
    input  wire               window_swap,
    input  wire         [3:0] window_count,
    input  wire               window_count_mid,

    input  wire        [15:0] mu_b,
    input  wire        [15:0] mu_a,

    output wire signed [19:0] v_b_re,
    output wire signed [19:0] v_b_im,
    output wire signed [19:0] v_a_re,
    output wire signed [19:0] v_a_im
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
    wire ph1 = grid[1];
    wire ph2 = grid[2];

    // sample buffer, sixteen pairs
    reg signed [9:0] buffer_re [0:15];
    reg signed [9:0] buffer_im [0:15];

    always @(posedge clk)
        if (write_enable) begin
            buffer_re[write_address] <= sample_re;
            buffer_im[write_address] <= sample_im;
        end

    // Five samples around a(k-1) .. a(k+2), read into registers in the cycle before the
    // sub-filters take them: the on-time window in phase 0 and the mid window in phase 1. The
    // timing loop keeps every sample of a window in the buffer until then.
    reg [99:0] window;

    always @(posedge clk)
        window <= {buffer_im[window_base + 4'd4], buffer_im[window_base + 4'd3],
                   buffer_im[window_base + 4'd2], buffer_im[window_base + 4'd1],
                   buffer_im[window_base],
                   buffer_re[window_base + 4'd4], buffer_re[window_base + 4'd3],
                   buffer_re[window_base + 4'd2], buffer_re[window_base + 4'd1],
                   buffer_re[window_base]};

    // The sub-filters take the last four samples of the window when shift xor the count bit
    // of the on-time output (window_count) is set, else the first four. The on-time window is
    // picked in phase 1, the cycle after its slot's commit, when window_count has just been
    // registered: shift holds the swap that window_swap had for that window in phase 2. The mid
    // window is picked in phase 2: its own count bit (window_count_mid) is known a cycle
    // earlier, so shift holds its swap xor both count bits and window_count cancels out. Both
    // come in four copies, one per sample of the pick (window_count from the timing loop), so
    // that no copy drives more than 20 LUTs.
    reg swap_on_time;
    always @(posedge clk)
        if (ph2) swap_on_time <= window_swap;

    wire [3:0] shift;
    wire signed [9:0] pick_re [0:3];
    wire signed [9:0] pick_im [0:3];

    // Each bit of the pick is one LUT4 on shift, window_count and its two samples. Written as
    // logic, synthesis shares the xor of shift and window_count between the bits, and that
    // net's fan-out lengthened the path into the sub-filters.
    genvar i, b;
    generate
        for (i = 0; i < 4; i = i + 1) begin : pick
            (* keep *) reg shift_copy;
            (* keep *)
            always @(posedge clk)
                shift_copy <= ph0 ? swap_on_time : window_swap ^ window_count_mid ^ window_count[i];

            assign shift[i] = shift_copy;

            for (b = 0; b < 10; b = b + 1) begin : bits
                // Z = (C ^ D) ? B : A
                LUT4 #(.INIT(16'hACCA)) pick_re_bit (
                    .A(window[10 * i + b]), .B(window[10 * i + 10 + b]),
                    .C(shift[i]), .D(window_count[i]), .Z(pick_re[i][b])
                );
                LUT4 #(.INIT(16'hACCA)) pick_im_bit (
                    .A(window[10 * i + 50 + b]), .B(window[10 * i + 60 + b]),
                    .C(shift[i]), .D(window_count[i]), .Z(pick_im[i][b])
                );
            end
        end
    endgenerate

    // sub-filters
    wire signed [18:0] c0_re, c1_re, c2_re, c3_re;
    wire signed [18:0] c0_im, c1_im, c2_im, c3_im;

    farrow_subfilter subfilter_re (
        .clk(clk),
        .a0(pick_re[0]), .a1(pick_re[1]), .a2(pick_re[2]), .a3(pick_re[3]),
        .c0(c0_re), .c1(c1_re), .c2(c2_re), .c3(c3_re)
    );

    farrow_subfilter subfilter_im (
        .clk(clk),
        .a0(pick_im[0]), .a1(pick_im[1]), .a2(pick_im[2]), .a3(pick_im[3]),
        .c0(c0_im), .c1(c1_im), .c2(c2_im), .c3(c3_im)
    );

    // sub-filter sums of the two latest slots per chain
    reg signed [18:0] cb0 [0:2];
    reg signed [18:0] cb1_c0;
    reg signed [18:0] cbi0 [0:2];
    reg signed [18:0] cbi1_c0;
    reg signed [18:0] ca0 [0:2];
    reg signed [18:0] ca1_c0;
    reg signed [18:0] cai0 [0:2];
    reg signed [18:0] cai1_c0;

    always @(posedge clk) begin
        if (ph0) begin
            cb1_c0 <= cb0[0];
            cbi1_c0 <= cbi0[0];
            cb0[0] <= c0_re;
            cb0[1] <= c1_re;
            cb0[2] <= c2_re;
            cbi0[0] <= c0_im;
            cbi0[1] <= c1_im;
            cbi0[2] <= c2_im;
        end
        if (ph1) begin
            ca1_c0 <= ca0[0];
            cai1_c0 <= cai0[0];
            ca0[0] <= c0_re;
            ca0[1] <= c1_re;
            ca0[2] <= c2_re;
            cai0[0] <= c0_im;
            cai0[1] <= c1_im;
            cai0[2] <= c2_im;
        end
    end

    // Operand schedule. On-time chain: product at phases 1, 0, 2 and addition at 2, 1, 0.
    // Mid chain: product at phases 2, 1, 0 and addition at 0, 2, 1.
    wire signed [18:0] cb_re = ph1 ? cb0[2] : ph0 ? cb0[1] : cb1_c0;
    wire signed [18:0] cb_im = ph1 ? cbi0[2] : ph0 ? cbi0[1] : cbi1_c0;
    wire signed [18:0] ca_re = ph2 ? ca0[2] : ph1 ? ca0[1] : ca1_c0;
    wire signed [18:0] ca_im = ph2 ? cai0[2] : ph1 ? cai0[1] : cai1_c0;

    farrow_chain chain_b_re (
        .clk(clk), .load_c3(ph0), .c3(c3_re[17:0]), .mu(mu_b), .c(cb_re), .v(v_b_re)
    );
    farrow_chain chain_b_im (
        .clk(clk), .load_c3(ph0), .c3(c3_im[17:0]), .mu(mu_b), .c(cb_im), .v(v_b_im)
    );
    farrow_chain chain_a_re (
        .clk(clk), .load_c3(ph1), .c3(c3_re[17:0]), .mu(mu_a), .c(ca_re), .v(v_a_re)
    );
    farrow_chain chain_a_im (
        .clk(clk), .load_c3(ph1), .c3(c3_im[17:0]), .mu(mu_a), .c(ca_im), .v(v_a_im)
    );
endmodule
