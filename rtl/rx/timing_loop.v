// Shared symbol timing of both branches: sample pair reads, NCO, Gardner loop filter.
// Work runs on a grid of three cycles. A slot (one mid and one on-time output) commits its
// NCO step in phase 0 and enters the datapath one grid later, with both mu from registers.
// Its on-time output's loop update is ready exactly six slots after the commit, the step that
// the document's 10-output delay gives it. The sample windows of a slot are read before its
// step is known, five samples wide, so that they hold the four samples of either count that
// the half of the NCO phase allows. The interpolators pick the four once the counts are in.

module timing_loop #(
    parameter KP_ACQUIRE = 4,
    parameter KI_ACQUIRE = 13,
    parameter KP_TRACK = 6,
    parameter KI_TRACK = 17
) (
    input  wire               clk,
    input  wire               rst,

    // controls, registered on entry and sampled once per slot two cycles before its commit
    input  wire               hold,
    input  wire               track,
    input  wire               both_branches,
    input  wire               agc_hold,
    input  wire               agc_settle,

    // sample pairs
    input  wire               pair_valid,
    output wire               pair_ready,
    output wire               write_enable,
    output wire         [3:0] write_address,

    // grid, windows and the count bits that pick four samples of each window
    output reg          [2:0] phase,
    output wire         [3:0] window_base,
    output reg                window_swap,
    output wire         [7:0] window_count,
    output wire               window_count_mid,

    // mu for the interpolators' multipliers, valid the cycle before each product
    output reg         [15:0] mu_b,
    output reg         [15:0] mu_a,

    // pass pipeline for the branch units
    output wire               valid_c7,
    output wire               valid_c8,
    output wire               valid_c14,
    output wire               valid_c15,
    output wire         [1:0] ring_b,
    output wire         [1:0] ring_y,
    output wire               agc_hold_y,
    output wire               agc_settle_y,
    output reg         [15:0] out_mu,

    // Gardner products of both branches, registered at c0+15
    input  wire signed [32:0] gardner0_re,
    input  wire signed [32:0] gardner0_im,
    input  wire signed [32:0] gardner1_re,
    input  wire signed [32:0] gardner1_im,

    // status
    output reg  signed [25:0] integrator,
    output reg  signed [25:0] step
);

    localparam signed [25:0] LIMIT = 26'sd16777216;

    // Local reset copy, asserted at once and released on the clock. Keep on the process, not
    // only on the register, stops synthesis from merging the copies of all parts into one flop.
    (* keep *) reg reset;
    (* keep *)
    always @(posedge clk or posedge rst)
        if (rst) reset <= 1'b1;
        else reset <= 1'b0;

    // local copies of the controls
    reg hold_local, track_local, both_local, agc_hold_local, agc_settle_local;
    always @(posedge clk) begin
        hold_local <= hold;
        track_local <= track;
        both_local <= both_branches;
        agc_hold_local <= agc_hold;
        agc_settle_local <= agc_settle;
    end

    // grid phase, one-hot
    always @(posedge clk)
        if (reset) phase <= 3'b001;
        else phase <= {phase[1:0], phase[2]};

    wire ph0 = phase[0];
    wire ph1 = phase[1];
    wire ph2 = phase[2];

    // Committed state. Positions count samples mod 64, slots count mod 16; both only ever
    // compare over a few steps.
    reg [31:0] tph;
    reg  [5:0] pos_b;
    reg  [1:0] rec_ca /* verilator public_flat_rd */;
    reg  [1:0] rec_cab /* verilator public_flat_rd */;
    reg [15:0] rec_mu_a;
    reg [15:0] rec_mu_b;
    reg  [3:0] slot;
    reg  [3:0] rec_slot;
    reg        started;
    reg        rec_both;
    reg        rec_track;
    reg        rec_agc_hold;
    reg        rec_agc_settle;
    reg        committed_r;
    reg        valid_c2;
    wire       commit /* verilator public_flat_rd */;

    // positions of the last commit advanced in phase 1
    wire [5:0] pos_b_now = committed_r ? pos_b + {4'd0, rec_cab} : pos_b;

    always @(posedge clk)
        if (reset) pos_b <= 6'd0;
        else if (ph1 && committed_r) pos_b <= pos_b_now;

    // Sample buffer, sixteen pairs. Every window read after a commit starts at or above the
    // position before it, so the oldest needed sample moves there in phase 1. Ready is
    // registered from the next write count and the next oldest sample.
    reg [5:0] write_count;
    reg [5:0] oldest;
    reg       space;
    assign pair_ready = space;
    assign write_enable = pair_valid && pair_ready;
    assign write_address = write_count[3:0];
    wire [5:0] write_count_next = write_count + {5'd0, write_enable};
    wire [5:0] oldest_next = ph1 && committed_r ? pos_b : oldest;
    wire [5:0] fill_next = write_count_next - oldest_next;

    always @(posedge clk)
        if (reset) begin
            write_count <= 6'd0;
            oldest <= 6'd63;
        end else begin
            write_count <= write_count_next;
            oldest <= oldest_next;
        end

    // Ready is cleared by rst itself, at once, and taken up again from the cycle after rst
    // falls, when the reset copy releases. Gating it with the copy instead put the copy's
    // net in front of the sample buffers' write enables.
    always @(posedge clk or posedge rst)
        if (rst) space <= 1'b0;
        else space <= fill_next[5:4] == 2'd0;

    // Windows of the candidate, five samples wide: bases set in phase 0 (on-time) and phase 1
    // (mid) of the grid before its commit, windows read in the commit cycle and the one after.
    // A step moves the phase by 2^24 at most, so in the four steps up to the candidate's
    // on-time output it can only wrap upwards from the upper half and downwards from the lower
    // half. A window starts at the guess of one sample per output in the upper half and one
    // sample below it in the lower half. The on-time base is set while the slot before may
    // still commit, so its guess also gives that slot two samples, and the swap formed in
    // phase 1 takes that slot's count into account.
    // Samples written beyond the last committed position, enough for a count of three
    reg [5:0] ahead;
    wire [5:0] ahead_step = ph1 && committed_r ? {4'd0, rec_cab} : 6'd0;
    always @(posedge clk)
        if (reset) ahead <= 6'd0;
        else ahead <= ahead + {5'd0, write_enable} - ahead_step;

    wire ahead6 = ahead >= 6'd6 && !ahead[5];
    wire ahead8 = ahead >= 6'd8 && !ahead[5];
    wire have_samples = committed_r ? ahead8 : ahead6;
    wire [3:0] base_a_now = pos_b_now[3:0] - {3'd0, !tph[31]};
    reg  [3:0] base_a_r;
    reg  [3:0] base_b_r;
    reg        low_a;
    reg        low_b;
    assign window_base = ph0 ? base_b_r : base_a_r;
    assign window_count_mid = rec_ca[0];

    always @(posedge clk)
        if (reset) begin
            base_b_r <= 4'd0;
            low_b <= 1'b1;
        end else if (ph0) begin
            base_b_r <= pos_b[3:0] + {2'd0, commit, tph[31]};
            low_b <= !tph[31];
        end

    // Swap of the window entering the wait: for the on-time window, loaded in phase 1, the
    // flip that takes the count of the slot before into account (a count of one or three
    // has bit 0 set); for the mid window, loaded in phase 2, the half of the phase.
    always @(posedge clk)
        if (reset) window_swap <= 1'b0;
        else if (ph1) window_swap <= low_b ^ (committed_r && rec_cab[0]);
        else if (ph2) window_swap <= !low_a;

    // unheld strobes, per slot number mod 8, and the last five for the step that is due
    reg [7:0] pend_mem;
    reg [4:0] pend_hist;
    wire pend6 = pend_hist[4];
    reg [3:0] inflight;

    // Loop error of the newest pass, and what is known of its strobe's hold
    // The loop error is kept as carry-save rows. Integral rows hold TI 2^KI_TRACK + e 2^(KI_TRACK - ki),
    // so that TI + (e >> ki) is their sum >> KI_TRACK; proportional rows hold e 2^(KP_TRACK - kp).
    localparam WI = 27 + KI_TRACK;
    localparam WP = 35 + KP_TRACK - KP_ACQUIRE;
    reg [WI-1:0] rows_i0, rows_i1;
    reg [WP-1:0] rows_p0, rows_p1;
    reg         [3:0] e_slot;
    reg               e_valid;
    reg               e_known;
    reg               e_unheld;
    wire eager /* verilator public_flat_rd */ = e_valid && e_known && e_unheld;

    // loop update F1: integrator plus the integral part, with parallel clamp tests
    wire [WI-1:0] f1_total = rows_i0 + rows_i1;
    wire signed [25:0] f1_sum = f1_total[KI_TRACK+25:KI_TRACK];
    // The rows carry one bit more than the sum needs, because the clamp tests subtract the
    // limit from them and the rows only add up right modulo their width.
    wire [WI-1:0] over_constant = -(({{(WI-26){1'b0}}, 26'd16777217}) << KI_TRACK);
    wire [WI-1:0] under_constant = {{(WI-26){1'b0}}, 26'd16777216} << KI_TRACK;
    wire [WI-1:0] f1_over = add3_wi(rows_i0, rows_i1, over_constant);
    wire [WI-1:0] f1_under = add3_wi(rows_i0, rows_i1, under_constant);
    wire f1_high /* verilator public_flat_rd */ = !f1_over[WI-1];
    wire f1_low /* verilator public_flat_rd */ = f1_under[WI-1];
    wire [WP-1:0] p_total = rows_p0 + rows_p1;
    wire signed [30:0] e_proportional = p_total[WP-1:KP_TRACK];
    wire signed [25:0] f1_clamped = f1_high ? LIMIT : f1_low ? -LIMIT : f1_sum;

    always @(posedge clk)
        if (reset) integrator <= 26'sd0;
        else if (eager) integrator <= f1_clamped;

    // Steps of unheld strobes not yet due: integrator after the update and proportional part
    reg signed [25:0] queue_x [0:7];
    reg signed [30:0] queue_y [0:7];
    reg         [2:0] queue_write;
    reg         [2:0] queue_read;
    reg         [3:0] queue_count;
    reg signed [25:0] head_x;
    reg signed [30:0] head_y;
    // An entry counted in phase 1 is in the head register by phase 2, when N is loaded
    wire head_ready = queue_count != 4'd0;

    // NCO input for the coming phase 0, chosen in phase 1 and loaded in phase 2
    localparam [2:0] N_NONE = 3'd0, N_BYPASS = 3'd1, N_RESTORE = 3'd2, N_TI = 3'd3,
                     N_PREVIOUS = 3'd4;
    reg  [2:0] n_select /* verilator public_flat_rd */;
    reg  [2:0] n_choice;
    reg        n_pop;
    reg        pop_choice;
    reg signed [25:0] n_x;
    reg signed [30:0] n_y;

    // the loop error that arrives at the end of this phase 1, for the bypass
    reg  [3:0] pass_slot4;
    reg        arriving;
    wire [3:0] arriving_age = slot - pass_slot4;
    wire arriving_known = arriving_age != 4'd0 && arriving_age != 4'd1;
    wire arriving_due = arriving && arriving_known && pend_mem[pass_slot4[2:0]] && pass_slot4 == slot - 4'd6;

    always @(*) begin
        n_choice = N_NONE;
        pop_choice = 1'b0;
        if (have_samples) begin
            if (hold_local) begin
                if (inflight == 4'd0 && (!pend6 || head_ready)) begin
                    n_choice = N_TI;
                    pop_choice = pend6;
                end
            end else if (pend6) begin
                if (head_ready) begin
                    n_choice = N_RESTORE;
                    pop_choice = 1'b1;
                end else if (queue_count == 4'd0 && !write_pending && !eager && arriving_due)
                    n_choice = N_BYPASS;
            end else
                n_choice = N_PREVIOUS;
        end
    end

    reg avail_r;
    reg hold_r;
    reg track_r;
    reg both_r;
    reg agc_hold_r;
    reg agc_settle_r;

    always @(posedge clk)
        if (reset) begin
            avail_r <= 1'b0;
            base_a_r <= 4'd15;
            low_a <= 1'b1;
            hold_r <= 1'b0;
            track_r <= 1'b0;
            both_r <= 1'b0;
            agc_hold_r <= 1'b0;
            agc_settle_r <= 1'b0;
            n_select <= N_NONE;
            n_pop <= 1'b0;
        end else if (ph1) begin
            avail_r <= have_samples;
            base_a_r <= base_a_now;
            low_a <= !tph[31];
            hold_r <= hold_local;
            track_r <= track_local;
            both_r <= both_local;
            agc_hold_r <= agc_hold_local;
            agc_settle_r <= agc_settle_local;
            n_select <= n_choice;
            n_pop <= pop_choice;
        end else begin
            if (ph0) avail_r <= 1'b0;
            n_select <= N_NONE;
            n_pop <= 1'b0;
        end

    // Phase 2: the NCO input. Every update also enters the queue, so that the clamp tests
    // decide nothing but whether a bypassed value may be used; the commit then pops it.
    wire queue_push = eager;
    reg  n_bypassed;
    wire queue_pop = n_pop || (commit && n_bypassed);

    always @(posedge clk)
        if (reset) n_bypassed <= 1'b0;
        else if (ph2) n_bypassed <= n_select == N_BYPASS;

    always @(posedge clk) begin
        case (n_select)
            N_BYPASS: n_x <= f1_sum;
            N_RESTORE: n_x <= head_x;
            N_TI: n_x <= integrator;
            N_PREVIOUS: n_x <= step;
            default: n_x <= 26'sd0;
        endcase
        case (n_select)
            N_BYPASS: n_y <= e_proportional;
            N_RESTORE: n_y <= head_y;
            default: n_y <= 31'sd0;
        endcase
    end

    // A copy of N for the clamp tests, so that each copy drives fewer carry chains. Keep on
    // the process stops synthesis from merging it with N.
    (* keep *) reg signed [25:0] n_x_test;
    (* keep *) reg signed [30:0] n_y_test;
    (* keep *)
    always @(posedge clk) begin
        case (n_select)
            N_BYPASS: n_x_test <= f1_sum;
            N_RESTORE: n_x_test <= head_x;
            N_TI: n_x_test <= integrator;
            N_PREVIOUS: n_x_test <= step;
            default: n_x_test <= 26'sd0;
        endcase
        case (n_select)
            N_BYPASS: n_y_test <= e_proportional;
            N_RESTORE: n_y_test <= head_y;
            default: n_y_test <= 31'sd0;
        endcase
    end

    reg n_any, n_is_bypass;
    always @(posedge clk)
        if (reset) begin
            n_any <= 1'b0;
            n_is_bypass <= 1'b0;
        end else begin
            n_any <= ph1 && n_choice != N_NONE;
            n_is_bypass <= ph1 && n_choice == N_BYPASS;
        end

    // N is valid unless it is a bypass without an update or with a clamped update. The clamp
    // part has a register of its own, beside the clamp tests' carry chains.
    reg n_ready, n_unclamped;
    always @(posedge clk)
        if (reset) begin
            n_ready <= 1'b0;
            n_unclamped <= 1'b1;
        end else begin
            n_ready <= n_any && !(n_is_bypass && !eager);
            n_unclamped <= !(n_is_bypass && (f1_high || f1_low));
        end

    wire n_valid = n_ready && n_unclamped;

    // queue writes go through a register, the queue is read two cycles later at the earliest
    reg               write_pending;
    reg signed [25:0] write_x;
    reg signed [30:0] write_y;

    always @(posedge clk) begin
        write_x <= f1_clamped;
        write_y <= e_proportional;
        if (write_pending) begin
            queue_x[queue_write] <= write_x;
            queue_y[queue_write] <= write_y;
        end
    end

    always @(posedge clk) begin
        head_x <= queue_x[queue_read];
        head_y <= queue_y[queue_read];
    end

    always @(posedge clk)
        if (reset) begin
            write_pending <= 1'b0;
            queue_write <= 3'd0;
            queue_read <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            if (write_pending) queue_write <= queue_write + 3'd1;
            if (queue_pop) queue_read <= queue_read + 3'd1;
            queue_count <= queue_count + {3'd0, write_pending} - {3'd0, queue_pop};
            write_pending <= queue_push;
        end

    // NCO: both steps of the slot from D = clamp(n_x + n_y), the clamp tests run in parallel
    wire signed [31:0] nx = {{6{n_x[25]}}, n_x};
    wire signed [31:0] ny = {n_y[30], n_y};
    wire signed [31:0] nx_test = {{6{n_x_test[25]}}, n_x_test};
    wire signed [31:0] ny_test = {n_y_test[30], n_y_test};
    wire signed [31:0] xy = nx_test + ny_test;
    wire [31:0] xy_over = add3_32(nx_test, ny_test, -32'sd16777217);
    wire [31:0] xy_under = add3_32(nx_test, ny_test, 32'sd16777216);
    wire d_high /* verilator public_flat_rd */ = !xy_over[31];
    wire d_low /* verilator public_flat_rd */ = xy_under[31];
    wire signed [25:0] d_step = d_high ? LIMIT : d_low ? -LIMIT : xy[25:0];

    // clamped candidates change only above bit 23
    reg [33:0] sa_high, sa_low, sb_high, sb_low;
    always @(posedge clk) begin
        sa_high <= {{2'b01, tph[31:24]} + 10'd1, tph[23:0]};
        sa_low <= {{2'b01, tph[31:24]} - 10'd1, tph[23:0]};
        sb_high <= {{2'b10, tph[31:25]} + 9'd1, tph[24:0]};
        sb_low <= {{2'b10, tph[31:25]} - 9'd1, tph[24:0]};
    end

    wire [33:0] sa_sum = add3_34({2'b01, tph}, {{2{nx[31]}}, nx}, {{2{ny[31]}}, ny});
    wire [33:0] sb_sum = add3_34({2'b10, tph}, {nx[31], nx, 1'b0}, {ny[31], ny, 1'b0});
    wire [33:0] sa = d_high ? sa_high : d_low ? sa_low : sa_sum;
    wire [33:0] sb = d_high ? sb_high : d_low ? sb_low : sb_sum;

    assign commit = ph0 && avail_r && n_valid;

    always @(posedge clk)
        if (reset) begin
            tph <= 32'd0;
            rec_ca <= 2'd1;
            rec_cab <= 2'd2;
            rec_mu_a <= 16'd0;
            rec_mu_b <= 16'd0;
            rec_slot <= 4'd0;
            rec_both <= 1'b0;
            rec_track <= 1'b0;
            rec_agc_hold <= 1'b0;
            rec_agc_settle <= 1'b0;
            slot <= 4'd0;
            started <= 1'b0;
            step <= 26'sd0;
            pend_mem <= 8'd0;
            pend_hist <= 5'd0;
        end else if (commit) begin
            tph <= sb[31:0];
            rec_ca <= sa[33:32];
            rec_cab <= sb[33:32];
            rec_mu_a <= sa[31:16];
            rec_mu_b <= sb[31:16];
            rec_slot <= slot;
            rec_both <= both_r;
            rec_track <= track_r;
            rec_agc_hold <= agc_hold_r;
            rec_agc_settle <= agc_settle_r;
            slot <= slot + 4'd1;
            started <= 1'b1;
            step <= d_step;
            pend_mem[slot[2:0] - 3'd1] <= started && !hold_r;
            pend_hist <= {pend_hist[3:0], started && !hold_r};
        end

    always @(posedge clk)
        if (reset) committed_r <= 1'b0;
        else committed_r <= commit;

    // Eight copies of rec_cab[0] for the interpolators' picks, four per branch, so that no copy
    // drives more than 20 pick LUTs. Keep on each process stops synthesis from merging them.
    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : count_copies
            (* keep *) reg copy;
            (* keep *)
            always @(posedge clk)
                if (reset) copy <= 1'b0;
                else if (commit) copy <= sb[32];

            assign window_count[k] = copy;
        end
    endgenerate

    // unheld strobes whose update has not run
    always @(posedge clk)
        if (reset) inflight <= 4'd0;
        else inflight <= inflight + {3'd0, commit && started && !hold_r} - {3'd0, eager};

    // Pass pipeline. The datapath pass of a slot starts at c0+3, one grid after its commit,
    // and stage k of the pipeline holds the slot from c0+3k+4 to c0+3k+6.
    reg [15:3] valid_pipe;
    wire valid_c1 = committed_r;
    reg  [3:0] pass_slot [0:3];
    reg [15:0] pass_mu_a [0:3];
    reg [15:0] pass_mu_b [0:3];
    reg        pass_both [0:4];
    reg        pass_track [0:4];
    reg        pass_agc_hold [0:3];
    reg        pass_agc_settle [0:3];

    always @(posedge clk)
        if (reset) begin
            valid_c2 <= 1'b0;
            valid_pipe <= 13'd0;
        end else begin
            valid_c2 <= valid_c1;
            valid_pipe <= {valid_pipe[14:3], valid_c2};
        end

    always @(posedge clk)
        if (ph0) begin
            pass_slot[0] <= rec_slot;
            pass_slot[1] <= pass_slot[0];
            pass_slot[2] <= pass_slot[1];
            pass_slot[3] <= pass_slot[2];
            pass_slot4 <= pass_slot[3];
            pass_mu_a[0] <= rec_mu_a;
            pass_mu_b[0] <= rec_mu_b;
            pass_mu_a[1] <= pass_mu_a[0];
            pass_mu_b[1] <= pass_mu_b[0];
            pass_mu_a[2] <= pass_mu_a[1];
            pass_mu_b[2] <= pass_mu_b[1];
            pass_mu_a[3] <= pass_mu_a[2];
            pass_mu_b[3] <= pass_mu_b[2];
            pass_both[0] <= rec_both;
            pass_both[1] <= pass_both[0];
            pass_both[2] <= pass_both[1];
            pass_both[3] <= pass_both[2];
            pass_both[4] <= pass_both[3];
            pass_track[0] <= rec_track;
            pass_track[1] <= pass_track[0];
            pass_track[2] <= pass_track[1];
            pass_track[3] <= pass_track[2];
            pass_track[4] <= pass_track[3];
            pass_agc_hold[0] <= rec_agc_hold;
            pass_agc_hold[1] <= pass_agc_hold[0];
            pass_agc_hold[2] <= pass_agc_hold[1];
            pass_agc_hold[3] <= pass_agc_hold[2];
            pass_agc_settle[0] <= rec_agc_settle;
            pass_agc_settle[1] <= pass_agc_settle[0];
            pass_agc_settle[2] <= pass_agc_settle[1];
            pass_agc_settle[3] <= pass_agc_settle[2];
        end

    // Both mu are registered right at the multipliers. The on-time chain multiplies at
    // c0+4, c0+6 and c0+8 and the mid chain at c0+5, c0+7 and c0+9, so each register takes
    // the value of the chain's next product, which is always the newest record or stage 0
    // or 1 of the pipeline.
    always @(posedge clk) begin
        mu_b <= ph2 ? rec_mu_b : pass_mu_b[0];
        mu_a <= ph0 ? rec_mu_a : ph2 ? pass_mu_a[0] : pass_mu_a[1];
    end

    always @(posedge clk)
        if (reset) arriving <= 1'b0;
        else arriving <= valid_pipe[15] && ph0;

    assign valid_c7 = valid_pipe[7];
    assign valid_c8 = valid_pipe[8];
    assign valid_c14 = valid_pipe[14];
    assign valid_c15 = valid_pipe[15];
    assign ring_b = pass_slot[1][1:0] - 2'd3;
    assign ring_y = pass_slot[3][1:0];
    assign agc_hold_y = pass_agc_hold[3];
    assign agc_settle_y = pass_agc_settle[3];

    // mu of the outputs, A leaves at c0+15 and B at c0+16
    always @(posedge clk)
        if (ph2) out_mu <= pass_mu_a[3];
        else if (ph0) out_mu <= pass_mu_b[3];

    // loop error at c0+16, and whether its strobe's hold is already known
    // e = e0 + e1 with both branches, 2 e0 before branch alignment
    wire [34:0] g0r = {{2{gardner0_re[32]}}, gardner0_re};
    wire [34:0] g0i = {{2{gardner0_im[32]}}, gardner0_im};
    wire [34:0] g1r = pass_both[4] ? {{2{gardner1_re[32]}}, gardner1_re} : g0r;
    wire [34:0] g1i = pass_both[4] ? {{2{gardner1_im[32]}}, gardner1_im} : g0i;

    wire [WI-1:0] i0 = widen_i(g0r), i1 = widen_i(g0i), i2 = widen_i(g1r), i3 = widen_i(g1i);
    wire [WI-1:0] i4 = {{(WI-26){integrator[25]}}, integrator} << KI_TRACK;
    wire [WI-1:0] is1 = i0 ^ i1 ^ i2;
    wire [WI-1:0] ik1 = {(i0[WI-2:0] & i1[WI-2:0]) | (i0[WI-2:0] & i2[WI-2:0]) | (i1[WI-2:0] & i2[WI-2:0]), 1'b0};
    wire [WI-1:0] is2 = is1 ^ ik1 ^ i3;
    wire [WI-1:0] ik2 = {(is1[WI-2:0] & ik1[WI-2:0]) | (is1[WI-2:0] & i3[WI-2:0]) | (ik1[WI-2:0] & i3[WI-2:0]), 1'b0};
    wire [WI-1:0] is3 = is2 ^ ik2 ^ i4;
    wire [WI-1:0] ik3 = {(is2[WI-2:0] & ik2[WI-2:0]) | (is2[WI-2:0] & i4[WI-2:0]) | (ik2[WI-2:0] & i4[WI-2:0]), 1'b0};

    wire [WP-1:0] p0 = widen_p(g0r), p1 = widen_p(g0i), p2 = widen_p(g1r), p3 = widen_p(g1i);
    wire [WP-1:0] ps1 = p0 ^ p1 ^ p2;
    wire [WP-1:0] pk1 = {(p0[WP-2:0] & p1[WP-2:0]) | (p0[WP-2:0] & p2[WP-2:0]) | (p1[WP-2:0] & p2[WP-2:0]), 1'b0};
    wire [WP-1:0] ps2 = ps1 ^ pk1 ^ p3;
    wire [WP-1:0] pk2 = {(ps1[WP-2:0] & pk1[WP-2:0]) | (ps1[WP-2:0] & p3[WP-2:0]) | (pk1[WP-2:0] & p3[WP-2:0]), 1'b0};

    function [WI-1:0] widen_i;
        input [34:0] v;
        widen_i = pass_track[4] ? {{(WI-35){v[34]}}, v} : {{(WI-35){v[34]}}, v} << (KI_TRACK - KI_ACQUIRE);
    endfunction

    function [WP-1:0] widen_p;
        input [34:0] v;
        widen_p = pass_track[4] ? {{(WP-35){v[34]}}, v} : {{(WP-35){v[34]}}, v} << (KP_TRACK - KP_ACQUIRE);
    endfunction

    wire [3:0] e_age_next = slot + 4'd1 - e_slot;

    always @(posedge clk)
        if (reset) begin
            e_valid <= 1'b0;
            e_known <= 1'b0;
            e_unheld <= 1'b0;
        end else if (arriving && ph1) begin
            e_valid <= 1'b1;
            rows_i0 <= is3;
            rows_i1 <= ik3;
            rows_p0 <= ps2;
            rows_p1 <= pk2;
            e_slot <= pass_slot4;
            e_known <= arriving_known;
            e_unheld <= pend_mem[pass_slot4[2:0]];
        end else if (e_valid && e_known)
            e_valid <= 1'b0;
        else if (e_valid && commit && e_age_next == 4'd2) begin
            e_known <= 1'b1;
            e_unheld <= started && !hold_r;
        end

    // three-operand sums as one carry-save level and one carry chain
    function [WI-1:0] add3_wi;
        input [WI-1:0] a, b, c;
        add3_wi = (a ^ b ^ c) + {(a[WI-2:0] & b[WI-2:0]) | (a[WI-2:0] & c[WI-2:0]) | (b[WI-2:0] & c[WI-2:0]), 1'b0};
    endfunction

    function [31:0] add3_32;
        input [31:0] a, b, c;
        add3_32 = (a ^ b ^ c) + {(a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]), 1'b0};
    endfunction

    function [33:0] add3_34;
        input [33:0] a, b, c;
        add3_34 = (a ^ b ^ c) + {(a[32:0] & b[32:0]) | (a[32:0] & c[32:0]) | (b[32:0] & c[32:0]), 1'b0};
    endfunction
endmodule
