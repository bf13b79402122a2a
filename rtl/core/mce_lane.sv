module mce_lane #(
  parameter logic [7:0] VARIANT = "A",
  parameter int LANE = 0
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [3:0] req_valid,
  output logic [3:0] req_ready,
  input  mce_pkg::lane_wire_t [3:0] req,
  output logic [3:0] barrier_ack,

  input  logic wc_valid,
  (* keep *) output logic wc_ready,
  input  mce_pkg::walker_cancel_t wc,
  output logic wa_valid,
  output mce_pkg::walker_answer_t wa,

  output logic [3:0] rep_valid,
  input  logic [3:0] rep_ready,
  output mce_pkg::record_t [3:0] rep_data,

  output logic md_valid,
  input  logic md_ready,
  output mce_pkg::level_update_t md_data,

  input  logic alloc_valid,
  output logic alloc_ready,
  input  logic [19:0] alloc_node,
  input  logic [11:0] alloc_tag,

  output logic free_valid,
  input  logic free_ready,
  output logic [19:0] free_node,
  output logic [11:0] free_tag,

  output logic sram_req_valid,
  input  logic sram_req_ready,
  output logic sram_req_write,
  output logic [20:0] sram_req_addr,
  output logic [63:0] sram_req_wdata,
  output logic sram_req_live,
  input  logic sram_rsp_valid,
  input  logic sram_rsp_write,
  input  logic [63:0] sram_rsp_rdata,
  input  logic sram_rsp_corrected,
  input  logic sram_rsp_uncorrectable,

  input  logic reg_valid,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata
);

  import mce_pkg::*;

  // geometry
  localparam int IB     = (VARIANT == "B") ? 4 : 6;
  localparam int XB     = (VARIANT == "B") ? 7 : 5;
  localparam int L      = 1 << XB;
  localparam int WB     = IB + 1;
  localparam int NINST  = 1 << IB;
  localparam int NWORD  = 1 << WB;
  localparam int ITEM_W = 124;
  localparam int ADJ_W  = 35;
  localparam int REP_DEPTH  = 16;
  localparam int WORK_DEPTH = 512;
  // every cancel and walker cancel of an instrument can be queued at once
  localparam int HOLD_W     = $clog2(WORK_DEPTH) + 1;
  // the 128-level bitmaps are distributed ram, read in stage 1 and written in stage 2
  localparam bit LUT_BITMAP = L > 32;
  localparam int ROWS = L / 32;

  typedef enum logic [3:0] {
    K_NONE, K_NEW, K_CANCEL, K_BARRIER, K_JOURNAL, K_WCANCEL, K_ADJ,
    K_TAKE, K_FINAL, K_BAND0, K_BAND1, K_MD, K_CHAINS
  } kind_e;

  typedef struct packed {
    kind_e       kind;
    logic [1:0]  port;
    logic [5:0]  session;
    logic [5:0]  instr;
    logic        side;
    logic        ioc;
    logic [15:0] price;
    logic [15:0] qty;
    logic [11:0] level;
    logic        walker;
    logic        waiting;
    logic        parked;
  } op_t;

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

  // testbench hooks, kept in the gate-level netlist
  (* keep *) logic       trace_admit_valid;
  (* keep *) logic [1:0] trace_admit_port;
  (* keep *) logic       trace_admit_held;
  (* keep *) logic       trace_resume_valid;
  (* keep *) logic       trace_resume_parked;
  (* keep *) logic [1:0] trace_resume_port;
  (* keep *) logic        trace_walker_valid;
  (* keep *) logic [31:0] trace_walker_order;

  // table initialisation after reset
  logic        init_busy;
  logic [11:0] init_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy  <= 1'b1;
      init_index <= '0;
    end else if (init_busy) begin
      init_index <= init_index + 12'd1;
      if (init_index == 12'hFFF) init_busy <= 1'b0;
    end
  end

  // pipeline registers
  logic s0_valid, s1_valid, s2_valid;
  logic s0_squash, s1_squash, s2_squash;
  op_t  s0, s1, s2;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [WB-1:0] word_of(input logic [11:0] level);
    return level[11:XB];
  endfunction

  function automatic logic [XB-1:0] index_of(input logic [11:0] level);
    return level[XB-1:0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic has_level(input kind_e kind);
    return kind == K_NEW || kind == K_ADJ || kind == K_TAKE || kind == K_FINAL || kind == K_MD
        || kind == K_BAND0 || kind == K_BAND1;
  endfunction

  function automatic logic is_port_op(input kind_e kind);
    return kind == K_NEW || kind == K_CANCEL || kind == K_BARRIER || kind == K_JOURNAL;
  endfunction

  // an aggressor that starts in stage 2 sends younger port and walker ops back to their queues
  function automatic logic young_squashable(input kind_e kind);
    return is_port_op(kind) || kind == K_WCANCEL || kind == K_CHAINS;
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic gap_negative(input logic [15:0] count, input logic [15:0] target);
    logic [15:0] gap;
    gap = count - target;
    return gap[15];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic squash_young;

  // registers of this lane's instruments, answered two cycles after the request
  logic          reg_hit;
  logic          reg_hit_q, reg_mult_q;
  logic [31:0]   reg_early;
  logic [9:0]    reg_instrument;
  logic [IB-1:0] reg_instr;

  assign reg_instrument = reg_addr[11:2];
  assign reg_instr      = reg_instrument[IB+1:2];
  assign reg_hit = reg_valid && reg_addr[15:12] == 4'h1
                && reg_instrument < 10'(NINST * 4) && reg_instrument[1:0] == 2'(LANE);

  // level tables
  logic [31:0] commit_rdata;
  logic        commit_we;
  logic [11:0] commit_waddr;
  logic [31:0] commit_wdata;
  logic [11:0] queue_raddr;
  logic [39:0] queue_rdata;
  logic        queue_we;
  logic [11:0] queue_waddr;
  logic [39:0] queue_wdata;

  mce_lane_tables u_tables (
    .clk,
    .commit_raddr (s0.level), .commit_rdata,
    .commit_we, .commit_waddr, .commit_wdata,
    .queue_raddr, .queue_rdata, .queue_we, .queue_waddr, .queue_wdata
  );

  // Best-price bitmaps, read for the op's own side and for the opposite side. The distributed bitmaps keep
  // both sides of an instrument in one entry, read in stage 1 and written one group of four bits at a time.
  localparam int BITMAP_WE = LUT_BITMAP ? L / 2 : 1;
  localparam int BITMAP_DW = LUT_BITMAP ? 4 : L;

  logic [BITMAP_WE-1:0] bitmap_we;
  logic [WB-1:0]   bitmap_waddr;
  logic [BITMAP_DW-1:0] bitmap_wdata;
  logic [L-1:0]    bitmap_rdata, cross_rdata;
  logic [WB-1:0]   bitmap_raddr, cross_raddr;
  logic [L-1:0]    port_a_rdata, port_b_rdata, own_early, cross_early;

  always_comb begin
    if (LUT_BITMAP) begin
      bitmap_raddr = {s1.level[11:XB+1], 1'b0};
      cross_raddr  = {s1.level[11:XB+1], 1'b1};
    end else begin
      bitmap_raddr = word_of(s0.level);
      cross_raddr  = {s0.level[11:XB+1], ~s0.level[XB]};
    end
    bitmap_rdata = port_a_rdata;
    cross_rdata  = port_b_rdata;
  end

  mce_lane_bitmap #(.WIDTH(L), .DEPTH(NWORD), .OUTREG(!LUT_BITMAP), .ASYNC(LUT_BITMAP), .PAIRED(LUT_BITMAP)) u_bitmap (
    .clk, .we (bitmap_we), .waddr (bitmap_waddr), .wdata (bitmap_wdata),
    .raddr_a (bitmap_raddr), .rdata_a (port_a_rdata), .raddr_b (cross_raddr), .rdata_b (port_b_rdata),
    .early_a (own_early), .early_b (cross_early)
  );

  // dirty bits in rows of 32 levels, so a band move reads a side in L / 32 operations
  logic         dirty_we;
  logic [6:0]   dirty_waddr;
  logic [31:0]  dirty_wdata;
  logic [31:0]  dirty_rdata;

  mce_lane_ram #(.WIDTH(32), .DEPTH(128), .OUTREG(1'b1)) u_dirty_rows (
    .clk, .we (dirty_we), .waddr (dirty_waddr), .wdata (dirty_wdata),
    .raddr (s0.level[11:5]), .rdata (dirty_rdata)
  );

  // instrument settings
  logic [15:0] floor_mem [NINST];
  logic [15:0] multiplier_read;
  logic [HOLD_W-1:0] hold_mem [NINST];
  logic [NINST-1:0] enable;
  logic [NINST-1:0][1:0] band_status;

  // Forwarding of the last three commit results. The newest keeps its bitmap word and dirty row as they were
  // read, with the one bit that it changes applied by every reader, so the decision does not fan out to
  // every bit. The two older results are selected in stage 1.
  logic            fwd1_we, fwd2_we;
  logic [11:0]     fwd1_level, fwd2_level;
  logic [31:0]     fwd1_total, fwd2_total;
  logic [L-1:0]    fwd1_word, fwd2_word, fwd1_hot;
  logic [31:0]     fwd1_dirty, fwd2_dirty, fwd1_row_hot;
  logic            fwd1_nonzero, fwd1_changed, fwd1_md;
  logic [L-1:0]    fwd1_word_fixed;
  logic [31:0]     fwd1_dirty_fixed;
  logic            hit1_total, hit1_cross, hit_old_total, hit_old_cross;
  logic [31:0]     old_total;
  logic [L-1:0]    old_word, old_cross;
  logic [31:0]     old_dirty;

  always_comb begin
    for (int x = 0; x < L; x++) fwd1_word_fixed[x] = fwd1_hot[x] ? fwd1_nonzero : fwd1_word[x];
    for (int x = 0; x < 32; x++)
      fwd1_dirty_fixed[x] = fwd1_row_hot[x] ? (fwd1_changed || (fwd1_dirty[x] && !fwd1_md)) : fwd1_dirty[x];
  end

  // stage 1 results
  logic [15:0]  s1_floor;
  logic         s1_enable;
  logic [L-1:0] s2_mask;
  logic         s2_enable;
  logic         s2_in_band;
  logic [15:0]  s2_floor;
  logic [15:0]  s2_md_price;

  // aggressor walk
  typedef enum logic [1:0] {A_IDLE, A_SETUP, A_PICK, A_ISSUE} agg_phase_e;
  agg_phase_e   agg_phase;
  logic [L-1:0] agg_cands;
  logic [15:0]  agg_rem;
  logic         agg_stop;
  op_t          agg;
  logic [31:0]  agg_id;
  logic [15:0]  agg_floor;
  logic [15-XB:0] agg_floor_up;
  logic         agg_busy;

  assign agg_busy = agg_phase != A_IDLE;

  // Candidates stay in level index order, reversed for a sell, so the walk runs upwards from the position
  // of the best offset and wraps to position 0 once. Variant B loads them in that order already.
  logic [L-1:0]  walk_order;
  logic [XB-1:0] walk_first;
  // the positions from the start upwards, in variant B as groups above the start's, its group and offsets
  logic [L-1:0]  agg_start, agg_start_q;
  logic [L/16-1:0] start_above, start_group;
  logic [15:0]   start_low;

  always_comb begin
    for (int o = 0; o < L; o++) walk_order[o] = agg.side ? agg_cands[L - 1 - o] : agg_cands[o];
    walk_first = agg.side ? XB'(0) - agg_floor[XB-1:0] : agg_floor[XB-1:0];
    for (int x = 0; x < L; x++) agg_start[x] = LUT_BITMAP ? start_above[x / 16] || (start_group[x / 16] && start_low[x % 16])
                                                          : agg_start_q[x];
  end

  // holding registers of the inputs
  logic [3:0]       in_valid;
  lane_wire_t [3:0] in_wire;
  lane_req_t [3:0]  in_req;

  // the holding registers keep the crossing form, and its fields are read through the unpacking
  for (genvar p = 0; p < 4; p++) begin : g_unpack
    assign in_req[p] = lane_unpack(in_wire[p], 2'(LANE));
  end
  logic             wc_held_valid;
  walker_cancel_t   wc_held;
  logic             spare_valid, spare_ready;
  logic [1:0]       spare_count;
  logic [19:0]      spare_node;
  logic [11:0]      spare_tag;

  // Waiting queue. A crossing order that meets a hold is acknowledged, leaves its port queue and waits here
  // until no cancel holds its instrument. Every later operation that could meet it waits behind it: any new
  // order on an instrument with a waiting entry, and the port's cancels. The port's other new orders go on.
  // variant A has no block RAM to spare, so its queue is shallower and in distributed RAM
  localparam bit WAIT_BLOCK = VARIANT == "B";
  localparam int WAIT_DEPTH = WAIT_BLOCK ? 512 : 64;
  localparam int WAIT_W     = $clog2(WAIT_DEPTH) + 1;
  // with the overflow the queue's counts are bounded only by the nodes, each entry holding one of its own
  localparam int QW         = 21;

  // a cancel keeps its client reference in place of the price and quantity
  typedef struct packed {
    logic [1:0]  op;
    logic [5:0]  session;
    logic [5:0]  instr;
    logic        side;
    logic        ioc;
    logic [31:0] data;
    logic [31:0] id;
  } waiting_t;

  logic        waiting_push, waiting_pop, waiting_room, waiting_valid;
  waiting_t    waiting_in, waiting_head;
  logic [$bits(waiting_t)-1:0] waiting_bits;
  logic [WAIT_W-1:0] waiting_count;
  logic [3:0][QW-1:0] port_waiting;
  logic [QW-1:0] wait_mem [NINST];
  logic [2:0]  waiting_stage;
  logic        waiting_busy;
  logic        waiting_take;
  logic        head_free;
  logic        waiting_empty;
  logic        s2_port_waiting;
  logic [QW-1:0] waiting_pushes, waiting_pops;
  logic        queue_push, spill_go, send_back;

  // Overflow of the waiting queue, in SRAM nodes taken from the allocation FIFO. While it holds an entry,
  // every arrival joins it, and its entries return to the queue's tail in order as the queue drains.
  logic        spill_push, spill_ready, spill_busy, spill_out_valid, spill_take, spill_fault;
  logic        spill_prepare, spill_release, spill_room;
  logic [$bits(waiting_t)-1:0] spill_out;
  logic        spill_free_valid, spill_free_ready;
  logic [19:0] spill_free_node;
  logic [11:0] spill_free_tag;
  logic        spill_req_valid, spill_req_write, spill_rsp_valid;
  logic [20:0] spill_req_addr;
  logic [63:0] spill_req_wdata;
  logic [20:0] spill_count;
  logic        onchip_push;
  logic [$bits(waiting_t)-1:0] onchip_in;
  logic        spill_rsp_next, owner_room, spill_node_valid;

  // Barrier list. A marker of a port with entries waiting is parked with the queue's arrival count, and falls
  // due once every entry queued before it has left. Markers leave in order, and four ports have at most 64
  // barriers open, so the list cannot overflow.
  typedef struct packed {
    logic [5:0]        session;
    logic [2:0]        reason;
    logic [QW-1:0]     due;
  } parked_t;

  logic                park_push, park_pop, park_valid, park_room, park_due;
  logic                list_valid, head_valid, head_take;
  parked_t             park_in, park_head, list_head;
  op_t                 park_op;

  mce_fifo #(.WIDTH($bits(parked_t)), .DEPTH(64)) u_barriers (
    .clk, .rst_n,
    .in_valid (park_push), .in_ready (park_room), .in_data (park_in),
    .out_valid (list_valid), .out_ready (head_take), .out_data (list_head),
    .count ()
  );

  // The head marker is held in a register, so that its due count is compared from a flip-flop rather than
  // through the list's distributed RAM on the way to issue. A marker parked into an empty list reaches it
  // a cycle later. Whether any marker is parked is a flip-flop too, because stage 2 decides on it.
  assign head_take  = list_valid && (!head_valid || park_pop);
  assign park_due   = head_valid && park_head.due == waiting_pops;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      park_head  <= '0;
    end else if (head_take) begin
      head_valid <= 1'b1;
      park_head  <= list_head;
    end else if (park_pop) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) park_valid <= 1'b0;
    else        park_valid <= park_push || list_valid || (head_valid && !park_pop);
  end

`ifndef SYNTHESIS
  always @(posedge clk) if (park_push && !park_room) $error("barrier list overflow");
`endif

  assign waiting_head = waiting_t'(waiting_bits);

  // the overflow's entries reach the queue only while no arrival does
  assign onchip_push = waiting_push || spill_out_valid;
  assign onchip_in   = spill_out_valid ? spill_out : waiting_in;

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (waiting_push && spill_out_valid) $error("waiting queue pushed twice in one cycle");
    if (onchip_push && waiting_count == WAIT_W'(WAIT_DEPTH)) $error("waiting queue overflow");
  end
`endif

  mce_lane_fifo #(.WIDTH($bits(waiting_t)), .DEPTH(WAIT_DEPTH), .BLOCK(WAIT_BLOCK)) u_waiting (
    .clk, .rst_n,
    .in_valid (onchip_push), .in_ready (), .in_data (onchip_in),
    .out_valid (waiting_valid), .out_ready (waiting_pop), .out_data (waiting_bits),
    .count (waiting_count)
  );

  // A waiting new order issues once its instrument's hold count reads zero, and stage 2 checks again. Any
  // other waiting operation issues at once. Room is judged a cycle early, for at most one push a cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_free    <= 1'b0;
      waiting_room <= 1'b0;
      waiting_empty <= 1'b1;
      spill_prepare <= 1'b0;
      spill_release <= 1'b0;
      spill_room    <= 1'b0;
    end else begin
      head_free    <= waiting_head.op != LOP_NEW || hold_mem[waiting_head.instr[IB-1:0]] == '0;
      waiting_room <= waiting_count < WAIT_W'(WAIT_DEPTH - 1);
      waiting_empty <= waiting_count == '0 && !onchip_push && !park_valid && !park_push && !spill_busy
                       && !spill_push;
      spill_prepare <= waiting_count >= WAIT_W'(WAIT_DEPTH - 16);
      spill_room    <= waiting_count < WAIT_W'(WAIT_DEPTH - 8);
      spill_release <= waiting_count < WAIT_W'(WAIT_DEPTH / 2);
    end
  end


  // port and walker state
  logic [3:0]  port_busy;
  logic        wc_busy;
  logic [2:0]  wc_count;
  logic [1:0]  rr_next;
  logic [19:0] node_limit;

  // Barriers, per port. The port goes on behind its marker, and a later marker of the port moves the target
  // on, so the newest target covers every marker of the port that is not yet acknowledged.
  logic [3:0] [1:0]  bar_state;
  logic [3:0] [15:0] bar_target;
  logic [3:0] [4:0]  bar_count;
  logic [3:0]        bar_done;

  // band moves
  logic        band_pending, band_load, band_hold;

  // a pending band move holds the ports only once the waiting queue has drained
  assign band_hold = band_pending && waiting_empty;
  logic [NINST-1:0] band_wanted, band_lowest, band_pick_hot;
  logic [IB-1:0] band_pick;

  // the lowest instrument with a request, from one carry chain, registered one-hot and encoded when loaded
  always_comb begin
    band_lowest = band_wanted & (~band_wanted + 1'b1);
    band_pick   = '0;
    for (int i = 0; i < NINST; i++) band_pick = band_pick | (band_pick_hot[i] ? IB'(i) : '0);
  end
  logic [15:0] band_request [NINST];
  logic        band_active;
  logic [3:0]  band_step, band_index, band_row;
  logic        band_side;
  logic [5:0]  band_instr;
  logic [15:0] band_floor;
  logic        band_full0, band_dirty0, band_full1, band_dirty1;
  logic        band_done, band_last, band_row0, band_row1;
  logic [L/16-1:0] band_leaving;
  logic        band_invert;
  logic [1:0]  band_wait;
  logic [IB-1:0] band_instr_q;
  logic [15:0] band_floor_q;

  // a band move reads each side row by row, the bid side first
  assign band_index = band_active ? band_step : 4'd0;
  assign band_side  = band_index >= 4'(ROWS);
  assign band_row   = band_side ? band_index - 4'(ROWS) : band_index;

  // node engine
  logic              work_push;
  work_t             work_item;
  logic [$clog2(WORK_DEPTH):0] work_count;
  logic              adj_valid, adj_ready;
  logic [ADJ_W-1:0]  adj_bits;
  adj_t              adj_head;
  logic              eng_rec_valid, eng_rec_ready;
  record_t           eng_rec;
  logic [15:0]       items_accepted, items_retired, writes_pushed, writes_granted;
  logic [15:0]       walker_faults;
  logic              halted;
  logic              eng_free_valid, eng_free_ready;
  logic [19:0]       eng_free_node;
  logic [11:0]       eng_free_tag;
  logic              eng_req_valid, eng_req_ready, eng_req_write, eng_req_live, eng_rsp_valid;
  logic [20:0]       eng_req_addr;
  logic [63:0]       eng_req_wdata;

  assign adj_head = adj_t'(adj_bits);

  mce_lane_nodes #(.LANE(LANE), .IB(IB), .ITEM_W(ITEM_W), .ADJ_W(ADJ_W), .WORK_DEPTH(WORK_DEPTH),
                   .PRORATA(VARIANT == "B")) u_nodes (
    .clk, .rst_n,
    .init_busy, .init_index,
    .work_valid (work_push), .work_data (work_item), .work_count,
    .node_limit,
    .queue_raddr, .queue_rdata, .queue_we, .queue_waddr, .queue_wdata,
    .rec_valid (eng_rec_valid), .rec_ready (eng_rec_ready), .rec_data (eng_rec),
    .adj_valid, .adj_ready, .adj_data (adj_bits),
    .free_valid (eng_free_valid), .free_ready (eng_free_ready), .free_node (eng_free_node),
    .free_tag (eng_free_tag),
    .answer_valid (wa_valid), .answer (wa),
    .sram_req_valid (eng_req_valid), .sram_req_ready (eng_req_ready), .sram_req_write (eng_req_write),
    .sram_req_addr (eng_req_addr), .sram_req_wdata (eng_req_wdata), .sram_req_live (eng_req_live),
    .sram_rsp_valid (eng_rsp_valid), .sram_rsp_write, .sram_rsp_rdata, .sram_rsp_uncorrectable,
    .items_accepted, .items_retired, .writes_pushed, .writes_granted,
    .walker_faults, .halted
  );

  // report queues, one per destination port, holding only the fields that vary: the
  // low three bits of the type (a lane sends types 81h to 86h only), the session
  // within its port (the queue is the port), the reason and the body
  localparam int REC_W = 79;

  logic [3:0]             rep_push, rep_push_q, rep_room;
  logic [REC_W-1:0]       rep_in, rep_in_q;
  logic [3:0][REC_W-1:0]  rep_out;
  logic [3:0][$clog2(REP_DEPTH):0] rep_count;
  logic [3:0]             commit_rep_push;
  record_t                commit_rec;
  /* verilator lint_off UNUSEDSIGNAL */
  record_t                rep_sel;
  /* verilator lint_on UNUSEDSIGNAL */

  mce_lane_reports #(.WIDTH(REC_W), .DEPTH(REP_DEPTH)) u_reports (
    .clk, .rst_n,
    .push (rep_push_q), .push_data (rep_in_q), .count (rep_count),
    .out_valid (rep_valid), .out_ready (rep_ready), .out_data (rep_out)
  );

  for (genvar p = 0; p < 4; p++) begin : g_rep
    assign rep_data[p] = {5'b10000, rep_out[p][78:76], 2'b00, 2'(p), rep_out[p][75:72], rep_out[p][71:64],
                          40'd0, rep_out[p][63:0]};
  end

  // One record a cycle, the commit stage first. The record is registered before it enters its queue, so the
  // node engine's room is judged on a count that can lag three records behind.
  logic [1:0] eng_rec_port;
  assign eng_rec_port  = eng_rec[117:116];
  assign eng_rec_ready = rep_room[eng_rec_port] && commit_rep_push == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rep_push_q <= '0;
      rep_in_q   <= '0;
      rep_room   <= '0;
    end else begin
      rep_push_q <= rep_push;
      rep_in_q   <= rep_in;
      for (int p = 0; p < 4; p++) rep_room[p] <= rep_count[p] <= ($clog2(REP_DEPTH)+1)'(REP_DEPTH - 3);
    end
  end

  always_comb begin
    rep_sel = commit_rep_push != '0 ? commit_rec : eng_rec;
    rep_in  = {rep_sel[122:120], rep_sel[115:112], rep_sel[111:104], rep_sel[63:0]};
    for (int p = 0; p < 4; p++)
      rep_push[p] = commit_rep_push[p] || (eng_rec_valid && eng_rec_ready && eng_rec_port == 2'(p));
  end

  // dirty levels waiting for a market data read
  logic        dirty_push;
  logic [11:0] dirty_level;
  logic [12:0] dirty_wr, dirty_rd, dirty_rd_next;
  logic        dirty_pop;
  logic [11:0] dirty_head;
  logic        dirty_head_valid;

  // the read address is the pointer register itself, so the head is not offered in the cycle after a pop
  assign dirty_rd_next = dirty_rd + 13'(dirty_pop ? 1 : 0);

  mce_lane_ram #(.WIDTH(12), .DEPTH(4096), .OUTREG(1'b0)) u_dirty (
    .clk, .we (dirty_push), .waddr (dirty_wr[11:0]), .wdata (dirty_level),
    .raddr (dirty_rd[11:0]), .rdata (dirty_head)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dirty_wr <= '0;
      dirty_rd <= '0;
      dirty_head_valid <= 1'b0;
    end else begin
      if (dirty_push) dirty_wr <= dirty_wr + 13'd1;
      dirty_rd <= dirty_rd_next;
      dirty_head_valid <= dirty_rd != dirty_wr && !dirty_pop;
    end
  end

  // market data output
  logic           md_push;
  logic           md_room;
  level_update_t  md_in;
  logic [2:0]     md_count;
  logic [2:0]     md_inflight;
  logic           md_open;

  mce_fifo #(.WIDTH($bits(level_update_t)), .DEPTH(4)) u_md (
    .clk, .rst_n,
    .in_valid (md_push), .in_ready (md_room), .in_data (md_in),
    .out_valid (md_valid), .out_ready (md_ready), .out_data (md_data),
    .count (md_count)
  );

  // issue
  logic        issue;
  op_t         issue_op;
  logic        issue_adj, issue_walk, issue_band, issue_wc, issue_md, issue_waiting, issue_park;
  logic [3:0]  issue_port;
  logic        pipe_empty;
  logic        work_room;
  logic [3:0]  port_ok;
  logic [1:0]  port_pick;
  logic        port_any;
  logic [XB-1:0] agg_position, agg_index, pick_position;
  logic          agg_wrapped, agg_lap2;
  logic        agg_found;

  assign pipe_empty = !s0_valid && !s1_valid && !s2_valid;
  // room is judged on counts one cycle old, and each queue grows by at most one entry a cycle
  logic [3:0] rep_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_room <= 1'b0;
      rep_open  <= '0;
    end else begin
      work_room <= work_count <= ($clog2(WORK_DEPTH)+1)'(WORK_DEPTH - 6);
      for (int p = 0; p < 4; p++) rep_open[p] <= rep_count[p] <= ($clog2(REP_DEPTH)+1)'(REP_DEPTH - 7);
    end
  end

  // which port and walker operations are in stages 0 to 2
  logic [2:0][3:0] port_stage;
  logic [2:0]      wc_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_stage <= '0;
      wc_stage   <= '0;
      waiting_stage <= '0;
    end else begin
      port_stage <= {port_stage[1:0], issue_port};
      wc_stage   <= {wc_stage[1:0], issue_wc};
      waiting_stage <= {waiting_stage[1:0], issue_waiting || issue_park};
    end
  end

  always_comb begin
    port_busy = port_stage[0] | port_stage[1] | port_stage[2];
    wc_busy   = wc_stage != '0;
    waiting_busy = waiting_stage != '0;
    for (int p = 0; p < 4; p++) begin
      port_ok[p] = in_valid[p] && !port_busy[p] && rep_open[p];
    end
  end

  // round robin over the port queues, granted one-hot, a port when none between rr_next and it is ready
  logic [3:0] port_grant;

  always_comb begin
    port_any  = port_ok != '0;
    port_pick = rr_next;
    for (int k = 3; k >= 0; k--)
      if (port_ok[2'(rr_next + 2'(k))]) port_pick = 2'(rr_next + 2'(k));
    for (int p = 0; p < 4; p++) begin
      port_grant[p] = port_ok[p];
      for (int j = 0; j < 3; j++)
        if (2'(j) < 2'(2'(p) - rr_next)) port_grant[p] = port_grant[p] && !port_ok[2'(rr_next + 2'(j))];
    end
  end

  // Next candidate at or above the start position. A pick leaves the candidates at once. Each segment of
  // 32 positions finds its lowest candidate with its own carry chain (x & -x), and the lowest segment that
  // has one wins, so no chain runs over the whole bitmap. When none is left above the start, the walk
  // retries from position 0 in the next cycle. The pick is registered with its position one cycle ahead of
  // its issue.
  localparam int SEGMENTS = L / 32;

  logic [L-1:0] pick_from, pick_next;
  logic [L-1:0] pick_lowest;
  logic [SEGMENTS-1:0] pick_any;
  logic         pick_borrow, pick_wrap, pick_taken;

  always_comb begin
    pick_from = agg_cands & agg_start;
    for (int k = 0; k < SEGMENTS; k++) begin
      pick_lowest[32 * k +: 32] = pick_from[32 * k +: 32] & (~pick_from[32 * k +: 32] + 32'd1);
      pick_any[k]               = pick_from[32 * k +: 32] != '0;
    end
    pick_next     = '0;
    pick_position = '0;
    pick_taken    = 1'b0;
    for (int k = 0; k < SEGMENTS; k++) begin
      if (pick_any[k] && !pick_taken) begin
        pick_next[32 * k +: 32] = pick_lowest[32 * k +: 32];
        for (int o = 0; o < 32; o++)
          if (pick_lowest[32 * k + o]) pick_position = pick_position | XB'(32 * k + o);
      end
      pick_taken = pick_taken || pick_any[k];
    end
    pick_borrow = !pick_taken;
    pick_wrap   = pick_borrow && !agg_start[0];
  end

  always_comb begin
    agg_index   = agg.side ? ~agg_position : agg_position;
    // A buy's second lap and a sell's first lap take indices below the floor's, except for a sell from a
    // floor at index 0, which has only one lap. This replaces a compare of the index with the floor's.
    agg_lap2    = agg_start[0] && agg_floor[XB-1:0] != '0;
    agg_wrapped = agg.side ? !agg_lap2 && agg_floor[XB-1:0] != '0 : agg_lap2;
  end

  always_comb begin
    issue_adj  = 1'b0;
    issue_walk = 1'b0;
    issue_band = 1'b0;
    issue_wc   = 1'b0;
    issue_md   = 1'b0;
    issue_waiting = 1'b0;
    issue_park = 1'b0;
    issue_port = '0;

    if (!init_busy) begin
      if (band_pending && !band_active && pipe_empty && !agg_busy && band_wait == 2'd0 && waiting_empty) begin
        issue_band = 1'b1;
      end else if (band_active) begin
        issue_band = band_step != 4'(2 * ROWS);
      end else if (adj_valid) begin
        issue_adj = 1'b1;
      end else if (agg_phase == A_ISSUE) begin
        issue_walk = work_room;
      end else if (!agg_busy && !band_hold && work_room && port_any) begin
        issue_port = port_grant;
      end else if (!agg_busy && work_room && park_due && !waiting_busy) begin
        issue_park = 1'b1;
      end else if (!agg_busy && work_room && waiting_valid && head_free && !waiting_busy) begin
        issue_waiting = 1'b1;
      end else if (!agg_busy && !band_hold && work_room && wc_held_valid && !wc_busy
                   && wc_count < 3'd1 && waiting_empty) begin
        issue_wc = 1'b1;
      end else if (!agg_busy && !band_hold && dirty_head_valid && md_open) begin
        issue_md = 1'b1;
      end
    end

    issue = issue_band || issue_adj || issue_walk || issue_port != '0 || issue_wc || issue_md || issue_waiting
         || issue_park;
  end

  // Every source's operation is made apart from the selection, and the winner is taken by an and-or of the
  // one-hot selects, so the priority chain does not run through the fields.
  op_t       band_op, adj_op, walk_op, wc_op, md_op, waiting_op;
  op_t [3:0] port_op;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic op_t port_op_of(input lane_req_t request, input logic [1:0] port);
    op_t op;
    op         = '0;
    op.port    = port;
    op.session = request.session;
    op.instr   = 6'(request.instrument[IB+1:2]);
    op.side    = request.side;
    op.ioc     = request.ioc;
    op.price   = request.price;
    op.qty     = request.quantity;
    op.level   = {request.instrument[IB+1:2], request.side, request.price[XB-1:0]};
    case (request.op)
      LOP_NEW:     op.kind = K_NEW;
      LOP_CANCEL:  op.kind = K_CANCEL;
      LOP_BARRIER: op.kind = K_BARRIER;
      default:     op.kind = K_JOURNAL;
    endcase
    return op;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    band_op       = '0;
    band_op.kind  = kind_e'(band_side ? K_BAND1 : K_BAND0);
    band_op.instr = band_instr;
    band_op.side  = band_side;
    band_op.price = band_floor;
    band_op.level = {band_instr[IB-1:0], band_side, XB'(32 * band_row)};

    adj_op        = '0;
    adj_op.kind   = K_ADJ;
    adj_op.level  = adj_head.level;
    adj_op.qty    = adj_head.qty;
    adj_op.instr  = adj_head.hold_instr;
    adj_op.walker = adj_head.walker;

    waiting_op         = '0;
    waiting_op.kind    = kind_e'(waiting_head.op == LOP_NEW ? K_NEW : K_CANCEL);
    waiting_op.waiting = 1'b1;
    waiting_op.port    = waiting_head.session[5:4];
    waiting_op.session = waiting_head.session;
    waiting_op.instr   = waiting_head.instr;
    waiting_op.side    = waiting_head.side;
    waiting_op.ioc     = waiting_head.ioc;
    waiting_op.price   = waiting_head.data[31:16];
    waiting_op.qty     = waiting_head.data[15:0];
    waiting_op.level   = {waiting_head.instr[IB-1:0], waiting_head.side, waiting_head.data[16+XB-1:16]};

    // a parked marker carries its reason in the quantity
    park_op         = '0;
    park_op.kind    = K_BARRIER;
    park_op.waiting = 1'b1;
    park_op.parked  = 1'b1;
    park_op.port    = park_head.session[5:4];
    park_op.session = park_head.session;
    park_op.qty     = 16'(park_head.reason);

    walk_op = agg;
    if (agg_stop || !agg_found) begin
      walk_op.kind  = K_FINAL;
    end else begin
      walk_op.kind  = K_TAKE;
      walk_op.level = {agg.instr[IB-1:0], ~agg.side, agg_index};
      // the level index is the low part of the price, and an index below the floor's is in the next block
      walk_op.price = {agg_wrapped ? agg_floor_up : agg_floor[15:XB], agg_index};
    end

    for (int p = 0; p < 4; p++) port_op[p] = port_op_of(in_req[p], 2'(p));

    // a chain read takes no hold, and the walker's number rides in the quantity
    wc_op         = '0;
    wc_op.kind    = kind_e'(wc_held.kind ? K_CHAINS : K_WCANCEL);
    wc_op.qty     = 16'(wc_held.walker);
    wc_op.session = wc_held.session;
    wc_op.instr   = 6'(wc_held.level[11:12-IB]);
    wc_op.level   = wc_held.level;

    md_op       = '0;
    md_op.kind  = K_MD;
    md_op.level = dirty_head;
    md_op.instr = 6'(dirty_head[11:12-IB]);
    md_op.side  = dirty_head[XB];

    issue_op = (issue_band ? band_op : '0) | (issue_adj ? adj_op : '0) | (issue_walk ? walk_op : '0)
             | (issue_wc ? wc_op : '0) | (issue_md ? md_op : '0) | (issue_waiting ? waiting_op : '0)
             | (issue_park ? park_op : '0);
    for (int p = 0; p < 4; p++) issue_op = issue_op | (issue_port[p] ? port_op[p] : '0);
  end

  assign dirty_pop   = issue_md;
  assign adj_ready   = issue_adj;

  // stage 0: settings
  logic [15:0] s0_floor;

  assign s0_floor = floor_mem[s0.instr[IB-1:0]];

  // levels that a pending band move would remove, prepared while the move waits for the pipeline, where
  // the offsets [low, high) that stay in the band are the circular index interval [start, stop)
  logic [15:0]   band_old_floor;
  logic [16:0]   band_delta;
  logic [XB:0]   band_low, band_high;
  logic [XB-1:0] band_start, band_stop, band_start_walk, band_stop_walk;
  logic          band_none, band_invert_walk;
  logic          floor_write;

  // Price and band masks, made in stage 0. Each mask is the exclusive or of two thermometer codes, inverted
  // when the interval wraps. A buy takes the level indices from the floor to its price, a sell those from
  // its price to below the floor, and a band move the indices outside [band_start, band_stop). A code is
  // made from decodes of the index's low four bits and of its high bits, because synthesis turns a
  // compare per index into a carry chain and a shift of L bits into log2(L) levels.
  function automatic logic [L-1:0] at_or_above(input logic [XB-1:0] index);
    logic [15:0]     low;
    logic [L/16-1:0] higher, equal;
    low    = 16'hFFFF << index[3:0];
    higher = ({(L/16){1'b1}} << index[XB-1:4]) << 1;
    equal  = (L/16)'(1) << index[XB-1:4];
    for (int x = 0; x < L; x++) at_or_above[x] = higher[x / 16] || (equal[x / 16] && low[x % 16]);
  endfunction

  logic [L-1:0]  s1_mask, mask_first, mask_second;
  logic          mask_flip;
  logic [L-1:0]  from_first, from_second, second_shifted;
  logic [XB-1:0] floor_index, price_index, first_index, second_index;
  logic          s0_band, wrapped, mask_invert;

  // Variant B makes its masks in walk positions, on the opposite side for an order and on the op's own
  // side for a band move. A sell's interval [price, floor) of the bids becomes [-floor, ~price] there.
  always_comb begin
    floor_index    = s0_floor[XB-1:0];
    price_index    = s0.price[XB-1:0];
    s0_band        = s0.kind == K_BAND0 || s0.kind == K_BAND1;
    wrapped        = floor_index > price_index;
    if (LUT_BITMAP) begin
      first_index  = s0_band ? (s0.side ? band_start : band_stop_walk) : (s0.side ? XB'(0) - floor_index : floor_index);
      second_index = s0_band ? (s0.side ? band_stop : band_start_walk) : (s0.side ? ~price_index : price_index);
      mask_invert  = s0_band ? (s0.side ? band_invert : band_invert_walk) : first_index > second_index;
    end else begin
      first_index  = s0_band ? band_start : floor_index;
      second_index = s0_band ? band_stop : price_index;
      mask_invert  = s0_band ? band_invert : s0.side ? !wrapped : wrapped;
    end
    from_first     = at_or_above(first_index);
    from_second    = at_or_above(second_index);
    second_shifted = (s0_band || (s0.side && !LUT_BITMAP)) ? from_second : from_second << 1;
  end

  // The two codes and the inversion are registered apart and combined in stage 1. Variant B registers their
  // decodes: per group of 16 whether it lies above each bound (folded with the inversion) or holds it, and
  // the offsets at or above each bound, where an order's second code starts above its price.
  logic [L/16-1:0] mask_keep, mask_first_group, mask_second_group;
  logic [15:0]     mask_first_low, mask_second_low;
  logic [XB-1:0]   mask_first_index, mask_second_index;
  logic            mask_shift;

  // stage 1: band check
  logic [16:0]   s1_offset;
  logic          s1_in_band;
  logic [XB-1:0] s1_md_offset;
  logic [WB-1:0] cross_word_s1;
  logic          s1_band;
  // a band row's leaving levels in index order, and the offsets at or above each bound
  logic [31:0]   row_leaving, band_start_low, band_stop_low;

  assign s1_offset    = {1'b0, s1.price} - {1'b0, s1_floor};
  assign s1_in_band   = !s1_offset[16] && s1_offset[15:0] < 16'(L);
  assign s1_md_offset = index_of(s1.level) - s1_floor[XB-1:0];

  // a band move of variant B reads its own side through the opposite side's path
  assign s1_band       = s1.kind == K_BAND0 || s1.kind == K_BAND1;
  assign cross_word_s1 = {s1.level[11:XB+1], (LUT_BITMAP && s1_band) ? s1.level[XB] : ~s1.level[XB]};

  assign floor_write = band_done && !band_full0 && !band_dirty0 && !band_full1 && !band_dirty1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_old_floor <= '0;
      band_delta   <= '0;
      band_low     <= '0;
      band_high    <= '0;
      band_start   <= '0;
      band_stop    <= '0;
      band_start_walk <= '0; band_stop_walk <= '0;
      band_none    <= 1'b0;
      band_invert  <= 1'b0;
      band_invert_walk <= 1'b0;
      band_start_low <= '0; band_stop_low <= '0;
      band_wait    <= '0;
    end else begin
      // the floor in effect is taken when the move is loaded, after any earlier move has written its floor
      if (band_load) band_old_floor <= floor_mem[band_pick];

      band_delta <= {1'b0, band_floor} - {1'b0, band_old_floor};
      band_low   <= '0;
      band_high  <= (XB+1)'(L);
      if (!band_delta[16] && band_delta != '0)
        band_low  <= (band_delta[15:0] >= 16'(L)) ? (XB+1)'(L) : (XB+1)'(band_delta[XB-1:0]);
      else if (band_delta[16])
        band_high <= ((-band_delta) >= 17'(L)) ? '0 : (XB+1)'(17'(L) + band_delta);
      band_start   <= band_old_floor[XB-1:0] + band_low[XB-1:0];
      band_stop    <= band_old_floor[XB-1:0] + band_high[XB-1:0];
      band_start_walk <= XB'(0) - band_old_floor[XB-1:0] - band_low[XB-1:0];
      band_stop_walk  <= XB'(0) - band_old_floor[XB-1:0] - band_high[XB-1:0];
      band_none    <= band_low == band_high;
      band_invert  <= band_none || band_start < band_stop;
      band_invert_walk <= band_none || band_stop_walk < band_start_walk;
      band_start_low <= 32'hFFFF_FFFF << band_start[4:0];
      band_stop_low  <= 32'hFFFF_FFFF << band_stop[4:0];
      band_wait <= band_load ? 2'd3 : (band_wait != 2'd0 ? band_wait - 2'd1 : 2'd0);
    end
  end

  logic s2_has_level;
  // the squash of an aggressor start reaches the younger ops one cycle later, from a register
  logic squash_q;
  logic s0_sq, s1_sq, s2_sq;

  assign s0_sq = s0_squash || (squash_q && young_squashable(s0.kind));
  assign s1_sq = s1_squash || (squash_q && young_squashable(s1.kind));
  assign s2_sq = s2_squash || (squash_q && young_squashable(s2.kind));

  assign s2_has_level = s2_valid && !s2_sq && has_level(s2.kind);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0; s1_valid <= 1'b0; s2_valid <= 1'b0;
      s0_squash <= 1'b0; s1_squash <= 1'b0; s2_squash <= 1'b0; squash_q <= 1'b0;
      s0 <= '0; s1 <= '0; s2 <= '0;
      s1_floor <= '0; s1_enable <= 1'b0; mask_first <= '0; mask_second <= '0; mask_flip <= 1'b0;
      mask_keep <= '0; mask_first_group <= '0; mask_second_group <= '0; mask_first_low <= '0; mask_second_low <= '0;
      mask_first_index <= '0; mask_second_index <= '0; mask_shift <= 1'b0;
      s2_mask <= '0; s2_enable <= 1'b0; s2_in_band <= 1'b0; s2_floor <= '0; s2_md_price <= '0;
      hit1_total <= 1'b0; hit_old_total <= 1'b0; old_total <= '0;
      hit1_cross <= 1'b0; hit_old_cross <= 1'b0; old_cross <= '0;
    end else begin
      s0_valid  <= issue;
      s0        <= issue_op;
      s0_squash <= 1'b0;
      squash_q  <= squash_young;

      s1_valid   <= s0_valid;
      s1         <= s0;
      s1_squash  <= s0_sq;
      s1_floor   <= s0_floor;
      mask_first  <= from_first;
      mask_second <= second_shifted;
      mask_flip   <= mask_invert;
      for (int g = 0; g < L / 16; g++) begin
        mask_keep[g] <= (g > int'(first_index[XB-1:4])) ^ (g > int'(second_index[XB-1:4])) ^ mask_invert;
        mask_first_group[g]  <= g == int'(first_index[XB-1:4]);
        mask_second_group[g] <= g == int'(second_index[XB-1:4]);
      end
      for (int j = 0; j < 16; j++) begin
        mask_first_low[j]  <= j >= int'(first_index[3:0]);
        mask_second_low[j] <= s0_band ? j >= int'(second_index[3:0]) : j > int'(second_index[3:0]);
      end
      mask_first_index  <= first_index;
      mask_second_index <= second_index;
      mask_shift  <= !s0_band;
      s1_enable  <= enable[s0.instr[IB-1:0]];

      s2_valid    <= s1_valid;
      s2          <= s1;
      s2_squash   <= s1_sq;
      s2_mask     <= s1_mask;
      s2_enable   <= s1_enable;
      s2_in_band  <= s1_in_band;
      s2_floor    <= s1_floor;
      s2_md_price <= s1_floor + 16'(s1_md_offset);

      // the newest result ahead of the op is matched here and selected in stage 2, the two older ones are
      // selected here, the newer first
      hit1_total    <= s2_has_level && s2.level == s1.level;
      hit_old_total <= (fwd1_we && fwd1_level == s1.level) || (fwd2_we && fwd2_level == s1.level);
      old_total     <= (fwd1_we && fwd1_level == s1.level) ? fwd1_total : fwd2_total;
      hit1_cross    <= s2_has_level && word_of(s2.level) == cross_word_s1;
      hit_old_cross <= (fwd1_we && word_of(fwd1_level) == cross_word_s1) || (fwd2_we && word_of(fwd2_level) == cross_word_s1);
      old_cross     <= (fwd1_we && word_of(fwd1_level) == cross_word_s1) ? fwd1_word_fixed : fwd2_word;
    end
  end

  logic hit1_word, hit_old_word;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit1_word    <= 1'b0;
      hit_old_word <= 1'b0;
      old_word     <= '0;
    end else begin
      hit1_word    <= s2_has_level && word_of(s2.level) == word_of(s1.level);
      hit_old_word <= (fwd1_we && word_of(fwd1_level) == word_of(s1.level))
                   || (fwd2_we && word_of(fwd2_level) == word_of(s1.level));
      old_word     <= (fwd1_we && word_of(fwd1_level) == word_of(s1.level)) ? fwd1_word_fixed : fwd2_word;
    end
  end

  // the dirty rows match on 32 levels
  logic hit1_row, hit_old_row;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit1_row    <= 1'b0;
      hit_old_row <= 1'b0;
      old_dirty   <= '0;
    end else begin
      hit1_row    <= s2_has_level && s2.level[11:5] == s1.level[11:5];
      hit_old_row <= (fwd1_we && fwd1_level[11:5] == s1.level[11:5]) || (fwd2_we && fwd2_level[11:5] == s1.level[11:5]);
      old_dirty   <= (fwd1_we && fwd1_level[11:5] == s1.level[11:5]) ? fwd1_dirty_fixed : fwd2_dirty;
    end
  end

  // stage 2: commit
  logic [31:0]    total_cur, total_new;
  logic [L-1:0]   word_cur;
  logic [31:0]    dirty_cur, s2_row_hot, s2_row_mask;
  logic [L-1:0]   cross_cur, cross_cands;
  logic [HOLD_W-1:0] hold_cur;
  logic           crossing;
  logic [15:0]    addend, subtrahend;
  logic [31:0]    total_sum;
  logic [31:0]    total_diff;
  logic           total_equal, total_high_zero;
  logic           total_overflow;
  logic           take_all;
  logic [15:0]    take_fill;
  logic           pop_port;
  logic           do_alloc;
  logic           do_reject;
  logic [7:0]     reject_code;
  logic           do_ack;
  logic           start_agg;
  logic           queue_new, queue_cancel, park_barrier;
  logic           hold_inc, hold_dec;
  logic [2:0]     reason;
  logic           sub_total;
  logic           total_changed;
  logic           nonzero_new;
  logic           do_work;
  work_t          work_next;
  logic           final_rest;
  logic [L-1:0]   s2_index_hot;
  logic           s2_is_new, s2_is_take, s2_is_adj, s2_is_final, s2_adj_qty;
  logic           s2_hold_busy;
  logic [HOLD_W-1:0] hold_next, hold_read;
  logic           hold_next_busy;
  logic           s2_instr_waiting, s2_wait_busy;
  logic [QW-1:0]  wait_read, port_read, wait_base, port_base;
  logic           wait_ahead, port_ahead, wait_ahead_q, port_ahead_q, pop_ahead_q;
  logic           wait_zero, wait_one, port_zero, port_one;
  logic           s2_wait_zero, s2_wait_one, s2_port_zero, s2_port_one;
  logic           s2_rest_ready;
  // the arrival or departure of the op just ahead, registered with the match of its instrument or port
  logic           push_same_instr, pop_same_instr, push_same_port, pop_same_port;
  logic [2:0]     wait_step, port_step;
  // the waiting queue's arrivals and departures, applied to the counts a cycle after the decision
  logic           s3_push, s3_pop;
  logic [IB-1:0]  s3_instr;
  logic [1:0]     s3_port;
  logic [QW-1:0]  s3_wait, s3_port_count;
  logic           live2, sub_adj, sub_take;
  logic [L/16-1:0] cross_rest;
  logic           cross_bit_q, cross_ahead, own_bit, own_ahead;
  logic           s2_new_rest, s2_final_rest, agg_rem_nonzero, alloc_q;
  logic [31:0]    s2_id, s2_ref;

  // one-hot index, kind flags and the hold count of the instrument, all decoded a stage early
  always_comb begin
    hold_read = hold_mem[s1.instr[IB-1:0]];
    hold_next = hold_read;
    if (s2.instr == s1.instr && hold_inc) hold_next = hold_next + 1'b1;
    if (s2.instr == s1.instr && hold_dec) hold_next = hold_next - 1'b1;
    // the busy flag is taken from the count as read, without the adder
    hold_next_busy = hold_read != '0;
    if (s2.instr == s1.instr && hold_inc) hold_next_busy = 1'b1;
    if (s2.instr == s1.instr && hold_dec) hold_next_busy = hold_read != HOLD_W'(1);
  end

  // Waiting entries per instrument and per port. The counts are written a cycle after the decision, from
  // registers, so stage 1 applies the step of the op a stage ahead of stage 2 and stage 2 that of the op
  // just ahead of it. Each count is tested against 0 and 1 here, and stage 2 only selects.
  always_comb begin
    wait_read  = wait_mem[s1.instr[IB-1:0]];
    wait_ahead = (s3_push || s3_pop) && s3_instr == s1.instr[IB-1:0];
    wait_zero  = wait_ahead ? s3_pop && wait_read == QW'(1) : wait_read == '0;
    wait_one   = wait_ahead ? wait_read == (s3_pop ? QW'(2) : '0) : wait_read == QW'(1);
    port_read  = port_waiting[s1.port];
    port_ahead = (s3_push || s3_pop) && s3_port == s1.port;
    port_zero  = port_ahead ? s3_pop && port_read == QW'(1) : port_read == '0;
    port_one   = port_ahead ? port_read == (s3_pop ? QW'(2) : '0) : port_read == QW'(1);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_index_hot <= '0;
      s2_row_hot   <= '0;
      s2_row_mask  <= '0;
      s2_is_new    <= 1'b0;
      s2_is_take   <= 1'b0;
      s2_is_adj    <= 1'b0;
      s2_is_final  <= 1'b0;
      s2_adj_qty   <= 1'b0;
      s2_new_rest  <= 1'b0;
      s2_final_rest <= 1'b0;
      s2_hold_busy <= 1'b0;
      hold_cur     <= '0;
      wait_base    <= '0;
      port_base    <= '0;
      wait_ahead_q <= 1'b0;
      port_ahead_q <= 1'b0;
      pop_ahead_q  <= 1'b0;
      s2_wait_zero <= 1'b0;
      s2_wait_one  <= 1'b0;
      s2_port_zero <= 1'b0;
      s2_port_one  <= 1'b0;
      push_same_instr <= 1'b0;
      pop_same_instr  <= 1'b0;
      push_same_port  <= 1'b0;
      pop_same_port   <= 1'b0;
    end else begin
      s2_index_hot <= '0;
      s2_index_hot[index_of(s1.level)] <= 1'b1;
      s2_row_hot   <= '0;
      s2_row_hot[s1.level[4:0]] <= 1'b1;
      s2_row_mask  <= 32'(s1_mask >> (index_of(s1.level) & ~XB'(31)));
      // variant B's masks are in walk positions, so a band row takes its leaving levels from the bounds
      if (LUT_BITMAP) s2_row_mask <= row_leaving;
      s2_is_new    <= s1.kind == K_NEW;
      s2_is_take   <= s1.kind == K_TAKE;
      s2_is_adj    <= s1.kind == K_ADJ;
      s2_is_final  <= s1.kind == K_FINAL;
      s2_adj_qty   <= s1.qty != 16'd0;
      s2_new_rest  <= s1.kind == K_NEW && !s1.waiting && s1_enable && s1_in_band && !s1.ioc;
      s2_final_rest <= s1.kind == K_FINAL && !s1.ioc;
      s2_hold_busy <= hold_next_busy;
      hold_cur     <= hold_next;
      wait_base    <= wait_read;
      port_base    <= port_read;
      wait_ahead_q <= wait_ahead;
      port_ahead_q <= port_ahead;
      pop_ahead_q  <= s3_pop;
      s2_wait_zero <= wait_zero;
      s2_wait_one  <= wait_one;
      s2_port_zero <= port_zero;
      s2_port_one  <= port_one;
      push_same_instr <= queue_push && s2.instr[IB-1:0] == s1.instr[IB-1:0];
      pop_same_instr  <= waiting_pop && s2.instr[IB-1:0] == s1.instr[IB-1:0];
      push_same_port  <= queue_push && s2.port == s1.port;
      pop_same_port   <= waiting_pop && s2.port == s1.port;
    end
  end

  // The op just ahead has left stage 2, and its arrival or departure comes from flags registered with it.
  // Only a waiting op departs and only another one arrives, so the sign of a step follows s2.waiting. The
  // new counts add the steps of the two ops ahead and of this op to the count as read, in one adder.
  function automatic logic [2:0] step_of(input logic taken, input logic down);
    return taken ? (down ? 3'b111 : 3'b001) : 3'b000;
  endfunction

  always_comb begin
    s2_instr_waiting = push_same_instr || !(pop_same_instr ? s2_wait_one : s2_wait_zero);
    s2_port_waiting  = push_same_port || !(pop_same_port ? s2_port_one : s2_port_zero);
    s2_wait_busy     = s2_instr_waiting && s2_port_waiting;
    s2_rest_ready    = s2_new_rest && !s2_wait_busy;
    wait_step = step_of(wait_ahead_q, pop_ahead_q) + step_of(push_same_instr || pop_same_instr, pop_same_instr)
              + step_of(1'b1, s2.waiting);
    port_step = step_of(port_ahead_q, pop_ahead_q) + step_of(push_same_port || pop_same_port, pop_same_port)
              + step_of(1'b1, s2.waiting);
  end

  // Order IDs and client references stay in their holding registers, which are emptied in stage 2 at the
  // earliest, and are read there instead of passing the pipeline.
  assign s2_ref = s2.waiting ? waiting_head.data : in_req[s2.port].client_ref;
  assign s2_id  = (s2_is_take || s2_is_final) ? agg_id
                : s2.kind == K_WCANCEL ? {wc_held.node, wc_held.tag}
                : s2.waiting ? waiting_head.id : in_req[s2.port].order_id;

  // an order of at most 65535 lots can only overflow a total whose upper half is all ones
  function automatic logic overflow_of(input logic [31:0] total, input logic [15:0] qty);
    return (&total[31:16]) && 17'(total[15:0]) + 17'(qty) > 17'h0FFFF;
  endfunction

  // The older sources are combined off the loop, so only the newest result is selected on it. The sum, the
  // difference and the compares run side by side, and the kind, decoded a stage early, picks the result.
  logic [31:0]  total_old;
  logic [L-1:0] word_old, cross_old;
  logic [31:0]  dirty_old;
  logic         nonzero_cur, sum_new;

  always_comb begin
    total_old   = hit_old_total ? old_total : commit_rdata;
    total_cur   = hit1_total ? fwd1_total : total_old;
    dirty_old   = hit_old_row ? old_dirty : dirty_rdata;
    dirty_cur   = hit1_row ? fwd1_dirty_fixed : dirty_old;
    word_old    = '0;
    cross_old   = '0;
    word_cur    = '0;
    cross_cur   = '0;
    if (LUT_BITMAP) begin
      crossing  = cross_rest != '0 || (hit1_cross && cross_bit_q && fwd1_nonzero);
    end else begin
      word_old  = hit_old_word ? old_word : bitmap_rdata;
      cross_old = hit_old_cross ? old_cross : cross_rdata;
      word_cur  = hit1_word ? fwd1_word_fixed : word_old;
      cross_cur = hit1_cross ? fwd1_word_fixed : cross_old;
      crossing  = cross_rest != '0 || (cross_ahead && fwd1_nonzero);
    end
    // the level's own bit, where the newest result changed another bit of the word at most
    if (LUT_BITMAP) nonzero_cur = hit1_total ? fwd1_nonzero : own_bit;
    else            nonzero_cur = hit1_total ? fwd1_nonzero : hit1_word ? own_ahead : own_bit;
    addend      = s2_is_final ? agg_rem : s2.qty;
    subtrahend  = s2_is_take ? agg_rem : s2.qty;
    total_sum   = total_cur + 32'(addend);
    total_diff  = total_cur - 32'(subtrahend);
    // a quantity has 16 bits, so the take and the zero test need only a 16-bit compare beside the upper half
    total_high_zero = total_cur[31:16] == 16'd0;
    total_equal = total_high_zero && total_cur[15:0] == subtrahend;
    total_overflow = hit1_total ? overflow_of(fwd1_total, s2.qty) : overflow_of(total_old, s2.qty);
    take_all    = total_high_zero && total_cur[15:0] <= subtrahend;
    take_fill   = take_all ? total_cur[15:0] : agg_rem;
    final_rest  = s2_final_rest && agg_rem_nonzero;

    // the decisions that steer the new total, kept flat
    live2      = s2_valid && !s2_sq;
    sub_adj    = live2 && s2_is_adj && s2_adj_qty;
    sub_take   = live2 && s2_is_take && agg_rem_nonzero && nonzero_cur;
    sub_total  = sub_adj || sub_take;

    // the new total and bit need no validity, because an invalid op does not write
    sum_new     = (s2_rest_ready && spare_valid && !crossing && !total_overflow) || final_rest;
    total_new   = sum_new ? total_sum : (s2_is_take && take_all) ? '0 : (s2_is_take || s2_is_adj) ? total_diff
                : total_cur;
    nonzero_new = sum_new || (s2_is_take ? !take_all : s2_is_adj ? !total_equal : nonzero_cur);
    total_changed = sum_new || (s2_is_adj && s2_adj_qty) || (s2_is_take && agg_rem_nonzero && nonzero_cur);

    pop_port    = 1'b0;
    do_alloc    = 1'b0;
    do_reject   = 1'b0;
    reject_code = '0;
    do_ack      = 1'b0;
    start_agg   = 1'b0;
    waiting_push   = 1'b0;
    spill_push     = 1'b0;
    send_back      = 1'b0;
    waiting_take   = 1'b0;
    park_push      = 1'b0;
    park_pop       = 1'b0;
    // a new order waits when it meets a hold, or when its port and its instrument both have entries
    // waiting, a cancel when its port has one
    queue_new    = (crossing && s2_hold_busy) || s2_wait_busy;
    reason       = s2.parked ? s2.qty[2:0] : s2_ref[2:0];
    // A cancel also waits behind a new order or cancel of its instrument, which may be the order it names:
    // that order's node is written only once it leaves the queue.
    queue_cancel = !s2.waiting && (s2_port_waiting || s2_instr_waiting);
    // an arrival that must wait joins the overflow while it holds anything or the queue is full, and is
    // sent back to its holding register while the overflow has no node at hand for it
    spill_go     = spill_busy || !waiting_room;
    // a marker also parks behind any parked marker, which may already be due, so that the lane
    // acknowledges a port's markers in the port's order
    park_barrier = !s2.waiting && (s2_port_waiting || park_valid);
    hold_inc    = 1'b0;
    hold_dec    = 1'b0;
    do_work     = 1'b0;
    work_next   = '0;
    work_next.live       = 1'b1;
    work_next.session    = s2.session;
    work_next.level      = s2.level;
    work_next.hold_instr = s2.instr;
    work_next.node       = s2_id[31:12];
    work_next.tag        = s2_id[11:0];
    work_next.qty        = s2.qty;

    if (s2_valid && !s2_sq) begin
      case (s2.kind)
        K_NEW: begin
          work_next.node = spare_node;
          work_next.tag  = spare_tag;
          if (s2.waiting) begin
            // acknowledged at its first pass, so it only walks the book now, as any crossing order does,
            // unless a cancel has committed since it issued
            waiting_take = !(crossing && s2_hold_busy);
            start_agg    = waiting_take;
          end else if (!s2_enable) begin
            do_reject = 1'b1; reject_code = RJ_INSTRUMENT;
          end else if (!s2_in_band) begin
            do_reject = 1'b1; reject_code = RJ_BAND;
          end else if (queue_new && spill_go && !spill_ready) begin
            send_back = 1'b1;
          end else if (!spare_valid) begin
            do_reject = 1'b1; reject_code = RJ_BOOK_FULL;
          end else if (!s2.ioc && total_overflow) begin
            do_reject = 1'b1; reject_code = RJ_LEVEL_FULL;
          end else if (queue_new) begin
            do_alloc     = 1'b1;
            do_ack       = 1'b1;
            waiting_push = !spill_go;
            spill_push   = spill_go;
          end else begin
            do_alloc = 1'b1;
            do_ack   = 1'b1;
            if (crossing) begin
              start_agg = 1'b1;
            end else if (s2.ioc) begin
              do_work = 1'b1;
              work_next.kind = W_RETIRE;
            end else begin
              do_work = 1'b1;
              work_next.kind = W_INSERT;
            end
          end
          pop_port = !s2.waiting && !send_back;
        end
        K_CANCEL, K_BARRIER, K_JOURNAL: begin
          if (s2.kind == K_CANCEL && queue_cancel && spill_go && !spill_ready) begin
            send_back = 1'b1;
          end else if (s2.kind == K_CANCEL && queue_cancel) begin
            pop_port     = 1'b1;
            waiting_push = !spill_go;
            spill_push   = spill_go;
          end else if (s2.kind == K_BARRIER && park_barrier) begin
            pop_port             = 1'b1;
            park_push    = 1'b1;
          end else begin
            pop_port     = !s2.waiting;
            waiting_take = s2.waiting && !s2.parked;
            park_pop     = s2.parked;
            do_work      = 1'b1;
            case (s2.kind)
              K_CANCEL: begin
                hold_inc = 1'b1;
                work_next.kind = W_CANCEL;
                work_next.id   = s2_ref;
              end
              K_BARRIER: begin
                work_next.kind = W_BARRIER;
                work_next.qty  = 16'(reason != 3'd0 ? reason : 3'(CX_KILL));
              end
              default: work_next.kind = W_JOURNAL;
            endcase
          end
        end
        K_WCANCEL: begin
          hold_inc = 1'b1;
          do_work  = 1'b1;
          work_next.kind = W_WCANCEL;
          work_next.live = 1'b0;
        end
        K_CHAINS: begin
          do_work  = 1'b1;
          work_next.kind = W_CHAINS;
          work_next.live = 1'b0;
        end
        K_ADJ: hold_dec = 1'b1;
        K_TAKE: begin
          if (sub_take) begin
            do_work = 1'b1;
            work_next.kind  = W_CHASE;
            work_next.qty   = take_fill;
            work_next.id    = s2_id;
            work_next.price = s2.price;
            // the node engine takes a fill below the level total pro rata, and a chase needs no node or tag
            if (VARIANT == "B") {work_next.node, work_next.tag} = total_cur;
          end
        end
        K_FINAL: begin
          do_work = 1'b1;
          work_next.qty = agg_rem;
          if (final_rest) begin
            work_next.kind = W_INSERT;
          end else begin
            work_next.kind = W_RETIRE;
            if (!s2.ioc) work_next.qty = '0;
          end
        end
        default: ;
      endcase
    end

    squash_young  = start_agg;
    queue_push    = waiting_push || spill_push;
  end

  // the block rams are written a cycle after the commit, from the first forwarding register
  assign commit_we    = init_busy || fwd1_we;
  assign commit_waddr = init_busy ? init_index : fwd1_level;
  assign commit_wdata = init_busy ? 32'd0 : fwd1_total;

  assign bitmap_waddr = init_busy ? init_index[WB-1:0] : word_of(fwd1_level);

  assign dirty_we    = init_busy || fwd1_we;
  assign dirty_waddr = init_busy ? init_index[6:0] : fwd1_level[11:5];
  assign dirty_wdata = init_busy ? '0 : fwd1_dirty_fixed;

  // stage 2 side effects reach their queues one cycle later, and a record is assembled after its register
  logic          record_push_q;
  logic          record_ack_q;
  logic [7:0]    record_code_q;
  logic [5:0]    record_session_q;
  logic [31:0]   record_id_q, record_ref_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dirty_push    <= 1'b0;
      dirty_level   <= '0;
      work_push     <= 1'b0;
      work_item     <= '0;
      record_push_q    <= 1'b0;
      record_ack_q     <= 1'b0;
      record_code_q    <= '0;
      record_session_q <= '0;
      record_id_q      <= '0;
      record_ref_q     <= '0;
      md_push       <= 1'b0;
      md_in         <= '0;
    end else begin
      dirty_push    <= s2_has_level && total_changed && (dirty_cur & s2_row_hot) == '0;
      dirty_level   <= s2.level;
      work_push     <= do_work;
      work_item     <= work_next;
      record_push_q    <= do_ack || do_reject;
      record_ack_q     <= do_ack;
      record_code_q    <= reject_code;
      record_session_q <= s2.session;
      record_id_q      <= do_reject ? (s2.kind == K_CANCEL ? s2_id : '0) : {spare_node, spare_tag};
      record_ref_q     <= s2_ref;
      md_push       <= s2_valid && !s2_sq && s2.kind == K_MD;
      md_in.instrument <= 8'({s2.level[11:12-IB], 2'(LANE)});
      md_in.side       <= s2.level[XB];
      md_in.price      <= s2_md_price;
      md_in.total      <= total_cur;
    end
  end

  // two allocations are kept at hand
  mce_fifo #(.WIDTH(32), .DEPTH(2)) u_spare (
    .clk, .rst_n,
    .in_valid (alloc_valid && !init_busy), .in_ready (spare_ready), .in_data ({alloc_node, alloc_tag}),
    .out_valid (spare_valid), .out_ready (do_alloc || spill_take), .out_data ({spare_node, spare_tag}),
    .count (spare_count)
  );

  assign alloc_ready = spare_ready && !init_busy;

  assign spill_node_valid = spare_count == 2'd2 && !do_alloc;

  mce_lane_spill #(.WIDTH($bits(waiting_t))) u_spill (
    .clk, .rst_n,
    .prepare (spill_prepare), .release_ok (spill_release),
    .push_in (spill_push), .push_in_data (waiting_in), .ready (spill_ready), .busy (spill_busy),
    .room (spill_room), .out_valid (spill_out_valid), .out_data (spill_out),
    .node_valid (spill_node_valid), .node_in (spare_node), .tag_in (spare_tag),
    .node_take (spill_take),
    .free_valid (spill_free_valid), .free_ready (spill_free_ready), .free_node (spill_free_node),
    .free_tag (spill_free_tag),
    .req_valid (spill_req_valid), .req_ready (sram_req_ready && owner_room), .req_write (spill_req_write),
    .req_addr (spill_req_addr), .req_wdata (spill_req_wdata),
    .rsp_valid (spill_rsp_valid), .rsp_rdata (sram_rsp_rdata), .rsp_uncorrectable (sram_rsp_uncorrectable),
    .count (spill_count), .fault (spill_fault)
  );

  // The overflow shares the lane's SRAM port ahead of the node engine. Responses come back in request order,
  // so a flag per request in flight tells whose each one is. The head flag and the full flag are
  // flip-flops, loaded for the next cycle, so that the node engine's ready and response valid do not
  // follow the flags' memory read or the pointers' subtraction.
  logic       owner_push, owner_full, owner_ahead;
  logic [5:0] owner_wr, owner_rd, owner_wr_next, owner_rd_next;
  (* ram_style = "distributed" *) logic owner_mem [32];

  always_comb begin
    owner_push    = sram_req_valid && sram_req_ready;
    owner_wr_next = owner_wr + 6'(owner_push);
    owner_rd_next = owner_rd + 6'(sram_rsp_valid);
    owner_ahead   = owner_rd_next == owner_wr ? spill_req_valid : owner_mem[owner_rd_next[4:0]];
  end

  always_ff @(posedge clk) begin
    if (owner_push) owner_mem[owner_wr[4:0]] <= spill_req_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner_wr       <= '0;
      owner_rd       <= '0;
      owner_full     <= 1'b0;
      spill_rsp_next <= 1'b0;
    end else begin
      owner_wr       <= owner_wr_next;
      owner_rd       <= owner_rd_next;
      owner_full     <= owner_wr_next[4:0] == owner_rd_next[4:0] && owner_wr_next[5] != owner_rd_next[5];
      spill_rsp_next <= owner_ahead;
    end
  end

  assign owner_room = !owner_full;

  assign sram_req_valid  = (spill_req_valid || eng_req_valid) && owner_room;
  assign sram_req_write  = spill_req_valid ? spill_req_write : eng_req_write;
  assign sram_req_addr   = spill_req_valid ? spill_req_addr : eng_req_addr;
  assign sram_req_wdata  = spill_req_valid ? spill_req_wdata : eng_req_wdata;
  assign sram_req_live   = spill_req_valid || eng_req_live;
  assign eng_req_ready   = sram_req_ready && owner_room && !spill_req_valid;
  assign eng_rsp_valid   = sram_rsp_valid && !spill_rsp_next;
  assign spill_rsp_valid = sram_rsp_valid && spill_rsp_next && !sram_rsp_write;

  assign free_valid       = eng_free_valid || spill_free_valid;
  assign free_node        = eng_free_valid ? eng_free_node : spill_free_node;
  assign free_tag         = eng_free_valid ? eng_free_tag : spill_free_tag;
  assign eng_free_ready   = free_ready;
  assign spill_free_ready = free_ready && !eng_free_valid;

  always_comb begin
    commit_rep_push = '0;
    if (record_push_q) commit_rep_push[record_session_q[5:4]] = 1'b1;
    commit_rec = record_ack_q ? make_record(REC_ACK, record_session_q, 8'h00, {record_id_q, record_ref_q})
                              : make_record(REC_REJECT, record_session_q, record_code_q, {record_ref_q, record_id_q});
  end

  // inputs are taken into holding registers, so every ready is a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid      <= '0;
      in_wire       <= '0;
      wc_held_valid <= 1'b0;
      wc_held       <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (req_valid[p] && req_ready[p]) begin
          in_valid[p] <= 1'b1;
          in_wire[p]  <= req[p];
        end
      end
      if (pop_port) in_valid[s2.port] <= 1'b0;
      if (wc_valid && wc_ready) begin
        wc_held_valid <= 1'b1;
        wc_held       <= wc;
      end
      if (s2_valid && !s2_sq && (s2.kind == K_WCANCEL || s2.kind == K_CHAINS)) wc_held_valid <= 1'b0;
    end
  end

  assign req_ready = init_busy ? 4'd0 : ~in_valid;
  assign wc_ready  = !init_busy && !wc_held_valid;
  assign waiting_pop     = waiting_take;
  assign waiting_in = {s2.kind == K_NEW ? LOP_NEW : LOP_CANCEL,
                       s2.session, s2.instr, s2.side, s2.ioc,
                       s2.kind == K_NEW ? {s2.price, s2.qty} : s2_ref,
                       s2.kind == K_NEW ? {spare_node, spare_tag} : s2_id};

  assign trace_admit_valid = pop_port;
  assign trace_admit_port  = s2.port;
  // the arrival count takes a push a cycle late, and a marker parks behind every arrival decided before it
  assign park_in = {s2.session, s2_ref[2:0], waiting_pushes + QW'(s3_push)};

  assign trace_admit_held    = queue_push || park_push;
  assign trace_resume_valid  = waiting_pop || park_pop;
  assign trace_resume_parked = park_pop;
  assign trace_resume_port   = s2.port;

  // a walker cancel takes its place in the lane's order where it commits, not at its handshake
  assign trace_walker_valid = s2_valid && !s2_sq && s2.kind == K_WCANCEL;
  assign trace_walker_order = {wc_held.node, wc_held.tag};


  // stage 2 state updates
  always_ff @(posedge clk) begin
    if (init_busy) begin
      floor_mem[init_index[IB-1:0]]      <= '0;
      hold_mem[init_index[IB-1:0]]       <= '0;
      wait_mem[init_index[IB-1:0]]       <= '0;
    end else begin
      if (hold_inc) hold_mem[s2.instr[IB-1:0]] <= hold_cur + 1'b1;
      if (hold_dec) hold_mem[s2.instr[IB-1:0]] <= hold_cur - 1'b1;
      if (s3_push || s3_pop) wait_mem[s3_instr] <= s3_wait;
      if (floor_write) floor_mem[band_instr_q] <= band_floor_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_hit && reg_write && reg_addr[1:0] == 2'd0) band_request[reg_instr] <= reg_wdata[15:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd1_we <= 1'b0; fwd2_we <= 1'b0;
      fwd1_level <= '0; fwd2_level <= '0;
      fwd1_total <= '0; fwd2_total <= '0;
      fwd1_word <= '0; fwd2_word <= '0; fwd1_hot <= '0; fwd1_nonzero <= 1'b0;
      fwd1_dirty <= '0; fwd2_dirty <= '0; fwd1_row_hot <= '0; fwd1_changed <= 1'b0; fwd1_md <= 1'b0;
      agg_rem_nonzero <= 1'b0;
      alloc_q   <= 1'b0;
      agg_phase <= A_IDLE;
      agg_cands <= '0;
      agg_position <= '0;
      agg_found <= 1'b0;
      agg_start_q <= '0;
      start_above <= '0;
      start_group <= '0;
      start_low   <= '0;
      agg_rem   <= '0;
      agg_stop  <= 1'b0;
      agg       <= '0;
      agg_id    <= '0;
      agg_floor <= '0;
      agg_floor_up <= '0;
      port_waiting   <= '0;
      s3_push        <= 1'b0;
      s3_pop         <= 1'b0;
      s3_instr       <= '0;
      s3_port        <= '0;
      s3_wait        <= '0;
      s3_port_count  <= '0;
      waiting_pushes <= '0;
      waiting_pops   <= '0;
      wc_count  <= '0;
      rr_next   <= '0;
      node_limit  <= '0;
      bar_state   <= '0;
      bar_target  <= '0;
      bar_count   <= '0;
      band_active <= 1'b0;
      band_step   <= '0;
      band_full0  <= 1'b0;
      band_dirty0 <= 1'b0;
      band_full1  <= 1'b0;
      band_dirty1 <= 1'b0;
      band_done   <= 1'b0;
      band_last   <= 1'b0;
      band_row0   <= 1'b0;
      band_row1   <= 1'b0;
      band_leaving <= '0;
      band_instr_q <= '0;
      band_floor_q <= '0;
      md_inflight <= '0;
      md_open     <= 1'b0;
    end else begin
      fwd1_we    <= s2_has_level;
      fwd1_level <= s2.level;
      fwd1_total <= total_new;
      fwd1_word  <= word_cur;
      fwd1_hot   <= s2_index_hot;
      fwd1_nonzero <= nonzero_new;
      fwd1_dirty <= dirty_cur;
      fwd1_row_hot <= s2_row_hot;
      fwd1_changed <= total_changed;
      fwd1_md    <= s2.kind == K_MD;
      fwd2_we    <= fwd1_we;
      fwd2_level <= fwd1_level;
      fwd2_total <= fwd1_total;
      fwd2_word  <= fwd1_word_fixed;
      fwd2_dirty <= fwd1_dirty_fixed;

      if (issue_port != '0) rr_next <= port_pick + 2'd1;

      // aggressor walk: every new order in stage 2 loads the walk registers, which is safe because no new
      // order reaches stage 2 unsquashed while a walk is running, and only the phase waits for the decision
      if (live2 && s2_is_new) begin
        agg_cands <= cross_cands;
        agg_rem   <= s2.qty;
        agg_stop  <= 1'b0;
        agg       <= s2;
        agg_id    <= s2.waiting ? waiting_head.id : {spare_node, spare_tag};
        agg.level <= s2.level;
        agg_floor <= s2_floor;
        agg_floor_up <= s2_floor[15:XB] + 1'b1;
      end
      if (agg_phase == A_SETUP) begin
        if (!LUT_BITMAP) agg_cands <= walk_order;
        agg_start_q <= at_or_above(walk_first);
        for (int g = 0; g < L / 16; g++) begin
          start_above[g] <= g > int'(walk_first[XB-1:4]);
          start_group[g] <= g == int'(walk_first[XB-1:4]);
        end
        for (int j = 0; j < 16; j++) start_low[j] <= j >= int'(walk_first[3:0]);
        agg_phase <= A_PICK;
      end else if (agg_phase == A_PICK) begin
        agg_cands <= agg_cands & ~pick_next;
        agg_position <= pick_position;
        agg_found <= pick_taken;
        if (pick_wrap) begin
          agg_start_q <= '1;
          start_above <= '1;
        end else begin
          agg_phase <= A_ISSUE;
        end
      end else if (issue_walk) begin
        if (agg_stop || !agg_found) begin
          agg_phase <= A_IDLE;
        end else begin
          agg_cands <= agg_cands & ~pick_next;
          agg_position <= pick_position;
          agg_found <= pick_taken;
          if (pick_wrap) begin
            agg_start_q <= '1;
            start_above <= '1;
            agg_phase <= A_PICK;
          end
        end
      end
      if (live2 && s2_is_new) agg_rem_nonzero <= s2_adj_qty;
      if (s2_valid && !s2_sq && s2.kind == K_TAKE && sub_total) begin
        agg_rem <= take_all ? agg_rem - total_cur[15:0] : 16'd0;
        agg_rem_nonzero <= take_all && !total_equal;
        if (!take_all || total_equal) agg_stop <= 1'b1;
      end
      // a walk starts only from idle, where nothing above changes
      if (start_agg) agg_phase <= A_SETUP;

      // waiting orders
      s3_push       <= queue_push;
      s3_pop        <= waiting_pop;
      s3_instr      <= s2.instr[IB-1:0];
      s3_port       <= s2.port;
      s3_wait       <= wait_base + {{(QW-3){wait_step[2]}}, wait_step};
      s3_port_count <= port_base + {{(QW-3){port_step[2]}}, port_step};
      if (s3_push || s3_pop) port_waiting[s3_port] <= s3_port_count;
      if (s3_push) waiting_pushes <= waiting_pushes + 1'b1;
      if (waiting_pop)  waiting_pops   <= waiting_pops + 1'b1;
      wc_count <= wc_count + 3'((s2_valid && !s2_sq && s2.kind == K_WCANCEL) ? 1 : 0)
                           - 3'((hold_dec && s2.walker) ? 1 : 0);

      // the node limit follows the allocation a cycle later, long before any cancel can name the node
      alloc_q <= do_alloc;
      if (alloc_q && record_id_q[31:12] > node_limit) node_limit <= record_id_q[31:12];


      // Barrier acknowledgements once older items retired and their writes were granted. A target that
      // covers several markers stays done and acknowledges one a cycle.
      for (int p = 0; p < 4; p++) begin
        if (bar_state[p] == 2'd1 && !gap_negative(items_retired, bar_target[p])) begin
          bar_state[p]  <= 2'd2;
          bar_target[p] <= writes_pushed;
        end
        if (bar_done[p]) begin
          bar_count[p] <= bar_count[p] - 5'd1;
          if (bar_count[p] == 5'd1) bar_state[p] <= 2'd0;
        end
      end
      // a marker that is not parked is applied, which is known without the rest of the decision
      if (s2_valid && !s2_sq && s2.kind == K_BARRIER && !park_barrier) begin
        bar_state[s2.port]  <= 2'd1;
        bar_target[s2.port] <= items_accepted + 16'(work_push ? 1 : 0) + 16'd1;
        bar_count[s2.port]  <= bar_count[s2.port] + 5'(bar_done[s2.port] ? 0 : 1);
      end

      // band move
      if (issue_band && !band_active) band_active <= 1'b1;
      if (issue_band) band_step <= band_index + 4'd1;
      // Each side's check gathers its rows, and the floor is written two cycles after the last row, before
      // any later operation can read it. The occupied levels that leave are reduced in two steps, a group of
      // 16 in stage 2 and the groups a cycle later.
      if (issue_band && !band_active) begin
        band_full0  <= 1'b0;
        band_dirty0 <= 1'b0;
        band_full1  <= 1'b0;
        band_dirty1 <= 1'b0;
      end
      band_row0 <= s2_valid && s2.kind == K_BAND0;
      band_row1 <= s2_valid && s2.kind == K_BAND1;
      for (int g = 0; g < L / 16; g++) band_leaving[g] <= (word_cur[16 * g +: 16] & s2_mask[16 * g +: 16]) != '0;
      // variant B tests a band row through the crossing test, on the row's own side
      if (LUT_BITMAP) band_leaving <= (L / 16)'(crossing);
      if (band_row0) band_full0 <= band_full0 || band_leaving != '0;
      if (band_row1) band_full1 <= band_full1 || band_leaving != '0;
      if (s2_valid && s2.kind == K_BAND0) band_dirty0 <= band_dirty0 || (dirty_cur & s2_row_mask) != '0;
      band_last <= s2_valid && s2.kind == K_BAND1 && (index_of(s2.level) >> 5) == XB'(ROWS - 1);
      band_done <= band_last;
      if (s2_valid && s2.kind == K_BAND1) begin
        band_dirty1  <= band_dirty1 || (dirty_cur & s2_row_mask) != '0;
        band_instr_q <= s2.instr[IB-1:0];
        band_floor_q <= s2.price;
      end
      if (band_done) band_active <= 1'b0;

      md_inflight <= md_inflight + 3'(issue_md ? 1 : 0) - 3'(md_push ? 1 : 0);
      // room for a level update, judged a cycle early and counting the update issued in that cycle
      md_open <= 4'(md_count) + 4'(md_inflight) + 4'(issue_md ? 1 : 0) < 4'd4;
    end
  end

  // band status takes one write a cycle, so a move result that meets a BAND_FLOOR write of another
  // instrument waits a cycle, and one that meets a write of its own instrument, or finds one waiting, is
  // dropped
  logic          status_we;
  logic [IB-1:0] status_index;
  logic [1:0]    status_value;
  logic          result_held, result_wait, result_any;
  logic [IB-1:0] result_index, result_next_index;
  logic [1:0]    result_value, result_next_value;

  always_comb begin
    result_any        = (band_done && !band_wanted[band_instr_q]) || result_held;
    result_next_index = band_done ? band_instr_q : result_index;
    result_next_value = !band_done ? result_value : (band_full0 || band_full1) ? 2'd1
                      : (band_dirty0 || band_dirty1) ? 2'd2 : 2'd0;
    status_we    = result_any;
    status_index = result_next_index;
    status_value = result_next_value;
    result_wait  = 1'b0;
    if (reg_hit && reg_write && reg_addr[1:0] == 2'd0) begin
      status_we    = 1'b1;
      status_index = reg_instr;
      status_value = 2'd3;
      result_wait  = result_any && result_next_index != reg_instr;
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      bar_done[p]    = bar_state[p] == 2'd2 && !gap_negative(writes_granted, bar_target[p]);
      barrier_ack[p] = bar_done[p];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack      <= 1'b0;
      reg_rdata    <= '0;
      reg_hit_q    <= 1'b0;
      reg_mult_q   <= 1'b0;
      reg_early    <= '0;
      enable       <= '1;
      band_status  <= '0;
      result_held  <= 1'b0;
      result_index <= '0;
      result_value <= '0;
      band_pending <= 1'b0;
      band_instr   <= '0;
      band_floor   <= '0;
      band_load    <= 1'b0;
      band_pick_hot <= '0;
      band_wanted  <= '0;
    end else begin
      reg_hit_q  <= reg_hit;
      reg_mult_q <= reg_hit && !reg_write && reg_addr[1:0] == 2'd1;
      reg_early  <= '0;
      if (reg_hit && !reg_write) begin
        case (reg_addr[1:0])
          2'd0: reg_early <= {16'd0, floor_mem[reg_instr]};
          2'd2: reg_early <= {31'd0, enable[reg_instr]};
          2'd3: reg_early <= {30'd0, (result_held && result_index == reg_instr) ? result_value
                                                                                : band_status[reg_instr]};
          default: ;
        endcase
      end
      reg_ack   <= reg_hit_q;
      reg_rdata <= reg_mult_q ? {16'd0, multiplier_read} : reg_early;

      // Every BAND_FLOOR write is kept per instrument until its move is loaded, so a write that meets a move
      // in progress runs after it. The lowest instrument with a request is picked once the move before it
      // has finished, and its floors are read in the next cycle.
      band_load <= 1'b0;
      if (band_done) band_pending <= 1'b0;
      if (!init_busy && !band_pending && !band_load && band_wanted != '0) begin
        band_load <= 1'b1;
        band_pick_hot <= band_lowest;
      end
      if (band_load) begin
        band_pending <= 1'b1;
        band_instr   <= 6'(band_pick);
        band_floor   <= band_request[band_pick];
        band_wanted[band_pick] <= 1'b0;
      end
      if (status_we) band_status[status_index] <= status_value;
      result_held <= result_wait;
      if (result_wait) begin
        result_index <= result_next_index;
        result_value <= result_next_value;
      end

      if (reg_hit && reg_write) begin
        case (reg_addr[1:0])
          2'd0: band_wanted[reg_instr] <= 1'b1;
          2'd2: enable[reg_instr] <= reg_wdata[0];
          default: ;
        endcase
      end
    end
  end

  // The multiplier is only read by the register bus, and its reads take a cycle more. Variant A keeps it in
  // block ram. Variant B keeps it in distributed ram, because its dirty rows take that block.
  logic multiplier_we;
  logic [IB-1:0] multiplier_waddr;
  logic [15:0]   multiplier_wdata;

  assign multiplier_we    = init_busy || (reg_hit && reg_write && reg_addr[1:0] == 2'd1);
  assign multiplier_waddr = init_busy ? init_index[IB-1:0] : reg_instr;
  assign multiplier_wdata = init_busy ? 16'd1 : reg_wdata[15:0];

  if (LUT_BITMAP) begin : g_multiplier_lut
    logic [15:0] multiplier_mem [NINST];
    always_ff @(posedge clk) begin
      if (multiplier_we) multiplier_mem[multiplier_waddr] <= multiplier_wdata;
      multiplier_read <= multiplier_mem[reg_instr];
    end
  end else begin : g_multiplier_block
    (* ram_style = "block" *) logic [15:0] multiplier_mem [NINST];
    always_ff @(posedge clk) begin
      if (multiplier_we) multiplier_mem[multiplier_waddr] <= multiplier_wdata;
      multiplier_read <= multiplier_mem[reg_instr];
    end
  end

  // Variant B's bitmap path. A level's bit sits at its walk position, the index reversed on the bid side,
  // so that a sell walks the bids upwards as a buy walks the asks. Stage 1 reads both sides of the
  // instrument, which then hold every result but the newest two, and puts in the first forwarding
  // register's bit. The op in stage 2 is left out of the crossing test when it is on the same word and added
  // in stage 2 from registers, which keeps the reduction out of stage 2. A commit writes back only the
  // group of four bits around its level, so no result carries a whole word.
  if (LUT_BITMAP) begin : g_pairs
    logic [XB-1:0]   row_base;
    logic            row_keep, row_of_start, row_of_stop;
    logic [L/16-1:0] s2_walk_high, fwd1_walk_high, f1_high, y_high;
    logic [15:0]     s2_walk_low, fwd1_walk_low;
    logic [XB-1:0]   s1_walk, y_walk;
    logic            cross_reversed, f1_cross, f1_group, hit_cross_now, y_first, y_second, hit1_group;
    logic [L-1:0]    cross_read, cross_next, cands_next, cross_other, cands_q;
    logic [L/2-1:0]  group_select;
    logic [2*L-1:0]  pair_read;
    logic [3:0]      group_next, group_q, group_cur, fwd1_group, group_written;

    function automatic logic [XB-1:0] walk_of(input logic [11:0] level);
      return level[XB] ? level[XB-1:0] : ~level[XB-1:0];
    endfunction

    assign s1_walk   = walk_of(s1.level);
    assign pair_read = {port_b_rdata, port_a_rdata};
    assign y_walk    = walk_of(s2.level);

    always_comb begin
      for (int x = 0; x < L; x++)
        s1_mask[x] = mask_keep[x / 16] ^ (mask_first_group[x / 16] && mask_first_low[x % 16])
                   ^ (mask_second_group[x / 16] && mask_second_low[x % 16]);
    end

    // The masks are in walk positions, so a band row takes its leaving levels, in index order, from the
    // bounds of the band.
    always_comb begin
      row_base     = index_of(s1.level) & ~XB'(31);
      row_keep     = (row_base > (band_start & ~XB'(31))) ^ (row_base > (band_stop & ~XB'(31))) ^ band_invert;
      row_of_start = row_base == (band_start & ~XB'(31));
      row_of_stop  = row_base == (band_stop & ~XB'(31));
      for (int j = 0; j < 32; j++)
        row_leaving[j] = row_keep ^ (row_of_start && band_start_low[j]) ^ (row_of_stop && band_stop_low[j]);
    end

    // stage 1, crossing candidates
    always_comb begin
      cross_reversed = s1_band ? !s1.level[XB] : s1.level[XB];
      for (int x = 0; x < L; x++) cross_read[x] = cross_reversed ? port_a_rdata[L - 1 - x] : port_b_rdata[x];
      f1_cross = fwd1_we && word_of(fwd1_level) == cross_word_s1;
      f1_high  = f1_cross ? fwd1_walk_high : '0;
      for (int x = 0; x < L; x++)
        cross_next[x] = (f1_high[x / 16] && fwd1_walk_low[x % 16]) ? fwd1_nonzero : cross_read[x];
      cands_next = cross_next & s1_mask;

      hit_cross_now = s2_has_level && word_of(s2.level) == cross_word_s1;
      y_high        = hit_cross_now ? s2_walk_high : '0;
      for (int x = 0; x < L; x++) cross_other[x] = cands_next[x] && !(y_high[x / 16] && s2_walk_low[x % 16]);
      y_first       = y_walk >= mask_first_index;
      y_second      = mask_shift ? y_walk > mask_second_index : y_walk >= mask_second_index;
    end

    // stage 1, the group of four around the level, picked by a select decoded in stage 0
    always_comb begin
      group_next = '0;
      for (int k = 0; k < L / 2; k++)
        if (group_select[k]) group_next = group_next | pair_read[4 * k +: 4];
      f1_group   = fwd1_we && fwd1_level[11:2] == s1.level[11:2];
      if (f1_group) group_next[fwd1_level[1:0]] = fwd1_nonzero;
    end

    assign own_bit     = group_q[s2.level[1:0]];
    assign cross_ahead = 1'b0;
    assign own_ahead   = 1'b0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        s2_walk_high <= '0;
        s2_walk_low  <= '0;
        cands_q      <= '0;
        group_q      <= '0;
        hit1_group   <= 1'b0;
        cross_rest   <= '0;
        cross_bit_q  <= 1'b0;
        group_select <= '0;
        fwd1_walk_high <= '0;
        fwd1_walk_low  <= '0;
        fwd1_group     <= '0;
      end else begin
        s2_walk_high <= '0;
        s2_walk_high[s1_walk[XB-1:4]] <= 1'b1;
        s2_walk_low  <= '0;
        s2_walk_low[s1_walk[3:0]] <= 1'b1;
        cands_q      <= cands_next;
        group_q      <= group_next;
        hit1_group   <= s2_has_level && s2.level[11:2] == s1.level[11:2];
        // the reduction is finished in stage 2, over its groups of 16
        for (int g = 0; g < L / 16; g++) cross_rest[g] <= cross_other[16 * g +: 16] != '0;
        cross_bit_q  <= y_first ^ y_second ^ mask_flip;
        group_select <= '0;
        group_select[{s0.level[XB], s0.level[XB-1:2]}] <= 1'b1;
        fwd1_walk_high <= s2_walk_high;
        fwd1_walk_low  <= s2_walk_low;
        fwd1_group     <= group_cur;
      end
    end

    // stage 2, the newest result's bit
    always_comb begin
      for (int x = 0; x < L; x++)
        cross_cands[x] = (hit1_cross && fwd1_walk_high[x / 16] && fwd1_walk_low[x % 16]) ? fwd1_nonzero && cross_bit_q
                                                                                          : cands_q[x];
      group_cur = group_q;
      if (hit1_group) group_cur[fwd1_level[1:0]] = fwd1_nonzero;
    end

    // write back
    always_comb begin
      group_written = fwd1_group;
      group_written[fwd1_level[1:0]] = fwd1_nonzero;
      bitmap_we    = init_busy ? '1 : fwd1_we ? BITMAP_WE'(1) << {fwd1_level[XB], fwd1_level[XB-1:2]} : '0;
      bitmap_wdata = init_busy ? '0 : group_written;
    end

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused;
    assign unused = ^{mask_first, mask_second, cross_cur, own_early, cross_early};
    /* verilator lint_on UNUSEDSIGNAL */
  end else begin : g_words
    logic [L-1:0]   forward_word, cross_keep, read_mask, ahead_position;
    logic           f1_cross, f2_cross, hit_cross_now, use_forward, forward_rest;
    logic [L/8-1:0] read_rest;

    assign s1_mask      = mask_first ^ mask_second ^ {L{mask_flip}};
    assign cross_cands  = cross_cur & s2_mask;
    assign bitmap_we    = init_busy || fwd1_we;
    assign bitmap_wdata = init_busy ? '0 : fwd1_word_fixed;
    assign cross_bit_q  = 1'b0;
    assign row_leaving  = '0;

    // The crossing test is reduced in stage 1, with the two older results applied. The op in stage 2 is left
    // out when it is on this word, because its new bit, added in stage 2, is the only one that can differ.
    // The block RAM's output arrives 4.26 ns into the cycle, so it is only masked and reduced in groups of
    // eight there, and the mask and the forwarded word are prepared beside it.
    always_comb begin
      f1_cross       = fwd1_we && word_of(fwd1_level) == cross_word_s1;
      f2_cross       = fwd2_we && word_of(fwd2_level) == cross_word_s1;
      use_forward    = f1_cross || f2_cross;
      forward_word   = f1_cross ? fwd1_word_fixed : fwd2_word;
      hit_cross_now  = s2_has_level && word_of(s2.level) == cross_word_s1;
      ahead_position = hit_cross_now ? s2_index_hot : '0;
      cross_keep     = s1_mask & ~ahead_position;
      read_mask      = use_forward ? '0 : cross_keep;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_rest    <= '0;
        forward_rest <= 1'b0;
        cross_ahead  <= 1'b0;
      end else begin
        for (int g = 0; g < L / 8; g++) read_rest[g] <= (cross_early[8 * g +: 8] & read_mask[8 * g +: 8]) != '0;
        forward_rest <= use_forward && (forward_word & cross_keep) != '0;
        cross_ahead  <= (ahead_position & s1_mask) != '0;
      end
    end

    assign cross_rest = (L / 16)'({read_rest != '0 || forward_rest});

    // The level's own bit is picked in stage 1 in the same way, from the word that stage 2 would take as
    // word_old and from the word of the op in stage 2, which becomes the first forwarding register's.
    logic [L-1:0]   own_hot, own_forward_word, own_read_mask;
    logic           f1_own, f2_own, own_use_forward, own_forward_bit;
    logic [L/8-1:0] own_read_bits;

    always_comb begin
      own_hot          = '0;
      own_hot[index_of(s1.level)] = 1'b1;
      f1_own           = fwd1_we && word_of(fwd1_level) == word_of(s1.level);
      f2_own           = fwd2_we && word_of(fwd2_level) == word_of(s1.level);
      own_use_forward  = f1_own || f2_own;
      own_forward_word = f1_own ? fwd1_word_fixed : fwd2_word;
      own_read_mask    = own_use_forward ? '0 : own_hot;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        own_read_bits   <= '0;
        own_forward_bit <= 1'b0;
        own_ahead       <= 1'b0;
      end else begin
        for (int g = 0; g < L / 8; g++) own_read_bits[g] <= (own_early[8 * g +: 8] & own_read_mask[8 * g +: 8]) != '0;
        own_forward_bit <= own_use_forward && (own_forward_word & own_hot) != '0;
        own_ahead       <= (word_cur & own_hot) != '0;
      end
    end

    assign own_bit = own_read_bits != '0 || own_forward_bit;

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused;
    assign unused = ^{band_start_low, band_stop_low, mask_keep, mask_first_group, mask_second_group, mask_first_low,
                      mask_second_low, mask_first_index, mask_second_index, mask_shift};
    /* verilator lint_on UNUSEDSIGNAL */
  end

  // hooks and status kept for the testbench and for debug
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{sram_rsp_corrected, reg_wdata[31:16], trace_admit_valid, trace_admit_port, trace_admit_held, trace_resume_valid,
                    trace_resume_parked, trace_resume_port, trace_walker_valid, trace_walker_order, walker_faults,
                    halted, spill_fault, spill_count, rep_sel[119:118], rep_sel[103:64], md_room, spare_count};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
