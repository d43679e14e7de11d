// Registered Gray count through two flops, and a held word taken after its toggle
module crossing_case (
    input  wire       clk_adc0,
    input  wire       clk_sys,
    input  wire       select,
    output wire [2:0] count,
    output reg  [3:0] word
);
    reg [2:0] binary = 3'd0;
    reg [2:0] gray = 3'd0;
    wire [2:0] binary_next = binary + 3'd1;

    always @(posedge clk_adc0) begin
        binary <= binary_next;
        gray <= binary_next ^ (binary_next >> 1);
    end

    (* async_reg = "true" *) reg [2:0] first = 3'd0;
    (* async_reg = "true" *) reg [2:0] second = 3'd0;

    always @(posedge clk_sys) begin
        first <= gray;
        second <= first;
    end

    assign count = second;

    // held word, a multiplexer of clk_adc0 registers taken under a clk_sys enable
    reg [3:0] low = 4'd0;
    reg [3:0] high = 4'd0;
    reg toggle = 1'b0;
    (* async_reg = "true" *) reg [2:0] toggle_sync = 3'd0;

    always @(posedge clk_adc0) begin
        low <= low + 4'd1;
        high <= high + 4'd3;
        toggle <= ~toggle;
    end

    always @(posedge clk_sys) begin
        toggle_sync <= {toggle_sync[1:0], toggle};
        if (toggle_sync[2] != toggle_sync[1])
            word <= select ? high : low;
    end
endmodule
