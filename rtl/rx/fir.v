// Dispersion FIR of one branch: 16 complex taps at T/2, one output per symbol strobe.
// Each tap has its own multiplier, which forms the three products of the three-multiplier
// form in the three cycles after a strobe: cr (sr + si), (cr + ci) si and (ci - cr) sr. The
// pre-added coefficients sit in registers, copied from the host's block RAM bank in the
// cycles after a swap is latched and taken into use at the 32nd strobe after the latch.

module fir #(
    parameter BRANCH = 0
) (
    input  wire               clk,
    input  wire               rst,
    input  wire               rst_power_on,

    input  wire signed [15:0] z_re,
    input  wire signed [15:0] z_im,
    input  wire               z_valid,
    input  wire               z_strobe,

    output reg  signed [15:0] x_re,
    output reg  signed [15:0] x_im,
    output reg                x_valid,

    // coefficient banks, host side (address: [5] bank, [4] branch, [3:0] tap)
    input  wire               coef_write,
    input  wire               coef_read,
    input  wire         [5:0] coef_address,
    input  wire        [31:0] coef_wdata,
    output wire        [31:0] coef_rdata,
    input  wire               swap_latch,
    input  wire               active_bank,
    output reg                bank_in_use
);

    localparam TAPS = 16;

    genvar i;
    integer line_k, init_k, coef_k, tree_k, kind_k;

    // Local reset copies, asserted at once and released on the clock. Keep on the process, not
    // only on the register, stops synthesis from merging them with the other parts' copies.
    (* keep *) reg reset;
    (* keep *) reg reset_power_on;
    (* keep *)
    always @(posedge clk or posedge rst)
        if (rst) reset <= 1'b1;
        else reset <= 1'b0;
    (* keep *)
    always @(posedge clk or posedge rst_power_on)
        if (rst_power_on) reset_power_on <= 1'b1;
        else reset_power_on <= 1'b0;

    // Local copy of the bank setting, read only at swap_latch. The register block changes the
    // bank at the last strobe of a swap and latches the next swap on a later strobe, so the bank
    // is steady for at least three cycles before any latch (checked by the FIR bench).
    (* keep *) reg active_local;
    (* keep *)
    always @(posedge clk) active_local <= active_bank;

    wire sample = z_valid && !z_strobe && !reset;
    wire strobe = z_valid && z_strobe && !reset;

    // delay line, shifted by two at each strobe (on-time sample and the mid sample before it)
    reg signed [15:0] mid_re, mid_im;
    reg signed [16:0] mid_sum;
    reg signed [15:0] line_re [0:TAPS-1];
    reg signed [15:0] line_im [0:TAPS-1];
    reg signed [16:0] line_sum [0:TAPS-1];

    always @(posedge clk)
        if (reset) begin
            mid_re <= 16'sd0;
            mid_im <= 16'sd0;
            mid_sum <= 17'sd0;
        end else if (sample) begin
            mid_re <= z_re;
            mid_im <= z_im;
            mid_sum <= z_re + z_im;
        end

    always @(posedge clk)
        if (reset) begin
            for (line_k = 0; line_k < TAPS; line_k = line_k + 1) begin
                line_re[line_k] <= 16'sd0;
                line_im[line_k] <= 16'sd0;
                line_sum[line_k] <= 17'sd0;
            end
        end else if (strobe) begin
            line_re[0] <= z_re;
            line_im[0] <= z_im;
            line_sum[0] <= z_re + z_im;
            line_re[1] <= mid_re;
            line_im[1] <= mid_im;
            line_sum[1] <= mid_sum;
            for (line_k = 2; line_k < TAPS; line_k = line_k + 1) begin
                line_re[line_k] <= line_re[line_k-2];
                line_im[line_k] <= line_im[line_k-2];
                line_sum[line_k] <= line_sum[line_k-2];
            end
        end

    // coefficient registers in use and the staged copy of the incoming bank
    reg signed [15:0] use_r [0:TAPS-1];
    reg signed [16:0] use_s [0:TAPS-1];
    reg signed [16:0] use_d [0:TAPS-1];
    reg signed [15:0] stage_r [0:TAPS-1];
    reg signed [16:0] stage_s [0:TAPS-1];
    reg signed [16:0] stage_d [0:TAPS-1];

    // Bank RAM, word {bank, tap}, [15:0] real and [31:16] imaginary part. A host write reads
    // the same address in that cycle and discards the word, so no_rw_check drops the collision
    // logic that would otherwise sit between the RAM and read_data.
    (* ram_style = "block", no_rw_check *) reg [31:0] bank_ram [0:31];
    initial begin
        for (init_k = 0; init_k < 32; init_k = init_k + 1) bank_ram[init_k] = 32'd0;
        bank_ram[8] = 32'h00004000;
        bank_ram[24] = 32'h00004000;
    end

    // One write port for the host and one read port, shared by host reads and the copy. The
    // host port refuses FIR_DATA while a swap is pending, so the two never meet.
    wire host_here = coef_address[4] == BRANCH[0];
    wire [4:0] host_word = {coef_address[5], coef_address[3:0]};
    reg  [31:0] read_word, read_data;
    reg  [4:0]  read_address;
    reg host_sel1, host_sel2;

    always @(posedge clk) begin
        if (coef_write && host_here && !rst && !rst_power_on)
            bank_ram[host_word] <= coef_wdata;
        read_word <= bank_ram[read_address];
        read_data <= read_word;
        host_sel1 <= coef_read && host_here;
        host_sel2 <= host_sel1;
    end

    assign coef_rdata = host_sel2 ? read_data : 32'd0;

    // Swap. The host latches the request on a strobe and pulses swap_latch in the next
    // cycle, so the copy starts at once and the new taps are taken at the 32nd strobe after.
    reg        copy_bank;
    reg        copying;
    reg  [3:0] copy_tap;
    reg  [2:0] copy_delay;
    reg        swap_wait;
    reg  [4:0] strobe_count;
    wire copy_shift = copy_delay[2];

    always @(*)
        read_address = copying ? {copy_bank, copy_tap} : host_word;

    always @(posedge clk)
        if (reset_power_on) begin
            copy_bank <= 1'b0;
            copying <= 1'b0;
            copy_tap <= 4'd0;
            copy_delay <= 3'd0;
            swap_wait <= 1'b0;
            strobe_count <= 5'd0;
            bank_in_use <= 1'b0;
        end else begin
            copy_delay <= {copy_delay[1:0], copying};
            if (swap_latch) begin
                copy_bank <= !active_local;
                copying <= 1'b1;
                copy_tap <= 4'd0;
                swap_wait <= 1'b1;
                strobe_count <= 5'd0;
            end else begin
                if (copying) begin
                    copy_tap <= copy_tap + 4'd1;
                    if (copy_tap == 4'd15) copying <= 1'b0;
                end
                if (swap_wait && strobe) begin
                    strobe_count <= strobe_count + 5'd1;
                    if (strobe_count == 5'd31) begin
                        swap_wait <= 1'b0;
                        bank_in_use <= copy_bank;
                    end
                end
            end
        end

    wire take = swap_wait && strobe && strobe_count == 5'd31 && !swap_latch;

    // The copy takes the word one register further on, so that read_data has only this
    // register and the host's read data as loads and can be placed next to the RAM.
    reg [31:0] copy_word;
    always @(posedge clk) copy_word <= read_data;

    wire signed [15:0] copy_re = copy_word[15:0];
    wire signed [15:0] copy_im = copy_word[31:16];

    always @(posedge clk)
        if (reset_power_on) begin
            for (coef_k = 0; coef_k < TAPS; coef_k = coef_k + 1) begin
                use_r[coef_k] <= coef_k == 8 ? 16'sd16384 : 16'sd0;
                use_s[coef_k] <= coef_k == 8 ? 17'sd16384 : 17'sd0;
                use_d[coef_k] <= coef_k == 8 ? -17'sd16384 : 17'sd0;
                stage_r[coef_k] <= 16'sd0;
                stage_s[coef_k] <= 17'sd0;
                stage_d[coef_k] <= 17'sd0;
            end
        end else begin
            if (copy_shift) begin
                for (coef_k = 0; coef_k < TAPS - 1; coef_k = coef_k + 1) begin
                    stage_r[coef_k] <= stage_r[coef_k+1];
                    stage_s[coef_k] <= stage_s[coef_k+1];
                    stage_d[coef_k] <= stage_d[coef_k+1];
                end
                stage_r[TAPS-1] <= copy_re;
                stage_s[TAPS-1] <= copy_re + copy_im;
                stage_d[TAPS-1] <= copy_im - copy_re;
            end
            if (take)
                for (coef_k = 0; coef_k < TAPS; coef_k = coef_k + 1) begin
                    use_r[coef_k] <= stage_r[coef_k];
                    use_s[coef_k] <= stage_s[coef_k];
                    use_d[coef_k] <= stage_d[coef_k];
                end
        end

    // product phases after each strobe
    reg [2:0] run;
    always @(posedge clk)
        if (reset) run <= 3'd0;
        else run <= {run[1:0], strobe};

    // each tap's operands are selected into its DSP's input registers
    reg signed [35:0] product [0:TAPS-1];

    generate
        for (i = 0; i < TAPS; i = i + 1) begin : tap
            wire [17:0] op_c = run[0] ? {{2{use_r[i][15]}}, use_r[i]} :
                               run[1] ? {use_s[i][16], use_s[i]} : {use_d[i][16], use_d[i]};
            wire [17:0] op_z = run[0] ? {line_sum[i][16], line_sum[i]} :
                               run[1] ? {{2{line_im[i][15]}}, line_im[i]} : {{2{line_re[i][15]}}, line_re[i]};
            wire [35:0] dsp_product;

            dsp_mult18 mult (.clk(clk), .ce(1'b1), .a(op_c), .b(op_z), .p(dsp_product));

            always @(posedge clk)
                product[i] <= dsp_product;
        end
    endgenerate

    // adder tree, one level per cycle
    reg signed [36:0] level1 [0:7];
    reg signed [37:0] level2 [0:3];
    reg signed [38:0] level3 [0:1];
    reg signed [39:0] level4;

    always @(posedge clk) begin
        for (tree_k = 0; tree_k < 8; tree_k = tree_k + 1)
            level1[tree_k] <= product[2*tree_k] + product[2*tree_k+1];
        for (tree_k = 0; tree_k < 4; tree_k = tree_k + 1)
            level2[tree_k] <= level1[2*tree_k] + level1[2*tree_k+1];
        for (tree_k = 0; tree_k < 2; tree_k = tree_k + 1)
            level3[tree_k] <= level2[2*tree_k] + level2[2*tree_k+1];
        level4 <= level3[0] + level3[1];
    end

    // sums reach level4 six cycles after their operand phase
    reg [2:0] kind [1:6];
    always @(posedge clk)
        if (reset)
            for (kind_k = 1; kind_k <= 6; kind_k = kind_k + 1) kind[kind_k] <= 3'd0;
        else begin
            kind[1] <= run;
            for (kind_k = 2; kind_k <= 6; kind_k = kind_k + 1) kind[kind_k] <= kind[kind_k-1];
        end

    reg signed [39:0] first, real_sum, imag_sum;

    always @(posedge clk) begin
        if (kind[6][0]) first <= level4;
        if (kind[6][1]) real_sum <= first - level4;
        if (kind[6][2]) imag_sum <= first + level4;
    end

    // round, test for overflow, then saturate
    reg signed [39:0] real_round, imag_round;
    reg        [15:0] real_low, imag_low;
    reg               real_sign, imag_sign, real_over, imag_over;
    reg ready, round_ready, test_ready;

    always @(posedge clk) begin
        real_round <= real_sum + 40'sd8192;
        imag_round <= imag_sum + 40'sd8192;
        real_low <= real_round[29:14];
        imag_low <= imag_round[29:14];
        real_sign <= real_round[39];
        imag_sign <= imag_round[39];
        real_over <= real_round[39:29] != {11{real_round[39]}};
        imag_over <= imag_round[39:29] != {11{imag_round[39]}};
    end

    always @(posedge clk)
        if (reset) begin
            ready <= 1'b0;
            round_ready <= 1'b0;
            test_ready <= 1'b0;
        end else begin
            ready <= kind[6][2];
            round_ready <= ready;
            test_ready <= round_ready;
        end

    always @(posedge clk)
        if (reset)
            x_valid <= 1'b0;
        else begin
            x_valid <= test_ready;
            if (test_ready) begin
                x_re <= real_over ? {real_sign, {15{!real_sign}}} : real_low;
                x_im <= imag_over ? {imag_sign, {15{!imag_sign}}} : imag_low;
            end
        end
endmodule
