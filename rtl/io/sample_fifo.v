// Sample FIFO pair from clk_adc0 and clk_adc1 to clk_sys.
// Both FIFOs share one reset, asserted while either ADC domain or clk_sys is
// in reset and for a few cycles after a branch loses word alignment. Writing
// starts only once clk_sys has seen both branches aligned, so the branches
// start within two samples of each other. A pair is offered as soon as both
// FIFOs hold a sample, with each sample's lag and the clk_adc0 cycle of the
// branch-0 write for the pilot stamps, and a slip request moves branch 1.
module sample_fifo #(
    parameter DEPTH_LOG2 = 9
) (
    input  wire clk_adc0,
    input  wire rst_adc0,
    input  wire [9:0] adc0_i,
    input  wire [9:0] adc0_q,
    input  wire [1:0] adc0_lag,
    input  wire adc0_valid,
    input  wire adc0_aligned,

    input  wire clk_adc1,
    input  wire rst_adc1,
    input  wire [9:0] adc1_i,
    input  wire [9:0] adc1_q,
    input  wire [1:0] adc1_lag,
    input  wire adc1_valid,
    input  wire adc1_aligned,

    input  wire clk_sys,
    input  wire rst_sys,
    output wire [9:0] i0,
    output wire [9:0] q0,
    output wire [9:0] i1,
    output wire [9:0] q1,
    output wire [1:0] lag0,
    output wire [1:0] lag1,
    output wire [11:0] write_cycle0,
    output reg  [2:0] cycle_gray0,
    output reg  cycle_parity0,
    output wire valid,
    input  wire ready,
    input  wire slip_request,
    input  wire signed [4:0] slip,
    output wire slip_busy,
    output reg  running,
    output reg  [15:0] overflows,
    output reg  [7:0] flush_count
);
    // shared reset
    reg flush;
    wire shared_reset = rst_adc0 | rst_adc1 | rst_sys | flush;
    wire wr_rst0;
    wire wr_rst1;
    wire rd_rst;

    reset_sync reset_wr0 (.clk(clk_adc0), .reset_in(shared_reset), .reset_out(wr_rst0));
    reset_sync reset_wr1 (.clk(clk_adc1), .reset_in(shared_reset), .reset_out(wr_rst1));
    reset_sync reset_rd (.clk(clk_sys), .reset_in(shared_reset), .reset_out(rd_rst));

    // alignment into clk_sys
    wire [1:0] aligned_sys;
    bit_sync #(.WIDTH(2), .STAGES(2)) aligned_sync (
        .clk(clk_sys),
        .in({adc1_aligned, adc0_aligned}),
        .out(aligned_sys)
    );

    wire both_aligned = &aligned_sys;

    always @(posedge clk_sys or posedge rd_rst)
        if (rd_rst) running <= 1'b0;
        else running <= both_aligned;

    // The flush is held for eight cycles so that it reaches both write
    // domains through their synchronizers whatever their phase.
    reg [2:0] flush_timer;

    always @(posedge clk_sys)
        if (rst_sys) begin
            flush <= 1'b0;
            flush_timer <= 3'd0;
            flush_count <= 8'd0;
        end else if (flush) begin
            flush_timer <= flush_timer + 3'd1;
            if (flush_timer == 3'd7) flush <= 1'b0;
        end else if (running && !both_aligned) begin
            flush <= 1'b1;
            flush_timer <= 3'd0;
            if (flush_count != 8'hff) flush_count <= flush_count + 8'd1;
        end

    // write sides, a sample that finds its FIFO full is dropped and counted
    wire run0;
    wire run1;
    wire full0;
    wire full1;
    bit_sync #(.STAGES(2)) run_sync0 (.clk(clk_adc0), .in(running), .out(run0));
    bit_sync #(.STAGES(2)) run_sync1 (.clk(clk_adc1), .in(running), .out(run1));

    wire write0 = adc0_valid & run0 & ~wr_rst0;
    wire write1 = adc1_valid & run1 & ~wr_rst1;
    // The drop counts are never reset, because clk_sys takes their differences and a count
    // going back to zero in an ADC domain reset would read as a burst of drops.
    reg [3:0] drops0_bin;
    reg [3:0] drops1_bin;
    reg [3:0] drops0;
    reg [3:0] drops1;

    initial begin
        drops0_bin = 4'd0;
        drops1_bin = 4'd0;
        drops0 = 4'd0;
        drops1 = 4'd0;
    end

    always @(posedge clk_adc0)
        if (write0 && full0) begin
            drops0_bin <= drops0_bin + 4'd1;
            drops0 <= (drops0_bin + 4'd1) ^ ((drops0_bin + 4'd1) >> 1);
        end

    always @(posedge clk_adc1)
        if (write1 && full1) begin
            drops1_bin <= drops1_bin + 4'd1;
            drops1 <= (drops1_bin + 4'd1) ^ ((drops1_bin + 4'd1) >> 1);
        end

    // Drop counts arrive as 4-bit Gray counts and are summed in clk_sys.
    // A write domain drops at most one sample per cycle, far fewer than
    // eight per clk_sys cycle, so the differences cannot wrap.
    wire [7:0] drops_sys;
    bit_sync #(.WIDTH(8), .STAGES(2)) drops_sync (
        .clk(clk_sys),
        .in({drops1, drops0}),
        .out(drops_sys)
    );

    function [3:0] gray_to_binary;
        input [3:0] gray;
        begin
            gray_to_binary[3] = gray[3];
            gray_to_binary[2] = gray[3] ^ gray[2];
            gray_to_binary[1] = gray[3] ^ gray[2] ^ gray[1];
            gray_to_binary[0] = gray[3] ^ gray[2] ^ gray[1] ^ gray[0];
        end
    endfunction

    reg [3:0] seen0;
    reg [3:0] seen1;
    wire [3:0] count0 = gray_to_binary(drops_sys[3:0]);
    wire [3:0] count1 = gray_to_binary(drops_sys[7:4]);

    initial begin
        seen0 = 4'd0;
        seen1 = 4'd0;
    end

    always @(posedge clk_sys) begin
        seen0 <= count0;
        seen1 <= count1;
    end

    always @(posedge clk_sys)
        if (rst_sys) overflows <= 16'd0;
        else overflows <= overflows + {12'd0, count0 - seen0} + {12'd0, count1 - seen1};

    // The clk_adc0 cycle count runs free, so that a phase tracker can follow
    // its low bits as a Gray count, and tags every branch-0 write. The Gray
    // count is a register of its own, loaded with the code of the next count,
    // because logic between the counter and the clk_sys synchronizer could
    // glitch when several binary bits change. The count's parity is also
    // registered on the falling edge, which gives the tracker half-cycle
    // steps. Its half-cycle path is a flop to a flop, with no logic.
    reg [11:0] cycle0;
    wire [11:0] cycle0_next = cycle0 + 12'd1;

    initial begin
        cycle0 = 12'd0;
        cycle_gray0 = 3'd0;
        cycle_parity0 = 1'b0;
    end

    // The code of the next count is formed from cycle0 by a LUT per bit. Bit 2 of the code is
    // the counter's sum bit 2, so written as logic its flop would be fed from the carry chain,
    // whose placement would then decide where the crossing starts; with LUTs of their own the
    // floorplan fixes all three flops.
    wire [2:0] cycle_gray0_next;

    LUT4 #(.INIT(16'h3333)) gray0_lut (  // Z = !B: bit 1 of the count + 1 xor bit 0
        .A(cycle0[0]), .B(cycle0[1]), .C(cycle0[2]), .D(1'b0), .Z(cycle_gray0_next[0])
    );
    LUT4 #(.INIT(16'h1E1E)) gray1_lut (  // Z = C ^ (A & B) ^ A ^ B: bits 2 and 1 of the count + 1
        .A(cycle0[0]), .B(cycle0[1]), .C(cycle0[2]), .D(1'b0), .Z(cycle_gray0_next[1])
    );
    LUT4 #(.INIT(16'h7878)) gray2_lut (  // Z = C ^ (A & B): bit 2 of the count + 1
        .A(cycle0[0]), .B(cycle0[1]), .C(cycle0[2]), .D(1'b0), .Z(cycle_gray0_next[2])
    );

    always @(posedge clk_adc0) begin
        cycle0 <= cycle0_next;
        cycle_gray0 <= cycle_gray0_next;
    end

    always @(negedge clk_adc0)
        cycle_parity0 <= cycle0[0];

    // FIFOs
    wire [33:0] head0;
    wire [21:0] head1;
    wire ready0;
    wire ready1;
    wire pop0;
    wire pop1;

    gray_fifo #(.WIDTH(34), .DEPTH_LOG2(DEPTH_LOG2)) fifo0 (
        .wr_clk(clk_adc0), .wr_rst(wr_rst0), .wr_en(write0), .wr_data({adc0_i, adc0_q, adc0_lag, cycle0}), .full(full0),
        .rd_clk(clk_sys), .rd_rst(rd_rst), .rd_en(pop0), .rd_data(head0), .rd_valid(ready0)
    );

    gray_fifo #(.WIDTH(22), .DEPTH_LOG2(DEPTH_LOG2)) fifo1 (
        .wr_clk(clk_adc1), .wr_rst(wr_rst1), .wr_en(write1), .wr_data({adc1_i, adc1_q, adc1_lag}), .full(full1),
        .rd_clk(clk_sys), .rd_rst(rd_rst), .rd_en(pop1), .rd_data(head1), .rd_valid(ready1)
    );

    // Read side. A positive slip discards that many branch-1 samples before
    // the next pair. A negative slip makes that many pairs take a new
    // branch-0 sample and repeat the last branch-1 sample.
    reg [4:0] discard;
    reg [4:0] repeats;

    wire idle = discard == 5'd0 && repeats == 5'd0;
    assign valid = !rd_rst && ready0 && (repeats != 5'd0 || (idle && ready1));
    wire take = valid && ready;

    assign pop0 = take;
    assign pop1 = (take && repeats == 5'd0) || (discard != 5'd0 && ready1);
    assign slip_busy = !idle;
    reg [21:0] last1;
    assign {i0, q0, lag0, write_cycle0} = head0;
    assign {i1, q1, lag1} = repeats != 5'd0 ? last1 : head1;

    always @(posedge clk_sys or posedge rd_rst)
        if (rd_rst) begin
            discard <= 5'd0;
            repeats <= 5'd0;
        end else if (slip_request && idle) begin
            if (slip > 0) discard <= slip;
            else repeats <= -slip;
        end else begin
            if (discard != 5'd0 && ready1) discard <= discard - 5'd1;
            if (take && repeats != 5'd0) repeats <= repeats - 5'd1;
        end

    // branch 1 as last read, which a negative slip repeats
    always @(posedge clk_sys)
        if (take && repeats == 5'd0) last1 <= head1;
endmodule
