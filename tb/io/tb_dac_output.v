// DAC output: PLL, gearbox alignment after resets and DAC clock loss, against a DAC model
`timescale 1ns / 1fs

module tb_dac_output;
    localparam real DAC_PERIOD = 12.5;

    integer passed = 0;
    integer failed = 0;
    reg [8*32-1:0] name = "io-dac";
    integer seed = 1;

    task check;
        input condition;
        input [8*80-1:0] what;
        begin
            if (condition) passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0t: %0s", $realtime, what);
            end
        end
    endtask

    // clocks
    reg clk_sys = 1'b0;
    always #4.0004 clk_sys = ~clk_sys;

    reg dac_running = 1'b1;
    reg dac_clk = 1'b0;
    initial begin
        #3.3;
        forever begin
            #(DAC_PERIOD / 2.0);
            dac_clk = dac_running ? ~dac_clk : 1'b0;
        end
    end

    // restart sequencer, or the testbench in manual mode
    reg rst_sys = 1'b1;
    reg manual = 1'b0;
    reg manual_stop = 1'b0;
    reg manual_divider = 1'b0;
    reg manual_domain = 1'b1;
    wire present, pll_locked, seq_stop, seq_divider, seq_domain, up;
    wire [7:0] losses;
    wire eclk_dac, clk_dac, rst_dac;

    clock_monitor monitor (.clk_watched(clk_dac), .clk_sys(clk_sys), .rst_sys(rst_sys), .present(present));

    clock_restart #(.QUALIFY(64), .SETTLE(64)) restart (
        .clk_sys(clk_sys), .rst_sys(rst_sys), .clock_present(present), .pll_locked(pll_locked), .hold_reset(1'b0),
        .eclk_stop(seq_stop), .divider_reset(seq_divider), .domain_reset(seq_domain),
        .running(up), .loss_count(losses)
    );

    // transmit samples: stream s of sample k carries I = 53 k + 11 + 200 s
    reg [2:0] trim = 3'd0;
    reg [2:0] base_trim = 3'd0;
    reg present_sample = 1'b1;
    integer next_index = 0;
    wire take;
    wire [2:0] take_phase;
    wire aligned;
    wire [7:0] marker_errors, underruns;
    wire [3:0] dac0_d, dac1_d;
    wire dac0_bclk, dac1_bclk;

    function [9:0] stream_i;
        input integer k;
        input integer s;
        stream_i = (53 * k + 11 + 200 * s) % 1024;
    endfunction

    function [9:0] stream_q;
        input integer k;
        input integer s;
        stream_q = (29 * k + 400 + 3 * s) % 1024;
    endfunction

    dac_output dut (
        .dac_clk(dac_clk), .pll_reset(1'b0), .pll_locked(pll_locked),
        .eclk_stop(manual ? manual_stop : seq_stop),
        .divider_reset(manual ? manual_divider : seq_divider),
        .domain_reset(manual ? manual_domain : seq_domain),
        .phase_trim(trim),
        .eclk(eclk_dac), .clk(clk_dac), .rst(rst_dac),
        .sample_take(take), .sample_phase(take_phase), .sample_present(present_sample),
        .i0(stream_i(next_index, 0)), .q0(stream_q(next_index, 0)),
        .i1(stream_i(next_index, 1)), .q1(stream_q(next_index, 1)),
        .aligned(aligned), .marker_errors(marker_errors), .underruns(underruns),
        .dac0_d(dac0_d), .dac0_bclk(dac0_bclk), .dac1_d(dac1_d), .dac1_bclk(dac1_bclk)
    );

    // take times by sample index, and the first take after a reset
    realtime take_time [0:1023];
    integer first_take = -1;

    // a word starts 2.5 ns later for every step of the take phase
    always @(posedge clk_dac)
        if (take) begin
            take_time[next_index % 1024] = $realtime + 2.5 * take_phase;
            if (first_take < 0) first_take = next_index % 1024;
            next_index <= next_index + 1;
        end

    // DAC models
    wire [9:0] dac0_i, dac0_q, dac1_i, dac1_q;
    wire strobe0, strobe1;
    wire [31:0] eye0, eye1, framing0, framing1;

    dac_model dac0 (.dac_clk(dac_clk), .bclk(dac0_bclk), .lanes(dac0_d), .i_word(dac0_i), .q_word(dac0_q),
                    .word_strobe(strobe0), .eye_errors(eye0), .framing_errors(framing0));
    dac_model dac1 (.dac_clk(dac_clk), .bclk(dac1_bclk), .lanes(dac1_d), .i_word(dac1_i), .q_word(dac1_q),
                    .word_strobe(strobe1), .eye_errors(eye1), .framing_errors(framing1));

    // received words: zero words before alignment, then every word decodes
    // to consecutive indices on both streams
    function integer decode;
        input integer s;
        input [9:0] i_word;
        input [9:0] q_word;
        integer k;
        begin
            // 53 * 541 = 1 mod 1024
            k = ((i_word - 11 - 200 * s + 4096) * 541) % 1024;
            decode = ((29 * k + 400 + 3 * s) % 1024) == q_word ? k : -1;
        end
    endfunction

    reg window_open = 1'b0;
    integer words = 0;
    integer zero_words = 0;
    integer bad_words = 0;
    integer last_index = -1;
    realtime delay;
    realtime delay_min;
    realtime delay_max;
    integer delay_count = 0;

    always @(posedge strobe0) begin : receive
        integer k0, k1;
        if (window_open) begin
            k0 = decode(0, dac0_i, dac0_q);
            k1 = decode(1, dac1_i, dac1_q);
            if (dac0_i == 0 && dac0_q == 0 && dac1_i == 0 && dac1_q == 0) begin
                if (last_index >= 0) begin
                    zero_words = zero_words + 1;
                    last_index = (last_index + 1) % 1024;
                end
            end else if (k0 < 0 || k1 != k0 || (last_index >= 0 && k0 != (last_index + 1) % 1024)) begin
                bad_words = bad_words + 1;
                if (bad_words < 4)
                    $display("%0t: received %h %h / %h %h after index %0d", $realtime, dac0_i, dac0_q, dac1_i, dac1_q, last_index);
            end else begin
                words = words + 1;
                last_index = k0;
                delay = $realtime - DAC_PERIOD - take_time[k0];
                if (delay_count == 0 || delay < delay_min) delay_min = delay;
                if (delay_count == 0 || delay > delay_max) delay_max = delay;
                delay_count = delay_count + 1;
            end
        end
    end

    // the first word after a reset must carry the first sample taken
    integer first_word = -1;

    always @(posedge strobe0)
        if (first_word < 0 && first_take >= 0 && (dac0_i != 0 || dac0_q != 0))
            first_word = decode(0, dac0_i, dac0_q);

    task forget_first;
        begin
            first_take = -1;
            first_word = -1;
        end
    endtask

    // configuration bookkeeping
    realtime base_min;
    realtime base_max;
    reg base_set = 1'b0;
    reg [9:0] covered = 10'd0;
    integer reset_slot = 0;
    integer divider_phase = 0;
    realtime pll_reference;

    task open_window;
        begin
            window_open = 1'b1;
            words = 0;
            zero_words = 0;
            bad_words = 0;
            last_index = -1;
            delay_count = 0;
        end
    endtask

    task close_window;
        input [8*40-1:0] name;
        reg [8*100-1:0] text;
        begin
            $sformat(text, "%0s: %0d words, %0d bad, %0d zero", name, words, bad_words, zero_words);
            check(words >= 40 && bad_words == 0 && zero_words == 0, text);
            if (!base_set) begin
                base_min = delay_min;
                base_max = delay_max;
                base_set = 1'b1;
                $display("take to DAC word start, less 2.5 ns per phase step: %0.3f to %0.3f ns", delay_min, delay_max);
            end
            $sformat(text, "%0s: take-to-word delay less the phase %0.3f..%0.3f ns, expected %0.3f",
                     name, delay_min, delay_max, base_min);
            check(delay_max - delay_min < 0.001 &&
                  delay_min > base_min - 0.001 && delay_min < base_min + 0.001, text);
            window_open = 1'b0;
        end
    endtask

    task wait_aligned;
        realtime deadline;
        begin
            deadline = $realtime + 40000.0;
            while (!(aligned && !rst_dac) && $realtime < deadline) #10;
            check(aligned, "gearbox aligned to the marker");
            #800;
            check(first_word >= 0 && first_word == first_take, "first word after the reset is the first sample taken");
        end
    endtask

    // trim values the gearbox took outside 0 to 4
    integer trims_over = 0;

    always @(posedge clk_dac)
        if (dut.trim > 3'd4) trims_over = trims_over + 1;

    // divider phase: parity of the CLKOP edge index at a clk_dac rising edge,
    // reset slot: clk_dac edge index modulo 5 within the 50 ns marker period
    always @(posedge clk_dac) begin
        divider_phase = $rtoi(($realtime - dut.pll.reference) / 5.0 + 0.5) % 2;
        if (rst_dac) reset_slot = $rtoi(($realtime - dut.pll.reference) / 10.0 + 0.5) % 5;
    end

    integer r;
    reg [8*40-1:0] label;

    initial begin
        if ($value$plusargs("seed=%d", seed)) ;
        if ($value$plusargs("name=%s", name)) ;
        if ($value$plusargs("trim=%d", base_trim)) ;
        trim = base_trim;
        $display("tb_dac_output: seed %0d, trim %0d", seed, base_trim);

        // power-up through the sequencer
        #100;
        @(posedge clk_sys);
        rst_sys <= 1'b0;
        wait_aligned;
        open_window;
        #1500;
        close_window("power-up");
        check(eye0 == 0 && eye1 == 0, "bit clocks centred on the data, 1 ns each side");
        check(marker_errors == 0, "marker pattern steady");

        // resets at every 2.5 ns offset over one marker period
        manual = 1'b1;
        for (r = 0; r < 20; r = r + 1) begin
            // start from the same point of the 50 ns marker period every time
            @(posedge dac_clk);
            while ($rtoi(($realtime - dut.pll.reference) / DAC_PERIOD + 0.5) % 4 != 0) @(posedge dac_clk);
            manual_domain = 1'b1;
            manual_stop = 1'b1;
            #1;
            forget_first;
            #40;
            manual_divider = 1'b1;
            #40;
            manual_divider = 1'b0;
            #(40.0 + r * 2.5 + 0.3);
            manual_stop = 1'b0;
            #(100.0 + (r / 2) * 10.0);
            manual_domain = 1'b0;
            wait_aligned;
            open_window;
            #1500;
            $sformat(label, "reset at offset %0d", r);
            close_window(label);
            covered[2 * reset_slot + divider_phase] = 1'b1;
        end
        check(covered == 10'h3ff, "resets seen at all five clk_dac slots in both divider phases");
        $display("coverage (bit 2 * reset slot + divider phase): %b", covered);
        check(eye0 == 0 && eye1 == 0, "no eye errors during the resets");

        // DAC clock loss: the PLL unlocks and the sequencer restarts the domain
        manual = 1'b0;
        #500;
        dac_running = 1'b0;
        #1000;
        forget_first;
        #1000;
        dac_running = 1'b1;
        #1000;
        wait_aligned;
        open_window;
        #1500;
        close_window("DAC clock restart");
        check(losses == 1, "DAC clock loss counted");

        // a missing sample goes out as zero and is counted
        open_window;
        #200;
        @(posedge clk_dac);
        while (!take) @(posedge clk_dac);
        present_sample <= 1'b0;
        @(posedge clk_dac);
        present_sample <= 1'b1;
        #300;
        check(underruns == 1 && zero_words == 1 && bad_words == 0, "underrun sent as one zero word");
        window_open = 1'b0;

        // the trim moves the framing by one bit
        trim = base_trim == 3'd4 ? 3'd0 : base_trim + 3'd1;
        #1000;
        open_window;
        #1000;
        check(bad_words > 40, "trim of one rotates every word");
        window_open = 1'b0;
        trim = base_trim;
        #1000;
        open_window;
        #1500;
        close_window("trim back");

        // A value held for one cycle, as when the bits of a change reach
        // clk_dac a cycle apart, is never taken. Six cycles a round put it
        // at every slot of the marker period.
        open_window;
        for (r = 0; r < 10; r = r + 1) begin
            @(posedge clk_dac);
            trim <= 3'd7;
            @(posedge clk_dac);
            trim <= base_trim;
            repeat (4) @(posedge clk_dac);
        end
        #1000;
        close_window("trim of 7 for one cycle");
        check(trims_over == 0, "no trim outside 0 to 4 taken");
        check(marker_errors == 0, "marker pattern steady after every reset");

        $display("%0s: %0d passed, %0d failed", name, passed, failed);
        if (failed != 0) $fatal(1, "io-dac failed");
        $finish;
    end
endmodule
