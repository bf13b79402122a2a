module mce_mac #(
  parameter bit ORDER_PORT = 1'b1
) (
  input  logic         rgmii_rxc,
  input  logic         rgmii_rx_ctl,
  input  logic [3:0]   rgmii_rxd,
  output logic         rgmii_txc,
  output logic         rgmii_tx_ctl,
  output logic [3:0]   rgmii_txd,

  input  logic         clk_tx,
  input  logic         tx_rst_n,
  input  logic         rx_rst_n,

  input  logic         clk_core,
  input  logic         core_rst_n,
  output logic         rx_msg_valid,
  input  logic         rx_msg_ready,
  output logic [255:0] rx_msg_data,
  input  logic         tx_rec_valid,
  output logic         tx_rec_ready,
  input  logic [127:0] tx_rec_data,
  input  logic [47:0]  mac_source,
  input  logic [47:0]  mac_peer,
  output logic         link_up,
  output logic         rx_clock_alive,
  output logic [31:0]  rx_good,
  output logic [31:0]  rx_bad,
  output logic [31:0]  rx_overflow,
  output logic [31:0]  tx_frames,
  input  logic [3:0]   counter_clear
);

  // 70 taps (about 1.75 ns) offset the primary clock network delay
  localparam int RX_DELAY_TAPS = 70;
  localparam logic [7:0] QUIET_LIMIT = 8'd128;

  logic rx_clk;
  assign rx_clk = rgmii_rxc;

  // domain resets
  // A receive or transmit reset also resets the core side of its crossing,
  // and a core reset resets both far sides, so the pointers always restart
  // together. The far side may stay in reset while its clock is stopped.
  logic rx_side_rst_n, rx_core_rst_n, tx_side_rst_n, tx_core_rst_n;

  mce_reset_sync rst_rx_side (.clk(rx_clk), .rst_in_n(rx_rst_n && core_rst_n), .rst_out_n(rx_side_rst_n));
  mce_reset_sync rst_rx_core (.clk(clk_core), .rst_in_n(rx_rst_n && core_rst_n), .rst_out_n(rx_core_rst_n));
  mce_reset_sync #(.CELLS(1)) rst_tx_side (.clk(clk_tx), .rst_in_n(tx_rst_n && core_rst_n), .rst_out_n(tx_side_rst_n));
  mce_reset_sync #(.CELLS(1)) rst_tx_core (.clk(clk_core), .rst_in_n(tx_rst_n && core_rst_n), .rst_out_n(tx_core_rst_n));

  // receive pins
  logic [4:0] rx_pin, rx_delayed, rx_rise, rx_fall;
  assign rx_pin = {rgmii_rx_ctl, rgmii_rxd};

  for (genvar i = 0; i < 5; i++) begin : g_rx_pin
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY_TAPS)) u_delay (
      .A(rx_pin[i]), .Z(rx_delayed[i])
    );

    IDDRX1F u_iddr (
      .D(rx_delayed[i]), .SCLK(rx_clk), .RST(1'b0), .Q0(rx_rise[i]), .Q1(rx_fall[i])
    );
  end

  // the iddr outputs are registered, so the framer takes them directly
  logic       rx_dv, rx_er;
  logic [7:0] rx_data;

  assign rx_dv   = rx_rise[4];
  assign rx_er   = rx_rise[4] ^ rx_fall[4];
  assign rx_data = {rx_fall[3:0], rx_rise[3:0]};

  // receiver
  logic frame_good, frame_bad, frame_overflow, link_status;

  mce_mac_rx #(.ORDER_PORT(ORDER_PORT)) u_rx (
    .rx_clk(rx_clk), .rx_rst_n(rx_side_rst_n),
    .rx_dv(rx_dv), .rx_er(rx_er), .rx_data(rx_data),
    .frame_good(frame_good), .frame_bad(frame_bad), .frame_overflow(frame_overflow),
    .link_status(link_status),
    .clk_core(clk_core), .core_rst_n(rx_core_rst_n),
    .msg_valid(rx_msg_valid), .msg_ready(rx_msg_ready), .msg_data(rx_msg_data)
  );

  // receive clock monitor
  // The toggle counter is reset by the core reset alone and never by the
  // receive reset, because that reset is held while the clock is lost and
  // the counter must show the clock returning.
  logic       monitor_rst_n;
  logic [2:0] rx_toggle, rx_toggle_count, toggle_at_core, toggle_seen;
  logic [7:0] quiet;

  mce_reset_sync rst_monitor (.clk(rx_clk), .rst_in_n(core_rst_n), .rst_out_n(monitor_rst_n));

  assign rx_toggle_count = {rx_toggle[2], ^rx_toggle[2:1], ^rx_toggle} + 1'b1;

  always_ff @(posedge rx_clk or negedge monitor_rst_n) begin
    if (!monitor_rst_n) rx_toggle <= '0;
    else                rx_toggle <= rx_toggle_count ^ (rx_toggle_count >> 1);
  end

  mce_sync #(.WIDTH(3)) sync_toggle (
    .clk(clk_core), .rst_n(core_rst_n), .d(rx_toggle), .q(toggle_at_core)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      toggle_seen <= '0;
      quiet       <= QUIET_LIMIT;
    end else begin
      toggle_seen <= toggle_at_core;
      if (toggle_at_core != toggle_seen) quiet <= '0;
      else if (quiet != QUIET_LIMIT) quiet <= quiet + 1'b1;
    end
  end

  assign rx_clock_alive = quiet != QUIET_LIMIT;

  // link status
  logic link_at_core;

  mce_sync sync_link (
    .clk(clk_core), .rst_n(core_rst_n), .d(link_status), .q(link_at_core)
  );

  assign link_up = link_at_core && rx_clock_alive;

  // record fifo into clk_tx
  logic         rec_write_ready, rec_valid, rec_ready;
  logic [127:0] rec_data;

  mce_async_fifo #(.WIDTH(128), .DEPTH(4)) u_rec_fifo (
    .wr_clk(clk_core), .wr_rst_n(tx_core_rst_n),
    .wr_valid(tx_rec_valid && tx_rec_ready), .wr_ready(rec_write_ready), .wr_data(tx_rec_data),
    .rd_clk(clk_tx), .rd_rst_n(tx_side_rst_n),
    .rd_valid(rec_valid), .rd_ready(rec_ready), .rd_data(rec_data)
  );

  // At most one record waits behind the one on the wire, because every record
  // held here delays an acknowledgement by 128 ns. The count is kept on clk_core
  // from the writes and the reads that cross back, so it can only be high.
  logic       rec_taken, taken_at_core;
  logic [1:0] rec_waiting;

  assign rec_taken = rec_valid && rec_ready;

  mce_mac_event event_taken (
    .src_clk(clk_tx), .src_rst_n(tx_side_rst_n), .event_in(rec_taken),
    .dst_clk(clk_core), .dst_rst_n(tx_core_rst_n), .event_out(taken_at_core)
  );

  always_ff @(posedge clk_core or negedge tx_core_rst_n) begin
    if (!tx_core_rst_n) rec_waiting <= '0;
    else rec_waiting <= rec_waiting + 2'(tx_rec_valid && tx_rec_ready) - 2'(taken_at_core);
  end

  // the fifo shows ready while in reset
  assign tx_rec_ready = rec_write_ready && tx_core_rst_n && rec_waiting == '0;

  // Addresses are quasi-static register values, so each bit is synchronized
  // alone and the header is loaded from them at the start of a frame.
  logic [47:0] source_at_tx, peer_at_tx;

  mce_sync #(.WIDTH(96)) sync_address (
    .clk(clk_tx), .rst_n(tx_side_rst_n), .d({mac_source, mac_peer}), .q({source_at_tx, peer_at_tx})
  );

  // transmitter
  logic       tx_en, frame_sent;
  logic [7:0] tx_data;

  mce_mac_tx u_tx (
    .clk(clk_tx), .rst_n(tx_side_rst_n),
    .rec_valid(rec_valid), .rec_ready(rec_ready), .rec_data(rec_data),
    .mac_source(source_at_tx), .mac_peer(peer_at_tx),
    .tx_en(tx_en), .tx_data(tx_data), .frame_sent(frame_sent)
  );

  // transmit pins, clock edge-aligned with data
  ODDRX1F u_txc (.SCLK(clk_tx), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));
  ODDRX1F u_tx_ctl (.SCLK(clk_tx), .RST(1'b0), .D0(tx_en), .D1(tx_en), .Q(rgmii_tx_ctl));

  for (genvar i = 0; i < 4; i++) begin : g_tx_pin
    ODDRX1F u_oddr (.SCLK(clk_tx), .RST(1'b0), .D0(tx_data[i]), .D1(tx_data[i+4]), .Q(rgmii_txd[i]));
  end

  // frame counters
  logic [3:0]       counter_event;
  logic [3:0][31:0] counter;

  mce_mac_event event_good (
    .src_clk(rx_clk), .src_rst_n(rx_side_rst_n), .event_in(frame_good),
    .dst_clk(clk_core), .dst_rst_n(rx_core_rst_n), .event_out(counter_event[0])
  );

  mce_mac_event event_bad (
    .src_clk(rx_clk), .src_rst_n(rx_side_rst_n), .event_in(frame_bad),
    .dst_clk(clk_core), .dst_rst_n(rx_core_rst_n), .event_out(counter_event[1])
  );

  mce_mac_event event_overflow (
    .src_clk(rx_clk), .src_rst_n(rx_side_rst_n), .event_in(frame_overflow),
    .dst_clk(clk_core), .dst_rst_n(rx_core_rst_n), .event_out(counter_event[2])
  );

  mce_mac_event event_sent (
    .src_clk(clk_tx), .src_rst_n(tx_side_rst_n), .event_in(frame_sent),
    .dst_clk(clk_core), .dst_rst_n(tx_core_rst_n), .event_out(counter_event[3])
  );

  // a clear in the cycle of an event leaves a count of one
  for (genvar k = 0; k < 4; k++) begin : g_counter
    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) counter[k] <= '0;
      else if (counter_clear[k]) counter[k] <= {31'd0, counter_event[k]};
      else if (counter_event[k] && counter[k] != '1) counter[k] <= counter[k] + 1'b1;
    end
  end

  assign rx_good     = counter[0];
  assign rx_bad      = counter[1];
  assign rx_overflow = counter[2];
  assign tx_frames   = counter[3];

endmodule
