module mce_sram_io #(
  parameter bit IO_PRIMITIVES = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,

  // address slot
  input  logic        slot_valid,
  input  logic        slot_write,
  input  logic [20:0] slot_addr,

  // data slot, two cycles later; the output enable, inverted, one cycle
  // before the I/O registers take it
  input  logic        off_next,
  input  logic [71:0] wdata,
  output logic [71:0] rdata,

  output logic [1:0]  sram_clk,
  output logic [20:0] sram_a,
  inout  wire  [71:0] sram_dq,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld_n,
  output logic        sram_oe_n,
  output logic [7:0]  sram_bw_n,
  output logic        sram_cke_n,
  output logic        sram_zz
);

  // Every access loads a new address and writes whole words, so burst
  // control, byte enables, clock enable and sleep are tied off.
  assign sram_adv_ld_n = 1'b0;
  assign sram_bw_n     = 8'h00;
  assign sram_cke_n    = 1'b0;
  assign sram_zz       = 1'b0;

  logic        ce_n, we_n;
  logic        oe_n;

  assign ce_n = !slot_valid;
  assign we_n = !(slot_valid && slot_write);
  assign oe_n = 1'b0;

  if (IO_PRIMITIVES) begin : g_cells
    logic [71:0] dq_out, dq_in;
    logic [71:0] dq_off;

    // The I/O registers have no reset input, so no reset net has to reach the
    // pins of three banks in one clk_sram cycle. Configuration sets CE#, WE#,
    // OE# and the output enables high (the B cells) and the others low, and
    // from the first clock edge they follow the controller's registers, which
    // a reset clears, one cycle later.
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_rst_n;
    /* verilator lint_on UNUSEDSIGNAL */
    assign unused_rst_n = rst_n;

    // The forwarded clocks rise on the falling edge of clk_sram, half a cycle
    // after the registers below launch address, control and data.
    for (genvar c = 0; c < 2; c++) begin : g_clock
      ODDRX1F u_clock (.SCLK(clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sram_clk[c]));
    end

    for (genvar i = 0; i < 21; i++) begin : g_address
      OFS1P3DX u_reg (.SCLK(clk), .CD(1'b0), .SP(1'b1), .D(slot_addr[i]), .Q(sram_a[i]));
    end

    OFS1P3BX u_ce (.SCLK(clk), .PD(1'b0), .SP(1'b1), .D(ce_n), .Q(sram_ce_n));
    OFS1P3BX u_we (.SCLK(clk), .PD(1'b0), .SP(1'b1), .D(we_n), .Q(sram_we_n));
    OFS1P3BX u_oe (.SCLK(clk), .PD(1'b0), .SP(1'b1), .D(oe_n), .Q(sram_oe_n));

    // One register of the inverted output enable for each bank (bits 0 to 35
    // west, 36 to 71 east), so that no net has to reach both sides' output
    // enables in one cycle. They are FD1S3AY cells, which synthesis does not
    // merge, and configuration sets them (not driving).
    logic [1:0] off_side;

    for (genvar b = 0; b < 2; b++) begin : g_off
      FD1S3AY u_reg (.CK(clk), .D(off_next), .Q(off_side[b]));
    end

    for (genvar i = 0; i < 72; i++) begin : g_data
      OFS1P3DX u_out (.SCLK(clk), .CD(1'b0), .SP(1'b1), .D(wdata[i]), .Q(dq_out[i]));
      OFS1P3BX u_off (.SCLK(clk), .PD(1'b0), .SP(1'b1), .D(off_side[i / 36]), .Q(dq_off[i]));
      BB       u_pad (.I(dq_out[i]), .T(dq_off[i]), .O(dq_in[i]), .B(sram_dq[i]));
      IFS1P3DX u_in  (.SCLK(clk), .CD(1'b0), .SP(1'b1), .D(dq_in[i]), .Q(rdata[i]));
    end
  end else begin : g_fabric
    // Out-of-context timing runs have no pads to hold I/O cells.
    logic [71:0] dq_out;
    logic        drive, dq_drive;

    assign sram_clk = {2{!clk}};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sram_a    <= '0;
        sram_ce_n <= 1'b1;
        sram_we_n <= 1'b1;
        sram_oe_n <= 1'b1;
        dq_out    <= '0;
        drive     <= 1'b0;
        dq_drive  <= 1'b0;
        rdata     <= '0;
      end else begin
        sram_a    <= slot_addr;
        sram_ce_n <= ce_n;
        sram_we_n <= we_n;
        sram_oe_n <= oe_n;
        dq_out    <= wdata;
        drive     <= !off_next;
        dq_drive  <= drive;
        rdata     <= sram_dq;
      end
    end

    assign sram_dq = dq_drive ? dq_out : 'z;
  end

endmodule
