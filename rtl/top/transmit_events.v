// Restarts and errors of the transmit chain as 4-bit Gray event counts for the register block
module transmit_events (
    input  wire        clk,
    input  wire        rst,
    input  wire        running,
    input  wire [7:0]  phase_errors,
    input  wire [7:0]  byte_errors,
    output wire [11:0] event_gray
);
    // A restart is the chain leaving its running state outside a reset. Each error count steps
    // by one per fault, and its return to zero in a reset is not an event.
    reg running_last;
    reg rst_last;
    reg [7:0] phase_last;
    reg [7:0] byte_last;

    always @(posedge clk) begin
        running_last <= running;
        rst_last <= rst;
        phase_last <= phase_errors;
        byte_last <= byte_errors;
    end

    // The events are registered beside their sources, because the counts sit near the register
    // block that takes them and a full route put 6 ns of wire between the two
    reg [2:0] events;

    initial events = 3'd0;

    always @(posedge clk)
        events <= {byte_errors != byte_last, phase_errors != phase_last, running_last && !running} &
                  {3{!rst_last}};

    // The counts are never reset, so that clk_sys can take their differences through any reset.
    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : kind
            reg [3:0] count;
            reg [3:0] gray;
            wire [3:0] next = count + 4'd1;

            initial begin
                count = 4'd0;
                gray = 4'd0;
            end

            always @(posedge clk)
                if (events[k]) begin
                    count <= next;
                    gray <= next ^ (next >> 1);
                end

            assign event_gray[4*k +: 4] = gray;
        end
    endgenerate
endmodule
