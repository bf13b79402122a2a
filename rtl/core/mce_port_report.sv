module mce_port_report #(
  parameter int PORT        = 0,
  parameter int RING_DEPTH  = 1024,
  parameter int CLASS_DEPTH = 16
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [3:0]                rep_valid,
  output logic [3:0]                rep_ready,
  input  mce_pkg::record_t [3:0]    rep_data,
  input  logic                      session_valid,
  output logic                      session_ready,
  input  mce_pkg::record_t          session_data,

  output logic                      journal_end_valid,
  output logic [3:0]                journal_end_session,

  output logic                      sent_valid,
  output logic [3:0]                sent_session,
  input  logic [3:0]                lookup_session,
  output logic [31:0]               lookup_next,

  input  logic                      replay_valid,
  output logic                      replay_ready,
  input  logic [3:0]                replay_session,
  input  logic [31:0]               replay_first,
  output logic [15:0]               replaying,

  output logic                      tx_rec_valid,
  input  logic                      tx_rec_ready,
  output logic [127:0]              tx_rec_data
);

  import mce_pkg::record_t;

  // records are kept without the port bits and byte 3, which are fixed
  typedef struct packed {
    logic [7:0]  kind;
    logic [3:0]  session;
    logic [7:0]  reason;
    logic [31:0] number;
    logic [63:0] body;
  } entry_t;

  // A record taken in keeps the low four bits of its type, all types of a
  // port being 0x8n, and the low five bits of its reason, none being above 18.
  // The sequence number is left out too, because it is stamped later.
  typedef struct packed {
    logic [3:0]  kind;
    logic [3:0]  session;
    logic [4:0]  reason;
    logic [63:0] body;
  } slot_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic slot_t squeeze(input record_t r);
    return {r[123:120], r[115:112], r[108:104], r[63:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [1:0] class_of(input logic [3:0] kind);
    case (kind)
      4'(mce_pkg::REC_ACK), 4'(mce_pkg::REC_REJECT), 4'(mce_pkg::REC_LOGIN_ACK): return 2'd0;
      4'(mce_pkg::REC_FILL):                                                     return 2'd1;
      default:                                                                   return 2'd2;
    endcase
  endfunction

  // a walker cancel is a cancel record with the reason of a kill that sends its records
  function automatic logic walker_cancel(input logic [3:0] kind, input logic [4:0] reason);
    return kind == 4'(mce_pkg::REC_CANCEL) &&
           (reason == 5'(mce_pkg::CX_KILL) || reason == 5'(mce_pkg::CX_CLIENT_LOGOUT));
  endfunction

  // the sequence table is filled with 1 after a reset, and nothing is taken until
  // the fill is done; the fill starts a cycle late, once its data register holds 1
  logic       running;
  logic       primed;
  logic [4:0] fill;

  assign running = fill[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed <= 1'b0;
      fill   <= '0;
    end else begin
      primed <= 1'b1;
      if (primed && !running) fill <= fill + 5'd1;
    end
  end

  // admission, one source per cycle in turn (lanes 0 to 3, then the session unit),
  // through one register so that the queue writes start from flip-flops
  logic [2:0]    turn;
  slot_t         offered;
  logic          offered_valid;
  logic          take;
  logic          journal_end;
  logic          slot_valid;
  slot_t         slot;
  logic [1:0]    slot_class;
  logic [1:0]    slot_code;
  logic          slot_move;
  logic [2:0]    class_room;
  logic [2:0]    class_push;

  always_comb begin
    offered       = squeeze(session_data);
    offered_valid = session_valid;
    if (turn != 3'd4) begin
      offered       = squeeze(rep_data[turn[1:0]]);
      offered_valid = rep_valid[turn[1:0]];
    end
  end

  assign slot_move   = slot_valid && class_room[slot_class];
  assign take        = running && offered_valid && (!slot_valid || slot_move);
  assign journal_end = turn != 3'd4 && offered.kind == 4'(mce_pkg::REC_COMPLETION);

  always_comb begin
    rep_ready     = '0;
    session_ready = take && turn == 3'd4;
    class_push    = '0;
    if (take && turn != 3'd4) rep_ready[turn[1:0]] = 1'b1;
    if (slot_move)            class_push[slot_class] = 1'b1;
  end

  // class 0 keeps its type as a code: acknowledgement, reject, login accepted, and
  // reject 15, which is told apart because it takes no number
  // a lane's journal end record is taken but never queued; only the session unit
  // hears of it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn                <= '0;
      slot_valid          <= 1'b0;
      slot                <= '0;
      slot_class          <= '0;
      slot_code           <= '0;
      journal_end_valid   <= 1'b0;
      journal_end_session <= '0;
    end else begin
      turn <= (turn == 3'd4) ? 3'd0 : turn + 3'd1;
      journal_end_valid   <= take && journal_end;
      journal_end_session <= offered.session;
      if (slot_move) slot_valid <= 1'b0;
      if (take) begin
        slot_valid <= !journal_end;
        slot       <= offered;
        slot_class <= class_of(offered.kind);
        slot_code  <= offered.kind == 4'(mce_pkg::REC_ACK)           ? 2'd0 :
                      offered.kind == 4'(mce_pkg::REC_LOGIN_ACK)     ? 2'd2 :
                      offered.reason == 5'(mce_pkg::RJ_REPLAY_RANGE) ? 2'd3 : 2'd1;
      end
    end
  end

  // class queues, each storing only the fields that vary in its class
  localparam int CW = $clog2(CLASS_DEPTH);

  logic [2:0]         class_valid;
  logic [2:0][2:0]    class_pop;
  logic [2:0]         members;
  logic [5:1][31:0]   gathered;
  logic               gather_freeze;
  logic               head_walker;
  logic [1:0]         head_code;
  logic [7:0]         head_kind;
  logic [2:0][75:0]   class_head;

  // a fill's reason is kept in one bit and a class 2 reason in three
  for (genvar c = 0; c < 3; c++) begin : g_class
    localparam int WIDTH = c == 0 ? 75 : c == 1 ? 69 : 76;

    logic [WIDTH-1:0] store [CLASS_DEPTH];
    logic [WIDTH-1:0] in_data;
    logic [WIDTH-1:0] out_data;
    logic [CW:0]      write_pointer;
    logic [CW:0]      read_pointer;
    logic [CW:0]      count;
    logic [2:0]       popped;

    assign out_data = store[read_pointer[CW-1:0]];

    if (c == 0) begin : g_replies
      assign in_data       = {slot_code, slot.session, slot.reason, slot.body};
      assign class_head[c] = {out_data[72:69], 3'd0, out_data[68:0]};
      assign head_code     = out_data[74:73];
    end else if (c == 1) begin : g_fills
      assign in_data       = {slot.session, slot.reason[0], slot.body};
      assign class_head[c] = {out_data[68:65], 7'd0, out_data[64:0]};
    end else begin : g_others
      assign in_data       = {walker_cancel(slot.kind, slot.reason), slot.kind, slot.session, slot.reason[2:0], slot.body};
      assign class_head[c] = {out_data[70:67], 5'd0, out_data[66:0]};
      assign head_kind     = {4'h8, out_data[74:71]};
    end

    always_ff @(posedge clk) begin
      if (class_push[c]) store[write_pointer[CW-1:0]] <= in_data;
    end

    assign count  = write_pointer - read_pointer;
    assign popped = class_pop[c];

    // registered room for two, so a push in this cycle still finds one free
    // the valid flag is registered too, because the pick behind it is long
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer  <= '0;
        read_pointer   <= '0;
        class_room[c]  <= 1'b0;
        class_valid[c] <= 1'b0;
      end else begin
        if (class_push[c]) write_pointer <= write_pointer + 1'b1;
        read_pointer   <= read_pointer + (CW + 1)'(popped);
        class_room[c]  <= count < (CW + 1)'(CLASS_DEPTH - 1);
        class_valid[c] <= class_push[c] || count > (CW + 1)'(popped);
      end
    end

    // The walker cancels that follow a walker cancel at the head, of its session
    // and kill, are gathered one a cycle into registers behind it, up to five,
    // from a second copy of their order IDs read at a pointer of its own. The
    // head leaves with what has been gathered when it is taken, so nothing waits
    // for a partner. Class 2 entries carry the walker cancel flag in their top bit.
    if (c == 2) begin : g_gather
      logic [37:0] partner_store [CLASS_DEPTH];
      logic [37:0] partner;
      logic [CW:0] gather_pointer;
      logic        grow;

      assign partner     = partner_store[gather_pointer[CW-1:0]];
      assign head_walker = out_data[WIDTH-1];
      assign grow        = !gather_freeze && members != 3'd6 && count > (CW + 1)'(members) &&
                           head_walker && partner[37] && partner[36] == out_data[66] &&
                           partner[35:32] == out_data[70:67];

      always_ff @(posedge clk) begin
        if (class_push[c])
          partner_store[write_pointer[CW-1:0]] <= {in_data[WIDTH-1], slot.reason[2], slot.session, slot.body[63:32]};
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          gather_pointer <= (CW + 1)'(1);
          members        <= 3'd1;
          gathered       <= '0;
        end else if (popped != '0) begin
          gather_pointer <= read_pointer + (CW + 1)'(popped) + 1'b1;
          members        <= 3'd1;
        end else if (grow) begin
          gather_pointer <= gather_pointer + 1'b1;
          members        <= members + 3'd1;
          for (int j = 1; j <= 5; j++)
            if (members == 3'(j)) gathered[j] <= partner[31:0];
        end
      end
    end
  end

  // replay ring and engine
  logic        ring_write;
  logic        ring_write_if_room;
  logic [125:0] ring_data;
  logic        ring_room;
  logic [3:0]  replay_next_session;
  logic [3:0]  replay_lookup_session;
  logic [31:0] replay_next_number;
  logic        replay_out_valid;
  logic        replay_out_ready;
  entry_t      replay_out_data;
  logic        replay_out_tail;
  logic [11:0] replay_out_extra;
  logic        replay_finishing;

  mce_port_replay #(.PORT(PORT), .DEPTH(RING_DEPTH)) u_replay (
    .clk           (clk),
    .rst_n         (rst_n),
    .req_valid     (replay_valid),
    .req_ready     (replay_ready),
    .req_session   (replay_session),
    .req_first     (replay_first),
    .replaying     (replaying),
    .finishing     (replay_finishing),
    .ring_write    (ring_write),
    .ring_write_if_room(ring_write_if_room),
    .ring_data     (ring_data),
    .ring_room     (ring_room),
    .next_session  (replay_next_session),
    .lookup_session(replay_lookup_session),
    .next_number   (replay_next_number),
    .out_valid     (replay_out_valid),
    .out_ready     (replay_out_ready),
    .out_data      (replay_out_data),
    .out_tail      (replay_out_tail),
    .out_extra     (replay_out_extra)
  );

  // next outbound sequence number of each session
  logic [31:0] sequence_store [16];

  assign lookup_next = sequence_store[lookup_session];

  // the best record waiting is picked and stamped every cycle, two stages ahead of
  // the transfer that pops it; after a transfer the next one waits until both
  // stages have seen the pop and the new sequence number
  logic [2:0]  class_ready;
  logic        replay_turn;
  logic        pick_valid;
  logic [1:0]  pick_source;
  logic        pick_stamped;
  logic        pick_consume;
  logic        pick_login;
  logic        pick_walk;
  logic        pick_tail;
  logic [11:0] pick_extra;
  entry_t      pick;
  logic        stamp_valid;
  logic [1:0]  stamp_source;
  logic        stamp_consume;
  logic        stamp_pair;
  logic        stamp_block;
  logic        stamp_tail;
  logic [11:0] stamp_extra;
  logic [3:0]  stamp_session;
  logic        stamp_replaying;
  logic        was_replaying;
  logic        began;
  logic [3:0]  began_session;
  logic        ended;
  logic [3:0]  ended_session;
  logic [31:0] stamp_after;
  entry_t      stamp;
  logic [3:0]  pick_session;
  logic [31:0] pick_next;
  logic [1:0]  settle;
  logic        stamp_send;
  logic        stamp_clear;
  logic        first_ready;
  logic        load;
  logic        number_write;
  logic        urgent_coming;
  logic        tail_phase;
  logic        tail_fresh;
  logic        tail_send;
  logic        tail_start;
  logic        tail_load;
  logic        tail_abandon;
  logic [6:0]  tail_wait;

  // the second half of a replayed block is the replay's next output, whatever waits
  assign replay_turn = tail_phase && !tail_fresh;

  // a record that would overwrite the replay's next record is passed over, so the
  // replay can still send
  // the heartbeat, the login accepted record and reject 15 take no number and are
  // never held back
  assign class_ready[0] = class_valid[0] && !replay_turn && (ring_room || head_code[1]);
  assign class_ready[1] = class_valid[1] && !replay_turn && ring_room;
  assign class_ready[2] = class_valid[2] && !replay_turn && (ring_room || head_kind == mce_pkg::REC_HEARTBEAT);

  // a replayed record keeps its own number, so that field is taken from the replay
  // whatever the source
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid   <= 1'b0;
      pick_source  <= '0;
      pick_stamped <= 1'b0;
      pick_consume <= 1'b0;
      pick_login   <= 1'b0;
      pick_walk    <= 1'b0;
      pick_tail    <= 1'b0;
    end else begin
      pick_valid   <= |class_ready || replay_out_valid;
      pick_stamped <= 1'b0;
      pick_login   <= 1'b0;
      pick_walk    <= 1'b0;
      pick_tail    <= 1'b0;
      if (class_ready[0]) begin
        pick_source  <= 2'd0;
        pick_consume <= !head_code[1];
        pick_login   <= head_code == 2'd2;
      end else if (class_ready[1]) begin
        pick_source  <= 2'd1;
        pick_consume <= 1'b1;
      end else if (class_ready[2]) begin
        pick_source  <= 2'd2;
        pick_consume <= head_kind != mce_pkg::REC_HEARTBEAT;
        pick_walk    <= head_walker;
      end else begin
        pick_source  <= 2'd3;
        pick_stamped <= 1'b1;
        pick_consume <= 1'b0;
        pick_tail    <= replay_out_tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    pick.number <= replay_out_data.number;
    pick_extra  <= replay_out_extra;
    if (class_ready[0]) begin
      pick.kind <= head_code[0] ? mce_pkg::REC_REJECT :
                   head_code[1] ? mce_pkg::REC_LOGIN_ACK : mce_pkg::REC_ACK;
      {pick.session, pick.reason, pick.body} <= class_head[0];
    end else if (class_ready[1]) begin
      pick.kind <= mce_pkg::REC_FILL;
      {pick.session, pick.reason, pick.body} <= class_head[1];
    end else if (class_ready[2]) begin
      pick.kind <= head_kind;
      {pick.session, pick.reason, pick.body} <= class_head[2];
    end else begin
      pick.kind <= replay_out_data.kind;
      {pick.session, pick.reason, pick.body} <= {replay_out_data.session, replay_out_data.reason,
                                                 replay_out_data.body};
    end
  end

  assign pick_session = pick.session;
  assign pick_next    = sequence_store[pick_session];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_valid     <= 1'b0;
      stamp_source    <= '0;
      stamp_consume   <= 1'b0;
      stamp_pair      <= 1'b0;
      stamp_block     <= 1'b0;
      stamp_tail      <= 1'b0;
      stamp_session   <= '0;
      was_replaying   <= 1'b0;
      began           <= 1'b0;
      began_session   <= '0;
      ended           <= 1'b0;
      ended_session   <= '0;
    end else begin
      stamp_valid     <= pick_valid;
      stamp_source    <= pick_source;
      stamp_consume   <= pick_consume;
      stamp_pair      <= pick_walk && members == 3'd2;
      stamp_block     <= (pick_walk && members > 3'd2) ||
                         (!pick_tail && pick.kind == mce_pkg::REC_WALK_BLOCK);
      stamp_tail      <= tail_phase && (tail_fresh || pick_tail);
      if (!tail_start && !tail_phase) stamp_session <= pick_session;
      was_replaying   <= replaying[pick_session];
      began           <= replay_valid && replay_ready;
      began_session   <= replay_session;
      ended           <= replay_finishing;
      ended_session   <= replay_next_session;
    end
  end

  // the number after the stamp is what the fill writes while it runs
  always_ff @(posedge clk) begin
    if (!running) stamp_after <= 32'd1;
    else          stamp_after <= pick_next + 32'd1;
  end

  // walker cancels leave as they were gathered: one alone as it is, two as a walk
  // cancel record, three to six as a block, whose second half is bytes 16 to 31
  // of the gathered order IDs with the fixed header bits as data
  // a gathered register beyond the members still holds an older order ID, so the
  // unused fields are zeroed here
  always_ff @(posedge clk) begin
    if (tail_phase && tail_fresh) begin
      {stamp.kind, stamp_extra[11:8], stamp.session, stamp.reason, stamp_extra[7:0]} <= gathered[2];
      stamp.number <= members > 3'd3 ? gathered[3] : 32'h0;
      stamp.body   <= {members > 3'd4 ? gathered[4] : 32'h0, members > 3'd5 ? gathered[5] : 32'h0};
    end else begin
      stamp       <= pick;
      stamp_extra <= pick_extra;
      if (!pick_stamped) stamp.number <= pick_next;
      if (pick_login)    stamp.body[31:0] <= pick_next;
      if (pick_walk && members != 3'd1) begin
        stamp.kind       <= members == 3'd2 ? mce_pkg::REC_WALK_PAIR : mce_pkg::REC_WALK_BLOCK;
        stamp.body[31:0] <= gathered[1];
      end
    end
  end

  // a record of a replaying session goes to the ring alone and the replay sends it
  // later, so new records never pass older ones; this is decided in the cycle of
  // the transfer because a replay ends only in a cycle without a ring write
  // the replay state is looked up a cycle early and updated with that cycle's start
  // and end, to keep the 16-way lookup off the ring write path
  assign stamp_replaying = (was_replaying && !(ended && ended_session == stamp_session)) ||
                           (began && began_session == stamp_session);

  // A block's first half is held while an acknowledgement or reject is on its way
  // from a source, because the second half must follow it and would otherwise
  // put 32 bytes rather than 16 ahead of that record on the wire.
  function automatic logic urgent(input logic [7:0] kind);
    return kind == mce_pkg::REC_ACK || kind == mce_pkg::REC_REJECT || kind == mce_pkg::REC_LOGIN_ACK;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      urgent_coming <= 1'b0;
    end else begin
      urgent_coming <= (rep_valid[0] && urgent(rep_data[0][127:120])) ||
                       (rep_valid[1] && urgent(rep_data[1][127:120])) ||
                       (rep_valid[2] && urgent(rep_data[2][127:120])) ||
                       (rep_valid[3] && urgent(rep_data[3][127:120])) ||
                       (session_valid && urgent(session_data[127:120])) ||
                       (slot_valid && slot_class == 2'd0) || class_valid[0] ||
                       (pick_valid && pick_source == 2'd0);
    end
  end

  // the second half follows the first with nothing between them
  assign first_ready = !tail_phase && stamp_valid && !stamp_tail && (ring_room || !stamp_consume) &&
                       !(stamp_block && urgent_coming);
  assign stamp_clear = running && settle == '0 && (tail_phase ? stamp_tail : first_ready);
  assign stamp_send  = tail_phase ? tail_send && !tail_abandon : !(stamp_consume && stamp_replaying);

  // the record is offered while the mac is not ready and can still be replaced by
  // a better one, so a waiting record meets the first cycle the mac has room
  assign tx_rec_valid = stamp_clear && stamp_send;
  assign tx_rec_data  = {stamp.kind, stamp_tail ? stamp_extra[11:8] : {2'b00, 2'(PORT)}, stamp.session,
                         stamp.reason, stamp_tail ? stamp_extra[7:0] : 8'h00, stamp.number, stamp.body};
  assign load         = stamp_clear && (!stamp_send || tx_rec_ready);
  assign tail_start   = load && !tail_phase && stamp_block;
  assign tail_load    = load && tail_phase;

  // The mac has room for the second half within about 60 cycles of taking the
  // first unless its transmit side is reset, which loses the first half and lasts
  // microseconds. After 127 cycles the second half goes to the ring alone, so that
  // a reset mac never starts a frame with it.
  assign tail_abandon = tail_wait == '1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_phase <= 1'b0;
      tail_fresh <= 1'b0;
      tail_send  <= 1'b0;
      tail_wait  <= '0;
    end else if (tail_start) begin
      tail_phase <= 1'b1;
      tail_fresh <= stamp_source == 2'd2;
      tail_send  <= stamp_send;
      tail_wait  <= '0;
    end else if (tail_load) begin
      tail_phase <= 1'b0;
    end else if (tail_phase && stamp_tail && settle == '0 && !tail_abandon) begin
      tail_wait <= tail_wait + 1'b1;
    end
  end

  assign gather_freeze = tail_phase;

  // records taken from each class queue, all the gathered ones with a block's
  // second half
  always_comb begin
    class_pop = '0;
    if (load && !tail_phase && !stamp_block && stamp_source != 2'd3)
      class_pop[stamp_source] = stamp_pair ? 3'd2 : 3'd1;
    if (tail_load && tail_fresh) class_pop[2] = members;
  end

  assign replay_out_ready = load && (tail_phase ? !tail_fresh : stamp_source == 2'd3);
  assign number_write     = load && !tail_phase && stamp_consume;
  assign ring_write       = number_write || (tail_load && tail_fresh);
  assign ring_write_if_room = (running && !tail_phase && stamp_valid && settle == '0 && stamp_consume &&
                               (!stamp_send || tx_rec_ready)) || (tail_phase && tail_fresh);

  // a block takes two ring words, the second marked, with three bits of its
  // order IDs in spare bits of the first
  assign ring_data = {tail_phase,
                      tail_phase ? stamp_extra[8:0] : {6'b0, stamp_block ? gathered[2][23:21] : 3'b0},
                      stamp};

  // the replay's next number is read a cycle ahead for the session that the replay
  // will hold, with this cycle's ring write forwarded, so its compares start from a
  // register
  always_ff @(posedge clk) begin
    if (number_write && stamp_session == replay_lookup_session)
      replay_next_number <= stamp_after;
    else
      replay_next_number <= sequence_store[replay_lookup_session];
  end

  always_ff @(posedge clk) begin
    if (primed && !running) sequence_store[fill[3:0]] <= stamp_after;
    else if (number_write)  sequence_store[stamp_session] <= stamp_after;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle           <= '0;
      sent_valid       <= 1'b0;
      sent_session     <= '0;
    end else begin
      if (load)                settle <= 2'd2;
      else if (settle != '0)   settle <= settle - 2'd1;
      sent_valid   <= load && stamp_send;
      sent_session <= stamp_session;
    end
  end

endmodule
