/* verilator lint_off UNUSEDPARAM */
module OFS1P3DX #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic SP,
  input  logic CD,
  input  logic D,
  output logic Q
);

  // the value that configuration (GSR) gives the register
  initial Q = 1'b0;

  always @(posedge SCLK or posedge CD) begin
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;
  end

endmodule
