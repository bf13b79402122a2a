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
  parameter bit ASYNC = 1'b0,
  parameter bit PAIRED = 1'b0
) (
  input  logic                     clk,
  input  logic [(PAIRED ? WIDTH / 2 : 1)-1:0] we,
  input  logic [$clog2(DEPTH)-1:0] waddr,
  input  logic [(PAIRED ? 4 : WIDTH)-1:0]     wdata,
  input  logic [$clog2(DEPTH)-1:0] raddr_a,
  output logic [WIDTH-1:0]         rdata_a,
  input  logic [$clog2(DEPTH)-1:0] raddr_b,
  output logic [WIDTH-1:0]         rdata_b,
  output logic [WIDTH-1:0]         early_a,
  output logic [WIDTH-1:0]         early_b
);

  // Synthesis keeps one copy per read port. The paired form holds both sides of an instrument in one entry,
  // read once at the instrument (raddr_a without its lowest bit, raddr_b unused), and writes one group of
  // four bits, so a commit needs only the group of its level.
  localparam int GROUPS  = PAIRED ? WIDTH / 2 : 1;
  localparam int GROUP_W = PAIRED ? 4 : WIDTH;
  localparam int ENTRY_W = PAIRED ? 2 * WIDTH : WIDTH;
  localparam int ENTRIES = PAIRED ? DEPTH / 2 : DEPTH;
  localparam int EB = $clog2(ENTRIES);

  (* no_rw_check *) logic [ENTRY_W-1:0] mem [ENTRIES];
  logic [WIDTH-1:0] read_a, read_b;
  logic [EB-1:0]    entry;

  assign entry = EB'(PAIRED ? waddr >> 1 : waddr);

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++)
      if (we[g]) mem[entry][GROUP_W * g +: GROUP_W] <= wdata;
  end

  if (PAIRED) begin : g_paired
    logic [EB-1:0] read_entry;
    assign read_entry = EB'(raddr_a >> 1);
    assign {read_b, read_a} = mem[read_entry];
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused;
    assign unused = ^{raddr_a[0], raddr_b, waddr[0]};
    /* verilator lint_on UNUSEDSIGNAL */
  end else if (ASYNC) begin : g_async
    assign read_a = mem[raddr_a];
    assign read_b = mem[raddr_b];
  end else begin : g_sync
    always_ff @(posedge clk) begin
      read_a <= mem[raddr_a];
      read_b <= mem[raddr_b];
    end
  end

  // both reads ahead of the output register
  assign early_a = read_a;
  assign early_b = read_b;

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
