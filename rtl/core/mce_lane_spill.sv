module mce_lane_spill #(
  parameter int WIDTH = 80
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

  output logic [19:0] count,
  output logic        fault
);

  import mce_pkg::*;

  localparam int HIGH = WIDTH - 64;

  // Every entry sits in a node of its own, taken from the lane's allocation FIFO, with the node of the entry
  // behind it. The tail node and the one after it are taken ahead, so that an arrival is written at once.
  logic        tail_valid, next_valid;
  logic [19:0] tail_node, next_node, head_node;
  logic [11:0] tail_tag, next_tag, head_tag;

  // write buffer, word 0 then word 1, the entry's high bits and the link in word 1
  logic [1:0]            write_left;
  logic [19:0]           write_node;
  logic [WIDTH+31:0]     write_data;

  // the head's word 1 then word 0 are read, one entry at a time
  logic [1:0]   read_issue;
  logic [1:0]   read_wait;
  logic [HIGH-1:0] read_high;
  logic [19:0]  read_link;
  logic [11:0]  read_link_tag;

  assign ready = tail_valid && next_valid && write_left == 2'd0 && !fault;
  assign busy  = count != '0 || read_wait != 2'd0 || write_left != 2'd0;

  assign node_take = node_valid && (prepare || busy) && (!tail_valid || !next_valid) && !fault;

  // word 1 keeps state 0 (free) in its low bits, so a stale cancel that names the node is refused
  always_comb begin
    req_valid = 1'b0;
    req_write = 1'b0;
    req_addr  = '0;
    req_wdata = '0;
    if (write_left == 2'd2) begin
      req_valid = 1'b1;
      req_write = 1'b1;
      req_addr  = {write_node, 1'b0};
      req_wdata = write_data[63:0];
    end else if (write_left == 2'd1) begin
      req_valid = 1'b1;
      req_write = 1'b1;
      req_addr  = {write_node, 1'b1};
      req_wdata = {write_data[WIDTH+31:64], 16'd0};
    end else if (read_issue != 2'd0) begin
      req_valid = 1'b1;
      req_addr  = {head_node, read_issue == 2'd2};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_valid    <= 1'b0;
      next_valid    <= 1'b0;
      tail_node     <= '0;
      tail_tag      <= '0;
      next_node     <= '0;
      next_tag      <= '0;
      head_node     <= '0;
      head_tag      <= '0;
      write_left    <= '0;
      write_node    <= '0;
      write_data    <= '0;
      read_issue    <= '0;
      read_wait     <= '0;
      read_high     <= '0;
      read_link     <= '0;
      read_link_tag <= '0;
      count         <= '0;
      out_valid     <= 1'b0;
      out_data      <= '0;
      free_valid    <= 1'b0;
      free_node     <= '0;
      free_tag      <= '0;
      fault         <= 1'b0;
    end else begin
      out_valid <= 1'b0;
      if (free_valid && free_ready) free_valid <= 1'b0;

      // nodes taken ahead, the tail first, which is the head too while nothing is written
      if (node_take) begin
        if (!tail_valid) begin
          tail_valid <= 1'b1;
          tail_node  <= node_in;
          tail_tag   <= tag_in;
          head_node  <= node_in;
          head_tag   <= tag_in;
        end else begin
          next_valid <= 1'b1;
          next_node  <= node_in;
          next_tag   <= tag_in;
        end
      end

      // nodes given back once the queue has drained well below full
      if (release_ok && !prepare && !busy && !free_valid && !node_take) begin
        if (next_valid) begin
          next_valid <= 1'b0;
          free_valid <= 1'b1;
          free_node  <= next_node;
          free_tag   <= next_tag;
        end else if (tail_valid) begin
          tail_valid <= 1'b0;
          free_valid <= 1'b1;
          free_node  <= tail_node;
          free_tag   <= tail_tag;
        end
      end

      // an arrival is written into the tail with the next node as its link
      if (push) begin
        write_left <= 2'd2;
        write_node <= tail_node;
        write_data <= {push_data[WIDTH-1:64], next_node, next_tag, push_data[63:0]};
        tail_node  <= next_node;
        tail_tag   <= next_tag;
        next_valid <= 1'b0;
      end else if (req_valid && req_ready && write_left != 2'd0) begin
        write_left <= write_left - 2'd1;
      end

      // A read starts only with no write left, so it follows every write of its node into the port. One
      // entry is read at a time, and its node is freed once the entry has gone to the queue.
      if (read_issue == 2'd0 && read_wait == 2'd0 && count != '0 && write_left == 2'd0 && !push && room
          && !free_valid && !fault) begin
        read_issue <= 2'd2;
        read_wait  <= 2'd2;
      end
      if (req_valid && req_ready && write_left == 2'd0 && read_issue != 2'd0) read_issue <= read_issue - 2'd1;

      if (rsp_valid) begin
        read_wait <= read_wait - 2'd1;
        if (rsp_uncorrectable) fault <= 1'b1;
        if (read_wait == 2'd2) begin
          read_high     <= rsp_rdata[63:64-HIGH];
          read_link     <= rsp_rdata[63-HIGH -: 20];
          read_link_tag <= rsp_rdata[43-HIGH -: 12];
        end else if (!rsp_uncorrectable && !fault) begin
          out_valid  <= 1'b1;
          out_data   <= {read_high, rsp_rdata};
          head_node  <= read_link;
          head_tag   <= read_link_tag;
          free_valid <= 1'b1;
          free_node  <= head_node;
          free_tag   <= head_tag;
        end
      end

      count <= count + 20'(push ? 1 : 0) - 20'((rsp_valid && read_wait == 2'd1 && !rsp_uncorrectable && !fault) ? 1 : 0);
    end
  end

endmodule
