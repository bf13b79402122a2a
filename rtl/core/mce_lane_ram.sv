module mce_lane_ram #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 128,
  parameter bit OUTREG = 1'b0,
  parameter bit ASYNC = 1'b0
) (
  input  logic                     clk,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] waddr,
  input  logic [WIDTH-1:0]         wdata,
  input  logic [$clog2(DEPTH)-1:0] raddr,
  output logic [WIDTH-1:0]         rdata
);

  // every reader of these memories ignores a read of the address written in the same cycle
  (* no_rw_check *) logic [WIDTH-1:0] mem [DEPTH];
  logic [WIDTH-1:0] read;

  always_ff @(posedge clk) begin
    if (we) mem[waddr] <= wdata;
  end

  if (ASYNC) begin : g_async
    assign read = mem[raddr];
  end else begin : g_sync
    always_ff @(posedge clk) read <= mem[raddr];
  end

  if (OUTREG) begin : g_outreg
    always_ff @(posedge clk) rdata <= read;
  end else begin : g_direct
    assign rdata = read;
  end

endmodule

module mce_lane_bitmap #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 128,
  parameter bit OUTREG = 1'b0,
  parameter bit ASYNC = 1'b0
) (
  input  logic                     clk,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] waddr,
  input  logic [WIDTH-1:0]         wdata,
  input  logic [$clog2(DEPTH)-1:0] raddr_a,
  output logic [WIDTH-1:0]         rdata_a,
  input  logic [$clog2(DEPTH)-1:0] raddr_b,
  output logic [WIDTH-1:0]         rdata_b
);

  // Synthesis keeps one copy per read port, or a single copy of twice the width when the two addresses
  // differ only in a constant lowest bit.
  (* no_rw_check *) logic [WIDTH-1:0] mem [DEPTH];
  logic [WIDTH-1:0] read_a, read_b;

  always_ff @(posedge clk) begin
    if (we) mem[waddr] <= wdata;
  end

  if (ASYNC) begin : g_async
    assign read_a = mem[raddr_a];
    assign read_b = mem[raddr_b];
  end else begin : g_sync
    always_ff @(posedge clk) begin
      read_a <= mem[raddr_a];
      read_b <= mem[raddr_b];
    end
  end

  if (OUTREG) begin : g_outreg
    always_ff @(posedge clk) begin
      rdata_a <= read_a;
      rdata_b <= read_b;
    end
  end else begin : g_direct
    assign rdata_a = read_a;
    assign rdata_b = read_b;
  end

endmodule
