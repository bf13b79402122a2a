module mce_sram_ecc #(
  parameter int META = 5
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            in_valid,
  input  logic [META-1:0] in_meta,
  input  logic            in_check,
  input  logic [71:0]     in_word,

  output logic            out_valid,
  output logic [META-1:0] out_meta,
  output logic [63:0]     out_data,
  output logic            out_corrected,
  output logic            out_uncorrectable
);

  import mce_pkg::*;

  logic            syndrome_valid, syndrome_check;
  logic [META-1:0] syndrome_meta;
  logic [63:0]     syndrome_data;
  logic [7:0]      syndrome;

  logic [63:0] flip;
  logic [15:0] low_hot, high_hot;
  logic        single;

  // syndromes of single errors, data columns and check bits
  function automatic logic [255:0] single_syndromes();
    logic [255:0] set;
    set = '0;
    for (int i = 0; i < 64; i++) set[ECC_COLUMNS[8*i +: 8]] = 1'b1;
    for (int j = 0; j < 8; j++) set[1 << j] = 1'b1;
    return set;
  endfunction

  localparam logic [255:0] SINGLE = single_syndromes();

  // Partial syndromes. Bits 0 to 35 of the word come from the pins of the
  // west bank and bits 36 to 71 (with the check bits) from the east bank, so
  // each half is reduced on its own side first, and only the two 8-bit
  // partial syndromes cross the die in the next cycle.
  logic            partial_valid, partial_check;
  logic [META-1:0] partial_meta;
  logic [63:0]     partial_data;
  logic [7:0]      partial_west, partial_east;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) partial_valid <= 1'b0;
    else        partial_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    partial_meta  <= in_meta;
    partial_check <= in_check;
    partial_data  <= in_word[63:0];
    partial_west  <= ecc_check({28'd0, in_word[35:0]});
    partial_east  <= in_word[71:64] ^ ecc_check({in_word[63:36], 36'd0});
  end

  // syndrome
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) syndrome_valid <= 1'b0;
    else        syndrome_valid <= partial_valid;
  end

  always_ff @(posedge clk) begin
    syndrome_meta  <= partial_meta;
    syndrome_check <= partial_check;
    syndrome_data  <= partial_data;
    syndrome       <= partial_west ^ partial_east;
  end

  // decode, the syndrome split into nibbles
  // The single error test is registered as eight partial sums, each of two
  // LUT levels: a table of the low nibble for each high nibble, then the
  // pair of tables chosen by bit 4 and gated by bits 7 to 5. The tables are
  // kept, because synthesis otherwise shared them with the bit flips and
  // reached five levels.
  logic            decoded_valid, decoded_check, decoded_nonzero;
  logic [META-1:0] decoded_meta;
  logic [63:0]     decoded_data;
  logic [7:0]      decoded_single;
  logic [7:0]      partial;

  (* keep *) logic [15:0] single_low;
  (* keep *) logic [7:0]  single_high;

  always_comb begin
    for (int v = 0; v < 16; v++) begin
      low_hot[v]  = syndrome[3:0] == 4'(v);
      high_hot[v] = syndrome[7:4] == 4'(v);
    end
    for (int i = 0; i < 64; i++)
      flip[i] = low_hot[ECC_COLUMNS[8*i +: 4]] && high_hot[ECC_COLUMNS[8*i+4 +: 4]];
    for (int h = 0; h < 16; h++)
      single_low[h] = SINGLE[16*h + int'(syndrome[3:0])];
    for (int k = 0; k < 8; k++) begin
      single_high[k] = syndrome[7:5] == 3'(k);
      partial[k]     = single_high[k] && (syndrome[4] ? single_low[2*k+1] : single_low[2*k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) decoded_valid <= 1'b0;
    else        decoded_valid <= syndrome_valid;
  end

  always_ff @(posedge clk) begin
    decoded_meta    <= syndrome_meta;
    decoded_check   <= syndrome_check;
    decoded_data    <= syndrome_data ^ flip;
    decoded_nonzero <= syndrome != 8'h00;
    decoded_single  <= partial;
  end

  // flags
  assign single = decoded_single != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) out_valid <= 1'b0;
    else        out_valid <= decoded_valid;
  end

  // Writes pass with their flags cleared, since the bus held no read data.
  always_ff @(posedge clk) begin
    out_meta          <= decoded_meta;
    out_data          <= decoded_data;
    out_corrected     <= decoded_check && single;
    out_uncorrectable <= decoded_check && decoded_nonzero && !single;
  end

endmodule
