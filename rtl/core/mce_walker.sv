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

  typedef enum logic [1:0] {
    M_IDLE,
    M_FORWARD,
    M_BACKWARD
  } mode_e;

  // chains, four in each lane, chain c in lane c / 4
  mode_e [CHAINS-1:0]       mode;
  logic  [CHAINS-1:0][19:0] cursor;
  logic  [CHAINS-1:0][19:0] limit;
  logic  [CHAINS-1:0]       inflight;
  logic  [CHAINS-1:0]       entry_seen;

  // per lane
  logic [3:0]      chains_pending;
  logic [3:0][2:0] reads;
  logic [3:0][3:0] unanswered;

  logic [31:0] cancelled, traded;

  // walker cancels waiting for their lane
  logic [3:0]       queue_push;
  logic [43:0]      queue_in;
  logic [3:0]       queue_pop;
  logic [3:0]       queue_valid;
  logic [3:0][43:0] queue_out;
  logic [3:0][3:0]  queue_count;

  for (genvar k = 0; k < 4; k++) begin : g_queue
    mce_fifo #(.WIDTH(44), .DEPTH(QUEUE)) u_queue (
      .clk, .rst_n,
      .in_valid (queue_push[k]), .in_ready (), .in_data (queue_in),
      .out_valid (queue_valid[k]), .out_ready (queue_pop[k]), .out_data (queue_out[k]),
      .count (queue_count[k])
    );
  end

  // lane requests, the chain read first
  for (genvar k = 0; k < 4; k++) begin : g_request
    assign wc[k]        = chains_pending[k] ? {2'b10 | 2'(WALKER), 44'd0, session}
                                            : {2'b00 | 2'(WALKER), queue_out[k], session};
    assign wc_valid[k]  = busy && (chains_pending[k] || queue_valid[k]);
    assign queue_pop[k] = busy && !chains_pending[k] && queue_valid[k] && wc_ready[k];
  end

  // next read, round robin over the chains, while the chain's lane has a queue place for it
  logic [CHAINS-1:0] read_ok;
  logic              pick_any;
  logic [3:0]        pick, pick_next;
  logic              req_load;
  logic [3:0]        req_chain;

  always_comb begin
    for (int c = 0; c < CHAINS; c++)
      read_ok[c] = mode[c] != M_IDLE && !inflight[c] && 4'(queue_count[c / 4]) + 4'(reads[c / 4]) < 4'(QUEUE);
    pick_any = 1'b0;
    pick     = pick_next;
    for (int i = CHAINS - 1; i >= 0; i--) begin
      if (read_ok[4'(pick_next + 4'(i))]) begin
        pick_any = 1'b1;
        pick     = 4'(pick_next + 4'(i));
      end
    end
  end

  assign req_load = busy && pick_any && (!sram_req_valid || sram_req_ready);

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
        sram_req_addr  <= {cursor[pick], 1'b0};
        req_chain      <= pick;
        pick_next      <= pick + 4'd1;
      end
    end
  end

  // Walker reads only, and no live operation ever waits on a chain word, so every request is of the walker class.
  assign sram_req_write = 1'b0;
  assign sram_req_wdata = '0;
  assign sram_req_live  = 1'b0;

  // responses come back in request order
  logic       track_valid;
  logic [3:0] track_chain;
  logic [4:0] track_count;

  mce_fifo #(.WIDTH(4), .DEPTH(16)) u_track (
    .clk, .rst_n,
    .in_valid (sram_req_valid && sram_req_ready), .in_ready (), .in_data (req_chain),
    .out_valid (track_valid), .out_ready (sram_rsp_valid), .out_data (track_chain),
    .count (track_count)
  );

  logic        rsp_valid_q;
  logic        rsp_bad_q;
  logic [63:0] rsp_data_q;
  logic [3:0]  rsp_chain_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
      rsp_bad_q   <= 1'b0;
      rsp_data_q  <= '0;
      rsp_chain_q <= '0;
    end else begin
      rsp_valid_q <= sram_rsp_valid;
      rsp_bad_q   <= sram_rsp_uncorrectable;
      rsp_data_q  <= sram_rsp_rdata;
      rsp_chain_q <= track_chain;
    end
  end

  // chain word fields
  logic [19:0] word_prev, word_next, read_node;
  logic [1:0]  rsp_lane;

  assign word_prev = rsp_data_q[63:44];
  assign word_next = rsp_data_q[43:24];
  assign read_node = cursor[rsp_chain_q];
  assign rsp_lane  = rsp_chain_q[3:2];
  assign queue_in  = {read_node, rsp_data_q[23:0]};

  always_comb begin
    queue_push = '0;
    if (rsp_valid_q && !rsp_bad_q) queue_push[rsp_lane] = 1'b1;
  end

  assign quarantine      = rsp_valid_q && rsp_bad_q;
  assign quarantine_node = read_node;

  // answers of this walker
  logic [3:0]       answered, took_entry, took_cancel, took_trade, took_fault;
  logic [3:0][3:0]  entry_chain;
  logic [3:0][19:0] entry_head, entry_tail;
  logic [2:0]       cancel_sum, trade_sum, fault_sum;

  for (genvar k = 0; k < 4; k++) begin : g_answer
    assign answered[k]    = busy && wa_valid[k] && wa[k].walker == WALKER;
    assign took_entry[k]  = answered[k] && wa[k].outcome == WA_CHAIN;
    assign took_cancel[k] = answered[k] && wa[k].outcome == WA_CANCELLED;
    assign took_trade[k]  = answered[k] && wa[k].outcome == WA_JOURNAL;
    assign took_fault[k]  = answered[k] && wa[k].outcome == WA_FAULT;
    assign entry_chain[k] = {2'(k), wa[k].chain};
    assign entry_head[k]  = wa[k].head;
    assign entry_tail[k]  = wa[k].tail;
  end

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

  assign faults = fault_sum;

  // walk end
  logic walk_end;
  logic lanes_quiet;

  always_comb begin
    lanes_quiet = 1'b1;
    for (int k = 0; k < 4; k++)
      if (unanswered[k] != '0 || queue_valid[k] || reads[k] != '0) lanes_quiet = 1'b0;
  end

  assign walk_end    = busy && !done_valid && entry_seen == '1 && chains_pending == '0 && lanes_quiet
                    && inflight == '0 && !sram_req_valid && !rsp_valid_q;
  assign start_ready = !busy;

  assign done_cancelled = cancelled;
  assign done_traded    = traded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy           <= 1'b0;
      session        <= '0;
      done_valid     <= 1'b0;
      mode           <= '0;
      cursor         <= '0;
      limit          <= '0;
      inflight       <= '0;
      entry_seen     <= '0;
      chains_pending <= '0;
      reads          <= '0;
      unanswered     <= '0;
      cancelled      <= '0;
      traded         <= '0;
    end else begin

      // walk start
      if (start_valid && start_ready) begin
        busy           <= 1'b1;
        session        <= start_session;
        mode           <= '0;
        entry_seen     <= '0;
        chains_pending <= '1;
      end

      // lane handshakes
      for (int k = 0; k < 4; k++) begin
        if (wc_valid[k] && wc_ready[k]) begin
          if (chains_pending[k]) chains_pending[k] <= 1'b0;
        end
        unanswered[k] <= unanswered[k] + 4'(queue_pop[k]) - 4'(answered[k] && !took_entry[k]);
      end

      // chain entries
      for (int k = 0; k < 4; k++) begin
        if (took_entry[k]) begin
          entry_seen[entry_chain[k]] <= 1'b1;
          if (entry_head[k] != 20'd0) begin
            mode[entry_chain[k]]   <= M_FORWARD;
            cursor[entry_chain[k]] <= entry_head[k];
            limit[entry_chain[k]]  <= entry_tail[k];
          end
        end
      end
      // no answer is taken while idle, so the counts clear at the start
      cancelled <= (start_valid && start_ready) ? '0 : cancelled + 32'(cancel_sum);
      traded    <= (start_valid && start_ready) ? '0 : traded + 32'(trade_sum);

      // reads issued and returned
      for (int k = 0; k < 4; k++)
        reads[k] <= reads[k] + 3'(req_load && pick[3:2] == 2'(k)) - 3'(rsp_valid_q && rsp_lane == 2'(k));
      if (req_load) inflight[pick] <= 1'b1;

      // A read that returns uncorrectable stops the forward chase, which is finished backwards from the tail
      // up to the bad node. The bad node stays where it is, and a second bad word on the way back ends the chain.
      if (rsp_valid_q) begin
        inflight[rsp_chain_q] <= 1'b0;
        if (rsp_bad_q) begin
          if (mode[rsp_chain_q] == M_FORWARD && read_node != limit[rsp_chain_q]) begin
            mode[rsp_chain_q]   <= M_BACKWARD;
            cursor[rsp_chain_q] <= limit[rsp_chain_q];
            limit[rsp_chain_q]  <= read_node;
          end else begin
            mode[rsp_chain_q] <= M_IDLE;
          end
        end else if (mode[rsp_chain_q] == M_FORWARD) begin
          cursor[rsp_chain_q] <= word_next;
          if (read_node == limit[rsp_chain_q] || word_next == 20'd0) mode[rsp_chain_q] <= M_IDLE;
        end else begin
          cursor[rsp_chain_q] <= word_prev;
          if (word_prev == limit[rsp_chain_q] || word_prev == 20'd0) mode[rsp_chain_q] <= M_IDLE;
        end
      end

      // walk end, held until the core takes the counts
      if (walk_end) done_valid <= 1'b1;
      if (done_valid && done_ready) begin
        done_valid <= 1'b0;
        busy       <= 1'b0;
      end
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{sram_rsp_write, sram_rsp_corrected, track_valid, track_count, queue_count};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
