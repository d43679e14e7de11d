// Gray count formed by logic between its counter and the clk_sys synchronizer
module crossing_case (
    input  wire       clk_adc0,
    input  wire       clk_sys,
    output wire [2:0] count
);
    reg [2:0] binary = 3'd0;

    always @(posedge clk_adc0)
        binary <= binary + 3'd1;

    wire [2:0] gray = binary ^ (binary >> 1);

    (* async_reg = "true" *) reg [2:0] first = 3'd0;
    (* async_reg = "true" *) reg [2:0] second = 3'd0;

    always @(posedge clk_sys) begin
        first <= gray;
        second <= first;
    end

    assign count = second;
endmodule
