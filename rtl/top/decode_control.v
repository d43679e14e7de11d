// clk_sys glue between the acquisition controller, the FEC receive chains and the egress:
// frame sync found for the snapshot, the FEC reset while the controller does not decode, the
// loss of lock at the end of decoding, and the egress counter steps as count events
module decode_control (
    input  wire       clk,
    input  wire       rst,
    input  wire [3:0] acq_state,
    input  wire       decoding,
    input  wire [6:0] counter_low,
    output reg        frame_found,
    output reg        fec_reset,
    output reg        lock_lost,
    output wire [6:0] counter_events
);
    localparam [3:0] FRAME_SEARCH = 4'd2;
    localparam [3:0] BRANCH_ALIGNMENT = 4'd3;

    reg [3:0] state_last;
    reg decoding_last;
    reg [6:0] low_last;

    always @(posedge clk) begin
        state_last <= acq_state;
        frame_found <= state_last == FRAME_SEARCH && acq_state == BRANCH_ALIGNMENT;
        decoding_last <= rst ? 1'b0 : decoding;
        lock_lost <= decoding_last && !decoding && !rst;
        fec_reset <= rst || !decoding;
        low_last <= counter_low;
    end

    // the egress counters step by one at most per cycle, so a change of their low bit is one event
    assign counter_events = counter_low ^ low_last;
endmodule
