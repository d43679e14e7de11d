// Behavioral model of the ECP5 LUT4 for simulation only: Z is the bit of INIT that the inputs
// address, D the most significant address bit. Synthesis takes the primitive from the
// synthesis tool's own cell library, not from this file.
module LUT4 #(
    parameter [15:0] INIT = 16'h0000
) (
    input  A,
    input  B,
    input  C,
    input  D,
    output Z
);
    assign Z = INIT[{D, C, B, A}];
endmodule
