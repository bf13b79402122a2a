`timescale 1ns/1fs

module tb_mac;

  localparam real CORE_PERIOD = 1000.0 / 90.0;
  localparam real TX_PERIOD = 8.0;
  localparam int BUFFERED = 257;
  localparam logic [47:0] SOURCE = 48'h0200_0000_0003;
  localparam logic [47:0] PEER = 48'h0211_2233_4455;

  int  errors = 0;
  int  ppm = 100;
  real rx_period;

  task automatic fail(input string text);
    errors++;
    $display("%0t ERROR %s", $time, text);
  endtask

  // clocks
  logic clk_core = 1'b0, clk_tx = 1'b0;
  logic rxc = 1'b0, rx_clock_on = 1'b1;

  always #(CORE_PERIOD / 2.0) clk_core = !clk_core;
  always #(TX_PERIOD / 2.0) clk_tx = !clk_tx;

  // resets
  logic core_rst_n = 1'b0, rx_rst_n = 1'b0, tx_rst_n = 1'b0, tx_rst_request_n = 1'b0;

  always @(posedge clk_tx or negedge tx_rst_request_n) begin
    if (!tx_rst_request_n) tx_rst_n <= 1'b0;
    else                   tx_rst_n <= 1'b1;
  end

  // device under test, and a market data link on the same wires
  logic         rx_ctl, rx_msg_valid, rx_msg_ready, tx_rec_valid, tx_rec_ready;
  logic [3:0]   rxd, txd;
  logic         txc, tx_ctl, link_up, rx_clock_alive;
  logic [255:0] rx_msg_data;
  logic [127:0] tx_rec_data;
  logic [31:0]  rx_good, rx_bad, rx_overflow, tx_frames;
  logic [3:0]   counter_clear = '0;
  logic [3:0]   frame_event, md_event;

  mce_mac #(.ORDER_PORT(1'b1)) dut (
    .rgmii_rxc(rxc), .rgmii_rx_ctl(rx_ctl), .rgmii_rxd(rxd),
    .rgmii_txc(txc), .rgmii_tx_ctl(tx_ctl), .rgmii_txd(txd),
    .clk_tx(clk_tx), .tx_rst_n(tx_rst_n), .rx_rst_n(rx_rst_n),
    .clk_core(clk_core), .core_rst_n(core_rst_n),
    .rx_msg_valid(rx_msg_valid), .rx_msg_ready(rx_msg_ready), .rx_msg_data(rx_msg_data),
    .tx_rec_valid(tx_rec_valid), .tx_rec_ready(tx_rec_ready), .tx_rec_data(tx_rec_data),
    .mac_source(SOURCE), .mac_peer(PEER),
    .link_up(link_up), .rx_clock_alive(rx_clock_alive),
    .frame_event(frame_event)
  );

  logic         md_msg_valid, md_link_up, md_alive, md_txc, md_tx_ctl, md_ready;
  logic [3:0]   md_txd;
  logic [255:0] md_msg_data;
  logic [31:0]  md_good, md_bad, md_overflow, md_frames;

  mce_mac #(.ORDER_PORT(1'b0)) dut_md (
    .rgmii_rxc(rxc), .rgmii_rx_ctl(rx_ctl), .rgmii_rxd(rxd),
    .rgmii_txc(md_txc), .rgmii_tx_ctl(md_tx_ctl), .rgmii_txd(md_txd),
    .clk_tx(clk_tx), .tx_rst_n(tx_rst_n), .rx_rst_n(rx_rst_n),
    .clk_core(clk_core), .core_rst_n(core_rst_n),
    .rx_msg_valid(md_msg_valid), .rx_msg_ready(1'b1), .rx_msg_data(md_msg_data),
    .tx_rec_valid(1'b0), .tx_rec_ready(md_ready), .tx_rec_data('0),
    .mac_source(SOURCE), .mac_peer(PEER),
    .link_up(md_link_up), .rx_clock_alive(md_alive),
    .frame_event(md_event)
  );

  // frame counters as the register unit keeps them
  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      {rx_good, rx_bad, rx_overflow, tx_frames} <= '0;
      {md_good, md_bad, md_overflow, md_frames} <= '0;
    end else begin
      rx_good     <= counter_clear[0] ? 32'(frame_event[0]) : rx_good + frame_event[0];
      rx_bad      <= counter_clear[1] ? 32'(frame_event[1]) : rx_bad + frame_event[1];
      rx_overflow <= counter_clear[2] ? 32'(frame_event[2]) : rx_overflow + frame_event[2];
      tx_frames   <= counter_clear[3] ? 32'(frame_event[3]) : tx_frames + frame_event[3];
      md_good     <= md_good + md_event[0];
      md_bad      <= md_bad + md_event[1];
      md_overflow <= md_overflow + md_event[2];
      md_frames   <= md_frames + md_event[3];
    end
  end

  // ieee 802.3 crc, bit serial in the normal form, as a reference that shares
  // nothing with the design's reflected byte-wide form
  function automatic logic [31:0] crc_bits(input logic [31:0] crc, input logic [7:0] value);
    logic feedback;
    for (int i = 0; i < 8; i++) begin
      feedback = crc[31] ^ value[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc = crc ^ 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  function automatic logic [7:0] reverse(input logic [7:0] value);
    for (int i = 0; i < 8; i++) reverse[i] = value[7-i];
  endfunction

  // receive side phy model, data centred between clock edges
  logic [9:0] line_q[$];
  logic [3:0] status_nibble = 4'hD;
  realtime    last_fcs_time;
  logic       fcs_marker;
  logic [9:0] next_item;

  initial begin
    rx_ctl = 1'b0;
    rxd = 4'h0;
    forever begin
      logic [9:0] item;
      if (!rx_clock_on) begin
        rxc = 1'b0;
        wait (rx_clock_on);
      end
      if (line_q.size() != 0) item = line_q.pop_front();
      else item = {2'b00, status_nibble, status_nibble};
      rxd    = item[3:0];
      rx_ctl = item[9];
      #(rx_period / 4.0) rxc = 1'b1;
      #(rx_period / 4.0);
      rxd    = item[7:4];
      rx_ctl = item[9] ^ item[8];
      #(rx_period / 4.0) rxc = 1'b0;
      if (line_q.size() != 0) next_item = line_q[0];
      else next_item = '0;
      fcs_marker = item[9] && !next_item[9];
      if (fcs_marker) last_fcs_time = $realtime;
      #(rx_period / 4.0);
    end
  end

  // frame builder: frame_q holds the bytes from destination to fcs
  logic [7:0] frame_q[$];

  task automatic build_frame(input int length, input logic [15:0] ethertype, input int seed,
                             input bit bad_fcs);
    logic [31:0] crc;
    logic [7:0]  value;
    frame_q.delete();
    for (int i = 0; i < 6; i++) frame_q.push_back(8'h02 + i[7:0]);
    for (int i = 0; i < 6; i++) frame_q.push_back(8'h40 + i[7:0]);
    frame_q.push_back(ethertype[15:8]);
    frame_q.push_back(ethertype[7:0]);
    for (int i = 14; i < length - 4; i++) begin
      value = 8'(i * 37 + seed * 101 + (seed >> 3));
      frame_q.push_back(value);
    end
    crc = '1;
    for (int i = 0; i < frame_q.size(); i++) crc = crc_bits(crc, frame_q[i]);
    crc = ~crc;
    if (bad_fcs) crc = crc ^ 32'h0000_0100;
    for (int i = 0; i < 4; i++) frame_q.push_back(reverse(crc[31-8*i -: 8]));
  endtask

  // er_at marks the byte (from the destination) sent with RX_ER, -1 for none
  task automatic send_frame(input int preamble, input int er_at);
    for (int i = 0; i < preamble; i++) line_q.push_back({2'b10, 8'h55});
    line_q.push_back({2'b10, 8'hD5});
    for (int i = 0; i < frame_q.size(); i++)
      line_q.push_back({1'b1, i == er_at, frame_q[i]});
    for (int i = 0; i < 12; i++) line_q.push_back({2'b00, status_nibble, status_nibble});
  endtask

  task automatic wait_line_idle();
    while (line_q.size() != 0) @(posedge clk_core);
    repeat (40) @(posedge clk_core);
  endtask

  // expected messages and the consumer
  logic [255:0] expect_q[$];
  int           ready_percent = 100;
  int           delivered = 0;
  realtime      latency_min = 1.0e9, latency_max = 0.0;
  bit           measure_latency = 1'b0;
  logic         valid_seen = 1'b0;

  task automatic expect_message();
    logic [255:0] message;
    for (int i = 0; i < 32; i++) message[255-8*i -: 8] = frame_q[14+i];
    expect_q.push_back(message);
  endtask

  always @(posedge clk_core) begin
    rx_msg_ready <= ($urandom % 100) < ready_percent;
  end

  always @(posedge clk_core) begin
    if (rx_msg_valid && !valid_seen && measure_latency) begin
      if ($realtime - last_fcs_time < latency_min) latency_min = $realtime - last_fcs_time;
      if ($realtime - last_fcs_time > latency_max) latency_max = $realtime - last_fcs_time;
    end
    valid_seen <= rx_msg_valid && !rx_msg_ready;
    if (rx_msg_valid && rx_msg_ready) begin
      if (expect_q.size() == 0) begin
        fail("message delivered that was not expected");
      end else begin
        logic [255:0] wanted;
        wanted = expect_q.pop_front();
        if (rx_msg_data !== wanted) fail($sformatf("message data %h, expected %h", rx_msg_data, wanted));
      end
      delivered++;
    end
    if (md_msg_valid !== 1'b0) fail("market data link delivered a message");
  end

  // record source
  logic [127:0] record_q[$];
  int           record_serial = 1;
  int           records_accepted = 0;
  int           records_started = 0;
  int           most_held = 0;
  int           valid_percent = 100;
  realtime      record_offer_time;

  function automatic logic [127:0] make_record(input int serial);
    logic [31:0] mix;
    mix = serial * 32'h9E37_79B9;
    return {8'h81, 8'(serial % 64), 8'h00, 8'h00, 32'(serial), mix, ~mix};
  endfunction

  task automatic queue_records(input int count);
    for (int i = 0; i < count; i++) begin
      record_q.push_back(make_record(record_serial));
      record_serial++;
    end
  endtask

  // a walk cancel block is two transfers, the second of raw order IDs, which here
  // starts with the block type to show that it is never taken for a first half
  function automatic logic [127:0] make_block(input int serial);
    logic [31:0] mix;
    mix = serial * 32'h9E37_79B9;
    return {8'h8B, 8'(serial % 64), 8'h03, 8'h00, 32'(serial), mix, ~mix};
  endfunction

  function automatic logic [127:0] make_block_second(input int serial);
    logic [31:0] mix;
    mix = serial * 32'h9E37_79B9;
    return {8'h8B, mix[23:0], mix + 32'd1, mix + 32'd2, mix + 32'd3};
  endfunction

  task automatic queue_block();
    record_q.push_back(make_block(record_serial));
    record_q.push_back(make_block_second(record_serial));
    record_serial++;
  endtask

  initial begin
    tx_rec_valid = 1'b0;
    tx_rec_data = '0;
  end

  always @(posedge clk_core) begin
    if (tx_rec_valid && tx_rec_ready) begin
      records_accepted++;
      if (records_accepted - records_started > most_held) most_held = records_accepted - records_started;
    end
    if (tx_rec_valid && tx_rec_ready) void'(record_q.pop_front());
    if (!tx_rec_valid || tx_rec_ready) begin
      if (record_q.size() != 0 && ($urandom % 100) < valid_percent) begin
        tx_rec_valid <= 1'b1;
        tx_rec_data  <= record_q[0];
      end else begin
        tx_rec_valid <= 1'b0;
      end
    end
  end

  always @(posedge tx_rec_valid) record_offer_time = $realtime;

  // transmit side phy model: samples 2 ns after each clock edge
  logic [7:0] tx_q[$];
  int         tx_next_serial = 1;
  int         frames_seen = 0;
  int         gap_bytes = 100;
  bit         tx_loss_allowed = 1'b0;
  realtime    first_preamble_time;
  int         frame_records[$];

  task automatic check_tx_frame();
    logic [31:0]  crc;
    logic [47:0]  destination, source;
    logic [127:0] record;
    int           length, payload, records;
    bit           bad;
    bad = 1'b0;
    length = tx_q.size();
    if (length < 8 + 64) begin
      bad = 1'b1;
    end else begin
      for (int i = 0; i < 7; i++) if (tx_q[i] != 8'h55) bad = 1'b1;
      if (tx_q[7] != 8'hD5) bad = 1'b1;
      crc = '1;
      for (int i = 8; i < length - 4; i++) crc = crc_bits(crc, tx_q[i]);
      crc = ~crc;
      for (int i = 0; i < 4; i++) if (tx_q[length-4+i] != reverse(crc[31-8*i -: 8])) bad = 1'b1;
    end
    if (bad) begin
      if (tx_loss_allowed) $display("%0t note: truncated frame after transmit reset", $time);
      else fail($sformatf("transmitted frame of %0d bytes has a bad preamble or fcs", length));
      return;
    end
    for (int i = 0; i < 6; i++) destination[47-8*i -: 8] = tx_q[8+i];
    for (int i = 0; i < 6; i++) source[47-8*i -: 8] = tx_q[14+i];
    if (destination != PEER || source != SOURCE) fail("transmitted frame has wrong addresses");
    if ({tx_q[20], tx_q[21]} != 16'h88B5) fail("transmitted frame has wrong ethertype");
    payload = length - 8 - 14 - 4;
    records = 0;
    for (int offset = 0; offset + 16 <= payload; offset += 16) begin
      if (tx_q[22+offset] == 8'h00) break;
      for (int i = 0; i < 16; i++) record[127-8*i -: 8] = tx_q[22+offset+i];
      records++;
      if (record[95:64] != tx_next_serial) begin
        if (tx_loss_allowed && record[95:64] > tx_next_serial) tx_next_serial = record[95:64];
        else fail($sformatf("record %0d transmitted, expected %0d", record[95:64], tx_next_serial));
      end
      if (record[127:120] == 8'h8B) begin
        if (record != make_block(record[95:64])) fail("block content changed");
        if (offset + 32 > payload) begin
          fail($sformatf("block %0d split by the end of its frame", record[95:64]));
        end else begin
          offset += 16;
          records++;
          for (int i = 0; i < 16; i++) record[127-8*i -: 8] = tx_q[22+offset+i];
          if (record != make_block_second(tx_next_serial)) fail($sformatf("block %0d second half changed", tx_next_serial));
        end
      end else if (record != make_record(record[95:64])) begin
        fail("record content changed");
      end
      tx_next_serial = tx_next_serial + 1;
    end
    tx_loss_allowed = 1'b0;
    if (records == 0 || records > 64) fail($sformatf("frame carries %0d records", records));
    frame_records.push_back(records);
    if (payload != ((records * 16 < 46) ? 46 : records * 16)) fail($sformatf("payload of %0d bytes for %0d records", payload, records));
    for (int i = 22 + records * 16; i < length - 4; i++) if (tx_q[i] != 8'h00) fail("pad byte not zero");
    frames_seen++;
  endtask

  always @(posedge txc) begin
    logic       enable, second;
    logic [3:0] low;
    #2;
    enable = tx_ctl;
    low = txd;
    @(negedge txc);
    #2;
    second = tx_ctl;
    if (second !== enable) fail("tx_ctl differs between edges");
    if (enable === 1'b1) begin
      if (tx_q.size() == 0) begin
        first_preamble_time = $realtime - 2.0;
        if (gap_bytes < 12) fail($sformatf("inter-frame gap of %0d bytes", gap_bytes));
      end
      tx_q.push_back({txd, low});
      if (tx_q.size() > 22 && (tx_q.size() - 23) % 16 == 0 && {txd, low} != 8'h00) records_started++;
    end else begin
      if (tx_q.size() != 0) begin
        check_tx_frame();
        tx_q.delete();
        gap_bytes = 0;
      end
      gap_bytes++;
    end
  end

  // latency from a record offered to an idle transmitter to its first preamble bit
  task automatic measure_tx_latency(output realtime latency);
    while (record_q.size() != 0 || tx_rec_valid || tx_q.size() != 0) @(posedge clk_core);
    repeat (300) @(posedge clk_core);
    queue_records(1);
    for (int guard = 0; guard < 1000 && tx_q.size() == 0; guard++) @(posedge clk_core);
    if (tx_q.size() == 0) fail("record offered to an idle transmitter not sent");
    latency = first_preamble_time - record_offer_time;
  endtask

  task automatic wait_records_sent();
    int guard;
    guard = 0;
    while ((record_q.size() != 0 || tx_rec_valid || tx_q.size() != 0 || tx_next_serial != record_serial)
           && guard < 20000) begin
      @(posedge clk_core);
      guard++;
    end
    if (guard == 20000) fail("records not sent");
    repeat (60) @(posedge clk_core);
  endtask

  task automatic check_counts(input int good, input int bad, input int overflow, input string where);
    repeat (20) @(posedge clk_core);
    if (rx_good != good) fail($sformatf("%s: rx_good %0d, expected %0d", where, rx_good, good));
    if (rx_bad != bad) fail($sformatf("%s: rx_bad %0d, expected %0d", where, rx_bad, bad));
    if (rx_overflow != overflow) fail($sformatf("%s: rx_overflow %0d, expected %0d", where, rx_overflow, overflow));
  endtask

  task automatic wait_delivered();
    int guard;
    guard = 0;
    while (expect_q.size() != 0 && guard < 20000) begin
      @(posedge clk_core);
      guard++;
    end
    if (expect_q.size() != 0) fail($sformatf("%0d messages not delivered", expect_q.size()));
  endtask

  // tests
  int      good = 0, bad = 0, overflow = 0;
  realtime stop_time, tx_latency, tx_latency_min = 1.0e9, tx_latency_max = 0.0;

  initial begin
    if ($value$plusargs("ppm=%d", ppm)) ;
    rx_period = 8.0 / (1.0 + ppm * 1.0e-6);
    $display("receive clock %0d ppm, period %0.6f ns", ppm, rx_period);

    // power-up reset
    repeat (5) @(posedge clk_core);
    if (tx_rec_ready !== 1'b0) fail("tx_rec_ready during reset");
    // an xor reduction is x when any bit is unknown
    if ((^{rx_msg_valid, link_up, rx_clock_alive, frame_event, md_event,
           tx_ctl, txd, txc}) === 1'bx)
      fail("unknown control output in reset");
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    tx_rst_request_n = 1'b1;

    // link comes up from in-band status
    repeat (200) @(posedge clk_core);
    if ((^{rx_msg_valid, tx_rec_ready, link_up, rx_clock_alive, tx_ctl, txd, txc,
           frame_event, md_event, md_msg_valid, md_ready}) === 1'bx)
      fail("unknown control output after reset");
    if (!rx_clock_alive) fail("rx_clock_alive not set");
    if (!link_up) fail("link_up not set");
    if (!md_link_up || !md_alive) fail("market data link status not set");

    // latency with an idle consumer
    measure_latency = 1'b1;
    for (int i = 0; i < 30; i++) begin
      build_frame(64 + i * 7, 16'h88B5, 1000 + i, 1'b0);
      expect_message();
      send_frame(7, -1);
      good++;
      wait_line_idle();
      repeat ($urandom % 7) @(posedge clk_core);
    end
    measure_latency = 1'b0;
    wait_delivered();

    // good frames of assorted lengths, with stalls
    ready_percent = 60;
    for (int i = 0; i < 40; i++) begin
      int length;
      length = (i < 8) ? 64 + i : (i < 12) ? 1518 + i - 8 : 64 + ($urandom % 400);
      build_frame(length, 16'h88B5, i, 1'b0);
      expect_message();
      send_frame(7, -1);
      good++;
      if (i % 3 == 0) wait_line_idle();
    end
    wait_line_idle();
    wait_delivered();
    check_counts(good, bad, overflow, "good frames");

    // shortened preamble
    build_frame(80, 16'h88B5, 77, 1'b0);
    expect_message();
    send_frame(1, -1);
    good++;
    wait_line_idle();
    wait_delivered();
    check_counts(good, bad, overflow, "short preamble");

    // bad fcs
    build_frame(64, 16'h88B5, 5, 1'b1);
    send_frame(7, -1);
    bad++;
    build_frame(300, 16'h88B5, 6, 1'b1);
    send_frame(7, -1);
    bad++;
    wait_line_idle();
    check_counts(good, bad, overflow, "bad fcs");

    // runt and giant with good fcs
    build_frame(63, 16'h88B5, 7, 1'b0);
    send_frame(7, -1);
    bad++;
    build_frame(1523, 16'h88B5, 8, 1'b0);
    send_frame(7, -1);
    bad++;
    wait_line_idle();
    check_counts(good, bad, overflow, "length");

    // wrong ethertype
    build_frame(64, 16'h0800, 9, 1'b0);
    send_frame(7, -1);
    bad++;
    build_frame(64, 16'h88B4, 10, 1'b0);
    send_frame(7, -1);
    bad++;
    wait_line_idle();
    check_counts(good, bad, overflow, "ethertype");

    // receive error inside a frame
    build_frame(100, 16'h88B5, 11, 1'b0);
    send_frame(7, 40);
    bad++;
    wait_line_idle();
    check_counts(good, bad, overflow, "rx_er");

    // a good frame still passes after all of those
    build_frame(64, 16'h88B5, 12, 1'b0);
    expect_message();
    send_frame(7, -1);
    good++;
    wait_line_idle();
    wait_delivered();
    check_counts(good, bad, overflow, "good after bad");

    // buffer full: the buffer and the output register hold BUFFERED messages
    ready_percent = 0;
    repeat (10) @(posedge clk_core);
    for (int i = 0; i < BUFFERED + 3; i++) begin
      build_frame(64, 16'h88B5, 100 + i, 1'b0);
      if (i < BUFFERED) begin
        expect_message();
        good++;
      end else begin
        overflow++;
      end
      send_frame(7, -1);
      if (i % 16 == 0) wait_line_idle();
    end
    wait_line_idle();
    check_counts(good, bad, overflow, "buffer full");
    ready_percent = 80;
    wait_delivered();

    // record stream: singles, pairs, and long bursts that fill 64-record frames
    valid_percent = 30;
    queue_records(40);
    wait_records_sent();
    valid_percent = 100;
    for (int i = 0; i < 6; i++) begin
      queue_records(i + 1);
      wait_records_sent();
    end
    // one record held behind the one on the wire must still fill whole frames
    frame_records.delete();
    records_accepted = 0;
    records_started = 0;
    most_held = 0;
    queue_records(150);
    wait_records_sent();
    $display("records accepted ahead of the wire during a burst: at most %0d", most_held);
    if (most_held > 1) fail($sformatf("records held: %0d accepted ahead of the wire", most_held));
    if (frame_records.size() != 3 || frame_records[0] != 64 || frame_records[1] != 64 || frame_records[2] != 22)
      fail($sformatf("150 records sent in %0d frames, first of %0d records", frame_records.size(),
                     frame_records.size() != 0 ? frame_records[0] : 0));
    if (tx_frames != frames_seen) fail($sformatf("tx_frames %0d, frames seen %0d", tx_frames, frames_seen));

    // a block takes two record places and starts the next frame when one is left;
    // alone it is padded like a record
    frame_records.delete();
    queue_records(63);
    queue_block();
    queue_records(10);
    wait_records_sent();
    queue_records(62);
    queue_block();
    queue_records(5);
    wait_records_sent();
    queue_block();
    wait_records_sent();
    queue_records(1);
    queue_block();
    queue_block();
    wait_records_sent();
    if (frame_records.size() != 6 || frame_records[0] != 63 || frame_records[1] != 12 || frame_records[2] != 64 ||
        frame_records[3] != 5 || frame_records[4] != 2 || frame_records[5] != 5)
      fail($sformatf("blocks sent in %0d frames of %0d, %0d, %0d, %0d, %0d and %0d places", frame_records.size(),
                     frame_records[0], frame_records[1], frame_records[2], frame_records[3], frame_records[4],
                     frame_records[5]));
    for (int i = 0; i < 20; i++) begin
      measure_tx_latency(tx_latency);
      if (tx_latency < tx_latency_min) tx_latency_min = tx_latency;
      if (tx_latency > tx_latency_max) tx_latency_max = tx_latency;
      wait_records_sent();
      repeat ($urandom % 5) @(posedge clk_tx);
    end

    // traffic both ways at once
    valid_percent = 70;
    ready_percent = 90;
    queue_records(100);
    for (int i = 0; i < 30; i++) begin
      build_frame(64 + i * 3, 16'h88B5, 400 + i, 1'b0);
      expect_message();
      send_frame(7, -1);
      good++;
    end
    wait_line_idle();
    wait_records_sent();
    wait_delivered();
    check_counts(good, bad, overflow, "both ways");
    if (tx_frames != frames_seen) fail($sformatf("tx_frames %0d, frames seen %0d", tx_frames, frames_seen));

    // counter clear, with the market data link counting too
    if (md_good != good + overflow || md_bad != bad || md_overflow != 0)
      fail($sformatf("market data link counts %0d %0d %0d", md_good, md_bad, md_overflow));
    @(posedge clk_core) counter_clear <= 4'b1111;
    @(posedge clk_core) counter_clear <= 4'b0000;
    good = 0;
    bad = 0;
    overflow = 0;
    frames_seen = 0;
    check_counts(0, 0, 0, "clear");
    if (tx_frames != 0) fail("tx_frames not cleared");

    // link reported down in band, then up again
    status_nibble = 4'h0;
    begin
      int guard;
      guard = 0;
      while (link_up && guard < 900) begin
        @(posedge clk_core);
        guard++;
      end
      if (link_up) fail("link_up still set 10 us after in-band link down");
    end
    if (!rx_clock_alive) fail("rx_clock_alive fell with in-band link down");
    status_nibble = 4'hD;
    repeat (100) @(posedge clk_core);
    if (!link_up) fail("link_up not set again");

    // receive clock stops and returns
    wait_line_idle();
    rx_clock_on = 1'b0;
    stop_time = $realtime;
    while (rx_clock_alive && $realtime - stop_time < 5000.0) @(posedge clk_core);
    if ($realtime - stop_time > 2000.0)
      fail($sformatf("rx_clock_alive fell %0.1f ns after the clock stopped", $realtime - stop_time));
    else
      $display("rx_clock_alive fell %0.1f ns after the clock stopped", $realtime - stop_time);
    if (link_up) fail("link_up set without a receive clock");
    repeat (400) @(posedge clk_core);
    rx_clock_on = 1'b1;
    repeat (60) @(posedge clk_core);
    if (!rx_clock_alive || !link_up) fail("link not back after the clock returned");

    // receive reset while the clock is stopped: the buffer reads empty
    ready_percent = 0;
    build_frame(64, 16'h88B5, 600, 1'b0);
    send_frame(7, -1);
    good++;
    wait_line_idle();
    rx_clock_on = 1'b0;
    repeat (20) @(posedge clk_core);
    rx_rst_n = 1'b0;
    repeat (20) @(posedge clk_core);
    rx_rst_n = 1'b1;
    ready_percent = 100;
    repeat (200) @(posedge clk_core);
    if (rx_msg_valid !== 1'b0) fail("message offered while the receive side is in reset");

    // the clock returns while the receive reset is held, and must be seen
    rx_rst_n = 1'b0;
    repeat (200) @(posedge clk_core);
    if (rx_clock_alive) fail("rx_clock_alive set with the clock stopped");
    rx_clock_on = 1'b1;
    repeat (60) @(posedge clk_core);
    if (!rx_clock_alive) fail("returning clock not seen while the receive reset is held");
    if (rx_msg_valid !== 1'b0) fail("message offered while the receive side is in reset");
    rx_rst_n = 1'b1;
    repeat (100) @(posedge clk_core);
    if (!link_up) fail("link not up after the receive reset");

    // receive reset in mid-frame, then a frame straight after it
    build_frame(1000, 16'h88B5, 601, 1'b0);
    send_frame(7, -1);
    repeat (200) @(posedge clk_core);
    rx_rst_n = 1'b0;
    repeat (3) @(posedge clk_core);
    rx_rst_n = 1'b1;
    wait_line_idle();
    build_frame(64, 16'h88B5, 602, 1'b0);
    expect_message();
    send_frame(0, -1);
    good++;
    wait_line_idle();
    wait_delivered();
    check_counts(good, bad, overflow, "receive reset");

    // transmit reset in mid-frame, then a record in the first cycle after it
    queue_records(20);
    while (tx_q.size() <= 40) @(posedge clk_core);
    tx_loss_allowed = 1'b1;
    tx_rst_request_n = 1'b0;
    @(posedge clk_core);
    record_q.delete();
    tx_rec_valid <= 1'b0;
    queue_records(1);
    repeat (5) @(posedge clk_core);
    if (tx_rec_ready !== 1'b0) fail("tx_rec_ready during transmit reset");
    if (tx_rec_valid !== 1'b1) fail("record not offered during transmit reset");
    tx_rst_request_n = 1'b1;
    wait (tx_rec_ready === 1'b1);
    @(posedge clk_core);
    #1;
    if (record_q.size() != 0) fail("record not taken in the first cycle after transmit reset");
    wait_records_sent();
    if (tx_loss_allowed) fail("no frame after transmit reset");

    // core reset with messages buffered: the buffer is emptied
    ready_percent = 0;
    for (int i = 0; i < 5; i++) begin
      build_frame(64, 16'h88B5, 700 + i, 1'b0);
      send_frame(7, -1);
    end
    wait_line_idle();
    @(posedge clk_core) core_rst_n <= 1'b0;
    repeat (3) @(posedge clk_core);
    if (tx_rec_ready !== 1'b0) fail("tx_rec_ready during core reset");
    @(posedge clk_core) core_rst_n <= 1'b1;
    ready_percent = 100;
    good = 0;
    bad = 0;
    overflow = 0;
    frames_seen = 0;
    repeat (100) @(posedge clk_core);
    if (rx_msg_valid !== 1'b0) fail("message left after core reset");
    check_counts(0, 0, 0, "core reset");
    build_frame(64, 16'h88B5, 710, 1'b0);
    expect_message();
    send_frame(7, -1);
    good++;
    queue_records(3);
    wait_line_idle();
    wait_delivered();
    wait_records_sent();
    check_counts(good, bad, overflow, "after core reset");
    if (tx_frames != frames_seen) fail($sformatf("tx_frames %0d, frames seen %0d", tx_frames, frames_seen));

    $display("delivered %0d messages, %0d records in order", delivered, tx_next_serial - 1);
    $display("latency last fcs bit in to rx_msg_valid: %0.1f to %0.1f ns", latency_min, latency_max);
    $display("latency tx_rec_valid to first preamble bit out: %0.1f to %0.1f ns", tx_latency_min, tx_latency_max);
    if (errors == 0) $display("PASS ppm=%0d", ppm);
    else $display("FAIL ppm=%0d errors=%0d", ppm, errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL timeout");
    $finish;
  end

endmodule
