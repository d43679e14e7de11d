// Behavioral model of the ECP5 PFUMX for simulation only: the slice's multiplexer of its two
// LUT4 outputs, Z = C0 ? ALUT : BLUT. Synthesis takes the primitive from the synthesis tool's
// own cell library, not from this file.
module PFUMX (
    input  ALUT,
    input  BLUT,
    input  C0,
    output Z
);
    assign Z = C0 ? ALUT : BLUT;
endmodule
