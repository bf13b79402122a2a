module mce_lane_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 32,
  parameter bit BLOCK = 1'b1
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

  // The memory is written at the tail in every cycle with room, and only the tail pointer waits for
  // in_valid, so a late in_valid drives a few flip-flops and not the memory's write enables. A slot beyond
  // the tail is never read as data.
  logic [AW:0] wr_ptr, rd_ptr;
  logic        pop;

  assign pop = out_valid && out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                   wr_ptr <= '0;
    else if (in_valid && in_ready) wr_ptr <= wr_ptr + 1'b1;
  end

  if (BLOCK) begin : g_block
    // block ram with a registered read, the head word is fetched into an output register
    (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] mem [DEPTH];
    logic [WIDTH-1:0] read_data;
    logic             fetch, pending;

    // one fetch in flight, and only into a head register that is empty when the word arrives
    assign fetch     = wr_ptr != rd_ptr && !pending && (!out_valid || pop);
    assign count    = wr_ptr - rd_ptr + (AW+1)'(pending) + (AW+1)'(out_valid);
    assign in_ready = count != (AW+1)'(DEPTH);

    always_ff @(posedge clk) begin
      if (in_ready) mem[wr_ptr[AW-1:0]] <= in_data;
      read_data <= mem[rd_ptr[AW-1:0]];
      if (pending) out_data <= read_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rd_ptr    <= '0;
        pending   <= 1'b0;
        out_valid <= 1'b0;
      end else begin
        if (fetch) rd_ptr <= rd_ptr + 1'b1;
        pending <= fetch;
        if (pending) out_valid <= 1'b1;
        else if (pop) out_valid <= 1'b0;
      end
    end
  end else begin : g_distributed
    // distributed ram read at the head, with the non-empty flag in a flip-flop
    (* ram_style = "distributed" *) logic [WIDTH-1:0] mem [DEPTH];

    assign count    = wr_ptr - rd_ptr;
    assign in_ready = count != (AW+1)'(DEPTH);
    assign out_data = mem[rd_ptr[AW-1:0]];

    always_ff @(posedge clk) begin
      if (in_ready) mem[wr_ptr[AW-1:0]] <= in_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rd_ptr    <= '0;
        out_valid <= 1'b0;
      end else begin
        if (pop) rd_ptr <= rd_ptr + 1'b1;
        out_valid <= (in_valid && in_ready) || count > (AW+1)'(pop);
      end
    end
  end

endmodule
