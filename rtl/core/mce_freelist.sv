module mce_freelist #(
  parameter int NODE_BITS     = 20,
  parameter int RECYCLE_DEPTH = 4096
) (
  input  logic             clk,
  input  logic             rst_n,

  output logic [3:0]       alloc_valid,
  input  logic [3:0]       alloc_ready,
  output logic [3:0][19:0] alloc_node,
  output logic [3:0][11:0] alloc_tag,

  input  logic [3:0]       free_valid,
  output logic [3:0]       free_ready,
  input  logic [3:0][19:0] free_node,
  input  logic [3:0][11:0] free_tag,

  output logic             sram_req_valid,
  input  logic             sram_req_ready,
  output logic             sram_req_write,
  output logic [20:0]      sram_req_addr,
  output logic [63:0]      sram_req_wdata,
  output logic             sram_req_live,
  input  logic             sram_rsp_valid,
  input  logic             sram_rsp_write,
  input  logic [63:0]      sram_rsp_rdata,
  input  logic             sram_rsp_corrected,
  input  logic             sram_rsp_uncorrectable,

  input  logic             reg_valid,
  input  logic             reg_write,
  input  logic [15:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata
);

  localparam int RW          = $clog2(RECYCLE_DEPTH);
  localparam int SPILL_LEVEL = RECYCLE_DEPTH / 2;

  typedef struct packed {
    logic [19:0] node;
    logic [11:0] tag;
  } entry_t;

  // recycle fifo
  (* ram_style = "block" *) entry_t recycle [RECYCLE_DEPTH];

  // The block RAM output is registered once more in the fabric, because its
  // clock-to-out alone takes half the cycle.
  logic [RW:0] recycle_wr, recycle_rd, recycle_count, recycle_next;
  logic        recycle_any, recycle_over, recycle_full;
  logic        recycle_read, recycle_direct, recycle_spill;
  logic        read_direct, read_spill, fetched_direct, fetched_spill;
  entry_t      recycle_out, fetched;

  // frees, one a cycle, round robin over the lanes
  logic       running;
  logic [1:0] free_last, free_pick;
  logic       free_any, free_take;
  entry_t     free_entry;

  always_comb begin
    free_any  = 1'b0;
    free_pick = free_last;
    for (int step = 4; step >= 1; step--) begin
      if (free_valid[2'(free_last + 2'(step))]) begin
        free_any  = 1'b1;
        free_pick = 2'(free_last + 2'(step));
      end
    end
  end

  assign free_take  = running && free_any && !recycle_full;
  assign free_entry = {free_node[free_pick], free_tag[free_pick]};

  always_comb begin
    free_ready = '0;
    if (free_take) free_ready[free_pick] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (free_take) recycle[recycle_wr[RW-1:0]] <= free_entry;
    recycle_out <= recycle[recycle_rd[RW-1:0]];
    fetched     <= recycle_out;
  end

  // allocation stage and the prefetch fifo of each lane
  logic       stage_valid, stage_push;
  // the stage's lane bits are replaced as the node enters a prefetch fifo
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t     stage;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0] lane_ready, lane_push, lane_space;
  logic [1:0] lane_last, lane_pick;
  logic       lane_any;
  logic [3:0][31:0] lane_out;

  logic [3:0][2:0] lane_count;
  logic            request_space;

  always_comb begin
    lane_any  = 1'b0;
    lane_pick = lane_last;
    for (int step = 4; step >= 1; step--) begin
      if (lane_ready[2'(lane_last + 2'(step))]) begin
        lane_any  = 1'b1;
        lane_pick = 2'(lane_last + 2'(step));
      end
    end
  end

  assign stage_push = stage_valid && lane_any;

  // room in each prefetch fifo, kept as a register beside its count
  logic [3:0][2:0] lane_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_held  <= '0;
      lane_ready <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        logic [2:0] held;
        held = lane_held[l] + 3'(lane_push[l]) - 3'(alloc_valid[l] && alloc_ready[l]);
        lane_held[l]  <= held;
        lane_ready[l] <= running && held != 3'd4;
      end
    end
  end

  always_comb begin
    lane_push = '0;
    if (stage_push) lane_push[lane_pick] = 1'b1;
  end

  for (genvar l = 0; l < 4; l++) begin : g_lane
    mce_fifo #(.WIDTH(32), .DEPTH(4)) u_prefetch (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (lane_push[l]),
      .in_ready  (lane_space[l]),
      .in_data   ({stage.node, stage.tag[11:2], 2'(l)}),
      .out_valid (alloc_valid[l]),
      .out_ready (alloc_ready[l]),
      .out_data  (lane_out[l]),
      .count     (lane_count[l])
    );
    assign alloc_node[l] = lane_out[l][31:12];
    assign alloc_tag[l]  = lane_out[l][11:0];
  end

  // free queue in word 0 of its nodes
  // The queue is two linked strands that take nodes in turn, so that two
  // head reads are in flight and hand-out runs at two nodes a round trip.
  // A tail's word 0 is written only when the next node joins its strand,
  // with the tail's tag kept here meanwhile, so joining costs one write.
  logic [20:0]      bump;
  logic [1:0][19:0] head, tail, head_next;
  logic [1:0][11:0] tail_tag, head_tag;
  logic [1:0][20:0] strand_count, strand_next;
  logic [1:0][1:0]  small_next;
  logic [1:0]       strand_three;
  logic [1:0][1:0]  strand_small;
  logic [1:0]       head_known, head_reading, read_wanted;
  logic             take_strand, join_strand;
  logic [20:0]      queue_count;
  logic             bump_left, queue_empty, queue_ready, taking_tail;
  logic             from_bump, from_queue, produce_room;

  assign bump_left   = !bump[NODE_BITS];
  assign queue_empty = strand_small[0] == 2'd0 && strand_small[1] == 2'd0;
  assign taking_tail = strand_small[take_strand] == 2'd1;
  assign queue_ready = taking_tail || (strand_small[take_strand] >= 2'd2 && head_known[take_strand]);

  // request fifo to the sram port
  logic        request_push, request_write, request_room;
  logic [20:0] request_addr;
  logic [63:0] request_wdata;
  logic [3:0]  request_count;
  logic        head_read, read_strand;

  // sources in order: bump pointer, free queue, recycle fifo
  assign produce_room   = !stage_valid || stage_push;
  // A direct read is alone in flight and only behind every spill, so the
  // stage is free when it lands and nodes keep their order.
  assign from_bump      = produce_room && bump_left;
  assign from_queue     = produce_room && !fetched_direct && !bump_left && !fetched_spill && queue_ready;
  assign recycle_direct = produce_room && !bump_left && queue_empty && recycle_any &&
                          !read_direct && !fetched_direct && !read_spill && !fetched_spill;
  assign recycle_spill  = !recycle_direct && recycle_over && request_room;
  assign recycle_read   = recycle_direct || recycle_spill;

  for (genvar t = 0; t < 2; t++) begin : g_strand
    assign read_wanted[t] = strand_small[t] >= 2'd2 && !head_known[t] && !head_reading[t];
  end

  assign read_strand = read_wanted[take_strand] ? take_strand : !take_strand;
  assign head_read   = |read_wanted && !fetched_spill && request_room;

  always_comb begin
    request_push  = 1'b0;
    request_write = 1'b0;
    request_addr  = '0;
    request_wdata = '0;
    if (fetched_spill && strand_small[join_strand] != 2'd0) begin
      request_push  = 1'b1;
      request_write = 1'b1;
      request_addr  = {tail[join_strand], 1'b0};
      request_wdata = {20'd0, fetched.node, 12'd0, tail_tag[join_strand]};
    end else if (head_read) begin
      request_push = 1'b1;
      request_addr = {head[read_strand], 1'b0};
    end
  end

  mce_fifo #(.WIDTH(86), .DEPTH(8)) u_request (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (request_push),
    .in_ready  (request_space),
    .in_data   ({request_write, request_addr, request_wdata}),
    .out_valid (sram_req_valid),
    .out_ready (sram_req_ready),
    .out_data  ({sram_req_write, sram_req_addr, sram_req_wdata}),
    .count     (request_count)
  );

  // Room for four requests covers the spill writes still in the read
  // pipeline and a head read pushed meanwhile.
  assign request_room  = request_count <= 4'd4;
  assign sram_req_live = 1'b1;

  // head words read back, in the order asked
  logic [1:0] reads_strand;
  logic [1:0] reads_count, reads_stale;
  logic       head_arrived, head_lost, arrived_strand;

  assign arrived_strand = reads_strand[0];
  assign head_arrived   = sram_rsp_valid && !sram_rsp_write && reads_stale == '0;
  assign head_lost      = head_arrived && sram_rsp_uncorrectable;

  // a node taken in the same cycle is handed out, not given up
  logic [20:0] lost_count, lost_pending;
  assign lost_count = queue_count - 21'(from_queue);

  // next queue and fifo counts, whose small flags are registered
  always_comb begin
    recycle_next = recycle_count + (RW+1)'(free_take) - (RW+1)'(recycle_read);
    strand_next  = strand_count;
    small_next   = strand_small;
    if (from_queue) begin
      strand_next[take_strand] = taking_tail ? '0 : strand_count[take_strand] - 1'b1;
      if (strand_small[take_strand] != 2'd3 || strand_three[take_strand])
        small_next[take_strand] = strand_small[take_strand] - 1'b1;
    end
    if (fetched_spill) begin
      strand_next[join_strand] = strand_count[join_strand] + 1'b1;
      if (strand_small[join_strand] != 2'd3) small_next[join_strand] = strand_small[join_strand] + 1'b1;
    end
    if (head_lost) begin
      strand_next = '0;
      small_next  = '0;
      if (fetched_spill) begin
        strand_next[join_strand] = 21'd1;
        small_next[join_strand]  = 2'd1;
      end
    end
  end

  // counts
  logic [20:0] free_count, quarantined;
  logic [2:0]  taken;

  always_comb begin
    taken = '0;
    for (int l = 0; l < 4; l++) taken = taken + 3'(alloc_valid[l] && alloc_ready[l]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running        <= 1'b0;
      recycle_wr     <= '0;
      recycle_rd     <= '0;
      recycle_count  <= '0;
      recycle_any    <= 1'b0;
      recycle_over   <= 1'b0;
      recycle_full   <= 1'b0;
      read_direct    <= 1'b0;
      read_spill     <= 1'b0;
      fetched_direct <= 1'b0;
      fetched_spill  <= 1'b0;
      free_last      <= 2'd3;
      lane_last      <= 2'd3;
      stage_valid    <= 1'b0;
      stage          <= '0;
      bump           <= 21'd1;
      head           <= '0;
      tail           <= '0;
      tail_tag       <= '0;
      strand_count   <= '0;
      strand_small   <= '0;
      strand_three   <= '0;
      head_next      <= '0;
      head_tag       <= '0;
      head_known     <= '0;
      head_reading   <= '0;
      take_strand    <= 1'b0;
      join_strand    <= 1'b0;
      reads_strand   <= '0;
      reads_count    <= '0;
      reads_stale    <= '0;
      free_count     <= (21'd1 << NODE_BITS) - 1'b1;
      queue_count    <= '0;
      lost_pending   <= '0;
      quarantined    <= '0;
    end else begin
      running <= 1'b1;
      if (free_take) begin
        recycle_wr <= recycle_wr + 1'b1;
        free_last  <= free_pick;
      end
      if (recycle_read) recycle_rd <= recycle_rd + 1'b1;
      recycle_count  <= recycle_next;
      recycle_any    <= recycle_next != '0;
      recycle_over   <= recycle_next > (RW+1)'(SPILL_LEVEL);
      recycle_full   <= recycle_next == (RW+1)'(RECYCLE_DEPTH);
      strand_count   <= strand_next;
      strand_small   <= small_next;
      for (int t = 0; t < 2; t++) strand_three[t] <= strand_next[t] == 21'd3;
      read_direct    <= recycle_direct;
      read_spill     <= recycle_spill;
      fetched_direct <= read_direct;
      fetched_spill  <= read_spill;

      // allocation stage
      if (stage_push) begin
        stage_valid <= 1'b0;
        lane_last   <= lane_pick;
      end
      if (from_bump) begin
        stage_valid <= 1'b1;
        stage       <= {bump[19:0], 12'd4};
        bump        <= bump + 1'b1;
      end else if (from_queue) begin
        stage_valid <= 1'b1;
        take_strand <= !take_strand;
        if (taking_tail) begin
          stage                   <= {head[take_strand], tail_tag[take_strand] + 12'd4};
        end else begin
          stage                   <= {head[take_strand], head_tag[take_strand] + 12'd4};
          head[take_strand]       <= head_next[take_strand];
          head_known[take_strand] <= 1'b0;
        end
      end else if (fetched_direct) begin
        stage_valid <= 1'b1;
        stage       <= {fetched.node, fetched.tag + 12'd4};
      end

      // spill to the tail of the joining strand
      if (fetched_spill) begin
        join_strand           <= !join_strand;
        tail[join_strand]     <= fetched.node;
        tail_tag[join_strand] <= fetched.tag;
        if (strand_small[join_strand] == 2'd0) head[join_strand] <= fetched.node;
      end

      // head reads in flight, oldest in bit 0
      if (head_read) head_reading[read_strand] <= 1'b1;
      case ({head_read, sram_rsp_valid && !sram_rsp_write})
        2'b10: begin
          reads_strand[reads_count[0]] <= read_strand;
          reads_count <= reads_count + 1'b1;
        end
        2'b01: begin
          reads_strand <= {1'b0, reads_strand[1]};
          reads_count  <= reads_count - 1'b1;
        end
        2'b11: begin
          reads_strand <= {1'b0, reads_count[1] ? reads_strand[1] : read_strand};
          if (reads_count[1]) reads_strand[1] <= read_strand;
        end
        default: ;
      endcase
      if (sram_rsp_valid && !sram_rsp_write && reads_stale != '0) reads_stale <= reads_stale - 1'b1;

      if (head_arrived) begin
        head_reading[arrived_strand] <= 1'b0;
        head_known[arrived_strand]   <= !head_lost;
        head_next[arrived_strand]    <= sram_rsp_rdata[43:24];
        head_tag[arrived_strand]     <= sram_rsp_rdata[11:0];
      end

      // The links behind a bad head word are unknown, so both strands are
      // given up and counted as quarantined. A read of the other strand
      // still in flight is dropped when it returns.
      if (head_lost) begin

        head_known   <= '0;
        head_reading <= '0;
        reads_stale  <= reads_count - 1'b1 + 2'(head_read);
        take_strand  <= join_strand;
        if (fetched_spill) head[join_strand] <= fetched.node;
      end

      // queue length, and nodes given up, counted a cycle later
      if (head_lost)          queue_count <= 21'(fetched_spill);
      else if (fetched_spill) queue_count <= queue_count + 1'b1;
      else if (from_queue)    queue_count <= queue_count - 1'b1;
      lost_pending <= head_lost ? lost_count : '0;
      quarantined  <= quarantined + lost_pending;
      free_count   <= free_count + 21'(free_take) - 21'(taken) - lost_pending;
    end
  end

  // Word 0 of a free node carries only its link and tag, the registers are
  // read-only, and a corrected read needs no action here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{sram_rsp_rdata[63:44], sram_rsp_rdata[23:12], sram_rsp_corrected, reg_write, reg_wdata,
                    request_space, lane_count, lane_space};
  /* verilator lint_on UNUSEDSIGNAL */

  // registers
  localparam logic [15:0] FREE_COUNT   = 16'h0090;
  localparam logic [15:0] BUMP_POINTER = 16'h0091;
  localparam logic [15:0] QUARANTINED  = 16'h0092;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
      if (reg_valid) begin
        case (reg_addr)
          FREE_COUNT: begin
            reg_ack   <= 1'b1;
            reg_rdata <= {11'd0, free_count};
          end
          BUMP_POINTER: begin
            reg_ack   <= 1'b1;
            reg_rdata <= {11'd0, bump};
          end
          QUARANTINED: begin
            reg_ack   <= 1'b1;
            reg_rdata <= {11'd0, quarantined};
          end
          default: ;
        endcase
      end
    end
  end

endmodule
