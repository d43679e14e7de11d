// Falling-edge flop fed through logic from rising-edge flops of its own clock
module crossing_case (
    input  wire       clk_adc0,
    input  wire       clk_sys,
    output wire       parity
);
    reg [2:0] binary = 3'd0;

    always @(posedge clk_adc0)
        binary <= binary + 3'd1;

    reg parity_falling = 1'b0;

    always @(negedge clk_adc0)
        parity_falling <= ^binary;

    (* async_reg = "true" *) reg [1:0] parity_sync = 2'd0;

    always @(posedge clk_sys)
        parity_sync <= {parity_sync[0], parity_falling};

    assign parity = parity_sync[1];
endmodule
