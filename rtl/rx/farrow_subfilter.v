// C_m = sum of B[m][i] a(k-1+i), the document's constants in units of 2^-7, as shifts and adds
// on shared multiples: 72 = 8*9, 104 = 8*13, 34 = 2*17, 184 = 8*23, 90 = 2*45, 131 = 128+3,
// 93 = 96-3, 35 = 32+3 and 39 = 36+3.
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

    // multiples, registered
    wire signed [18:0] b3 = x1 + (x1 <<< 1);
    wire signed [18:0] b5 = x1 + (x1 <<< 2);
    wire signed [18:0] c3x = x2 + (x2 <<< 1);
    wire signed [18:0] d3 = x3 + (x3 <<< 1);
    wire signed [18:0] d36 = (x3 <<< 5) + (x3 <<< 2);
    reg signed [18:0] a9, a13, b17, b45, b23, c131, c45, c93, d35, d39, x0_r, x1_r, x3_r;

    always @(posedge clk) begin
        a9 <= x0 + (x0 <<< 3);
        a13 <= x0 + (x0 <<< 3) + (x0 <<< 2);
        b17 <= x1 + (x1 <<< 4);
        b45 <= (b3 <<< 4) - b3;
        b23 <= (b5 <<< 2) + b3;
        c131 <= (x2 <<< 7) + c3x;
        c45 <= (c3x <<< 4) - c3x;
        c93 <= (c3x <<< 5) - c3x;
        d35 <= (x3 <<< 5) + d3;
        d39 <= d36 + d3;
        x0_r <= x0;
        x1_r <= x1;
        x3_r <= x3;
    end

    // pair sums, then C1 = q1 - p1, C2 = p2 + q2, C3 = p3 + q3
    reg signed [18:0] p1, q1, p2, q2, p3, q3;
    reg signed [18:0] k0;

    always @(posedge clk) begin
        p1 <= (a9 <<< 3) + (b17 <<< 1);
        q1 <= c131 - d39;
        p2 <= (a13 <<< 3) - (b23 <<< 3);
        q2 <= (c45 <<< 1) + (x3_r <<< 2);
        p3 <= (b45 <<< 1) - (x0_r <<< 5);
        q3 <= d35 - c93;
        k0 <= x1_r <<< 7;
    end

    assign c0 = k0;
    assign c1 = q1 - p1;
    assign c2 = p2 + q2;
    assign c3 = p3 + q3;
endmodule
