// AGC output of one component: rounded, saturated window of the product, in two stages
module agc_post (
    input  wire               clk,
    input  wire        [35:0] product,
    input  wire         [7:0] pick_next,
    input  wire               pick_load,
    output wire signed [15:0] g
);
    // The window w = product >> (25 - 2 code), bits 24 to 0, is picked straight from the
    // multiplier and registered, so that only its rounding r = (w[16:0] + 1) >> 1 and the
    // saturation remain in front of the derotator's DSP inputs. The overflow tests read the
    // picked bits 24 to 17 and 15 to 0, so they need no select of their own.
    //
    // Each bit of the pick is an and-or of at most eight terms in two levels of LUT4: pairs of
    // terms, then an or of up to four pairs. The select of code c is one-hot; the window bits
    // that lie above the product for every code up to c_s are the sign, and one term with the
    // select "code <= c_s" takes them all, so that the sign drives one LUT per bit.
    (* keep *) reg [7:0] pick_now;
    (* keep *) reg [7:0] sign_now;
    integer s;

    always @(posedge clk)
        if (pick_load)
            for (s = 0; s < 8; s = s + 1) begin
                pick_now[s] <= pick_next[s];
                sign_now[s] <= |(pick_next & ~(8'hFE << s));
            end

    wire [24:0] t_next;
    reg [24:0] t;

    genvar i, p;
    generate
        for (i = 0; i < 25; i = i + 1) begin : bits
            // highest code whose product bit i + 25 - 2 code lies at or above the sign, or -1
            localparam integer CS = i >= 10 ? (i - 10) / 2 : -1;
            localparam integer PAIRS = (8 - (CS > 0 ? CS : 0) + 1) / 2;
            wire [3:0] pair;

            for (p = 0; p < 4; p = p + 1) begin : pairs
                // term k of the bit is code CS + k when CS >= 0, else code k
                localparam integer C0 = (CS > 0 ? CS : 0) + 2 * p;
                localparam integer C1 = C0 + 1;
                if (p < PAIRS && i < 24) begin : used
                    wire s0, d0, s1, d1;
                    if (C0 == CS) begin : sign_term
                        assign s0 = sign_now[C0];
                        assign d0 = product[35];
                    end else begin : first
                        assign s0 = pick_now[C0];
                        assign d0 = product[i + 25 - 2 * C0];
                    end
                    if (C1 < 8) begin : second
                        assign s1 = pick_now[C1];
                        assign d1 = product[i + 25 - 2 * C1];
                    end else begin : none
                        assign s1 = 1'b0;
                        assign d1 = 1'b0;
                    end
                    // Z = A B | C D
                    LUT4 #(.INIT(16'hF888)) term (.A(s0), .B(d0), .C(s1), .D(d1), .Z(pair[p]));
                end else begin : unused
                    assign pair[p] = 1'b0;
                end
            end

            if (i == 24) begin : sign
                assign t_next[i] = product[35];
            end else if (PAIRS == 1) begin : one
                assign t_next[i] = pair[0];
            end else begin : merge
                // Z = A | B | C | D
                LUT4 #(.INIT(16'hFFFE)) any (.A(pair[0]), .B(pair[1]), .C(pair[2]), .D(pair[3]),
                                             .Z(t_next[i]));
            end
        end
    endgenerate

    always @(posedge clk)
        t <= t_next;

    wire high_ones = &t[24:17];
    wire high_zeros = ~|t[24:17];
    wire low_ones = &t[15:0];
    wire carry = low_ones && t[16];
    wire [16:0] incremented = t[16:0] + 17'd1;
    wire top = t[16] ^ low_ones;
    wire overflow /* verilator public_flat_rd */ = carry ? !high_ones : !(high_zeros && !top || high_ones && top);
    assign g = overflow ? {t[24], {15{!t[24]}}} : incremented[16:1];
endmodule
