/* verilator lint_off UNUSEDPARAM */
module OFS1P3BX #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic SP,
  input  logic PD,
  input  logic D,
  output logic Q
);

  // the value that configuration (GSR) gives the register
  initial Q = 1'b1;

  always @(posedge SCLK or posedge PD) begin
    if (PD)      Q <= 1'b1;
    else if (SP) Q <= D;
  end

endmodule
