module mce_port_dispatch #(
  parameter int DEPTH = 16
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         in_valid,
  output logic                         in_ready,
  input  mce_pkg::lane_req_t           in_req,
  output logic [3:0]                   lane_req_valid,
  input  logic [3:0]                   lane_req_ready,
  output mce_pkg::lane_wire_t [3:0]    lane_req
);

  // the queues hold the request in its crossing form
  localparam int WIDTH = $bits(mce_pkg::lane_wire_t);

  mce_pkg::lane_wire_t in_wire;
  assign in_wire = mce_pkg::lane_pack(in_req);

  logic       every_lane;
  logic [1:0] lane;
  logic [3:0] room;
  logic [3:0] push;

  // barrier markers and journal reads enter all four queues in one cycle
  assign every_lane = in_req.op == mce_pkg::LOP_BARRIER || in_req.op == mce_pkg::LOP_JOURNAL;
  assign lane       = in_req.instrument[1:0];
  assign in_ready   = every_lane ? &room : room[lane];

  for (genvar k = 0; k < 4; k++) begin : g_queue
    /* verilator lint_off UNUSEDSIGNAL */
    logic                   space;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [$clog2(DEPTH):0] count;

    assign push[k] = in_valid && in_ready && (every_lane || lane == 2'(k));

    // registered room for two, so a push in this cycle still finds one free
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) room[k] <= 1'b0;
      else        room[k] <= count < ($clog2(DEPTH) + 1)'(DEPTH - 1);
    end

    mce_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_fifo (
      .clk      (clk),
      .rst_n    (rst_n),
      .in_valid (push[k]),
      .in_ready (space),
      .in_data  (in_wire),
      .out_valid(lane_req_valid[k]),
      .out_ready(lane_req_ready[k]),
      .out_data (lane_req[k]),
      .count    (count)
    );
  end

endmodule
