module mce_port_dispatch (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         in_valid,
  output logic                         in_ready,
  input  mce_pkg::lane_req_t           in_req,
  output logic [3:0]                   lane_req_valid,
  input  logic [3:0]                   lane_req_ready,
  output mce_pkg::lane_req_t [3:0]     lane_req
);

  logic       barrier;
  logic [1:0] lane;
  logic [3:0] push;

  // barrier markers enter all four lane registers in one cycle
  assign barrier  = in_req.op == mce_pkg::LOP_BARRIER;
  assign lane     = in_req.instrument[1:0];
  assign in_ready = barrier ? !(|lane_req_valid) : !lane_req_valid[lane];

  // one request per lane, held until the lane takes it
  for (genvar k = 0; k < 4; k++) begin : g_lane
    assign push[k] = in_valid && in_ready && (barrier || lane == 2'(k));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)                 lane_req_valid[k] <= 1'b0;
      else if (push[k])           lane_req_valid[k] <= 1'b1;
      else if (lane_req_ready[k]) lane_req_valid[k] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (push[k]) lane_req[k] <= in_req;
    end
  end

endmodule
