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
  output logic         tx_rec_taken,
  output logic         tx_running,
  input  logic [47:0]  mac_source,
  input  logic [47:0]  mac_peer,
  output logic         link_up,
  output logic         rx_clock_alive,
  output logic [3:0]   frame_event
);

  // 70 taps (about 1.75 ns) offset the primary clock network delay
  localparam int RX_DELAY_TAPS = 70;
  localparam logic [7:0] QUIET_LIMIT = 8'd128;

  logic rx_clk;
  assign rx_clk = rgmii_rxc;

  // domain resets
  // The core halves of the receive and transmit resets come from
  // synchronizers of clk_core that only the core reset clears, so every ready,
  // valid and event signal towards the core changes on clk_core edges. The
  // receiver follows its core half into reset and out of it. The transmitter
  // enters reset at once and leaves it only after its core half, because a
  // transmitter running while the core half is in reset would take the held
  // record again. Either way both sides of each crossing are in reset together
  // before either is released. A far side stays in reset while its clock is
  // stopped.
  logic rx_side_rst_n, rx_core_rst_n, tx_side_rst_n, tx_core_rst_n, tx_event_rst_n;

  mce_sync sync_rx_reset (.clk(clk_core), .rst_n(core_rst_n), .d(rx_rst_n), .q(rx_core_rst_n));
  mce_sync #(.CELLS(1)) sync_tx_reset (.clk(clk_core), .rst_n(core_rst_n), .d(tx_rst_n), .q(tx_core_rst_n));

  // twin of the transmit reset's core half for use as data
  mce_sync #(.CELLS(1)) sync_tx_running (.clk(clk_core), .rst_n(core_rst_n), .d(tx_rst_n), .q(tx_running));

  mce_reset_sync rst_rx_side (.clk(rx_clk), .rst_in_n(rx_core_rst_n), .rst_out_n(rx_side_rst_n));
  mce_reset_sync #(.CELLS(1)) rst_tx_side (.clk(clk_tx), .rst_in_n(tx_rst_n && tx_core_rst_n), .rst_out_n(tx_side_rst_n));

  // The events of the transmitter cross under the core reset alone, so that
  // a record taken or a frame sent just ahead of a transmit reset is still
  // reported. A transmit reset lasts microseconds, far longer than the
  // crossing.
  mce_reset_sync #(.CELLS(1)) rst_tx_event (.clk(clk_tx), .rst_in_n(core_rst_n), .rst_out_n(tx_event_rst_n));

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

  // record crossing into clk_tx
  // At most one record waits behind the one on the wire, because every record
  // held here delays an acknowledgement by 128 ns. A single register holds it,
  // flagged by a toggle, and stays still until the take has crossed back, so
  // the transmitter loads it as held data.
  logic         record_toggle, toggle_at_tx, record_seen;
  logic         record_waiting;
  logic [127:0] record_held;
  logic         rec_valid, rec_ready, rec_taken, taken_at_core;

  always_ff @(posedge clk_core) begin
    if (tx_rec_valid && tx_rec_ready) record_held <= tx_rec_data;
  end

  always_ff @(posedge clk_core or negedge tx_core_rst_n) begin
    if (!tx_core_rst_n) begin
      record_toggle  <= 1'b0;
      record_waiting <= 1'b0;
    end else if (tx_rec_valid && tx_rec_ready) begin
      record_toggle  <= !record_toggle;
      record_waiting <= 1'b1;
    end else if (taken_at_core) begin
      record_waiting <= 1'b0;
    end
  end

  mce_sync sync_record (
    .clk(clk_tx), .rst_n(tx_side_rst_n), .d(record_toggle), .q(toggle_at_tx)
  );

  assign rec_valid = toggle_at_tx != record_seen;
  assign rec_taken = rec_valid && rec_ready;

  always_ff @(posedge clk_tx or negedge tx_side_rst_n) begin
    if (!tx_side_rst_n) record_seen <= 1'b0;
    else if (rec_taken) record_seen <= toggle_at_tx;
  end

  mce_mac_event #(.BITS(1)) event_taken (
    .src_clk(clk_tx), .src_rst_n(tx_event_rst_n), .event_in(rec_taken),
    .dst_clk(clk_core), .dst_rst_n(core_rst_n), .event_out(taken_at_core)
  );

  assign tx_rec_ready = tx_core_rst_n && !record_waiting;
  assign tx_rec_taken = taken_at_core;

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
    .rec_valid(rec_valid), .rec_ready(rec_ready), .rec_data(record_held),
    .mac_source(source_at_tx), .mac_peer(peer_at_tx),
    .tx_en(tx_en), .tx_data(tx_data), .frame_sent(frame_sent)
  );

  // transmit pins, clock edge-aligned with data
  ODDRX1F u_txc (.SCLK(clk_tx), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));
  ODDRX1F u_tx_ctl (.SCLK(clk_tx), .RST(1'b0), .D0(tx_en), .D1(tx_en), .Q(rgmii_tx_ctl));

  for (genvar i = 0; i < 4; i++) begin : g_tx_pin
    ODDRX1F u_oddr (.SCLK(clk_tx), .RST(1'b0), .D0(tx_data[i]), .D1(tx_data[i+4]), .Q(rgmii_txd[i]));
  end

  // frame events, counted in the register unit
  // Good, overflow and sent events are a frame apart and cross as toggles.
  // Bad events can come every other receive clock and cross as a count.
  mce_mac_event #(.BITS(1)) event_good (
    .src_clk(rx_clk), .src_rst_n(rx_side_rst_n), .event_in(frame_good),
    .dst_clk(clk_core), .dst_rst_n(rx_core_rst_n), .event_out(frame_event[0])
  );

  mce_mac_event event_bad (
    .src_clk(rx_clk), .src_rst_n(rx_side_rst_n), .event_in(frame_bad),
    .dst_clk(clk_core), .dst_rst_n(rx_core_rst_n), .event_out(frame_event[1])
  );

  mce_mac_event #(.BITS(1)) event_overflow (
    .src_clk(rx_clk), .src_rst_n(rx_side_rst_n), .event_in(frame_overflow),
    .dst_clk(clk_core), .dst_rst_n(rx_core_rst_n), .event_out(frame_event[2])
  );

  mce_mac_event #(.BITS(1)) event_sent (
    .src_clk(clk_tx), .src_rst_n(tx_event_rst_n), .event_in(frame_sent),
    .dst_clk(clk_core), .dst_rst_n(core_rst_n), .event_out(frame_event[3])
  );

endmodule
