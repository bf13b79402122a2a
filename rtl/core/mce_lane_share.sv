module mce_lane_share (
  input  logic clk,
  input  logic rst_n,

  input  logic        start,
  input  logic [31:0] total,
  output logic        ready,

  input  logic        in_valid,
  input  logic [15:0] quantity,
  input  logic [15:0] size,
  output logic        out_valid,
  output logic [15:0] share
);

  // reciprocal floor((2^33 - 1) / total), one quotient bit a cycle. the quotient's bit 32 is zero for every
  // total above 1, so the division starts at bit 31 with the remainder 1.
  // the quotient bits shift in behind a marker bit, which reaches bit 32 when the last has been formed
  logic [31:0] level_total;
  logic [32:0] quotient;
  logic [31:0] reciprocal;
  logic [31:0] remainder;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] trial;
  /* verilator lint_on UNUSEDSIGNAL */

  assign trial = {1'b0, remainder, 1'b1} - {2'b00, level_total};
  assign ready      = quotient[32];
  assign reciprocal = quotient[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_total <= '0;
      quotient    <= {1'b1, 32'd0};
      remainder   <= '0;
    end else if (start) begin
      level_total <= total;
      quotient    <= 33'd1;
      remainder   <= 32'd1;
    end else if (!ready) begin
      quotient  <= {quotient[31:0], !trial[33]};
      remainder <= trial[33] ? {remainder[30:0], 1'b1} : trial[31:0];
    end
  end

  // share pipeline, one adder or one rank of multipliers a stage. the share is below 2^16, so only bits 48 to
  // 33 of the product with the reciprocal are formed, and the product with the total only modulo 2^33.
  logic [9:0]       valid;
  logic [15:0]      quantity_in, size_in;
  logic [7:1][31:0] product;
  logic [4:2][16:0] high_part;
  logic [3:2][15:0] low_part;
  logic [31:0]      high_low, low_high;
  logic [32:0]      middle;
  logic [16:0]      summed;
  logic [8:5][15:0] estimate;
  logic [31:0]      back_low;
  logic [16:0]      back_high;
  logic [32:0]      back;
  logic [32:0]      rest;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] high_high, low_low, back_full;
  logic [32:0] summed_full;
  logic [16:0] upper;
  /* verilator lint_on UNUSEDSIGNAL */

  assign high_high   = product[1][31:16] * reciprocal[31:16];
  assign low_low     = product[1][15:0] * reciprocal[15:0];
  assign summed_full = middle + 33'(low_part[3]);
  assign upper       = high_part[4] + summed;
  assign back_full   = estimate[5] * level_total[31:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) valid <= '0;
    else        valid <= {valid[8:0], in_valid};
  end

  // the operands are taken into registers of the unit's own, so the multipliers need not sit by the node engine
  always_ff @(posedge clk) begin
    quantity_in <= quantity;
    size_in     <= size;

    product[1] <= quantity_in * size_in;

    // times the reciprocal, as four 16 x 16 products
    high_part[2] <= high_high[16:0];
    high_low     <= product[1][31:16] * reciprocal[15:0];
    low_high     <= product[1][15:0] * reciprocal[31:16];
    low_part[2]  <= low_low[31:16];
    product[2]   <= product[1];

    middle       <= 33'(high_low) + 33'(low_high);
    high_part[3] <= high_part[2];
    low_part[3]  <= low_part[2];
    product[3]   <= product[2];

    summed       <= summed_full[32:16];
    high_part[4] <= high_part[3];
    product[4]   <= product[3];

    estimate[5] <= upper[16:1];
    product[5]  <= product[4];

    // estimate times the total
    back_low    <= estimate[5] * level_total[15:0];
    back_high   <= back_full[16:0];
    estimate[6] <= estimate[5];
    product[6]  <= product[5];

    back        <= 33'(back_low) + {back_high, 16'd0};
    estimate[7] <= estimate[6];
    product[7]  <= product[6];

    rest        <= 33'(product[7]) - back;
    estimate[8] <= estimate[7];

    // the estimate is the share or one less
    share <= estimate[8] + 16'(rest >= 33'(level_total));
  end

  assign out_valid = valid[9];

endmodule
