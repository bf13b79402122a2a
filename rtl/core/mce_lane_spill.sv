module mce_lane_spill #(
  parameter int WIDTH = 80,
  parameter int STRANDS = 4
) (
  input  logic clk,
  input  logic rst_n,

  input  logic             prepare,
  input  logic             release_ok,
  input  logic             push_in,
  input  logic [WIDTH-1:0] push_in_data,
  output logic             ready,
  output logic             busy,
  input  logic             room,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,

  input  logic        node_valid,
  input  logic [19:0] node_in,
  input  logic [11:0] tag_in,
  output logic        node_take,
  output logic        free_valid,
  input  logic        free_ready,
  output logic [19:0] free_node,
  output logic [11:0] free_tag,

  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_write,
  output logic [20:0] req_addr,
  output logic [63:0] req_wdata,
  input  logic        rsp_valid,
  input  logic [63:0] rsp_rdata,
  input  logic        rsp_uncorrectable,

  output logic [20:0] count,
  output logic        fault
);

  import mce_pkg::*;

  localparam int HIGH = WIDTH - 64;
  localparam int CW   = $clog2(STRANDS) + 1;
  // the lists take a push in the cycle of a pop while full, which a fifo of their own size would refuse
  localparam int LD   = 2 * STRANDS;
  localparam int LW   = $clog2(LD) + 1;

  // Entry i sits in node n(i) and links n(i + STRANDS), so the entries form STRANDS linked lists taken in
  // turn, and a read of every strand's head can be in flight. The tails are kept in entry order, as are the
  // heads: entry i is written into the oldest tail with a fresh node as its link, which becomes the newest
  // tail, and entry i is read from the oldest head, whose word 1 gives the newest head. With the overflow
  // empty both lists hold the same nodes.
  logic        tails_push, tails_pop, tails_any;
  logic [31:0] tails_in, tails_out;
  logic [LW-1:0] tails_count;
  logic        heads_push, heads_pop, heads_any;
  logic [31:0] heads_in, heads_out;
  logic        fresh_valid;
  logic [31:0] fresh;

  // the lane's allocation reaches the node take, so the lists take their data in every cycle with room
  mce_lane_fifo #(.WIDTH(32), .DEPTH(LD), .BLOCK(1'b0)) u_tails (
    .clk, .rst_n,
    .in_valid (tails_push), .in_ready (), .in_data (tails_in),
    .out_valid (tails_any), .out_ready (tails_pop), .out_data (tails_out),
    .count (tails_count)
  );

  mce_lane_fifo #(.WIDTH(32), .DEPTH(LD), .BLOCK(1'b0)) u_heads (
    .clk, .rst_n,
    .in_valid (heads_push), .in_ready (), .in_data (heads_in),
    .out_valid (heads_any), .out_ready (heads_pop), .out_data (heads_out),
    .count ()
  );

  // The arrival is registered before it is applied, so the lane's decision drives only flip-flops. Its
  // word 0 is requested in that next cycle, which the decision itself used to start, so the overflow's
  // requests, nodes and counts keep their cycles.
  logic             push;
  logic [WIDTH-1:0] push_data;
  logic             writing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push      <= 1'b0;
      push_data <= '0;
    end else begin
      push <= push_in;
      if (!writing) push_data <= push_in_data;
    end
  end

  // words left to write, word 0 then word 1, and the link that goes into word 1
  logic [1:0]        write_left;
  logic              word_first;
  logic [19:0]       write_node;
  logic [31:0]       link;

  // reads, word 1 then word 0 of each head, answered in request order
  logic              read_second, read_start;
  logic [19:0]       read_node;
  logic              answer_second;
  logic [CW-1:0]     in_flight;
  logic              unread;
  logic [HIGH-1:0]   read_high;

  // nodes being read, then freed once both their words are back, and nodes given back when idle
  logic              reading_pop, frees_push, frees_pop, frees_any, release_push;
  logic [31:0]       reading_out, frees_in;
  logic [LW-1:0]     frees_count;

  mce_fifo #(.WIDTH(32), .DEPTH(LD)) u_reading (
    .clk, .rst_n,
    .in_valid (read_start && req_ready), .in_ready (), .in_data (heads_out),
    .out_valid (), .out_ready (reading_pop), .out_data (reading_out),
    .count ()
  );

  mce_fifo #(.WIDTH(32), .DEPTH(LD)) u_frees (
    .clk, .rst_n,
    .in_valid (frees_push), .in_ready (), .in_data (frees_in),
    .out_valid (frees_any), .out_ready (frees_pop), .out_data ({free_node, free_tag}),
    .count (frees_count)
  );

  assign free_valid = frees_any;
  assign frees_pop  = frees_any && free_ready;

  // after an uncorrectable read the overflow stays busy, so nothing passes the entries it lost
  assign writing   = push || write_left != 2'd0;
  assign word_first = push || write_left[1];

  // The strands' nodes are taken one a cycle, into both lists while they fill and then as the fresh node.
  // They are given back one a cycle once the queue has drained well below full, the fresh node first.
  // node_valid follows the lane's decision late in the cycle, so the other terms are combined ahead of it.
  (* keep *) logic want_fill, want_fresh;
  logic            fill_take;

  // A node taken to fill the lists enters them a cycle later from a register, so the lane's node offer,
  // which follows its decision, drives no list pointer. The lists are not read before the overflow's first
  // arrival, which comes at least two cycles after the last fill, and the count held includes the node.
  logic            fill_q;
  logic [31:0]     fill_node;
  logic [LW-1:0]   tails_held;

  assign tails_held = tails_count + LW'(fill_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_q    <= 1'b0;
      fill_node <= '0;
    end else begin
      fill_q    <= fill_take;
      fill_node <= {node_in, tag_in};
    end
  end

  assign want_fill    = (prepare || busy) && !fault && !release_push && tails_held != LW'(STRANDS);
  assign want_fresh   = (prepare || busy) && !fault && !release_push && tails_held == LW'(STRANDS)
                        && (!fresh_valid || push);
  assign fill_take    = node_valid && want_fill;
  assign node_take    = node_valid && (want_fill || want_fresh);
  assign release_push = release_ok && !prepare && !busy && frees_count == '0 && !fill_q && (tails_any || fresh_valid);

  assign tails_push = fill_q || push;
  assign tails_in   = push ? fresh : fill_node;
  assign tails_pop  = push || (release_push && !fresh_valid);

  // A read starts only with no write left, so it follows every write of its node into the port. An arrival
  // in the same cycle goes to another node, and the read leaves stage 2's decision off the request. With
  // at most STRANDS reads in flight, an unread entry is found from the count's low bits and a zero test.
  assign unread     = count[20:CW] != '0 || count[CW-1:0] > in_flight;
  assign read_start = !writing && !read_second && unread && heads_any
                      && room && frees_count + LW'(in_flight) < LW'(LD) && !fault;
  assign heads_push = fill_q
                      || (rsp_valid && !answer_second && !rsp_uncorrectable && !fault);
  assign heads_in   = rsp_valid ? rsp_rdata[63-HIGH -: 32] : fill_node;
  assign heads_pop  = (read_start && req_ready) || (release_push && !fresh_valid);

  assign reading_pop = rsp_valid && answer_second;
  assign frees_push  = (reading_pop && !rsp_uncorrectable && !fault) || release_push;
  assign frees_in    = release_push ? (fresh_valid ? fresh : tails_out) : reading_out;

  // The lane takes the address and data only with req_valid. Word 1 keeps state 0 (free) in its low bits,
  // so a stale cancel that names the node is refused.
  assign req_valid = writing || read_second || read_start;
  assign req_write = writing;
  assign req_addr  = writing ? {push ? tails_out[31:12] : write_node, !word_first}
                   : read_second ? {read_node, 1'b0} : {heads_out[31:12], 1'b1};
  assign req_wdata = word_first ? push_data[63:0] : {push_data[WIDTH-1:64], link, 16'd0};

  // Busy and ready are flip-flops loaded from the next state of their terms, so the lane's decision starts
  // from them. Ready is kept for both outcomes of this cycle's node take, which follows the decision, and
  // the take picks one a cycle later.
  logic [LW-1:0] tails_kept;
  logic [1:0]    left_next;
  logic          fresh_kept;
  logic          fault_next;
  logic          ready_base;
  logic          ready_none, ready_took, took_q;
  logic          count_zero_next;
  logic [CW-1:0] flight_next;
  logic          busy_q;

  always_comb begin
    tails_kept = tails_held + LW'(push) - LW'(tails_pop);
    fresh_kept = fresh_valid;
    if (push) fresh_kept = 1'b0;
    if (release_push && fresh_valid) fresh_kept = 1'b0;
    left_next = write_left;
    if (push) left_next = req_ready ? 2'd1 : 2'd2;
    else if (req_ready && write_left != 2'd0) left_next = write_left - 2'd1;
    fault_next = fault || (rsp_valid && rsp_uncorrectable);
    ready_base = !push_in && left_next == 2'd0 && !fault_next;
    count_zero_next = push == reading_pop ? count == '0 : reading_pop && count == 21'd1;
    flight_next = in_flight + CW'((req_ready && read_start) ? 1 : 0) - CW'((rsp_valid && answer_second) ? 1 : 0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_none <= 1'b0;
      ready_took <= 1'b0;
      took_q     <= 1'b0;
      busy_q     <= 1'b0;
    end else begin
      ready_none <= ready_base && tails_kept == LW'(STRANDS) && fresh_kept;
      ready_took <= ready_base && (want_fill ? tails_kept + 1'b1 == LW'(STRANDS) && fresh_kept
                                            : tails_kept == LW'(STRANDS) && (fresh_kept || want_fresh));
      took_q     <= node_valid;
      busy_q     <= !count_zero_next || flight_next != '0 || push_in || left_next != 2'd0
                    || (rsp_valid && answer_second && !rsp_uncorrectable && !fault) || fault_next;
    end
  end

  assign ready = took_q ? ready_took : ready_none;
  assign busy  = busy_q;


  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_valid   <= 1'b0;
      fresh         <= '0;
      write_left    <= '0;
      write_node    <= '0;
      link          <= '0;
      read_second   <= 1'b0;
      read_node     <= '0;
      answer_second <= 1'b0;
      in_flight     <= '0;
      read_high     <= '0;
      count         <= '0;
      out_valid     <= 1'b0;
      out_data      <= '0;
      fault         <= 1'b0;
    end else begin
      out_valid <= 1'b0;

      // an arrival is written into the oldest tail with the fresh node as its link, and the next fresh node
      // can be taken in the same cycle
      if (push) fresh_valid <= 1'b0;
      if (node_valid && want_fresh) begin
        fresh_valid <= 1'b1;
        fresh       <= {node_in, tag_in};
      end
      if (release_push && fresh_valid) fresh_valid <= 1'b0;

      if (push) begin
        write_left <= req_ready ? 2'd1 : 2'd2;
        write_node <= tails_out[31:12];
        link       <= fresh;
      end else if (req_ready && write_left != 2'd0) begin
        write_left <= write_left - 2'd1;
      end

      if (req_ready && read_start) begin
        read_second <= 1'b1;
        read_node   <= heads_out[31:12];
      end else if (req_ready && read_second && !writing) begin
        read_second <= 1'b0;
      end

      if (rsp_valid) begin
        answer_second <= !answer_second;
        if (rsp_uncorrectable) fault <= 1'b1;
        if (!answer_second) read_high <= rsp_rdata[63:64-HIGH];
        else out_valid <= !rsp_uncorrectable && !fault;
        if (answer_second) out_data <= {read_high, rsp_rdata};
      end

      in_flight <= in_flight + CW'((req_ready && read_start) ? 1 : 0) - CW'((rsp_valid && answer_second) ? 1 : 0);
      count     <= count + {{20{reading_pop && !push}}, push ^ reading_pop};
    end
  end

endmodule
