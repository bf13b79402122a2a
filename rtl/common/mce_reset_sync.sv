module mce_reset_sync #(
  parameter int STAGES = 3,
  // 1: the stages are FD1S3DX cells, which synthesis does not merge with
  // another synchronizer of the same input, so each unit keeps its own
  parameter bit CELLS  = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // asserted asynchronously, released on the clock
  if (CELLS) begin : g_cells
    wire [STAGES:0] chain;
    assign chain[0] = 1'b1;
    for (genvar i = 0; i < STAGES; i++) begin : g_stage
      FD1S3DX u_reg (.CK(clk), .CD(!rst_in_n), .D(chain[i]), .Q(chain[i + 1]));
    end
    assign rst_out_n = chain[STAGES];
  end else begin : g_behaviour
    (* async_reg = "true" *) logic [STAGES-1:0] stage;

    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) stage <= '0;
      else           stage <= {stage[STAGES-2:0], 1'b1};
    end

    assign rst_out_n = stage[STAGES-1];
  end

endmodule
