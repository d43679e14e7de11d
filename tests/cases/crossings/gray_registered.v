// Registered Gray count through two flops, its parity taken on the falling clk_adc0 edge, and a
// held word taken after its toggle
module crossing_case (
    input  wire       clk_adc0,
    input  wire       clk_sys,
    input  wire       select,
    output wire [2:0] count,
    output wire       parity,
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

    // parity on the falling edge, a plain flop to flop half-cycle path, then two clk_sys flops
    reg parity_falling = 1'b0;
    (* async_reg = "true" *) reg [1:0] parity_sync = 2'd0;

    always @(negedge clk_adc0)
        parity_falling <= binary[0];

    always @(posedge clk_sys)
        parity_sync <= {parity_sync[0], parity_falling};

    assign parity = parity_sync[1];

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
