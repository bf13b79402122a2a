module mce_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2,
  // 1: the stages are FD1S3DX cells, which synthesis does not merge with
  // another synchronizer of the same input, so each unit keeps its own
  parameter bit CELLS = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  if (CELLS) begin : g_cells
    wire [STAGES:0][WIDTH-1:0] chain;
    assign chain[0] = d;
    for (genvar i = 0; i < STAGES; i++) begin : g_stage
      for (genvar b = 0; b < WIDTH; b++) begin : g_bit
        (* async_reg = "true" *)
        FD1S3DX u_reg (.CK(clk), .CD(!rst_n), .D(chain[i][b]), .Q(chain[i + 1][b]));
      end
    end
    assign q = chain[STAGES];
  end else begin : g_behaviour
    (* async_reg = "true" *) logic [WIDTH-1:0] stage [STAGES];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < STAGES; i++) stage[i] <= '0;
      end else begin
        stage[0] <= d;
        for (int i = 1; i < STAGES; i++) stage[i] <= stage[i-1];
      end
    end

    assign q = stage[STAGES-1];
  end

endmodule
