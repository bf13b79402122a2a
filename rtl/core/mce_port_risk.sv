module mce_port_risk #(
  parameter logic [7:0] VARIANT = "A"
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [15:0] reg_wdata,

  input  logic [$clog2(mce_pkg::instruments(VARIANT))-1:0] instrument,
  input  logic [15:0] price,
  input  logic [15:0] quantity,
  input  logic [47:0] limit,
  output logic        over,
  output logic        ready
);

  localparam int INSTRUMENTS = mce_pkg::instruments(VARIANT);
  localparam int IW          = $clog2(INSTRUMENTS);

  // multiplier copies, block ram in both variants
  (* ram_style = "block" *) logic [15:0] multiplier [INSTRUMENTS];
  logic          snoop;
  logic [IW-1:0] snoop_index;
  logic [IW:0]   fill;
  logic          filling;
  logic          kept;
  logic [IW-1:0] kept_index;

  assign snoop_index = reg_addr[IW+1:2];
  assign snoop = reg_valid && reg_write && reg_addr[1:0] == 2'd1 &&
                 (reg_addr >> 2) >= 16'h0400 && (reg_addr >> 2) < 16'(16'h0400 + INSTRUMENTS);

  // the block ram has no reset, so it is filled with the reset value 1 after every
  // reset; one register write can land during the fill, because an spi frame takes
  // longer than the fill, and it is kept from being overwritten
  assign filling = !fill[IW];
  assign ready   = !filling;

  always_ff @(posedge clk) begin
    if (snoop)
      multiplier[snoop_index] <= reg_wdata;
    else if (filling && !(kept && kept_index == fill[IW-1:0]))
      multiplier[fill[IW-1:0]] <= 16'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill       <= '0;
      kept       <= 1'b0;
      kept_index <= '0;
    end else begin
      if (filling && !snoop) fill <= fill + 1'b1;
      if (filling && snoop && {1'b0, snoop_index} >= fill) begin
        kept       <= 1'b1;
        kept_index <= snoop_index;
      end
    end
  end

  // notional pipeline; the block ram output is slow, so it is registered again
  // before the multipliers
  logic [15:0] stored;
  logic [15:0] factor;
  logic [31:0] base, base_2;
  logic [31:0] high_part, low_part;
  logic [31:0] notional_high;
  // only the borrow is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [48:0] headroom;
  /* verilator lint_on UNUSEDSIGNAL */

  // the low 16 bits of the notional are those of the low product, and the compare is
  // the borrow of one subtraction, which maps to a carry chain where a compare would not
  assign notional_high = high_part + {16'h0000, low_part[31:16]};
  assign headroom      = {1'b0, limit} - {1'b0, notional_high, low_part[15:0]};

  always_ff @(posedge clk) begin
    stored <= multiplier[instrument];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor    <= '0;
      base      <= '0;
      base_2    <= '0;
      high_part <= '0;
      low_part  <= '0;
      over      <= 1'b0;
    end else begin
      base      <= price * quantity;

      factor    <= stored;
      base_2    <= base;

      high_part <= base_2[31:16] * factor;
      low_part  <= base_2[15:0] * factor;

      over      <= headroom[48];
    end
  end

endmodule
