// Event counters with latched copies for the host
module counter_bank #(
    parameter COUNT = 36,
    parameter GROUPS = (COUNT + 7) / 8
) (
    input  wire               clk,
    input  wire               rst,
    input  wire [4*COUNT-1:0] increment,
    input  wire               latch,
    input  wire               latch_clear,
    input  wire [2:0]         read_index,
    output reg  [32*GROUPS-1:0] read_data
);
    wire [256*GROUPS-1:0] copies;

    // An event in the latch cycle goes into the running count after the copy
    // is taken, so it shows in the next copy, and LATCH_CLEAR starts the new
    // period with it.
    genvar i;
    generate
        for (i = 0; i < COUNT; i = i + 1) begin : counter
            wire [31:0] step = {28'h0, increment[4*i +: 4]};
            reg [31:0] running;
            reg [31:0] copy;

            always @(posedge clk)
                if (rst) begin
                    running <= 32'h0;
                    copy <= 32'h0;
                end else begin
                    if (latch || latch_clear)
                        copy <= running;
                    running <= (latch_clear ? 32'h0 : running) + step;
                end

            assign copies[32*i +: 32] = copy;
        end
    endgenerate

    generate
        for (i = COUNT; i < 8 * GROUPS; i = i + 1) begin : unused
            assign copies[32*i +: 32] = 32'h0;
        end
    endgenerate

    // Counter k of each group of eight is registered for the read, and the
    // group is picked in the next cycle to keep the read mux shallow.
    generate
        for (i = 0; i < GROUPS; i = i + 1) begin : read
            wire [255:0] eight = copies[256*i +: 256];

            always @(posedge clk)
                read_data[32*i +: 32] <= eight[{read_index, 5'd0} +: 32];
        end
    endgenerate
endmodule
