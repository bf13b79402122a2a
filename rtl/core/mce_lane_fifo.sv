module mce_lane_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic [$clog2(DEPTH):0] count
);

  localparam int AW = $clog2(DEPTH);

  // block ram with a registered read, the head word is fetched into an output register
  (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] mem [DEPTH];
  logic [WIDTH-1:0] read_data;
  logic [AW:0]      wr_ptr, rd_ptr;
  logic             fetch, pending, pop;

  // one fetch in flight, and only into a head register that is empty when the word arrives
  assign pop       = out_valid && out_ready;
  assign fetch     = wr_ptr != rd_ptr && !pending && (!out_valid || pop);
  assign count     = wr_ptr - rd_ptr + (AW+1)'(pending) + (AW+1)'(out_valid);
  assign in_ready  = count != (AW+1)'(DEPTH);

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) mem[wr_ptr[AW-1:0]] <= in_data;
    read_data <= mem[rd_ptr[AW-1:0]];
    if (pending) out_data <= read_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr    <= '0;
      rd_ptr    <= '0;
      pending   <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (in_valid && in_ready) wr_ptr <= wr_ptr + 1'b1;
      if (fetch) rd_ptr <= rd_ptr + 1'b1;
      pending <= fetch;
      if (pending) out_valid <= 1'b1;
      else if (pop) out_valid <= 1'b0;
    end
  end

endmodule
