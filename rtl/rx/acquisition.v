// Acquisition and loss-of-signal controller of the receiver
//
// The controller takes, in T/2 output order, the frame sync's steps that carry events and every
// strobe, and runs the controller of the receive model on them. An item is decided in one cycle,
// which writes the state, the counters and the fade, and acted on in the next, which clears the
// stage registers of a state entered and sends the events. A strobe's second cycle, the same as
// the act cycle, runs the frame position, the frame-end step and the strobe's outputs. Clock loss,
// restart requests and decoder reports are decided and acted on the same way between items. The
// frame-end step runs FRAME_END_DELAY strobes after the estimator completes a pilot block, and a
// small sequencer prepares its frequency words in the cycles before, so that the step itself only
// selects. The frame sync is armed ahead of its start and stopped at every restart; steps it makes
// after a stop that the model would not have made are dropped here.

module acquisition #(
    parameter FRAME_END_DELAY = 160,
    parameter AGC_SETTLE = 512,
    parameter PRESENT_RUN = 256,
    parameter TIMING_SETTLE = 4096,
    parameter SEARCH_ATTEMPTS = 8,
    parameter COARSE_FRAMES = 64,
    parameter FINE_SHIFT = 5,             // fine_frames = 2^FINE_SHIFT
    parameter FINE_LOCK = 1536,
    parameter FINE_ROUNDS = 8,
    parameter FINE_SHIFT_TRACK = 6,
    parameter TRAINING_FRAMES = 8,
    parameter CARRIER_TIMEOUT = 16,
    parameter TRAINING_ATTEMPTS = 25,
    parameter DECODER_LOCK = 4,
    parameter DECODER_TIMEOUT = 64 * 356, // strobes
    parameter DECODER_LOSS = 16,
    parameter FRAME_LOSS = 8,
    parameter FADE_GRACE = 8,
    parameter LOS_STROBES = 6000
) (
    input  wire               clk,
    input  wire               rst,

    // frame sync steps and strobes, in output order
    input  wire               item_valid,
    output wire               item_take,
    input  wire               item_strobe,
    input  wire               item_failed,
    input  wire               item_confirmed,
    input  wire signed [4:0]  item_slip,
    input  wire               item_aligned,
    input  wire               item_check,
    input  wire        [1:0]  item_hit,
    input  wire               item_pos_valid,
    input  wire        [8:0]  item_pos,

    // per strobe: fade detector and signal presence, FIR outputs, carrier lock of strobe n - 8
    input  wire               fade_low,
    input  wire               fade_high,
    input  wire               present,
    input  wire               x_valid,
    input  wire signed [15:0] x0r,
    input  wire signed [15:0] x0i,
    input  wire signed [15:0] x1r,
    input  wire signed [15:0] x1i,
    input  wire               carrier_locked,

    // between items
    input  wire               clock_lost,
    input  wire               host_restart,
    input  wire               decoder_report,
    input  wire        [1:0]  decoder_good,
    output wire               idle,

    // host control
    input  wire               manual,
    input  wire        [1:0]  manual_mode,
    input  wire               manual_enable,
    input  wire               manual_init,

    // frame sync control
    output reg                sync_arm,
    output reg         [15:0] sync_arm_strobe,
    output reg                sync_stop,
    output reg                slip_valid,
    output reg  signed [4:0]  slip,

    // estimator
    output reg                est_strobe,
    output reg                est_pos_valid,
    output reg         [8:0]  est_pos,
    output reg  signed [15:0] est_x0r,
    output reg  signed [15:0] est_x0i,
    output reg  signed [15:0] est_x1r,
    output reg  signed [15:0] est_x1i,
    output reg                est_start_coarse,
    output reg                est_invalidate,
    input  wire               est_block_end,
    input  wire               est_busy,
    input  wire         [6:0] est_coarse_count,
    input  wire        [63:0] est_coarse_angles,
    input  wire               est_fine_valid,
    input  wire signed [16:0] est_fine_step0,
    input  wire signed [16:0] est_fine_step1,
    input  wire signed [17:0] est_fine_stream,

    // per strobe to the unmixer and the carrier loops
    output reg                sym_valid,
    output reg  signed [15:0] sym_x0r,
    output reg  signed [15:0] sym_x0i,
    output reg  signed [15:0] sym_x1r,
    output reg  signed [15:0] sym_x1i,
    output reg                sym_upd,
    output reg                sym_init,
    output reg                sym_enable,
    output reg                sym_fade,
    output reg         [1:0]  sym_mode,
    output reg                sym_pos_valid,
    output reg         [8:0]  sym_pos,
    output reg                sym_clear,
    output reg                sym_decode,
    output reg         [15:0] sym_index,
    output wire        [15:0] next_index,

    // front end
    output reg         [31:0] stream_freq,
    output reg  signed [31:0] rf0,
    output reg  signed [31:0] rf1,
    output wire               agc_settle,
    output wire               agc_hold,
    output wire               timing_hold,
    output wire               timing_track,
    output wire               timing_both,

    // status and counter events: loss of signal, tracking entered, restart, fade, search failure,
    // frame loss, decoder loss
    output reg         [3:0]  state,
    output reg         [3:0]  restart_state,
    output reg                fade,
    output reg                loss_of_signal,
    output reg         [6:0]  events,
    output reg                late              // a frame-end step came before its preparation
);

    localparam [3:0] AGC_SETTLING = 4'd0, TIMING_LOCK = 4'd1, FRAME_SEARCH = 4'd2, BRANCH_ALIGN = 4'd3,
                     COARSE = 4'd4, FINE = 4'd5, TRAINING = 4'd6, CARRIER_LOCK = 4'd7,
                     DECISION = 4'd8, LOCKED = 4'd9;
    localparam [31:0] ALIAS_STEP = 32'd3016129;

    // ------------------------------------------------------------------
    // Front-end settings follow the state and the fade
    // ------------------------------------------------------------------
    assign agc_settle = state == AGC_SETTLING;
    assign agc_hold = fade && state != AGC_SETTLING;
    assign timing_track = state >= BRANCH_ALIGN;
    assign timing_both = state >= BRANCH_ALIGN;
    assign timing_hold = state == AGC_SETTLING || fade;

    // ------------------------------------------------------------------
    // Controller state
    // ------------------------------------------------------------------
    reg  [14:0] state_strobes;
    reg   [7:0] state_frames;
    reg   [8:0] present_run;
    reg   [3:0] attempts;
    reg   [4:0] training_attempts;
    reg         skip;
    reg   [5:0] fine_count;
    reg   [3:0] fine_round;
    reg  signed [21:0] fine_sum0, fine_sum1;
    reg  signed [22:0] fine_stream_sum;
    reg   [2:0] good_pairs;
    reg   [4:0] bad_pairs;
    reg   [3:0] misses0, misses1;
    reg  [12:0] fade_strobes;
    reg   [3:0] grace;
    reg         init_pending;
    reg         restarted;
    reg         sync_active;
    reg   [7:0] pending;
    reg         pending_one;           // pending == 1
    reg  [15:0] strobe_index;
    reg         clock_lost_seen;

    // ------------------------------------------------------------------
    // Alias candidates
    // ------------------------------------------------------------------
    // wraps {k00, k01, k10, k11} as two-bit signed values
    function [7:0] wraps;
        input [4:0] candidate;
        case (candidate)
            5'd1:  wraps = 8'b01_00_00_00;
            5'd2:  wraps = 8'b11_00_00_00;
            5'd3:  wraps = 8'b00_01_00_00;
            5'd4:  wraps = 8'b00_11_00_00;
            5'd5:  wraps = 8'b00_00_01_00;
            5'd6:  wraps = 8'b00_00_11_00;
            5'd7:  wraps = 8'b00_00_00_01;
            5'd8:  wraps = 8'b00_00_00_11;
            5'd9:  wraps = 8'b01_00_01_00;
            5'd10: wraps = 8'b11_00_11_00;
            5'd11: wraps = 8'b00_01_00_01;
            5'd12: wraps = 8'b00_11_00_11;
            5'd13: wraps = 8'b01_00_00_01;
            5'd14: wraps = 8'b11_00_00_11;
            5'd15: wraps = 8'b00_01_01_00;
            5'd16: wraps = 8'b00_11_11_00;
            5'd17: wraps = 8'b01_00_11_00;
            5'd18: wraps = 8'b11_00_01_00;
            5'd19: wraps = 8'b00_01_00_11;
            5'd20: wraps = 8'b00_11_00_01;
            5'd21: wraps = 8'b01_00_00_11;
            5'd22: wraps = 8'b11_00_00_01;
            5'd23: wraps = 8'b00_01_11_00;
            5'd24: wraps = 8'b00_11_01_00;
            default: wraps = 8'b00_00_00_00;
        endcase
    endfunction

    // multiples 0..4 of the alias step
    function [33:0] alias_multiple;
        input [2:0] count;
        case (count)
            3'd1: alias_multiple = {2'b00, ALIAS_STEP};
            3'd2: alias_multiple = {2'b00, ALIAS_STEP} << 1;
            3'd3: alias_multiple = ({2'b00, ALIAS_STEP} << 1) + {2'b00, ALIAS_STEP};
            3'd4: alias_multiple = {2'b00, ALIAS_STEP} << 2;
            default: alias_multiple = 34'd0;
        endcase
    endfunction

    function signed [3:0] wrap_value;
        input [1:0] k;
        wrap_value = {{2{k[1]}}, k};
    endfunction

    // ------------------------------------------------------------------
    // Frame-end preparation: one adder, saturating or wrapping, a step every three cycles
    // ------------------------------------------------------------------
    // Each step selects its operands in one cycle, adds them in the next and saturates the
    // registered sum into its result in the third. The second operand is negated by a flag whose
    // carry-in rides on an extra low bit.
    reg  [4:0] prep_step;
    reg  [1:0] prep_phase;
    reg [47:0] prep_hot;
    reg        prep_run, prep_ready, prep_go;
    reg  [3:0] prep_state;
    reg signed [33:0] op_a, op_b;
    reg        op_negate, op_saturate;
    reg signed [33:0] alu_a, alu_b;
    reg        alu_negate, alu_saturate;
    reg signed [33:0] t0, t1, t2, t3;
    reg signed [31:0] cand_rf0, cand_rf1, cand_rf0_alias, cand_rf1_alias, cand_sf;
    reg signed [31:0] saved_rf0, saved_rf1, saved_sf;     // frequencies at the end of the fine stage
    reg signed [21:0] cand_sum0, cand_sum1;
    reg signed [22:0] cand_stream_sum;
    reg        cand_close;

    wire        [34:0] sum_alu = {alu_a, 1'b1} + {alu_b ^ {34{alu_negate}}, alu_negate};
    reg  signed [33:0] alu_sum;
    reg                sum_saturate;
    wire               overflow = alu_sum[33:31] != 3'b000 && alu_sum[33:31] != 3'b111;
    wire signed [31:0] alu_out = sum_saturate && overflow ? {alu_sum[33], {31{!alu_sum[33]}}} : alu_sum[31:0];

    wire signed [15:0] angle00 = est_coarse_angles[15:0];
    wire signed [15:0] angle01 = est_coarse_angles[31:16];
    wire signed [15:0] angle10 = est_coarse_angles[47:32];
    wire signed [15:0] angle11 = est_coarse_angles[63:48];

    function signed [33:0] w34;
        input signed [31:0] x;
        w34 = {{2{x[31]}}, x};
    endfunction

    function signed [33:0] e16;
        input signed [15:0] x;
        e16 = {{18{x[15]}}, x};
    endfunction

    function signed [33:0] e17;
        input signed [16:0] x;
        e17 = {{17{x[16]}}, x};
    endfunction

    function signed [33:0] e18;
        input signed [17:0] x;
        e18 = {{16{x[17]}}, x};
    endfunction

    // alias wraps of the next training attempt, none after the last, registered off the operand selects
    wire [7:0] new_wraps = training_attempts + 5'd1 < TRAINING_ATTEMPTS ? wraps(training_attempts + 5'd1) : 8'd0;
    reg signed [3:0] new_d0, new_d1, new_ds;

    always @(posedge clk) begin
        new_d0 <= wrap_value(new_wraps[7:6]) + wrap_value(new_wraps[5:4]);
        new_d1 <= wrap_value(new_wraps[3:2]) + wrap_value(new_wraps[1:0]);
        new_ds <= wrap_value(new_wraps[7:6]) - wrap_value(new_wraps[5:4]) +
                  wrap_value(new_wraps[3:2]) - wrap_value(new_wraps[1:0]);
    end

    wire [2:0] new_m0 = new_d0[3] ? -new_d0[2:0] : new_d0[2:0];
    wire [2:0] new_m1 = new_d1[3] ? -new_d1[2:0] : new_d1[2:0];
    wire [2:0] new_ms = new_ds[3] ? -new_ds[2:0] : new_ds[2:0];

    wire signed [21:0] next_sum0 = fine_sum0 + {{5{est_fine_step0[16]}}, est_fine_step0};
    wire signed [21:0] next_sum1 = fine_sum1 + {{5{est_fine_step1[16]}}, est_fine_step1};
    wire signed [22:0] next_stream_sum = fine_stream_sum + {{5{est_fine_stream[17]}}, est_fine_stream};
    wire signed [21:0] sum0_shifted = cand_sum0 >>> FINE_SHIFT;
    wire signed [21:0] sum1_shifted = cand_sum1 >>> FINE_SHIFT;
    wire signed [22:0] stream_shifted = cand_stream_sum >>> FINE_SHIFT;
    wire signed [16:0] mean0 = sum0_shifted[16:0];
    wire signed [16:0] mean1 = sum1_shifted[16:0];
    wire signed [17:0] mean_stream = stream_shifted[17:0];

    // The sequence depends on the state when the estimator finishes, and a one-hot step count
    // (steps of the coarse state from bit 0, of the fine state from bit 16, others from bit 32)
    // selects the operands.
    always @(*) begin
        op_a = 34'sd0;
        op_b = 34'sd0;
        op_negate = 1'b0;
        op_saturate = 1'b0;
        (* parallel_case *)
        case (1'b1)
            prep_hot[0]: begin op_a = e16(angle00); op_b = e16(angle01); end
            prep_hot[1]: begin op_a = e16(angle10); op_b = e16(angle11); end
            prep_hot[2]: begin op_a = e16(angle00); op_b = e16(angle01); op_negate = 1'b1; end
            prep_hot[3]: begin op_a = e16(angle10); op_b = e16(angle11); op_negate = 1'b1; end
            prep_hot[4]: begin op_a = t2; op_b = t3; end
            prep_hot[5]: begin op_a = w34(rf0); op_b = t0 <<< 11; op_saturate = 1'b1; end
            prep_hot[6]: begin op_a = w34(rf1); op_b = t1 <<< 11; op_saturate = 1'b1; end
            prep_hot[16]: begin op_a = e17(mean0) <<< 5; op_b = e17(mean0) <<< 4; end
            prep_hot[17]: begin op_a = t0; op_b = e17(mean0) <<< 1; op_negate = 1'b1; end
            prep_hot[18]: begin op_a = w34(rf0); op_b = t0; op_saturate = 1'b1; end
            prep_hot[19]: begin op_a = e17(mean1) <<< 5; op_b = e17(mean1) <<< 4; end
            prep_hot[20]: begin op_a = t1; op_b = e17(mean1) <<< 1; op_negate = 1'b1; end
            prep_hot[21]: begin op_a = w34(rf1); op_b = t1; op_saturate = 1'b1; end
            prep_hot[22]: begin op_a = e18(mean_stream) <<< 5; op_b = e18(mean_stream) <<< 4; end
            prep_hot[23]: begin op_a = t2; op_b = e18(mean_stream) <<< 1; op_negate = 1'b1; end
            prep_hot[24]: begin op_a = w34(stream_freq); op_b = t2; end
            // tracking: rf_b + asr(D_b 46, shift)
            prep_hot[32]: begin op_a = e17(est_fine_step0) <<< 5; op_b = e17(est_fine_step0) <<< 4; end
            prep_hot[33]: begin op_a = t0; op_b = e17(est_fine_step0) <<< 1; op_negate = 1'b1; end
            prep_hot[34]: begin op_a = w34(rf0); op_b = t0 >>> FINE_SHIFT_TRACK; op_saturate = 1'b1; end
            prep_hot[35]: begin op_a = e17(est_fine_step1) <<< 5; op_b = e17(est_fine_step1) <<< 4; end
            prep_hot[36]: begin op_a = t1; op_b = e17(est_fine_step1) <<< 1; op_negate = 1'b1; end
            prep_hot[37]: begin op_a = w34(rf1); op_b = t1 >>> FINE_SHIFT_TRACK; op_saturate = 1'b1; end
            // the next alias candidate on the frequencies that the fine stage left
            prep_hot[38]: begin op_a = w34(saved_rf0); op_b = alias_multiple(new_m0); op_negate = new_d0[3]; op_saturate = 1'b1; end
            prep_hot[39]: begin op_a = w34(saved_rf1); op_b = alias_multiple(new_m1); op_negate = new_d1[3]; op_saturate = 1'b1; end
            prep_hot[40]: begin op_a = w34(saved_sf); op_b = alias_multiple(new_ms); op_negate = new_ds[3]; end
            default: ;
        endcase
    end

    // result of each step
    always @(posedge clk) begin
        alu_a <= op_a;
        alu_b <= op_b;
        alu_negate <= op_negate;
        alu_saturate <= op_saturate;
        alu_sum <= sum_alu[34:1];
        sum_saturate <= alu_saturate;
        // the start is decided a cycle ahead, off the paths into the results
        prep_go <= !rst && !prep_go && !prep_run && !prep_ready && pending != 8'd0 && !est_busy && !est_block_end;
        if (rst) begin
            prep_run <= 1'b0;
            prep_ready <= 1'b0;
            prep_phase <= 2'd0;
            prep_step <= 5'd0;
        end else begin
            if (pending == 8'd0)
                prep_ready <= 1'b0;
            if (prep_go) begin
                prep_run <= 1'b1;
                prep_phase <= 2'd0;
                prep_step <= 5'd0;
                prep_hot <= state == COARSE ? 48'd1 : state == FINE ? 48'd1 << 16 : 48'd1 << 32;
                prep_state <= state;
                cand_sum0 <= next_sum0;
                cand_sum1 <= next_sum1;
                cand_stream_sum <= next_stream_sum;
            end else if (prep_run && prep_phase != 2'd2) begin
                prep_phase <= prep_phase + 2'd1;
            end else if (prep_run) begin
                prep_phase <= 2'd0;
                prep_step <= prep_step + 5'd1;
                prep_hot <= prep_hot << 1;
                case (prep_state)
                    COARSE:
                        case (prep_step)
                            5'd0: t0 <= alu_sum;
                            5'd1: t1 <= alu_sum;
                            5'd2: t2 <= alu_sum;
                            5'd3: t3 <= alu_sum;
                            5'd4: cand_sf <= alu_sum[20:0] << 11;
                            5'd5: cand_rf0 <= alu_out;
                            5'd6: begin cand_rf1 <= alu_out; prep_run <= 1'b0; prep_ready <= 1'b1; end
                            default: ;
                        endcase
                    FINE:
                        case (prep_step)
                            5'd0, 5'd1: t0 <= alu_sum;
                            5'd2: cand_rf0 <= alu_out;
                            5'd3, 5'd4: t1 <= alu_sum;
                            5'd5: cand_rf1 <= alu_out;
                            5'd6, 5'd7: t2 <= alu_sum;
                            5'd8: begin
                                cand_sf <= alu_out;
                                cand_close <= mean0 <= FINE_LOCK && mean0 >= -FINE_LOCK &&
                                              mean1 <= FINE_LOCK && mean1 >= -FINE_LOCK;
                                prep_run <= 1'b0;
                                prep_ready <= 1'b1;
                            end
                            default: ;
                        endcase
                    default:
                        case (prep_step)
                            5'd0, 5'd1: t0 <= alu_sum;
                            5'd2: cand_rf0 <= alu_out;
                            5'd3, 5'd4: t1 <= alu_sum;
                            5'd5: cand_rf1 <= alu_out;
                            5'd6: cand_rf0_alias <= alu_out;
                            5'd7: cand_rf1_alias <= alu_out;
                            5'd8: begin cand_sf <= alu_out; prep_run <= 1'b0; prep_ready <= 1'b1; end
                            default: ;
                        endcase
                endcase
            end
        end
    end


    // ------------------------------------------------------------------
    // Sequencing of items and requests
    // ------------------------------------------------------------------
    // A step without a strobe is decided in one cycle, a strobe in one plus its second cycle.
    // Strobes leave at least three cycles apart, as the unmixer needs, and requests between items
    // are decided first.
    reg        second;                 // second cycle of a strobe
    reg        act;                    // the cycle after a decision
    reg  [6:0] act_events;
    reg  [1:0] act_strobes, act_present, act_fade_count;
    reg        act_frames_zero, act_align, act_coarse, act_timing;
    reg        emit;                   // the cycle after it, when its outputs are formed
    reg  [1:0] since_strobe;
    reg        restart_request, report_request;
    reg  [1:0] report_good;

    wire requests = restart_request || report_request;
    wire report_restart = report_request && state == LOCKED && !fade && grace == 4'd0 && !(&report_good) &&
                          bad_pairs + 5'd1 >= DECODER_LOSS;
    wire strobe_ready = x_valid && since_strobe >= 2'd1;
    wire take_request = !second && requests;
    wire take_item = !second && !requests && item_valid && (!item_strobe || strobe_ready);
    assign item_take = take_item;
    assign idle = !act && !second && !item_valid && !requests;

    // host settings, registered here so that no setting net leaves the controller; the keep
    // attribute stops synthesis from merging the two copies of the manual bit
    reg       manual_decide, manual_step;
    reg [1:0] setting_mode;
    reg       setting_enable, setting_init;

    (* keep *) always @(posedge clk) manual_decide <= manual;
    (* keep *) always @(posedge clk) manual_step <= manual;

    always @(posedge clk) begin
        setting_mode <= manual_mode;
        setting_enable <= manual_enable;
        setting_init <= manual_init;
    end

    // ------------------------------------------------------------------
    // Decision of one item: the step's events, then its strobe
    // ------------------------------------------------------------------
    // The events are applied in the model's order, a failure (which may restart) first, then the
    // confirmation, the alignment and the peak check, each against the state the one before left.
    // The strobe's fade detector, restarts and state exits follow on that state. Every threshold
    // is a flag of a registered counter, taken as the counter's value before the item plus one.
    wire attempts_last = attempts >= SEARCH_ATTEMPTS - 1;
    wire miss0_last = misses0 >= FRAME_LOSS - 1;
    wire miss1_last = misses1 >= FRAME_LOSS - 1;

    // The wide thresholds are flags that follow their counters: cleared with the counter, set to
    // the flag of 1 when the counter restarts at 1, and set on a step from the value just below,
    // so that no comparator stands in the decision.
    localparam [1:0] KEEP = 2'd0, ZERO = 2'd1, ONE = 2'd2, PLUS = 2'd3;
    reg settle_flag, timing_flag, decoder_flag, present_flag, fade_flag;
    wire settle_below = state_strobes == AGC_SETTLE - 2;
    wire timing_below = state_strobes == TIMING_SETTLE - 2;
    wire decoder_below = state_strobes == DECODER_TIMEOUT - 2;
    wire present_below = present_run == PRESENT_RUN - 2;
    wire fade_below = fade_strobes == LOS_STROBES - 1;

    function flag_next;
        input [1:0] select;
        input flag, below, at_zero, at_one;
        case (select)
            ZERO: flag_next = at_zero;
            ONE: flag_next = at_one;
            PLUS: flag_next = flag || below;
            default: flag_next = flag;
        endcase
    endfunction

    wire [14:0] strobes_plus = state_strobes == 15'h7FFF ? state_strobes : state_strobes + 15'd1;
    wire  [8:0] present_plus = present_run == 9'h1FF ? present_run : present_run + 9'd1;
    wire [12:0] fade_plus = fade_strobes == 13'h1FFF ? fade_strobes : fade_strobes + 13'd1;
    wire  [3:0] misses0_plus = misses0 == 4'd15 ? misses0 : misses0 + 4'd1;
    wire  [3:0] misses1_plus = misses1 == 4'd15 ? misses1 : misses1 + 4'd1;

    // The counters take an item's step in its act cycle, where a decision in that same cycle
    // sees a counter being cleared through its flag. The frame sync's events are enabled a cycle
    // late, because the enable changes only at a strobe's decision, two or more cycles before the
    // next decision, or at a restart, after which no event has an effect (the bench asserts it).
    wire settle_last = settle_flag && act_strobes != ZERO;
    wire timing_last = timing_flag && act_strobes != ZERO;
    wire decoder_last = decoder_flag && act_strobes != ZERO;
    wire present_last = present_flag && act_present != ZERO;
    wire fade_last = fade_flag && act_fade_count != ZERO;
    reg  events_on;
    wire strobe_on = item_strobe && !manual_decide;

    // from the manual input itself, so that the enable changes with manual_decide
    always @(posedge clk)
        events_on <= sync_active && !manual;

    // state flags
    wire in_agc = state == AGC_SETTLING;
    wire in_timing = state == TIMING_LOCK;
    wire in_search = state == FRAME_SEARCH;
    wire in_align = state == BRANCH_ALIGN;
    wire in_carrier = state == CARRIER_LOCK;
    wire in_decision = state == DECISION;
    wire below_training = state < TRAINING;
    wire from_coarse = state >= COARSE;

    // Events. Each event depends on the state only through the one before it, so the chain is
    // written out per state: a failure restarts only in the search states, the confirmation acts
    // only in the search and the alignment only in the alignment, and the peak check counts from
    // the coarse state on, including the one the alignment enters.
    wire search_fail = events_on && item_failed && (in_search || in_align);
    wire restart_search = search_fail && attempts_last;
    wire enter_align = events_on && item_confirmed && !item_failed && in_search;
    wire enter_coarse = events_on && item_aligned && in_align && !(item_failed && attempts_last);
    wire check = events_on && item_check && !fade && (from_coarse || item_aligned && in_align && !(item_failed && attempts_last));
    wire frame_loss = check && (!item_hit[0] && miss0_last || !item_hit[1] && miss1_last);
    wire restart_events = restart_search || frame_loss;
    wire [3:0] state_events = enter_align ? BRANCH_ALIGN : enter_coarse ? COARSE : state;
    wire [3:0] pre_state = restart_events ? AGC_SETTLING : state_events;
    wire strobes_zero = restart_events || enter_align || enter_coarse;

    // Fade detector of the strobe. A fade exists only from training on, where no event restarts
    // and no fade starts, and below training a fade start is a restart.
    wire active = strobe_on && !in_agc && !restart_events;
    wire fade_start = active && !fade && fade_low;
    wire fade_end = strobe_on && fade && fade_high;
    wire fade_strobe = fade_start || fade && !fade_end;
    wire los_restart = fade_start && below_training || strobe_on && fade && !fade_high && fade_last;

    // state exits of the strobe
    wire [3:0] exit_state = los_restart ? AGC_SETTLING : pre_state;
    wire present_zero = restart_events || los_restart;
    wire enter_timing = strobe_on && in_agc && settle_last && present && (PRESENT_RUN <= 1 || present_last);
    wire enter_search = strobe_on && in_timing && timing_last && !fade_low;
    wire enter_decision = strobe_on && in_carrier && carrier_locked && !frame_loss && !los_restart;
    wire decoder_timeout = strobe_on && in_decision && decoder_last && !frame_loss && !los_restart;
    wire restart_strobe = los_restart || decoder_timeout;
    wire any_restart = restart_events || restart_strobe;

    reg  [3:0] n_state;
    reg  [1:0] strobes_select, present_select, fade_select;
    reg  [3:0] n_attempts, n_misses0, n_misses1;
    reg        n_fade;
    reg        n_restart, n_los, n_fade_start, n_fade_end, n_search_failure, n_frame_loss;
    reg        n_enter_align, n_enter_coarse, n_enter_timing, n_enter_search, n_enter_decision;

    always @(*) begin
        n_restart = any_restart;
        n_los = los_restart && pre_state >= TRAINING;
        n_fade_start = fade_start;
        n_fade_end = fade_end;
        n_search_failure = search_fail;
        n_frame_loss = frame_loss;
        n_enter_align = enter_align;
        n_enter_coarse = enter_coarse;
        n_enter_timing = enter_timing;
        n_enter_search = enter_search;
        n_enter_decision = enter_decision;

        n_state = restart_strobe ? AGC_SETTLING : enter_timing ? TIMING_LOCK : enter_search ? FRAME_SEARCH :
                  enter_decision ? DECISION : exit_state;

        n_misses0 = !check ? misses0 : item_hit[0] ? 4'd0 : misses0_plus;
        n_misses1 = !check ? misses1 : item_hit[1] ? 4'd0 : misses1_plus;
        n_attempts = any_restart ? 4'd0 : search_fail ? attempts + 4'd1 : attempts;

        // the counters as the model leaves them
        if (!strobe_on)
            strobes_select = strobes_zero ? ZERO : KEEP;
        else if (los_restart || enter_timing || enter_search || enter_decision || decoder_timeout)
            strobes_select = ZERO;
        else
            strobes_select = strobes_zero ? ONE : PLUS;

        if (decoder_timeout || !strobe_on && present_zero)
            present_select = ZERO;
        else if (strobe_on && exit_state == AGC_SETTLING)
            present_select = !present ? ZERO : present_zero ? ONE : PLUS;
        else
            present_select = present_zero ? ZERO : KEEP;

        n_fade = fade_strobe && !restart_strobe;
        if (restart_strobe)
            fade_select = ZERO;
        else if (active && fade_strobe)
            fade_select = fade_start ? ONE : PLUS;
        else
            fade_select = restart_events ? ZERO : KEEP;

    end

    // ------------------------------------------------------------------
    // Second half of a strobe: the frame-end step and the strobe's outputs
    // ------------------------------------------------------------------
    reg        held_pos_valid;
    reg  [8:0] held_pos;

    // the step's position, held from its decision; the FIR outputs stay at the head of their
    // queue until the second cycle ends
    always @(posedge clk)
        if (!second) begin
            held_pos_valid <= item_pos_valid;
            held_pos <= item_pos;
        end

    // a state entered by the strobe's decision has its frame count cleared in this same cycle
    wire [7:0] frames_next = act_frames_zero ? 8'd1 : state_frames == 8'hFF ? state_frames : state_frames + 8'd1;
    wire       tracking = state >= TRAINING && !fade && est_fine_valid;

    // Thresholds of the frame-end step, registered from the counters a cycle late. The counters
    // change only at a frame-end step, a frame or more before the next one, or are cleared by an
    // item that also leaves the state in which the flag is used.
    reg  coarse_ready, train_due, timeout_due, fine_finish, round_last, attempts_more;

    always @(posedge clk) begin
        coarse_ready <= est_coarse_count >= COARSE_FRAMES;
        train_due <= state_frames >= TRAINING_FRAMES - 1;
        timeout_due <= state_frames >= CARRIER_TIMEOUT - 1;
        fine_finish <= fine_count + 6'd1 >= (6'd1 << FINE_SHIFT);
        round_last <= fine_round + 4'd1 >= FINE_ROUNDS;
        attempts_more <= training_attempts + 5'd1 < TRAINING_ATTEMPTS;
    end
    wire       position_valid = held_pos_valid && sync_active && state >= COARSE;

    // The frame-end step's decisions, made on the state before the strobe's decision and used in
    // the strobe's second cycle. When that decision enters a state, the step in the new state is
    // the coarse stage's skip or the tracking, which the second cycle forms itself.
    reg end_coarse_skip, end_coarse_apply, end_fine_skip, end_fine_add, end_fine_apply, end_training, end_timeout;

    always @(posedge clk) begin
        end_coarse_skip <= state == COARSE && skip;
        end_coarse_apply <= state == COARSE && !skip && coarse_ready;
        end_fine_skip <= state == FINE && skip;
        end_fine_add <= state == FINE && !skip && est_fine_valid && !fine_finish;
        end_fine_apply <= state == FINE && !skip && est_fine_valid && fine_finish;
        end_training <= state == TRAINING && train_due;
        end_timeout <= state == CARRIER_LOCK && timeout_due;
    end

    // The estimator's step of a strobe, in the second cycle. These registers are kept apart from
    // the strobe's outputs of the same values, so that each copy can sit by the unit it feeds.
    (* keep *) always @(posedge clk) begin
        est_strobe <= second && !rst;
        if (second) begin
            est_pos_valid <= position_valid;
            est_pos <= held_pos;
            est_x0r <= x0r;
            est_x0i <= x0i;
            est_x1r <= x1r;
            est_x1i <= x1i;
        end
    end

    // ------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------
    task enter;
        input [3:0] next;
        begin
            state <= next;
            state_strobes <= 15'd0;
            settle_flag <= 1'b0;
            timing_flag <= 1'b0;
            decoder_flag <= 1'b0;
            state_frames <= 8'd0;
            case (next)
                AGC_SETTLING: begin
                    sync_active <= 1'b0;
                    sync_stop <= 1'b1;
                    present_run <= 9'd0;
                    present_flag <= 1'b0;
                    attempts <= 4'd0;
                end
                TIMING_LOCK: begin
                    sync_arm <= 1'b1;
                    sync_arm_strobe <= strobe_index + TIMING_SETTLE;
                    loss_of_signal <= 1'b0;
                end
                FRAME_SEARCH:
                    sync_active <= 1'b1;
                BRANCH_ALIGN:
                    training_attempts <= 5'd0;
                COARSE, FINE: begin
                    skip <= 1'b1;
                    fine_count <= 6'd0;
                    fine_round <= 4'd0;
                    fine_sum0 <= 22'sd0;
                    fine_sum1 <= 22'sd0;
                    fine_stream_sum <= 23'sd0;
                    est_invalidate <= 1'b1;
                end
                TRAINING:
                    init_pending <= 1'b1;
                DECISION:
                    good_pairs <= 3'd0;
                LOCKED: begin
                    bad_pairs <= 5'd0;
                    misses0 <= 4'd0;
                    misses1 <= 4'd0;
                    events[1] <= 1'b1;
                end
                default: ;
            endcase
        end
    endtask

    task restart;
        begin
            events[2] <= 1'b1;
            restarted <= 1'b1;
            restart_state <= state;
            fade <= 1'b0;
            fade_strobes <= 13'd0;
            fade_flag <= 1'b0;
            grace <= 4'd0;
            enter(AGC_SETTLING);
        end
    endtask

    always @(posedge clk) begin
        sync_arm <= 1'b0;
        sync_stop <= 1'b0;
        slip_valid <= 1'b0;
        est_start_coarse <= 1'b0;
        est_invalidate <= 1'b0;
        sym_valid <= 1'b0;
        events <= 7'd0;
        late <= 1'b0;
        emit <= 1'b0;
        if (rst) begin
            state <= AGC_SETTLING;
            state_strobes <= 15'd0;
            settle_flag <= 1'b0;
            timing_flag <= 1'b0;
            decoder_flag <= 1'b0;
            state_frames <= 8'd0;
            present_run <= 9'd0;
            present_flag <= 1'b0;
            fade_flag <= 1'b0;
            attempts <= 4'd0;
            training_attempts <= 5'd0;
            skip <= 1'b0;
            fine_count <= 6'd0;
            fine_round <= 4'd0;
            fine_sum0 <= 22'sd0;
            fine_sum1 <= 22'sd0;
            fine_stream_sum <= 23'sd0;
            good_pairs <= 3'd0;
            bad_pairs <= 5'd0;
            misses0 <= 4'd0;
            misses1 <= 4'd0;
            fade <= 1'b0;
            fade_strobes <= 13'd0;
            grace <= 4'd0;
            init_pending <= 1'b0;
            restarted <= 1'b0;
            sync_active <= 1'b0;
            pending <= 8'd0;
            pending_one <= 1'b0;
            strobe_index <= 16'd0;
            clock_lost_seen <= 1'b0;
            second <= 1'b0;
            emit <= 1'b0;
            since_strobe <= 2'd3;
            act <= 1'b0;
            act_strobes <= KEEP;
            act_present <= KEEP;
            act_fade_count <= KEEP;
            act_frames_zero <= 1'b0;
            act_align <= 1'b0;
            act_coarse <= 1'b0;
            act_timing <= 1'b0;
            restart_request <= 1'b0;
            report_request <= 1'b0;
            rf0 <= 32'sd0;
            rf1 <= 32'sd0;
            stream_freq <= 32'd0;
            restart_state <= AGC_SETTLING;
            loss_of_signal <= 1'b0;
        end else begin
            if (since_strobe != 2'd3)
                since_strobe <= since_strobe + 2'd1;

            // requests between items
            clock_lost_seen <= clock_lost;
            if (clock_lost && !clock_lost_seen || host_restart)
                restart_request <= 1'b1;
            if (decoder_report) begin
                report_request <= 1'b1;
                report_good <= decoder_good;
            end
            if (clock_lost)
                loss_of_signal <= 1'b1;

            // the countdown to the frame-end step starts with the estimator's block
            if (est_block_end) begin
                pending <= FRAME_END_DELAY[7:0];
                pending_one <= FRAME_END_DELAY == 1;
            end

            // Act on the last decision: the events, and the stage registers of a state entered.
            // These are read only by the frame-end step, which takes the cleared values in this
            // same cycle.
            act <= 1'b0;
            case (act_strobes)
                ZERO: state_strobes <= 15'd0;
                ONE: state_strobes <= 15'd1;
                PLUS: state_strobes <= strobes_plus;
                default: ;
            endcase
            settle_flag <= flag_next(act_strobes, settle_flag, settle_below, AGC_SETTLE <= 1, AGC_SETTLE <= 2);
            timing_flag <= flag_next(act_strobes, timing_flag, timing_below, TIMING_SETTLE <= 1, TIMING_SETTLE <= 2);
            decoder_flag <= flag_next(act_strobes, decoder_flag, decoder_below, DECODER_TIMEOUT <= 1, DECODER_TIMEOUT <= 2);
            case (act_present)
                ZERO: present_run <= 9'd0;
                ONE: present_run <= 9'd1;
                PLUS: present_run <= present_plus;
                default: ;
            endcase
            present_flag <= flag_next(act_present, present_flag, present_below, PRESENT_RUN <= 1, PRESENT_RUN <= 2);
            case (act_fade_count)
                ZERO: fade_strobes <= 13'd0;
                ONE: fade_strobes <= 13'd1;
                PLUS: fade_strobes <= fade_plus;
                default: ;
            endcase
            fade_flag <= flag_next(act_fade_count, fade_flag, fade_below, LOS_STROBES <= 0, LOS_STROBES <= 1);
            if (act) begin
                events <= act_events;
                if (act_events[2])
                    restarted <= 1'b1;
                if (act_events[0])
                    loss_of_signal <= 1'b1;
                if (act_frames_zero)
                    state_frames <= 8'd0;
                if (act_align)
                    training_attempts <= 5'd0;
                if (act_coarse) begin
                    skip <= 1'b1;
                    fine_count <= 6'd0;
                    fine_round <= 4'd0;
                    fine_sum0 <= 22'sd0;
                    fine_sum1 <= 22'sd0;
                    fine_stream_sum <= 23'sd0;
                end
                if (act_timing) begin
                    sync_arm <= 1'b1;
                    sync_arm_strobe <= strobe_index + TIMING_SETTLE;
                    loss_of_signal <= 1'b0;
                end
            end

            // Decide a request or an item: the state, its counters and the fade now, the rest in
            // the act cycle
            act_events <= 7'd0;
            act_strobes <= KEEP;
            act_present <= KEEP;
            act_fade_count <= KEEP;
            act_frames_zero <= 1'b0;
            act_align <= 1'b0;
            act_coarse <= 1'b0;
            act_timing <= 1'b0;
            if (take_request) begin
                act <= 1'b1;
                if (restart_request)
                    restart_request <= 1'b0;
                else
                    report_request <= 1'b0;
                if (!manual_decide && (restart_request || report_restart)) begin
                    act_events[2] <= 1'b1;
                    act_events[6] <= !restart_request;
                    act_frames_zero <= 1'b1;
                    restart_state <= state;
                    state <= AGC_SETTLING;
                    state_strobes <= 15'd0;
                    settle_flag <= 1'b0;
                    timing_flag <= 1'b0;
                    decoder_flag <= 1'b0;
                    present_run <= 9'd0;
                    present_flag <= 1'b0;
                    attempts <= 4'd0;
                    fade <= 1'b0;
                    fade_strobes <= 13'd0;
                    fade_flag <= 1'b0;
                    grace <= 4'd0;
                    sync_active <= 1'b0;
                    sync_stop <= 1'b1;
                end
                if (!manual_decide && !restart_request && in_decision) begin
                    good_pairs <= &report_good ? good_pairs + 3'd1 : 3'd0;
                    if (&report_good && good_pairs + 3'd1 >= DECODER_LOCK) begin
                        act_events[1] <= 1'b1;
                        act_frames_zero <= 1'b1;
                        state <= LOCKED;
                        state_strobes <= 15'd0;
                        settle_flag <= 1'b0;
                        timing_flag <= 1'b0;
                        decoder_flag <= 1'b0;
                        bad_pairs <= 5'd0;
                        misses0 <= 4'd0;
                        misses1 <= 4'd0;
                    end
                end
                if (!manual_decide && !restart_request && state == LOCKED && !fade && grace == 4'd0)
                    bad_pairs <= &report_good ? 5'd0 : bad_pairs + 5'd1;
            end else if (take_item) begin
                act <= 1'b1;
                // the slip only while the model's frame sync runs
                if (sync_active && !manual_decide && item_confirmed && !item_failed && item_slip != 5'sd0) begin
                    slip_valid <= 1'b1;
                    slip <= item_slip;
                end
                act_events <= {1'b0, n_frame_loss, n_search_failure, n_fade_start, n_restart, 1'b0, n_los};
                act_frames_zero <= n_restart || n_enter_align || n_enter_coarse || n_enter_timing || n_enter_search ||
                                   n_enter_decision;
                act_align <= n_enter_align;
                act_coarse <= n_enter_coarse;
                act_timing <= n_enter_timing;
                if (n_fade_start || n_fade_end || n_enter_coarse)
                    est_invalidate <= 1'b1;
                if (n_fade_end)
                    grace <= FADE_GRACE;
                attempts <= n_attempts;
                misses0 <= n_misses0;
                misses1 <= n_misses1;
                act_present <= present_select;
                fade <= n_fade;
                act_fade_count <= fade_select;
                state <= n_state;
                act_strobes <= strobes_select;
                if (n_enter_search)
                    sync_active <= 1'b1;
                if (n_enter_decision)
                    good_pairs <= 3'd0;
                if (n_restart) begin
                    restart_state <= state;
                    grace <= 4'd0;
                    sync_active <= 1'b0;
                    sync_stop <= 1'b1;
                end
                if (item_strobe)
                    second <= 1'b1;
            end else if (second) begin
                second <= 1'b0;
                since_strobe <= 2'd0;

                // frame-end step
                if (pending > 8'd1) begin
                    pending <= pending - 8'd1;
                    pending_one <= pending == 8'd2;
                end
                late <= pending_one && !prep_ready;
                if (pending_one && !manual_step) begin
                    pending <= 8'd0;
                    pending_one <= 1'b0;
                    state_frames <= frames_next;
                    if (grace != 4'd0 && !fade)
                        grace <= grace - 4'd1;
                    // a state that this strobe's decision entered, then the decisions made on
                    // the state before it
                    if (tracking) begin
                        rf0 <= cand_rf0;
                        rf1 <= cand_rf1;
                    end
                    if (act_coarse || !act_frames_zero && end_coarse_skip) begin
                        skip <= 1'b0;
                        est_start_coarse <= 1'b1;
                    end
                    if (!act_frames_zero) begin
                        if (end_coarse_apply) begin
                            rf0 <= cand_rf0;
                            rf1 <= cand_rf1;
                            stream_freq <= cand_sf;
                            enter(FINE);
                        end
                        if (end_fine_skip)
                            skip <= 1'b0;
                        if (end_fine_add) begin
                            fine_sum0 <= cand_sum0;
                            fine_sum1 <= cand_sum1;
                            fine_stream_sum <= cand_stream_sum;
                            fine_count <= fine_count + 6'd1;
                        end
                        if (end_fine_apply) begin
                            rf0 <= cand_rf0;
                            rf1 <= cand_rf1;
                            stream_freq <= cand_sf;
                            fine_sum0 <= 22'sd0;
                            fine_sum1 <= 22'sd0;
                            fine_stream_sum <= 23'sd0;
                            fine_count <= 6'd0;
                            skip <= 1'b1;
                            if (cand_close) begin
                                saved_rf0 <= cand_rf0;
                                saved_rf1 <= cand_rf1;
                                saved_sf <= cand_sf;
                                enter(TRAINING);
                            end else if (round_last) begin
                                enter(COARSE);
                            end else begin
                                fine_round <= fine_round + 4'd1;
                            end
                        end
                        if (end_training)
                            enter(CARRIER_LOCK);
                        if (end_timeout) begin
                            rf0 <= cand_rf0_alias;
                            rf1 <= cand_rf1_alias;
                            stream_freq <= cand_sf;
                            if (attempts_more) begin
                                training_attempts <= training_attempts + 5'd1;
                                enter(TRAINING);
                            end else begin
                                restart();
                            end
                        end
                    end
                end

                // the strobe's outputs, the state-dependent ones in the next cycle
                emit <= 1'b1;
                sym_x0r <= x0r;
                sym_x0i <= x0i;
                sym_x1r <= x1r;
                sym_x1i <= x1i;
                sym_pos_valid <= position_valid;
                sym_pos <= held_pos;
                sym_upd <= position_valid && held_pos[1:0] == 2'b00;
                sym_index <= strobe_index;
                strobe_index <= strobe_index + 16'd1;
            end

            // Outputs of the strobe whose second half ended: state, reference mode and the unmixer
            // controls after its frame-end step. A restart decided in this same cycle acts in the
            // next and belongs to the next strobe.
            if (emit) begin
                sym_valid <= 1'b1;
                sym_init <= manual_step ? setting_init : init_pending && state >= TRAINING;
                sym_enable <= manual_step ? setting_enable : state >= TRAINING && !fade;
                sym_fade <= fade;
                sym_mode <= manual_step ? setting_mode : state < TRAINING || fade ? 2'd0 : state >= CARRIER_LOCK ? 2'd2 : 2'd1;
                sym_clear <= restarted || !manual_step && init_pending && state >= TRAINING;
                sym_decode <= state >= DECISION;
                if (init_pending && state >= TRAINING && !manual_step)
                    init_pending <= 1'b0;
                restarted <= 1'b0;
            end
        end
    end

    assign next_index = strobe_index;

endmodule
