// Phase of clk_eth_rx seen from clk_dac, to 1/64 of an RX cycle
//
// The Gray count of RX cycles comes through two flops on the rising edge of clk_dac, and
// the parity of the same count through two flops on the falling edge. At an exact 5:4 ratio
// the two samples of four cycles fall on eight phases an eighth of a cycle apart, and a
// second-order loop pulls a local estimate towards the middle of the eighth-cycle bin that
// they give, so the error is at most 1/16 cycle (0.5 ns). The gains narrow in three steps
// after reset.
module phase_tracker #(
    parameter FRACTION = 24
) (
    input  wire        clk,
    input  wire        rst,
    input  wire [15:0] count_gray,
    input  wire        count_parity,
    output wire [21:0] phase,
    output reg         locked
);
    localparam WIDTH = 16 + FRACTION;
    localparam [FRACTION+1:0] NOMINAL = (5 << FRACTION) / 4;

    wire [15:0] sampled_gray;
    eth_bit_sync #(.WIDTH(16)) count_sync (
        .clk(clk),
        .in(count_gray),
        .out(sampled_gray)
    );

    reg [15:0] sampled;
    integer i;
    always @(posedge clk)
        for (i = 0; i < 16; i = i + 1)
            sampled[i] <= ^(sampled_gray >> i);

    // Parity of the count half a cycle after the rising-edge sample, moved to the rising edge
    // by a plain flop, so that the only half-cycle path has no logic
    (* async_reg = "true" *) reg parity_meta = 1'b0;
    (* async_reg = "true" *) reg parity_stable = 1'b0;
    reg parity_late = 1'b0;
    always @(negedge clk) begin
        parity_meta <= count_parity;
        parity_stable <= parity_meta;
    end
    always @(posedge clk)
        parity_late <= parity_stable;

    // The count moves on by 0 or 1 in the half cycle between the two samples
    wire moved = sampled[0] ^ parity_late;

    reg [WIDTH-1:0]    estimate;
    reg [FRACTION+1:0] step;
    reg [1:0]          gear;
    reg [10:0]         gear_count;
    reg                started;
    reg [1:0]          settle;
    reg [10:0]         lock_count;

    // Error to the middle of the bin, as a signed number of RX cycles. The rising-edge sample
    // puts the phase at the count plus 1/2, and the later one, 5/8 of an RX cycle on, at the
    // count plus the move plus 1/2 - 5/8. The target is the mean of the two, the count plus
    // 3/16 or 11/16.
    localparam signed [WIDTH-1:0] LIMIT = 8 << FRACTION;
    localparam signed [WIDTH-1:0] ONE = 1 << FRACTION;
    // The error is registered twice, so the loop acts on an error one cycle old, which its
    // narrow gains do not notice
    wire [WIDTH-1:0] target = {sampled, moved, 3'b011, {FRACTION-4{1'b0}}};
    reg signed [WIDTH-1:0] error;
    reg signed [WIDTH-1:0] error_limited;
    always @(posedge clk) begin
        error <= target - estimate;
        error_limited <= error > LIMIT ? LIMIT : error < -LIMIT ? -LIMIT : error;
    end
    wire error_small = error_limited < ONE && error_limited > -ONE;

    reg signed [WIDTH-1:0] proportional;
    reg signed [WIDTH-1:0] integral;
    always @(*) begin
        case (gear)
            2'd0: begin proportional = error_limited >>> 2; integral = error_limited >>> 5; end
            2'd1: begin proportional = error_limited >>> 4; integral = error_limited >>> 9; end
            2'd2: begin proportional = error_limited >>> 6; integral = error_limited >>> 13; end
            default: begin proportional = error_limited >>> 8; integral = error_limited >>> 17; end
        endcase
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            estimate <= {WIDTH{1'b0}};
            step <= NOMINAL;
            gear <= 2'd0;
            gear_count <= 11'd0;
            started <= 1'b0;
            settle <= 2'd0;
            lock_count <= 11'd0;
            locked <= 1'b0;
        end else if (!started) begin
            // first sample after the synchronizer has filled
            gear_count <= gear_count + 11'd1;
            if (gear_count == 11'd5) begin
                started <= 1'b1;
                gear_count <= 11'd0;
                estimate <= target;
            end
        end else begin
            // errors against the estimate before it was loaded are not used
            settle <= {settle[0], 1'b1};
            estimate <= estimate + {{WIDTH-FRACTION-2{1'b0}}, step} + (settle[1] ? proportional : {WIDTH{1'b0}});
            if (settle[1]) step <= step + integral[FRACTION+1:0];
            if (gear != 2'd3) begin
                gear_count <= gear_count + 11'd1;
                if (gear_count == 11'd255) begin
                    gear <= gear + 2'd1;
                    gear_count <= 11'd0;
                end
            end
            if (!error_small) begin
                lock_count <= 11'd0;
                locked <= 1'b0;
            end else if (gear == 2'd3 && lock_count != 11'd2047) begin
                lock_count <= lock_count + 11'd1;
            end else if (gear == 2'd3) begin
                locked <= 1'b1;
            end
        end

    assign phase = estimate[WIDTH-1:FRACTION-6];
endmodule
