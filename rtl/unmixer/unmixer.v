// 2x2 complex unmixer with RLS update
//
// Every symbol strobe applies the applied weights to x, and x enters an 8-strobe delay line.
// Three strobes before an update symbol leaves the delay line, its normalization and
// quadratic terms are precomputed, so that the update (unmixer_rls) can start at the strobe
// that brings its reference. New weights are copied to the applied set one cycle after the
// fourth strobe that follows the start, and therefore take effect from strobe n + 5.

module unmixer #(
    parameter Y_LATENCY = 6,
    parameter RECIP_A_FILE = "rtl/unmixer/recip_a.mem",
    parameter RECIP_B_FILE = "rtl/unmixer/recip_b.mem"
) (
    input  wire                clk,
    input  wire                rst,
    input  wire                init,
    input  wire                cfg_enable,
    input  wire         [3:0]  cfg_k,
    input  wire signed  [5:0]  cfg_e_delta,
    input  wire signed  [5:0]  cfg_e_limit,
    input  wire        [15:0]  cfg_floor,
    input  wire                sym_valid,
    input  wire                sym_upd,
    input  wire                sym_first = 1'b0,
    input  wire                fade = 1'b0,
    input  wire signed [15:0]  x1r,
    input  wire signed [15:0]  x1i,
    input  wire signed [15:0]  x2r,
    input  wire signed [15:0]  x2i,
    input  wire                ref_valid,
    input  wire signed [15:0]  ref1r,
    input  wire signed [15:0]  ref1i,
    input  wire signed [15:0]  ref2r,
    input  wire signed [15:0]  ref2i,
    output reg                 y_valid,
    output reg  signed [15:0]  y1r,
    output reg  signed [15:0]  y1i,
    output reg  signed [15:0]  y2r,
    output reg  signed [15:0]  y2i,
    output wire                upd_done,
    output wire       [143:0]  w_latest,
    output wire        [77:0]  p_state,
    output reg         [15:0]  cnt_update,
    output reg         [15:0]  cnt_held,
    output reg         [15:0]  cnt_psd_fix,
    output reg         [15:0]  cnt_limit
);

    genvar g;

    // The output pipeline below is fixed at six cycles
    generate
        if (Y_LATENCY != 6) begin : gen_bad_latency
            unmixer_y_latency_must_be_6 bad_parameter ();
        end
    endgenerate

    localparam [143:0] IDENTITY = {18'sd16384, 18'sd0, 18'sd0, 18'sd0,
                                   18'sd0, 18'sd0, 18'sd16384, 18'sd0};

    // Reset and settings copies, one per part of the unit. A copy follows rst a cycle late, so
    // each part clears its control state in the cycle after every reset cycle, and in the first
    // cycle out of reset it clears the state again and takes that cycle's strobe on top.
    // A strobe in a reset cycle is therefore lost by the time the reset ends. Only upd_done
    // takes rst itself, so that an update discarded by the reset never reports.
    // The keep attribute on each block stops synthesis from merging the copies. cfg_enable is
    // read straight at the strobe like sym_upd, because the receiver's controller changes it
    // from one strobe to the next.
    reg        rst_line, rst_pre, rst_start, rst_apply, rst_out, rst_count;
    reg [15:0] floor_pre;

    (* keep *) always @(posedge clk) rst_line <= rst;
    (* keep *) always @(posedge clk) rst_pre <= rst;
    (* keep *) always @(posedge clk) rst_start <= rst;
    (* keep *) always @(posedge clk) rst_apply <= rst;
    (* keep *) always @(posedge clk) rst_out <= rst;
    (* keep *) always @(posedge clk) rst_count <= rst;
    (* keep *) always @(posedge clk) floor_pre <= cfg_floor;

    wire strobe = sym_valid;

    // ------------------------------------------------------------------
    // Delay line, 8 strobes
    // ------------------------------------------------------------------
    reg [63:0] line_x [0:7];
    reg  [7:0] line_upd;

    // x needs no reset, because a stage is only used while its upd bit is set
    always @(posedge clk) begin
        if (rst_line)
            line_upd <= {7'd0, strobe && sym_upd};
        else if (strobe)
            line_upd <= {line_upd[6:0], sym_upd};
    end

    always @(posedge clk)
        if (strobe)
            line_x[0] <= {x1r, x1i, x2r, x2i};

    generate
        for (g = 1; g < 8; g = g + 1) begin : gen_line
            always @(posedge clk)
                if (strobe)
                    line_x[g] <= line_x[g - 1];
        end
    endgenerate

    // ------------------------------------------------------------------
    // Recovery after a fade
    // ------------------------------------------------------------------
    // A strobe with fade set holds the updates and clears the marks. The first strobe at frame
    // position 0 after it marks its symbol, P is boosted when the mark is four strobes back,
    // and the marked update is the first one allowed again.
    reg [7:0] line_mark;
    reg       wait_first, hold;

    // init clears the rule ahead of the strobe in its cycle, so that strobe's fade still counts.
    always @(posedge clk) begin
        if (init || rst_line) begin
            line_mark <= 8'd0;
            wait_first <= strobe && fade;
            hold <= strobe && fade;
        end else if (strobe) begin
            line_mark <= fade ? 8'd0 : {line_mark[6:0], sym_first && wait_first};
            if (fade)
                wait_first <= 1'b1;
            else if (sym_first)
                wait_first <= 1'b0;
            if (fade)
                hold <= 1'b1;
            else if (line_mark[7])
                hold <= 1'b0;
        end
    end

    reg boost;

    always @(posedge clk)
        boost <= strobe && line_mark[3] && !fade && !init && !rst_line;

    // ------------------------------------------------------------------
    // Precomputation, started three strobes before the update can start
    // ------------------------------------------------------------------
    // At strobe n - 3 the symbol of update n, x[n - 8], is in stage 4 of the line. Update
    // symbols are four strobes apart, so the results stay until update n has latched them,
    // and at least nine cycles pass before it can start.
    reg signed [15:0] pre_x1r, pre_x1i, pre_x2r, pre_x2i;
    reg         [8:1] pre_step;

    always @(posedge clk) begin
        if (rst_pre)
            pre_step <= 8'd0;
        else
            pre_step <= {pre_step[7:1], strobe && line_upd[4]};
        if (strobe && line_upd[4])
            {pre_x1r, pre_x1i, pre_x2r, pre_x2i} <= line_x[4];
    end

    // With the strobe: s, the common count of redundant sign bits, at most 8, taken from
    // stage 4 along with x
    wire [14:7] differs = (line_x[4][62:55] ^ {8{line_x[4][63]}})
                        | (line_x[4][46:39] ^ {8{line_x[4][47]}})
                        | (line_x[4][30:23] ^ {8{line_x[4][31]}})
                        | (line_x[4][14:7] ^ {8{line_x[4][15]}});

    reg [3:0] pre_s;

    always @(posedge clk)
        if (strobe && line_upd[4])
            pre_s <= differs[14] ? 4'd0 : differs[13] ? 4'd1 : differs[12] ? 4'd2 :
                     differs[11] ? 4'd3 : differs[10] ? 4'd4 : differs[9] ? 4'd5 :
                     differs[8] ? 4'd6 : differs[7] ? 4'd7 : 4'd8;

    // Step 1: xn = x << s
    reg signed [15:0] xn1r, xn1i, xn2r, xn2i;

    always @(posedge clk) begin
        if (pre_step[1]) begin
            xn1r <= pre_x1r <<< pre_s;
            xn1i <= pre_x1i <<< pre_s;
            xn2r <= pre_x2r <<< pre_s;
            xn2i <= pre_x2i <<< pre_s;
        end
    end

    // Steps 3 to 6: two multipliers, squares first, then cross products
    reg signed [15:0] pre_a0, pre_b0, pre_a1, pre_b1;

    always @* begin
        if (pre_step[2]) begin
            pre_a0 = xn1r; pre_b0 = xn1r;
            pre_a1 = xn2r; pre_b1 = xn2r;
        end else if (pre_step[3]) begin
            pre_a0 = xn1i; pre_b0 = xn1i;
            pre_a1 = xn2i; pre_b1 = xn2i;
        end else if (pre_step[4]) begin
            pre_a0 = xn1r; pre_b0 = xn2r;
            pre_a1 = xn1r; pre_b1 = xn2i;
        end else begin
            pre_a0 = xn1i; pre_b0 = xn2i;
            pre_a1 = xn1i; pre_b1 = xn2r;
        end
    end

    // Products of 16-bit operands, in the low 32 bits
    wire pre_load = |pre_step[5:2];
    // verilator lint_off UNUSEDSIGNAL
    wire [35:0] pre_p0_out, pre_p1_out;
    // verilator lint_on UNUSEDSIGNAL

    dsp_mult18 mult_pre0 (.clk(clk), .ce(pre_load), .a({{2{pre_a0[15]}}, pre_a0}),
                          .b({{2{pre_b0[15]}}, pre_b0}), .p(pre_p0_out));
    dsp_mult18 mult_pre1 (.clk(clk), .ce(pre_load), .a({{2{pre_a1[15]}}, pre_a1}),
                          .b({{2{pre_b1[15]}}, pre_b1}), .p(pre_p1_out));

    reg signed [31:0] pre_p0, pre_p1, pre_hold0, pre_hold1;

    always @(posedge clk) begin
        pre_p0 <= pre_p0_out[31:0];
        pre_p1 <= pre_p1_out[31:0];
        pre_hold0 <= pre_p0;
        pre_hold1 <= pre_p1;
    end

    // Steps 5 to 8: N1, N2, G and the floor test, cfg_floor being unsigned
    reg        [31:0] energy1, energy2;
    reg        [32:0] energy;
    reg        [16:0] pre_n1, pre_n2;
    reg signed [17:0] pre_gr, pre_gi;
    reg               pre_held;

    // G uses the cross sums from bit 14 up
    // verilator lint_off UNUSEDSIGNAL
    reg signed [32:0] cross_re, cross_im;
    // verilator lint_on UNUSEDSIGNAL

    reg [45:0] floor_scaled;

    always @(posedge clk) begin
        if (pre_step[2])
            floor_scaled <= {30'd0, floor_pre} << {pre_s, 1'b0} << 14;
        if (pre_step[5]) begin
            energy1 <= pre_hold0 + pre_p0;
            energy2 <= pre_hold1 + pre_p1;
        end
        if (pre_step[6]) begin
            energy <= {1'b0, energy1} + {1'b0, energy2};
            pre_n1 <= (energy1[31:14] > 18'd131071) ? 17'd131071 : energy1[30:14];
            pre_n2 <= (energy2[31:14] > 18'd131071) ? 17'd131071 : energy2[30:14];
        end
        if (pre_step[7]) begin
            cross_re <= pre_hold0 + pre_p0;
            cross_im <= pre_hold1 - pre_p1;
            pre_held <= {13'd0, energy} < floor_scaled;
        end
        if (pre_step[8]) begin
            pre_gr <= saturate_18(cross_re[32:14]);
            pre_gi <= saturate_18(cross_im[32:14]);
        end
    end

    // ------------------------------------------------------------------
    // Update start
    // ------------------------------------------------------------------
    // Update symbols must be four or more strobes apart, and a start during an update is not
    // taken. A held update writes nothing, so it gives no upd_done and no viol or limit count.
    wire wanted = strobe && !rst_start && ref_valid && cfg_enable && line_upd[7] && !fade
                && (init || !hold || line_mark[7]);
    wire held_now = wanted && pre_held;
    wire rls_busy;
    wire rls_start = wanted && !pre_held && !rls_busy;

    wire rls_done, rls_viol, rls_limit;
    wire [143:0] w_newest;

    unmixer_rls #(
        .RECIP_A_FILE(RECIP_A_FILE),
        .RECIP_B_FILE(RECIP_B_FILE)
    ) rls (
        .clk(clk),
        .rst(rst),
        .init(init),
        .cfg_k(cfg_k),
        .cfg_e_delta(cfg_e_delta),
        .cfg_e_limit(cfg_e_limit),
        .start(rls_start),
        .boost(boost),
        .s(pre_s),
        .x1r(pre_x1r), .x1i(pre_x1i), .x2r(pre_x2r), .x2i(pre_x2i),
        .xn1r(xn1r), .xn1i(xn1i), .xn2r(xn2r), .xn2i(xn2i),
        .n1(pre_n1), .n2(pre_n2),
        .gr(pre_gr), .gi(pre_gi),
        .ref1r(ref1r), .ref1i(ref1i), .ref2r(ref2r), .ref2i(ref2i),
        .busy(rls_busy),
        .done(rls_done),
        .done_viol(rls_viol),
        .done_limit(rls_limit),
        .w_latest(w_newest),
        .p_state(p_state)
    );

    assign upd_done = rls_done;
    assign w_latest = w_newest;

    // ------------------------------------------------------------------
    // Applied weights
    // ------------------------------------------------------------------
    // started[3] marks an update begun four strobes back. Its weights are copied one cycle
    // later, before the next update can write and after strobe n + 4 took the old set. init
    // drops any weights still waiting and sets the identity, seen by a strobe in its cycle.
    reg   [3:0] started;
    reg         apply_now;
    reg [143:0] applied;

    always @(posedge clk) begin
        if (rst_apply || init) begin
            started <= {3'd0, rls_start};
            apply_now <= 1'b0;
            applied <= IDENTITY;
        end else begin
            if (strobe)
                started <= {started[2:0], rls_start};
            apply_now <= strobe && started[3];
            if (apply_now)
                applied <= w_newest;
        end
    end

    // ------------------------------------------------------------------
    // Outputs y = Wa^H x
    // ------------------------------------------------------------------
    // Eight multipliers, real parts in cycle 1 and imaginary parts in cycle 2. Each takes a
    // fixed weight, latched at the strobe and given again in the next cycle from y_w, and a
    // sequence of two x components.
    reg [143:0] y_w;
    reg   [5:1] y_step;

    wire [143:0] y_w_next = strobe ? (init || rst_apply ? IDENTITY : applied) : y_w;

    always @(posedge clk) begin
        if (rst_out)
            y_step <= {4'd0, strobe};
        else
            y_step <= {y_step[4:1], strobe};
        y_w <= y_w_next;
    end

    wire [17:0] y_wa [0:7];

    generate
        for (g = 0; g < 8; g = g + 1) begin : gen_y_weight
            assign y_wa[g] = y_w_next[143 - 18 * g -: 18];
        end
    endgenerate

    wire signed [17:0] d1r = {{2{line_x[0][63]}}, line_x[0][63:48]};
    wire signed [17:0] d1i = {{2{line_x[0][47]}}, line_x[0][47:32]};
    wire signed [17:0] d2r = {{2{line_x[0][31]}}, line_x[0][31:16]};
    wire signed [17:0] d2i = {{2{line_x[0][15]}}, line_x[0][15:0]};

    // The x components at the strobe, the delayed ones otherwise. The input registers load
    // every cycle, and only the products of the strobe and the cycle after it are used.
    wire [71:0] y_x_now = {{{2{x1r[15]}}, x1r}, {{2{x1i[15]}}, x1i},
                           {{2{x2r[15]}}, x2r}, {{2{x2i[15]}}, x2i}};
    wire [71:0] y_x_swapped = {d1i, d1r, d2i, d2r};
    wire [71:0] y_x = strobe ? y_x_now : y_x_swapped;

    // Products of 18 x 18 bits, of which the low 34 carry the value
    // verilator lint_off UNUSEDSIGNAL
    wire [35:0] y_p_out [0:7];
    reg  [35:0] y_p [0:7];
    // verilator lint_on UNUSEDSIGNAL

    generate
        for (g = 0; g < 8; g = g + 1) begin : gen_y_product
            dsp_mult18 mult (.clk(clk), .ce(1'b1), .a(y_wa[g]), .b(y_x[71 - 18 * (g % 4) -: 18]),
                             .p(y_p_out[g]));

            always @(posedge clk)
                y_p[g] <= y_p_out[g];
        end
    endgenerate

    // Pairs, then stream sums with the rounding constant; real parts lead by one cycle
    reg [34:0] y_re_pair [0:3];
    reg [34:0] y_im_pair [0:3];
    reg [35:0] y_re1, y_re2, y_im1, y_im2;

    generate
        for (g = 0; g < 4; g = g + 1) begin : gen_y_pair
            always @(posedge clk) begin
                y_re_pair[g] <= y_p[2 * g][34:0] + y_p[2 * g + 1][34:0];
                y_im_pair[g] <= y_p[2 * g][34:0] - y_p[2 * g + 1][34:0];
            end
        end
    endgenerate

    always @(posedge clk) begin
        y_re1 <= sum_rounded(y_re_pair[0], y_re_pair[1]);
        y_re2 <= sum_rounded(y_re_pair[2], y_re_pair[3]);
        y_im1 <= sum_rounded(y_im_pair[0], y_im_pair[1]);
        y_im2 <= sum_rounded(y_im_pair[2], y_im_pair[3]);
    end

    always @(posedge clk) begin
        if (y_step[4]) begin
            y1r <= round_output(y_re1);
            y2r <= round_output(y_re2);
        end
        if (y_step[5]) begin
            y1i <= round_output(y_im1);
            y2i <= round_output(y_im2);
        end
        y_valid <= y_step[5] && !rst_out;
    end

    // ------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst_count) begin
            cnt_update <= 16'd0;
            cnt_held <= 16'd0;
            cnt_psd_fix <= 16'd0;
            cnt_limit <= 16'd0;
        end else begin
            if (rls_done)
                cnt_update <= cnt_update + 16'd1;
            if (held_now)
                cnt_held <= cnt_held + 16'd1;
            if (rls_done && rls_viol)
                cnt_psd_fix <= cnt_psd_fix + 16'd1;
            if (rls_done && rls_limit)
                cnt_limit <= cnt_limit + 16'd1;
        end
    end

    // ------------------------------------------------------------------
    // Functions
    // ------------------------------------------------------------------
    // verilator lint_off UNUSEDSIGNAL

    // The sum of two pairs and the rounding constant 2^13, carry-save into one adder
    function [35:0] sum_rounded;
        input [34:0] first, second;
        reg   [35:0] x, y;
        begin
            x = {first[34], first};
            y = {second[34], second};
            sum_rounded = (x ^ y ^ 36'd8192)
                          + {x[34:0] & y[34:0] | (x[34:0] | y[34:0]) & 35'd8192, 1'b0};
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

    // verilator lint_on UNUSEDSIGNAL

    function signed [17:0] saturate_18;
        input signed [18:0] value;
        begin
            if (value[18] == value[17])
                saturate_18 = value[17:0];
            else
                saturate_18 = value[18] ? -18'sd131072 : 18'sd131071;
        end
    endfunction

endmodule
