`timescale 1ns/1ps
// Recovery rule: init arrives with the strobe it belongs to (the back end holds um_init from that
// strobe on), here the last strobe of a fade. The model applies init first, so the fade still sets
// the hold. Prints FAIL while the RTL drops the strobe's fade under init.
module um_init_fade_tb;
    reg clk = 0;
    always #4 clk = ~clk;
    reg rst = 1, init = 0, sym_valid = 0, sym_first = 0, fade = 0;

    unmixer dut (
        .clk(clk), .rst(rst), .init(init), .cfg_enable(1'b1), .cfg_k(4'd6), .cfg_e_delta(6'sd6),
        .cfg_e_limit(6'sd10), .cfg_floor(16'd0), .sym_valid(sym_valid), .sym_upd(1'b0),
        .sym_first(sym_first), .fade(fade),
        .x1r(16'sd0), .x1i(16'sd0), .x2r(16'sd0), .x2i(16'sd0),
        .ref_valid(1'b0), .ref1r(16'sd0), .ref1i(16'sd0), .ref2r(16'sd0), .ref2i(16'sd0),
        .y_valid(), .y1r(), .y1i(), .y2r(), .y2i(), .upd_done(), .w_latest(), .p_state(),
        .cnt_update(), .cnt_held(), .cnt_psd_fix(), .cnt_limit());

    task strobe(input f, input i);
        begin
            @(negedge clk); sym_valid = 1; fade = f; init = i;
            @(negedge clk); sym_valid = 0; fade = 0; init = 0;
            repeat (2) @(negedge clk);
        end
    endtask

    integer n;
    initial begin
        repeat (4) @(negedge clk);
        rst = 0;
        repeat (4) @(negedge clk);
        for (n = 0; n < 20; n = n + 1) strobe(0, 0);
        for (n = 0; n < 10; n = n + 1) strobe(1, 0);
        $display("during the fade: hold %0d wait %0d", dut.hold, dut.wait_first);
        strobe(1, 1);
        $display("after the last fade strobe, which carried init: hold %0d wait %0d", dut.hold, dut.wait_first);
        strobe(0, 0);
        $display("after the first strobe without fade: hold %0d wait %0d", dut.hold, dut.wait_first);
        if (dut.hold !== 1'b1) $display("FAIL: updates are not held after a fade whose last strobe carried init");
        else $display("PASS");
        $finish;
    end
endmodule
