module mce_port_session #(
  parameter logic [7:0] VARIANT       = "A",
  parameter int         PORT          = 0,
  parameter int         CLOCKS_PER_US = 90
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                rx_msg_valid,
  output logic                rx_msg_ready,
  input  logic [255:0]        rx_msg_data,

  output logic                dispatch_valid,
  input  logic                dispatch_ready,
  output mce_pkg::lane_wire_t dispatch_req,
  output logic [1:0]          dispatch_lane,
  input  logic [3:0]          barrier_ack,

  output logic                record_valid,
  input  logic                record_ready,
  output mce_pkg::record_t    record_data,

  output logic                replay_valid,
  input  logic                replay_ready,
  output logic [3:0]          replay_session,
  output logic [31:0]         replay_first,
  input  logic [15:0]         replaying,

  output logic [3:0]          lookup_session,
  input  logic [31:0]         lookup_next,
  input  logic                sent_valid,
  input  logic [3:0]          sent_session,
  input  logic                journal_end_valid,
  input  logic [3:0]          journal_end_session,

  input  logic                port_down,
  input  logic                kill_valid,
  input  logic [5:0]          kill_session,
  input  logic [15:0]         heartbeat_us,
  output logic [15:0]         killing,

  output logic                walk_valid,
  input  logic                walk_ready,
  output logic [5:0]          walk_session,
  output logic [7:0]          walk_reason,
  input  logic                walk_done_valid,
  input  logic [5:0]          walk_done_session,
  input  logic [31:0]         walk_cancelled,
  input  logic [31:0]         walk_traded,

  input  logic                reg_valid,
  input  logic                reg_write,
  input  logic [15:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata
);

  import mce_pkg::*;

  localparam int INSTRUMENTS = mce_pkg::instruments(VARIANT);
  localparam int IW          = $clog2(INSTRUMENTS);

  localparam logic [1:0] LOGGED_OUT = 2'd0;
  localparam logic [1:0] LOGGED_IN  = 2'd1;
  localparam logic [1:0] KILLING    = 2'd2;

  // state 3 is never used, so one bit tells a logged-in or a killing session
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic is_logged_in(input logic [1:0] value);
    return value[0];
  endfunction

  function automatic logic is_killing(input logic [1:0] value);
    return value[1];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // message fields
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] message;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]   message_type;
  logic [3:0]   session;
  logic [31:0]  message_sequence;
  logic [31:0]  login_token;
  logic [31:0]  login_next;
  logic [15:0]  instrument;
  logic [7:0]   side;
  logic         immediate;
  logic [15:0]  price;
  logic [15:0]  quantity;
  logic [31:0]  client_ref;
  logic [31:0]  order_id;
  logic [31:0]  replay_from;
  logic [15:0]  replay_count;
  logic         order_message;

  assign message_type     = message[255:248];
  assign session          = message[243:240];
  assign message_sequence = message[239:208];
  assign login_token      = message[191:160];
  assign login_next       = message[159:128];
  assign instrument       = message[191:176];
  assign side             = message[175:168];
  assign immediate        = message[160];
  assign price            = message[159:144];
  assign quantity         = message[143:128];
  assign client_ref       = message[127:96];
  assign order_id         = message[159:128];
  assign replay_from      = message[191:160];
  assign replay_count     = message[159:144];
  assign order_message    = message_type == MSG_NEW_ORDER || message_type == MSG_CANCEL;

  // session tables
  logic [15:0][1:0]  state;
  logic [15:0][2:0]  kill_code;
  logic [15:0]       barrier_pending;
  logic [15:0]       walk_pending;
  logic [15:0]       logout_pending;
  logic [15:0]       completion_pending;
  logic [15:0]       journal_wait;
  logic [15:0]       completion_due;
  logic [15:0]       heartbeat_pending;
  logic [15:0]       sent_flag;
  logic [15:0]       heard_flag;

  logic [31:0] inbound_store   [16];
  logic [31:0] token_store     [16];
  logic [31:0] limit_low_store [16];
  logic [15:0] limit_high_store[16];
  logic [31:0] cancelled_store [16];
  logic [31:0] traded_store    [16];
  logic [2:0]  ended_store     [16];
  logic [1:0]  journal_count   [16];
  logic [15:0] duplicate_store [16];

  // a kill reason is one of 3, 4, 5 and 7, so it is kept in three bits, 0 for none yet
  function automatic logic [7:0] reason_of(input logic [2:0] code);
    return {5'd0, code};
  endfunction

  // register access
  logic       reg_own;
  logic [3:0] reg_session;
  logic [1:0] reg_offset;
  logic [5:0] global_session;

  assign reg_own        = reg_valid && reg_addr[15:6] == 10'(4 + PORT);
  assign reg_session    = reg_addr[5:2];
  assign reg_offset     = reg_addr[1:0];
  assign global_session = {2'(PORT), session};

  // register reads and the message steps share one read port of each session table,
  // and a message read that meets a register read is taken in the next cycle without one
  logic [3:0]  table_session;
  logic [31:0] token_read;
  logic [31:0] low_read;
  logic [15:0] high_read;
  logic [15:0] duplicate_read;
  logic [47:0] limit_held;
  logic [15:0] duplicate_next;
  logic        duplicate_full;

  assign table_session  = (reg_own && !reg_write) ? reg_session : session;
  assign token_read     = token_store[table_session];
  assign low_read       = limit_low_store[table_session];
  assign high_read      = limit_high_store[table_session];
  assign duplicate_read = duplicate_store[table_session];

  // the tables have no reset and are filled with their reset values after one
  // register writes are registered, and the data registers hold the reset values
  // during the fill, so the fill needs no data selection
  logic        primed;
  logic [4:0]  fill;
  logic        filling;
  logic        fill_write;
  logic        write_valid;
  logic [3:0]  write_session;
  logic [1:0]  write_offset;
  logic [31:0] write_zero;
  logic [31:0] write_ones;
  logic        kept;
  logic [3:0]  kept_session;
  logic [1:0]  kept_offset;
  logic [3:0]  table_address;
  logic        unfilled;

  assign filling       = !fill[4];
  assign fill_write    = primed && filling && !write_valid;
  assign table_address = write_valid ? write_session : fill[3:0];

  always_ff @(posedge clk) begin
    if (filling && !(reg_own && reg_write)) begin
      write_zero <= '0;
      write_ones <= '1;
    end else begin
      write_zero <= reg_wdata;
      write_ones <= reg_wdata;
    end
    write_session <= reg_session;
    write_offset  <= reg_offset;
  end

  // one register write at most lands during the fill, because an spi write frame is
  // far longer, and an entry that it writes ahead of the fill is kept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed       <= 1'b0;
      fill         <= '0;
      write_valid  <= 1'b0;
      kept         <= 1'b0;
      kept_session <= '0;
      kept_offset  <= '0;
      reg_ack      <= 1'b0;
    end else begin
      primed      <= 1'b1;
      write_valid <= reg_own && reg_write;
      if (fill_write) fill <= fill + 5'd1;
      if (write_valid && filling && write_session >= fill[3:0]) begin
        kept         <= 1'b1;
        kept_session <= write_session;
        kept_offset  <= write_offset;
      end

      reg_ack   <= reg_own;
    end
  end

  // table writes
  logic [2:0] table_write;

  always_comb begin
    for (int k = 0; k < 3; k++)
      table_write[k] = write_valid ? write_offset == 2'(k) :
                       fill_write && !(kept && kept_session == fill[3:0] && kept_offset == 2'(k));
  end

  always_ff @(posedge clk) begin
    if (table_write[0]) token_store[table_address]      <= write_zero;
    if (table_write[1]) limit_low_store[table_address]  <= write_ones;
    if (table_write[2]) limit_high_store[table_address] <= write_ones[15:0];
  end

  // a register read of an entry that the fill has not reached returns the reset value
  assign unfilled = filling && reg_session >= fill[3:0] &&
                    !(kept && kept_session == reg_session && kept_offset == reg_offset);

  // data registers here and below have no reset, so that their constant fields
  // fold into the flip-flops' own set and clear
  always_ff @(posedge clk) begin
    reg_rdata <= '0;
    if (reg_own && !reg_write) begin
      case (reg_offset)
        2'd0:    reg_rdata <= unfilled ? 32'h0 : token_read;
        2'd1:    reg_rdata <= unfilled ? 32'hFFFF_FFFF : low_read;
        2'd2:    reg_rdata <= {16'h0, unfilled ? 16'hFFFF : high_read};
        default: reg_rdata <= {unfilled ? 16'h0 : duplicate_read,
                               reason_of(kill_code[reg_session]), 6'h00,
                               state[reg_session]};
      endcase
    end
  end

  // notional check
  logic over;
  logic risk_ready;

  mce_port_risk #(.VARIANT(VARIANT)) u_risk (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_valid (reg_valid),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata[15:0]),
    .instrument(instrument[IW-1:0]),
    .price     (price),
    .quantity  (quantity),
    .limit     (limit_held),
    .over      (over),
    .ready     (risk_ready)
  );

  // heartbeat timing in microseconds, 18 bits for the longest lapse time of 196,605 us
  localparam int TW = 18;

  logic [$clog2(CLOCKS_PER_US)-1:0] tick_count;
  logic [TW-1:0] now;
  logic [15:0]   interval;
  logic [17:0]   lapse_interval;
  logic [3:0]    scan;
  logic [3:0]    visit;
  logic [TW-1:0] last_sent  [16];
  logic [TW-1:0] last_heard [16];
  logic [TW-1:0] since_sent;
  logic [TW-1:0] since_heard;
  logic        sent_due;
  logic        lapse_due;
  logic        lapse_valid;
  logic [3:0]  lapse_session;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count     <= '0;
      now            <= '0;
      interval       <= '0;
      lapse_interval <= '0;
      scan           <= '0;
      visit          <= '0;
      since_sent     <= '0;
      since_heard    <= '0;
    end else begin
      if (tick_count == ($clog2(CLOCKS_PER_US))'(CLOCKS_PER_US - 1)) begin
        tick_count <= '0;
        now        <= now + 1'b1;
      end else begin
        tick_count <= tick_count + 1'b1;
      end
      interval       <= heartbeat_us;
      lapse_interval <= 18'(heartbeat_us) + {1'b0, heartbeat_us, 1'b0};
      scan           <= scan + 4'd1;
      visit          <= scan;
      since_sent     <= now - last_sent[scan];
      since_heard    <= now - last_heard[scan];
    end
  end

  // the times are read for one session while the one before it is judged
  assign sent_due    = is_logged_in(state[visit]) && interval != '0 && since_sent > TW'(interval);
  assign lapse_due   = is_logged_in(state[visit]) && interval != '0 && since_heard > TW'(lapse_interval);

  // a flagged session has had traffic since the last visit, so its time is refreshed
  always_ff @(posedge clk) begin
    if (sent_flag[visit] || sent_due)   last_sent[visit]  <= now;
    if (heard_flag[visit] || lapse_due) last_heard[visit] <= now;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lapse_valid   <= 1'b0;
      lapse_session <= '0;
    end else begin
      lapse_valid   <= !heard_flag[visit] && lapse_due;
      lapse_session <= visit;
    end
  end

  // message steps
  typedef enum logic [2:0] {
    IDLE, LOOKUP, WAIT, DECIDE, REPLAY, JOURNAL
  } step_e;

  typedef enum logic [2:0] {
    ACT_NONE, ACT_DUPLICATE, ACT_REJECT, ACT_LOGIN, ACT_LOGOUT, ACT_DISPATCH, ACT_REPLAY
  } action_e;

  step_e       step;
  logic [2:0]  wait_count;
  logic [31:0] expected;
  logic        token_match;
  logic        sequence_low;
  logic        sequence_high;
  logic        instrument_ok;
  logic        side_ok;
  logic [31:0] held_next;
  logic [31:0] sequence_after;
  logic [32:0] sequence_difference;
  logic [31:0] replay_start;
  logic [31:0] first_wanted;
  logic        replay_wanted;
  logic        login_replay;

  logic [1:0]  current_state;
  action_e     action;
  action_e     action_q;
  logic [7:0]  reject_reason;
  logic [7:0]  reject_q;
  logic        decide_fire;
  logic        logout_fire;
  logic        lane_hold_valid;

  logic        pending_journal;
  logic        journal_fire;

  assign lookup_session = session;
  assign replay_start   = (replay_from == '0) ? 32'd1 : replay_from;

  // a login and a replay request never meet in one message, so they share the
  // compare of their first number against the session's next one; the number is
  // registered in the lookup step and held until the next message is taken, which
  // is after its replay request has been queued
  always_ff @(posedge clk) begin
    if (step == LOOKUP) first_wanted <= (message_type == MSG_LOGIN) ? login_next : replay_start;
  end

  // an in-sequence message has the expected number, so both table updates add one to
  // the message's own number
  assign sequence_after      = message_sequence + 32'd1;
  assign sequence_difference = {1'b0, message_sequence} - {1'b0, expected};

  // the action is decided a cycle ahead from a copy of the session's state taken
  // the cycle before; a kill landing in those two cycles is seen as coming after
  // the message, which is then handled as if it had arrived first
  always_comb begin
    action        = ACT_NONE;
    reject_reason = RJ_NONE;
    case (current_state)
      LOGGED_OUT: begin
        if (message_type != MSG_LOGIN) begin
          action        = ACT_REJECT;
          reject_reason = RJ_NOT_LOGGED;
        end else if (!token_match) begin
          action        = ACT_REJECT;
          reject_reason = RJ_LOGIN_TOKEN;
        end else begin
          action        = ACT_LOGIN;
        end
      end

      LOGGED_IN: begin
        if (sequence_low) begin
          action        = ACT_DUPLICATE;
        end else if (sequence_high) begin
          action        = ACT_REJECT;
          reject_reason = RJ_SEQ_GAP;
        end else begin
          case (message_type)
            MSG_LOGIN: begin
              action        = ACT_REJECT;
              reject_reason = RJ_LOGGED_IN;
            end
            MSG_LOGOUT:    action = ACT_LOGOUT;
            MSG_HEARTBEAT: action = ACT_NONE;
            MSG_NEW_ORDER: begin
              action = ACT_REJECT;
              if (!instrument_ok)       reject_reason = RJ_INSTRUMENT;
              else if (!side_ok)        reject_reason = RJ_SIDE;
              else if (quantity == '0)  reject_reason = RJ_QUANTITY;
              else if (over)            reject_reason = RJ_NOTIONAL;
              else                      action        = ACT_DISPATCH;
            end
            MSG_CANCEL: begin
              if (!instrument_ok) begin
                action        = ACT_REJECT;
                reject_reason = RJ_INSTRUMENT;
              end else begin
                action        = ACT_DISPATCH;
              end
            end
            // a replay already running reaches the newest record, so a second
            // request for the session is ignored
            MSG_REPLAY: begin
              if (replay_wanted && !replaying[session]) action = ACT_REPLAY;
            end
            default: begin
              action        = ACT_REJECT;
              reject_reason = RJ_BAD_TYPE;
            end
          endcase
        end
      end

      default: begin
        action        = ACT_REJECT;
        reject_reason = (message_type == MSG_LOGIN) ? RJ_LOGIN_WALK : RJ_KILLING;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_state <= LOGGED_OUT;
      action_q      <= ACT_NONE;
      reject_q      <= RJ_NONE;
    end else begin
      current_state <= state[session];
      action_q      <= action;
      reject_q      <= reject_reason;
    end
  end

  always_comb begin
    decide_fire = 1'b0;
    if (step == DECIDE) begin
      case (action_q)
        ACT_REJECT, ACT_LOGIN:             decide_fire = !record_valid;
        ACT_DISPATCH:                      decide_fire = !lane_hold_valid;
        default:                           decide_fire = 1'b1;
      endcase
    end
  end

  assign logout_fire = decide_fire && action_q == ACT_LOGOUT;

  // kills, with the logout kill taken a cycle after its message was decided
  // A port that is down kills every session as soon as it is logged in, which
  // catches a login that was already in the unit when the port went down.
  logic        logout_kill;
  logic [3:0]  logout_session;
  logic [15:0] raise;
  logic [15:0][2:0] raise_code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      logout_kill    <= 1'b0;
      logout_session <= '0;
    end else begin
      logout_kill    <= logout_fire;
      logout_session <= session;
    end
  end

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      raise[s]      = 1'b0;
      raise_code[s] = 3'(CX_KILL);
      if (is_logged_in(state[s])) begin
        if (port_down) begin
          raise[s]      = 1'b1;
          raise_code[s] = 3'(CX_LINK_DOWN);
        end else if (kill_valid && kill_session == {2'(PORT), 4'(s)}) begin
          raise[s]      = 1'b1;
          raise_code[s] = 3'(CX_KILL);
        end else if (lapse_valid && lapse_session == 4'(s)) begin
          raise[s]      = 1'b1;
          raise_code[s] = 3'(CX_HEARTBEAT);
        end else if (logout_kill && logout_session == 4'(s)) begin
          raise[s]      = 1'b1;
          raise_code[s] = 3'(CX_CLIENT_LOGOUT);
        end
      end
    end
  end

  // housekeeping ahead of the next message
  logic [3:0]  barrier_pick, completion_pick, logout_pick, heartbeat_pick, walk_pick;
  logic        barrier_fire, completion_push, logout_push, heartbeat_push;
  logic [15:0] walk_allowed;
  logic        barrier_space;
  logic        barrier_head_valid;
  logic [3:0]  barrier_head;
  logic        barrier_done;
  logic [3:0][4:0] ack_count;

  function automatic logic [3:0] lowest(input logic [15:0] mask);
    logic [3:0] index;
    index = '0;
    for (int i = 15; i >= 0; i--) if (mask[i]) index = 4'(i);
    return index;
  endfunction

  // barriers, completion records, logout records and heartbeats share one choice of
  // session, the lowest with any of them waiting, and the session's first job in that
  // order runs
  // the choice is made a cycle ahead and used only while the job's bit is still set;
  // a job never runs in two cycles in a row, because its output register is full in
  // the second, so the choice has caught up by the next time it runs
  logic [3:0]  job_pick;
  logic        job_chosen, walk_chosen;
  logic [15:0] job_pending;

  assign job_pending     = barrier_pending | completion_due | logout_pending | heartbeat_pending;
  assign barrier_pick    = job_pick;
  assign completion_pick = job_pick;
  assign logout_pick     = job_pick;
  assign heartbeat_pick  = job_pick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_chosen  <= 1'b0;
      walk_chosen <= 1'b0;
      job_pick    <= '0;
      walk_pick   <= '0;
    end else begin
      job_chosen  <= |job_pending;
      walk_chosen <= |walk_allowed;
      job_pick    <= lowest(job_pending);
      walk_pick   <= lowest(walk_allowed);
    end
  end

  assign barrier_fire    = step == IDLE && job_chosen && barrier_pending[barrier_pick] &&
                           barrier_space && !lane_hold_valid;
  assign completion_push = step == IDLE && job_chosen && !barrier_pending[job_pick] &&
                           completion_due[completion_pick] && !record_valid;
  assign logout_push     = step == IDLE && job_chosen && !barrier_pending[job_pick] && !completion_due[job_pick] &&
                           logout_pending[logout_pick] && !record_valid;
  assign heartbeat_push  = step == IDLE && job_chosen && !barrier_pending[job_pick] && !completion_due[job_pick] &&
                           !logout_pending[job_pick] && heartbeat_pending[heartbeat_pick] && !record_valid;

  // a walk waits while the session's login journal reads are out, so that it cannot
  // end and overwrite the counts before the completion record of that login is queued
  assign walk_allowed = walk_pending & ~journal_wait & ~completion_due;
  // a message that arrives while the port is down is taken and dropped
  assign rx_msg_ready    = risk_ready && step == IDLE && !job_chosen || port_down;

  // barrier acknowledgements arrive in barrier order from every lane
  // the queue pointers are compared rather than subtracted, because barrier_fire is late
  logic [3:0] barrier_queue [16];
  logic [4:0] barrier_in;
  logic [4:0] barrier_out;

  assign barrier_space      = barrier_in != {~barrier_out[4], barrier_out[3:0]};
  assign barrier_head_valid = barrier_in != barrier_out;
  assign barrier_head       = barrier_queue[barrier_out[3:0]];

  always_ff @(posedge clk) begin
    if (barrier_fire) barrier_queue[barrier_in[3:0]] <= barrier_pick;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      barrier_in  <= '0;
      barrier_out <= '0;
    end else begin
      if (barrier_fire) barrier_in  <= barrier_in + 1'b1;
      if (barrier_done) barrier_out <= barrier_out + 1'b1;
    end
  end

  always_comb begin
    barrier_done = barrier_head_valid;
    for (int k = 0; k < 4; k++) if (ack_count[k] == '0) barrier_done = 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_count <= '0;
    end else begin
      for (int k = 0; k < 4; k++)
        if (barrier_ack[k] != barrier_done) ack_count[k] <= ack_count[k] + (barrier_done ? 5'h1F : 5'h01);
    end
  end

  // lane requests leave through one register, barriers, journal reads and orders in
  // decision order
  lane_wire_t next_request;

  assign journal_fire = step == JOURNAL && !lane_hold_valid && !record_valid;

  // a new order's price and quantity and a cancel's order id are the same message bits
  always_comb begin
    next_request = '0;
    if (step == IDLE) begin
      next_request.op              = LOP_BARRIER;
      next_request.session         = {2'(PORT), barrier_pick};
      next_request.client_ref[7:0] = reason_of(kill_code[barrier_pick]);
    end else if (step == JOURNAL) begin
      next_request.op      = LOP_JOURNAL;
      next_request.session = global_session;
    end else begin
      next_request.op              = LOP_NEW;
      if (message_type == MSG_CANCEL) next_request.op = LOP_CANCEL;
      next_request.session         = global_session;
      next_request.instrument_high = instrument[7:2];
      next_request.payload         = message[159:128];
      next_request.client_ref      = client_ref;
      if (message_type != MSG_CANCEL) begin
        next_request.side = side[0];
        next_request.ioc  = immediate;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_hold_valid <= 1'b0;
    end else begin
      if (lane_hold_valid && dispatch_ready) lane_hold_valid <= 1'b0;
      if (barrier_fire || journal_fire || (decide_fire && action_q == ACT_DISPATCH)) lane_hold_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (barrier_fire || journal_fire || (decide_fire && action_q == ACT_DISPATCH)) begin
      dispatch_req  <= next_request;
      dispatch_lane <= instrument[1:0];
    end
  end

  assign dispatch_valid = lane_hold_valid;

  // replay requests, queued behind the login accepted record; a login waits for
  // an earlier replay of the session to end
  // journal reads follow the replay request, so that the summaries stamped meanwhile
  // are sent by the replay after the older records
  assign replay_valid   = step == REPLAY && !record_valid && !replaying[session];
  assign replay_session = session;
  assign replay_first   = first_wanted;

  // tables written by the message steps and the walk end
  logic walk_done_hit;
  logic walk_start;
  logic [3:0] walk_done_index;

  assign walk_done_index = walk_done_session[3:0];
  assign walk_done_hit   = walk_done_valid && walk_done_session[5:4] == 2'(PORT) &&
                           is_killing(state[walk_done_index]);
  assign walk_start      = !walk_valid && walk_chosen && walk_allowed[walk_pick];

  always_ff @(posedge clk) begin
    if (decide_fire && (action_q == ACT_LOGIN ||
                        (current_state == LOGGED_IN && !sequence_low && !sequence_high)))
      inbound_store[session] <= sequence_after;
    if (walk_done_hit) cancelled_store[walk_done_index] <= walk_cancelled;
    if (walk_done_hit) traded_store[walk_done_index]    <= walk_traded;
  end

  // the reason of a walk is kept when the walk is requested, because the session's
  // kill reason cannot change until its walk is done, and the completion record of
  // its last login, which reads the kept reason, is queued before the request
  always_ff @(posedge clk) begin
    if (walk_start) ended_store[walk_pick] <= kill_code[walk_pick];
  end

  // journal end records of a login, counted modulo four, so the count is back at
  // zero when the fourth arrives; the table is cleared by the fill after a reset
  logic [1:0] journal_seen;
  logic       journal_counted;
  logic       journal_last;

  assign journal_seen    = journal_count[journal_end_session];
  assign journal_counted = journal_end_valid && journal_wait[journal_end_session];
  assign journal_last    = journal_counted && journal_seen == 2'd3;

  always_ff @(posedge clk) begin
    if (filling)              journal_count[fill[3:0]]           <= 2'd0;
    else if (journal_counted) journal_count[journal_end_session] <= journal_seen + 2'd1;
  end

  // duplicate counts in distributed ram read as zero until written after a reset
  always_ff @(posedge clk) begin
    if ((decide_fire && action_q == ACT_DUPLICATE && !duplicate_full) || fill_write)
      duplicate_store[filling ? fill[3:0] : session] <= duplicate_next;
  end

  // token, limit and duplicate count of the message's session
  // a retried read still sees the values of the cycle after the message was taken,
  // because a register write comes only in a cycle without a register read and the
  // retry takes the first such cycle
  logic table_pending;
  logic table_load;

  assign table_load = !(reg_own && !reg_write) && (step == LOOKUP || (step == WAIT && table_pending));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
      token_match   <= 1'b0;
    end else begin
      if (step == LOOKUP) table_pending <= 1'b1;
      if (table_load) begin
        table_pending <= 1'b0;
        token_match   <= token_read == login_token;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (table_load) begin
      limit_held     <= {high_read, low_read};
      duplicate_full <= duplicate_read == 16'hFFFF;
    end
  end

  // the next duplicate count is zero during the fill, which writes it
  always_ff @(posedge clk) begin
    if (filling) begin
      duplicate_next <= '0;
    end else if (table_load) begin
      duplicate_next <= duplicate_read + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step               <= IDLE;
      wait_count         <= '0;
      message            <= '0;
      expected           <= '0;
      sequence_low       <= 1'b0;
      sequence_high      <= 1'b0;
      held_next          <= '0;
      replay_wanted      <= 1'b0;
      login_replay       <= 1'b0;
      instrument_ok      <= 1'b0;
      side_ok            <= 1'b0;
      pending_journal    <= 1'b0;
      record_valid       <= 1'b0;
    end else begin
      if (record_valid && record_ready) record_valid <= 1'b0;

      case (step)
        IDLE: begin
          if (completion_push || logout_push || heartbeat_push) begin
            record_valid <= 1'b1;
          end else if (rx_msg_valid && rx_msg_ready && !port_down) begin
            message <= rx_msg_data;
            step    <= LOOKUP;
          end
        end

        LOOKUP: begin
          expected      <= inbound_store[session];
          instrument_ok <= instrument < 16'(INSTRUMENTS);
          side_ok       <= side <= 8'd1;
          wait_count    <= 3'd3;
          step          <= WAIT;
        end

        // the replay range settles over the three wait cycles, one step per cycle
        WAIT: begin
          sequence_low  <= sequence_difference[32];
          sequence_high <= !sequence_difference[32] && sequence_difference[31:0] != '0;
          held_next     <= lookup_next;
          replay_wanted <= replay_count != '0 && first_wanted < held_next;
          login_replay  <= login_next != '0 && first_wanted < held_next;
          wait_count    <= wait_count - 3'd1;
          if (wait_count == '0) step <= DECIDE;
        end

        DECIDE: if (decide_fire) begin
          step <= IDLE;
          case (action_q)
            ACT_REJECT: begin
              record_valid <= 1'b1;
            end
            ACT_LOGIN: begin
              record_valid    <= 1'b1;
              pending_journal <= completion_pending[session];
              if (login_replay)                    step <= REPLAY;
              else if (completion_pending[session]) step <= JOURNAL;
            end
            ACT_REPLAY: begin
              pending_journal <= 1'b0;
              step            <= REPLAY;
            end
            default: ;
          endcase
        end

        REPLAY: if (replay_valid && replay_ready) begin
          if (pending_journal) step <= JOURNAL;
          else                 step <= IDLE;
        end

        JOURNAL: if (journal_fire) step <= IDLE;

        default: step <= IDLE;
      endcase
    end
  end

  // records and replay requests
  // the record register follows its next value while it is empty, so the steps that
  // fill it need not select it; in the cycle in which one of them sets record_valid,
  // the next value is that step's record
  logic        in_decide;
  logic        take_completion, take_logout, take_heartbeat, take_login, take_reject;
  logic        take_client, take_expected, take_order;
  logic [7:0]  record_kind;
  logic [7:0]  record_reason;
  logic [63:0] record_body;
  record_t     record_next;

  assign in_decide       = step == DECIDE;
  assign take_completion = !in_decide && completion_due[job_pick];
  assign take_logout     = !in_decide && !completion_due[job_pick] && logout_pending[job_pick];
  assign take_heartbeat  = !in_decide && !completion_due[job_pick] && !logout_pending[job_pick];
  assign take_login      = in_decide && action_q == ACT_LOGIN;
  assign take_reject     = in_decide && action_q != ACT_LOGIN;
  assign take_client     = take_reject && order_message;
  assign take_expected   = take_reject && reject_q == RJ_SEQ_GAP;
  assign take_order      = take_reject && reject_q != RJ_SEQ_GAP && message_type == MSG_CANCEL;

  assign record_kind   = ({8{take_completion}} & REC_COMPLETION) | ({8{take_logout}} & REC_LOGOUT) |
                         ({8{take_heartbeat}} & REC_HEARTBEAT) | ({8{take_reject}} & REC_REJECT) |
                         ({8{take_login}} & REC_LOGIN_ACK);
  assign record_reason = ({8{take_completion}} & reason_of(ended_store[job_pick])) |
                         ({8{take_logout}} & reason_of(kill_code[job_pick])) |
                         ({8{take_reject}} & reject_q);
  assign record_body   = {({32{take_completion}} & cancelled_store[job_pick]) |
                          ({32{take_client}} & client_ref) | ({32{take_login}} & sequence_after),
                          ({32{take_completion}} & traded_store[job_pick]) |
                          ({32{take_expected}} & expected) | ({32{take_order}} & order_id)};
  assign record_next   = make_record(rec_type_e'(record_kind), in_decide ? global_session : {2'(PORT), job_pick},
                                     record_reason, record_body);

  always_ff @(posedge clk) begin
    if (!record_valid) record_data <= record_next;
  end

  // session state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= '0;
      kill_code          <= '0;
      barrier_pending    <= '0;
      walk_pending       <= '0;
      logout_pending     <= '0;
      completion_pending <= '0;
      journal_wait       <= '0;
      completion_due     <= '0;
      heartbeat_pending  <= '0;
      sent_flag          <= '0;
      heard_flag         <= '0;
      walk_valid         <= 1'b0;
      walk_session       <= '0;
      walk_reason        <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (visit == 4'(s)) begin
          sent_flag[s]  <= 1'b0;
          heard_flag[s] <= 1'b0;
          if (!sent_flag[s] && sent_due) heartbeat_pending[s] <= 1'b1;
        end
        if (sent_valid && sent_session == 4'(s)) sent_flag[s] <= 1'b1;

        if (raise[s]) begin
          state[s]             <= KILLING;
          kill_code[s]         <= raise_code[s];
          barrier_pending[s]   <= 1'b1;
          heartbeat_pending[s] <= 1'b0;
        end
      end

      if (decide_fire && current_state == LOGGED_IN) heard_flag[session] <= 1'b1;
      if (decide_fire && action_q == ACT_LOGIN) begin
        state[session]              <= LOGGED_IN;
        completion_pending[session] <= 1'b0;
        sent_flag[session]          <= 1'b1;
        heard_flag[session]         <= 1'b1;
      end

      if (journal_fire) journal_wait[session] <= 1'b1;
      if (journal_last) begin
        journal_wait[journal_end_session]   <= 1'b0;
        completion_due[journal_end_session] <= 1'b1;
      end
      if (completion_push) completion_due[completion_pick] <= 1'b0;

      if (barrier_fire) barrier_pending[barrier_pick] <= 1'b0;
      if (barrier_done) walk_pending[barrier_head] <= 1'b1;

      if (walk_valid && walk_ready) walk_valid <= 1'b0;
      if (walk_start) begin
        walk_valid                <= 1'b1;
        walk_session              <= {2'(PORT), walk_pick};
        walk_reason               <= reason_of(kill_code[walk_pick]);
        walk_pending[walk_pick]   <= 1'b0;
      end

      if (walk_done_hit) begin
        state[walk_done_index]              <= LOGGED_OUT;
        completion_pending[walk_done_index] <= 1'b1;
        logout_pending[walk_done_index]     <= 1'b1;
      end

      if (logout_push) logout_pending[logout_pick] <= 1'b0;
      if (heartbeat_push) heartbeat_pending[heartbeat_pick] <= 1'b0;
    end
  end

  always_comb begin
    for (int s = 0; s < 16; s++) killing[s] = is_killing(state[s]);
  end

endmodule
