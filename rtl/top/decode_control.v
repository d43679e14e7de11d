// clk_sys glue between the acquisition controller, the FEC receive chains and the egress:
// frame sync found for the snapshot, the FEC reset while the controller does not decode or an ADC
// clock is lost, the loss of lock at the end of decoding, and the egress counter steps as events
module decode_control (
    input  wire       clk,
    input  wire       rst,
    input  wire [3:0] acq_state,
    input  wire       decoding,
    input  wire       clock_lost,
    input  wire [6:0] counter_low,
    output reg        frame_found,
    output wire [1:0] fec_reset,
    output reg        lock_lost,
    output wire [6:0] counter_events
);
    localparam [3:0] FRAME_SEARCH = 4'd2;
    localparam [3:0] BRANCH_ALIGNMENT = 4'd3;

    reg [3:0] state_last;
    reg decoding_last;
    reg [6:0] low_last;

    // An ADC clock loss ends decoding at once. The controller's decode flag rides with the symbol
    // strobes, which stop with the samples, so on its own it would fall only when strobes come
    // again after the clock's return, and the egress would go on sending until then.
    reg lost;

    always @(posedge clk)
        if (rst || !decoding) lost <= 1'b0;
        else if (clock_lost) lost <= 1'b1;

    wire decoding_now = decoding && !lost && !clock_lost;

    always @(posedge clk) begin
        state_last <= acq_state;
        frame_found <= state_last == FRAME_SEARCH && acq_state == BRANCH_ALIGNMENT;
        decoding_last <= rst ? 1'b0 : decoding_now;
        lock_lost <= decoding_last && !decoding_now && !rst;
        low_last <= counter_low;
    end

    // one FEC reset for each decoder, so that no reset net spans both, kept apart like the unit copies
    genvar n;
    generate
        for (n = 0; n < 2; n = n + 1) begin : decoder
            reg held;

            (* keep *)
            always @(posedge clk)
                held <= rst || !decoding_now;

            assign fec_reset[n] = held;
        end
    endgenerate

    // the egress counters step by one at most per cycle, so a change of their low bit is one event
    assign counter_events = counter_low ^ low_last;
endmodule
