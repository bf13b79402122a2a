module mce_mdpack #(
  parameter logic [7:0] VARIANT = "A"
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [3:0]                       md_valid,
  output logic [3:0]                       md_ready,
  input  mce_pkg::level_update_t [3:0]     md_data,
  output logic                             md_rec_valid,
  input  logic                             md_rec_ready,
  output logic [127:0]                     md_rec_data,
  input  logic                             rec_taken,
  input  logic                             frame_sent,
  input  logic                             tx_running
);

  localparam int DEPTH = 128;
  localparam int AW    = $clog2(DEPTH);

  logic        running;
  logic [1:0]  last_lane;
  logic [1:0]  pick;
  logic        pick_found;
  logic        take, load, out_free;
  logic [31:0] sequence_number;
  mce_pkg::level_update_t chosen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) running <= 1'b0;
    else        running <= 1'b1;
  end

  // round robin after the lane sent last
  always_comb begin
    pick       = last_lane;
    pick_found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      if (!pick_found && md_valid[2'(last_lane + step)]) begin
        pick       = 2'(last_lane + step);
        pick_found = 1'b1;
      end
    end
  end

  // Every update passed towards the mac stays in the ring until the frame that
  // carried it has been sent in full. After a transmit reset the ring is sent
  // again from its oldest update, ahead of anything new, because the lane has
  // cleared the level's dirty bit and would not send the level again.
  (* ram_style = "block", no_rw_check *) mce_pkg::level_update_t ring [DEPTH];
  mce_pkg::level_update_t ring_out;
  logic [AW:0] write_ptr, send_ptr, taken_ptr, confirmed_ptr;
  logic        unsent, full, fetched, tx_seen, rewind;

  assign unsent   = send_ptr != write_ptr;
  assign full     = write_ptr == {~confirmed_ptr[AW], confirmed_ptr[AW-1:0]};
  assign out_free = !md_rec_valid || md_rec_ready;
  assign rewind   = tx_running && !tx_seen;

  // One update is in hand at a time and the next is taken only when the mac
  // has room, so updates wait in the lanes, where they stay conflated.
  assign take   = running && tx_running && pick_found && !unsent && !full && out_free;
  // the update fetched before a reset is not loaded as the send pointer moves back
  assign load   = tx_running && fetched && out_free && !rewind;
  assign chosen = md_data[pick];

  always_comb begin
    md_ready = '0;
    if (take) md_ready[pick] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (take) ring[write_ptr[AW-1:0]] <= chosen;
    ring_out <= ring[send_ptr[AW-1:0]];
  end

  // the records that the transmitter took are confirmed by the frame's sent
  // event, which always crosses ahead of the next frame's first take
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr     <= '0;
      send_ptr      <= '0;
      taken_ptr     <= '0;
      confirmed_ptr <= '0;
      fetched       <= 1'b0;
      tx_seen       <= 1'b0;
      last_lane     <= 2'd3;
    end else begin
      tx_seen <= tx_running;
      fetched <= unsent && !load && !rewind;

      if (take) begin
        write_ptr <= write_ptr + 1'b1;
        last_lane <= pick;
      end

      if (rewind)    send_ptr <= confirmed_ptr;
      else if (load) send_ptr <= send_ptr + 1'b1;

      if (rewind)         taken_ptr <= confirmed_ptr;
      else if (rec_taken) taken_ptr <= taken_ptr + 1'b1;

      if (frame_sent) confirmed_ptr <= taken_ptr;
    end
  end

  // a record held while the transmitter enters reset is dropped and sent
  // again from the ring under a new number
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      md_rec_valid    <= 1'b0;
      md_rec_data     <= '0;
      sequence_number <= 32'd1;
    end else begin
      if (md_rec_valid && md_rec_ready) md_rec_valid <= 1'b0;
      if (!tx_running) md_rec_valid <= 1'b0;

      if (load) begin
        md_rec_valid    <= 1'b1;
        md_rec_data     <= {mce_pkg::REC_LEVEL, 8'h00, 7'h00, ring_out.side, 8'h00, sequence_number,
                            8'h00, ring_out.instrument, ring_out.price, ring_out.total};
        sequence_number <= sequence_number + 32'd1;
      end
    end
  end

endmodule
