`timescale 1ns/1ps
// Acquisition controller: a confirmation decided in the first cycle after MANUAL clears must take
// the controller to branch alignment, as the slip it sends takes the frame sync there. Prints FAIL
// while events_on lags manual_decide.
module acq_manual_clear_tb;
    reg clk = 0;
    always #4 clk = ~clk;
    reg rst = 1;
    reg item_valid = 0, item_strobe = 0, item_failed = 0, item_confirmed = 0, item_aligned = 0, item_check = 0;
    reg manual = 0;
    wire item_take;
    wire [3:0] state;
    wire [6:0] events;
    integer failures = 0, restarts = 0, slips = 0;
    reg watch = 0;

    acquisition #(.AGC_SETTLE(4), .PRESENT_RUN(2), .TIMING_SETTLE(4), .SEARCH_ATTEMPTS(1)) dut (
        .clk(clk), .rst(rst),
        .item_valid(item_valid), .item_take(item_take), .item_strobe(item_strobe), .item_failed(item_failed),
        .item_confirmed(item_confirmed), .item_slip(item_confirmed ? 5'sd1 : 5'sd0), .item_aligned(item_aligned), .item_check(item_check),
        .item_hit(2'b11), .item_pos_valid(1'b0), .item_pos(9'd0),
        .fade_low(1'b0), .fade_high(1'b1), .present(1'b1), .x_valid(1'b1),
        .x0r(16'sd0), .x0i(16'sd0), .x1r(16'sd0), .x1i(16'sd0), .carrier_locked(1'b0),
        .clock_lost(1'b0), .host_restart(1'b0), .decoder_report(1'b0), .decoder_good(2'b00), .idle(),
        .manual(manual), .manual_mode(2'd0), .manual_enable(1'b0), .manual_init(1'b0),
        .sync_arm(), .sync_arm_strobe(), .sync_stop(), .slip_valid(), .slip(),
        .est_strobe(), .est_pos_valid(), .est_pos(), .est_x0r(), .est_x0i(), .est_x1r(), .est_x1i(),
        .est_start_coarse(), .est_invalidate(), .est_block_end(1'b0), .est_busy(1'b0),
        .est_coarse_count(7'd0), .est_coarse_angles(64'd0), .est_fine_valid(1'b0),
        .est_fine_step0(17'sd0), .est_fine_step1(17'sd0), .est_fine_stream(18'sd0),
        .sym_valid(), .sym_x0r(), .sym_x0i(), .sym_x1r(), .sym_x1i(), .sym_upd(), .sym_init(), .sym_enable(),
        .sym_mode(), .sym_pos_valid(), .sym_pos(), .sym_clear(), .sym_decode(), .sym_index(), .next_index(),
        .stream_freq(), .rf0(), .rf1(), .agc_settle(), .agc_hold(), .timing_hold(), .timing_track(), .timing_both(),
        .state(state), .restart_state(), .fade(), .loss_of_signal(), .events(events), .late());

    always @(posedge clk)
        if (watch) begin
            if (events[4]) failures = failures + 1;
            if (events[2]) restarts = restarts + 1;
            if (dut.slip_valid) slips = slips + 1;
        end

    task offer_strobe;
        begin
            @(negedge clk); item_valid = 1; item_strobe = 1;
            @(posedge clk); while (!item_take) @(posedge clk);
            @(negedge clk); item_valid = 0; item_strobe = 0;
            repeat (3) @(negedge clk);
        end
    endtask

    integer i;
    initial begin
        repeat (4) @(negedge clk);
        rst = 0;
        for (i = 0; i < 40 && state != 4'd2; i = i + 1) offer_strobe;
        if (state != 4'd2) begin
            $display("FAIL: frame search not reached (state %0d)", state);
            $finish;
        end
        repeat (4) @(negedge clk);

        manual = 1;
        repeat (10) @(negedge clk);
        // MANUAL cleared; one edge later the controller is automatic again, and a step with a
        // confirmation is offered in that cycle
        watch = 1;
        manual = 0;
        @(negedge clk);
        item_valid = 1; item_confirmed = 1;
        @(posedge clk); #1;
        @(negedge clk); item_valid = 0; item_confirmed = 0;
        repeat (6) @(negedge clk);
        // the frame sync has taken the slip and goes on: alignment, then a peak check per frame
        @(negedge clk); item_valid = 1; item_aligned = 1;
        @(posedge clk); @(negedge clk); item_valid = 0; item_aligned = 0;
        for (i = 0; i < 4; i = i + 1) begin
            repeat (2) offer_strobe;
            @(negedge clk); item_valid = 1; item_check = 1;
            @(posedge clk); @(negedge clk); item_valid = 0; item_check = 0;
        end
        $display("slips sent %0d; state %0d after the alignment and four peak checks (2 is frame search)", slips, state);
        if (state == 4'd2) $display("FAIL: the controller stays in frame search while the frame sync is locked");
        else $display("PASS");
        $finish;
    end
endmodule
