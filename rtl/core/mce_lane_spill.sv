module mce_lane_spill #(
  parameter int WIDTH = 80,
  parameter int STRANDS = 4
) (
  input  logic clk,
  input  logic rst_n,

  input  logic             prepare,
  input  logic             release_ok,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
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
  localparam int SB   = $clog2(STRANDS);

  // Entries go to the strands in turn, each a linked list of nodes taken from the lane's allocation FIFO, so
  // that one head read of every strand can be in flight. A strand keeps its tail, into which its next entry
  // is written, and the node after it, which that entry records as its link.
  logic [STRANDS-1:0]        tail_valid, next_valid, head_ready;
  logic [STRANDS-1:0][19:0]  tail_node, next_node, head_node;
  logic [STRANDS-1:0][11:0]  tail_tag, next_tag, head_tag;
  logic [SB-1:0]             write_strand, read_strand, answer_strand;
  logic [SB-1:0]             fill_strand;

  // write buffer, word 0 then word 1, the entry's high bits and the link in word 1
  logic [1:0]            write_left;
  logic [19:0]           write_node;
  logic [WIDTH+31:0]     write_data;

  // reads, word 1 then word 0 of each head, answered in request order
  logic                  read_second;
  logic [19:0]           read_node;
  logic [2:0]            in_flight;
  logic                  answer_second;
  logic [HIGH-1:0]       read_high;
  logic                  read_start;

  // nodes of entries that have gone back, and nodes given back once idle, waiting for the free port
  logic                  free_push, free_pop, free_any, release_push;
  logic [31:0]           free_in, release_in;
  logic [2:0]            free_count;
  logic [SB-1:0]         release_strand;

  assign ready = tail_valid[write_strand] && next_valid[write_strand] && write_left == 2'd0 && !fault;
  assign busy  = count != '0 || in_flight != '0 || write_left != 2'd0 || out_valid;

  // nodes are taken ahead, each strand's tail first, which is its head too while it holds nothing
  always_comb begin
    fill_strand = '0;
    for (int s = STRANDS - 1; s >= 0; s--) if (!tail_valid[s] || !next_valid[s]) fill_strand = SB'(s);
  end
  assign node_take = node_valid && (prepare || busy) && !(&(tail_valid & next_valid)) && !fault && !release_push;

  // The lane takes the address and data only with req_valid. Word 1 keeps state 0 (free) in its low bits,
  // so a stale cancel that names the node is refused.
  assign read_start = write_left == 2'd0 && !read_second && !push && count > 21'(in_flight) && head_ready[read_strand]
                      && room && in_flight < 3'(STRANDS) && free_count + in_flight < 3'd4 && !fault;
  assign req_valid = write_left != 2'd0 || read_second || read_start;
  assign req_write = write_left != 2'd0;
  assign req_addr  = write_left != 2'd0 ? {write_node, !write_left[1]}
                   : read_second ? {read_node, 1'b0} : {head_node[read_strand], 1'b1};
  assign req_wdata = write_left[1] ? write_data[63:0] : {write_data[WIDTH+31:64], 16'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_valid    <= '0;
      next_valid    <= '0;
      head_ready    <= '0;
      tail_node     <= '0;
      tail_tag      <= '0;
      next_node     <= '0;
      next_tag      <= '0;
      head_node     <= '0;
      head_tag      <= '0;
      write_strand  <= '0;
      read_strand   <= '0;
      answer_strand <= '0;
      write_left    <= '0;
      write_node    <= '0;
      write_data    <= '0;
      read_second   <= 1'b0;
      read_node     <= '0;
      in_flight     <= '0;
      answer_second <= 1'b0;
      read_high     <= '0;
      count         <= '0;
      out_valid     <= 1'b0;
      out_data      <= '0;
      fault         <= 1'b0;
    end else begin
      out_valid <= 1'b0;

      if (node_take) begin
        if (!tail_valid[fill_strand]) begin
          tail_valid[fill_strand] <= 1'b1;
          tail_node[fill_strand]  <= node_in;
          tail_tag[fill_strand]   <= tag_in;
          head_node[fill_strand]  <= node_in;
          head_tag[fill_strand]   <= tag_in;
          head_ready[fill_strand] <= 1'b1;
        end else begin
          next_valid[fill_strand] <= 1'b1;
          next_node[fill_strand]  <= node_in;
          next_tag[fill_strand]   <= tag_in;
        end
      end

      if (release_push) begin
        next_valid[release_strand] <= 1'b0;
        tail_valid[release_strand] <= next_valid[release_strand];
        head_ready[release_strand] <= next_valid[release_strand] && head_ready[release_strand];
      end

      // an arrival is written into its strand's tail with the next node as its link
      if (push) begin
        write_left                <= 2'd2;
        write_node                <= tail_node[write_strand];
        write_data                <= {push_data[WIDTH-1:64], next_node[write_strand], next_tag[write_strand],
                                      push_data[63:0]};
        tail_node[write_strand]   <= next_node[write_strand];
        tail_tag[write_strand]    <= next_tag[write_strand];
        next_valid[write_strand]  <= 1'b0;
        write_strand              <= write_strand + 1'b1;
      end else if (req_valid && req_ready && write_left != 2'd0) begin
        write_left <= write_left - 2'd1;
      end

      // A read starts only with no write left, so it follows every write of its node into the port. The next
      // head of a strand is known once its word 1 is back.
      if (req_ready && read_start) begin
        read_second             <= 1'b1;
        read_node               <= head_node[read_strand];
        head_ready[read_strand] <= 1'b0;
        read_strand             <= read_strand + 1'b1;
      end else if (req_ready && read_second && write_left == 2'd0) begin
        read_second <= 1'b0;
      end

      if (rsp_valid) begin
        answer_second <= !answer_second;
        if (rsp_uncorrectable) fault <= 1'b1;
        if (!answer_second) begin
          read_high                  <= rsp_rdata[63:64-HIGH];
          head_node[answer_strand]   <= rsp_rdata[63-HIGH -: 20];
          head_tag[answer_strand]    <= rsp_rdata[43-HIGH -: 12];
          head_ready[answer_strand]  <= 1'b1;
        end else begin
          out_valid     <= !rsp_uncorrectable && !fault;
          out_data      <= {read_high, rsp_rdata};
          answer_strand <= answer_strand + 1'b1;
        end
      end

      in_flight <= in_flight + 3'((req_ready && read_start) ? 1 : 0) - 3'((rsp_valid && answer_second) ? 1 : 0);
      count <= count + 21'(push ? 1 : 0) - 21'((rsp_valid && answer_second) ? 1 : 0);
    end
  end

  // nodes given back one a cycle, each strand's next node before its tail, once the queue has drained well
  // below full
  always_comb begin
    release_strand = '0;
    for (int s = STRANDS - 1; s >= 0; s--) if (tail_valid[s] || next_valid[s]) release_strand = SB'(s);
    release_push = release_ok && !prepare && !busy && free_count == '0 && (tail_valid != '0 || next_valid != '0);
    release_in   = next_valid[release_strand] ? {next_node[release_strand], next_tag[release_strand]}
                                              : {tail_node[release_strand], tail_tag[release_strand]};
  end

  // an entry's node is freed once both its words are back
  logic [STRANDS-1:0][31:0] reading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= '0;
    end else if (req_ready && read_start) begin
      reading[read_strand] <= {head_node[read_strand], head_tag[read_strand]};
    end
  end

  assign free_push = rsp_valid && answer_second && !rsp_uncorrectable && !fault;
  assign free_in   = reading[answer_strand];

  mce_fifo #(.WIDTH(32), .DEPTH(4)) u_frees (
    .clk, .rst_n,
    .in_valid (free_push || release_push), .in_ready (), .in_data (free_push ? free_in : release_in),
    .out_valid (free_any), .out_ready (free_pop), .out_data ({free_node, free_tag}),
    .count (free_count)
  );

  assign free_valid = free_any;
  assign free_pop   = free_any && free_ready;

endmodule
