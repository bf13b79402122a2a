// Stand-in for the core, used only to place, route and pack the shell on its
// own. Every input feeds one shift register so no shell output is trimmed.
module mce_core #(
  parameter logic [7:0] VARIANT = "A"
) (
  input  logic              clk_core,
  input  logic              core_rst_n,
  input  logic [3:0]        rx_msg_valid,
  output logic [3:0]        rx_msg_ready,
  input  logic [3:0][255:0] rx_msg_data,
  output logic [3:0]        tx_rec_valid,
  input  logic [3:0]        tx_rec_ready,
  output logic [3:0][127:0] tx_rec_data,
  output logic              md_rec_valid,
  input  logic              md_rec_ready,
  output logic [127:0]      md_rec_data,
  input  logic              md_rec_taken,
  input  logic              md_frame_sent,
  input  logic              md_tx_running,
  input  logic [3:0]        port_down,
  input  logic              kill_valid,
  input  logic [5:0]        kill_session,
  output logic [63:0]       killing,
  input  logic [15:0]       heartbeat_us,
  output logic [6:0]        sram_req_valid,
  input  logic [6:0]        sram_req_ready,
  output logic [6:0]        sram_req_write,
  output logic [6:0][20:0]  sram_req_addr,
  output logic [6:0][63:0]  sram_req_wdata,
  output logic [6:0]        sram_req_live,
  input  logic [6:0]        sram_rsp_valid,
  input  logic [6:0]        sram_rsp_write,
  input  logic [6:0][63:0]  sram_rsp_rdata,
  input  logic [6:0]        sram_rsp_corrected,
  input  logic [6:0]        sram_rsp_uncorrectable,
  input  logic              reg_valid,
  input  logic              reg_write,
  input  logic [15:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata
);

  logic [127:0] mix;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) mix <= '0;
    else mix <= {mix[126:0], ^{rx_msg_valid, rx_msg_data, tx_rec_ready, md_rec_ready, md_rec_taken,
                               md_frame_sent, md_tx_running, port_down,
                               kill_valid, kill_session, heartbeat_us, sram_req_ready, sram_rsp_valid,
                               sram_rsp_write, sram_rsp_rdata, sram_rsp_corrected,
                               sram_rsp_uncorrectable, VARIANT}};
  end

  assign rx_msg_ready   = mix[3:0];
  assign tx_rec_valid   = mix[7:4];
  assign tx_rec_data    = {4{mix}};
  assign md_rec_valid   = mix[8];
  assign md_rec_data    = mix;
  assign killing        = mix[63:0];
  assign sram_req_valid = mix[6:0];
  assign sram_req_write = mix[13:7];
  assign sram_req_live  = mix[20:14];
  assign sram_req_addr  = {7{mix[20:0]}};
  assign sram_req_wdata = {7{mix[63:0]}};

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= reg_valid && reg_addr[15:8] == 8'h01;
      reg_rdata <= (reg_valid && reg_addr[15:8] == 8'h01) ? {reg_wdata[31:1], reg_write} : '0;
    end
  end

endmodule
