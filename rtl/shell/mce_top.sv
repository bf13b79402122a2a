module mce_top #(
  parameter logic [7:0] VARIANT = "A"
) (
  input  logic            clk_ref,
  input  logic            reset_n,

  input  logic            spi_sck,
  input  logic            spi_cs_n,
  input  logic            spi_mosi,
  output wire             spi_miso,

  output logic [3:0]      led,

  input  logic [4:0]      rgmii_rxc,
  input  logic [4:0]      rgmii_rx_ctl,
  input  logic [4:0][3:0] rgmii_rxd,
  output logic [4:0]      rgmii_txc,
  output logic [4:0]      rgmii_tx_ctl,
  output logic [4:0][3:0] rgmii_txd,
  output logic [4:0]      phy_reset_n,
  output logic [1:0]      mdc,
  inout  wire  [1:0]      mdio,

  output logic [1:0]      sram_clk,
  output logic [20:0]     sram_a,
  inout  wire  [71:0]     sram_dq,
  output logic            sram_ce_n,
  output logic            sram_we_n,
  output logic            sram_adv_ld_n,
  output logic            sram_oe_n,
  output logic [7:0]      sram_bw_n,
  output logic            sram_cke_n,
  output logic            sram_zz
);

  // clocks and resets
  logic       clk_core, clk_sram, clk_reg, clk_tx;
  logic       control_rst_n, reg_rst_n, core_rst_n, core_running, sram_rst_n, tx_rst_n, phy_rst_n;
  logic [4:0] rx_rst_n;
  logic       pll_a_locked, pll_b_locked;
  logic [7:0] reset_control;
  logic [4:0] rx_reset_request;

  mce_clocks u_clocks (
    .clk_ref          (clk_ref),
    .reset_n          (reset_n),
    .clk_core         (clk_core),
    .clk_sram         (clk_sram),
    .clk_reg          (clk_reg),
    .clk_tx           (clk_tx),
    .reset_control    (reset_control),
    .rx_reset_request (rx_reset_request),
    .control_rst_n    (control_rst_n),
    .reg_rst_n        (reg_rst_n),
    .core_rst_n       (core_rst_n),
    .core_running     (core_running),
    .sram_rst_n       (sram_rst_n),
    .tx_rst_n         (tx_rst_n),
    .rx_rst_n         (rx_rst_n),
    .phy_rst_n        (phy_rst_n),
    .pll_a_locked     (pll_a_locked),
    .pll_b_locked     (pll_b_locked)
  );

  assign phy_reset_n = {5{phy_rst_n}};

  // host port
  logic        host_valid, host_write, host_ack;
  logic [15:0] host_addr;
  logic [31:0] host_wdata, host_rdata;
  logic        miso, miso_enable;

  mce_spi u_spi (
    .clk_reg         (clk_reg),
    .reg_rst_n       (reg_rst_n),
    .spi_sck         (spi_sck),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (miso),
    .spi_miso_enable (miso_enable),
    .clk_core        (clk_core),
    .control_rst_n   (control_rst_n),
    .host_valid      (host_valid),
    .host_write      (host_write),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_ack        (host_ack),
    .host_rdata      (host_rdata)
  );

  assign spi_miso = miso_enable ? miso : 1'bz;

  // register unit
  logic             reg_valid, reg_write, reg_ack;
  logic [15:0]      reg_addr;
  logic [31:0]      reg_wdata, reg_rdata;
  logic             core_reg_ack, sram_reg_ack;
  logic [31:0]      core_reg_rdata, sram_reg_rdata;

  logic [4:0]       rx_clock_alive, link_up, link_ready, link_lost;
  logic [4:0][3:0]  frame_event;
  logic [4:0][47:0] mac_source, mac_peer;
  logic             kill_valid;
  logic [5:0]       kill_session;
  logic [63:0]      killing;
  logic [15:0]      heartbeat_us;
  logic [1:0]       mdio_out, mdio_enable;

  assign reg_ack   = core_reg_ack | sram_reg_ack;
  assign reg_rdata = core_reg_rdata | sram_reg_rdata;

  // The SRAM controller takes the register bus through a register of its own,
  // loaded only for its addresses (0x0080 to 0x0087), as each core unit does.
  logic             sram_reg_valid, sram_reg_write;
  logic [15:0]      sram_reg_addr;
  logic [31:0]      sram_reg_wdata;
  logic             sram_reg_sel;

  assign sram_reg_sel = reg_addr[15:3] == 13'h0010;

  always_ff @(posedge clk_core or negedge control_rst_n) begin
    if (!control_rst_n) sram_reg_valid <= 1'b0;
    else                sram_reg_valid <= reg_valid && sram_reg_sel;
  end

  always_ff @(posedge clk_core) begin
    if (reg_valid && sram_reg_sel) begin
      sram_reg_write <= reg_write;
      sram_reg_addr  <= reg_addr;
      sram_reg_wdata <= reg_wdata;
    end
  end

  mce_regs #(.VARIANT(VARIANT)) u_regs (
    .clk_core       (clk_core),
    .control_rst_n  (control_rst_n),
    .host_valid     (host_valid),
    .host_write     (host_write),
    .host_addr      (host_addr),
    .host_wdata     (host_wdata),
    .host_ack       (host_ack),
    .host_rdata     (host_rdata),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .core_running   (core_running),
    .sram_rst_n     (sram_rst_n),
    .pll_a_locked   (pll_a_locked),
    .pll_b_locked   (pll_b_locked),
    .reset_control  (reset_control),
    .rx_clock_alive (rx_clock_alive),
    .link_ready     (link_ready),
    .link_lost      (link_lost),
    .frame_event    (frame_event),
    .mac_source     (mac_source),
    .mac_peer       (mac_peer),
    .kill_valid     (kill_valid),
    .kill_session   (kill_session),
    .killing        (killing),
    .heartbeat_us   (heartbeat_us),
    .mdc            (mdc),
    .mdio_out       (mdio_out),
    .mdio_enable    (mdio_enable),
    .mdio_in        (mdio)
  );

  for (genvar b = 0; b < 2; b++) begin : g_mdio
    assign mdio[b] = mdio_enable[b] ? mdio_out[b] : 1'bz;
  end

  // link monitor
  logic [3:0] port_down;

  mce_monitor u_monitor (
    .clk              (clk_core),
    .rst_n            (control_rst_n),
    .rx_clock_alive   (rx_clock_alive),
    .link_up          (link_up),
    .reset_request    (reset_control[6:2]),
    .core_running     (core_running),
    .link_ready       (link_ready),
    .port_down        (port_down),
    .link_lost        (link_lost),
    .rx_reset_request (rx_reset_request)
  );

  assign led = {link_ready[4], &link_ready[3:0], pll_b_locked, pll_a_locked};

  // links
  logic [3:0]        rx_msg_valid, rx_msg_ready;
  logic [3:0][255:0] rx_msg_data;
  logic [3:0]        tx_rec_valid, tx_rec_ready;
  logic [3:0][127:0] tx_rec_data;
  logic              md_rec_valid, md_rec_ready;
  logic [127:0]      md_rec_data;
  logic              md_rec_taken, md_tx_running;

  logic [4:0]        link_rx_valid, link_rx_ready;
  logic [4:0][255:0] link_rx_data;
  logic [4:0]        link_tx_valid, link_tx_ready;
  logic [4:0][127:0] link_tx_data;
  logic [4:0]        link_tx_taken, link_tx_running;

  assign rx_msg_valid        = link_rx_valid[3:0];
  assign rx_msg_data         = link_rx_data[3:0];
  assign link_rx_ready       = {1'b1, rx_msg_ready};
  assign link_tx_valid       = {md_rec_valid, tx_rec_valid};
  assign link_tx_data        = {md_rec_data, tx_rec_data};
  assign tx_rec_ready        = link_tx_ready[3:0];
  assign md_rec_ready        = link_tx_ready[4];
  assign md_rec_taken        = link_tx_taken[4];
  assign md_tx_running       = link_tx_running[4];

  logic unused_md_rx, unused_order_tx;
  assign unused_md_rx    = link_rx_valid[4] | ^link_rx_data[4];
  assign unused_order_tx = ^{link_tx_taken[3:0], link_tx_running[3:0]};

  for (genvar n = 0; n < 5; n++) begin : g_link
    mce_mac #(.ORDER_PORT(n != 4)) u_mac (
      .rgmii_rxc      (rgmii_rxc[n]),
      .rgmii_rx_ctl   (rgmii_rx_ctl[n]),
      .rgmii_rxd      (rgmii_rxd[n]),
      .rgmii_txc      (rgmii_txc[n]),
      .rgmii_tx_ctl   (rgmii_tx_ctl[n]),
      .rgmii_txd      (rgmii_txd[n]),
      .clk_tx         (clk_tx),
      .tx_rst_n       (tx_rst_n),
      .rx_rst_n       (rx_rst_n[n]),
      .clk_core       (clk_core),
      .core_rst_n     (core_rst_n),
      .rx_msg_valid   (link_rx_valid[n]),
      .rx_msg_ready   (link_rx_ready[n]),
      .rx_msg_data    (link_rx_data[n]),
      .tx_rec_valid   (link_tx_valid[n]),
      .tx_rec_ready   (link_tx_ready[n]),
      .tx_rec_data    (link_tx_data[n]),
      .tx_rec_taken   (link_tx_taken[n]),
      .tx_running     (link_tx_running[n]),
      .mac_source     (mac_source[n]),
      .mac_peer       (mac_peer[n]),
      .link_up        (link_up[n]),
      .rx_clock_alive (rx_clock_alive[n]),
      .frame_event    (frame_event[n])
    );
  end

  // sram
  logic [6:0]        sram_req_valid, sram_req_ready, sram_req_write, sram_req_live;
  logic [6:0][20:0]  sram_req_addr;
  logic [6:0][63:0]  sram_req_wdata;
  logic [6:0]        sram_rsp_valid, sram_rsp_write, sram_rsp_corrected, sram_rsp_uncorrectable;
  logic [6:0][63:0]  sram_rsp_rdata;

  mce_sram_ctrl #(.PORTS(7)) u_sram (
    .clk_core          (clk_core),
    .core_rst_n        (core_rst_n),
    .clk_sram          (clk_sram),
    .sram_rst_n        (sram_rst_n),
    .req_valid         (sram_req_valid),
    .req_ready         (sram_req_ready),
    .req_write         (sram_req_write),
    .req_addr          (sram_req_addr),
    .req_wdata         (sram_req_wdata),
    .req_live          (sram_req_live),
    .rsp_valid         (sram_rsp_valid),
    .rsp_write         (sram_rsp_write),
    .rsp_rdata         (sram_rsp_rdata),
    .rsp_corrected     (sram_rsp_corrected),
    .rsp_uncorrectable (sram_rsp_uncorrectable),
    .reg_valid         (sram_reg_valid),
    .reg_write         (sram_reg_write),
    .reg_addr          (sram_reg_addr),
    .reg_wdata         (sram_reg_wdata),
    .reg_ack           (sram_reg_ack),
    .reg_rdata         (sram_reg_rdata),
    .sram_clk          (sram_clk),
    .sram_a            (sram_a),
    .sram_dq           (sram_dq),
    .sram_ce_n         (sram_ce_n),
    .sram_we_n         (sram_we_n),
    .sram_adv_ld_n     (sram_adv_ld_n),
    .sram_oe_n         (sram_oe_n),
    .sram_bw_n         (sram_bw_n),
    .sram_cke_n        (sram_cke_n),
    .sram_zz           (sram_zz)
  );

  // core
  mce_core #(.VARIANT(VARIANT)) u_core (
    .clk_core               (clk_core),
    .core_rst_n             (core_rst_n),
    .rx_msg_valid           (rx_msg_valid),
    .rx_msg_ready           (rx_msg_ready),
    .rx_msg_data            (rx_msg_data),
    .tx_rec_valid           (tx_rec_valid),
    .tx_rec_ready           (tx_rec_ready),
    .tx_rec_data            (tx_rec_data),
    .md_rec_valid           (md_rec_valid),
    .md_rec_ready           (md_rec_ready),
    .md_rec_data            (md_rec_data),
    .md_rec_taken           (md_rec_taken),
    .md_frame_sent          (frame_event[4][3]),
    .md_tx_running          (md_tx_running),
    .port_down              (port_down),
    .kill_valid             (kill_valid),
    .kill_session           (kill_session),
    .killing                (killing),
    .heartbeat_us           (heartbeat_us),
    .sram_req_valid         (sram_req_valid),
    .sram_req_ready         (sram_req_ready),
    .sram_req_write         (sram_req_write),
    .sram_req_addr          (sram_req_addr),
    .sram_req_wdata         (sram_req_wdata),
    .sram_req_live          (sram_req_live),
    .sram_rsp_valid         (sram_rsp_valid),
    .sram_rsp_write         (sram_rsp_write),
    .sram_rsp_rdata         (sram_rsp_rdata),
    .sram_rsp_corrected     (sram_rsp_corrected),
    .sram_rsp_uncorrectable (sram_rsp_uncorrectable),
    .reg_valid              (reg_valid),
    .reg_write              (reg_write),
    .reg_addr               (reg_addr),
    .reg_wdata              (reg_wdata),
    .reg_ack                (core_reg_ack),
    .reg_rdata              (core_reg_rdata)
  );

endmodule
