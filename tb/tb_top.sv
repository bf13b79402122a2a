`timescale 1ps/1ps

`ifndef TB_LANE_TABLES
`define TB_LANE_TABLES u_lane
`endif

module tb_top;

`ifdef TB_VARIANT_B
  localparam logic [7:0] VARIANT = "B";
`else
  localparam logic [7:0] VARIANT = "A";
`endif

  import "DPI-C" context function void tb_start(input int variant);
  import "DPI-C" context function int tb_next(input longint now, output longint arg0, output longint arg1);
  import "DPI-C" context function void tb_reg_result(input int address, input int data, input longint now);
  import "DPI-C" context function void tb_lane_admitted(input int lane, input int port, input longint now);
  import "DPI-C" context function void tb_lane_held(input int lane, input int port, input longint now);
  import "DPI-C" context function void tb_lane_resumed(input int lane, input int parked, input int port,
                                                        input longint now);
  import "DPI-C" context function void tb_walker_admitted(input int lane, input int order_id, input longint now);
  import "DPI-C" context function void tb_quarantined(input int node, input longint now);
  import "DPI-C" context function void tb_walk_done(input int session, input int cancelled, input int traded,
                                                    input longint now);
  import "DPI-C" context function void tb_port_down(input int port, input int level, input longint now);
  import "DPI-C" context function void tb_kill(input int session, input longint now);
  import "DPI-C" context function void tb_killing(input longint sessions, input longint now);
  import "DPI-C" context function void tb_reset_edge(input int domain, input int level, input longint now);
  import "DPI-C" context function void tb_first_access(input int domain, input int seen, input longint now);
  import "DPI-C" context function void tb_level_taken(input int instrument, input int side, input int price,
                                                      input int total, input longint now);
  export "DPI-C" function tb_read_table;
  import "DPI-C" context function void tb_freelist_jumped(input int skipped, input longint now);

  // board pins
  logic        clk_ref = 1'b0;
  logic        reset_n = 1'b0;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  wire  [3:0]  led;

  wire  [4:0]      rgmii_rxc;
  wire  [4:0]      rgmii_rx_ctl;
  wire  [4:0][3:0] rgmii_rxd;
  wire  [4:0]      rgmii_txc;
  wire  [4:0]      rgmii_tx_ctl;
  wire  [4:0][3:0] rgmii_txd;
  wire  [4:0]      phy_reset_n;
  wire  [1:0]      mdc;
  wire  [1:0]      mdio;

  wire  [1:0]  sram_clk;
  wire  [20:0] sram_a;
  wire  [71:0] sram_dq;
  wire         sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n, sram_cke_n, sram_zz;
  wire  [7:0]  sram_bw_n;

  pullup (mdio[0]);
  pullup (mdio[1]);
  pullup (spi_miso);

  mce_top #(.VARIANT(VARIANT)) dut (
    .clk_ref, .reset_n,
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso,
    .led,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .phy_reset_n,
    .mdc, .mdio,
    .sram_clk, .sram_a, .sram_dq, .sram_ce_n, .sram_we_n, .sram_adv_ld_n, .sram_oe_n,
    .sram_bw_n, .sram_cke_n, .sram_zz
  );

  // 25 MHz reference
  always #20000 clk_ref = ~clk_ref;

  // phys
  for (genvar n = 0; n < 5; n++) begin : g_phy
    tb_phy #(.PORT(n)) u_phy (
      .phy_reset_n(phy_reset_n[n]),
      .rxc(rgmii_rxc[n]), .rx_ctl(rgmii_rx_ctl[n]), .rxd(rgmii_rxd[n]),
      .txc(rgmii_txc[n]), .tx_ctl(rgmii_tx_ctl[n]), .txd(rgmii_txd[n])
    );
  end

  // sram bank, chip 0 holds bits [35:0]
  for (genvar c = 0; c < 2; c++) begin : g_sram
    tb_sram #(.CHIP(c)) u_sram (
      .clk(sram_clk[c]), .addr(sram_a), .dq(sram_dq[36*c +: 36]),
      .ce_n(sram_ce_n), .we_n(sram_we_n), .adv_ld_n(sram_adv_ld_n), .oe_n(sram_oe_n),
      .bw_n(sram_bw_n[4*c +: 4]), .cke_n(sram_cke_n), .zz(sram_zz)
    );
  end

  // spi host, mode 0, 10 MHz
  localparam int SPI_HALF = 50000;

  task automatic spi_access(input logic [7:0] command, input logic [15:0] address,
                            input logic [31:0] wdata, output logic [31:0] rdata);
    logic [63:0] out_bits;
    int          count;
    count = (command == 8'h02) ? 64 : 56;
    out_bits = (command == 8'h02) ? {command, address, 8'h00, 32'h0} : {command, address, wdata, 8'h00};
    rdata = '0;
    spi_cs_n = 1'b0;
    for (int i = 0; i < count; i++) begin
      spi_mosi = out_bits[63 - i];
      #(SPI_HALF);
      spi_sck = 1'b1;
      if (i >= 32) rdata = {rdata[30:0], spi_miso};
      #(SPI_HALF);
      spi_sck = 1'b0;
    end
    spi_mosi = 1'b0;
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    #(2 * SPI_HALF);
  endtask

  // lane admission trace
  `define TB_ADMIT(k) \
    always @(posedge dut.u_core.clk_core) begin \
      if (dut.u_core.g_lane[k].u_lane.trace_admit_valid && dut.u_core.g_lane[k].u_lane.trace_admit_held) \
        tb_lane_held(k, int'(dut.u_core.g_lane[k].u_lane.trace_admit_port), $time); \
      else if (dut.u_core.g_lane[k].u_lane.trace_admit_valid) \
        tb_lane_admitted(k, int'(dut.u_core.g_lane[k].u_lane.trace_admit_port), $time); \
      if (dut.u_core.g_lane[k].u_lane.trace_resume_valid) \
        tb_lane_resumed(k, int'(dut.u_core.g_lane[k].u_lane.trace_resume_parked), \
                        int'(dut.u_core.g_lane[k].u_lane.trace_resume_port), $time); \
    end
  `TB_ADMIT(0)
  `TB_ADMIT(1)
  `TB_ADMIT(2)
  `TB_ADMIT(3)

  // Walker cancels take their place in the lane's order where they commit.
  `define TB_WALKER(k) \
    always @(posedge dut.u_core.clk_core) \
      if (dut.u_core.g_lane[k].u_lane.trace_walker_valid) \
        tb_walker_admitted(k, int'(dut.u_core.g_lane[k].u_lane.trace_walker_order), $time);
  `TB_WALKER(0)
  `TB_WALKER(1)
  `TB_WALKER(2)
  `TB_WALKER(3)

  for (genvar w = 0; w < 2; w++) begin : g_quarantine
    always @(posedge dut.u_core.clk_core)
      if (dut.u_core.g_walker[w].u_walker.quarantine)
        tb_quarantined(int'(dut.u_core.g_walker[w].u_walker.quarantine_node), $time);
  end

  `define TB_WALK_DONE(p) \
    always @(posedge dut.u_core.clk_core) \
      if (dut.u_core.g_port[p].u_port.walk_done_valid && dut.u_core.g_port[p].u_port.walk_done_session[5:4] == p) \
        tb_walk_done(int'(dut.u_core.g_port[p].u_port.walk_done_session), \
                     int'(dut.u_core.g_port[p].u_port.walk_cancelled), \
                     int'(dut.u_core.g_port[p].u_port.walk_traded), $time);
  `TB_WALK_DONE(0)
  `TB_WALK_DONE(1)
  `TB_WALK_DONE(2)
  `TB_WALK_DONE(3)

  // level updates as the market data packer takes them from the lanes
  always @(posedge dut.u_core.clk_core)
    if (dut.u_core.core_rst_n)
      for (int k = 0; k < 4; k++)
        if (dut.u_core.md_valid[k] && dut.u_core.md_ready[k])
          tb_level_taken(int'(dut.u_core.md_data[k].instrument), int'(dut.u_core.md_data[k].side),
                         int'(dut.u_core.md_data[k].price), int'(dut.u_core.md_data[k].total), $time);

  // level tables for the integrity walk
  function automatic void tb_read_table(input int lane, input int index, output int total, output longint entry);
    total = 0;
    entry = 0;
    case (lane)
      0: begin
        total = dut.u_core.g_lane[0].`TB_LANE_TABLES.commit_table[index];
        entry = longint'(dut.u_core.g_lane[0].`TB_LANE_TABLES.queue_table[index]);
      end
      1: begin
        total = dut.u_core.g_lane[1].`TB_LANE_TABLES.commit_table[index];
        entry = longint'(dut.u_core.g_lane[1].`TB_LANE_TABLES.queue_table[index]);
      end
      2: begin
        total = dut.u_core.g_lane[2].`TB_LANE_TABLES.commit_table[index];
        entry = longint'(dut.u_core.g_lane[2].`TB_LANE_TABLES.queue_table[index]);
      end
      default: begin
        total = dut.u_core.g_lane[3].`TB_LANE_TABLES.commit_table[index];
        entry = longint'(dut.u_core.g_lane[3].`TB_LANE_TABLES.queue_table[index]);
      end
    endcase
  endfunction

  // port down, kill and killing at the core boundary
  logic [3:0]  port_down_seen = '0;
  logic [63:0] killing_seen = '0;

  always @(posedge dut.u_core.clk_core) begin
    for (int p = 0; p < 4; p++)
      if (dut.u_core.port_down[p] != port_down_seen[p])
        tb_port_down(p, int'(dut.u_core.port_down[p]), $time);
    port_down_seen <= dut.u_core.port_down;
    if (dut.u_core.core_rst_n && dut.u_core.kill_valid)
      tb_kill(int'(dut.u_core.kill_session), $time);
    if (dut.u_core.killing != killing_seen)
      tb_killing(longint'(dut.u_core.killing), $time);
    killing_seen <= dut.u_core.killing;
  end

  // reset edges as they happen, and whether a transfer is offered in the
  // first clock cycle after each release
  always @(dut.u_core.core_rst_n) tb_reset_edge(0, int'(!dut.u_core.core_rst_n), $time);
  always @(dut.u_sram.sram_rst_n) tb_reset_edge(1, int'(!dut.u_sram.sram_rst_n), $time);

  logic core_reset_seen = 1'b1;
  logic sram_reset_seen = 1'b1;

  always @(posedge dut.u_core.clk_core) begin
    if (core_reset_seen && dut.u_core.core_rst_n) tb_first_access(0, int'(|dut.u_core.rx_msg_valid), $time);
    core_reset_seen <= !dut.u_core.core_rst_n;
  end

  always @(posedge dut.u_sram.clk_sram) begin
    if (sram_reset_seen && dut.u_sram.sram_rst_n) tb_first_access(1, int'(|dut.u_sram.req_valid), $time);
    sram_reset_seen <= !dut.u_sram.sram_rst_n;
  end

  `define TB_LINK_RESETS(n) \
    logic tx_reset_seen_``n = 1'b1; \
    always @(dut.g_link[n].u_mac.tx_rst_n) tb_reset_edge(2 + n, int'(!dut.g_link[n].u_mac.tx_rst_n), $time); \
    always @(posedge dut.g_link[n].u_mac.clk_tx) begin \
      if (tx_reset_seen_``n && dut.g_link[n].u_mac.tx_rst_n) \
        tb_first_access(2 + n, int'(dut.g_link[n].u_mac.tx_rec_valid), $time); \
      tx_reset_seen_``n <= !dut.g_link[n].u_mac.tx_rst_n; \
    end \
    always @(dut.g_link[n].u_mac.rx_rst_n) begin \
      tb_reset_edge(7 + n, int'(!dut.g_link[n].u_mac.rx_rst_n), $time); \
      if (dut.g_link[n].u_mac.rx_rst_n) tb_first_access(7 + n, -1, $time); \
    end
  `TB_LINK_RESETS(0)
  `TB_LINK_RESETS(1)
  `TB_LINK_RESETS(2)
  `TB_LINK_RESETS(3)
  `TB_LINK_RESETS(4)

  // Moves the free list's bump pointer and its free count together for one
  // clk_core cycle, so that a case can reach the free queue and the recycle
  // FIFO without first allocating a million nodes. A free or an allocation
  // in that cycle would be lost, so cases jump only while the book is idle.
  task automatic freelist_jump(input logic [20:0] next);
    int          skipped;
    logic [20:0] free_now;
    @(negedge dut.u_core.clk_core);
    skipped = int'(next) - int'(dut.u_core.u_freelist.bump);
    free_now = dut.u_core.u_freelist.free_count - 21'(skipped);
    force dut.u_core.u_freelist.bump = next;
    force dut.u_core.u_freelist.free_count = free_now;
    @(negedge dut.u_core.clk_core);
    release dut.u_core.u_freelist.bump;
    release dut.u_core.u_freelist.free_count;
    tb_freelist_jumped(skipped, $time);
  endtask

  // scenario runner
  initial begin
    int          code;
    longint      arg0, arg1;
    logic [31:0] rdata;

    tb_start(int'(VARIANT));
    forever begin
      code = tb_next($time, arg0, arg1);
      case (code)
        0: $finish;
        1: #(arg0);
        2: spi_access(8'h01, arg0[15:0], arg1[31:0], rdata);
        3: begin
          spi_access(8'h02, arg0[15:0], 32'h0, rdata);
          tb_reg_result(int'(arg0[15:0]), int'(rdata), $time);
        end
        4: reset_n = arg0[0];
        5: spi_access(arg0[7:0], arg0[23:8], arg1[31:0], rdata);
        6: freelist_jump(arg0[20:0]);
        default: begin
          $display("FAIL testbench: unknown runner code %0d", code);
          $finish;
        end
      endcase
    end
  end

endmodule
