module reset_plant (
  input  logic       clk_core,
  input  logic       clk_tx,
  input  logic       reset_n,
  input  logic       tx_reset,
  input  logic       offer,
  input  logic       taken,
  output logic       ready,
  output logic       tx_running,
  output logic [7:0] count
);

  logic core_rst_n, tx_rst_n, tx_core_rst_n;

  mce_reset_sync u_core_reset (.clk(clk_core), .rst_in_n(reset_n), .rst_out_n(core_rst_n));
  mce_reset_sync u_tx_reset (.clk(clk_tx), .rst_in_n(reset_n && !tx_reset), .rst_out_n(tx_rst_n));

  // core side of the transmit reset
`ifdef PLANT
  mce_reset_sync u_tx_core_reset (.clk(clk_core), .rst_in_n(tx_rst_n && core_rst_n), .rst_out_n(tx_core_rst_n));
`else
  logic tx_rst_at_core;

  mce_sync u_tx_reset_sync (.clk(clk_core), .rst_n(core_rst_n), .d(tx_rst_n), .q(tx_rst_at_core));

  always_ff @(posedge clk_core or negedge core_rst_n)
    if (!core_rst_n) tx_core_rst_n <= 1'b0;
    else             tx_core_rst_n <= tx_rst_at_core;
`endif

  // handshake and its user
  logic waiting;

  always_ff @(posedge clk_core or negedge tx_core_rst_n)
    if (!tx_core_rst_n)      waiting <= 1'b0;
    else if (offer && ready) waiting <= 1'b1;
    else if (taken)          waiting <= 1'b0;

  assign ready = tx_core_rst_n && !waiting;

  always_ff @(posedge clk_core or negedge core_rst_n)
    if (!core_rst_n)         count <= '0;
    else if (offer && ready) count <= count + 1'b1;

  // status for the host
  always_ff @(posedge clk_core or negedge core_rst_n)
    if (!core_rst_n) tx_running <= 1'b0;
`ifdef PLANT
    else             tx_running <= tx_rst_n;
`else
    else             tx_running <= tx_rst_at_core;
`endif

endmodule
