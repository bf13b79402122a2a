module mce_lane_reports #(
  parameter int WIDTH = 86,
  parameter int DEPTH = 16
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [3:0]       push,
  input  logic [WIDTH-1:0] push_data,
  output logic [3:0][$clog2(DEPTH):0] count,

  output logic [3:0]              out_valid,
  input  logic [3:0]              out_ready,
  output logic [3:0][WIDTH-1:0]   out_data
);

  localparam int AW = $clog2(DEPTH);

  // the four queues share one block ram, each port's head record is fetched into its own output register
  (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] mem [4 * DEPTH];
  logic [WIDTH-1:0]  read_data;
  logic [3:0][AW:0]  wr_ptr, rd_ptr;
  logic [3:0]        want, picked, pending;
  logic [1:0]        push_port, fetch_port, rr_next;
  logic              fetch;
  logic              stored;
  logic [AW:0]       push_ptr;
  logic [AW+1:0]     fetch_addr, read_addr;

  always_comb begin
    push_port = '0;
    for (int p = 0; p < 4; p++)
      if (push[p]) push_port = 2'(p);
    push_ptr = wr_ptr[push_port];
    stored   = push != '0 && count[push_port] != (AW+1)'(DEPTH);
  end

  // a port may fetch when its head register is empty; out_ready is not used here,
  // so that no path runs from a port's report unit into the block RAM address.
  // The port is granted one-hot, and the read address is an and-or of the grants
  // registered for a cycle ahead of the read.
  logic [3:0] grant;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      want[p]  = wr_ptr[p] != rd_ptr[p] && !picked[p] && !pending[p] && !out_valid[p];
    end
    fetch      = want != '0;
    fetch_port = rr_next;
    for (int k = 3; k >= 0; k--)
      if (want[2'(rr_next + 2'(k))]) fetch_port = 2'(rr_next + 2'(k));
    fetch_addr = '0;
    for (int p = 0; p < 4; p++) begin
      grant[p] = want[p];
      for (int j = 0; j < 3; j++)
        if (2'(j) < 2'(2'(p) - rr_next)) grant[p] = grant[p] && !want[2'(rr_next + 2'(j))];
      fetch_addr = fetch_addr | (grant[p] ? {2'(p), AW'(rd_ptr[p])} : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (stored) mem[{push_port, push_ptr[AW-1:0]}] <= push_data;
    read_addr <= fetch_addr;
    read_data <= mem[read_addr];
    for (int p = 0; p < 4; p++)
      if (pending[p]) out_data[p] <= read_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr    <= '0;
      rd_ptr    <= '0;
      picked    <= '0;
      pending   <= '0;
      out_valid <= '0;
      count     <= '0;
      rr_next   <= '0;
    end else begin
      if (stored) wr_ptr[push_port] <= push_ptr + 1'b1;
      // each port increments its own pointer, so no adder follows the port selection
      picked  <= grant;
      pending <= picked;
      for (int p = 0; p < 4; p++)
        if (grant[p]) rd_ptr[p] <= rd_ptr[p] + 1'b1;
      if (fetch) rr_next <= fetch_port + 2'd1;
      // the count includes the fetch in flight and the head register, so only a push and a pop change it
      for (int p = 0; p < 4; p++)
        count[p] <= count[p] + (AW+1)'(stored && push_port == 2'(p)) - (AW+1)'(out_valid[p] && out_ready[p]);
      for (int p = 0; p < 4; p++) begin
        if (pending[p]) out_valid[p] <= 1'b1;
        else if (out_valid[p] && out_ready[p]) out_valid[p] <= 1'b0;
      end
    end
  end

endmodule
