module mce_lane_nodes #(
  parameter int LANE = 0,
  parameter int IB = 6,
  parameter int ITEM_W = 124,
  parameter int ADJ_W = 35,
  parameter int WORK_DEPTH = 32,
  parameter bit PRORATA = 1'b0
) (
  input  logic clk,
  input  logic rst_n,

  input  logic        init_busy,
  input  logic [11:0] init_index,

  input  logic              work_valid,
  input  logic [ITEM_W-1:0] work_data,
  output logic [$clog2(WORK_DEPTH):0] work_count,

  input  logic [19:0]     node_limit,

  output logic [11:0] queue_raddr,
  input  logic [39:0] queue_rdata,
  output logic        queue_we,
  output logic [11:0] queue_waddr,
  output logic [39:0] queue_wdata,

  output logic             rec_valid,
  input  logic             rec_ready,
  output mce_pkg::record_t rec_data,

  output logic             adj_valid,
  input  logic             adj_ready,
  output logic [ADJ_W-1:0] adj_data,

  output logic        free_valid,
  input  logic        free_ready,
  output logic [19:0] free_node,
  output logic [11:0] free_tag,

  output logic                     answer_valid,
  output mce_pkg::walker_answer_t  answer,

  output logic        sram_req_valid,
  input  logic        sram_req_ready,
  output logic        sram_req_write,
  output logic [20:0] sram_req_addr,
  output logic [63:0] sram_req_wdata,
  output logic        sram_req_live,
  input  logic        sram_rsp_valid,
  input  logic        sram_rsp_write,
  input  logic [63:0] sram_rsp_rdata,
  input  logic        sram_rsp_uncorrectable,

  output logic [15:0] items_accepted,
  output logic [15:0] items_retired,
  output logic [15:0] writes_pushed,
  output logic [15:0] writes_granted,
  output logic [15:0] walker_faults,
  output logic        halted
);

  import mce_pkg::*;

  typedef enum logic [2:0] {
    W_INSERT  = 3'd0,
    W_CHASE   = 3'd1,
    W_CANCEL  = 3'd2,
    W_WCANCEL = 3'd3,
    W_RETIRE  = 3'd4,
    W_JOURNAL = 3'd5,
    W_BARRIER = 3'd6,
    W_CHAINS  = 3'd7
  } work_kind_e;

  typedef struct packed {
    work_kind_e  kind;
    logic        live;
    logic [19:0] node;
    logic [11:0] tag;
    logic [11:0] level;
    logic [15:0] qty;
    logic [5:0]  session;
    logic [5:0]  hold_instr;
    logic [31:0] id;
    logic [15:0] price;
  } work_t;

  typedef struct packed {
    logic [11:0] level;
    logic [15:0] qty;
    logic [5:0]  hold_instr;
    logic        walker;
  } adj_t;

  typedef struct packed {
    logic [19:0] head;
    logic [19:0] tail;
    logic [19:0] length;
  } chain_t;

  localparam int SLOTS   = 6;
  localparam int ENTRIES = 16;

  // slot roles
  localparam int S_CPREV = 0;
  localparam int S_QNEXT = 1;
  localparam int S_W0    = 2;
  localparam int S_W1    = 3;
  localparam int S_CNEXT = 4;
  localparam int S_QPREV = 5;

  localparam logic [1:0] SL_NONE = 2'd0;
  localparam logic [1:0] SL_NEED = 2'd1;
  localparam logic [1:0] SL_WAIT = 2'd2;
  localparam logic [1:0] SL_HAVE = 2'd3;

  localparam logic [1:0] CE_FREE    = 2'd0;
  localparam logic [1:0] CE_PENDING = 2'd1;
  localparam logic [1:0] CE_VALID   = 2'd2;

  typedef enum logic [5:0] {
    E_IDLE,
    E_TABLES,
    E_WRITE,
    E_EMIT,
    E_FREE,
    E_DONE,
    E_INS_2,
    E_CH_0, E_CH_1, E_CH_2, E_CH_3, E_CH_4, E_CH_6, E_CH_7, E_CH_8,
    E_CX_0, E_CX_1, E_CX_3, E_CX_REJ,
    E_WC_0, E_WC_1, E_WC_3, E_FINISH, E_WC_5, E_WC_6,
    E_RT_0, E_RT_1,
    E_JR_1, E_JR_2, E_JR_3, E_JR_4,
    E_PR_0, E_PR_1, E_PR_2, E_PR_3, E_PR_4, E_PR_5
  } state_e;

  // work queue
  logic              work_out_valid;
  logic              work_room;
  logic              work_pop;
  logic [ITEM_W-1:0] work_out_data;
  logic [$clog2(WORK_DEPTH):0] live_queued;
  work_t             work_in;
  work_t             work_head;

  logic [$clog2(WORK_DEPTH):0] live_step;

  assign work_in   = work_t'(work_data);
  assign work_head = work_t'(work_out_data);

  mce_lane_fifo #(.WIDTH(ITEM_W), .DEPTH(WORK_DEPTH)) u_work (
    .clk, .rst_n,
    .in_valid (work_valid), .in_ready (work_room), .in_data (work_data),
    .out_valid (work_out_valid), .out_ready (work_pop), .out_data (work_out_data),
    .count (work_count)
  );

  // one adder counts the live items in and out
  always_comb begin
    live_step = '0;
    if (work_valid && work_in.live) live_step = live_step + 1'b1;
    if (work_pop && work_head.live) live_step = live_step - 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_queued    <= '0;
      items_accepted <= '0;
    end else begin
      live_queued <= live_queued + live_step;
      if (work_valid) items_accepted <= items_accepted + 16'd1;
    end
  end

  // sessions killed in this lane, marked and cleared in item order so that a fill committed before the
  // barrier never counts as traded after it
  logic [3:0] kill_table [64];
  logic       kill_we;
  logic [5:0] kill_waddr;
  logic [3:0] kill_wdata;
  logic [3:0] node_kill;

  always_ff @(posedge clk) begin
    if (kill_we) kill_table[kill_waddr] <= kill_wdata;
  end

  // a session killed for link down or heartbeat lapse gets no record of this lane until its next login
  function automatic logic silent(input logic [3:0] kill);
    return kill[3] && (kill[2:0] == 3'(CX_LINK_DOWN) || kill[2:0] == 3'(CX_HEARTBEAT));
  endfunction

  // engine registers
  state_e      state, ret_state, after_emit;
  logic        was_idle;
  work_t       item;
  logic [2:0]  table_step;
  logic [2:0]  table_last;
  logic [39:0] queue_entry;
  logic [39:0] journal_entry;
  logic [1:0]  chain_pick;
  logic [5:0]  table_session;

  // the word bit of a slot address follows from its role, and both own words use the item's node
  logic [SLOTS-1:0][19:0] slot_node;
  logic [SLOTS-1:0][1:0] slot_state;
  logic [SLOTS-1:0][3:0]  slot_entry;
  // only the item's own words are held here, a neighbour word stays in its pinned cache entry and is
  // written back with one link field replaced
  logic [S_W1:S_W0][63:0] slot_data;
  logic [SLOTS-1:0][19:0] slot_link;
  logic [SLOTS-1:0]       slot_dirty;
  logic [SLOTS-1:0]       slot_wonly;
  logic [S_W1:S_W0]       slot_bad;

  logic [15:0] fill;
  logic        partial_fill;
  logic [15:0] fill_left;
  logic        full_fill;
  logic        kill_node;
  logic        kill_silent;
  logic [1:0]  node_state;
  logic [7:0]  reject_reason;
  walker_outcome_e answer_outcome;
  logic        adj_walker;
  logic [15:0] adj_qty;
  logic [11:0] adj_level;
  logic        do_free;
  logic [11:0] release_tag;
  record_t     emit_record;
  logic        second_fill;
  logic        fin_record;
  logic        finish;
  // a walker cancel sends its record and adjustment once its node is checked, so that the next walker cancel can
  // issue while this one writes
  logic        wc_early;
  logic        early;
  logic        adj_sent;
  logic        head_node_ok;

  // pro-rata pass over the queue from its head to the tail it had when the pass began
  logic        pass_prorata;
  logic        pass_second;
  logic [19:0] pass_head;
  logic [19:0] pass_tail;
  logic [19:0] pass_next;
  // what the first pass has not given yet, with a borrow bit, is counted down in place and left as the remainder
  logic        pass_borrow;
  logic [15:0] pass_left;
  logic        pass_at_tail;
  logic        pass_last;
  logic        head_prorata;
  logic        prefetch_busy;
  logic [39:0] queue_unlinked;
  logic        share_start;
  logic        share_ready;
  logic        share_in;
  logic        share_valid;
  logic [15:0] share_value;

  // node word fields
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [19:0] w_prev(input logic [63:0] w);
    return w[63:44];
  endfunction
  function automatic logic [19:0] w_next(input logic [63:0] w);
    return w[43:24];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // node cache
  logic [ENTRIES-1:0][20:0] entry_addr;
  logic [ENTRIES-1:0][1:0] entry_state;
  logic [ENTRIES-1:0] entry_pin;
  logic [ENTRIES-1:0] entry_drop;
  logic [ENTRIES-1:0] entry_hint;
  logic [ENTRIES-1:0] entry_links;
  logic [63:0] entry_data [ENTRIES];

  // hints, looked up when no slot needs the lookups: the words of each cancel and walker cancel as it enters
  // the work queue, then the neighbours that those words name. they only read, take no pin, and are dropped
  // rather than waited for.
  localparam int HINT_READS = 4;
  localparam int FRESH_W    = $clog2(WORK_DEPTH) + 2;

  logic        hint_push;
  logic [FRESH_W-1:0] fresh_queued, fresh_applied;
  logic [FRESH_W-1:0] hint_out_fresh, hint_fresh_gap;
  logic        hint_out_gated, hint_ready;
  logic        hint_out_valid;
  logic [19:0] hint_out_node;
  logic        hint_out_both;
  logic        hint_half, hint_half_next;
  logic [2:0]  hint_count;
  logic        hint_pop;
  logic        link_prev_valid, link_next_valid;
  logic [20:0] link_prev_addr, link_next_addr;
  logic        queue_ok, prev_ok, next_ok;
  logic        hint_allowed;
  logic        hint_any;
  logic [1:0]  hint_source;
  logic [20:0] hint_addr;
  logic        lookup_hint;
  logic [1:0]  lookup_source;
  logic        hint_done;
  logic        hint_drop;
  logic        hint_yield;
  logic [2:0]  hint_reads;
  logic        links_load;
  logic [63:0] read_word;

  // a lookup takes two cycles, compare then act, and the next slot is picked in the act cycle
  logic [1:0]  lookup_phase;
  logic [2:0]  lookup_slot;
  logic [20:0] lookup_addr;
  logic [3:0]  write_entry;
  logic [ENTRIES-1:0] lookup_match;
  logic        match_hit;
  logic [3:0]  match_index;
  logic        lookup_hit;
  logic [3:0]  lookup_index;
  logic [ENTRIES-1:0] victim_ok;
  logic [3:0]  victim_ptr;
  logic        victim_any;
  logic [3:0]  victim_pick;
  logic        victim_found;
  logic [3:0]  victim_index;

  // two address bits a lut, and the last bit with the entry state, kept apart because synthesis maps the whole
  // compare to about 1.5 times the luts
  (* keep *) logic [ENTRIES-1:0][10:0] match_pair;
  logic [20:0] entry_word;
  logic [ENTRIES-1:0] entry_bit;
  logic [10:0] word_pair;

  always_comb begin
    match_hit   = 1'b0;
    match_index = '0;
    victim_any  = 1'b0;
    victim_pick = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      entry_word = entry_addr[e];
      entry_bit[e] = entry_word[0];
      for (int b = 0; b < 10; b++) word_pair[b] = entry_word[2*b+:2] == lookup_addr[2*b+:2];
      word_pair[10] = entry_word[20] == lookup_addr[20] && entry_state[e] != CE_FREE;
      match_pair[e] = word_pair;
      lookup_match[e] = match_pair[e] == '1;
      victim_ok[e]    = entry_state[e] == CE_FREE || (entry_state[e] == CE_VALID && !entry_pin[e]);
    end
    // at most one entry matches, so its index is the or of the matching indices
    match_hit  = lookup_match != '0;
    victim_any = victim_ok != '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (lookup_match[e]) match_index = match_index | 4'(e);
    end

    // lowest entry that can be taken
    for (int e = ENTRIES - 1; e >= 0; e--) if (victim_ok[e]) victim_pick = 4'(e);

    // victims are taken round robin while the next entry in turn can be taken, so that the words of the last
    // few items stay cached
    if (victim_ok[victim_ptr]) victim_pick = victim_ptr;
  end

  // sram requests
  localparam int REQ_W = 1 + 21 + 64 + 1 + 4;

  logic             req_push;
  logic             write_push;
  logic             read_push;
  logic [REQ_W-1:0] req_in;
  logic             req_in_ready;
  logic             req_out_valid;
  logic [3:0]       req_count;
  logic [REQ_W-1:0] req_out;
  logic             track_in_ready;
  logic             track_out_valid;
  logic [3:0]       track_out;
  logic [4:0]       track_count;
  logic             sram_fire;
  logic             rsp_read;
  logic [3:0]       rsp_entry;

  mce_fifo #(.WIDTH(REQ_W), .DEPTH(8)) u_requests (
    .clk, .rst_n,
    .in_valid (req_push), .in_ready (req_in_ready), .in_data (req_in),
    .out_valid (req_out_valid), .out_ready (sram_fire), .out_data (req_out),
    .count (req_count)
  );

  assign sram_req_valid = req_out_valid && track_in_ready;
  assign sram_req_write = req_out[REQ_W-1];
  assign sram_req_addr  = req_out[REQ_W-2 -: 21];
  assign sram_req_wdata = req_out[REQ_W-23 -: 64];
  assign sram_req_live  = req_out[4];
  assign sram_fire      = sram_req_valid && sram_req_ready;

  // one entry per request in flight, so at most 16 are outstanding
  mce_fifo #(.WIDTH(4), .DEPTH(16)) u_track (
    .clk, .rst_n,
    .in_valid (sram_fire), .in_ready (track_in_ready), .in_data (req_out[3:0]),
    .out_valid (track_out_valid), .out_ready (sram_rsp_valid), .out_data (track_out),
    .count (track_count)
  );

  // responses are registered before they reach the cache and the slots
  logic        rsp_write_q;
  logic [63:0] rsp_data_q;
  logic        rsp_bad_q;
  logic        rsp_fix;
  localparam int FIXES = 3;

  logic [1:0]  rsp_fix_sel;
  logic        rsp_fix_bad;
  logic [FIXES-1:0] fix_valid;
  logic [FIXES-1:0][3:0] fix_entry;
  logic [FIXES-1:0]  fix_hit;
  logic [1:0]  fix_hit_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_read    <= 1'b0;
      rsp_write_q <= 1'b0;
      rsp_entry   <= '0;
      rsp_data_q  <= '0;
      rsp_bad_q   <= 1'b0;
      rsp_fix     <= 1'b0;
      rsp_fix_sel <= '0;
      rsp_fix_bad <= 1'b0;
    end else begin
      rsp_read    <= sram_rsp_valid && !sram_rsp_write;
      rsp_write_q <= sram_rsp_valid && sram_rsp_write;
      rsp_entry   <= track_out[3:0];
      rsp_data_q  <= sram_rsp_rdata;
      rsp_bad_q   <= sram_rsp_valid && !sram_rsp_write && sram_rsp_uncorrectable;
      rsp_fix     <= sram_rsp_valid && !sram_rsp_write && !sram_rsp_uncorrectable && fix_hit != '0;
      rsp_fix_sel <= fix_hit_index;
      rsp_fix_bad <= sram_rsp_valid && !sram_rsp_write && sram_rsp_uncorrectable && fix_hit != '0;
    end
  end

  logic req_live;
  assign req_live = item.live || live_queued != '0;

  // An insert whose queue tail or chain tail word misses does not wait for it: the new link is kept here and
  // merged into the word in the cycle its read returns, when its write is queued. Both links sit in bits
  // [43:24] of their words. Three such updates can be open, because the chain tail of a session's next insert
  // is on another of its four chains, and inserts spread over a lane's levels find their queue tails cold as
  // well. One fifo place is kept free for each open update's write, lookups of its word wait for it, and a
  // barrier item is not taken before all have been written.
  logic        lookup_act;
  logic [FIXES-1:0][20:0] fix_addr;
  logic [FIXES-1:0][19:0] fix_link;
  logic        fix_post;
  logic [1:0]  fix_free;
  logic [2:0]  fix_open;
  logic        req_room_any, req_room;
  logic [FIXES-1:0] req_room_fix;
  logic        lookup_wonly, lookup_post;
  logic [FIXES-1:0]  lookup_fix;
  logic        fix_done;
  logic        fix_block;
  logic [63:0] rsp_merged;

  always_comb begin
    fix_hit_index = '0;
    fix_free      = '0;
    fix_open      = '0;
    for (int k = 0; k < FIXES; k++) begin
      fix_hit[k] = fix_valid[k] && track_out == fix_entry[k];
      if (fix_hit[k]) fix_hit_index = 2'(k);
      fix_open = fix_open + 3'(fix_valid[k]);
    end
    for (int k = FIXES - 1; k >= 0; k--) if (!fix_valid[k]) fix_free = 2'(k);
    req_room = req_room_any;
    for (int n = 0; n < FIXES; n++) if (fix_open == 3'(n + 1)) req_room = req_room_fix[n];
  end

  assign fix_post   = lookup_post && !lookup_hit;
  assign fix_done   = rsp_fix && !halted;
  assign fix_block  = (fix_valid & lookup_fix) != '0 || (fix_post && fix_valid == '1);
  assign rsp_merged = fix_done ? {rsp_data_q[63:44], fix_link[rsp_fix_sel], rsp_data_q[23:0]} : rsp_data_q;

  // at most one request is queued a cycle, so a fifo that held at most six has room now, and one that held at
  // most five, four or three leaves a place for each open update's write as well. the terms of the lookup in
  // flight are registered beside its compare.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_room_any  <= 1'b0;
      req_room_fix  <= '0;
      lookup_wonly  <= 1'b0;
      lookup_post   <= 1'b0;
      lookup_fix    <= '0;
      fix_valid     <= '0;
      fix_entry     <= '0;
      fix_addr      <= '0;
      fix_link      <= '0;
    end else begin
      req_room_any  <= req_count <= 4'd6;
      for (int n = 0; n < FIXES; n++) req_room_fix[n] <= req_count <= 4'(5 - n);
      lookup_wonly  <= !lookup_hint && slot_wonly[lookup_slot];
      lookup_post   <= !lookup_hint && item.kind == W_INSERT && (lookup_slot == 3'(S_CPREV) || lookup_slot == 3'(S_QPREV));
      for (int k = 0; k < FIXES; k++) lookup_fix[k] <= match_hit && match_index == fix_entry[k];
      if (fix_done) fix_valid[rsp_fix_sel] <= 1'b0;
      if (lookup_act && fix_post) begin
        fix_valid[fix_free] <= 1'b1;
        fix_entry[fix_free] <= victim_index;
        fix_addr[fix_free]  <= lookup_addr;
        fix_link[fix_free]  <= item.node;
      end
    end
  end

  // freed nodes wait for their writes to be granted
  logic        free_push;
  logic        free_in_ready;
  logic        free_out_valid;
  logic [4:0]  free_count;
  logic [47:0] free_out;

  mce_fifo #(.WIDTH(48), .DEPTH(16)) u_frees (
    .clk, .rst_n,
    .in_valid (free_push), .in_ready (free_in_ready),
    .in_data ({item.node, release_tag, writes_pushed}),
    .out_valid (free_out_valid), .out_ready (free_valid && free_ready), .out_data (free_out),
    .count (free_count)
  );

  // a chase step or a journal read frees the node whose word 0 it holds, every other item the node it names
  assign release_tag = (item.kind == W_CHASE || item.kind == W_JOURNAL) ? slot_data[S_W0][11:0] : item.tag;

  logic [15:0] free_wait;
  assign free_wait  = writes_granted - free_out[15:0];
  assign free_valid = free_out_valid && !free_wait[15];
  assign free_node  = free_out[47:28];
  assign free_tag   = free_out[27:16];

  // total adjustments
  logic adj_push;
  logic adj_in_ready;
  logic [2:0] adj_count;
  adj_t adj_in;

  assign adj_in = {adj_level, adj_qty, item.hold_instr, adj_walker};

  mce_fifo #(.WIDTH(ADJ_W), .DEPTH(4)) u_adjust (
    .clk, .rst_n,
    .in_valid (adj_push), .in_ready (adj_in_ready), .in_data (adj_in),
    .out_valid (adj_valid), .out_ready (adj_ready), .out_data (adj_data),
    .count (adj_count)
  );

  // session chains, and journals at 256 + session
  logic        chain_we;
  logic [8:0]  chain_waddr;
  logic [59:0] chain_wdata;
  logic [8:0]  chain_raddr;
  logic [59:0] chain_rdata;

  mce_lane_ram #(.WIDTH(60), .DEPTH(512), .OUTREG(1'b0)) u_chains (
    .clk, .we (chain_we), .waddr (chain_waddr), .wdata (chain_wdata),
    .raddr (chain_raddr), .rdata (chain_rdata)
  );

  // one pick serves the lookups and the writes, leaving out the slot that is being looked up or written. an
  // insert knows its writes before its lookups end, so it moves on to the writes from its last lookup, and a
  // walker cancel picks its first write in the cycle that its words are in.
  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] need_rest;
  logic [SLOTS-1:0] dirty_rest;
  logic             pick_write;
  logic             need_none;
  logic             pick_any;
  logic [2:0]       pick_index;
  logic [20:0]      pick_addr;
  logic             fetch_done;

  always_comb begin
    pick_any   = 1'b0;
    pick_index = '0;
    for (int k = 0; k < SLOTS; k++) begin
      slot_busy[k]  = slot_state[k] == SL_NEED || slot_state[k] == SL_WAIT;
      need_rest[k]  = slot_state[k] == SL_NEED && !(lookup_phase != 2'd0 && !lookup_hint && lookup_slot == 3'(k));
      dirty_rest[k] = slot_dirty[k] && !(lookup_phase[1] && lookup_slot == 3'(k));
    end
    pick_write = state == E_WRITE || (state == E_INS_2 && need_none) || (state == E_WC_3 && slot_busy == '0);
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (pick_write ? dirty_rest[k] : need_rest[k]) begin
        pick_any   = 1'b1;
        pick_index = 3'(k);
      end
    end
    pick_addr  = {pick_index[2:1] == 2'd1 ? item.node : slot_node[pick_index], pick_index[0]};
    fetch_done = slot_busy == '0;

    // hints go whenever no slot needs the lookups and no write does, the items' own words first. a source
    // whose hint ends in this cycle is not picked again in it.
    hint_allowed = !pick_write && hint_reads != 3'(HINT_READS);
    queue_ok     = hint_out_valid && hint_ready && !hint_pop;
    prev_ok      = link_prev_valid && !(hint_done && lookup_source == 2'd1);
    next_ok      = link_next_valid && !(hint_done && lookup_source == 2'd2);
    hint_source  = queue_ok ? 2'd0 : next_ok ? 2'd2 : 2'd1;
    hint_addr    = queue_ok ? {hint_out_node, !(hint_out_both && hint_half_next)}
                 : next_ok ? link_next_addr : link_prev_addr;
    hint_any     = hint_allowed && (queue_ok || prev_ok || next_ok);
  end

  // no slot is marked for a lookup while an insert waits for its last ones, so this may be a cycle old
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) need_none <= 1'b0;
    else        need_none <= need_rest == '0;
  end

  // the next slot is taken when the lookups are idle and when a lookup or a write has gone, and a hint when
  // no slot is
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_slot   <= '0;
      lookup_addr   <= '0;
      lookup_hint   <= 1'b0;
      lookup_source <= '0;
      write_entry   <= '0;
    end else if (lookup_phase == 2'd0 || lookup_act || write_push || hint_drop || hint_yield) begin
      lookup_slot   <= pick_index;
      lookup_addr   <= pick_any ? pick_addr : hint_addr;
      lookup_hint   <= !pick_any;
      lookup_source <= hint_source;
      write_entry   <= slot_entry[pick_index];
    end
  end

  // unlink a node from a session chain, returns the new chain entry
  function automatic chain_t chain_remove(input chain_t entry, input logic [19:0] prev, input logic [19:0] next,
                                          input logic first, input logic last, input logic [19:0] shorter);
    chain_t updated;
    updated = entry;
    if (first) updated.head = next;
    if (last) updated.tail = prev;
    // a count already at zero stays there
    if ((first ? last : entry.head == 20'd0) || entry.length == 20'd0) updated.length = '0;
    else updated.length = shorter;
    return updated;
  endfunction

  logic [2:0]  chain_hit;
  chain_t      chain_after;
  chain_t      chain_read;
  logic [19:0] chain_least;
  logic [19:0] chain_tail;
  logic [19:0] node_cprev, node_cnext, node_qprev, node_qnext;

  // one subtraction gives the chase's partial fill and what the aggressor has left after a full one
  assign {partial_fill, fill_left} = {1'b0, item.qty} - {1'b0, slot_data[S_W1][23:8]};
  assign node_cprev = w_prev(slot_data[S_W0]);
  assign node_cnext = w_next(slot_data[S_W0]);
  assign node_qprev = w_prev(slot_data[S_W1]);
  assign node_qnext = w_next(slot_data[S_W1]);
  // the four chain entries pass the read port one by one in the table read and are registered, and the
  // shortest chain (the lowest on a tie) and the chain with the node at an end (the lowest if several) are
  // picked from the register, so only the picked entry is read again and held at the read port
  logic [1:0] chain_step;
  logic       chain_end;

  // the node's own chain links are tested for zero a cycle early, to keep the test out of the path into the
  // chain table's write port
  logic       node_first, node_last;

  assign chain_step  = 2'(table_step - 3'd2);
  assign chain_end   = (node_first && chain_read.head == item.node) || (node_last && chain_read.tail == item.node);
  // one adder counts a chain up for an insert and down for a removal
  logic [19:0] chain_length;
  assign chain_length = chain_read.length + (state == E_INS_2 ? 20'd1 : 20'hfffff);
  assign chain_after  = chain_remove(chain_read, node_cprev, node_cnext, node_first, node_last, chain_length);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_read  <= '0;
      node_first  <= 1'b0;
      node_last   <= 1'b0;
      chain_pick  <= '0;
      chain_least <= '0;
      chain_tail  <= '0;
      chain_hit   <= '0;
    end else begin
      chain_read <= chain_t'(chain_rdata);
      node_first <= node_cprev == 20'd0;
      node_last  <= node_cnext == 20'd0;
      if (state == E_TABLES && table_step == 3'd0) chain_hit <= '0;
      if (state == E_TABLES && table_step >= 3'd2 && table_step <= 3'd5) begin
        if (table_step == 3'd2 || chain_read.length < chain_least) begin
          chain_pick  <= chain_step;
          chain_least <= chain_read.length;
          chain_tail  <= chain_read.tail;
        end
        if (!chain_hit[2] && chain_end) chain_hit <= {1'b1, chain_step};
      end
    end
  end

  // cache data port, read by the lookup and, for a neighbour word, by its write
  logic        cache_we;
  logic [3:0]  cache_windex;
  logic [63:0] cache_wdata;
  logic [3:0]  cache_rindex;
  logic [63:0] cache_rdata;
  logic [63:0] write_data;
  logic [63:0] store_data;

  // a read response and an engine write never meet in the same cycle
  assign store_data = rsp_read ? rsp_merged : write_data;

  always_ff @(posedge clk) begin
    if (cache_we) entry_data[cache_windex] <= cache_wdata;
  end

  assign cache_rindex = lookup_phase == 2'd3 ? write_entry : lookup_index;
  assign cache_rdata  = entry_data[cache_rindex];

  always_comb begin
    case (lookup_slot)
      3'(S_W0):    write_data = slot_data[S_W0];
      3'(S_W1):    write_data = slot_data[S_W1];
      3'(S_CPREV): write_data = {cache_rdata[63:44], slot_link[S_CPREV], cache_rdata[23:0]};
      3'(S_QPREV): write_data = {cache_rdata[63:44], slot_link[S_QPREV], cache_rdata[23:0]};
      3'(S_CNEXT): write_data = {slot_link[S_CNEXT], cache_rdata[43:0]};
      default:     write_data = {slot_link[S_QNEXT], cache_rdata[43:0]};
    endcase
  end

  // cache entries, each written on its own enables
  logic entry_alloc;
  logic entry_unpin;

  assign entry_alloc = lookup_act && !lookup_hit;
  assign entry_unpin = !halted && !init_busy && ((state == E_IDLE && !was_idle) || state == E_CH_8 || state == E_JR_1
                                                 || (PRORATA && state == E_PR_4));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_addr  <= '0;
      entry_state <= '0;
      entry_pin   <= '0;
      entry_drop  <= '0;
      entry_hint  <= '0;
      entry_links <= '0;
      victim_ptr  <= '0;
    end else begin
      if (entry_alloc) victim_ptr <= victim_index + 4'd1;
      for (int e = 0; e < ENTRIES; e++) begin
        // a bad word is not kept, and a lookup compared against the entry in this cycle misses
        if (rsp_read && rsp_entry == 4'(e)) begin
          entry_state[e] <= (rsp_bad_q && !entry_drop[e]) ? CE_FREE : CE_VALID;
          entry_drop[e]  <= 1'b0;
          entry_hint[e]  <= 1'b0;
          entry_links[e] <= 1'b0;
        end
        if (entry_alloc && victim_index == 4'(e)) begin
          entry_addr[e]  <= lookup_addr;
          entry_state[e] <= lookup_wonly ? CE_VALID : CE_PENDING;
          entry_pin[e]   <= !lookup_hint;
          entry_drop[e]  <= 1'b0;
          entry_hint[e]  <= lookup_hint;
          entry_links[e] <= lookup_hint && lookup_source == 2'd0;
        end
        if (lookup_act && lookup_hit && lookup_index == 4'(e)) begin
          if (!lookup_hint) entry_pin[e] <= 1'b1;
          if (lookup_hint && lookup_source == 2'd0 && entry_state[e] == CE_PENDING) entry_links[e] <= 1'b1;
          if (lookup_wonly && entry_state[e] == CE_PENDING) entry_drop[e] <= 1'b1;
        end
        if (entry_unpin) entry_pin[e] <= 1'b0;
      end
    end
  end

  // Admission hints, word 1 then word 0 of a cancel's node and word 1 only of a walker cancel's. A client
  // cancel's hint waits until every insert and retire queued before it has been applied, because its node
  // may be one of theirs and the read must not pass their writes.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_queued  <= '0;
      fresh_applied <= '0;
    end else begin
      if (work_valid && (work_in.kind == W_INSERT || work_in.kind == W_RETIRE)) fresh_queued <= fresh_queued + 1'b1;
      if (state == E_IDLE && !was_idle && (item.kind == W_INSERT || item.kind == W_RETIRE))
        fresh_applied <= fresh_applied + 1'b1;
    end
  end

  assign hint_fresh_gap = hint_out_fresh - fresh_applied;
  assign hint_ready     = !hint_out_gated || hint_fresh_gap == '0 || hint_fresh_gap[FRESH_W-1];

  assign hint_push = work_valid && (work_in.kind == W_WCANCEL || work_in.kind == W_CANCEL) && work_in.node != 20'd0
                     && work_in.node <= node_limit && work_in.tag[1:0] == 2'(LANE);
  assign hint_done      = (lookup_act || hint_drop) && lookup_hint;
  assign hint_yield     = !halted && !init_busy && lookup_phase == 2'd1 && lookup_hint && pick_any;
  assign hint_pop       = hint_done && lookup_source == 2'd0 && (!hint_out_both || hint_half);
  assign hint_half_next = (hint_done && lookup_source == 2'd0) ? hint_out_both && !hint_half : hint_half;

  mce_fifo #(.WIDTH(21 + FRESH_W), .DEPTH(4)) u_hints (
    .clk, .rst_n,
    .in_valid (hint_push), .in_ready (),
    .in_data ({work_in.node, work_in.kind == W_CANCEL, fresh_queued}),
    .out_valid (hint_out_valid), .out_ready (hint_pop),
    .out_data ({hint_out_node, hint_out_both, hint_out_fresh}),
    .count (hint_count)
  );

  assign hint_out_gated = hint_out_both;

  // neighbour hints, from a word of an admission hint when it is read or found valid: the queue links of a word
  // 1 and the chain links of a word 0, each to the same word of the neighbour
  logic links_bit;

  assign links_load = (rsp_read && entry_links[rsp_entry] && !entry_drop[rsp_entry] && !rsp_bad_q)
                   || (lookup_act && lookup_hint && lookup_source == 2'd0 && lookup_hit
                       && entry_state[lookup_index] == CE_VALID);
  assign read_word = rsp_read ? rsp_data_q : cache_rdata;
  assign links_bit = rsp_read ? entry_bit[rsp_entry] : lookup_addr[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_prev_valid <= 1'b0;
      link_next_valid <= 1'b0;
      link_prev_addr  <= '0;
      link_next_addr  <= '0;
      hint_half       <= 1'b0;
      hint_reads      <= '0;
    end else begin
      hint_half <= hint_half_next;
      if (hint_done && lookup_source == 2'd1) link_prev_valid <= 1'b0;
      if (hint_done && lookup_source == 2'd2) link_next_valid <= 1'b0;
      if (links_load && !link_prev_valid && w_prev(read_word) != 20'd0) begin
        link_prev_valid <= 1'b1;
        link_prev_addr  <= {w_prev(read_word), links_bit};
      end
      if (links_load && !link_next_valid && w_next(read_word) != 20'd0) begin
        link_next_valid <= 1'b1;
        link_next_addr  <= {w_next(read_word), links_bit};
      end
      hint_reads <= hint_reads + 3'((entry_alloc && lookup_hint) ? 1 : 0)
                               - 3'((rsp_read && entry_hint[rsp_entry]) ? 1 : 0);
    end
  end

  // the own words load from a response or from a cache hit, never both in one cycle
  logic       load_cached;
  logic [1:0] load_own;

  assign load_cached = lookup_act && !lookup_hint && !lookup_wonly && lookup_hit
                    && entry_state[lookup_index] == CE_VALID;
  assign load_own[0] = (rsp_read && !entry_drop[rsp_entry] && slot_state[S_W0] == SL_WAIT
                        && slot_entry[S_W0] == rsp_entry) || (load_cached && lookup_slot == 3'(S_W0));
  assign load_own[1] = (rsp_read && !entry_drop[rsp_entry] && slot_state[S_W1] == SL_WAIT
                        && slot_entry[S_W1] == rsp_entry) || (load_cached && lookup_slot == 3'(S_W1));

  // main sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= E_IDLE;
      was_idle       <= 1'b1;
      ret_state      <= E_IDLE;
      lookup_phase   <= '0;
      lookup_hit     <= 1'b0;
      lookup_index   <= '0;
      victim_found   <= 1'b0;
      victim_index   <= '0;
      after_emit     <= E_IDLE;
      item           <= '0;
      table_step     <= '0;
      table_last     <= '0;
      table_session  <= '0;
      queue_entry    <= '0;
      journal_entry  <= '0;
      slot_node      <= '0;
      slot_state     <= '0;
      slot_entry     <= '0;
      slot_data      <= '0;
      slot_link      <= '0;
      slot_dirty     <= '0;
      slot_wonly     <= '0;
      slot_bad       <= '0;
      fill           <= '0;
      full_fill      <= 1'b0;
      kill_node      <= 1'b0;
      kill_silent    <= 1'b0;
      node_state     <= '0;
      reject_reason  <= '0;
      answer_outcome <= WA_FAULT;
      adj_walker     <= 1'b0;
      adj_qty        <= '0;
      adj_level      <= '0;
      do_free        <= 1'b0;
      emit_record    <= '0;
      second_fill    <= 1'b0;
      fin_record     <= 1'b0;
      wc_early       <= 1'b0;
      adj_sent       <= 1'b0;
      pass_prorata   <= 1'b0;
      pass_second    <= 1'b0;
      pass_head      <= '0;
      pass_tail      <= '0;
      pass_next      <= '0;
      pass_borrow    <= 1'b0;
      pass_left      <= '0;
      items_retired  <= '0;
      writes_pushed  <= '0;
      writes_granted <= '0;
      walker_faults  <= '0;
      halted         <= 1'b0;
    end else begin
      was_idle <= state == E_IDLE;

      if (early) begin
        wc_early   <= 1'b0;
        fin_record <= 1'b0;
        adj_sent   <= 1'b1;
      end
      if (finish) begin
        wc_early <= 1'b0;
        adj_sent <= 1'b0;
      end

      // responses
      if (rsp_write_q) writes_granted <= writes_granted + 16'd1;
      // a bad word stops the engine only when an item is to compute with it, except the own words of a client
      // cancel, which is then rejected, because its order ID may name a node that was never written
      if (rsp_read) begin
        if (rsp_fix_bad) halted <= 1'b1;
        for (int k = 0; k < SLOTS; k++) begin
          if (slot_state[k] == SL_WAIT && slot_entry[k] == rsp_entry) begin
            if (entry_drop[rsp_entry]) begin
              slot_state[k] <= SL_NEED;
            end else begin
              slot_state[k] <= SL_HAVE;
              if (rsp_bad_q) begin
                if (item.kind == W_CANCEL && (k == S_W0 || k == S_W1)) slot_bad[2'(k)] <= 1'b1;
                else halted <= 1'b1;
              end
            end
          end
        end
      end
      if (load_own[0]) slot_data[S_W0] <= read_word;
      if (load_own[1]) slot_data[S_W1] <= read_word;

      lookup_hit   <= match_hit && !(rsp_read && rsp_bad_q && !entry_drop[rsp_entry] && rsp_entry == match_index);
      lookup_index <= match_index;
      victim_found <= victim_any;
      victim_index <= victim_pick;

      if (write_push || fix_done) writes_pushed <= writes_pushed + 16'd1;

      // lookups run beside the sequencer, which waits for them where it needs the words
      if (!halted && !init_busy && (state != E_WRITE || lookup_hint)) begin
        case (lookup_phase)
          2'd0: begin
            if (pick_any) lookup_phase <= pick_write ? 2'd3 : 2'd1;
            else if (hint_any) lookup_phase <= 2'd1;
          end
          // a slot takes the lookup from a hint that has not been compared yet
          2'd1: lookup_phase <= hint_yield ? (pick_write ? 2'd3 : 2'd1) : 2'd2;
          default: begin
            if (hint_drop || (lookup_act && lookup_hint)) begin
              lookup_phase <= pick_any ? (pick_write ? 2'd3 : 2'd1) : hint_any ? 2'd1 : 2'd0;
            end else if (lookup_act) begin
              slot_entry[lookup_slot] <= lookup_hit ? lookup_index : victim_index;
              if (lookup_wonly) begin
                // a new word takes its entry now and is written before the item ends
                slot_state[lookup_slot] <= SL_HAVE;
              end else if (lookup_hit && entry_state[lookup_index] == CE_VALID) begin
                slot_state[lookup_slot] <= SL_HAVE;
              end else if (fix_post) begin
                slot_state[lookup_slot] <= SL_NONE;
                slot_dirty[lookup_slot] <= 1'b0;
              end else begin
                slot_state[lookup_slot] <= SL_WAIT;
              end
              lookup_phase <= pick_any ? (pick_write ? 2'd3 : 2'd1) : hint_any ? 2'd1 : 2'd0;
            end
          end
        endcase
      end

      // each write picks the next, and the last one returns
      if (write_push) begin
        slot_dirty[lookup_slot] <= 1'b0;
        if (!pick_any) begin
          lookup_phase <= 2'd0;
          state        <= ret_state;
        end
      end

      if (!halted && !init_busy) begin
        case (state)

          // an item ends by returning here, and the next one is taken in the cycle that retires it
          E_IDLE: begin
            if (!was_idle) items_retired <= items_retired + 16'd1;
            if (work_pop) begin
              item          <= work_head;
              slot_state    <= '0;
              slot_bad      <= '0;
              slot_dirty    <= '0;
              slot_wonly    <= '0;
              table_step    <= 3'd1;
              table_last    <= 3'd7;
              table_session <= work_head.session;
              if (PRORATA) begin
                pass_prorata             <= head_prorata;
                pass_second              <= 1'b0;
                {pass_borrow, pass_left} <= {1'b0, work_head.qty};
              end
              case (work_head.kind)
                W_BARRIER: state <= E_DONE;
                W_INSERT: begin
                  slot_state[S_W0] <= SL_NEED;
                  slot_wonly[S_W0] <= 1'b1;
                  slot_dirty[S_W0] <= 1'b1;
                  slot_state[S_W1] <= SL_NEED;
                  slot_wonly[S_W1] <= 1'b1;
                  slot_dirty[S_W1] <= 1'b1;
                  ret_state        <= E_INS_2;
                  state            <= E_TABLES;
                end
                W_CHASE: begin
                  table_last <= 3'd1;
                  ret_state  <= state_e'(head_prorata ? E_PR_0 : E_CH_1);
                  state      <= E_TABLES;
                end
                W_CANCEL:  state <= E_CX_0;
                W_WCANCEL: begin
                  slot_state[S_W1] <= head_node_ok ? SL_NEED : SL_NONE;
                  state            <= E_WC_0;
                end
                W_RETIRE:  state <= E_RT_0;
                W_CHAINS: begin
                  table_last <= 3'd5;
                  ret_state  <= E_IDLE;
                  state      <= E_TABLES;
                end
                default: begin
                  table_last <= 3'd5;
                  ret_state  <= E_JR_1;
                  state      <= E_TABLES;
                end
              endcase
            end
          end

          // queue entry, four chains and the journal of the session, then the picked chain entry read again
          E_TABLES: begin
            table_step <= table_step + 3'd1;
            if (table_step == 3'd1) queue_entry <= queue_rdata;
            if (table_step == 3'd2 && item.kind == W_INSERT) begin
              slot_node[S_QPREV]  <= queue_entry[19:0];
              slot_state[S_QPREV] <= queue_entry[19:0] != 20'd0 ? SL_NEED : SL_NONE;
              slot_link[S_QPREV]  <= item.node;
              slot_dirty[S_QPREV] <= queue_entry[19:0] != 20'd0;
              slot_data[S_W1]     <= {queue_entry[19:0], 20'd0, item.qty, item.session, NODE_RESTING};
            end
            if (table_step == 3'd5) journal_entry <= chain_rdata[59:20];
            if (table_step == 3'd6 && item.kind == W_INSERT) begin
              slot_node[S_CPREV]  <= chain_tail;
              slot_state[S_CPREV] <= chain_tail != 20'd0 ? SL_NEED : SL_NONE;
              slot_link[S_CPREV]  <= item.node;
              slot_dirty[S_CPREV] <= chain_tail != 20'd0;
              slot_data[S_W0]     <= {chain_tail, 20'd0, item.level, item.tag};
            end
            if (table_step == table_last) state <= ret_state;
          end

          // write every changed word to the cache and the sram, one a cycle, once a hint lookup in flight has
          // ended
          E_WRITE: begin
            if (lookup_phase == 2'd0) begin
              lookup_phase <= 2'd3;
              if (!pick_any) begin
                lookup_phase <= 2'd0;
                state        <= ret_state;
              end
            end
          end

          E_DONE: state <= E_IDLE;

          E_EMIT: begin
            if (rec_ready) state <= after_emit;
          end

          E_FREE: begin
            if (free_in_ready) state <= state_e'((item.kind == W_CHASE || item.kind == W_JOURNAL) ? ret_state : E_IDLE);
          end

          // insert at the tail of the level and of the shortest chain, with the first word written beside the
          // tables when the lookups have picked it already
          E_INS_2: begin
            if (fetch_done) begin
              ret_state <= E_IDLE;
              state     <= E_WRITE;
            end
          end

          // one chase step takes the head of the level
          E_CH_0: begin
            table_step    <= '0;
            table_last    <= 3'd1;
            table_session <= item.session;
            ret_state     <= E_CH_1;
            state         <= E_TABLES;
          end

          E_CH_1: begin
            slot_state  <= '0;
            slot_wonly  <= '0;
            slot_dirty  <= '0;
            item.node   <= queue_entry[39:20];
            slot_state[S_W0] <= queue_entry[39:20] != 20'd0 ? SL_NEED : SL_NONE;
            slot_state[S_W1] <= queue_entry[39:20] != 20'd0 ? SL_NEED : SL_NONE;
            state            <= state_e'(queue_entry[39:20] == 20'd0 ? E_IDLE : E_CH_2);
          end

          E_CH_2: if (fetch_done) begin
            fill        <= partial_fill ? item.qty : slot_data[S_W1][23:8];
            full_fill   <= !partial_fill;
            kill_node   <= node_kill[3];
            kill_silent <= silent(node_kill);
            node_state  <= slot_data[S_W1][1:0];
            second_fill <= 1'b0;
            state       <= E_CH_3;
          end

          // aggressor fill, then the passive fill
          E_CH_3: begin
            second_fill <= 1'b1;
            after_emit  <= state_e'(second_fill ? (pass_prorata ? E_PR_5 : E_CH_4) : E_CH_3);
            if (!second_fill)
              emit_record <= make_record(REC_FILL, item.session, 8'h01, {item.id, fill, item.price});
            else
              emit_record <= make_record(REC_FILL, slot_data[S_W1][7:2], 8'h00,
                                         {item.node, slot_data[S_W0][11:0], fill, item.price});
            state <= state_e'((second_fill && kill_silent) ? (pass_prorata ? E_PR_5 : E_CH_4) : E_EMIT);
          end

          E_CH_4: begin
            if (!full_fill) begin
              slot_data[S_W1][23:8] <= slot_data[S_W1][23:8] - fill;
              if (kill_node && node_state == NODE_RESTING) slot_data[S_W1][1:0] <= NODE_JOURNAL;
              slot_dirty[S_W1] <= 1'b1;
              ret_state        <= state_e'(pass_prorata ? E_PR_4 : E_IDLE);
              state            <= E_WRITE;
            end else begin
              // an order that the second pass empties can leave the middle of its queue
              if (pass_prorata) begin
                slot_node[S_QPREV]  <= node_qprev;
                slot_state[S_QPREV] <= node_qprev != 20'd0 ? SL_NEED : SL_NONE;
              end
              slot_node[S_QNEXT]  <= node_qnext;
              slot_state[S_QNEXT] <= node_qnext != 20'd0 ? SL_NEED : SL_NONE;
              slot_node[S_CPREV]  <= node_cprev;
              slot_state[S_CPREV] <= (!kill_node && node_cprev != 20'd0) ? SL_NEED : SL_NONE;
              slot_node[S_CNEXT]  <= node_cnext;
              slot_state[S_CNEXT] <= (!kill_node && node_cnext != 20'd0) ? SL_NEED : SL_NONE;
              table_step    <= '0;
              table_last    <= 3'd7;
              table_session <= slot_data[S_W1][7:2];
              ret_state     <= E_CH_6;
              state         <= state_e'(kill_node ? E_CH_6 : E_TABLES);
            end
          end

          // queue and chain tables are written in this cycle
          E_CH_6: if (fetch_done) begin
            if (slot_state[S_QNEXT] == SL_HAVE) begin
              slot_link[S_QNEXT] <= pass_prorata ? node_qprev : 20'd0;
              slot_dirty[S_QNEXT] <= 1'b1;
            end
            if (pass_prorata && slot_state[S_QPREV] == SL_HAVE) begin
              slot_link[S_QPREV]  <= node_qnext;
              slot_dirty[S_QPREV] <= 1'b1;
            end
            if (slot_state[S_CPREV] == SL_HAVE) begin
              slot_link[S_CPREV] <= node_cnext;
              slot_dirty[S_CPREV] <= 1'b1;
            end
            if (slot_state[S_CNEXT] == SL_HAVE) begin
              slot_link[S_CNEXT] <= node_cprev;
              slot_dirty[S_CNEXT] <= 1'b1;
            end
            slot_data[S_W1]  <= {40'd0, 16'd0, slot_data[S_W1][7:2], kill_node ? NODE_FILLED : NODE_FREE};
            slot_dirty[S_W1] <= 1'b1;
            // every share of a pass is formed from the item's quantity, which only a chase counts down
            if (!pass_prorata) item.qty <= fill_left;
            if (pass_prorata) queue_entry <= queue_unlinked;
            ret_state        <= E_CH_7;
            state            <= E_WRITE;
          end

          E_CH_7: begin
            ret_state <= E_CH_8;
            state     <= state_e'(kill_node ? E_CH_8 : E_FREE);
          end

          E_CH_8: begin
            state     <= state_e'(pass_prorata ? E_PR_4 : item.qty == 16'd0 ? E_IDLE : E_CH_0);
          end

          // client cancel
          E_CX_0: begin
            reject_reason <= 8'd8;
            if (item.node == 20'd0) begin
              state <= E_CX_REJ;
            end else if (item.tag[1:0] != 2'(LANE)) begin
              // the tag names the lane that allocated the node
              reject_reason <= 8'd9;
              state         <= E_CX_REJ;
            end else if (item.node > node_limit) begin
              state <= E_CX_REJ;
            end else begin
              slot_state[S_W0] <= SL_NEED;
              slot_state[S_W1] <= SL_NEED;
              state            <= E_CX_1;
            end
          end

          E_CX_1: if (fetch_done) begin
            if (slot_bad != '0 || slot_data[S_W1][1:0] != NODE_RESTING || slot_data[S_W0][11:0] != item.tag) begin
              reject_reason <= 8'd8;
              state         <= E_CX_REJ;
            end else if (slot_data[S_W1][7:2] != item.session
                         || slot_data[S_W0][23:24-IB] != item.hold_instr[IB-1:0]) begin
              reject_reason <= 8'd9;
              state         <= E_CX_REJ;
            end else begin
              slot_node[S_CPREV]  <= node_cprev;
              slot_state[S_CPREV] <= node_cprev != 20'd0 ? SL_NEED : SL_NONE;
              slot_node[S_CNEXT]  <= node_cnext;
              slot_state[S_CNEXT] <= node_cnext != 20'd0 ? SL_NEED : SL_NONE;
              slot_node[S_QPREV]  <= node_qprev;
              slot_state[S_QPREV] <= node_qprev != 20'd0 ? SL_NEED : SL_NONE;
              slot_node[S_QNEXT]  <= node_qnext;
              slot_state[S_QNEXT] <= node_qnext != 20'd0 ? SL_NEED : SL_NONE;
              item.level    <= slot_data[S_W0][23:12];
              table_step    <= '0;
              table_last    <= 3'd7;
              table_session <= item.session;
              ret_state     <= E_CX_3;
              state         <= E_TABLES;
            end
          end

          E_CX_3: if (fetch_done) begin
            if (slot_state[S_CPREV] == SL_HAVE) begin
              slot_link[S_CPREV] <= node_cnext;
              slot_dirty[S_CPREV] <= 1'b1;
            end
            if (slot_state[S_CNEXT] == SL_HAVE) begin
              slot_link[S_CNEXT] <= node_cprev;
              slot_dirty[S_CNEXT] <= 1'b1;
            end
            if (slot_state[S_QPREV] == SL_HAVE) begin
              slot_link[S_QPREV] <= node_qnext;
              slot_dirty[S_QPREV] <= 1'b1;
            end
            if (slot_state[S_QNEXT] == SL_HAVE) begin
              slot_link[S_QNEXT] <= node_qprev;
              slot_dirty[S_QNEXT] <= 1'b1;
            end
            adj_qty           <= slot_data[S_W1][23:8];
            adj_level         <= item.level;
            adj_walker        <= 1'b0;
            emit_record       <= make_record(REC_CANCEL, item.session, CX_CLIENT,
                                             {item.node, item.tag, slot_data[S_W1][23:8], 16'd0});
            fin_record        <= 1'b1;
            do_free           <= 1'b1;
            slot_data[S_W1]   <= {40'd0, slot_data[S_W1][23:2], NODE_FREE};
            slot_dirty[S_W1]  <= 1'b1;
            ret_state         <= E_FINISH;
            state             <= E_WRITE;
          end

          E_CX_REJ: begin
            emit_record <= make_record(REC_REJECT, item.session, reject_reason,
                                       {item.id, item.node, item.tag});
            adj_qty     <= '0;
            adj_level   <= '0;
            adj_walker  <= 1'b0;
            do_free     <= 1'b0;
            fin_record  <= 1'b1;
            state       <= E_FINISH;
          end

          // A walker cancel never touches word 0. The walker took the level and tag from that word, and the
          // chain links stay as they are for the walker to follow. The word 1 lookup starts as the item is
          // taken, unless the node is a fault.
          E_WC_0: begin
            adj_qty           <= '0;
            adj_level         <= item.level;
            adj_walker        <= 1'b1;
            do_free           <= 1'b0;
            fin_record        <= 1'b0;
            answer_outcome    <= WA_FAULT;
            if (slot_state[S_W1] == SL_NONE) begin
              walker_faults <= walker_faults + 16'd1;
              state         <= E_FINISH;
            end else begin
              state <= E_WC_1;
            end
          end

          // no table read: the queue entry and the journal entry have been at the read ports since the item
          // was taken, and only an end of the queue or a journal node uses them
          E_WC_1: if (fetch_done) begin
            node_state    <= slot_data[S_W1][1:0];
            queue_entry   <= queue_rdata;
            journal_entry <= chain_rdata[59:20];
            if (slot_data[S_W1][7:2] != item.session || slot_data[S_W1][1:0] == NODE_FREE) begin
              walker_faults <= walker_faults + 16'd1;
              state         <= E_FINISH;
            end else begin
              answer_outcome      <= walker_outcome_e'(slot_data[S_W1][1:0] == NODE_RESTING ? WA_CANCELLED : WA_JOURNAL);
              slot_node[S_QPREV]  <= node_qprev;
              slot_state[S_QPREV] <= (slot_data[S_W1][1:0] != NODE_FILLED && node_qprev != 20'd0) ? SL_NEED : SL_NONE;
              slot_link[S_QPREV]  <= node_qnext;
              slot_dirty[S_QPREV] <= slot_data[S_W1][1:0] != NODE_FILLED && node_qprev != 20'd0;
              slot_node[S_QNEXT]  <= node_qnext;
              slot_state[S_QNEXT] <= (slot_data[S_W1][1:0] != NODE_FILLED && node_qnext != 20'd0) ? SL_NEED : SL_NONE;
              slot_link[S_QNEXT]  <= node_qprev;
              slot_dirty[S_QNEXT] <= slot_data[S_W1][1:0] != NODE_FILLED && node_qnext != 20'd0;
              slot_dirty[S_W1]    <= slot_data[S_W1][1:0] == NODE_RESTING;
              adj_qty             <= slot_data[S_W1][1:0] == NODE_FILLED ? 16'd0 : slot_data[S_W1][23:8];
              do_free             <= slot_data[S_W1][1:0] == NODE_RESTING;
              fin_record          <= slot_data[S_W1][1:0] != NODE_FILLED && !silent(node_kill);
              emit_record         <= make_record(REC_CANCEL, item.session, {5'd0, node_kill[2:0]},
                                                 {item.node, item.tag,
                                                  slot_data[S_W1][1:0] == NODE_FILLED ? 16'd0 : slot_data[S_W1][23:8],
                                                  16'd0});
              wc_early            <= 1'b1;
              state               <= E_WC_3;
            end
          end

          E_WC_3: if (fetch_done) begin
            // the queue entry is written from the links in this cycle, and the word only from the next
            if (node_state == NODE_RESTING) slot_data[S_W1] <= {40'd0, slot_data[S_W1][23:2], NODE_FREE};
            ret_state <= state_e'(node_state == NODE_RESTING ? E_FINISH : E_WC_5);
            state     <= E_WRITE;
          end

          // record, adjustment and free of a cancel or walker cancel leave together, unless a walker cancel has
          // sent the first two already
          E_FINISH: if (finish) state <= E_IDLE;

          // traded since the barrier, so the node joins the session's journal
          E_WC_5: begin
            slot_node[S_QPREV]  <= journal_entry[19:0];
            slot_state[S_QPREV] <= journal_entry[19:0] != 20'd0 ? SL_NEED : SL_NONE;
            slot_dirty          <= '0;
            state               <= E_WC_6;
          end

          E_WC_6: if (fetch_done) begin
            if (slot_state[S_QPREV] == SL_HAVE) begin
              slot_link[S_QPREV] <= item.node;
              slot_dirty[S_QPREV] <= 1'b1;
            end
            slot_data[S_W1]  <= {journal_entry[19:0], 20'd0, adj_qty, item.session, NODE_JOURNAL};
            slot_dirty[S_W1] <= 1'b1;
            journal_entry    <= {journal_entry[39:20] == 20'd0 ? item.node : journal_entry[39:20], item.node};
            ret_state        <= E_FINISH;
            state            <= E_WRITE;
          end

          // Node of an order that did not rest. Both words are written, because a node from the bump pointer
          // has never been written and a client may still cancel its order ID.
          E_RT_0: begin
            slot_state[S_W1] <= SL_NEED;
            slot_data[S_W1]  <= {40'd0, 16'd0, item.session, NODE_FREE};
            slot_wonly[S_W1] <= 1'b1;
            slot_dirty[S_W1] <= 1'b1;
            slot_state[S_W0] <= SL_NEED;
            slot_data[S_W0]  <= {40'd0, item.level, item.tag};
            slot_wonly[S_W0] <= 1'b1;
            slot_dirty[S_W0] <= 1'b1;
            emit_record <= make_record(REC_CANCEL, item.session, CX_IOC, {item.node, item.tag, item.qty, 16'd0});
            after_emit  <= E_RT_1;
            state       <= state_e'(item.qty != 16'd0 ? E_EMIT : E_RT_1);
          end

          E_RT_1: begin
            if (fetch_done) begin
              ret_state <= E_FREE;
              state     <= E_WRITE;
            end
          end

          // execution summaries of a journal, each node freed after it
          E_JR_1: begin
            slot_state       <= '0;
            item.node        <= journal_entry[39:20];
            slot_state[S_W0] <= journal_entry[39:20] != 20'd0 ? SL_NEED : SL_NONE;
            slot_state[S_W1] <= journal_entry[39:20] != 20'd0 ? SL_NEED : SL_NONE;
            emit_record      <= make_record(REC_COMPLETION, item.session, 8'h00, 64'd0);
            after_emit       <= E_IDLE;
            state            <= state_e'(journal_entry[39:20] == 20'd0 ? E_EMIT : E_JR_2);
          end

          E_JR_2: if (fetch_done) begin
            emit_record <= make_record(REC_SUMMARY, item.session, 8'h00,
                                       {item.node, slot_data[S_W0][11:0], slot_data[S_W1][23:8], 16'd0});
            journal_entry     <= {node_qnext, node_qnext == 20'd0 ? 20'd0 : journal_entry[19:0]};
            slot_data[S_W1]   <= {40'd0, 16'd0, item.session, NODE_FREE};
            slot_dirty[S_W1]  <= 1'b1;
            after_emit        <= E_JR_3;
            state             <= E_EMIT;
          end

          E_JR_3: begin
            ret_state <= E_JR_4;
            state     <= E_WRITE;
          end

          E_JR_4: begin
            ret_state <= E_JR_1;
            state     <= E_FREE;
          end

          // Pro-rata pass. Variant A never enters its states, and leaves one at once as it leaves any other
          // unused state. The pass runs from the head to the tail that the queue has now, which was its tail at the
          // commit.
          E_PR_0: if (!PRORATA) state <= E_IDLE; else begin
            pass_head <= queue_entry[39:20];
            pass_tail <= queue_entry[19:0];
            pass_next <= queue_entry[39:20];
            state     <= E_PR_1;
          end

          E_PR_1: if (!PRORATA) state <= E_IDLE; else begin
            slot_state       <= '0;
            slot_wonly       <= '0;
            slot_dirty       <= '0;
            item.node        <= pass_next;
            slot_state[S_W0] <= pass_next != 20'd0 ? SL_NEED : SL_NONE;
            slot_state[S_W1] <= pass_next != 20'd0 ? SL_NEED : SL_NONE;
            state            <= state_e'(pass_next == 20'd0 ? E_IDLE : E_PR_2);
          end

          // the next node's words are looked up behind this one. where a lot empties the node, its unlink takes
          // the slots over, and the words stay in the cache for the next step.
          E_PR_2: if (!PRORATA) state <= E_IDLE; else if (fetch_done && (pass_second || share_ready)) begin
            kill_node   <= node_kill[3];
            kill_silent <= silent(node_kill);
            node_state  <= slot_data[S_W1][1:0];
            second_fill <= 1'b0;
            fill        <= 16'd1;
            full_fill   <= slot_data[S_W1][23:8] == 16'd1;
            pass_next   <= node_qnext;
            if (node_qnext != 20'd0 && (pass_second ? !pass_last : !pass_at_tail)) begin
              slot_node[S_QNEXT]  <= node_qnext;
              slot_state[S_QNEXT] <= SL_NEED;
              slot_node[S_CPREV]  <= node_qnext;
              slot_state[S_CPREV] <= SL_NEED;
            end
            state <= state_e'(pass_second ? E_CH_3 : E_PR_3);
          end

          // first pass share, which is below the node's quantity because the fill is below the total
          E_PR_3: if (!PRORATA) state <= E_IDLE; else if (share_valid) begin
            fill       <= share_value;
            full_fill  <= 1'b0;
            {pass_borrow, pass_left} <= {pass_borrow, pass_left} - 17'(share_value);
            state      <= state_e'(share_value == 16'd0 ? E_PR_4 : E_CH_3);
          end

          // the remainder is given one lot a node from the head, and is below the number of nodes
          E_PR_4: if (!PRORATA) state <= E_IDLE; else if (!prefetch_busy) begin
            if (!pass_second && pass_at_tail) begin
              pass_second <= 1'b1;
              pass_next   <= pass_head;
              state       <= state_e'({pass_borrow, pass_left} == 17'd0 ? E_IDLE : E_PR_1);
            end else begin
              if (pass_second) pass_left <= pass_left - 16'd1;
              state <= state_e'((pass_second && pass_last) ? E_IDLE : E_PR_1);
            end
          end

          // the writes take the lookup port, so they wait for the next node's lookups to go
          E_PR_5: if (!PRORATA) state <= E_IDLE; else if (!prefetch_busy) state <= E_CH_4;

          default: state <= E_IDLE;
        endcase
      end
    end
  end

  // walker answers: a chain read's entries as they pass the read port, a walker cancel with its adjustment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
      answer       <= '0;
    end else begin
      answer_valid   <= !halted && !init_busy
                     && ((state == E_TABLES && item.kind == W_CHAINS && table_step >= 3'd2)
                      || (adj_push && adj_in_ready && item.kind == W_WCANCEL));
      answer.walker  <= item.qty[0];
      answer.outcome <= walker_outcome_e'(item.kind == W_CHAINS ? WA_CHAIN : answer_outcome);
      answer.chain   <= item.kind == W_CHAINS ? chain_step : {1'b0, node_state == NODE_JOURNAL};
      answer.head    <= item.kind == W_CHAINS ? chain_read.head : 20'd0;
      answer.tail    <= item.kind == W_CHAINS ? chain_read.tail : 20'd0;
    end
  end

  // Kill marks follow item order, and the table is cleared with the other tables after reset. It has one read
  // port, because a walker cancel uses the mark only after it has found its node's session to be the item's.
  assign node_kill = kill_table[slot_data[S_W1][7:2]];

  always_comb begin
    kill_we    = init_busy;
    kill_waddr = init_index[5:0];
    kill_wdata = '0;
    if (!init_busy && !halted && state == E_IDLE && work_out_valid) begin
      kill_waddr = work_head.session;
      kill_wdata = {1'b1, work_head.qty[2:0]};
      if (work_head.kind == W_BARRIER && fix_valid == '0) kill_we = 1'b1;
      if (work_head.kind == W_INSERT || work_head.kind == W_CANCEL || work_head.kind == W_JOURNAL) begin
        kill_we    = 1'b1;
        kill_wdata = '0;
      end
    end
  end

  // engine outputs
  assign work_pop = !halted && !init_busy && state == E_IDLE && work_out_valid
                    && !(work_head.kind == W_BARRIER && fix_valid != '0);
  assign head_node_ok = work_head.node != 20'd0 && work_head.node <= node_limit && work_head.tag[1:0] == 2'(LANE);
  assign finish    = !halted && !init_busy && state == E_FINISH && (!fin_record || rec_ready)
                     && (adj_sent || adj_in_ready) && (!do_free || free_in_ready);
  assign early     = !halted && !init_busy && wc_early && state != E_FINISH && (!fin_record || rec_ready) && adj_in_ready;
  assign rec_valid = !halted && !init_busy && (state == E_EMIT
                                               || (state == E_FINISH && fin_record && (adj_sent || adj_in_ready)
                                                   && (!do_free || free_in_ready))
                                               || (wc_early && state != E_FINISH && fin_record && adj_in_ready));
  assign rec_data  = emit_record;
  assign adj_push  = (finish && !adj_sent) || early;
  assign free_push = (state == E_FREE && !halted && !init_busy) || (finish && do_free);

  always_comb begin
    req_push     = 1'b0;
    write_push   = 1'b0;
    req_in       = '0;
    cache_we     = 1'b0;
    cache_windex = write_entry;
    cache_wdata  = store_data;
    if (rsp_read && !entry_drop[rsp_entry]) begin
      cache_we     = 1'b1;
      cache_windex = rsp_entry;
    end
    if (fix_done) begin
      req_push = 1'b1;
      req_in   = {1'b1, fix_addr[rsp_fix_sel], store_data, req_live, 4'd0};
    end
    if (!halted && !init_busy && req_room && !rsp_read) begin
      if (read_push) begin
        req_push = 1'b1;
        req_in   = {1'b0, lookup_addr, 64'd0, req_live, victim_index};
      end
      if ((state == E_WRITE || (state == E_INS_2 && fetch_done)) && lookup_phase == 2'd3) begin
        write_push = 1'b1;
        req_push   = 1'b1;
        req_in     = {1'b1, lookup_addr, store_data, req_live, 4'd0};
        cache_we   = 1'b1;
      end
    end
  end

  assign read_push  = lookup_act && !lookup_hit && !lookup_wonly;
  assign lookup_act = !halted && !init_busy && (state != E_WRITE || lookup_hint) && lookup_phase == 2'd2 && !rsp_read
                      && !fix_block && (lookup_hit || (victim_found && (lookup_wonly || req_room)));
  assign hint_drop  = !halted && !init_busy && lookup_phase == 2'd2 && !rsp_read && !lookup_act && lookup_hint;

  // pro-rata shares
  // one lot below the total always goes to the head node, as in a chase, so it takes no pass
  assign head_prorata   = PRORATA && work_head.kind == W_CHASE && work_head.qty != 16'd1
                          && (work_head.node[19:4] != 16'd0 || work_head.qty < {work_head.node[3:0], work_head.tag});
  assign share_start    = work_pop && head_prorata;
  assign pass_at_tail   = item.node == pass_tail;
  assign pass_last      = pass_left == 16'd1;
  assign share_in       = !halted && !init_busy && state == E_PR_2 && fetch_done && !pass_second && share_ready;
  assign prefetch_busy  = slot_state[S_QNEXT] == SL_NEED || slot_state[S_CPREV] == SL_NEED
                          || (lookup_phase != 2'd0 && !lookup_hint);
  assign queue_unlinked = {node_qprev == 20'd0 ? node_qnext : queue_entry[39:20],
                           node_qnext == 20'd0 ? node_qprev : queue_entry[19:0]};

  if (PRORATA) begin : g_share
    mce_lane_share u_share (
      .clk, .rst_n,
      .start (share_start), .total ({work_head.node, work_head.tag}), .ready (share_ready),
      .in_valid (share_in), .quantity (item.qty), .size (slot_data[S_W1][23:8]),
      .out_valid (share_valid), .share (share_value)
    );
  end else begin : g_no_share
    assign share_ready = 1'b0;
    assign share_valid = 1'b0;
    assign share_value = '0;
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_share;
    assign unused_share = ^{share_start, share_in};
    /* verilator lint_on UNUSEDSIGNAL */
  end

  // table writes are registered on their way to the block rams, and no table is read within two cycles of a
  // write to it
  logic        queue_we_next, chain_we_next;
  logic [11:0] queue_waddr_next;
  logic [39:0] queue_wdata_next;
  logic [8:0]  chain_waddr_next;
  logic [59:0] chain_wdata_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_we    <= 1'b0;
      queue_waddr <= '0;
      queue_wdata <= '0;
      chain_we    <= 1'b0;
      chain_waddr <= '0;
      chain_wdata <= '0;
    end else begin
      queue_we    <= queue_we_next;
      queue_waddr <= queue_waddr_next;
      queue_wdata <= queue_wdata_next;
      chain_we    <= chain_we_next;
      chain_waddr <= chain_waddr_next;
      chain_wdata <= chain_wdata_next;
    end
  end

  // table ports
  always_comb begin
    queue_raddr = work_pop ? work_head.level : item.level;
    chain_raddr = {1'b0, table_session, item.kind == W_INSERT ? chain_pick : chain_hit[1:0]};
    if (state == E_TABLES && table_step <= 3'd3) chain_raddr = {1'b0, table_session, table_step[1:0]};
    if (state == E_TABLES && table_step == 3'd4) chain_raddr = {3'b100, table_session};
    if (item.kind == W_WCANCEL) chain_raddr = {3'b100, item.session};
    if (work_pop) chain_raddr = {1'b0, work_head.session, 2'd0};

    queue_we_next    = 1'b0;
    queue_waddr_next = item.level;
    queue_wdata_next = '0;
    chain_we_next    = 1'b0;
    chain_waddr_next = '0;
    chain_wdata_next = '0;

    if (init_busy) begin
      queue_we_next    = 1'b1;
      queue_waddr_next = init_index;
      chain_we_next    = 1'b1;
      chain_waddr_next = init_index[8:0];
    end else if (!halted) begin
      case (state)
        // the compute states wait for their words, and only the write enables wait with them
        E_INS_2: begin
          queue_we_next    = fetch_done;
          queue_wdata_next = {queue_entry[39:20] == 20'd0 ? item.node : queue_entry[39:20], item.node};
          chain_we_next    = fetch_done;
          chain_waddr_next = {1'b0, table_session, chain_pick};
          chain_wdata_next = {chain_read.head == 20'd0 ? item.node : chain_read.head,
                         item.node, chain_length};
        end
        E_CH_6: begin
          queue_we_next    = fetch_done;
          queue_wdata_next = pass_prorata ? queue_unlinked
                                          : {node_qnext, node_qnext == 20'd0 ? 20'd0 : queue_entry[19:0]};
          chain_we_next    = fetch_done && !kill_node && chain_hit[2];
          chain_waddr_next = {1'b0, table_session, chain_hit[1:0]};
          chain_wdata_next = chain_after;
        end
        E_CX_3: begin
          queue_we_next    = fetch_done;
          queue_wdata_next = {node_qprev == 20'd0 ? node_qnext : queue_entry[39:20],
                         node_qnext == 20'd0 ? node_qprev : queue_entry[19:0]};
          chain_we_next    = fetch_done && chain_hit[2];
          chain_waddr_next = {1'b0, table_session, chain_hit[1:0]};
          chain_wdata_next = chain_after;
        end
        E_WC_3: begin
          queue_we_next    = fetch_done && node_state != NODE_FILLED;
          queue_wdata_next = {node_qprev == 20'd0 ? node_qnext : queue_entry[39:20],
                         node_qnext == 20'd0 ? node_qprev : queue_entry[19:0]};
        end
        E_TABLES: begin
          chain_we_next    = item.kind == W_CHAINS && table_step >= 3'd2;
          chain_waddr_next = {1'b0, table_session, chain_step};
        end
        E_WC_6: begin
          chain_we_next    = fetch_done;
          chain_waddr_next = {3'b100, table_session};
          chain_wdata_next = {journal_entry[39:20] == 20'd0 ? item.node : journal_entry[39:20], item.node, 20'd0};
        end
        E_JR_1: begin
          chain_we_next    = journal_entry[39:20] == 20'd0;
          chain_waddr_next = {3'b100, table_session};
          chain_wdata_next = '0;
        end
        default: ;
      endcase
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{work_in, work_room, hint_count, req_in_ready, track_out_valid, track_count, free_wait[14:0],
                    free_count, adj_count};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
