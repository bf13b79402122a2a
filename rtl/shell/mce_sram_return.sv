module mce_sram_return #(
  parameter int WIDTH = 69,
  parameter int DEPTH = 64
) (
  input  logic             clk_sram,
  input  logic             sram_rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  input  logic             clk_core,
  input  logic             core_rst_n,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  localparam int AW = $clog2(DEPTH);

  // No full flag and no backpressure. The outstanding counts of the
  // requesters that share this buffer add up to DEPTH at most, and every
  // requester takes its responses as they come.
  (* ram_style = "block" *) logic [WIDTH-1:0] mem [DEPTH];

  logic [AW:0] wr_bin, wr_gray, wr_gray_at_rd, wr_bin_at_rd, rd_bin;
  logic        fetch, fetched;
  logic [WIDTH-1:0] read_data;

  function automatic logic [AW:0] to_gray(input logic [AW:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [AW:0] to_binary(input logic [AW:0] g);
    logic [AW:0] b;
    // each bit its own XOR tree, because the running XOR became a chain of
    // AW LUTs on the receiving clock
    for (int i = 0; i <= AW; i++) b[i] = ^(g >> i);
    return b;
  endfunction

  // write side
  always_ff @(posedge clk_sram) begin
    if (in_valid) mem[wr_bin[AW-1:0]] <= in_data;
  end

  always_ff @(posedge clk_sram or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (in_valid) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= to_gray(wr_bin + 1'b1);
    end
  end

  // read side
  mce_sync #(.WIDTH(AW+1)) sync_wr_ptr (
    .clk(clk_core), .rst_n(core_rst_n), .d(wr_gray), .q(wr_gray_at_rd)
  );

  assign fetch = wr_bin_at_rd != rd_bin;

  always_ff @(posedge clk_core) begin
    read_data <= mem[rd_bin[AW-1:0]];
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wr_bin_at_rd <= '0;
      rd_bin       <= '0;
      fetched      <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      wr_bin_at_rd <= to_binary(wr_gray_at_rd);
      if (fetch) rd_bin <= rd_bin + 1'b1;
      fetched   <= fetch;
      out_valid <= fetched;
    end
  end

  always_ff @(posedge clk_core) begin
    if (fetched) out_data <= read_data;
  end

endmodule
