module mce_mac_event #(
  parameter int BITS = 4
) (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic event_in,

  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic event_out
);

  // Both resets must come from the same request, because the two counts are
  // only comparable when they restart together.
  // A count of one bit is a toggle, which is enough when events are further
  // apart than the crossing takes.
  logic [BITS-1:0] src_bin, src_gray, dst_gray, dst_bin, dst_seen;
  logic            event_held;

  function automatic logic [BITS-1:0] from_gray(input logic [BITS-1:0] gray);
    logic [BITS-1:0] value;
    for (int i = 0; i < BITS; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  // The event is registered before it is counted, so that the logic that
  // forms it (the transmitter's take of a record) ends at a flip-flop of its
  // own unit and shares no LUT with the count.
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      event_held <= 1'b0;
      src_bin    <= '0;
      src_gray   <= '0;
    end else begin
      event_held <= event_in;
      if (event_held) begin
        src_bin  <= src_bin + 1'b1;
        src_gray <= (src_bin + 1'b1) ^ ((src_bin + 1'b1) >> 1);
      end
    end
  end

  mce_sync #(.WIDTH(BITS)) sync_count (
    .clk(dst_clk), .rst_n(dst_rst_n), .d(src_gray), .q(dst_gray)
  );

  assign dst_bin = from_gray(dst_gray);

  // one pulse per event, catching up one a cycle
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_seen  <= '0;
      event_out <= 1'b0;
    end else begin
      event_out <= dst_bin != dst_seen;
      if (dst_bin != dst_seen) dst_seen <= dst_seen + 1'b1;
    end
  end

endmodule
