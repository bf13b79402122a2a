`timescale 1ps/1ps

module tb_spi_regs;

  localparam int SPI_HALF = 50000;
  parameter int UNIT_LATENCY = 32;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b0;
  logic core_running = 1'b0;

  always #5556 clk_core = ~clk_core;
  always #10000 clk_reg = ~clk_reg;

  logic spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
  logic miso, miso_enable;
  wire  spi_miso = miso_enable ? miso : 1'bz;

  logic        host_valid, host_write, host_ack;
  logic [15:0] host_addr;
  logic [31:0] host_wdata, host_rdata;

  mce_spi u_spi (
    .clk_reg(clk_reg), .reg_rst_n(rst_n),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi),
    .spi_miso(miso), .spi_miso_enable(miso_enable),
    .clk_core(clk_core), .control_rst_n(rst_n),
    .host_valid(host_valid), .host_write(host_write), .host_addr(host_addr),
    .host_wdata(host_wdata), .host_ack(host_ack), .host_rdata(host_rdata)
  );

  logic             reg_valid, reg_write, reg_ack;
  logic [15:0]      reg_addr;
  logic [31:0]      reg_wdata, reg_rdata;
  logic [4:0]       rx_clock_alive = 5'b10101, link_ready = 5'b01010, link_lost = '0;
  logic [4:0][3:0]  frame_event;
  logic [19:0]      events = '0;

  assign frame_event = events;
  logic [4:0][47:0] mac_source, mac_peer;
  logic             kill_valid;
  logic [5:0]       kill_session;
  logic [63:0]      killing = 64'h0123_4567_89AB_CDEF;
  logic [15:0]      heartbeat_us;
  logic [7:0]       reset_control;
  logic [1:0]       mdc, mdio_out, mdio_enable;
  wire  [1:0]       mdio;

  for (genvar b = 0; b < 2; b++) begin : g_mdio
    assign mdio[b] = mdio_enable[b] ? mdio_out[b] : 1'bz;
  end
  pullup (mdio[0]);
  pullup (mdio[1]);

  mce_regs #(.VARIANT("A")) u_regs (
    .clk_core(clk_core), .control_rst_n(rst_n),
    .host_valid(host_valid), .host_write(host_write), .host_addr(host_addr),
    .host_wdata(host_wdata), .host_ack(host_ack), .host_rdata(host_rdata),
    .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .core_running(core_running), .sram_rst_n(1'b1), .pll_a_locked(1'b1), .pll_b_locked(1'b0),
    .reset_control(reset_control),
    .rx_clock_alive(rx_clock_alive), .link_ready(link_ready), .link_lost(link_lost),
    .frame_event(frame_event), .mac_source(mac_source), .mac_peer(mac_peer),
    .kill_valid(kill_valid), .kill_session(kill_session), .killing(killing),
    .heartbeat_us(heartbeat_us),
    .mdc(mdc), .mdio_out(mdio_out), .mdio_enable(mdio_enable), .mdio_in(mdio)
  );

  // core unit stand-in: 16 registers at 0x0100, ack UNIT_LATENCY cycles after reg_valid
  logic [31:0] unit_regs [16];
  logic [5:0]  unit_count = '0;
  logic        unit_busy = 1'b0;
  logic        unit_write;
  logic [15:0] unit_addr;
  logic [31:0] unit_wdata;

  always_ff @(posedge clk_core) begin
    reg_ack   <= 1'b0;
    reg_rdata <= '0;
    if (reg_valid && reg_addr[15:4] == 12'h010) begin
      unit_busy  <= 1'b1;
      unit_count <= 6'd1;
      unit_write <= reg_write;
      unit_addr  <= reg_addr;
      unit_wdata <= reg_wdata;
    end else if (unit_busy) begin
      unit_count <= unit_count + 1'b1;
      if (unit_count == 6'(UNIT_LATENCY - 1)) begin
        unit_busy <= 1'b0;
        reg_ack   <= 1'b1;
        reg_rdata <= unit_regs[unit_addr[3:0]];
        if (unit_write) unit_regs[unit_addr[3:0]] <= unit_wdata;
      end
    end
  end

  // mdio phy: records each frame, answers reads with ~{phy, register} in the data
  logic [63:0] phy_frame [2];
  int          phy_bits [2];
  logic [1:0]  phy_drive = '0, phy_level = '1;
  logic [15:0] phy_answer [2];

  for (genvar b = 0; b < 2; b++) begin : g_phy
    assign mdio[b] = phy_drive[b] ? phy_level[b] : 1'bz;

    initial phy_bits[b] = 0;
    always @(posedge mdc[b]) begin
      phy_frame[b] = {phy_frame[b][62:0], mdio[b]};
      phy_bits[b]  = phy_bits[b] + 1;
      if (phy_bits[b] == 46) phy_answer[b] = ~{1'b0, phy_frame[b][9:0], 5'b0};
      if (phy_bits[b] == 47 && phy_frame[b][12:11] == 2'b10) begin
        #100000 phy_drive[b] = 1'b1;
        phy_level[b] = 1'b0;
      end else if (phy_bits[b] >= 48 && phy_bits[b] < 64 && phy_drive[b]) begin
        #100000 phy_level[b] = phy_answer[b][63 - phy_bits[b]];
      end else if (phy_bits[b] == 64) begin
        phy_bits[b] = 0;
        #100000 phy_drive[b] = 1'b0;
      end
    end
  end

  // kill observation
  int          kills = 0;
  logic [5:0]  last_kill;
  int          host_accesses = 0;

  always @(posedge clk_core) begin
    if (kill_valid) begin
      kills = kills + 1;
      last_kill = kill_session;
    end
    if (host_valid) host_accesses = host_accesses + 1;
  end

  // frame counter model: events of link n, counter c at bit 4n + c, cleared
  // by the core reset and by a write, which keeps the event of its own cycle
  logic [31:0] counted [20];
  logic        counter_clear;
  logic [4:0]  clear_index;

  assign counter_clear = u_regs.u_counters.clear;
  assign clear_index   = u_regs.u_counters.index;

  initial for (int c = 0; c < 20; c++) counted[c] = '0;

  always @(posedge clk_core) begin
    for (int c = 0; c < 20; c++) begin
      if (!core_running) counted[c] = '0;
      else if (counter_clear && clear_index == 5'(c)) counted[c] = 32'(events[c]);
      else if (events[c] && counted[c] != '1) counted[c] = counted[c] + 1;
    end
  end

  // events on one counter for a number of cycles, one in every spacing cycles
  task automatic pulse_events(input int link, input int counter, input int cycles, input int spacing);
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk_core);
      events[4 * link + counter] <= (i % spacing) == 0;
    end
    @(posedge clk_core);
    events[4 * link + counter] <= 1'b0;
    #1ns;
  endtask

  // spi host, mode 0
  task automatic spi_frame(input logic [7:0] command, input logic [15:0] address,
                           input logic [31:0] wdata, input int bits, output logic [31:0] rdata,
                           output logic miso_early);
    logic [63:0] out_bits;
    out_bits = (command == 8'h01) ? {command, address, wdata, 8'h00} : {command, address, 8'h00, 32'h0};
    rdata = '0;
    miso_early = 1'b0;
    spi_cs_n = 1'b0;
    for (int i = 0; i < bits; i++) begin
      spi_mosi = out_bits[63 - i];
      #(SPI_HALF);
      spi_sck = 1'b1;
      if (i >= 32) rdata = {rdata[30:0], spi_miso};
      else if (spi_miso !== 1'b0) miso_early = 1'b1;
      #(SPI_HALF);
      spi_sck = 1'b0;
    end
    spi_mosi = 1'b0;
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    #(2 * SPI_HALF);
  endtask

  int errors = 0;

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        early;
    spi_frame(8'h01, address, data, 56, unused, early);
    #2us;
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic        early;
    spi_frame(8'h02, address, 32'h0, 64, data, early);
    if (data !== expected || early) begin
      $display("FAIL %s: read 0x%04h gave 0x%08h, expected 0x%08h%s", what, address, data, expected,
               early ? " (MISO not low accesses_before data)" : "");
      errors++;
    end
  endtask

  // a read while events arrive returns a count between those at its start and its end
  task automatic expect_between(input logic [15:0] address, input int c, input string what);
    logic [31:0] data, low;
    logic        early;
    low = counted[c];
    spi_frame(8'h02, address, 32'h0, 64, data, early);
    if (data < low || data > counted[c] || early) begin
      $display("FAIL %s: read 0x%04h gave 0x%08h, expected 0x%08h to 0x%08h", what, address, data, low, counted[c]);
      errors++;
    end
  endtask

  initial begin
    logic [31:0] data;
    logic        early;
    int          accesses_before;

    #200ns;
    rst_n = 1'b1;
    core_running = 1'b1;
    #1us;

    // identity and defaults
    expect_reg(16'h0000, 32'h4D43_4541, "ID");
    expect_reg(16'h0001, {16'd32, 16'd256}, "GEOMETRY");
    expect_reg(16'h0002, {18'h0, 1'b0, 1'b0, 5'b01010, 5'b10101, 1'b0, 1'b1}, "STATUS");
    expect_reg(16'h0008, 32'd1000, "HEARTBEAT reset");
    for (int n = 0; n < 5; n++) begin
      expect_reg(16'h0040 + 8 * n, 32'h0000_0200, "PORT_MAC_HI reset");
      expect_reg(16'h0041 + 8 * n, 32'(n), "PORT_MAC_LO reset");
      expect_reg(16'h0042 + 8 * n, 32'h0000_FFFF, "PORT_PEER_HI reset");
      expect_reg(16'h0043 + 8 * n, 32'hFFFF_FFFF, "PORT_PEER_LO reset");
    end
    expect_reg(16'h0005, 32'h89AB_CDEF, "KILLING_LO");
    expect_reg(16'h0006, 32'h0123_4567, "KILLING_HI");

    // write then read back
    write_reg(16'h0008, 32'hABCD_0250);
    expect_reg(16'h0008, 32'h0000_0250, "HEARTBEAT write");
    if (heartbeat_us !== 16'h0250) begin
      $display("FAIL heartbeat_us output 0x%04h", heartbeat_us);
      errors++;
    end
    write_reg(16'h0041 + 8 * 2, 32'hCAFE_F00D);
    write_reg(16'h0040 + 8 * 2, 32'h1234_5678);
    expect_reg(16'h0041 + 8 * 2, 32'hCAFE_F00D, "PORT_MAC_LO write");
    if (mac_source[2] !== 48'h5678_CAFE_F00D) begin
      $display("FAIL mac_source[2] 0x%012h", mac_source[2]);
      errors++;
    end
    // every link word, with the other links' words unchanged
    for (int n = 0; n < 5; n++)
      for (int w = 0; w < 4; w++)
        write_reg(16'h0040 + 8 * n + w, {8'(n), 8'(w), 16'hA5C3 ^ 16'(17 * n + w)});
    for (int n = 0; n < 5; n++) begin
      for (int w = 0; w < 4; w++) begin
        data = {8'(n), 8'(w), 16'hA5C3 ^ 16'(17 * n + w)};
        expect_reg(16'h0040 + 8 * n + w, w[0] ? data : {16'h0, data[15:0]}, "link word write");
      end
      if (mac_source[n] !== {16'hA5C3 ^ 16'(17 * n), 8'(n), 8'd1, 16'hA5C3 ^ 16'(17 * n + 1)} ||
          mac_peer[n] !== {16'hA5C3 ^ 16'(17 * n + 2), 8'(n), 8'd3, 16'hA5C3 ^ 16'(17 * n + 3)}) begin
        $display("FAIL link %0d addresses 0x%012h 0x%012h", n, mac_source[n], mac_peer[n]);
        errors++;
      end
    end
    write_reg(16'h0003, 32'h0000_0184);
    expect_reg(16'h0003, 32'h0000_0084, "RESET write");
    write_reg(16'h0003, 32'h0);

    // counters: every one from reset, events on every cycle (bad frames) and
    // a turn apart (the others), then while a read waits for its turn, and on
    // every counter at once
    for (int c = 0; c < 20; c++) expect_reg(16'h0044 + 8 * (c / 4) + c % 4, 32'h0, "counter after reset");
    pulse_events(1, 1, 45, 1);
    pulse_events(4, 3, 600, 21);
    pulse_events(0, 0, 63, 21);
    expect_reg(16'h0045 + 8 * 1, counted[5], "PORT_RX_BAD");
    expect_reg(16'h0047 + 8 * 4, counted[19], "PORT_TX_FRAMES");
    expect_reg(16'h0044, 32'd3, "PORT_RX_GOOD");
    fork
      pulse_events(2, 2, 4200, 21);
      begin
        #100ns;
        expect_between(16'h0046 + 8 * 2, 10, "PORT_RX_OVERFLOW while counting");
      end
    join
    if (counted[10] != 200) begin
      $display("FAIL counter model gave %0d events, expected 200", counted[10]);
      errors++;
    end
    expect_reg(16'h0046 + 8 * 2, 32'd200, "PORT_RX_OVERFLOW after counting");
    @(posedge clk_core) events <= '1;
    for (int i = 0; i < 30; i++) begin
      @(posedge clk_core) events <= 20'h22222;
    end
    @(posedge clk_core) events <= '0;
    #1ns;
    for (int c = 0; c < 20; c++)
      expect_reg(16'h0044 + 8 * (c / 4) + c % 4, counted[c], "counter after events on every counter");

    // clear on write, alone and with events running through it
    write_reg(16'h0045 + 8 * 1, 32'h1234);
    expect_reg(16'h0045 + 8 * 1, 32'h0, "PORT_RX_BAD cleared");
    expect_reg(16'h0047 + 8 * 4, counted[19], "PORT_TX_FRAMES kept");
    fork
      pulse_events(3, 1, 3000, 1);
      begin
        #50ns;
        write_reg(16'h0045 + 8 * 3, 32'h0);
      end
    join
    if (counted[13] == 0 || counted[13] > 3000) begin
      $display("FAIL counter model after a clear in mid-stream gave %0d", counted[13]);
      errors++;
    end
    expect_reg(16'h0045 + 8 * 3, counted[13], "PORT_RX_BAD cleared while counting");

    // saturation at all ones, from a count placed in the RAM at its turn
    do @(negedge clk_core); while (u_regs.u_counters.turn != 5'd9);
    u_regs.u_counters.bank[9] = 32'hFFFF_FFFC;
    counted[9] = 32'hFFFF_FFFC;
    pulse_events(2, 1, 2, 1);
    expect_reg(16'h0045 + 8 * 2, 32'hFFFF_FFFE, "counter below saturation");
    pulse_events(2, 1, 10, 1);
    expect_reg(16'h0045 + 8 * 2, 32'hFFFF_FFFF, "counter saturated");

    // kill
    write_reg(16'h0004, 32'h0000_0029);
    if (kills != 1 || last_kill !== 6'd41) begin
      $display("FAIL kill: %0d pulses, session %0d", kills, last_kill);
      errors++;
    end

    // forwarded access at the latest legal answer, and a timeout
    write_reg(16'h0105, 32'h5555_AAAA);
    expect_reg(16'h0105, 32'h5555_AAAA, "forwarded register answered 32 cycles after reg_valid");
    expect_reg(16'h0207, 32'hDEAD_0207, "no answer");
    expect_reg(16'h0007, 32'hDEAD_0007, "unlisted global address");

    // bad command: no access, nothing on MISO
    accesses_before = host_accesses;
    spi_frame(8'h03, 16'h0008, 32'h0, 64, data, early);
    if (host_accesses != accesses_before || data !== 32'h0 || early) begin
      $display("FAIL bad command: %0d accesses, MISO data 0x%08h", host_accesses - accesses_before, data);
      errors++;
    end

    // write cut short by CS_N: no access
    accesses_before = host_accesses;
    spi_frame(8'h01, 16'h0008, 32'h0000_0777, 40, data, early);
    #2us;
    if (host_accesses != accesses_before) begin
      $display("FAIL cut write made an access");
      errors++;
    end
    expect_reg(16'h0008, 32'h0000_0250, "HEARTBEAT after cut write");

    // core in reset: forwarded addresses answer at once, globals still work
    core_running = 1'b0;
    expect_reg(16'h0105, 32'hDEAD_0105, "forwarded address with the core in reset");
    expect_reg(16'h0002, {18'h0, 1'b0, 1'b1, 5'b01010, 5'b10101, 1'b0, 1'b1}, "STATUS core in reset");
    expect_reg(16'h0045 + 8 * 2, 32'h0, "counter with the core in reset");
    core_running = 1'b1;
    expect_reg(16'h0105, 32'h5555_AAAA, "forwarded register after reset ends");
    for (int c = 0; c < 20; c++) expect_reg(16'h0044 + 8 * (c / 4) + c % 4, 32'h0, "counter after core reset");

    // link down count
    @(posedge clk_core) link_lost <= 5'b10001;
    @(posedge clk_core) link_lost <= 5'b00000;
    @(posedge clk_core) link_lost <= 5'b00100;
    @(posedge clk_core) link_lost <= 5'b00000;
    expect_reg(16'h0009, 32'd3, "LINK_DOWN_COUNT");

    // mdio write on the right bus, then a read on the left bus
    write_reg(16'h000D, 32'h0000_BEEF);
    write_reg(16'h000C, {20'h0, 1'b0, 1'b1, 5'd3, 5'd17});
    expect_reg(16'h000C, {1'b1, 19'h0, 1'b0, 1'b1, 5'd3, 5'd17}, "MDIO_COMMAND busy");
    #40us;
    expect_reg(16'h000C, {1'b0, 19'h0, 1'b0, 1'b1, 5'd3, 5'd17}, "MDIO_COMMAND done");
    if (phy_frame[1] !== {32'hFFFF_FFFF, 2'b01, 2'b01, 5'd3, 5'd17, 2'b10, 16'hBEEF}) begin
      $display("FAIL mdio write frame %016h", phy_frame[1]);
      errors++;
    end
    write_reg(16'h000C, {20'h0, 1'b1, 1'b0, 5'd9, 5'd2});
    #40us;
    expect_reg(16'h000D, {16'h0, ~{1'b0, 5'd9, 5'd2, 5'b0}}, "MDIO_DATA after read");

    if (errors == 0) $display("PASS tb_spi_regs");
    else $display("FAIL tb_spi_regs: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL tb_spi_regs: timeout");
    $finish;
  end

endmodule
