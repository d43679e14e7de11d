// Pilot-block frequency estimator: half-block correlations, coarse accumulators, fine phase steps
//
// The 16 FIR outputs of a pilot block are written to a small RAM as their strobes come. After
// position 15 of a complete block a sequencer takes the paths in turn: the weighted half-block sums
// (one pilot per cycle), then the fine angle on the CORDIC while two shift-add multipliers add
// Sb conj(Sa) to the path's 48-bit accumulator, and meanwhile the next path's sums. Then come the
// coarse angles, two paths per CORDIC run, when the accumulators hold enough frames, and last the
// fine steps. The per-path values circulate through register chains, so no path is ever selected
// by a multiplexer. A run takes at most about 360 cycles; the controller reads the results a fixed
// number of strobes after the block.

module freq_est (
    input  wire               clk,
    input  wire               rst,
    input  wire               strobe,
    input  wire               pos_valid,
    input  wire        [8:0]  pos,
    input  wire signed [15:0] x0r,
    input  wire signed [15:0] x0i,
    input  wire signed [15:0] x1r,
    input  wire signed [15:0] x1i,
    input  wire               start_coarse,
    input  wire               invalidate,
    input  wire        [31:0] prediction,      // stream 0, stream 1 is its negative
    input  wire         [6:0] coarse_needed,
    output reg                block_end,
    output reg                busy,
    output reg          [6:0] coarse_count,
    output reg         [63:0] coarse_angles,   // {b1 t1, b1 t0, b0 t1, b0 t0}
    output reg                fine_valid,
    output reg  signed [16:0] fine_step0,
    output reg  signed [16:0] fine_step1,
    output reg  signed [17:0] fine_stream
);

    localparam [15:0] SIGN_I = 16'hB934;
    localparam [15:0] SIGN_Q = 16'h63D2;
    localparam [15:0] COVER = 16'hB568;

    // ------------------------------------------------------------------
    // Pilot positions of the current block
    // ------------------------------------------------------------------
    reg  [63:0] pilots [0:15];
    reg   [4:0] filled;
    wire        pilot_in = strobe && pos_valid && pos[8:4] == 5'd0;
    wire        complete = pilot_in && pos[3:0] == 4'd15 && filled == 5'd15;

    always @(posedge clk) begin
        if (pilot_in)
            pilots[pos[3:0]] <= {x0r, x0i, x1r, x1i};
        if (rst)
            filled <= 5'd0;
        else if (strobe)
            filled <= !pilot_in ? (pos_valid ? filled : 5'd0) :
                      pos[3:0] == 4'd0 ? 5'd1 : {1'b0, pos[3:0]} == filled ? filled + 5'd1 : 5'd0;
    end

    // ------------------------------------------------------------------
    // Predictions per frame, Q_t = wrap_16(rnd((SF_t 356) mod 2^32, 16))
    // ------------------------------------------------------------------
    reg [31:0] times_320, times_36, advance;
    reg [15:0] predicted0, predicted1;
    wire [31:0] advance_negated = -advance;

    always @(posedge clk) begin
        times_320 <= {prediction[23:0], 8'd0} + {prediction[25:0], 6'd0};
        times_36 <= {prediction[26:0], 5'd0} + {prediction[29:0], 2'd0};
        advance <= times_320 + times_36;
        predicted0 <= advance[31:16] + {15'd0, advance[15]};
        predicted1 <= advance_negated[31:16] + {15'd0, advance_negated[15]};
    end

    // ------------------------------------------------------------------
    // Validity of the fine steps, as of the block's own strobe
    // ------------------------------------------------------------------
    reg previous_valid;
    reg [15:0] block_predicted0, block_predicted1;

    // The sequencer and the block's registers start from the registered block end, which keeps
    // them off the strobe's inputs. A command in the cycle of the completion still counts as
    // before it: an invalidate by acting after the block's update, a coarse start by holding the
    // count at zero.
    reg coarse_started;

    always @(posedge clk) begin
        block_end <= complete && !rst;
        coarse_started <= start_coarse;
        if (rst) begin
            previous_valid <= 1'b0;
            fine_valid <= 1'b0;
            coarse_count <= 7'd0;
        end else begin
            if (block_end) begin
                fine_valid <= previous_valid;
                previous_valid <= 1'b1;
                block_predicted0 <= predicted0;
                block_predicted1 <= predicted1;
            end
            if (invalidate) begin
                previous_valid <= 1'b0;
                fine_valid <= 1'b0;
            end
            if (start_coarse)
                coarse_count <= 7'd0;
            else if (block_end && !coarse_started && coarse_count != 7'd127)
                coarse_count <= coarse_count + 7'd1;
        end
    end

    // ------------------------------------------------------------------
    // Sequencer, path by path: sums, then fine angle and coarse product together
    // ------------------------------------------------------------------
    localparam [1:0] IDLE = 2'd0, PATH = 2'd1, COARSE = 2'd2, STEPS = 2'd3;

    reg  [1:0] state;
    reg  [4:0] count;
    reg  [1:0] path;           // 2 b + t
    reg        path_started, cordic_done_seen;
    integer    k;

    // The sums of a path run on their own counter, the next path's while the last one is turned
    // into its angle and product.
    reg        sums_run, sums_ready;
    reg  [4:0] sums_count;
    reg  [1:0] sums_path;
    wire       sums_start;
    wire [1:0] sums_start_path;

    // The chains of accumulators and angles turn in the cycle after a path or a coarse pair ends,
    // from a registered command, because the selects reach every bit of them.
    reg        chain_step, chain_jump;
    wire       launch = state == PATH && !path_started && sums_ready && !chain_step;

    // A path's operands are loaded in the cycle after its launch, from a register, for the same
    // reason; the next path's sums begin with the loads.
    reg        loading;

    // ------------------------------------------------------------------
    // Half-block sums of one path, one pilot per cycle
    // ------------------------------------------------------------------
    // u = conj(s_t) x is +-(xr + xi) or +-(xr - xi) per component; w |v| comes from one adder,
    // and the sign of the term combines those of s_0, the cover of stream 1 and the weight. The
    // pilot is read, combined, weighted and added in four register stages.
    wire  [3:0] n = sums_count[3:0];
    wire        same_sign = SIGN_I[n] == SIGN_Q[n];
    wire        flip = (sums_path[0] && COVER[n]) ^ (n[2:0] == 3'd0);
    wire        sums_active = sums_run && sums_count < 5'd16;

    // weights -1, 0, 3, 4, 5, 0, 7, 4 of n mod 8
    function signed [19:0] times_weight;
        input [2:0] kind;
        input signed [16:0] v;
        reg signed [19:0] v1, v2, v4, v8;
        begin
            v1 = {{3{v[16]}}, v};
            v2 = {{2{v[16]}}, v, 1'b0};
            v4 = {v[16], v, 2'b0};
            v8 = {v, 3'b0};
            case (kind)
                3'd2: times_weight = v2 + v1;
                3'd4: times_weight = v4 + v1;
                3'd6: times_weight = v8 - v1;
                3'd3, 3'd7: times_weight = v4;
                default: times_weight = v1;
            endcase
        end
    endfunction

    reg         read_valid, base_valid, term_valid;
    reg  [31:0] read_word;
    reg   [2:0] read_kind, base_kind;
    reg         read_same, read_negative_r, read_negative_i, read_half;
    reg         base_negative_r, base_negative_i, base_half;
    reg signed [16:0] base_r, base_i;
    reg signed [19:0] term_r, term_i;
    reg         term_negative_r, term_negative_i, term_half;
    reg signed [21:0] work_r, work_i, half_r, half_i;
    wire [63:0] pilot_word = pilots[n];
    wire signed [15:0] pr = read_word[31:16];
    wire signed [15:0] pq = read_word[15:0];
    wire signed [16:0] plus = {pr[15], pr} + {pq[15], pq};
    wire signed [16:0] minus = {pr[15], pr} - {pq[15], pq};

    always @(posedge clk) begin
        read_valid <= sums_active && !rst;
        read_word <= sums_path[1] ? pilot_word[31:0] : pilot_word[63:32];
        read_kind <= n[2:0];
        read_same <= same_sign;
        read_negative_r <= SIGN_I[n] ^ flip;
        read_negative_i <= (same_sign ? !SIGN_I[n] : SIGN_I[n]) ^ flip;
        read_half <= n[2:0] == 3'd7;

        base_valid <= read_valid && !rst;
        base_r <= read_same ? plus : minus;
        base_i <= read_same ? minus : plus;
        base_kind <= read_kind;
        base_negative_r <= read_negative_r;
        base_negative_i <= read_negative_i;
        base_half <= read_half;

        term_valid <= base_valid && !rst;
        term_r <= base_kind == 3'd1 || base_kind == 3'd5 ? 20'sd0 : times_weight(base_kind, base_r);
        term_i <= base_kind == 3'd1 || base_kind == 3'd5 ? 20'sd0 : times_weight(base_kind, base_i);
        term_negative_r <= base_negative_r;
        term_negative_i <= base_negative_i;
        term_half <= base_half;
    end

    wire signed [21:0] next_r = term_negative_r ? work_r - {{2{term_r[19]}}, term_r} : work_r + {{2{term_r[19]}}, term_r};
    wire signed [21:0] next_i = term_negative_i ? work_i - {{2{term_i[19]}}, term_i} : work_i + {{2{term_i[19]}}, term_i};

    // A halves move aside at pilot 7, B stays in the working sums
    reg half_done;

    // the last term is added in count 18, the sums are complete at 19
    always @(posedge clk) begin
        if (rst) begin
            sums_run <= 1'b0;
            sums_ready <= 1'b0;
        end else if (sums_start) begin
            sums_run <= 1'b1;
            sums_ready <= 1'b0;
            sums_count <= 5'd0;
            sums_path <= sums_start_path;
        end else if (launch) begin
            sums_ready <= 1'b0;
        end else if (sums_run) begin
            sums_count <= sums_count + 5'd1;
            if (sums_count == 5'd18) begin
                sums_run <= 1'b0;
                sums_ready <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (sums_start) begin
            work_r <= 22'sd0;
            work_i <= 22'sd0;
        end else if (term_valid) begin
            if (term_half && !half_done) begin
                half_r <= next_r;
                half_i <= next_i;
                work_r <= 22'sd0;
                work_i <= 22'sd0;
            end else begin
                work_r <= next_r;
                work_i <= next_i;
            end
        end
    end

    always @(posedge clk)
        if (sums_start)
            half_done <= 1'b0;
        else if (term_valid && term_half)
            half_done <= 1'b1;

    // ------------------------------------------------------------------
    // Fine angle and coarse product of the path
    // ------------------------------------------------------------------
    wire signed [15:0] sar = half_r[21:6];
    wire signed [15:0] sai = half_i[21:6];
    wire signed [15:0] sbr = work_r[21:6];
    wire signed [15:0] sbi = work_i[21:6];
    wire signed [22:0] full_r = {half_r[21], half_r} + {work_r[21], work_r};
    wire signed [22:0] full_i = {half_i[21], half_i} + {work_i[21], work_i};

    // Coarse accumulators in a chain, head is the current path, each path written back at its tail.
    // Two shift-add multipliers give real part sbr sar + sbi sai and imaginary part sbi sar - sbr sai,
    // 16 cycles per product, the multiplier's sign bit with negative weight.
    reg signed [47:0] acc_r [0:3];
    reg signed [47:0] acc_i [0:3];
    // The negated term's carry-in rides on an extra low bit, so each sum is one carry chain.
    reg        mac_run, mac_second, mac_done, mac_last;
    reg  [3:0] mac_bit;
    reg signed [47:0] mac_r_add, mac_i_add, mac_r, mac_i;
    reg [15:0] mac_r_bits, mac_i_bits;
    reg signed [15:0] held_sai, held_sbi, held_sbr;
    wire       mac_r_negative = mac_last;
    wire       mac_i_negative = mac_last ^ mac_second;
    wire [47:0] mac_r_term = mac_r_bits[0] ? mac_r_add ^ {48{mac_r_negative}} : 48'd0;
    wire [47:0] mac_i_term = mac_i_bits[0] ? mac_i_add ^ {48{mac_i_negative}} : 48'd0;
    wire [48:0] sum_mac_r = {mac_r, 1'b1} + {mac_r_term, mac_r_bits[0] && mac_r_negative};
    wire [48:0] sum_mac_i = {mac_i, 1'b1} + {mac_i_term, mac_i_bits[0] && mac_i_negative};

    // fine angles, head is the current path: this frame and the last
    reg signed [15:0] theta [0:3];
    reg signed [15:0] theta_previous [0:3];

    wire        cordic_done;
    wire signed [15:0] cordic_angle, cordic_angle1;
    reg         cordic_start, cordic_pair;
    reg signed [47:0] cordic_x, cordic_y;

    freq_est_cordic cordic (
        .clk(clk), .rst(rst), .start(cordic_start), .pair(cordic_pair),
        .in_x0(cordic_x), .in_y0(cordic_y), .in_x1(acc_r[1]), .in_y1(acc_i[1]),
        .done(cordic_done), .angle0(cordic_angle), .angle1(cordic_angle1));

    assign sums_start = state == IDLE && block_end || loading && path != 2'd3;
    assign sums_start_path = state == IDLE ? 2'd0 : path + 2'd1;

    wire path_cordic = cordic_done_seen || cordic_done;
    wire path_done = state == PATH && path_started && path_cordic && mac_done;

    // ------------------------------------------------------------------
    // Fine steps, psi = wrap_16(theta - previous - Q_t), in order of the paths
    // ------------------------------------------------------------------
    reg signed [15:0] psi;
    reg        psi_valid, psi_stream1, psi_branch1;
    reg signed [16:0] step_sum0, step_sum1;
    reg signed [17:0] stream_sum;
    wire [15:0] psi_next = theta[0] - theta_previous[0] - (path[0] ? block_predicted1 : block_predicted0);

    always @(posedge clk) begin
        cordic_start <= 1'b0;
        psi_valid <= 1'b0;
        if (rst) begin
            state <= IDLE;
            busy <= 1'b0;
            count <= 5'd0;
            path <= 2'd0;
            path_started <= 1'b0;
            loading <= 1'b0;
            chain_step <= 1'b0;
            chain_jump <= 1'b0;
            mac_run <= 1'b0;
            mac_done <= 1'b0;
            for (k = 0; k < 4; k = k + 1) begin
                acc_r[k] <= 48'sd0;
                acc_i[k] <= 48'sd0;
            end
        end else begin
            if (start_coarse) begin
                for (k = 0; k < 4; k = k + 1) begin
                    acc_r[k] <= 48'sd0;
                    acc_i[k] <= 48'sd0;
                end
            end
            chain_step <= 1'b0;
            chain_jump <= 1'b0;
            if (block_end)
                busy <= 1'b1;
            if (chain_step) begin
                for (k = 0; k < 3; k = k + 1) begin
                    acc_r[k] <= acc_r[k + 1];
                    acc_i[k] <= acc_i[k + 1];
                    theta[k] <= theta[k + 1];
                    theta_previous[k] <= theta_previous[k + 1];
                end
                acc_r[3] <= mac_r;
                acc_i[3] <= mac_i;
                theta[3] <= theta[0];
                theta_previous[3] <= theta_previous[0];
            end
            if (chain_jump) begin
                for (k = 0; k < 4; k = k + 1) begin
                    acc_r[k] <= acc_r[(k + 2) % 4];
                    acc_i[k] <= acc_i[(k + 2) % 4];
                end
            end
            case (state)
                IDLE:
                    if (block_end) begin
                        state <= PATH;
                        path <= 2'd0;
                        path_started <= 1'b0;
                    end

                // Start of a path: the CORDIC and the products take the sums, and the next path's
                // sums begin. The path ends when both are done.
                PATH:
                    if (!path_started) begin
                        if (launch) begin
                            path_started <= 1'b1;
                            loading <= 1'b1;
                            cordic_done_seen <= 1'b0;
                            mac_done <= 1'b0;
                        end
                    end else if (loading) begin
                        loading <= 1'b0;
                        cordic_x <= {{25{full_r[22]}}, full_r};
                        cordic_y <= {{25{full_i[22]}}, full_i};
                        cordic_start <= 1'b1;
                        cordic_pair <= 1'b0;
                        mac_run <= 1'b1;
                        mac_bit <= 4'd0;
                        mac_last <= 1'b0;
                        mac_second <= 1'b0;
                        mac_r <= acc_r[0];
                        mac_i <= acc_i[0];
                        mac_r_add <= {{32{sar[15]}}, sar};
                        mac_r_bits <= sbr;
                        mac_i_add <= {{32{sar[15]}}, sar};
                        mac_i_bits <= sbi;
                        held_sai <= sai;
                        held_sbi <= sbi;
                        held_sbr <= sbr;
                    end else begin
                        if (cordic_done) begin
                            cordic_done_seen <= 1'b1;
                            theta_previous[0] <= theta[0];
                            theta[0] <= cordic_angle;
                        end
                        if (mac_run) begin
                            mac_r <= sum_mac_r[48:1];
                            mac_i <= sum_mac_i[48:1];
                            mac_r_add <= mac_r_add <<< 1;
                            mac_i_add <= mac_i_add <<< 1;
                            mac_r_bits <= mac_r_bits >> 1;
                            mac_i_bits <= mac_i_bits >> 1;
                            mac_bit <= mac_bit + 4'd1;
                            mac_last <= mac_bit == 4'd14;
                            if (mac_last) begin
                                if (!mac_second) begin
                                    mac_second <= 1'b1;
                                    mac_r_add <= {{32{held_sai[15]}}, held_sai};
                                    mac_r_bits <= held_sbi;
                                    mac_i_add <= {{32{held_sai[15]}}, held_sai};
                                    mac_i_bits <= held_sbr;
                                end else begin
                                    mac_run <= 1'b0;
                                    mac_done <= 1'b1;
                                end
                            end
                        end
                        if (path_done) begin
                            chain_step <= 1'b1;
                            path_started <= 1'b0;
                            path <= path + 2'd1;
                            if (path == 2'd3) begin
                                state <= coarse_count >= coarse_needed ? COARSE : STEPS;
                                count <= 5'd0;
                            end
                        end
                    end

                // the accumulators go round once more, two paths per CORDIC run
                COARSE:
                    if (!path_started) begin
                        if (!chain_step && !chain_jump) begin
                            path_started <= 1'b1;
                            cordic_x <= acc_r[0];
                            cordic_y <= acc_i[0];
                            cordic_start <= 1'b1;
                            cordic_pair <= 1'b1;
                        end
                    end else if (cordic_done) begin
                        coarse_angles <= {cordic_angle1, cordic_angle, coarse_angles[63:32]};
                        chain_jump <= 1'b1;
                        path_started <= 1'b0;
                        path <= path + 2'd2;
                        if (path == 2'd2) begin
                            state <= STEPS;
                            count <= 5'd0;
                        end
                    end

                STEPS:
                    // path p = count: psi, then the branch and stream sums
                    if (chain_step) begin
                        count <= 5'd0;
                    end else if (count < 5'd4) begin
                        psi <= psi_next;
                        psi_valid <= 1'b1;
                        psi_stream1 <= path[0];
                        psi_branch1 <= path[1];
                        for (k = 0; k < 3; k = k + 1) begin
                            theta[k] <= theta[k + 1];
                            theta_previous[k] <= theta_previous[k + 1];
                        end
                        theta[3] <= theta[0];
                        theta_previous[3] <= theta_previous[0];
                        path <= path + 2'd1;
                        count <= count + 5'd1;
                    end else if (count == 5'd5) begin
                        fine_step0 <= step_sum0;
                        fine_step1 <= step_sum1;
                        fine_stream <= stream_sum;
                        state <= IDLE;
                        busy <= 1'b0;
                    end else begin
                        count <= count + 5'd1;
                    end

                default: state <= IDLE;
            endcase
        end
    end

    always @(posedge clk) begin
        if (state == STEPS && count == 5'd0) begin
            step_sum0 <= 17'sd0;
            step_sum1 <= 17'sd0;
            stream_sum <= 18'sd0;
        end else if (psi_valid) begin
            if (psi_branch1)
                step_sum1 <= step_sum1 + {psi[15], psi};
            else
                step_sum0 <= step_sum0 + {psi[15], psi};
            stream_sum <= psi_stream1 ? stream_sum - {{2{psi[15]}}, psi} : stream_sum + {{2{psi[15]}}, psi};
        end
    end

endmodule
