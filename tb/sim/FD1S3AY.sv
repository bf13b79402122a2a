/* verilator lint_off UNUSEDPARAM */
module FD1S3AY #(
  parameter GSR = "ENABLED"
) (
  input  logic CK,
  input  logic D,
  output logic Q
);

  // the value that configuration (GSR) gives the register
  initial Q = 1'b1;

  always @(posedge CK) Q <= D;

endmodule
