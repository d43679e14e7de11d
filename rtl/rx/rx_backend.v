// Receive back end: frame sync, frequency estimation, acquisition control, stream rotators and
// carrier loops of both streams
//
// The frame sync runs on the T/2 outputs of the front end as they come, and its steps queue for
// the controller, which also takes each strobe's FIR outputs and fade flags from queues. The
// controller hands every strobe to the unmixer, and the unmixer's outputs come back through the
// stream rotators and the carrier loops. The references return to the unmixer eight strobes later
// from a ring, and the carrier locks reach the controller from a ring as well.

module rx_backend #(
    parameter FRAME_END_DELAY = 160,
    parameter [31:0] FADE_ON = 32'd16777216,
    parameter [31:0] FADE_OFF = 32'd33554432,
    parameter [18:0] AGC_PRESENT = 19'd458752
) (
    input  wire               clk,
    input  wire               rst,

    // front end, every T/2 output; power and gain register of the on-time AGC output on strobes
    input  wire               fe_valid,
    input  wire               fe_strobe,
    input  wire signed [15:0] fe_z0r,
    input  wire signed [15:0] fe_z0i,
    input  wire signed [15:0] fe_z1r,
    input  wire signed [15:0] fe_z1i,
    input  wire        [31:0] fe_power0,
    input  wire        [31:0] fe_power1,
    input  wire        [18:0] fe_gain0,
    input  wire        [18:0] fe_gain1,

    // dispersion FIRs, one pair per strobe
    input  wire               fir_valid,
    input  wire signed [15:0] fir_x0r,
    input  wire signed [15:0] fir_x0i,
    input  wire signed [15:0] fir_x1r,
    input  wire signed [15:0] fir_x1i,

    // front-end control
    output wire signed [31:0] fe_rf0,
    output wire signed [31:0] fe_rf1,
    output wire               fe_agc_settle,
    output wire               fe_agc_hold,
    output wire               fe_timing_hold,
    output wire               fe_timing_track,
    output wire               fe_timing_both,
    output wire               fe_slip_valid,
    output wire signed [4:0]  fe_slip,

    // unmixer
    output wire               um_sym_valid,
    output wire               um_sym_upd,
    output wire signed [15:0] um_x1r,
    output wire signed [15:0] um_x1i,
    output wire signed [15:0] um_x2r,
    output wire signed [15:0] um_x2i,
    output wire               um_init,
    output wire               um_enable,
    output wire               um_sym_first,
    output wire               um_fade,
    output wire               um_ref_valid,
    output wire signed [15:0] um_ref1r,
    output wire signed [15:0] um_ref1i,
    output wire signed [15:0] um_ref2r,
    output wire signed [15:0] um_ref2i,
    input  wire               um_y_valid,
    input  wire signed [15:0] um_y1r,
    input  wire signed [15:0] um_y1i,
    input  wire signed [15:0] um_y2r,
    input  wire signed [15:0] um_y2i,

    // host
    input  wire        [15:0] cfg_carrier_gain,   // kp, ki, kp_pilot, ki_pilot from bit 0
    input  wire        [15:0] cfg_lock_on,
    input  wire        [15:0] cfg_lock_off,
    input  wire               manual,
    input  wire        [1:0]  manual_mode,
    input  wire               manual_enable,
    input  wire               manual_init,
    input  wire               host_restart,
    input  wire               clock_lost,
    input  wire               decoder_report,
    input  wire        [1:0]  decoder_good,

    // demapper outputs of both streams, per strobe
    output wire               sym_out_valid,
    output wire        [5:0]  sym_bits0,
    output wire        [5:0]  sym_bits1,
    output wire               sym_pos_valid,
    output wire        [8:0]  sym_pos,
    output wire               sym_decode,

    // status
    output wire        [3:0]  acq_state,
    output wire        [3:0]  acq_restart_state,
    output wire               acq_fade,
    output wire               loss_of_signal,
    output wire        [1:0]  carrier_locked,
    output wire        [6:0]  acq_events,
    output wire        [31:0] stream_freq,
    output wire               idle,
    output wire               error
);

    // ------------------------------------------------------------------
    // Reset copies
    // ------------------------------------------------------------------
    // Each part of the back end takes its own registered copy of the reset, so that no reset net
    // crosses the unit. Every part leaves reset in the same cycle, one after the port. The keep
    // attribute on each process stops synthesis from merging the copies.
    reg rst_sync, rst_fade, rst_control, rst_estimator, rst_ring, rst_rotate0, rst_rotate1, rst_carrier0, rst_carrier1;

    (* keep *) always @(posedge clk) rst_sync <= rst;
    (* keep *) always @(posedge clk) rst_fade <= rst;
    (* keep *) always @(posedge clk) rst_control <= rst;
    (* keep *) always @(posedge clk) rst_estimator <= rst;
    (* keep *) always @(posedge clk) rst_ring <= rst;
    (* keep *) always @(posedge clk) rst_rotate0 <= rst;
    (* keep *) always @(posedge clk) rst_rotate1 <= rst;
    (* keep *) always @(posedge clk) rst_carrier0 <= rst;
    (* keep *) always @(posedge clk) rst_carrier1 <= rst;

    // ------------------------------------------------------------------
    // Frame sync and its queue of steps with events or strobes
    // ------------------------------------------------------------------
    wire               arm, stop;
    wire        [15:0] arm_strobe;
    wire               step_valid, step_strobe, failed, confirmed, aligned, check_done, step_pos_valid;
    wire signed [4:0]  slip;
    wire        [1:0]  check_hit;
    wire        [8:0]  step_pos;
    wire        [2:0]  sync_phase;

    frame_sync sync (
        .clk(clk), .rst(rst_sync),
        .in_valid(fe_valid), .in_strobe(fe_strobe),
        .z0r(fe_z0r), .z0i(fe_z0i), .z1r(fe_z1r), .z1i(fe_z1i),
        .arm(arm), .arm_strobe(arm_strobe), .stop(stop),
        .step_valid(step_valid), .step_strobe(step_strobe), .failed(failed), .confirmed(confirmed),
        .slip(slip), .aligned(aligned), .check_done(check_done), .check_hit(check_hit),
        .step_pos_valid(step_pos_valid), .step_pos(step_pos), .step_phase(sync_phase),
        .step_metric0(), .step_metric1());

    // outputs inside the frame sync, for the idle flag
    reg  [4:0] in_flight;

    always @(posedge clk)
        if (rst_sync)
            in_flight <= 5'd0;
        else if (fe_valid != step_valid)
            in_flight <= fe_valid ? in_flight + 5'd1 : in_flight - 5'd1;

    wire        item_valid, item_take, item_overflow;
    wire [21:0] item;
    wire        step_events = failed || confirmed || aligned || check_done;

    acquisition_queue #(.WIDTH(22), .DEPTH_BITS(4)) items (
        .clk(clk), .rst(rst_sync),
        .push(step_valid && (step_strobe || step_events)),
        .push_data({step_strobe, failed, confirmed, slip, aligned, check_done, check_hit, step_pos_valid, step_pos}),
        .take(item_take), .valid(item_valid), .data(item), .overflow(item_overflow));

    // ------------------------------------------------------------------
    // Fade detector and signal presence per strobe, in strobe order
    // ------------------------------------------------------------------
    // F_b += (P - F_b) >> 4 on the on-time AGC output's power; a fade starts below FADE_ON on
    // either branch and ends at or above FADE_OFF on both.
    reg         [31:0] average0, average1;
    reg                fade_step, fade_add;
    reg  signed [32:0] fade_delta0, fade_delta1;
    reg                gain_low;
    wire signed [32:0] delta0 = $signed({1'b0, fe_power0}) - $signed({1'b0, average0});
    wire signed [32:0] delta1 = $signed({1'b0, fe_power1}) - $signed({1'b0, average1});
    wire signed [32:0] fade_step0 = fade_delta0 >>> 4;
    wire signed [32:0] fade_step1 = fade_delta1 >>> 4;
    wire        [31:0] next_average0 = average0 + fade_step0[31:0];
    wire        [31:0] next_average1 = average1 + fade_step1[31:0];

    always @(posedge clk) begin
        fade_step <= fe_valid && fe_strobe && !rst_fade;
        fade_add <= fade_step && !rst_fade;
        if (fe_valid && fe_strobe) begin
            fade_delta0 <= delta0;
            fade_delta1 <= delta1;
            gain_low <= fe_gain0 < AGC_PRESENT && fe_gain1 < AGC_PRESENT;
        end
        if (rst_fade) begin
            average0 <= 32'd0;
            average1 <= 32'd0;
        end else if (fade_step) begin
            average0 <= next_average0;
            average1 <= next_average1;
        end
    end

    wire       flags_valid, flags_overflow;
    wire [2:0] flags;
    wire       strobe_take;

    acquisition_queue #(.WIDTH(3), .DEPTH_BITS(4)) fade_flags (
        .clk(clk), .rst(rst_fade),
        .push(fade_add),
        .push_data({average0 < FADE_ON || average1 < FADE_ON, average0 >= FADE_OFF && average1 >= FADE_OFF, gain_low}),
        .take(strobe_take), .valid(flags_valid), .data(flags), .overflow(flags_overflow));

    wire        x_valid, x_overflow;
    wire [63:0] x_head;

    acquisition_queue #(.WIDTH(64), .DEPTH_BITS(3)) fir_outputs (
        .clk(clk), .rst(rst_fade),
        .push(fir_valid), .push_data({fir_x0r, fir_x0i, fir_x1r, fir_x1i}),
        .take(strobe_take), .valid(x_valid), .data(x_head), .overflow(x_overflow));

    // The FIR outputs and flags of a strobe leave their queues in the cycle after the controller
    // takes the strobe, which keeps the queues off the controller's take decision. The next strobe
    // comes two cycles later at the earliest.
    reg strobe_taken;

    always @(posedge clk)
        strobe_taken <= item_take && item[21] && !rst_fade;

    assign strobe_take = strobe_taken;

    // ------------------------------------------------------------------
    // Controller and estimator
    // ------------------------------------------------------------------
    wire               est_strobe, est_pos_valid, est_start_coarse, est_invalidate;
    wire        [8:0]  est_pos;
    wire signed [15:0] est_x0r, est_x0i, est_x1r, est_x1i;
    wire               est_block_end, est_busy, est_fine_valid;
    wire        [6:0]  est_coarse_count;
    wire        [63:0] est_coarse_angles;
    wire signed [16:0] est_fine_step0, est_fine_step1;
    wire signed [17:0] est_fine_stream;

    wire               sym_valid, sym_upd, sym_init, sym_enable, sym_fade, sym_pos_valid_c, sym_clear, strobe_decode;
    wire        [1:0]  sym_mode;
    wire        [8:0]  sym_pos_c;
    wire       [15:0]  sym_index, next_index;
    wire signed [15:0] sym_x0r, sym_x0i, sym_x1r, sym_x1i;
    wire        [3:0]  state;
    wire               locked_for_controller, control_idle, late;

    acquisition #(.FRAME_END_DELAY(FRAME_END_DELAY)) control (
        .clk(clk), .rst(rst_control),
        .item_valid(item_valid), .item_take(item_take),
        .item_strobe(item[21]), .item_failed(item[20]), .item_confirmed(item[19]), .item_slip(item[18:14]),
        .item_aligned(item[13]), .item_check(item[12]), .item_hit(item[11:10]),
        .item_pos_valid(item[9]), .item_pos(item[8:0]),
        .fade_low(flags[2]), .fade_high(flags[1]), .present(flags[0]),
        .x_valid(x_valid && flags_valid),
        .x0r(x_head[63:48]), .x0i(x_head[47:32]), .x1r(x_head[31:16]), .x1i(x_head[15:0]),
        .carrier_locked(locked_for_controller),
        .clock_lost(clock_lost), .host_restart(host_restart),
        .decoder_report(decoder_report), .decoder_good(decoder_good), .idle(control_idle),
        .manual(manual), .manual_mode(manual_mode), .manual_enable(manual_enable), .manual_init(manual_init),
        .sync_arm(arm), .sync_arm_strobe(arm_strobe), .sync_stop(stop),
        .slip_valid(fe_slip_valid), .slip(fe_slip),
        .est_strobe(est_strobe), .est_pos_valid(est_pos_valid), .est_pos(est_pos),
        .est_x0r(est_x0r), .est_x0i(est_x0i), .est_x1r(est_x1r), .est_x1i(est_x1i),
        .est_start_coarse(est_start_coarse), .est_invalidate(est_invalidate),
        .est_block_end(est_block_end), .est_busy(est_busy), .est_coarse_count(est_coarse_count),
        .est_coarse_angles(est_coarse_angles), .est_fine_valid(est_fine_valid),
        .est_fine_step0(est_fine_step0), .est_fine_step1(est_fine_step1), .est_fine_stream(est_fine_stream),
        .sym_valid(sym_valid), .sym_x0r(sym_x0r), .sym_x0i(sym_x0i), .sym_x1r(sym_x1r), .sym_x1i(sym_x1i),
        .sym_upd(sym_upd), .sym_init(sym_init), .sym_enable(sym_enable), .sym_fade(sym_fade), .sym_mode(sym_mode),
        .sym_pos_valid(sym_pos_valid_c), .sym_pos(sym_pos_c), .sym_clear(sym_clear), .sym_decode(strobe_decode),
        .sym_index(sym_index), .next_index(next_index),
        .stream_freq(stream_freq), .rf0(fe_rf0), .rf1(fe_rf1),
        .agc_settle(fe_agc_settle), .agc_hold(fe_agc_hold), .timing_hold(fe_timing_hold),
        .timing_track(fe_timing_track), .timing_both(fe_timing_both),
        .state(state), .restart_state(acq_restart_state), .fade(acq_fade), .loss_of_signal(loss_of_signal),
        .events(acq_events), .late(late));

    assign acq_state = state;
    assign idle = control_idle && in_flight == 5'd0;

    freq_est estimator (
        .clk(clk), .rst(rst_estimator),
        .strobe(est_strobe), .pos_valid(est_pos_valid), .pos(est_pos),
        .x0r(est_x0r), .x0i(est_x0i), .x1r(est_x1r), .x1i(est_x1i),
        .start_coarse(est_start_coarse), .invalidate(est_invalidate), .prediction(stream_freq),
        .coarse_needed(7'd64),
        .block_end(est_block_end), .busy(est_busy), .coarse_count(est_coarse_count),
        .coarse_angles(est_coarse_angles), .fine_valid(est_fine_valid),
        .fine_step0(est_fine_step0), .fine_step1(est_fine_step1), .fine_stream(est_fine_stream));

    // ------------------------------------------------------------------
    // References and carrier locks, eight strobes back
    // ------------------------------------------------------------------
    // A restart or an unmixer init invalidates the references of the eight strobes before it,
    // including those still in the carrier pipeline, as the model clears its reference line.
    reg  [63:0] ref_ring [0:15];
    reg  [15:0] ref_ring_valid;
    reg  [15:0] lock_ring;
    reg   [3:0] ref_blocked;
    reg         um_valid_q, um_upd_q, um_init_q, um_enable_q, um_first_q, um_fade_q, um_ref_valid_q;
    reg  [63:0] um_x_q, um_ref_q;
    wire  [3:0] read_slot = sym_index[3:0] - 4'd8;
    wire        strobe_clear = sym_clear;
    reg         primed;

    always @(posedge clk) begin
        um_valid_q <= sym_valid && !rst_ring;
        if (sym_valid) begin
            um_upd_q <= sym_upd;
            um_init_q <= sym_init;
            um_enable_q <= sym_enable;
            um_first_q <= sym_pos_valid_c && sym_pos_c == 9'd0;
            um_fade_q <= sym_fade;
            um_x_q <= {sym_x0r, sym_x0i, sym_x1r, sym_x1i};
            um_ref_q <= ref_ring[read_slot];
            um_ref_valid_q <= ref_ring_valid[read_slot] && ref_blocked == 4'd0 && !strobe_clear && (sym_index[3] || primed);
        end
        // eight strobes taken since reset, which the 16-bit strobe index cannot tell after it wraps
        if (rst_ring)
            primed <= 1'b0;
        else if (next_index[3])
            primed <= 1'b1;
        if (rst_ring)
            ref_blocked <= 4'd0;
        else if (sym_valid)
            ref_blocked <= strobe_clear ? 4'd7 : ref_blocked != 4'd0 ? ref_blocked - 4'd1 : 4'd0;
    end

    assign um_sym_valid = um_valid_q;
    assign um_sym_upd = um_upd_q;
    assign um_init = um_init_q;
    assign um_enable = um_enable_q;
    assign um_sym_first = um_first_q;
    assign um_fade = um_fade_q;
    assign {um_x1r, um_x1i, um_x2r, um_x2i} = um_x_q;
    assign um_ref_valid = um_ref_valid_q;
    assign {um_ref1r, um_ref1i, um_ref2r, um_ref2i} = um_ref_q;

    assign locked_for_controller = (next_index[3] || primed) && lock_ring[next_index[3:0] - 4'd8];

    // ------------------------------------------------------------------
    // Carrier side: the strobe's carrier controls wait for the unmixer's output
    // ------------------------------------------------------------------
    wire        info_valid, info_overflow;
    wire [45:0] info;

    acquisition_queue #(.WIDTH(46), .DEPTH_BITS(3)) carrier_info (
        .clk(clk), .rst(rst_ring),
        .push(sym_valid),
        .push_data({sym_mode, sym_pos_valid_c, sym_pos_c, sym_clear, strobe_decode, stream_freq}),
        .take(um_y_valid), .valid(info_valid), .data(info), .overflow(info_overflow));

    wire [31:0] freq0 = info[31:0];
    wire [31:0] freq1 = -info[31:0];

    // mode, position, clear and decode flag follow the rotator's five cycles
    reg [13:0] rotate_info [1:5];
    integer k, m;

    always @(posedge clk) begin
        rotate_info[1] <= info[45:32];
        for (k = 2; k <= 5; k = k + 1)
            rotate_info[k] <= rotate_info[k - 1];
    end

    wire               rot_valid0, rot_valid1;
    wire signed [15:0] rot0r, rot0i, rot1r, rot1i;
    wire               ref_back0, ref_back1;
    wire               ref_tag0, ref_tag1;
    wire signed [15:0] back0r, back0i, back1r, back1i;

    wire               c_valid0, c_valid1, c_ref_valid0, c_ref_valid1, c_locked0, c_locked1;
    wire signed [15:0] c_z0r, c_z0i, c_z1r, c_z1i, c_ref0r, c_ref0i, c_ref1r, c_ref1i;
    wire        [5:0]  c_bits0, c_bits1;
    wire       [15:0]  c_phase0, c_phase1;

    stream_rot #(.TAG_BITS(1)) rotate0 (
        .clk(clk), .rst(rst_rotate0), .sym_valid(um_y_valid), .sym_clear(info[33]), .sym_freq(freq0),
        .yr(um_y1r), .yi(um_y1i), .out_valid(rot_valid0), .outr(rot0r), .outi(rot0i),
        .ref_valid(c_valid0), .ref_tag(c_ref_valid0), .refr(c_ref0r), .refi(c_ref0i),
        .ref_out_valid(ref_back0), .ref_out_tag(ref_tag0), .ref_outr(back0r), .ref_outi(back0i));

    stream_rot #(.TAG_BITS(1)) rotate1 (
        .clk(clk), .rst(rst_rotate1), .sym_valid(um_y_valid), .sym_clear(info[33]), .sym_freq(freq1),
        .yr(um_y2r), .yi(um_y2i), .out_valid(rot_valid1), .outr(rot1r), .outi(rot1i),
        .ref_valid(c_valid1), .ref_tag(c_ref_valid1), .refr(c_ref1r), .refi(c_ref1i),
        .ref_out_valid(ref_back1), .ref_out_tag(ref_tag1), .ref_outr(back1r), .ref_outi(back1i));

    wire [1:0] rot_mode = rotate_info[5][13:12];
    wire       rot_pos_valid = rotate_info[5][11];
    wire [8:0] rot_pos = rotate_info[5][10:2];
    wire       rot_clear = rotate_info[5][1];

    // Carrier gains are taken at a carrier strobe in hold mode behind two more, so that no active
    // symbol still in a loop's pipeline sees the change. Each carrier keeps its own copy.
    reg [15:0] carrier_gain0, lock_on0, lock_off0, carrier_gain1, lock_on1, lock_off1;
    reg  [1:0] held_before;
    wire       settings_due = rot_valid0 && rot_mode == 2'd0 && held_before == 2'b11;

    always @(posedge clk)
        if (rst_carrier0)
            held_before <= 2'b00;
        else if (rot_valid0)
            held_before <= {held_before[0], rot_mode == 2'd0};

    (* keep *) always @(posedge clk)
        if (rst_carrier0 || settings_due) begin
            carrier_gain0 <= cfg_carrier_gain;
            lock_on0 <= cfg_lock_on;
            lock_off0 <= cfg_lock_off;
        end

    (* keep *) always @(posedge clk)
        if (rst_carrier1 || settings_due) begin
            carrier_gain1 <= cfg_carrier_gain;
            lock_on1 <= cfg_lock_on;
            lock_off1 <= cfg_lock_off;
        end

    carrier #(.STREAM(0)) carrier0 (
        .clk(clk), .rst(rst_carrier0), .cfg_mode(rot_mode),
        .cfg_kp(carrier_gain0[3:0]), .cfg_ki(carrier_gain0[7:4]), .cfg_kp_pilot(carrier_gain0[11:8]),
        .cfg_ki_pilot(carrier_gain0[15:12]), .cfg_lock_on(lock_on0), .cfg_lock_off(lock_off0),
        .sym_valid(rot_valid0), .sym_clear(rot_clear), .yr(rot0r), .yi(rot0i),
        .pos_valid(rot_pos_valid), .pos(rot_pos),
        .out_valid(c_valid0), .zr(c_z0r), .zi(c_z0i), .bits(c_bits0), .ref_valid(c_ref_valid0),
        .refr(c_ref0r), .refi(c_ref0i), .phase(c_phase0), .locked(c_locked0));

    carrier #(.STREAM(1)) carrier1 (
        .clk(clk), .rst(rst_carrier1), .cfg_mode(rot_mode),
        .cfg_kp(carrier_gain1[3:0]), .cfg_ki(carrier_gain1[7:4]), .cfg_kp_pilot(carrier_gain1[11:8]),
        .cfg_ki_pilot(carrier_gain1[15:12]), .cfg_lock_on(lock_on1), .cfg_lock_off(lock_off1),
        .sym_valid(rot_valid1), .sym_clear(rot_clear), .yr(rot1r), .yi(rot1i),
        .pos_valid(rot_pos_valid), .pos(rot_pos),
        .out_valid(c_valid1), .zr(c_z1r), .zi(c_z1i), .bits(c_bits1), .ref_valid(c_ref_valid1),
        .refr(c_ref1r), .refi(c_ref1i), .phase(c_phase1), .locked(c_locked1));

    // symbol order of the carrier outputs and the rings
    reg  [3:0] carrier_count, back_count;
    reg  [3:0] lock_slot [1:2];
    reg  [1:0] lock_due;

    always @(posedge clk) begin
        lock_due <= {lock_due[0], c_valid0 && !rst_ring};
        lock_slot[1] <= carrier_count;
        lock_slot[2] <= lock_slot[1];
        if (rst_ring) begin
            carrier_count <= 4'd0;
            back_count <= 4'd0;
            ref_ring_valid <= 16'd0;
            lock_ring <= 16'd0;
        end else begin
            if (c_valid0)
                carrier_count <= carrier_count + 4'd1;
            if (ref_back0 && ref_back1) begin
                back_count <= back_count + 4'd1;
                ref_ring[back_count] <= {back0r, back0i, back1r, back1i};
                ref_ring_valid[back_count] <= ref_tag0 && ref_tag1;
            end
            if (lock_due[1])
                lock_ring[lock_slot[2]] <= c_locked0 && c_locked1;
        end
    end

    assign carrier_locked = {c_locked1, c_locked0};

    // demapper outputs with the strobe's position and decode flag, which ride along from the info
    reg  [11:0] out_info [1:6];

    always @(posedge clk) begin
        out_info[1] <= {rotate_info[5][11:2], rotate_info[5][0], 1'b0};
        for (m = 2; m <= 6; m = m + 1)
            out_info[m] <= out_info[m - 1];
    end

    assign sym_out_valid = c_valid0;
    assign sym_bits0 = c_bits0;
    assign sym_bits1 = c_bits1;
    assign sym_pos_valid = out_info[6][11];
    assign sym_pos = out_info[6][10:2];
    assign sym_decode = out_info[6][1];

    // overflow of a queue, a y without its strobe or a late frame-end step, held until reset
    reg error_held;

    always @(posedge clk)
        if (rst_ring)
            error_held <= 1'b0;
        else if (item_overflow || flags_overflow || x_overflow || info_overflow || !info_valid && um_y_valid || late)
            error_held <= 1'b1;

    assign error = error_held;

endmodule
