/* verilator lint_off UNUSEDPARAM */
module FD1S3DX #(
  parameter GSR = "ENABLED"
) (
  input  logic CK,
  input  logic CD,
  input  logic D,
  output logic Q
);

  // the value that configuration (GSR) gives the register
  initial Q = 1'b0;

  always @(posedge CK or posedge CD) begin
    if (CD) Q <= 1'b0;
    else    Q <= D;
  end

endmodule
