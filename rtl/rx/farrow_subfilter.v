// C_m = sum of B[m][i] a(k-1+i), the document's constants in units of 2^-7, as shifts and adds
// on shared multiples: 72 = 8*9, 104 = 8*13 = 8*9 + 32, 34 = 2*17, 184 = 8*23 = 32*5 + 8*3,
// 90 = 2*45 = 32*3 - 2*3, 131 = 128 + 3, 93 = 32*3 - 3, 35 = 32 + 3 and 39 = 36 + 3.
// The first stage forms only multiples of one addition, so that the pick in front of it and
// one carry chain lie between its registers and the window's; the second stage sums up to
// four terms of them, and the third (C1 to C3) is one addition into the caller's registers.
module farrow_subfilter (
    input  wire               clk,
    input  wire signed  [9:0] a0,
    input  wire signed  [9:0] a1,
    input  wire signed  [9:0] a2,
    input  wire signed  [9:0] a3,
    output wire signed [18:0] c0,
    output wire signed [18:0] c1,
    output wire signed [18:0] c2,
    output wire signed [18:0] c3
);
    wire signed [18:0] x0 = {{9{a0[9]}}, a0};
    wire signed [18:0] x1 = {{9{a1[9]}}, a1};
    wire signed [18:0] x2 = {{9{a2[9]}}, a2};
    wire signed [18:0] x3 = {{9{a3[9]}}, a3};

    // multiples of one addition, registered
    reg signed [18:0] a9, b3, b5, b17, c3x, d3, d36, x0_r, x1_r, x2_r, x3_r;

    always @(posedge clk) begin
        a9 <= x0 + (x0 <<< 3);
        b3 <= x1 + (x1 <<< 1);
        b5 <= x1 + (x1 <<< 2);
        b17 <= x1 + (x1 <<< 4);
        c3x <= x2 + (x2 <<< 1);
        d3 <= x3 + (x3 <<< 1);
        d36 <= (x3 <<< 5) + (x3 <<< 2);
        x0_r <= x0;
        x1_r <= x1;
        x2_r <= x2;
        x3_r <= x3;
    end

    // pair sums, then C1 = q1 - p1, C2 = p2 + q2, C3 = p3 + q3
    reg signed [18:0] p1, q1, p2, q2, p3, q3;
    reg signed [18:0] k0;

    always @(posedge clk) begin
        p1 <= (a9 <<< 3) + (b17 <<< 1);                                // 72 a0 + 34 a1
        q1 <= (x2_r <<< 7) + c3x - d36 - d3;                            // 131 a2 - 39 a3
        p2 <= (a9 <<< 3) + (x0_r <<< 5) - (b5 <<< 5) - (b3 <<< 3);     // 104 a0 - 184 a1
        q2 <= (c3x <<< 5) - (c3x <<< 1) + (x3_r <<< 2);                 // 90 a2 + 4 a3
        p3 <= (b3 <<< 5) - (b3 <<< 1) - (x0_r <<< 5);                   // 90 a1 - 32 a0
        q3 <= (x3_r <<< 5) + d3 - (c3x <<< 5) + c3x;                    // 35 a3 - 93 a2
        k0 <= x1_r <<< 7;
    end

    assign c0 = k0;
    assign c1 = q1 - p1;
    assign c2 = p2 + q2;
    assign c3 = p3 + q3;
endmodule
