module mce_walker #(
  parameter bit WALKER = 1'b0
) (
  input  logic clk,
  input  logic rst_n,

  input  logic       start_valid,
  output logic       start_ready,
  input  logic [5:0] start_session,

  output logic       busy,
  output logic [5:0] session,

  output logic        done_valid,
  input  logic        done_ready,
  output logic [31:0] done_cancelled,
  output logic [31:0] done_traded,

  output logic [3:0] wc_valid,
  input  logic [3:0] wc_ready,
  output mce_pkg::walker_cancel_t [3:0] wc,

  input  logic [3:0] wa_valid,
  input  mce_pkg::walker_answer_t [3:0] wa,

  output logic        sram_req_valid,
  input  logic        sram_req_ready,
  output logic        sram_req_write,
  output logic [20:0] sram_req_addr,
  output logic [63:0] sram_req_wdata,
  output logic        sram_req_live,
  input  logic        sram_rsp_valid,
  input  logic        sram_rsp_write,
  input  logic [63:0] sram_rsp_rdata,
  input  logic        sram_rsp_corrected,
  input  logic        sram_rsp_uncorrectable,

  output logic [2:0]  faults,
  output logic        quarantine,
  output logic [19:0] quarantine_node
);

  import mce_pkg::*;

  localparam int CHAINS = 16;
  localparam int QUEUE  = 8;

  // chain modes
  localparam logic [1:0] M_IDLE     = 2'd0;
  localparam logic [1:0] M_FORWARD  = 2'd1;
  localparam logic [1:0] M_BACKWARD = 2'd2;

  // chains, chain c in lane c / 4
  logic [CHAINS-1:0][1:0] mode;
  logic [CHAINS-1:0]      inflight;
  logic [CHAINS-1:0]      entry_seen;
  logic [3:0][19:0]       lane_cursor, lane_limit;

  logic walk_start;
  assign walk_start  = start_valid && start_ready;
  assign start_ready = !busy;

  // walker cancels waiting for their lane
  logic [3:0]       queue_push;
  logic [43:0]      queue_in;
  logic [3:0]       queue_pop;
  logic [3:0]       queue_valid;
  logic [3:0][43:0] queue_out;
  logic [3:0][3:0]  queue_count;

  // per lane
  logic [3:0]      chains_pending;
  logic [3:0][2:0] reads;
  logic [3:0][3:0] unanswered;
  logic [3:0]      lane_room;

  // answers of this walker
  logic [3:0] answered, took_entry, took_cancel, took_trade, took_fault;

  // next read and the response in hand
  logic        pick_any;
  logic [3:0]  pick, pick_next;
  logic        req_load;
  logic        rsp_valid_q;
  logic        rsp_bad_q;
  logic [63:0] rsp_data_q;
  logic [3:0]  rsp_chain_q;
  logic [19:0] read_node;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    mce_fifo #(.WIDTH(44), .DEPTH(QUEUE)) u_queue (
      .clk, .rst_n,
      .in_valid (queue_push[k]), .in_ready (), .in_data (queue_in),
      .out_valid (queue_valid[k]), .out_ready (queue_pop[k]), .out_data (queue_out[k]),
      .count (queue_count[k])
    );

    // the chain read goes first
    assign wc[k]        = chains_pending[k] ? {2'b10 | 2'(WALKER), 44'd0, session}
                                            : {2'b00 | 2'(WALKER), queue_out[k], session};
    assign wc_valid[k]  = busy && (chains_pending[k] || queue_valid[k]);
    assign queue_pop[k] = busy && !chains_pending[k] && queue_valid[k] && wc_ready[k];

    assign answered[k]    = busy && wa_valid[k] && wa[k].walker == WALKER;
    assign took_entry[k]  = answered[k] && wa[k].outcome == WA_CHAIN;
    // a node traded in part since the barrier is journalled and has its remainder cancelled, so it counts twice
  assign took_cancel[k] = answered[k] && (wa[k].outcome == WA_CANCELLED || (wa[k].outcome == WA_JOURNAL && wa[k].chain[0]));
    assign took_trade[k]  = answered[k] && wa[k].outcome == WA_JOURNAL;
    assign took_fault[k]  = answered[k] && wa[k].outcome == WA_FAULT;

    // a read is issued only while the lane's queue has a place for it and for its reads already in flight
    assign lane_room[k] = 4'(queue_count[k]) + 4'(reads[k]) < 4'(QUEUE);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        chains_pending[k] <= 1'b0;
        reads[k]          <= '0;
        unanswered[k]     <= '0;
      end else begin
        if (walk_start) chains_pending[k] <= 1'b1;
        else if (wc_valid[k] && wc_ready[k]) chains_pending[k] <= 1'b0;
        reads[k]      <= reads[k] + 3'(req_load && pick[3:2] == 2'(k)) - 3'(rsp_valid_q && rsp_chain_q[3:2] == 2'(k));
        unanswered[k] <= unanswered[k] + 4'(queue_pop[k]) - 4'(answered[k] && !took_entry[k]);
      end
    end
  end

  // next read, round robin over the chains
  // the first ready chain at or after pick_next, else the first ready chain
  logic [CHAINS-1:0] read_ok, read_late;

  always_comb begin
    for (int c = 0; c < CHAINS; c++) read_ok[c] = mode[c] != M_IDLE && !inflight[c] && lane_room[c / 4];
    read_late = read_ok & ~((CHAINS'(1) << pick_next) - 1'b1);
    pick_any  = read_ok != '0;
    pick      = pick_next;
    for (int c = CHAINS - 1; c >= 0; c--) begin
      if (read_late[c]) pick = 4'(c);
      else if (read_late == '0 && read_ok[c]) pick = 4'(c);
    end
  end

  assign req_load = busy && pick_any && (!sram_req_valid || sram_req_ready);

  logic [3:0] req_chain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_req_valid <= 1'b0;
      sram_req_addr  <= '0;
      req_chain      <= '0;
      pick_next      <= '0;
    end else begin
      if (sram_req_ready) sram_req_valid <= 1'b0;
      if (req_load) begin
        sram_req_valid <= 1'b1;
        sram_req_addr  <= {lane_cursor[pick[3:2]], 1'b0};
        req_chain      <= pick;
        pick_next      <= pick + 4'd1;
      end
    end
  end

  // no live operation ever waits on a chain word, so every read is of the walker class
  assign sram_req_write = 1'b0;
  assign sram_req_wdata = '0;
  assign sram_req_live  = 1'b0;

  // responses come back in request order, and the node read travels with its chain
  logic        track_valid;
  logic [23:0] track_out;
  logic [4:0]  track_count;

  mce_fifo #(.WIDTH(24), .DEPTH(16)) u_track (
    .clk, .rst_n,
    .in_valid (sram_req_valid && sram_req_ready), .in_ready (), .in_data ({req_chain, sram_req_addr[20:1]}),
    .out_valid (track_valid), .out_ready (sram_rsp_valid), .out_data (track_out),
    .count (track_count)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
      rsp_bad_q   <= 1'b0;
      rsp_data_q  <= '0;
      rsp_chain_q <= '0;
      read_node   <= '0;
    end else begin
      rsp_valid_q <= sram_rsp_valid;
      rsp_bad_q   <= sram_rsp_uncorrectable;
      rsp_data_q  <= sram_rsp_rdata;
      {rsp_chain_q, read_node} <= track_out;
    end
  end

  assign queue_in = {read_node, rsp_data_q[23:0]};

  always_comb begin
    queue_push = '0;
    if (rsp_valid_q && !rsp_bad_q) queue_push[rsp_chain_q[3:2]] = 1'b1;
  end

  assign quarantine      = rsp_valid_q && rsp_bad_q;
  assign quarantine_node = read_node;

  // An uncorrectable read stops the forward chase, and the chain is finished backwards from its tail up to the
  // bad node, which the limit then holds in place of the tail. A second bad word on the way back ends the chain.
  logic [1:0]  rsp_mode, next_mode;
  logic [19:0] rsp_limit, next_cursor, next_limit;
  logic [19:0] word_prev, word_next;

  assign word_prev = rsp_data_q[63:44];
  assign word_next = rsp_data_q[43:24];
  assign rsp_mode  = mode[rsp_chain_q];
  assign rsp_limit = lane_limit[rsp_chain_q[3:2]];

  always_comb begin
    next_mode   = M_IDLE;
    next_cursor = word_next;
    next_limit  = rsp_limit;
    if (rsp_bad_q) begin
      if (rsp_mode == M_FORWARD && read_node != rsp_limit) begin
        next_mode   = M_BACKWARD;
        next_cursor = rsp_limit;
        next_limit  = read_node;
      end
    end else if (rsp_mode == M_FORWARD) begin
      if (read_node != rsp_limit && word_next != 20'd0) next_mode = M_FORWARD;
    end else begin
      next_cursor = word_prev;
      if (word_prev != rsp_limit && word_prev != 20'd0) next_mode = M_BACKWARD;
    end
  end

  // The cursor and the limit of each chain are kept in a small memory per lane, written from the lane's chain
  // entry or from the response. Both never meet, because a lane's four entries come on consecutive cycles and
  // a read of one of its chains takes longer than that to return.
  for (genvar k = 0; k < 4; k++) begin : g_memory
    logic        chain_we;
    logic [1:0]  chain_waddr;
    logic [19:0] cursor_wdata, limit_wdata;
    logic [19:0] cursor_memory [4];
    logic [19:0] limit_memory [4];

    assign chain_we     = took_entry[k] || (rsp_valid_q && rsp_chain_q[3:2] == 2'(k));
    assign chain_waddr  = took_entry[k] ? wa[k].chain : rsp_chain_q[1:0];
    assign cursor_wdata = took_entry[k] ? wa[k].head : next_cursor;
    assign limit_wdata  = took_entry[k] ? wa[k].tail : next_limit;

    always_ff @(posedge clk) begin
      if (chain_we) begin
        cursor_memory[chain_waddr] <= cursor_wdata;
        limit_memory[chain_waddr]  <= limit_wdata;
      end
    end

    assign lane_cursor[k] = cursor_memory[pick[1:0]];
    assign lane_limit[k]  = limit_memory[rsp_chain_q[1:0]];
  end

  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    logic entry_here, rsp_here;

    assign entry_here = took_entry[c / 4] && wa[c / 4].chain == 2'(c % 4);
    assign rsp_here   = rsp_valid_q && rsp_chain_q == 4'(c);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mode[c]       <= M_IDLE;
        inflight[c]   <= 1'b0;
        entry_seen[c] <= 1'b0;
      end else begin
        if (walk_start) entry_seen[c] <= 1'b0;
        if (req_load && pick == 4'(c)) inflight[c] <= 1'b1;
        if (entry_here) begin
          entry_seen[c] <= 1'b1;
          mode[c]       <= wa[c / 4].head != 20'd0 ? M_FORWARD : M_IDLE;
        end else if (rsp_here) begin
          inflight[c] <= 1'b0;
          mode[c]     <= next_mode;
        end
      end
    end
  end

  // counts, wide enough for every node of the bank
  logic [20:0] cancelled, traded;
  logic [2:0]  cancel_sum, trade_sum, fault_sum;

  always_comb begin
    cancel_sum = '0;
    trade_sum  = '0;
    fault_sum  = '0;
    for (int k = 0; k < 4; k++) begin
      cancel_sum = cancel_sum + 3'(took_cancel[k]);
      trade_sum  = trade_sum + 3'(took_trade[k]);
      fault_sum  = fault_sum + 3'(took_fault[k]);
    end
  end

  assign faults         = fault_sum;
  assign done_cancelled = 32'(cancelled);
  assign done_traded    = 32'(traded);

  // walk end
  logic lanes_quiet;
  logic walk_end;

  always_comb begin
    lanes_quiet = 1'b1;
    for (int k = 0; k < 4; k++)
      if (unanswered[k] != '0 || queue_valid[k] || reads[k] != '0) lanes_quiet = 1'b0;
  end

  assign walk_end = busy && !done_valid && entry_seen == '1 && chains_pending == '0 && lanes_quiet
                 && mode == '0 && inflight == '0 && !sram_req_valid && !rsp_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      session    <= '0;
      done_valid <= 1'b0;
      cancelled  <= '0;
      traded     <= '0;
    end else begin
      if (walk_start) begin
        busy    <= 1'b1;
        session <= start_session;
      end

      // no answer is taken while idle, so the counts clear at the start
      cancelled <= walk_start ? '0 : cancelled + 21'(cancel_sum);
      traded    <= walk_start ? '0 : traded + 21'(trade_sum);

      // held until the core takes the counts
      if (walk_end) done_valid <= 1'b1;
      if (done_valid && done_ready) begin
        done_valid <= 1'b0;
        busy       <= 1'b0;
      end
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{sram_rsp_write, sram_rsp_corrected, track_valid, track_count};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
