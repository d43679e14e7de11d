// One Horner chain on one multiplier: x <- C3, then x <- sat18(C + rnd(x mu, 16)) twice more.
// The caller supplies mu and C of the step in the cycle before the product and the addition.
// The output is C + rnd(x mu, 16) before the saturation, which the reader applies.
module farrow_chain (
    input  wire               clk,
    input  wire               load_c3,
    input  wire signed [17:0] c3,
    input  wire        [15:0] mu,
    input  wire signed [18:0] c,
    output wire signed [19:0] v
);
    reg signed [18:0] c_r;
    reg signed [34:0] product;
    wire [35:0] dsp_product;
    wire [17:0] operand;

    // x and mu sit in the DSP's input registers
    dsp_mult18 #(.SIGNED_A(1), .SIGNED_B(0)) mult (
        .clk(clk), .ce(1'b1), .a(operand), .b({2'b00, mu}), .p(dsp_product)
    );

    always @(posedge clk) begin
        c_r <= c;
        product <= dsp_product[34:0];
    end

    // C + rnd(product, 16): the rounding half only carries into bit 16 when product[15] is set.
    // C lies within -2^18 .. 2^18 - 1 and the product >> 16 within -2^17 .. 2^17 - 1, so the
    // sum lies within -3 2^17 .. 3 2^17 - 1 and 20 bits hold it.
    wire signed [19:0] rounded = {c_r[18], c_r} + {product[34], product[34:16]} + {19'd0, product[15]};
    assign v = rounded;
    wire overflow /* verilator public_flat_rd */ = rounded[19:17] != {3{rounded[19]}};

    // The multiplier's operand, C3 or sat18(v): each bit below the sign is one LUT4 of the
    // saturation on the bit and bits 17 to 19, and the slice's multiplexer picks it or C3's
    // bit. With bits 17 to 19 alike the sign of sat18(v) is any of them, and with them unlike
    // it is bit 19, so it is always bit 19.
    genvar i;
    generate
        for (i = 0; i < 18; i = i + 1) begin : bits
            wire saturated, held;
            if (i < 17) begin : low
                // Z = (B, C, D alike) ? A : !D
                LUT4 #(.INIT(16'h80FE)) saturate (.A(rounded[i]), .B(rounded[17]), .C(rounded[18]),
                                                  .D(rounded[19]), .Z(saturated));
            end else begin : sign
                // Z = D
                LUT4 #(.INIT(16'hFF00)) saturate (.A(1'b0), .B(1'b0), .C(1'b0), .D(rounded[19]),
                                                  .Z(saturated));
            end
            // Z = A
            LUT4 #(.INIT(16'hAAAA)) pass (.A(c3[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(held));
            PFUMX pick (.ALUT(held), .BLUT(saturated), .C0(load_c3), .Z(operand[i]));
        end
    endgenerate
endmodule
