// Behavioral DP16KD for the netlist smoke test, with the port widths, modes and INITVAL of a synthesized netlist
//
// The yosys ECP5 simulation library declares DP16KD with its parameters only, so every block RAM
// of a netlist reads zero there. We keep the 18,432 bits as 1,024 words of 18 bits, which is the
// layout of INITVAL (16 words a string, each in 20 bits). A 9-bit port sees half a word, and the
// 1-, 2- and 4-bit ports see only the 16 data bits (bits 8 and 17 are the 9-bit ports' ninth
// bits), which is our reading of the device's mixed-width order. A 36-bit write goes through port
// A with DIB as its upper half, and a 36-bit read through port B with DOB as its upper half.
`timescale 1ns / 1ps
module DP16KD (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA,
    input  CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB,
    input  CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
    parameter DATA_WIDTH_A = 18;
    parameter DATA_WIDTH_B = 18;
    parameter REGMODE_A = "NOREG";
    parameter REGMODE_B = "NOREG";
    parameter RESETMODE = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A = "0b000";
    parameter CSDECODE_B = "0b000";
    parameter WRITEMODE_A = "NORMAL";
    parameter WRITEMODE_B = "NORMAL";
    parameter CLKAMUX = "CLKA";
    parameter CLKBMUX = "CLKB";
    parameter GSR = "ENABLED";
    parameter INIT_DATA = "STATIC";
    parameter WID = 0;
    parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
    parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
    parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
    parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
    parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0;
    parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0;
    parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0;
    parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0;
    parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0;
    parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0;
    parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0;
    parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0;
    parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0;
    parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0;
    parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0;
    parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0;

    wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

    // Initial contents
    reg [17:0] memory [0:1023];
    reg [319:0] line;
    integer word;
    initial
        for (word = 0; word < 1024; word = word + 1) begin
            case (word / 16)
                6'h00: line = INITVAL_00; 6'h01: line = INITVAL_01; 6'h02: line = INITVAL_02; 6'h03: line = INITVAL_03;
                6'h04: line = INITVAL_04; 6'h05: line = INITVAL_05; 6'h06: line = INITVAL_06; 6'h07: line = INITVAL_07;
                6'h08: line = INITVAL_08; 6'h09: line = INITVAL_09; 6'h0A: line = INITVAL_0A; 6'h0B: line = INITVAL_0B;
                6'h0C: line = INITVAL_0C; 6'h0D: line = INITVAL_0D; 6'h0E: line = INITVAL_0E; 6'h0F: line = INITVAL_0F;
                6'h10: line = INITVAL_10; 6'h11: line = INITVAL_11; 6'h12: line = INITVAL_12; 6'h13: line = INITVAL_13;
                6'h14: line = INITVAL_14; 6'h15: line = INITVAL_15; 6'h16: line = INITVAL_16; 6'h17: line = INITVAL_17;
                6'h18: line = INITVAL_18; 6'h19: line = INITVAL_19; 6'h1A: line = INITVAL_1A; 6'h1B: line = INITVAL_1B;
                6'h1C: line = INITVAL_1C; 6'h1D: line = INITVAL_1D; 6'h1E: line = INITVAL_1E; 6'h1F: line = INITVAL_1F;
                6'h20: line = INITVAL_20; 6'h21: line = INITVAL_21; 6'h22: line = INITVAL_22; 6'h23: line = INITVAL_23;
                6'h24: line = INITVAL_24; 6'h25: line = INITVAL_25; 6'h26: line = INITVAL_26; 6'h27: line = INITVAL_27;
                6'h28: line = INITVAL_28; 6'h29: line = INITVAL_29; 6'h2A: line = INITVAL_2A; 6'h2B: line = INITVAL_2B;
                6'h2C: line = INITVAL_2C; 6'h2D: line = INITVAL_2D; 6'h2E: line = INITVAL_2E; 6'h2F: line = INITVAL_2F;
                6'h30: line = INITVAL_30; 6'h31: line = INITVAL_31; 6'h32: line = INITVAL_32; 6'h33: line = INITVAL_33;
                6'h34: line = INITVAL_34; 6'h35: line = INITVAL_35; 6'h36: line = INITVAL_36; 6'h37: line = INITVAL_37;
                6'h38: line = INITVAL_38; 6'h39: line = INITVAL_39; 6'h3A: line = INITVAL_3A; 6'h3B: line = INITVAL_3B;
                6'h3C: line = INITVAL_3C; 6'h3D: line = INITVAL_3D; 6'h3E: line = INITVAL_3E; default: line = INITVAL_3F;
            endcase
            memory[word] = line[20 * (word % 16) +: 18];
        end

    // Bit of the 18-bit word that a narrow port's data bit d lands on
    function integer data_bit;
        input integer d;
        data_bit = d < 8 ? d : d + 1;
    endfunction

    function [2:0] decode;
        input [39:0] text;
        decode = {text[16], text[8], text[0]};
    endfunction

    // One port's access: write under its enables, then the read word of its width
    task access;
        input integer width;
        input [13:0] address;
        input [35:0] data;
        input write;
        input [255:0] mode;
        output [35:0] read;
        integer w, b, position;
        reg [17:0] old_low, old_high;
        begin
            read = 36'd0;
            if (width == 36) begin
                w = address[13:5] * 2;
                old_low = memory[w];
                old_high = memory[w + 1];
                if (write) begin
                    if (address[0]) memory[w][8:0] = data[8:0];
                    if (address[1]) memory[w][17:9] = data[17:9];
                    if (address[2]) memory[w + 1][8:0] = data[26:18];
                    if (address[3]) memory[w + 1][17:9] = data[35:27];
                end
                read = {old_high, old_low};
            end else if (width == 18) begin
                w = address[13:4];
                read[17:0] = memory[w];
                if (write) begin
                    if (address[0]) memory[w][8:0] = data[8:0];
                    if (address[1]) memory[w][17:9] = data[17:9];
                end
            end else if (width == 9) begin
                w = address[13:4];
                position = address[3] ? 9 : 0;
                read[8:0] = memory[w][position +: 9];
                if (write) memory[w][position +: 9] = data[8:0];
            end else begin
                w = address[13:4];
                for (b = 0; b < width; b = b + 1) begin
                    position = data_bit((address[3:0] & ~(width - 1)) + b);
                    read[b] = memory[w][position];
                    if (write) memory[w][position] = data[b];
                end
            end
            if (write && mode == "WRITETHROUGH") read = data;
        end
    endtask

    // Ports. A reset clears the output latches at the clock edge in either RESETMODE, which is
    // enough here because synthesis ties RST low on inferred memories.
    reg [35:0] latch_a = 36'd0, latch_b = 36'd0, out_a = 36'd0, out_b = 36'd0;
    reg [35:0] word_a, word_b;
    wire select_a = {CSA2, CSA1, CSA0} == decode(CSDECODE_A);
    wire select_b = {CSB2, CSB1, CSB0} == decode(CSDECODE_B);
    wire write_a = WEA;
    wire write_b = WEB && DATA_WIDTH_A != 36;

    always @(posedge CLKA) begin
        if (RSTA) begin
            latch_a <= 36'd0;
        end else if (CEA && select_a) begin
            access(DATA_WIDTH_A, ada, {dib, dia}, write_a, WRITEMODE_A, word_a);
            if (!(write_a && WRITEMODE_A == "NORMAL") && DATA_WIDTH_A != 36)
                latch_a <= word_a;
        end
        if (RSTA) out_a <= 36'd0;
        else if (OCEA) out_a <= latch_a;
    end

    always @(posedge CLKB) begin
        if (RSTB) begin
            latch_b <= 36'd0;
        end else if (CEB && select_b) begin
            access(DATA_WIDTH_B, adb, {18'd0, dib}, write_b, WRITEMODE_B, word_b);
            if (!(write_b && WRITEMODE_B == "NORMAL"))
                latch_b <= word_b;
        end
        if (RSTB) out_b <= 36'd0;
        else if (OCEB) out_b <= latch_b;
    end

    wire [35:0] shown_a = REGMODE_A == "OUTREG" ? out_a : latch_a;
    wire [35:0] shown_b = REGMODE_B == "OUTREG" ? out_b : latch_b;

    // A 36-bit read comes out of port B with its upper half on DOB
    wire [17:0] doa = DATA_WIDTH_B == 36 ? shown_b[17:0] : shown_a[17:0];
    wire [17:0] dob = DATA_WIDTH_B == 36 ? shown_b[35:18] : shown_b[17:0];
    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;
endmodule
