// Output to the two dual DACs: four data lanes and a forwarded bit clock each.
// The PLL on the 80 MHz DAC clock makes the 200 MHz edge clock, a copy 90
// degrees later for the forwarded clocks, and a 20 MHz phase marker. A
// five-state gearbox takes four samples in five clk_dac cycles and spreads
// each 5-bit lane word over two 4-bit ODDRX2F chunks. The gearbox phase is
// loaded from the marker, whose edge falls between clk_dac edges and whose
// two or three high samples tell the divider phase, so every word starts on a
// DAC clock edge after any reset.
module dac_output #(
    parameter MARKER_SHIFT = 12,
    parameter OUTPUT_DELAY = 1
) (
    input  wire dac_clk,
    input  wire pll_reset,
    output wire pll_locked,

    input  wire eclk_stop,
    input  wire divider_reset,
    input  wire domain_reset,
    input  wire [2:0] phase_trim,

    output wire eclk,
    output wire clk,
    output wire rst,

    output wire sample_take,
    output wire [2:0] sample_phase,
    input  wire sample_present,
    input  wire [9:0] i0,
    input  wire [9:0] q0,
    input  wire [9:0] i1,
    input  wire [9:0] q1,
    output reg  aligned,
    output reg  [7:0] marker_errors,
    output reg  [7:0] underruns,

    output wire [3:0] dac0_d,
    output wire dac0_bclk,
    output wire [3:0] dac1_d,
    output wire dac1_bclk
);
    // PLL: 80 MHz / 2 * 5 * 3 gives a 600 MHz VCO, CLKOP and CLKOS at
    // 200 MHz with CLKOS 6/8 of a VCO period (90 degrees) later, and CLKOS2
    // at 20 MHz, MARKER_SHIFT eighths of a VCO period after CLKOP.
    wire pll_bit;
    wire pll_shifted;
    wire marker;

    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV(2),
        .CLKFB_DIV(5),
        .CLKOP_DIV(3),
        .CLKOS_DIV(3),
        .CLKOS2_DIV(30),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS3_ENABLE("DISABLED"),
        .CLKOP_CPHASE(2),
        .CLKOS_CPHASE(2),
        .CLKOS2_CPHASE(2 + MARKER_SHIFT / 8),
        .CLKOP_FPHASE(0),
        .CLKOS_FPHASE(6),
        .CLKOS2_FPHASE(MARKER_SHIFT % 8),
        .FEEDBK_PATH("CLKOP"),
        .PLLRST_ENA("ENABLED")
    ) pll (
        .CLKI(dac_clk),
        .CLKFB(pll_bit),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(pll_reset),
        .ENCLKOP(1'b1),
        .ENCLKOS(1'b1),
        .ENCLKOS2(1'b1),
        .ENCLKOS3(1'b1),
        .CLKOP(pll_bit),
        .CLKOS(pll_shifted),
        .CLKOS2(marker),
        .CLKOS3(),
        .LOCK(pll_locked),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );

    // edge clocks and divider
    wire eclk_shifted;

    ECLKSYNCB eclk_sync (
        .ECLKI(pll_bit),
        .STOP(eclk_stop),
        .ECLKO(eclk)
    );

    ECLKSYNCB eclk_shifted_sync (
        .ECLKI(pll_shifted),
        .STOP(eclk_stop),
        .ECLKO(eclk_shifted)
    );

    CLKDIVF #(.DIV("2.0")) divider (
        .CLKI(eclk),
        .RST(divider_reset),
        .ALIGNWD(1'b0),
        .CDIVX(clk)
    );

    reset_sync domain_sync (
        .clk(clk),
        .reset_in(domain_reset),
        .reset_out(rst)
    );

    // Marker sampling. The marker edges sit 2.5 ns after a CLKOP edge, half
    // an edge-clock period from every clk_dac edge, so the first flop needs
    // no synchronizer. With a 20 MHz marker at 50 % duty, the five samples
    // per period read three highs in one divider phase and two in the other.
    reg marker_sample;
    reg [4:0] marker_history;

    always @(posedge clk) begin
        marker_sample <= marker;
        marker_history <= {marker_history[3:0], marker_sample};
    end

    wire edge_three = marker_history == 5'b00111;
    wire edge_two = marker_history == 5'b00110;

    function [2:0] add5;
        input [2:0] a;
        input [2:0] b;
        reg [3:0] sum;
        begin
            sum = a + b;
            add5 = sum >= 4'd5 ? sum[2:0] - 3'd5 : sum[2:0];
        end
    endfunction

    // The trim is a quasi-static register setting in clk_sys. While it
    // changes, its bits can leave the synchronizer one cycle apart, so a value
    // is taken only when two successive ones agree. A change realigns the
    // gearbox at the next marker edge without counting a marker error.
    wire [2:0] trim_synced;
    reg [2:0] trim_last;
    reg [2:0] trim;
    reg [2:0] trim_used;

    initial begin
        trim_last = 3'd0;
        trim = 3'd0;
    end

    bit_sync #(.WIDTH(3), .STAGES(2)) trim_sync (
        .clk(clk),
        .in(phase_trim),
        .out(trim_synced)
    );

    always @(posedge clk) begin
        trim_last <= trim_synced;
        if (trim_synced == trim_last)
            trim <= trim_synced;
    end

    // Call the first cycle that samples the marker high cycle 0. A word
    // starts at pattern bit (3 - D) mod 5 after three highs and (1 - D) mod
    // 5 after two, D being the output delay in bits, and the phase loaded on
    // the edge after cycle 2 places that boundary in cycle 3.
    localparam [2:0] PHASE_THREE = ((1 - OUTPUT_DELAY) % 5 + 5) % 5;
    localparam [2:0] PHASE_TWO = ((4 - OUTPUT_DELAY) % 5 + 5) % 5;

    // The trim adds whole bits to D, for output delay found on the board.
    wire [2:0] marker_phase = add5(edge_three ? PHASE_THREE : PHASE_TWO, trim == 3'd0 ? 3'd0 : 3'd5 - trim);

    // Gearbox. Phase 0 to 3 is the chunk position where the word taken in
    // this cycle starts. Phase 4 is the one cycle in five without a take,
    // which sends the last four bits of the previous word.
    reg [2:0] phase;
    wire [2:0] phase_next = phase == 3'd4 ? 3'd0 : phase + 3'd1;

    always @(posedge clk)
        if (rst) begin
            phase <= 3'd0;
            aligned <= 1'b0;
            marker_errors <= 8'd0;
            trim_used <= 3'd0;
        end else if (edge_three || edge_two) begin
            phase <= marker_phase;
            aligned <= 1'b1;
            trim_used <= trim;
            if (aligned && trim_used == trim && phase_next != marker_phase && marker_errors != 8'hff)
                marker_errors <= marker_errors + 8'd1;
        end else phase <= phase_next;

    assign sample_take = aligned && phase != 3'd4 && !rst;
    assign sample_phase = phase;

    genvar n;
    integer lane;

    // lane words, 0 = I[9:5], 1 = I[4:0], 2 = Q[9:5], 3 = Q[4:0] per DAC
    wire [39:0] incoming = sample_present ?
        {q1[4:0], q1[9:5], i1[4:0], i1[9:5], q0[4:0], q0[9:5], i0[4:0], i0[9:5]} : 40'd0;
    reg [31:0] tails;
    reg [31:0] chunks;
    wire [31:0] next_chunks;

    // A word taken at phase p has its first 4 - p bits in this chunk and its
    // last p + 1 bits in the next one, so the window holds the last four bits
    // of the previous word and the first four of the new one.
    generate
        for (n = 0; n < 8; n = n + 1) begin : spread
            wire [7:0] window = {tails[4*n +: 4], incoming[5*n+1 +: 4]};
            assign next_chunks[4*n +: 4] = window[3'd3 + phase -: 4];
        end
    endgenerate

    always @(posedge clk)
        if (rst) begin
            tails <= 32'd0;
            chunks <= 32'd0;
            underruns <= 8'd0;
        end else begin
            if (sample_take) begin
                for (lane = 0; lane < 8; lane = lane + 1)
                    tails[4*lane +: 4] <= incoming[5*lane +: 4];
                if (!sample_present && underruns != 8'hff) underruns <= underruns + 8'd1;
            end
            chunks <= aligned ? next_chunks : 32'd0;
        end

    // serializers, D0 leaves first
    wire [7:0] lane_out;
    generate
        for (n = 0; n < 8; n = n + 1) begin : lanes
            ODDRX2F serializer (
                .SCLK(clk),
                .ECLK(eclk),
                .RST(divider_reset),
                .D0(chunks[4*n+3]),
                .D1(chunks[4*n+2]),
                .D2(chunks[4*n+1]),
                .D3(chunks[4*n]),
                .Q(lane_out[n])
            );
        end
    endgenerate

    assign dac0_d = lane_out[3:0];
    assign dac1_d = lane_out[7:4];

    // forwarded bit clocks on the shifted edge clock, constant pattern
    ODDRX2F bit_clock0 (
        .SCLK(clk), .ECLK(eclk_shifted), .RST(divider_reset),
        .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(dac0_bclk)
    );

    ODDRX2F bit_clock1 (
        .SCLK(clk), .ECLK(eclk_shifted), .RST(divider_reset),
        .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(dac1_bclk)
    );
endmodule
