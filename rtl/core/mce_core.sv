module mce_core #(
  parameter logic [7:0] VARIANT = "A"
) (
  input  logic                  clk_core,
  input  logic                  core_rst_n,

  input  logic [3:0]            rx_msg_valid,
  output logic [3:0]            rx_msg_ready,
  input  logic [3:0][255:0]     rx_msg_data,
  output logic [3:0]            tx_rec_valid,
  input  logic [3:0]            tx_rec_ready,
  output logic [3:0][127:0]     tx_rec_data,
  output logic                  md_rec_valid,
  input  logic                  md_rec_ready,
  output logic [127:0]          md_rec_data,
  input  logic                  md_rec_taken,
  input  logic                  md_frame_sent,
  input  logic                  md_tx_running,

  input  logic [3:0]            port_down,
  input  logic                  kill_valid,
  input  logic [5:0]            kill_session,
  output logic [63:0]           killing,
  input  logic [15:0]           heartbeat_us,

  output logic [6:0]            sram_req_valid,
  input  logic [6:0]            sram_req_ready,
  output logic [6:0]            sram_req_write,
  output logic [6:0][20:0]      sram_req_addr,
  output logic [6:0][63:0]      sram_req_wdata,
  output logic [6:0]            sram_req_live,
  input  logic [6:0]            sram_rsp_valid,
  input  logic [6:0]            sram_rsp_write,
  input  logic [6:0][63:0]      sram_rsp_rdata,
  input  logic [6:0]            sram_rsp_corrected,
  input  logic [6:0]            sram_rsp_uncorrectable,

  input  logic                  reg_valid,
  input  logic                  reg_write,
  input  logic [15:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata
);

  import mce_pkg::*;

  // port to lane crossbar, indexed [port][lane]
  logic [3:0][3:0]  lane_req_valid;
  logic [3:0][3:0]  lane_req_ready;
  lane_wire_t [3:0][3:0] lane_req;
  logic [3:0][3:0]  barrier_ack;

  // lane to port reports, indexed [lane][port]
  logic [3:0][3:0]  rep_valid;
  logic [3:0][3:0]  rep_ready;
  record_t [3:0][3:0] rep_data;

  // level updates
  logic [3:0]       md_valid;
  logic [3:0]       md_ready;
  level_update_t [3:0] md_data;

  // allocation and free
  logic [3:0]       alloc_valid;
  logic [3:0]       alloc_ready;
  logic [3:0][19:0] alloc_node;
  logic [3:0][11:0] alloc_tag;
  logic [3:0]       free_valid;
  logic [3:0]       free_ready;
  logic [3:0][19:0] free_node;
  logic [3:0][11:0] free_tag;

  // register answers: ports, lanes, free list, walkers
  logic [9:0]       unit_ack;
  logic [9:0][31:0] unit_rdata;

  // The register bus reaches every unit through a register of its own, loaded
  // only for the addresses that the unit decodes, so that the wires across the
  // die have a cycle to themselves and no unit shares decode logic with
  // another. A port takes its sessions' registers and every instrument
  // register (for its copy of the multipliers), a lane its instruments'
  // registers, the free list 0x0090 to 0x0093 and the walkers 0x0010 to
  // 0x0013.
  logic [9:0]       unit_sel;
  logic [9:0]       unit_valid;
  logic [9:0]       unit_write;
  logic [9:0][15:0] unit_addr;
  logic [9:0][31:0] unit_wdata;

  always_comb begin
    for (int p = 0; p < 4; p++)
      unit_sel[p] = reg_addr[15:6] == 10'(4 + p) || reg_addr[15:12] == 4'h1;
    for (int k = 0; k < 4; k++)
      unit_sel[4 + k] = reg_addr[15:12] == 4'h1 && reg_addr[3:2] == 2'(k);
    unit_sel[8] = reg_addr[15:2] == 14'h0024;
    unit_sel[9] = reg_addr[15:2] == 14'h0004;
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) unit_valid <= '0;
    else             unit_valid <= {10{reg_valid}} & unit_sel;
  end

  always_ff @(posedge clk_core) begin
    for (int u = 0; u < 10; u++) begin
      if (reg_valid && unit_sel[u]) begin
        unit_write[u] <= reg_write;
        unit_addr[u]  <= reg_addr;
        unit_wdata[u] <= reg_wdata;
      end
    end
  end

  // walk requests and walk ends, where the lanes keep the kill reason
  logic [3:0]       walk_valid;
  logic [3:0]       walk_ready;
  logic [3:0][5:0]  walk_session;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][7:0]  walk_reason;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             walk_done_valid;
  logic [5:0]       walk_done_session;
  logic [31:0]      walk_cancelled, walk_traded;

  // walker requests and answers of the lanes
  logic [3:0]           lane_wc_valid, lane_wc_ready;
  walker_cancel_t [3:0] lane_wc;
  logic [3:0]           lane_wa_valid;
  walker_answer_t [3:0] lane_wa;

  // ports
  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [3:0]          port_lane_ready;
    logic [3:0]          port_barrier_ack;
    logic [3:0]          port_rep_valid;
    logic [3:0]          port_rep_ready;
    record_t [3:0]       port_rep_data;

    for (genvar k = 0; k < 4; k++) begin : g_cross
      assign port_lane_ready[k]  = lane_req_ready[p][k];
      assign port_barrier_ack[k] = barrier_ack[p][k];
      assign port_rep_valid[k]   = rep_valid[k][p];
      assign port_rep_data[k]    = rep_data[k][p];
      assign rep_ready[k][p]     = port_rep_ready[k];
    end

    mce_port #(.VARIANT(VARIANT), .PORT(p)) u_port (
      .clk              (clk_core),
      .rst_n            (core_rst_n),
      .rx_msg_valid     (rx_msg_valid[p]),
      .rx_msg_ready     (rx_msg_ready[p]),
      .rx_msg_data      (rx_msg_data[p]),
      .tx_rec_valid     (tx_rec_valid[p]),
      .tx_rec_ready     (tx_rec_ready[p]),
      .tx_rec_data      (tx_rec_data[p]),
      .lane_req_valid   (lane_req_valid[p]),
      .lane_req_ready   (port_lane_ready),
      .lane_req         (lane_req[p]),
      .barrier_ack      (port_barrier_ack),
      .rep_valid        (port_rep_valid),
      .rep_ready        (port_rep_ready),
      .rep_data         (port_rep_data),
      .port_down        (port_down[p]),
      .kill_valid       (kill_valid),
      .kill_session     (kill_session),
      .heartbeat_us     (heartbeat_us),
      .killing          (killing[16*p +: 16]),
      .walk_valid       (walk_valid[p]),
      .walk_ready       (walk_ready[p]),
      .walk_session     (walk_session[p]),
      .walk_reason      (walk_reason[p]),
      .walk_done_valid  (walk_done_valid),
      .walk_done_session(walk_done_session),
      .walk_cancelled   (walk_cancelled),
      .walk_traded      (walk_traded),
      .reg_valid        (unit_valid[p]),
      .reg_write        (unit_write[p]),
      .reg_addr         (unit_addr[p]),
      .reg_wdata        (unit_wdata[p]),
      .reg_ack          (unit_ack[p]),
      .reg_rdata        (unit_rdata[p])
    );
  end

  // lanes
  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [3:0]        lane_in_valid;
    logic [3:0]        lane_in_ready;
    lane_wire_t [3:0]  lane_in;
    logic [3:0]        lane_barrier_ack;

    for (genvar p = 0; p < 4; p++) begin : g_cross
      assign lane_in_valid[p]     = lane_req_valid[p][k];
      assign lane_in[p]           = lane_req[p][k];
      assign lane_req_ready[p][k] = lane_in_ready[p];
      assign barrier_ack[p][k]    = lane_barrier_ack[p];
    end

    mce_lane #(.VARIANT(VARIANT), .LANE(k)) u_lane (
      .clk                    (clk_core),
      .rst_n                  (core_rst_n),
      .req_valid              (lane_in_valid),
      .req_ready              (lane_in_ready),
      .req                    (lane_in),
      .barrier_ack            (lane_barrier_ack),
      .wc_valid               (lane_wc_valid[k]),
      .wc_ready               (lane_wc_ready[k]),
      .wc                     (lane_wc[k]),
      .wa_valid               (lane_wa_valid[k]),
      .wa                     (lane_wa[k]),
      .rep_valid              (rep_valid[k]),
      .rep_ready              (rep_ready[k]),
      .rep_data               (rep_data[k]),
      .md_valid               (md_valid[k]),
      .md_ready               (md_ready[k]),
      .md_data                (md_data[k]),
      .alloc_valid            (alloc_valid[k]),
      .alloc_ready            (alloc_ready[k]),
      .alloc_node             (alloc_node[k]),
      .alloc_tag              (alloc_tag[k]),
      .free_valid             (free_valid[k]),
      .free_ready             (free_ready[k]),
      .free_node              (free_node[k]),
      .free_tag               (free_tag[k]),
      .sram_req_valid         (sram_req_valid[RQ_LANE0 + k]),
      .sram_req_ready         (sram_req_ready[RQ_LANE0 + k]),
      .sram_req_write         (sram_req_write[RQ_LANE0 + k]),
      .sram_req_addr          (sram_req_addr[RQ_LANE0 + k]),
      .sram_req_wdata         (sram_req_wdata[RQ_LANE0 + k]),
      .sram_req_live          (sram_req_live[RQ_LANE0 + k]),
      .sram_rsp_valid         (sram_rsp_valid[RQ_LANE0 + k]),
      .sram_rsp_write         (sram_rsp_write[RQ_LANE0 + k]),
      .sram_rsp_rdata         (sram_rsp_rdata[RQ_LANE0 + k]),
      .sram_rsp_corrected     (sram_rsp_corrected[RQ_LANE0 + k]),
      .sram_rsp_uncorrectable (sram_rsp_uncorrectable[RQ_LANE0 + k]),
      .reg_valid              (unit_valid[4 + k]),
      .reg_write              (unit_write[4 + k]),
      .reg_addr               (unit_addr[4 + k]),
      .reg_wdata              (unit_wdata[4 + k]),
      .reg_ack                (unit_ack[4 + k]),
      .reg_rdata              (unit_rdata[4 + k])
    );
  end

  // free list
  mce_freelist u_freelist (
    .clk                    (clk_core),
    .rst_n                  (core_rst_n),
    .alloc_valid            (alloc_valid),
    .alloc_ready            (alloc_ready),
    .alloc_node             (alloc_node),
    .alloc_tag              (alloc_tag),
    .free_valid             (free_valid),
    .free_ready             (free_ready),
    .free_node              (free_node),
    .free_tag               (free_tag),
    .sram_req_valid         (sram_req_valid[RQ_FREELIST]),
    .sram_req_ready         (sram_req_ready[RQ_FREELIST]),
    .sram_req_write         (sram_req_write[RQ_FREELIST]),
    .sram_req_addr          (sram_req_addr[RQ_FREELIST]),
    .sram_req_wdata         (sram_req_wdata[RQ_FREELIST]),
    .sram_req_live          (sram_req_live[RQ_FREELIST]),
    .sram_rsp_valid         (sram_rsp_valid[RQ_FREELIST]),
    .sram_rsp_write         (sram_rsp_write[RQ_FREELIST]),
    .sram_rsp_rdata         (sram_rsp_rdata[RQ_FREELIST]),
    .sram_rsp_corrected     (sram_rsp_corrected[RQ_FREELIST]),
    .sram_rsp_uncorrectable (sram_rsp_uncorrectable[RQ_FREELIST]),
    .reg_valid              (unit_valid[8]),
    .reg_write              (unit_write[8]),
    .reg_addr               (unit_addr[8]),
    .reg_wdata              (unit_wdata[8]),
    .reg_ack                (unit_ack[8]),
    .reg_rdata              (unit_rdata[8])
  );

  // market data
  mce_mdpack #(.VARIANT(VARIANT)) u_mdpack (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .md_valid     (md_valid),
    .md_ready     (md_ready),
    .md_data      (md_data),
    .md_rec_valid (md_rec_valid),
    .md_rec_ready (md_rec_ready),
    .md_rec_data  (md_rec_data),
    .rec_taken    (md_rec_taken),
    .frame_sent   (md_frame_sent),
    .tx_running   (md_tx_running)
  );

  // walkers
  logic [1:0]                start_valid, start_ready;
  logic [5:0]                start_session;
  logic [1:0]                walker_busy;
  logic [1:0][5:0]           walker_session;
  logic [1:0]                done_valid, done_ready;
  logic [1:0][31:0]          done_cancelled, done_traded;
  logic [1:0][3:0]           walker_wc_valid, walker_wc_ready;
  walker_cancel_t [1:0][3:0] walker_wc;
  logic [1:0][2:0]           walker_faults;
  logic [1:0]                walker_quarantine;
  logic [1:0][19:0]          walker_quarantine_node;

  for (genvar w = 0; w < 2; w++) begin : g_walker
    mce_walker #(.WALKER(w[0])) u_walker (
      .clk                    (clk_core),
      .rst_n                  (core_rst_n),
      .start_valid            (start_valid[w]),
      .start_ready            (start_ready[w]),
      .start_session          (start_session),
      .busy                   (walker_busy[w]),
      .session                (walker_session[w]),
      .done_valid             (done_valid[w]),
      .done_ready             (done_ready[w]),
      .done_cancelled         (done_cancelled[w]),
      .done_traded            (done_traded[w]),
      .wc_valid               (walker_wc_valid[w]),
      .wc_ready               (walker_wc_ready[w]),
      .wc                     (walker_wc[w]),
      .wa_valid               (lane_wa_valid),
      .wa                     (lane_wa),
      .sram_req_valid         (sram_req_valid[RQ_WALKER0 + w]),
      .sram_req_ready         (sram_req_ready[RQ_WALKER0 + w]),
      .sram_req_write         (sram_req_write[RQ_WALKER0 + w]),
      .sram_req_addr          (sram_req_addr[RQ_WALKER0 + w]),
      .sram_req_wdata         (sram_req_wdata[RQ_WALKER0 + w]),
      .sram_req_live          (sram_req_live[RQ_WALKER0 + w]),
      .sram_rsp_valid         (sram_rsp_valid[RQ_WALKER0 + w]),
      .sram_rsp_write         (sram_rsp_write[RQ_WALKER0 + w]),
      .sram_rsp_rdata         (sram_rsp_rdata[RQ_WALKER0 + w]),
      .sram_rsp_corrected     (sram_rsp_corrected[RQ_WALKER0 + w]),
      .sram_rsp_uncorrectable (sram_rsp_uncorrectable[RQ_WALKER0 + w]),
      .faults                 (walker_faults[w]),
      .quarantine             (walker_quarantine[w]),
      .quarantine_node        (walker_quarantine_node[w])
    );
  end

  // walk requests, round robin over the ports, to walker 0 when it is free
  logic [1:0] walk_next;
  logic [1:0] walk_pick;
  logic       walk_any, walk_take;

  always_comb begin
    walk_any  = 1'b0;
    walk_pick = walk_next;
    for (int i = 3; i >= 0; i--) begin
      if (walk_valid[2'(walk_next + 2'(i))]) begin
        walk_any  = 1'b1;
        walk_pick = 2'(walk_next + 2'(i));
      end
    end
    walk_take             = walk_any && start_ready != '0;
    walk_ready            = '0;
    walk_ready[walk_pick] = walk_take;
    start_session         = walk_session[walk_pick];
    start_valid[0]        = walk_take && start_ready[0];
    start_valid[1]        = walk_take && !start_ready[0];
  end

  // walk ends, one a cycle to every port, which picks its own sessions
  assign done_ready[0] = done_valid[0];
  assign done_ready[1] = done_valid[1] && !done_valid[0];

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      walk_next         <= '0;
      walk_done_valid   <= 1'b0;
      walk_done_session <= '0;
      walk_cancelled    <= '0;
      walk_traded       <= '0;
    end else begin
      if (walk_take) walk_next <= walk_pick + 2'd1;
      walk_done_valid   <= done_valid != '0;
      walk_done_session <= done_valid[0] ? walker_session[0] : walker_session[1];
      walk_cancelled    <= done_valid[0] ? done_cancelled[0] : done_cancelled[1];
      walk_traded       <= done_valid[0] ? done_traded[0] : done_traded[1];
    end
  end

  // each lane's walker input serves the two walkers in turn
  logic [3:0] wc_turn;
  logic [3:0] wc_second;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      wc_second[k]          = walker_wc_valid[1][k] && (!walker_wc_valid[0][k] || wc_turn[k]);
      lane_wc_valid[k]      = walker_wc_valid[0][k] || walker_wc_valid[1][k];
      lane_wc[k]            = wc_second[k] ? walker_wc[1][k] : walker_wc[0][k];
      walker_wc_ready[0][k] = lane_wc_ready[k] && !wc_second[k];
      walker_wc_ready[1][k] = lane_wc_ready[k] && wc_second[k];
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wc_turn <= '0;
    end else begin
      for (int k = 0; k < 4; k++)
        if (lane_wc_valid[k] && lane_wc_ready[k]) wc_turn[k] <= !wc_second[k];
    end
  end

  // walker registers
  logic [31:0] walk_fault_count, walk_quarantine_count;
  logic [19:0] walk_last_fault;
  logic [2:0]  fault_sum, quarantine_sum;

  assign fault_sum      = walker_faults[0] + walker_faults[1];
  assign quarantine_sum = 3'(walker_quarantine[0]) + 3'(walker_quarantine[1]);

  // a write clears a counter, whatever its data
  /* verilator lint_off UNUSEDSIGNAL */
  logic walker_reg_unused;
  assign walker_reg_unused = ^{unit_wdata[9], unit_addr[9][15:2]};
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [31:0] count_up(input logic [31:0] count, input logic [2:0] step);
    logic [32:0] sum;
    sum = 33'(count) + 33'(step);
    return sum[32] ? '1 : sum[31:0];
  endfunction

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      walk_fault_count      <= '0;
      walk_quarantine_count <= '0;
      walk_last_fault       <= '0;
      unit_ack[9]           <= 1'b0;
      unit_rdata[9]         <= '0;
    end else begin
      walk_fault_count      <= count_up(walk_fault_count, fault_sum);
      walk_quarantine_count <= count_up(walk_quarantine_count, quarantine_sum);
      if (walker_quarantine[1]) walk_last_fault <= walker_quarantine_node[1];
      if (walker_quarantine[0]) walk_last_fault <= walker_quarantine_node[0];
      if (unit_valid[9] && unit_write[9] && unit_addr[9][1:0] == 2'd1) walk_fault_count <= '0;
      if (unit_valid[9] && unit_write[9] && unit_addr[9][1:0] == 2'd2) walk_quarantine_count <= '0;

      unit_ack[9]   <= unit_valid[9];
      unit_rdata[9] <= '0;
      if (unit_valid[9] && !unit_write[9]) begin
        case (unit_addr[9][1:0])
          2'd0:    unit_rdata[9] <= {10'd0, walker_busy[1] ? walker_session[1] : 6'd0, 2'd0,
                                     walker_busy[0] ? walker_session[0] : 6'd0, 6'd0, walker_busy};
          2'd1:    unit_rdata[9] <= walk_fault_count;
          2'd2:    unit_rdata[9] <= walk_quarantine_count;
          default: unit_rdata[9] <= {12'd0, walk_last_fault};
        endcase
      end
    end
  end

  // register answers
  always_comb begin
    reg_ack   = |unit_ack;
    reg_rdata = '0;
    for (int u = 0; u < 10; u++) reg_rdata |= unit_rdata[u];
  end

endmodule
