`timescale 1ns/1ps

module tb_port;

  import mce_pkg::*;

  localparam int PORT = 1;
  localparam int BASE = 16 * PORT;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // device under test
  logic               rx_msg_valid;
  logic               rx_msg_ready;
  logic [255:0]       rx_msg_data;
  logic               tx_rec_valid;
  logic               tx_rec_ready;
  logic [127:0]       tx_rec_data;
  logic [3:0]         lane_req_valid;
  logic [3:0]         lane_req_ready;
  lane_wire_t [3:0]   lane_req;
  logic [3:0]         barrier_ack;
  logic [3:0]         rep_valid;
  logic [3:0]         rep_ready;
  record_t [3:0]      rep_data;
  logic               port_down;
  logic               kill_valid;
  logic [5:0]         kill_session;
  logic [15:0]        heartbeat_us;
  logic [15:0]        killing;
  logic               walk_valid;
  logic               walk_ready;
  logic [5:0]         walk_session;
  logic [7:0]         walk_reason;
  logic               walk_done_valid;
  logic [5:0]         walk_done_session;
  logic [31:0]        walk_cancelled;
  logic [31:0]        walk_traded;
  logic               reg_valid;
  logic               reg_write;
  logic [15:0]        reg_addr;
  logic [31:0]        reg_wdata;
  logic               reg_ack;
  logic [31:0]        reg_rdata;

  mce_port #(.VARIANT("A"), .PORT(PORT)) dut (
    .clk(clk), .rst_n(rst_n),
    .rx_msg_valid(rx_msg_valid), .rx_msg_ready(rx_msg_ready), .rx_msg_data(rx_msg_data),
    .tx_rec_valid(tx_rec_valid), .tx_rec_ready(tx_rec_ready), .tx_rec_data(tx_rec_data),
    .lane_req_valid(lane_req_valid), .lane_req_ready(lane_req_ready), .lane_req(lane_req),
    .barrier_ack(barrier_ack),
    .rep_valid(rep_valid), .rep_ready(rep_ready), .rep_data(rep_data),
    .port_down(port_down), .kill_valid(kill_valid), .kill_session(kill_session),
    .heartbeat_us(heartbeat_us), .killing(killing),
    .walk_valid(walk_valid), .walk_ready(walk_ready), .walk_session(walk_session),
    .walk_reason(walk_reason),
    .walk_done_valid(walk_done_valid), .walk_done_session(walk_done_session),
    .walk_cancelled(walk_cancelled), .walk_traded(walk_traded),
    .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata)
  );

  // market data packer
  logic [3:0]            md_valid;
  logic [3:0]            md_ready;
  level_update_t [3:0]   md_data;
  logic                  md_rec_valid;
  logic                  md_rec_ready;
  logic [127:0]          md_rec_data;

  mce_mdpack #(.VARIANT("A")) u_mdpack (
    .clk(clk), .rst_n(rst_n),
    .md_valid(md_valid), .md_ready(md_ready), .md_data(md_data),
    .md_rec_valid(md_rec_valid), .md_rec_ready(md_rec_ready), .md_rec_data(md_rec_data),
    .rec_taken(1'b0), .frame_sent(1'b0), .tx_running(1'b1)
  );

  // check bookkeeping
  int failures = 0;
  int checks   = 0;
  int cycle    = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // a broken design can wait on every record, so the run stops after 50 failures
  task automatic check(input bit ok, input string name, input string detail);
    checks++;
    if (!ok) begin
      failures++;
      $display("FAIL %s: %s (cycle %0d)", name, detail, cycle);
      if (failures == 50) begin
        $display("tb_port: stopped after %0d failures", failures);
        $finish;
      end
    end
  endtask

  // lane models
  lane_req_t lane_log [2048];
  int        lane_cycle [2048];
  int        lane_count [4];
  logic [3:0] lane_stall;
  int        barrier_owed [4];
  int        barrier_timer [4];
  logic [3:0] barrier_hold;

  assign lane_req_ready = ~lane_stall;

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (lane_req_valid[k] && lane_req_ready[k]) begin
        lane_log[512 * (k) + lane_count[k]] = lane_unpack(lane_req[k], 2'(k));
        lane_cycle[512 * (k) + lane_count[k]] = cycle;
        lane_count[k] = lane_count[k] + 1;
        if (lane_req[k].op == LOP_BARRIER) barrier_owed[k] = barrier_owed[k] + 1;
      end
    end
  end

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      barrier_ack[k] <= 1'b0;
      if (barrier_owed[k] > 0 && !barrier_hold[k]) begin
        if (barrier_timer[k] == 0) begin
          barrier_ack[k]   <= 1'b1;
          barrier_owed[k]  = barrier_owed[k] - 1;
          barrier_timer[k] = 3 + 2 * k;
        end else begin
          barrier_timer[k] = barrier_timer[k] - 1;
        end
      end
    end
  end

  record_t rep_queue [4][2048];
  int      rep_head [4];
  int      rep_tail [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rep_valid[k] = rep_head[k] != rep_tail[k];
      rep_data[k]  = rep_queue[k][rep_head[k] % 2048];
    end
  end

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      if (rep_valid[k] && rep_ready[k]) rep_head[k] <= rep_head[k] + 1;
  end

  task automatic lane_record(input int k, input record_t r);
    @(negedge clk);
    rep_queue[k][rep_tail[k] % 2048] = r;
    rep_tail[k] = rep_tail[k] + 1;
  endtask

  // mac model, four records held and one drained every drain_period cycles
  // the transfer after a walk cancel block is its second half, kept with it
  int      mac_held;
  bit      mac_on;
  bit      mac_reset_after_block;
  int      pause_after_block;
  int      pause_timer;
  bit      second_due;
  int      drain_period;
  int      drain_timer;
  record_t out_log [8192];
  record_t out_second [8192];
  int      out_cycle [8192];
  int      out_count;
  int      out_read;

  // the first sending of each sequence number, which a replay must repeat
  record_t history [16][4096];
  record_t history_second [16][4096];
  bit      history_kept [16][4096];

  function automatic bit consumes(input record_t r);
    return r[127:120] != REC_HEARTBEAT && r[127:120] != REC_LOGIN_ACK &&
           !(r[127:120] == REC_REJECT && r[111:104] == RJ_REPLAY_RANGE);
  endfunction

  assign tx_rec_ready = mac_on && mac_held < 4 && pause_timer == 0;

  always @(posedge clk) begin
    int held;
    held = mac_held;
    if (pause_timer > 0) pause_timer = pause_timer - 1;
    if (tx_rec_valid && tx_rec_ready && second_due) begin
      check(cycle - out_cycle[out_count - 1] <= 20 + pause_after_block, "block halves",
            $sformatf("second half %0d cycles after the first", cycle - out_cycle[out_count - 1]));
      out_second[out_count - 1] = tx_rec_data;
      if (out_log[out_count - 1][95:64] < 4096 && !history_kept[out_log[out_count - 1][115:112]][out_log[out_count - 1][95:64]])
        history_second[out_log[out_count - 1][115:112]][out_log[out_count - 1][95:64]] = tx_rec_data;
      if (out_log[out_count - 1][95:64] < 4096) history_kept[out_log[out_count - 1][115:112]][out_log[out_count - 1][95:64]] = 1'b1;
      second_due = 1'b0;
      held       = held + 1;
    end else if (tx_rec_valid && tx_rec_ready) begin
      out_log[out_count]    = tx_rec_data;
      out_second[out_count] = '0;
      out_cycle[out_count]  = cycle;
      out_count             = out_count + 1;
      held                  = held + 1;
      second_due            = tx_rec_data[127:120] == REC_WALK_BLOCK;
      if (consumes(tx_rec_data) && tx_rec_data[95:64] < 4096 && !history_kept[tx_rec_data[115:112]][tx_rec_data[95:64]]) begin
        history[tx_rec_data[115:112]][tx_rec_data[95:64]] = tx_rec_data;
        if (!second_due) history_kept[tx_rec_data[115:112]][tx_rec_data[95:64]] = 1'b1;
      end
      if (second_due) pause_timer = pause_after_block;
      // a transmit reset after the first half loses it and its second half
      if (second_due && mac_reset_after_block) begin
        mac_on     = 1'b0;
        second_due = 1'b0;
      end
    end
    if (drain_timer >= drain_period - 1) begin
      drain_timer = 0;
      if (held > 0 && mac_on) held = held - 1;
    end else begin
      drain_timer = drain_timer + 1;
    end
    mac_held <= held;
  end

  // a record waiting in the report unit is offered while the mac is not ready
  bit offer_check;

  always @(posedge clk) begin
    if (offer_check && rst_n)
      check(tx_rec_valid, "offer", $sformatf("no record offered, mac ready %0d", tx_rec_ready));
  end

  // market data sink
  record_t md_log [256];
  int      md_count;

  logic [3:0] md_offer;

  assign md_rec_ready = 1'b1;

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (md_offer[k]) begin
        md_valid[k] <= 1'b1;
        md_offer[k] = 1'b0;
      end else if (md_valid[k] && md_ready[k]) begin
        md_valid[k] <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (md_rec_valid && md_rec_ready) begin
      md_log[md_count] = md_rec_data;
      md_count = md_count + 1;
    end
  end

  // stimulus helpers
  // stimulus changes on the falling edge, so it never races the design's sampling
  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  int taken_cycle;

  task automatic send(input logic [7:0] kind, input int s, input logic [31:0] sequence_number,
                      input logic [191:0] body);
    int t;
    @(negedge clk);
    rx_msg_data  = {kind, 4'h0, 4'(s), sequence_number, 16'h0, body};
    rx_msg_valid = 1'b1;
    t = 0;
    while (!rx_msg_ready && t < 10000) begin
      @(negedge clk);
      t++;
    end
    taken_cycle = cycle;
    @(negedge clk);
    rx_msg_valid = 1'b0;
    check(t < 10000, "inbound", "message not taken");
  endtask

  function automatic logic [191:0] login_body(input logic [31:0] token, input logic [31:0] next_out);
    return {token, next_out, 128'h0};
  endfunction

  function automatic logic [191:0] order_body(input logic [15:0] instrument, input logic [7:0] side,
                                              input logic [7:0] flags, input logic [15:0] price,
                                              input logic [15:0] quantity, input logic [31:0] client);
    return {instrument, side, flags, price, quantity, client, 96'h0};
  endfunction

  function automatic logic [191:0] cancel_body(input logic [15:0] instrument, input logic [31:0] order,
                                               input logic [31:0] client);
    return {instrument, 16'h0, order, client, 96'h0};
  endfunction

  function automatic logic [191:0] replay_body(input logic [31:0] first, input logic [15:0] count);
    return {first, count, 144'h0};
  endfunction

  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                            output logic [31:0] value, output bit acked);
    int acks;
    acks  = 0;
    value = '0;
    @(negedge clk);
    reg_valid = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = data;
    @(negedge clk);
    reg_valid = 1'b0;
    for (int t = 0; t < 34; t++) begin
      if (t > 0) @(negedge clk);
      if (reg_ack) begin
        acks++;
        value = reg_rdata;
      end else begin
        check(reg_rdata == '0, "register bus", $sformatf("rdata %h without ack", reg_rdata));
      end
    end
    acked = acks > 0;
    check(acks <= 1, "register bus", $sformatf("%0d acks for %h", acks, addr));
  endtask

  task automatic reg_put(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] value;
    bit acked;
    reg_access(1'b1, addr, data, value, acked);
    check(acked == (addr >= 16'h0140 && addr < 16'h0180), "register bus",
          $sformatf("write %h acked %0d", addr, acked));
  endtask

  task automatic reg_get(input logic [15:0] addr, output logic [31:0] value);
    bit acked;
    reg_access(1'b0, addr, 32'h0, value, acked);
    check(acked, "register bus", $sformatf("read %h not acked", addr));
  endtask

  function automatic logic [15:0] session_reg(input int s, input int offset);
    return 16'(16'h0100 + 4 * (BASE + s) + offset);
  endfunction

  // outbound records, with the sequence number each session should see
  logic [31:0] next_out [16];

  task automatic next_record(input string name, output record_t r);
    int t;
    t = 0;
    while (out_read >= out_count && t < 8000) begin
      @(negedge clk);
      t++;
    end
    if (out_read >= out_count) begin
      check(1'b0, name, "no record arrived");
      r = '0;
    end else begin
      r = out_log[out_read];
      out_read++;
    end
  endtask

  task automatic expect_record(input string name, input logic [7:0] kind, input int s,
                               input logic [7:0] reason, input logic [63:0] body, input bit match_body);
    record_t r;
    next_record(name, r);
    check(r[127:120] == kind && r[117:112] == 6'(BASE + s) && r[111:104] == reason &&
          (!match_body || r[63:0] == body), name,
          $sformatf("got %h, want type %h session %0d reason %0d body %h", r, kind, BASE + s, reason, body));
    check(r[95:64] == next_out[s], "sequence stamping",
          $sformatf("%s: sequence %0d, want %0d", name, r[95:64], next_out[s]));
    if (consumes(r)) next_out[s]++;
  endtask

  // a walk cancel block, its order IDs filled from the first and the rest zero
  task automatic expect_block(input string name, input int s, input logic [7:0] reason,
                              input logic [31:0] first, input int count);
    record_t            r;
    logic [5:0][31:0]   ids;
    for (int k = 0; k < 6; k++) ids[5 - k] = k < count ? first + 32'(k) : 32'h0;
    next_record(name, r);
    for (int t = 0; t < 200 && second_due && out_read == out_count; t++) @(negedge clk);
    check(r[127:120] == REC_WALK_BLOCK && r[117:112] == 6'(BASE + s) && r[111:104] == reason &&
          r[103:96] == 8'h0 && r[63:0] == ids[5:4], name,
          $sformatf("got %h, want a block of session %0d with %0d order IDs from %h", r, BASE + s, count, first));
    check(out_second[out_read - 1] == ids[3:0], name,
          $sformatf("second half %h, want %h", out_second[out_read - 1], ids[3:0]));
    check(r[95:64] == next_out[s], "sequence stamping",
          $sformatf("%s: sequence %0d, want %0d", name, r[95:64], next_out[s]));
    next_out[s]++;
  endtask

  // a replay sends the session's records from first to the newest, in order
  task automatic expect_replay(input string name, input int s, input logic [31:0] first);
    record_t r;
    for (int n = int'(first); n < int'(next_out[s]); n++) begin
      next_record(name, r);
      check(r == history[s][n], name, $sformatf("replayed %h, want %h", r, history[s][n]));
      for (int t = 0; t < 200 && second_due && out_read == out_count; t++) @(negedge clk);
      if (r[127:120] == REC_WALK_BLOCK)
        check(out_second[out_read - 1] == history_second[s][n], name,
              $sformatf("replayed second half %h, want %h", out_second[out_read - 1], history_second[s][n]));
    end
  endtask

  // reject 15 ahead of a replay carries the number the replay goes on with
  task automatic expect_refusal(input string name, input int s, input logic [31:0] wanted,
                                input logic [31:0] resume);
    record_t r;
    next_record(name, r);
    check(r[127:120] == REC_REJECT && r[117:112] == 6'(BASE + s) && r[111:104] == RJ_REPLAY_RANGE &&
          r[95:64] == resume && r[63:0] == {32'h0, wanted}, name,
          $sformatf("got %h, want reject 15 at %0d for %0d", r, resume, wanted));
  endtask

  task automatic expect_quiet(input string name, input int n);
    int count_before;
    count_before = out_count;
    wait_cycles(n);
    check(out_count == count_before, name, $sformatf("unexpected record %h", out_log[count_before]));
    out_read = out_count;
  endtask

  function automatic record_t lane_rec(input logic [7:0] kind, input int s, input logic [7:0] reason,
                                       input logic [63:0] body);
    return make_record(rec_type_e'(kind), 6'(BASE + s), reason, body);
  endfunction

  task automatic wait_walk(input string name, input int s, input logic [7:0] reason);
    int t;
    t = 0;
    while (!walk_valid && t < 5000) begin
      @(negedge clk);
      t++;
    end
    check(walk_valid && walk_session == 6'(BASE + s) && walk_reason == reason, name,
          $sformatf("walk valid %0d session %0d reason %0d", walk_valid, walk_session, walk_reason));
    @(negedge clk);
    walk_ready <= 1'b1;
    @(negedge clk);
    walk_ready <= 1'b0;
  endtask

  task automatic finish_walk(input int s, input logic [31:0] cancelled, input logic [31:0] traded);
    @(negedge clk);
    walk_done_valid   <= 1'b1;
    walk_done_session <= 6'(BASE + s);
    walk_cancelled    <= cancelled;
    walk_traded       <= traded;
    @(negedge clk);
    walk_done_valid   <= 1'b0;
  endtask

  function automatic lane_op_e field_op(input lane_req_t r);
    return r.op;
  endfunction

  function automatic logic [5:0] field_session(input lane_req_t r);
    return r.session;
  endfunction

  function automatic logic [7:0] field_instrument(input lane_req_t r);
    return r.instrument;
  endfunction

  function automatic logic [31:0] field_order_id(input lane_req_t r);
    return r.order_id;
  endfunction

  function automatic logic [31:0] field_client_ref(input lane_req_t r);
    return r.client_ref;
  endfunction

  function automatic logic [7:0] field_reason(input lane_req_t r);
    return r.client_ref[7:0];
  endfunction

  function automatic int count_ops(input int k, input int s, input lane_op_e op);
    int n;
    n = 0;
    for (int i = 0; i < lane_count[k]; i++)
      if (field_op(lane_log[512 * (k) + i]) == op && field_session(lane_log[512 * (k) + i]) == 6'(BASE + s)) n++;
    return n;
  endfunction

  // a lane ends its journal read with a journal end record, which the port never sends
  task automatic journal_end(input int k, input int s);
    lane_record(k, lane_rec(REC_COMPLETION, s, 8'd0, 64'h0));
  endtask

  function automatic int count_barriers(input int k, input int s);
    int n;
    n = 0;
    for (int i = 0; i < lane_count[k]; i++)
      if (field_op(lane_log[512 * (k) + i]) == LOP_BARRIER && field_session(lane_log[512 * (k) + i]) == 6'(BASE + s)) n++;
    return n;
  endfunction

  // tests
  logic [31:0] value;
  record_t     r;
  int          start_lane [4];
  int          journal_lane [4];
  int          mark;
  int          worst;
  bit          seen [1100];
  int          sent_cycle;

  initial begin
    rx_msg_valid      = 1'b0;
    rx_msg_data       = '0;
    port_down         = 1'b0;
    kill_valid        = 1'b0;
    kill_session      = '0;
    heartbeat_us      = '0;
    walk_ready        = 1'b0;
    walk_done_valid   = 1'b0;
    walk_done_session = '0;
    walk_cancelled    = '0;
    walk_traded       = '0;
    reg_valid         = 1'b0;
    reg_write         = 1'b0;
    reg_addr          = '0;
    reg_wdata         = '0;
    lane_stall        = '0;
    barrier_hold      = '0;
    md_valid          = '0;
    md_offer          = '0;
    md_data           = '0;
    mac_on            = 1'b1;
    mac_reset_after_block = 1'b0;
    pause_after_block = 0;
    pause_timer       = 0;
    second_due        = 1'b0;
    offer_check       = 1'b0;
    mac_held          = 0;
    drain_period      = 12;
    drain_timer       = 0;
    out_count         = 0;
    out_read          = 0;
    md_count          = 0;
    for (int k = 0; k < 4; k++) begin
      lane_count[k]    = 0;
      barrier_owed[k]  = 0;
      barrier_timer[k] = 0;
      rep_head[k]      = 0;
      rep_tail[k]      = 0;
    end
    for (int s = 0; s < 16; s++) next_out[s] = 1;

    // nothing is taken while in reset
    wait_cycles(3);
    lane_record(0, lane_rec(REC_ACK, 0, 0, 64'h1));
    @(negedge clk);
    check(!rx_msg_ready && rep_ready == '0 && !tx_rec_valid && lane_req_valid == '0 && !walk_valid,
          "reset", "a port is open in reset");
    check(rep_head[0] == 0, "reset", "a lane record was taken in reset");
    rep_tail[0] = 0;

    // register access in the first cycle after reset
    @(negedge clk);
    rst_n     = 1'b1;
    reg_valid = 1'b1;
    reg_write = 1'b1;
    reg_addr  = session_reg(0, 0);
    reg_wdata = 32'h1234_5678;
    @(negedge clk);
    reg_valid = 1'b0;
    wait_cycles(3);

    // registers
    reg_get(session_reg(0, 0), value);
    check(value == 32'h1234_5678, "register bus", $sformatf("token %h", value));
    reg_get(session_reg(3, 1), value);
    check(value == 32'hFFFF_FFFF, "register bus", $sformatf("limit low reset %h", value));
    reg_get(session_reg(3, 2), value);
    check(value == 32'h0000_FFFF, "register bus", $sformatf("limit high reset %h", value));
    reg_get(session_reg(3, 3), value);
    check(value == 32'h0, "register bus", $sformatf("status reset %h", value));
    reg_put(16'h0100, 32'h5);
    reg_put(16'h0180, 32'h5);
    reg_put(16'h1000 + 4 * 5 + 1, 32'd10);

    // login
    send(MSG_LOGIN, 0, 32'd1, login_body(32'h1234_5679, 32'd0));
    expect_record("login", REC_REJECT, 0, RJ_LOGIN_TOKEN, 64'h0, 1'b1);
    send(MSG_LOGIN, 0, 32'd5, login_body(32'h1234_5678, 32'd0));
    expect_record("login", REC_LOGIN_ACK, 0, 8'd0, {32'd6, next_out[0]}, 1'b1);
    reg_get(session_reg(0, 3), value);
    check(value[1:0] == 2'd1, "login", $sformatf("status %h after login", value));

    // orders go to lane instrument mod 4
    for (int k = 0; k < 4; k++) start_lane[k] = lane_count[k];
    send(MSG_NEW_ORDER, 0, 32'd6, order_body(16'd6, 8'd1, 8'd1, 16'd100, 16'd10, 32'hC0DE_0001));
    wait_cycles(20);
    check(lane_count[2] == start_lane[2] + 1 && lane_count[0] == start_lane[0] &&
          lane_count[1] == start_lane[1] && lane_count[3] == start_lane[3], "dispatch",
          "new order for instrument 6 not on lane 2 alone");
    check(lane_log[512 * (2) + start_lane[2]] == {LOP_NEW, 6'(BASE), 8'd6, 1'b1, 1'b1, 16'd100, 16'd10, 32'h0,
                                         32'hC0DE_0001},
          "dispatch", $sformatf("lane request %h", lane_log[512 * (2) + start_lane[2]]));
    // offered to the lane 10 cycles after the handshake, taken by the lane in the eleventh
    check(lane_cycle[512 * 2 + start_lane[2]] - taken_cycle <= 11, "latency",
          $sformatf("message to lane queue in %0d cycles", lane_cycle[512 * 2 + start_lane[2]] - taken_cycle));
    lane_record(2, lane_rec(REC_ACK, 0, 0, {32'h0000_5001, 32'hC0DE_0001}));
    mark = cycle;
    expect_record("dispatch", REC_ACK, 0, 8'd0, {32'h0000_5001, 32'hC0DE_0001}, 1'b1);
    check(out_cycle[out_read - 1] - mark <= 9, "latency",
          $sformatf("lane record to mac in %0d cycles", out_cycle[out_read - 1] - mark));

    // the same from every lane and every phase of the admission turn
    worst = 0;
    for (int i = 0; i < 20; i++) begin
      wait_cycles(1 + i % 5);
      lane_record(i % 4, lane_rec(REC_ACK, 0, 8'd0, {32'h0000_5100 + 32'(i), 32'h0}));
      mark = cycle;
      expect_record("dispatch", REC_ACK, 0, 8'd0, {32'h0000_5100 + 32'(i), 32'h0}, 1'b1);
      if (out_cycle[out_read - 1] - mark > worst) worst = out_cycle[out_read - 1] - mark;
    end
    $display("lane record to mac handshake: at most %0d cycles", worst + 1);
    check(worst + 1 <= 11, "latency", $sformatf("lane record to mac in %0d cycles", worst + 1));

    for (int k = 0; k < 4; k++) start_lane[k] = lane_count[k];
    send(MSG_NEW_ORDER, 0, 32'd7, order_body(16'd13, 8'd0, 8'd0, 16'd7, 16'd1, 32'd1));
    send(MSG_NEW_ORDER, 0, 32'd8, order_body(16'd14, 8'd0, 8'd0, 16'd7, 16'd1, 32'd2));
    send(MSG_NEW_ORDER, 0, 32'd9, order_body(16'd255, 8'd0, 8'd0, 16'd7, 16'd1, 32'd3));
    send(MSG_CANCEL, 0, 32'd10, cancel_body(16'd8, 32'h0001_2003, 32'd4));
    wait_cycles(20);
    check(lane_count[0] == start_lane[0] + 1 && lane_count[1] == start_lane[1] + 1 &&
          lane_count[2] == start_lane[2] + 1 && lane_count[3] == start_lane[3] + 1, "dispatch",
          "instruments 13, 14, 255 and 8 not spread over lanes 1, 2, 3 and 0");
    check(field_op(lane_log[512 * (0) + start_lane[0]]) == LOP_CANCEL && field_order_id(lane_log[512 * (0) + start_lane[0]]) == 32'h0001_2003 &&
          field_client_ref(lane_log[512 * (0) + start_lane[0]]) == 32'd4 && field_instrument(lane_log[512 * (0) + start_lane[0]]) == 8'd8,
          "dispatch", $sformatf("cancel request %h", lane_log[512 * (0) + start_lane[0]]));
    check(field_instrument(lane_log[512 * (3) + start_lane[3]]) == 8'd255 && field_instrument(lane_log[512 * (1) + start_lane[1]]) == 8'd13,
          "dispatch", "instrument field");

    // duplicate and gap
    send(MSG_NEW_ORDER, 0, 32'd6, order_body(16'd6, 8'd1, 8'd0, 16'd100, 16'd10, 32'd5));
    expect_quiet("duplicate", 60);
    reg_get(session_reg(0, 3), value);
    check(value[31:16] == 16'd1, "duplicate", $sformatf("status %h", value));
    check(lane_count[2] == start_lane[2] + 1, "duplicate", "duplicate was dispatched");
    send(MSG_NEW_ORDER, 0, 32'd20, order_body(16'd6, 8'd1, 8'd0, 16'd100, 16'd10, 32'd6));
    expect_record("sequence gap", REC_REJECT, 0, RJ_SEQ_GAP, {32'd6, 32'd11}, 1'b1);
    send(MSG_HEARTBEAT, 0, 32'd11, 192'h0);
    expect_quiet("sequence gap", 40);
    send(MSG_HEARTBEAT, 0, 32'd13, 192'h0);
    expect_record("sequence gap", REC_REJECT, 0, RJ_SEQ_GAP, {32'd0, 32'd12}, 1'b1);

    // reject reasons
    send(8'h09, 0, 32'd12, 192'h0);
    expect_record("reject reasons", REC_REJECT, 0, RJ_BAD_TYPE, 64'h0, 1'b1);
    send(MSG_NEW_ORDER, 0, 32'd13, order_body(16'd256, 8'd0, 8'd0, 16'd1, 16'd1, 32'd21));
    expect_record("reject reasons", REC_REJECT, 0, RJ_INSTRUMENT, {32'd21, 32'd0}, 1'b1);
    send(MSG_NEW_ORDER, 0, 32'd14, order_body(16'd3, 8'd2, 8'd0, 16'd1, 16'd1, 32'd22));
    expect_record("reject reasons", REC_REJECT, 0, RJ_SIDE, {32'd22, 32'd0}, 1'b1);
    send(MSG_NEW_ORDER, 0, 32'd15, order_body(16'd3, 8'd0, 8'd0, 16'd1, 16'd0, 32'd23));
    expect_record("reject reasons", REC_REJECT, 0, RJ_QUANTITY, {32'd23, 32'd0}, 1'b1);
    send(MSG_CANCEL, 0, 32'd16, cancel_body(16'd300, 32'hABCD_0001, 32'd24));
    expect_record("reject reasons", REC_REJECT, 0, RJ_INSTRUMENT, {32'd24, 32'hABCD_0001}, 1'b1);
    send(MSG_NEW_ORDER, 1, 32'd1, order_body(16'd3, 8'd0, 8'd0, 16'd1, 16'd1, 32'd25));
    expect_record("reject reasons", REC_REJECT, 1, RJ_NOT_LOGGED, {32'd25, 32'd0}, 1'b1);
    send(MSG_LOGIN, 0, 32'd17, login_body(32'h1234_5678, 32'd0));
    expect_record("reject reasons", REC_REJECT, 0, RJ_LOGGED_IN, 64'h0, 1'b1);

    // notional limit, multiplier 10 on instrument 5 and 1 elsewhere
    reg_put(session_reg(0, 1), 32'd10_000);
    reg_put(session_reg(0, 2), 32'd0);
    for (int k = 0; k < 4; k++) start_lane[k] = lane_count[k];
    send(MSG_NEW_ORDER, 0, 32'd18, order_body(16'd5, 8'd0, 8'd0, 16'd100, 16'd10, 32'd31));
    send(MSG_NEW_ORDER, 0, 32'd19, order_body(16'd5, 8'd0, 8'd0, 16'd100, 16'd11, 32'd32));
    expect_record("notional limit", REC_REJECT, 0, RJ_NOTIONAL, {32'd32, 32'd0}, 1'b1);
    send(MSG_NEW_ORDER, 0, 32'd20, order_body(16'd4, 8'd0, 8'd0, 16'd1000, 16'd10, 32'd33));
    send(MSG_NEW_ORDER, 0, 32'd21, order_body(16'd4, 8'd0, 8'd0, 16'd1000, 16'd11, 32'd34));
    expect_record("notional limit", REC_REJECT, 0, RJ_NOTIONAL, {32'd34, 32'd0}, 1'b1);
    reg_put(session_reg(0, 1), 32'd0);
    reg_put(session_reg(0, 2), 32'h0000_0100);
    reg_put(16'h1000 + 4 * 5 + 1, 32'd256);
    send(MSG_NEW_ORDER, 0, 32'd22, order_body(16'd5, 8'd0, 8'd0, 16'hFFFF, 16'hFFFF, 32'd35));
    reg_put(16'h1000 + 4 * 5 + 1, 32'd257);
    send(MSG_NEW_ORDER, 0, 32'd23, order_body(16'd5, 8'd0, 8'd0, 16'hFFFF, 16'hFFFF, 32'd36));
    expect_record("notional limit", REC_REJECT, 0, RJ_NOTIONAL, {32'd36, 32'd0}, 1'b1);
    wait_cycles(20);
    check(lane_count[1] == start_lane[1] + 2 && lane_count[0] == start_lane[0] + 1, "notional limit",
          "orders at or under the limit were not all dispatched");
    check(field_client_ref(lane_log[512 * (1) + start_lane[1] + 1]) == 32'd35, "notional limit", "48-bit notional order");

    // class priority: held at the mac, then released
    mac_on = 1'b0;
    wait_cycles(10);
    lane_record(0, lane_rec(REC_CANCEL, 0, CX_CLIENT, {32'h11, 32'h0}));
    wait_cycles(6);
    lane_record(1, lane_rec(REC_FILL, 0, 8'd0, {32'h21, 32'h0}));
    wait_cycles(6);
    lane_record(2, lane_rec(REC_ACK, 0, 8'd0, {32'h31, 32'h0}));
    wait_cycles(6);
    lane_record(3, lane_rec(REC_FILL, 0, 8'd1, {32'h41, 32'h0}));
    wait_cycles(6);
    lane_record(1, lane_rec(REC_REJECT, 0, RJ_BAND, {32'h51, 32'h0}));
    wait_cycles(10);
    offer_check = 1'b1;
    wait_cycles(5);
    mac_on = 1'b1;
    @(posedge clk);
    check(tx_rec_valid && tx_rec_ready, "offer", "record not taken in the first cycle the mac had room");
    @(negedge clk);
    offer_check = 1'b0;
    expect_record("class priority", REC_ACK, 0, 8'd0, {32'h31, 32'h0}, 1'b1);
    expect_record("class priority", REC_REJECT, 0, RJ_BAND, {32'h51, 32'h0}, 1'b1);
    expect_record("class priority", REC_FILL, 0, 8'd0, {32'h21, 32'h0}, 1'b1);
    expect_record("class priority", REC_FILL, 0, 8'd1, {32'h41, 32'h0}, 1'b1);
    expect_record("class priority", REC_CANCEL, 0, CX_CLIENT, {32'h11, 32'h0}, 1'b1);

    // replay request of records already sent
    send(MSG_REPLAY, 0, 32'd24, replay_body(32'd3, 16'd2));
    expect_replay("replay", 0, 32'd3);
    expect_quiet("replay", 100);
    send(MSG_REPLAY, 0, 32'd25, replay_body(next_out[0] - 1, 16'd1));
    next_record("replay", r);
    check(r[95:64] == next_out[0] - 1 && r[127:120] == REC_CANCEL, "replay",
          $sformatf("replay of the newest record %h", r));
    expect_quiet("replay", 100);
    send(MSG_REPLAY, 0, 32'd26, replay_body(next_out[0], 16'd1));
    expect_quiet("replay", 100);

    // heartbeat sent after one idle interval, carrying the next number unconsumed
    heartbeat_us = 16'd3;
    wait_cycles(5);
    send(MSG_HEARTBEAT, 0, 32'd27, 192'h0);
    lane_record(0, lane_rec(REC_ACK, 0, 8'd0, 64'h61));
    expect_record("heartbeat", REC_ACK, 0, 8'd0, 64'h61, 1'b1);
    sent_cycle = out_cycle[out_read - 1];
    send(MSG_HEARTBEAT, 0, 32'd28, 192'h0);
    expect_record("heartbeat", REC_HEARTBEAT, 0, 8'd0, 64'h0, 1'b1);
    check(out_cycle[out_read - 1] - sent_cycle >= 270 && out_cycle[out_read - 1] - sent_cycle <= 400,
          "heartbeat", $sformatf("heartbeat %0d cycles after the last record", out_cycle[out_read - 1] - sent_cycle));
    send(MSG_HEARTBEAT, 0, 32'd29, 192'h0);
    lane_record(3, lane_rec(REC_ACK, 0, 8'd0, 64'h62));
    expect_record("heartbeat", REC_ACK, 0, 8'd0, 64'h62, 1'b1);

    // lapse: nothing heard for three intervals kills with reason 5, and the lane's
    // records for the session are still sequenced and sent
    for (int k = 0; k < 4; k++) start_lane[k] = lane_count[k];
    mark = cycle;
    while (!killing[0] && cycle - mark < 2000) begin
      @(negedge clk);
      if (out_read < out_count && out_log[out_read][127:120] == REC_HEARTBEAT) out_read++;
    end
    check(killing[0], "lapse kill", "session not killed after three intervals");
    check(cycle - mark >= 3 * 270 - 300 && cycle - mark <= 3 * 270 + 200, "lapse kill",
          $sformatf("killed %0d cycles after the last message", cycle - mark));
    heartbeat_us = 16'd0;
    wait_walk("lapse kill", 0, CX_HEARTBEAT);
    for (int k = 0; k < 4; k++)
      check(count_barriers(k, 0) == 1 && field_op(lane_log[512 * (k) + lane_count[k] - 1]) == LOP_BARRIER &&
            field_reason(lane_log[512 * (k) + lane_count[k] - 1]) == CX_HEARTBEAT, "barrier markers",
            $sformatf("lane %0d barrier log", k));
    while (out_read < out_count && out_log[out_read][127:120] == REC_HEARTBEAT) out_read++;
    lane_record(0, lane_rec(REC_FILL, 0, 8'd0, 64'h70));
    expect_record("records while killed", REC_FILL, 0, 8'd0, 64'h70, 1'b1);
    lane_record(0, lane_rec(REC_CANCEL, 0, CX_HEARTBEAT, 64'h71));
    expect_record("records while killed", REC_CANCEL, 0, CX_HEARTBEAT, 64'h71, 1'b1);
    lane_record(1, lane_rec(REC_ACK, 0, 8'd0, 64'h72));
    expect_record("records while killed", REC_ACK, 0, 8'd0, 64'h72, 1'b1);
    send(MSG_NEW_ORDER, 0, 32'd30, order_body(16'd6, 8'd1, 8'd0, 16'd100, 16'd10, 32'd41));
    expect_record("killing", REC_REJECT, 0, RJ_KILLING, {32'd41, 32'd0}, 1'b1);
    send(MSG_LOGIN, 0, 32'd31, login_body(32'h1234_5678, 32'd0));
    expect_record("killing", REC_REJECT, 0, RJ_LOGIN_WALK, 64'h0, 1'b1);
    finish_walk(0, 32'd7, 32'd1);
    expect_record("lapse kill", REC_LOGOUT, 0, CX_HEARTBEAT, 64'h0, 1'b1);
    reg_get(session_reg(0, 3), value);
    check(value[1:0] == 2'd0 && value[15:8] == CX_HEARTBEAT, "lapse kill", $sformatf("status %h", value));
    // login after the walk: a journal read in every lane queue behind the login
    // accepted record, and the completion record only after four journal ends
    for (int k = 0; k < 4; k++) start_lane[k] = lane_count[k];
    send(MSG_LOGIN, 0, 32'd100, login_body(32'h1234_5678, 32'd0));
    expect_record("login", REC_LOGIN_ACK, 0, 8'd0, {32'd101, next_out[0]}, 1'b1);
    mark = out_cycle[out_read - 1];
    wait_cycles(10);
    for (int k = 0; k < 4; k++) begin
      check(lane_count[k] == start_lane[k] + 1 && field_op(lane_log[512 * k + start_lane[k]]) == LOP_JOURNAL &&
            field_session(lane_log[512 * k + start_lane[k]]) == 6'(BASE), "journal reads",
            $sformatf("lane %0d: %0d requests, first %h", k, lane_count[k] - start_lane[k],
                      lane_log[512 * k + start_lane[k]]));
      journal_lane[k] = lane_cycle[512 * k + start_lane[k]];
    end
    check(journal_lane[0] == journal_lane[1] && journal_lane[0] == journal_lane[2] &&
          journal_lane[0] == journal_lane[3], "journal reads", "journal reads not placed in one cycle");
    lane_record(2, lane_rec(REC_SUMMARY, 0, 8'd0, {32'h0000_7002, 32'h0005_0000}));
    journal_end(2, 0);
    journal_end(0, 0);
    lane_record(3, lane_rec(REC_SUMMARY, 0, 8'd0, {32'h0000_7003, 32'h0000_0000}));
    journal_end(3, 0);
    expect_record("journal completion", REC_SUMMARY, 0, 8'd0, {32'h0000_7002, 32'h0005_0000}, 1'b1);
    expect_record("journal completion", REC_SUMMARY, 0, 8'd0, {32'h0000_7003, 32'h0000_0000}, 1'b1);
    expect_quiet("journal completion", 60);

    // a kill while the journal reads are out places its barriers behind them, and
    // its walk is requested only once the completion record is queued
    send(MSG_LOGOUT, 0, 32'd101, 192'h0);
    wait_cycles(60);
    check(killing[0], "journal completion", "logout did not kill the session");
    for (int k = 0; k < 4; k++)
      check(count_ops(k, 0, LOP_BARRIER) == 2 && field_op(lane_log[512 * k + lane_count[k] - 1]) == LOP_BARRIER,
            "journal completion", $sformatf("lane %0d barrier", k));
    check(!walk_valid, "journal completion", "walk requested before the completion record");
    lane_record(1, lane_rec(REC_SUMMARY, 0, 8'd0, {32'h0000_7001, 32'h0001_0000}));
    journal_end(1, 0);
    expect_record("journal completion", REC_SUMMARY, 0, 8'd0, {32'h0000_7001, 32'h0001_0000}, 1'b1);
    check(!walk_valid, "journal completion", "walk requested before the completion record");
    expect_record("journal completion", REC_COMPLETION, 0, CX_HEARTBEAT, {32'd7, 32'd1}, 1'b1);
    wait_walk("journal completion", 0, CX_CLIENT_LOGOUT);
    finish_walk(0, 32'd0, 32'd0);
    expect_record("journal completion", REC_LOGOUT, 0, CX_CLIENT_LOGOUT, 64'h0, 1'b1);
    for (int k = 0; k < 4; k++) start_lane[k] = lane_count[k];
    send(MSG_LOGIN, 0, 32'd200, login_body(32'h1234_5678, 32'd0));
    expect_record("login", REC_LOGIN_ACK, 0, 8'd0, {32'd201, next_out[0]}, 1'b1);
    wait_cycles(10);
    for (int k = 0; k < 4; k++) journal_end(k, 0);
    expect_record("journal completion", REC_COMPLETION, 0, CX_CLIENT_LOGOUT, {32'd0, 32'd0}, 1'b1);

    // kill command: barrier behind queued orders, walk after all four acknowledgements
    send(MSG_LOGIN, 2, 32'd1, login_body(32'h0, 32'd0));
    expect_record("login", REC_LOGIN_ACK, 2, 8'd0, {32'd2, next_out[2]}, 1'b1);
    wait_cycles(10);
    for (int k = 0; k < 4; k++)
      check(count_ops(k, 2, LOP_JOURNAL) == 0, "journal reads",
            $sformatf("lane %0d has a journal read of a login without a completion record", k));
    lane_stall = 4'b1111;
    for (int k = 0; k < 4; k++) start_lane[k] = lane_count[k];
    send(MSG_NEW_ORDER, 2, 32'd2, order_body(16'd8, 8'd0, 8'd0, 16'd1, 16'd1, 32'd51));
    send(MSG_NEW_ORDER, 2, 32'd3, order_body(16'd9, 8'd0, 8'd0, 16'd1, 16'd1, 32'd52));
    barrier_hold = 4'b1000;
    wait_cycles(10);
    kill_valid   <= 1'b1;
    kill_session <= 6'(BASE + 2);
    @(negedge clk);
    kill_valid   <= 1'b0;
    send(MSG_NEW_ORDER, 2, 32'd4, order_body(16'd10, 8'd0, 8'd0, 16'd1, 16'd1, 32'd53));
    expect_record("killing", REC_REJECT, 2, RJ_KILLING, {32'd53, 32'd0}, 1'b1);
    lane_stall = 4'b0000;
    wait_cycles(30);
    check(lane_count[0] == start_lane[0] + 2 && field_client_ref(lane_log[512 * (0) + start_lane[0]]) == 32'd51 &&
          field_op(lane_log[512 * (0) + start_lane[0] + 1]) == LOP_BARRIER, "barrier markers", "lane 0 order then barrier");
    check(lane_count[1] == start_lane[1] + 2 && field_client_ref(lane_log[512 * (1) + start_lane[1]]) == 32'd52 &&
          field_op(lane_log[512 * (1) + start_lane[1] + 1]) == LOP_BARRIER, "barrier markers", "lane 1 order then barrier");
    for (int k = 0; k < 4; k++)
      check(count_barriers(k, 2) == 1 && field_session(lane_log[512 * (k) + lane_count[k] - 1]) == 6'(BASE + 2) &&
            field_reason(lane_log[512 * (k) + lane_count[k] - 1]) == CX_KILL, "barrier markers",
            $sformatf("lane %0d barrier", k));
    wait_cycles(40);
    check(!walk_valid, "barrier markers", "walk requested count_before every lane acknowledged");
    @(negedge clk);
    kill_valid   <= 1'b1;
    kill_session <= 6'(BASE + 2);
    @(negedge clk);
    kill_valid   <= 1'b0;
    barrier_hold = 4'b0000;
    wait_walk("barrier markers", 2, CX_KILL);
    wait_cycles(40);
    for (int k = 0; k < 4; k++)
      check(count_barriers(k, 2) == 1, "second kill", $sformatf("lane %0d saw another barrier", k));
    check(killing == 16'h0004, "second kill", $sformatf("killing %h", killing));
    // walker cancels waiting together leave two to a walk cancel record, and three
    // to six to a block
    mac_on = 1'b0;
    wait_cycles(10);
    lane_record(0, lane_rec(REC_CANCEL, 2, CX_KILL, {32'h81, 32'd1}));
    lane_record(1, lane_rec(REC_CANCEL, 2, CX_KILL, {32'h82, 32'd1}));
    wait_cycles(20);
    mac_on = 1'b1;
    expect_record("pair", REC_WALK_PAIR, 2, CX_KILL, {32'h81, 32'h82}, 1'b1);
    expect_quiet("pair", 40);

    // one with no partner waiting leaves at once
    lane_record(3, lane_rec(REC_CANCEL, 2, CX_KILL, {32'h84, 32'd1}));
    mark = cycle;
    expect_record("pair alone", REC_CANCEL, 2, CX_KILL, {32'h84, 32'd1}, 1'b1);
    check(out_cycle[out_read - 1] - mark <= 9, "pair alone",
          $sformatf("walker cancel to mac in %0d cycles", out_cycle[out_read - 1] - mark));

    mac_on = 1'b0;
    wait_cycles(10);
    for (int i = 0; i < 3; i++) lane_record(i, lane_rec(REC_CANCEL, 2, CX_KILL, {32'h91 + 32'(i), 32'd1}));
    wait_cycles(20);
    mac_on = 1'b1;
    expect_block("block", 2, CX_KILL, 32'h91, 3);
    expect_quiet("block", 40);

    mac_on = 1'b0;
    wait_cycles(10);
    for (int i = 0; i < 8; i++) lane_record(i % 4, lane_rec(REC_CANCEL, 2, CX_KILL, {32'hA1 + 32'(i), 32'd1}));
    wait_cycles(40);
    mac_on = 1'b1;
    expect_block("block", 2, CX_KILL, 32'hA1, 6);
    expect_record("block", REC_WALK_PAIR, 2, CX_KILL, {32'hA7, 32'hA8}, 1'b1);
    expect_quiet("block", 40);

    mac_on = 1'b0;
    wait_cycles(10);
    for (int i = 0; i < 7; i++) lane_record(i % 4, lane_rec(REC_CANCEL, 2, CX_CLIENT_LOGOUT, {32'hB1 + 32'(i), 32'd2}));
    wait_cycles(40);
    mac_on = 1'b1;
    expect_block("block", 2, CX_CLIENT_LOGOUT, 32'hB1, 6);
    expect_record("block", REC_CANCEL, 2, CX_CLIENT_LOGOUT, {32'hB7, 32'd2}, 1'b1);
    expect_quiet("block", 40);

    // a block of the walk leaves frame places for nothing else between its halves,
    // however the records behind it arrive
    mac_on = 1'b0;
    wait_cycles(10);
    for (int i = 0; i < 4; i++) lane_record(i, lane_rec(REC_CANCEL, 2, CX_KILL, {32'hC1 + 32'(i), 32'd1}));
    wait_cycles(20);
    pause_after_block = 30;
    mac_on = 1'b1;
    while (out_count == out_read) @(negedge clk);
    lane_record(0, lane_rec(REC_FILL, 3, 8'd0, {32'hC9, 32'h0001_0064}));
    expect_block("block halves", 2, CX_KILL, 32'hC1, 4);
    pause_after_block = 0;
    expect_record("block halves", REC_FILL, 3, 8'd0, {32'hC9, 32'h0001_0064}, 1'b1);
    expect_quiet("block halves", 40);

    // an acknowledgement on its way goes ahead of a block that could leave at once
    mac_on = 1'b0;
    wait_cycles(10);
    for (int i = 0; i < 4; i++) lane_record(i, lane_rec(REC_CANCEL, 2, CX_KILL, {32'hD1 + 32'(i), 32'd1}));
    wait_cycles(20);
    @(negedge clk);
    rep_queue[3][rep_tail[3] % 2048] = lane_rec(REC_ACK, 3, 8'd0, {32'hD9, 32'hD9});
    rep_tail[3] = rep_tail[3] + 1;
    @(negedge clk);
    mac_on = 1'b1;
    expect_record("block behind ack", REC_ACK, 3, 8'd0, {32'hD9, 32'hD9}, 1'b1);
    expect_block("block behind ack", 2, CX_KILL, 32'hD1, 4);
    expect_quiet("block behind ack", 40);

    // no pair or block with another session's walker cancel
    mac_on = 1'b0;
    wait_cycles(10);
    lane_record(0, lane_rec(REC_CANCEL, 2, CX_KILL, {32'h85, 32'd1}));
    lane_record(1, lane_rec(REC_CANCEL, 3, CX_KILL, {32'h86, 32'd1}));
    lane_record(2, lane_rec(REC_CANCEL, 2, CX_KILL, {32'h87, 32'd1}));
    lane_record(3, lane_rec(REC_CANCEL, 2, CX_KILL, {32'h88, 32'd1}));
    wait_cycles(20);
    mac_on = 1'b1;
    expect_record("pair session", REC_CANCEL, 2, CX_KILL, {32'h85, 32'd1}, 1'b1);
    expect_record("pair session", REC_CANCEL, 3, CX_KILL, {32'h86, 32'd1}, 1'b1);
    expect_record("pair session", REC_WALK_PAIR, 2, CX_KILL, {32'h87, 32'h88}, 1'b1);

    // nor with a record of another class or another kind of cancel
    mac_on = 1'b0;
    wait_cycles(10);
    lane_record(0, lane_rec(REC_CANCEL, 2, CX_KILL, {32'h88, 32'd1}));
    lane_record(1, lane_rec(REC_FILL, 2, 8'd0, {32'h89, 32'h0001_0064}));
    lane_record(2, lane_rec(REC_CANCEL, 2, CX_CLIENT, {32'h8A, 32'd1}));
    lane_record(3, lane_rec(REC_CANCEL, 2, CX_KILL, {32'h8B, 32'd1}));
    lane_record(0, lane_rec(REC_CANCEL, 2, CX_CLIENT_LOGOUT, {32'h8C, 32'd1}));
    wait_cycles(20);
    mac_on = 1'b1;
    expect_record("pair class", REC_FILL, 2, 8'd0, {32'h89, 32'h0001_0064}, 1'b1);
    expect_record("pair class", REC_CANCEL, 2, CX_KILL, {32'h88, 32'd1}, 1'b1);
    expect_record("pair class", REC_CANCEL, 2, CX_CLIENT, {32'h8A, 32'd1}, 1'b1);
    expect_record("pair class", REC_CANCEL, 2, CX_KILL, {32'h8B, 32'd1}, 1'b1);
    expect_record("pair class", REC_CANCEL, 2, CX_CLIENT_LOGOUT, {32'h8C, 32'd1}, 1'b1);

    // a transmit reset after the first half of a block: the second half goes to the
    // ring alone, so the mac never starts a frame with it, and a replay sends both
    mac_on = 1'b0;
    wait_cycles(10);
    for (int i = 0; i < 5; i++) lane_record(i % 4, lane_rec(REC_CANCEL, 2, CX_KILL, {32'hE1 + 32'(i), 32'd1}));
    wait_cycles(20);
    mac_reset_after_block = 1'b1;
    mac_on = 1'b1;
    next_record("block abandoned", r);
    mark = int'(r[95:64]);
    check(r[127:120] == REC_WALK_BLOCK && r[95:64] == next_out[2], "block abandoned",
          $sformatf("got %h, want the first half of a block", r));
    next_out[2]++;
    wait_cycles(200);
    check(out_count == out_read, "block abandoned", "a transfer after the first half in reset");
    mac_reset_after_block = 1'b0;
    mac_on = 1'b1;
    expect_quiet("block abandoned", 40);
    history_second[2][mark] = {32'hE3, 32'hE4, 32'hE5, 32'h0};
    history_kept[2][mark]   = 1'b1;
    finish_walk(2, 32'd11, 32'd2);
    expect_record("kill command", REC_LOGOUT, 2, CX_KILL, 64'h0, 1'b1);

    // login with replay from the session's second record: the journal reads follow
    // the replay request, so summaries come after the replayed records (the walk
    // cancel record among them), and the completion record last
    for (int k = 0; k < 4; k++) start_lane[k] = lane_count[k];
    send(MSG_LOGIN, 2, 32'd40, login_body(32'h0, 32'd2));
    mark = 0;
    while (lane_count[0] == start_lane[0] && mark < 100) begin
      @(negedge clk);
      mark++;
    end
    for (int k = 0; k < 4; k++)
      check(lane_count[k] == start_lane[k] + 1 && count_ops(k, 2, LOP_JOURNAL) == 1, "journal reads",
            $sformatf("lane %0d journal read after a login with a replay", k));
    lane_record(1, lane_rec(REC_SUMMARY, 2, 8'd0, {32'h0000_9001, 32'h0002_0000}));
    for (int k = 0; k < 4; k++) journal_end(k, 2);
    expect_record("login replay", REC_LOGIN_ACK, 2, 8'd0, {32'd41, next_out[2]}, 1'b1);
    expect_replay("login replay", 2, 32'd2);
    expect_record("login replay", REC_SUMMARY, 2, 8'd0, {32'h0000_9001, 32'h0002_0000}, 1'b1);
    expect_record("completion", REC_COMPLETION, 2, CX_KILL, {32'd11, 32'd2}, 1'b1);
    expect_quiet("login replay", 50);

    // replay range no longer held after the ring wraps
    for (int i = 0; i < 1100; i++) lane_record(i % 4, lane_rec(REC_ACK, 3, 8'd0, 64'(i)));
    for (int i = 0; i < 1100; i++) begin
      next_record("ring", r);
      if (r[95:64] != next_out[3]) check(1'b0, "sequence stamping", $sformatf("ring fill %h", r));
      next_out[3]++;
    end
    send(MSG_NEW_ORDER, 2, 32'd41, order_body(16'd600, 8'd0, 8'd0, 16'd1, 16'd1, 32'd61));
    expect_record("ring", REC_REJECT, 2, RJ_INSTRUMENT, {32'd61, 32'd0}, 1'b1);
    send(MSG_REPLAY, 2, 32'd42, replay_body(32'd3, 16'd1));
    expect_refusal("replay range", 2, 32'd3, next_out[2] - 1);
    expect_replay("replay range", 2, next_out[2] - 1);
    expect_quiet("replay range", 50);

    // records stamped while the replay scans the ring are sent by the replay alone,
    // after the older ones, and a second request in that time is ignored
    send(MSG_REPLAY, 2, 32'd43, replay_body(next_out[2] - 1, 16'd1));
    mark = next_out[2] - 1;
    wait_cycles(20);
    lane_record(2, lane_rec(REC_ACK, 2, 8'd0, 64'hA1));
    lane_record(3, lane_rec(REC_FILL, 2, 8'd0, 64'hA2));
    send(MSG_REPLAY, 2, 32'd44, replay_body(32'(mark), 16'd1));
    wait_cycles(20);
    check(out_count == out_read, "replay order", "a record was sent ahead of the replay");
    next_record("replay order", r);
    check(r == history[2][mark], "replay order", $sformatf("replayed %h, want %h", r, history[2][mark]));
    expect_record("replay order", REC_ACK, 2, 8'd0, 64'hA1, 1'b1);
    expect_record("replay order", REC_FILL, 2, 8'd0, 64'hA2, 1'b1);
    expect_quiet("replay order", 4000);

    // with the mac stopped, a replaying session fills the ring up to the record the
    // replay sends next and then waits, so nothing is lost
    send(MSG_REPLAY, 2, 32'd45, replay_body(next_out[2] - 1, 16'd1));
    mark = next_out[2] - 1;
    mac_on = 1'b0;
    wait_cycles(20);
    for (int i = 0; i < 1100; i++) lane_record(i % 4, lane_rec(REC_ACK, 2, 8'd0, 64'(i)));
    wait_cycles(6000);
    check(rep_head[0] + rep_head[1] + rep_head[2] + rep_head[3] != rep_tail[0] + rep_tail[1] + rep_tail[2] + rep_tail[3],
          "replay stall", "ring took every record while the replay waited");
    mac_on = 1'b1;
    next_record("replay stall", r);
    check(r == history[2][mark], "replay stall", $sformatf("replayed %h, want %h", r, history[2][mark]));
    for (int i = 0; i < 1100; i++) seen[i] = 1'b0;
    for (int i = 0; i < 1100; i++) begin
      next_record("replay stall", r);
      if (r[127:120] != REC_ACK || r[95:64] != next_out[2] || r[63:0] >= 1100 || seen[r[10:0]])
        check(1'b0, "replay stall", $sformatf("record %0d is %h, want sequence %0d", i, r, next_out[2]));
      else
        seen[r[10:0]] = 1'b1;
      next_out[2]++;
    end
    expect_quiet("replay stall", 100);

    // link down kills every logged-in session with reason 4
    send(MSG_LOGIN, 4, 32'd1, login_body(32'h0, 32'd0));
    expect_record("login", REC_LOGIN_ACK, 4, 8'd0, {32'd2, next_out[4]}, 1'b1);
    send(MSG_LOGIN, 5, 32'd1, login_body(32'h0, 32'd0));
    expect_record("login", REC_LOGIN_ACK, 5, 8'd0, {32'd2, next_out[5]}, 1'b1);
    for (int k = 0; k < 4; k++) start_lane[k] = lane_count[k];
    @(negedge clk);
    port_down <= 1'b1;
    wait_cycles(20);
    check(killing == 16'h0035, "link down", $sformatf("killing %h", killing));
    wait_walk("link down", 0, CX_LINK_DOWN);
    wait_walk("link down", 2, CX_LINK_DOWN);
    wait_walk("link down", 4, CX_LINK_DOWN);
    wait_walk("link down", 5, CX_LINK_DOWN);
    for (int k = 0; k < 4; k++)
      check(lane_count[k] == start_lane[k] + 4, "link down", $sformatf("lane %0d barriers", k));
    lane_record(0, lane_rec(REC_CANCEL, 4, CX_LINK_DOWN, 64'h91));
    expect_record("records while killed", REC_CANCEL, 4, CX_LINK_DOWN, 64'h91, 1'b1);
    lane_record(3, lane_rec(REC_FILL, 5, 8'd0, 64'h92));
    expect_record("records while killed", REC_FILL, 5, 8'd0, 64'h92, 1'b1);
    finish_walk(4, 32'd0, 32'd0);
    expect_record("link down", REC_LOGOUT, 4, CX_LINK_DOWN, 64'h0, 1'b1);
    port_down <= 1'b0;

    // market data packer
    @(negedge clk);
    md_data[0] = {8'd4, 1'b1, 16'd1234, 32'd5000};
    md_data[2] = {8'd6, 1'b0, 16'd99, 32'd0};
    md_offer   = 4'b0101;
    wait_cycles(10);
    check(md_count == 2 && md_valid == '0, "market data", $sformatf("%0d level updates", md_count));
    check(md_log[0] == {8'hC1, 8'h00, 8'h01, 8'h00, 32'd1, 16'd4, 16'd1234, 32'd5000}, "market data",
          $sformatf("first level update %h", md_log[0]));
    check(md_log[1] == {8'hC1, 8'h00, 8'h00, 8'h00, 32'd2, 16'd6, 16'd99, 32'd0}, "market data",
          $sformatf("second level update %h", md_log[1]));

    // a register read in the cycle after a message is taken, which shares the read
    // port of the session tables, leaves the message with its own session's limit
    reg_put(session_reg(8, 1), 32'd5);
    reg_put(session_reg(8, 2), 32'd0);
    send(MSG_LOGIN, 7, 32'd1, login_body(32'h0, 32'd0));
    expect_record("login", REC_LOGIN_ACK, 7, 8'd0, {32'd2, next_out[7]}, 1'b1);
    for (int k = 0; k < 4; k++) start_lane[k] = lane_count[k];
    send(MSG_NEW_ORDER, 7, 32'd2, order_body(16'd4, 8'd0, 8'd0, 16'd100, 16'd10, 32'd41));
    reg_valid = 1'b1;
    reg_write = 1'b0;
    reg_addr  = session_reg(8, 1);
    @(negedge clk);
    reg_valid = 1'b0;
    check(cycle == taken_cycle + 2 && reg_ack && reg_rdata == 32'd5, "shared read",
          $sformatf("read %0d cycles after the message, ack %0d, value %0d", cycle - taken_cycle,
                    reg_ack, reg_rdata));
    wait_cycles(20);
    check(lane_count[0] == start_lane[0] + 1, "shared read", "order not dispatched under its own limit");
    expect_quiet("shared read", 20);

    // values that the table fill after the next reset must clear
    reg_put(session_reg(15, 1), 32'd77);
    reg_put(session_reg(14, 0), 32'h0000_1414);
    reg_put(session_reg(12, 0), 32'h0000_1212);

    // reset in mid-traffic closes every port
    lane_record(1, lane_rec(REC_ACK, 6, 8'd0, 64'h1));
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    check(!rx_msg_ready && rep_ready == '0 && !tx_rec_valid && lane_req_valid == '0 && !walk_valid &&
          killing == '0, "reset", "a port is open in reset");
    rep_tail[1] = rep_head[1];

    // a read in the first cycle after the reset, before the table fill reaches its
    // entry, and a write ahead of the fill that the fill must keep
    rst_n     = 1'b1;
    reg_valid = 1'b1;
    reg_write = 1'b0;
    reg_addr  = session_reg(15, 1);
    @(negedge clk);
    check(reg_ack && reg_rdata == 32'hFFFF_FFFF, "table fill",
          $sformatf("limit low %h in the first cycle after a reset", reg_rdata));
    reg_write = 1'b1;
    reg_addr  = session_reg(12, 0);
    reg_wdata = 32'h0000_CAFE;
    @(negedge clk);
    reg_valid = 1'b0;
    wait_cycles(2);
    reg_valid = 1'b1;
    reg_write = 1'b0;
    reg_addr  = session_reg(12, 0);
    @(negedge clk);
    reg_valid = 1'b0;
    check(reg_ack && reg_rdata == 32'h0000_CAFE, "table fill",
          $sformatf("token %h written during the fill", reg_rdata));
    wait_cycles(30);
    reg_get(session_reg(12, 0), value);
    check(value == 32'h0000_CAFE, "table fill", $sformatf("token %h after the fill", value));
    reg_get(session_reg(14, 0), value);
    check(value == 32'h0, "table fill", $sformatf("token %h not cleared by the fill", value));
    reg_get(session_reg(15, 1), value);
    check(value == 32'hFFFF_FFFF, "table fill", $sformatf("limit low %h not set by the fill", value));

    $display("tb_port: %0d checks, %0d failures", checks, failures);
    if (failures == 0) $display("PASS tb_port");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL timeout");
    $finish;
  end

endmodule
