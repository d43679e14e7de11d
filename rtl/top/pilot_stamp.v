// Pilot time stamps of the receive frames for the egress, in its time base of 125 ps units
//
// A phase tracker follows the clk_adc0 cycle count, which arrives as a 3-bit Gray count and a
// parity taken on the falling clk_adc0 edge, so five clk_sys samples cut the clk_adc0 cycle
// into tenths (1 ns bins). Every pair read from the sample FIFOs gets the clk_sys time at which
// its branch-0 sample was written, less the sample's lag. Counting the front end's outputs and
// the wraps of their mu gives the index of the pair each output interpolates from, so the
// on-time output of the strobe whose symbol is frame position 0 is stamped with that pair's
// write time plus mu sample periods. A second-order loop smooths the stamps over about 32
// frames, and the egress gets the stamp of the frame two frames before the one whose bytes
// enter the decoders, the frame its pair left the deinterleaver in.
module pilot_stamp (
    input  wire        clk,
    input  wire        rst,

    // clk_adc0 cycle count, Gray code and falling-edge parity in clk_adc0, and the clock
    // detector of clk_adc0
    input  wire [2:0]  cycle_gray,
    input  wire        cycle_parity,
    input  wire        clock_present,

    // pairs read from the sample FIFOs
    input  wire        fifo_running,
    input  wire        pop,
    input  wire [11:0] pop_cycle,
    input  wire [1:0]  pop_lag,

    // front-end outputs, and the demapped symbols with their frame positions
    input  wire        z_valid,
    input  wire        z_strobe,
    input  wire [15:0] mu,
    input  wire        symbol_valid,
    input  wire        position_valid,
    input  wire [8:0]  position,

    // egress
    input  wire [31:0] time_now,
    input  wire        frame_bytes,
    output reg  [31:0] stamp,
    output reg         locked
);
    localparam FRACTION = 16;
    localparam TRACK = 24;
    localparam [35:0] RATE = 36'd13421773;       // 0.8 clk_adc0 cycles per clk_sys cycle
    localparam [47:0] FRAME = 48'd71200 << 16;   // 8.9 us in 125 ps units, 16 fraction bits

    // Phase tracker of clk_adc0
    (* async_reg = "true" *) reg [2:0] gray_first;
    (* async_reg = "true" *) reg [2:0] gray_second;
    (* async_reg = "true" *) reg parity_first;
    (* async_reg = "true" *) reg parity_second;
    reg [2:0] count;
    reg parity;

    always @(posedge clk) begin
        gray_first <= cycle_gray;
        gray_second <= gray_first;
        parity_first <= cycle_parity;
        parity_second <= parity_first;
        count <= {gray_second[2], ^gray_second[2:1], ^gray_second};
        parity <= parity_second;
    end

    // The parity matches the count from the falling edge in the middle of the count's cycle on
    wire late_half = ~(count[0] ^ parity);

    // Estimate of the count, 12 integer and 24 fraction bits, and its rate per cycle. The rate
    // needs the 24 bits, because the integral gain of 2^-17 would truncate every error below
    // two cycles to 0 or -1 with 16, and so pull the estimate behind the count.
    reg [35:0] estimate;
    reg [35:0] rate;
    reg [1:0] gear;
    reg [8:0] gear_count;
    reg tracking;
    reg signed [35:0] error;

    // error to the middle of the sampled half cycle, wrapped into +-4 cycles
    wire [TRACK+2:0] target = {count, late_half, 1'b1, {TRACK-2{1'b0}}};
    wire [TRACK+2:0] difference = target - estimate[TRACK+2:0];

    always @(posedge clk)
        error <= {{9{difference[TRACK+2]}}, difference};

    reg signed [35:0] proportional;
    reg signed [35:0] integral;

    always @*
        case (gear)
            2'd0: begin proportional = error >>> 2; integral = error >>> 5; end
            2'd1: begin proportional = error >>> 4; integral = error >>> 9; end
            2'd2: begin proportional = error >>> 6; integral = error >>> 13; end
            default: begin proportional = error >>> 8; integral = error >>> 17; end
        endcase

    // The integer part above bit 2 is set from the first pair after the FIFOs start. That pair
    // is read two to four cycles after its write, and the estimate lags the count by about as
    // much through its synchronizer, so their difference lies near two cycles with the pop
    // registered, and the bits are set to put it within -3 to +4 cycles. A window of 0 to 7 put
    // it eight cycles (80 ns) too high on some restarts.
    reg running_last;
    reg align;
    reg pop_held;
    reg [11:0] pop_cycle_held;
    reg [1:0] pop_lag_held;
    wire [2:0] align_gap = estimate[TRACK+2:TRACK] - pop_cycle_held[2:0];
    wire [11:0] align_count = pop_cycle_held + {9'd0, align_gap} - (align_gap >= 3'd5 ? 12'd8 : 12'd0);

    // The tracker starts again whenever clk_adc0 is away, because its rate would wander off on
    // a count that stands still
    always @(posedge clk)
        if (rst || !clock_present) begin
            estimate <= 36'd0;
            rate <= RATE;
            gear <= 2'd0;
            gear_count <= 9'd0;
            tracking <= 1'b0;
            running_last <= 1'b0;
            align <= 1'b0;
        end else begin
            running_last <= fifo_running;
            if (fifo_running && !running_last)
                align <= 1'b1;
            tracking <= 1'b1;
            estimate <= estimate + rate + (tracking ? proportional : 36'd0);
            if (tracking)
                rate <= rate + integral;
            if (gear != 2'd3) begin
                gear_count <= gear_count + 9'd1;
                if (gear_count == 9'd255) begin
                    gear <= gear + 2'd1;
                    gear_count <= 9'd0;
                end
            end
            if (align && pop_held) begin
                align <= 1'b0;
                estimate[35:TRACK] <= align_count;
            end
        end

    // Write time of each pair: now less (estimate - write cycle) cycles of 80 units, less the
    // lag in bit periods of 20 units, in four steps. The pop is registered first, which moves
    // the estimate and the time together and so changes no write time. Write times and the
    // measured stamps keep 4 fraction bits, because a truncation to whole units there would
    // pass the smoothing loop as a bias of up to 125 ps. Every write time is also taken 50 units
    // (6.25 ns) late, which holds the link latency at its stated value.
    reg [6:0] pop_index;
    reg [6:0] age_index;
    reg age_valid;
    reg [27:0] age;
    reg [31:0] age_now;
    reg [1:0] age_lag;
    // The age is signed, because the tracker lags the count by its synchronizer and a pair read
    // soon after its write can be a fraction of a cycle younger than the estimate
    wire [35:0] age_cycles = {{24{age[27]}}, age[27:FRACTION]};
    wire [35:0] age_fraction = {20'd0, age[FRACTION-1:0]};
    wire [35:0] lag_units = {34'd0, age_lag} * 36'd320 - 36'd800;
    reg [6:0] part_index;
    reg part_valid;
    reg [35:0] part_cycles;
    reg [35:0] part_rest;
    reg [31:0] part_now;
    reg [6:0] delay_index;
    reg delay_valid;
    reg [35:0] delay_units;
    reg [31:0] delay_now;
    // The stamp reads its pair 27 to 39 pairs after the write at the top level, because the
    // time from a strobe to its demapped symbol varies with the back end's queues. With 32
    // entries most reads found the pair 32 on and a few found their own, so single stamps
    // jumped by 400 ns; 128 entries keep every read on its own pair.
    reg [35:0] written [0:127];

    always @(posedge clk) begin
        pop_held <= pop && !rst;
        pop_cycle_held <= pop_cycle;
        pop_lag_held <= pop_lag;

        age_valid <= pop_held && !rst;
        age_index <= pop_index;
        age <= {estimate[35:TRACK] - pop_cycle_held, estimate[TRACK-1:TRACK-FRACTION]};
        age_now <= time_now;
        age_lag <= pop_lag_held;

        part_valid <= age_valid && !rst;
        part_index <= age_index;
        part_now <= age_now;
        part_cycles <= (age_cycles << 10) + (age_cycles << 8);
        part_rest <= ((age_fraction * 36'd80) >> (FRACTION - 4)) + lag_units;

        delay_valid <= part_valid && !rst;
        delay_index <= part_index;
        delay_now <= part_now;
        delay_units <= part_cycles + part_rest;

        if (delay_valid)
            written[delay_index] <= {delay_now, 4'd0} - delay_units;
    end

    always @(posedge clk)
        if (rst) pop_index <= 7'd0;
        else if (pop_held) pop_index <= pop_index + 7'd1;

    // Pair index of each output: one pair per output, two when mu wraps forward, none when it
    // wraps back. The first output after reset interpolates from pair 1 with mu zero.
    reg [15:0] mu_last;
    reg [6:0] output_index;
    reg [4:0] strobe_count;
    reg [6:0] strobe_pair [0:31];
    reg [15:0] strobe_mu [0:31];

    wire [15:0] mu_step = mu - mu_last;
    wire forward = mu < mu_last && mu_step < 16'h8000;
    wire back = mu > mu_last && mu_step >= 16'h8000;
    wire [6:0] this_index = output_index + (forward ? 7'd2 : back ? 7'd0 : 7'd1);

    always @(posedge clk)
        if (rst) begin
            mu_last <= 16'd0;
            output_index <= 7'd0;
            strobe_count <= 5'd0;
        end else if (z_valid) begin
            mu_last <= mu;
            output_index <= this_index;
            if (z_strobe) begin
                strobe_pair[strobe_count] <= this_index;
                strobe_mu[strobe_count] <= mu;
                strobe_count <= strobe_count + 5'd1;
            end
        end

    // The FIR, the unmixer and the carrier loops give one output per strobe, in order, so
    // demapped symbol n belongs to strobe n
    reg [4:0] symbol_count;
    reg take;
    reg [6:0] take_pair;
    reg [15:0] take_mu;

    always @(posedge clk)
        if (rst) begin
            symbol_count <= 5'd0;
            take <= 1'b0;
        end else begin
            take <= 1'b0;
            if (symbol_valid) begin
                symbol_count <= symbol_count + 5'd1;
                take <= position_valid && position == 9'd0;
                take_pair <= strobe_pair[symbol_count];
                take_mu <= strobe_mu[symbol_count];
            end
        end

    reg read_valid;
    reg [35:0] read_time;
    reg [35:0] read_fraction;
    reg measured_valid;
    reg [35:0] measured;

    // Each step holds its value from the take on, because the loop below reads the measured
    // stamp two cycles after it is valid and the back end can deliver the next symbol before
    always @(posedge clk) begin
        read_valid <= take && !rst;
        if (take) begin
            read_time <= written[take_pair];
            read_fraction <= ({20'd0, take_mu} * 36'd100) >> (FRACTION - 4);
        end
        measured_valid <= read_valid && !rst;
        if (read_valid)
            measured <= read_time + read_fraction;
    end

    // Smoothing loop per frame: prediction from the last stamp and the frame period, whose
    // gains narrow after 8 and 32 frames to a damping of 1.0. Frames are 8.9 us apart, so the
    // loop takes one step per cycle: prediction, error, scaled steps and the update. The 16
    // fraction bits keep the floor of each shifted error, which leans to minus, far below what
    // the loop moves. Lock waits for 128 frames, because a bias step of the tracker just before
    // the last narrowing leaves a period error that the final gains take about 100 frames to
    // work off.
    reg [47:0] smoothed;
    reg [47:0] period;
    reg [6:0] frames;
    reg started;
    reg [3:0] step;
    reg [47:0] predicted;
    reg signed [47:0] signed_error;

    // The shifts are taken in signed registers of the full width, so that a negative error
    // stays negative when it is added to the unsigned stamp
    reg signed [47:0] stamp_step;
    reg signed [47:0] period_step;

    always @(posedge clk)
        if (rst || !position_valid) begin
            started <= 1'b0;
            frames <= 7'd0;
            locked <= 1'b0;
            period <= FRAME;
            smoothed <= 48'd0;
            step <= 4'd0;
        end else begin
            step <= {step[2:0], measured_valid && started};
            if (measured_valid && !started) begin
                started <= 1'b1;
                smoothed <= {measured, 12'd0};
            end
            if (step[0]) begin
                predicted <= smoothed + period;
            end
            if (step[1])
                signed_error <= {measured, 12'd0} - predicted;
            if (step[2]) begin
                if (frames < 7'd8) begin
                    stamp_step <= signed_error >>> 1;
                    period_step <= signed_error >>> 2;
                end else if (frames < 7'd32) begin
                    stamp_step <= signed_error >>> 3;
                    period_step <= signed_error >>> 6;
                end else begin
                    stamp_step <= signed_error >>> 4;
                    period_step <= signed_error >>> 10;
                end
            end
            if (step[3]) begin
                if (frames != 7'd127)
                    frames <= frames + 7'd1;
                else
                    locked <= 1'b1;
                smoothed <= predicted + stamp_step;
                period <= period + period_step;
            end
        end

    // stamps of the last three frames, pushed when each frame's first byte reaches the decoders
    reg [31:0] last_frame;
    reg [31:0] frame_before;

    always @(posedge clk)
        if (rst) begin
            last_frame <= 32'd0;
            frame_before <= 32'd0;
            stamp <= 32'd0;
        end else if (frame_bytes) begin
            last_frame <= smoothed[47:16];
            frame_before <= last_frame;
            stamp <= frame_before;
        end
endmodule
