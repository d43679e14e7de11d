// Behavioral input register of the ECP5 I/O cell, clear at configuration and by CD, for simulation and lint
module IFS1P3DX #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SP,
    input  wire SCLK,
    input  wire CD,
    output reg  Q
);
    initial Q = 1'b0;

    always @(posedge SCLK or posedge CD)
        if (CD) Q <= 1'b0;
        else if (SP) Q <= D;
endmodule
