module mce_port #(
  parameter logic [7:0] VARIANT = "A",
  parameter int         PORT    = 0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         rx_msg_valid,
  output logic                         rx_msg_ready,
  input  logic [255:0]                 rx_msg_data,
  output logic                         tx_rec_valid,
  input  logic                         tx_rec_ready,
  output logic [127:0]                 tx_rec_data,
  output logic [3:0]                   lane_req_valid,
  input  logic [3:0]                   lane_req_ready,
  output mce_pkg::lane_wire_t [3:0]    lane_req,
  input  logic [3:0]                   barrier_ack,
  input  logic [3:0]                   rep_valid,
  output logic [3:0]                   rep_ready,
  input  mce_pkg::record_t [3:0]       rep_data,
  input  logic                         port_down,
  input  logic                         kill_valid,
  input  logic [5:0]                   kill_session,
  input  logic [15:0]                  heartbeat_us,
  output logic [15:0]                  killing,
  output logic                         walk_valid,
  input  logic                         walk_ready,
  output logic [5:0]                   walk_session,
  output logic [7:0]                   walk_reason,
  input  logic                         walk_done_valid,
  input  logic [5:0]                   walk_done_session,
  input  logic [31:0]                  walk_cancelled,
  input  logic [31:0]                  walk_traded,
  input  logic                         reg_valid,
  input  logic                         reg_write,
  input  logic [15:0]                  reg_addr,
  input  logic [31:0]                  reg_wdata,
  output logic                         reg_ack,
  output logic [31:0]                  reg_rdata
);

  logic                dispatch_valid;
  logic                dispatch_ready;
  mce_pkg::lane_wire_t dispatch_req;
  logic [1:0]          dispatch_lane;
  logic                record_valid;
  logic                record_ready;
  mce_pkg::record_t    record_data;
  logic                replay_valid;
  logic                replay_ready;
  logic [3:0]          replay_session;
  logic [31:0]         replay_first;
  logic [15:0]         replaying;
  logic                journal_end_valid;
  logic [3:0]          journal_end_session;
  logic [3:0]          lookup_session;
  logic [31:0]         lookup_next;
  logic                sent_valid;
  logic [3:0]          sent_session;

  mce_port_session #(.VARIANT(VARIANT), .PORT(PORT)) u_session (
    .clk                (clk),
    .rst_n              (rst_n),
    .rx_msg_valid       (rx_msg_valid),
    .rx_msg_ready       (rx_msg_ready),
    .rx_msg_data        (rx_msg_data),
    .dispatch_valid     (dispatch_valid),
    .dispatch_ready     (dispatch_ready),
    .dispatch_req       (dispatch_req),
    .dispatch_lane      (dispatch_lane),
    .barrier_ack        (barrier_ack),
    .record_valid       (record_valid),
    .record_ready       (record_ready),
    .record_data        (record_data),
    .replay_valid       (replay_valid),
    .replay_ready       (replay_ready),
    .replay_session     (replay_session),
    .replay_first       (replay_first),
    .replaying          (replaying),
    .lookup_session     (lookup_session),
    .lookup_next        (lookup_next),
    .sent_valid         (sent_valid),
    .sent_session       (sent_session),
    .journal_end_valid  (journal_end_valid),
    .journal_end_session(journal_end_session),
    .port_down          (port_down),
    .kill_valid         (kill_valid),
    .kill_session       (kill_session),
    .heartbeat_us       (heartbeat_us),
    .killing            (killing),
    .walk_valid         (walk_valid),
    .walk_ready         (walk_ready),
    .walk_session       (walk_session),
    .walk_reason        (walk_reason),
    .walk_done_valid    (walk_done_valid),
    .walk_done_session  (walk_done_session),
    .walk_cancelled     (walk_cancelled),
    .walk_traded        (walk_traded),
    .reg_valid          (reg_valid),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata)
  );

  mce_port_dispatch #(.PORT(PORT)) u_dispatch (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (dispatch_valid),
    .in_ready      (dispatch_ready),
    .in_req        (dispatch_req),
    .in_lane       (dispatch_lane),
    .lane_req_valid(lane_req_valid),
    .lane_req_ready(lane_req_ready),
    .lane_req      (lane_req)
  );

  mce_port_report #(.PORT(PORT)) u_report (
    .clk                (clk),
    .rst_n              (rst_n),
    .rep_valid          (rep_valid),
    .rep_ready          (rep_ready),
    .rep_data           (rep_data),
    .session_valid      (record_valid),
    .session_ready      (record_ready),
    .session_data       (record_data),
    .journal_end_valid  (journal_end_valid),
    .journal_end_session(journal_end_session),
    .sent_valid         (sent_valid),
    .sent_session       (sent_session),
    .lookup_session     (lookup_session),
    .lookup_next        (lookup_next),
    .replay_valid       (replay_valid),
    .replay_ready       (replay_ready),
    .replay_session     (replay_session),
    .replay_first       (replay_first),
    .replaying          (replaying),
    .tx_rec_valid       (tx_rec_valid),
    .tx_rec_ready       (tx_rec_ready),
    .tx_rec_data        (tx_rec_data)
  );

endmodule
