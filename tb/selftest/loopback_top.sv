`timescale 1ps/1ps

// Stands in for the design when the testbench checks itself. Every link sends
// back what it receives, and the register port answers STATUS and ID.
module mce_top #(
  parameter logic [7:0] VARIANT = "A"
) (
  input  logic            clk_ref,
  input  logic            reset_n,
  input  logic            spi_sck,
  input  logic            spi_cs_n,
  input  logic            spi_mosi,
  output logic            spi_miso,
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

  logic clk_core = 1'b0;
  logic clk_sram = 1'b0;

  always #5555 clk_core = ~clk_core;
  always #3333 clk_sram = ~clk_sram;

  // idle outputs
  assign led = 4'h0;
  assign mdc = 2'b00;
  assign phy_reset_n = {5{reset_n}};
  assign sram_clk = {2{clk_sram}};
  assign sram_a = '0;
  assign sram_ce_n = 1'b1;
  assign sram_we_n = 1'b1;
  assign sram_adv_ld_n = 1'b0;
  assign sram_oe_n = 1'b1;
  assign sram_bw_n = '1;
  assign sram_cke_n = 1'b0;
  assign sram_zz = 1'b0;

  // hierarchy the testbench watches
  for (genvar n = 0; n < 5; n++) begin : g_link
    loopback_mac u_mac (
      .rxc(rgmii_rxc[n]), .rx_ctl(rgmii_rx_ctl[n]), .rxd(rgmii_rxd[n]),
      .txc(rgmii_txc[n]), .tx_ctl(rgmii_tx_ctl[n]), .txd(rgmii_txd[n]),
      .reset_n(reset_n)
    );
  end

  loopback_core u_core (.clk_core(clk_core), .core_rst_n(reset_n));
  loopback_sram u_sram (.clk_core(clk_core), .core_rst_n(reset_n), .clk_sram(clk_sram), .sram_rst_n(reset_n));

  // register port
  logic [63:0] shift_in;
  logic [31:0] registers [16];
  logic [31:0] shift_out;
  int          bit_count;

  always @(negedge spi_cs_n) begin
    bit_count = 0;
    spi_miso = 1'b0;
  end

  always @(posedge spi_sck) begin
    if (!spi_cs_n) begin
      shift_in = {shift_in[62:0], spi_mosi};
      bit_count++;
      if (bit_count == 24 && shift_in[23:16] == 8'h02) begin
        case (shift_in[15:0])
          16'h0000: shift_out = (VARIANT == "B") ? 32'h4D434542 : 32'h4D434541;
          16'h0002: shift_out = 32'h00000F83;
          default:  shift_out = registers[shift_in[3:0]];
        endcase
      end
      if (bit_count == 56 && shift_in[55:48] == 8'h01) registers[shift_in[35:32]] = shift_in[31:0];
    end
  end

  always @(negedge spi_sck) begin
    if (!spi_cs_n && bit_count >= 32) begin
      spi_miso = shift_out[31];
      shift_out = {shift_out[30:0], 1'b0};
    end
  end

endmodule

module loopback_mac (
  input  logic       rxc,
  input  logic       rx_ctl,
  input  logic [3:0] rxd,
  output logic       txc,
  output logic       tx_ctl,
  output logic [3:0] txd,
  input  logic       reset_n
);

  logic clk_tx, tx_rst_n, rx_rst_n, tx_rec_valid;

  assign clk_tx = rxc;
  assign tx_rst_n = reset_n;
  assign rx_rst_n = reset_n;
  assign tx_rec_valid = 1'b0;

  // each nibble leaves on the edge that took it in, edge-aligned as the MAC sends
  assign txc = rxc;

  always @(rxc) begin
    tx_ctl <= rx_ctl;
    txd <= rxd;
  end

endmodule

module loopback_core (
  input logic clk_core,
  input logic core_rst_n
);

  logic [3:0]  rx_msg_valid = '0;
  logic [3:0]  port_down = '0;
  logic        kill_valid = 1'b0;
  logic [5:0]  kill_session = '0;
  logic [63:0] killing = '0;

  logic [3:0]                   md_valid = '0;
  logic [3:0]                   md_ready = '0;
  mce_pkg::level_update_t [3:0] md_data = '0;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    loopback_lane u_lane (.clk(clk_core));
  end

  for (genvar p = 0; p < 4; p++) begin : g_port
    loopback_port u_port ();
  end

  for (genvar w = 0; w < 2; w++) begin : g_walker
    loopback_walker u_walker ();
  end

  loopback_freelist u_freelist ();

endmodule

module loopback_freelist;

  logic [20:0] bump = 21'd1;
  logic [20:0] free_count = 21'h0FFFFF;

endmodule

module loopback_lane (
  input logic clk
);

  logic        trace_admit_valid = 1'b0;
  logic [1:0]  trace_admit_port = '0;
  logic        trace_admit_held = 1'b0;
  logic        trace_resume_valid = 1'b0;
  logic        trace_resume_parked = 1'b0;
  logic [1:0]  trace_resume_port = '0;
  logic        trace_walker_valid = 1'b0;
  logic [31:0] trace_walker_order = '0;
  logic [31:0] commit_table [4096];
  logic [39:0] queue_table [4096];

  initial begin
    for (int i = 0; i < 4096; i++) begin
      commit_table[i] = '0;
      queue_table[i] = '0;
    end
  end

endmodule

module loopback_port;

  logic        walk_done_valid = 1'b0;
  logic [5:0]  walk_done_session = '0;
  logic [31:0] walk_cancelled = '0;
  logic [31:0] walk_traded = '0;

endmodule

module loopback_walker;

  logic        quarantine = 1'b0;
  logic [19:0] quarantine_node = '0;

endmodule

module loopback_sram (
  input logic clk_core,
  input logic core_rst_n,
  input logic clk_sram,
  input logic sram_rst_n
);

  logic [6:0] req_valid = '0;

endmodule
