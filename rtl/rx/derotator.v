// Derotator of one branch, with the branch's Gardner products. The phase steps by the
// frequency input after each output, and the top ten phase bits address a quarter-wave
// table in block RAM. Four multipliers form the on-time product in phase 0 and the mid one
// in phase 1. Two more form the Gardner products of the slot in phase 0 and the squares of
// the on-time AGC output for the AGC in phase 1.

module derotator #(
    parameter TABLE_FILE = "rtl/rx/derotator_table.mem"
) (
    input  wire               clk,
    input  wire               rst,
    input  wire         [2:0] phase,
    input  wire signed [31:0] frequency,

    input  wire               valid_c7,
    input  wire               valid_c8,
    input  wire               valid_c14,
    input  wire               valid_c15,

    input  wire signed [15:0] g_re,
    input  wire signed [15:0] g_im,
    input  wire signed [15:0] g_hold_re,
    input  wire signed [15:0] g_hold_im,

    output reg  signed [15:0] z_re,
    output reg  signed [15:0] z_im,
    output reg                z_valid,
    output reg                z_strobe,
    output reg  signed [32:0] gardner_re,
    output reg  signed [32:0] gardner_im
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

    // local copy of the frequency setting
    reg signed [31:0] frequency_local;
    always @(posedge clk) frequency_local <= frequency;

    // Phase of the next mid output. The step after each output takes the frequency
    // present nine cycles before that output leaves z.
    reg [31:0] phase_a;
    reg [31:0] phase_b;
    reg [31:0] phase_a_use;

    always @(posedge clk)
        if (reset)
            phase_a <= 32'd0;
        else if (ph2 && valid_c8)
            phase_a <= phase_b + frequency_local;

    always @(posedge clk)
        if (ph1 && valid_c7) begin
            phase_b <= phase_a + frequency_local;
            phase_a_use <= phase_a;
        end

    // table addresses, registered for the on-time output in phase 2 and the mid output in
    // phase 0, so that the RAM sees them from a register
    wire [9:0] index = ph2 ? phase_b[31:22] : phase_a_use[31:22];
    wire [1:0] quadrant = index[9:8];
    wire [7:0] offset = index[7:0];
    wire [8:0] up = {1'b0, offset};
    wire [8:0] down = 9'd256 - {1'b0, offset};
    reg  [9:0] cos_address, sin_address;

    always @(posedge clk) begin
        cos_address <= {quadrant[1] ^ quadrant[0], quadrant[0] ? up : down};
        sin_address <= {quadrant[1], quadrant[0] ? down : up};
    end

    wire signed [17:0] cos_word, sin_word;

    derotator_table #(.TABLE_FILE(TABLE_FILE)) table_rom (
        .clk(clk),
        .address_a(cos_address),
        .address_b(sin_address),
        .data_a(cos_word),
        .data_b(sin_word)
    );

    // z = sat16(rnd(g conj(W), 15)), on-time product in phase 0, mid in phase 1. The operands
    // of g and W are the DSPs' input registers, the cross products' held in phase 1.
    wire [17:0] gr = {{2{g_re[15]}}, g_re};
    wire [17:0] gi = {{2{g_im[15]}}, g_im};
    wire [17:0] wr = {{2{cos_word[15]}}, cos_word[15:0]};
    wire [17:0] wi = {{2{sin_word[15]}}, sin_word[15:0]};
    wire [35:0] dsp_rr, dsp_ii, dsp_ir, dsp_ri;

    dsp_mult18 mult_rr (.clk(clk), .ce(1'b1), .a(gr), .b(wr), .p(dsp_rr));
    dsp_mult18 mult_ii (.clk(clk), .ce(1'b1), .a(gi), .b(wi), .p(dsp_ii));
    dsp_mult18 mult_ir (.clk(clk), .ce(!ph1), .a(gi), .b(wr), .p(dsp_ir));
    dsp_mult18 mult_ri (.clk(clk), .ce(!ph1), .a(gr), .b(wi), .p(dsp_ri));

    // The rounding half, 2^14, is added to one product of each sum as it is registered, so
    // that each sum is one two-operand carry chain on registers. The registers are cleared
    // at the end of phase 2, so that the sums and rot are zero in phase 0, when no output is
    // formed.
    reg signed [31:0] p_rr, p_ii, p_ir, p_ri;
    always @(posedge clk)
        if (ph2) begin
            p_rr <= 32'sd0;
            p_ii <= 32'sd0;
            p_ir <= 32'sd0;
            p_ri <= 32'sd0;
        end else begin
            p_rr <= dsp_rr[31:0] + 32'd16384;
            p_ii <= dsp_ii[31:0];
            p_ir <= dsp_ir[31:0] + 32'd16384;
            p_ri <= dsp_ri[31:0];
        end

    // g lies in -2^15 .. 2^15 - 1 and the table words in -32767 .. 32767, so each product lies
    // within +-(2^30 - 2^15) and each sum within +-(2^31 - 2^15): 32 bits hold it, and it
    // overflows 16 bits after the shift by 15 exactly when its bits 31 and 30 differ.
    wire signed [31:0] sum_re = p_rr + p_ii;
    wire signed [31:0] sum_im = p_ir - p_ri;
    wire over_re /* verilator public_flat_rd */ = sum_re[31] ^ sum_re[30];
    wire over_im = sum_im[31] ^ sum_im[30];
    wire signed [15:0] rot_re = over_re ? {sum_re[31], {15{!sum_re[31]}}} : sum_re[30:15];
    wire signed [15:0] rot_im = over_im ? {sum_im[31], {15{!sum_im[31]}}} : sum_im[30:15];

    // The Gardner multipliers take z, and in phase 0 the on-time AGC output instead, whose
    // squares the AGC needs in phase 2. Both operands sit in the DSPs' input registers. The
    // hold copy is zero outside phase 0 and rot is zero in it, so an or of the two is the
    // operand.
    reg signed [15:0] zr, zi;
    always @(posedge clk) begin
        zr <= rot_re;
        zi <= rot_im;
    end

    // Gardner products (z_B(s-1) - z_B(s)) z_A(s) per component
    reg signed [15:0] old_re, old_im;

    always @(posedge clk)
        if (reset) begin
            old_re <= 16'sd0;
            old_im <= 16'sd0;
        end else if (ph2 && valid_c14) begin
            old_re <= zr;
            old_im <= zi;
        end

    wire signed [16:0] d_re = ph0 ? $signed({g_hold_re[15], g_hold_re}) : old_re - zr;
    wire signed [16:0] d_im = ph0 ? $signed({g_hold_im[15], g_hold_im}) : old_im - zi;
    wire signed [15:0] gz_re, gz_im;

    // Each bit of the Gardner operand below the sign is one LUT4 on the hold copy's bit, the
    // sum's bit and the sum's bits 30 and 31, so that one LUT level follows the carry chain.
    // With sum bits 31 and 30 alike the sign of rot is either of them, and with them unlike
    // it is bit 31, so it is always bit 31.
    genvar b;
    generate
        for (b = 0; b < 15; b = b + 1) begin : operand
            // Z = A | ((C ^ D) ? !D : B)
            LUT4 #(.INIT(16'hEAFE)) bit_re (.A(g_hold_re[b]), .B(sum_re[15 + b]), .C(sum_re[30]),
                                            .D(sum_re[31]), .Z(gz_re[b]));
            LUT4 #(.INIT(16'hEAFE)) bit_im (.A(g_hold_im[b]), .B(sum_im[15 + b]), .C(sum_im[30]),
                                            .D(sum_im[31]), .Z(gz_im[b]));
        end
    endgenerate

    assign gz_re[15] = g_hold_re[15] | sum_re[31];
    assign gz_im[15] = g_hold_im[15] | sum_im[31];
    wire [35:0] dsp_gardner_re, dsp_gardner_im;

    dsp_mult18 mult_gardner_re (.clk(clk), .ce(!ph1), .a({d_re[16], d_re}), .b({{2{gz_re[15]}}, gz_re}),
                                .p(dsp_gardner_re));
    dsp_mult18 mult_gardner_im (.clk(clk), .ce(!ph1), .a({d_im[16], d_im}), .b({{2{gz_im[15]}}, gz_im}),
                                .p(dsp_gardner_im));

    always @(posedge clk) begin
        gardner_re <= dsp_gardner_re[32:0];
        gardner_im <= dsp_gardner_im[32:0];
    end

    // outputs, the mid output at c0+15 and the on-time output at c0+16
    always @(posedge clk)
        if (reset) begin
            z_valid <= 1'b0;
            z_strobe <= 1'b0;
        end else begin
            z_valid <= (ph2 && valid_c14) || (ph0 && valid_c15);
            z_strobe <= ph0 && valid_c15;
            if (ph2) begin
                z_re <= rot_re;
                z_im <= rot_im;
            end else if (ph0) begin
                z_re <= old_re;
                z_im <= old_im;
            end
        end
endmodule
