module mce_mac_rx #(
  parameter bit ORDER_PORT = 1'b1,
  parameter int MESSAGES   = 256
) (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         rx_dv,
  input  logic         rx_er,
  input  logic [7:0]   rx_data,
  output logic         frame_good,
  output logic         frame_bad,
  output logic         frame_overflow,
  output logic         link_status,

  input  logic         clk_core,
  input  logic         core_rst_n,
  output logic         msg_valid,
  input  logic         msg_ready,
  output logic [255:0] msg_data
);

  localparam int AW = $clog2(MESSAGES);
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;
  localparam logic [10:0] MIN_LENGTH = 11'd64;
  localparam logic [10:0] MAX_LENGTH = 11'd1522;
  localparam logic [10:0] TYPE_HIGH = 11'd12;
  localparam logic [10:0] TYPE_LOW = 11'd13;
  localparam logic [10:0] MESSAGE_FIRST = 11'd14;
  localparam logic [10:0] MESSAGE_MIDDLE = 11'd29;
  localparam logic [10:0] MESSAGE_LAST = 11'd45;

  function automatic logic [AW:0] to_gray(input logic [AW:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [AW:0] from_gray(input logic [AW:0] gray);
    logic [AW:0] value;
    // each bit its own XOR tree, because the running XOR became a chain of
    // AW LUTs on the receiving clock
    for (int i = 0; i <= AW; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  typedef enum logic [2:0] {
    RX_SKIP,
    RX_IDLE,
    RX_PREAMBLE,
    RX_FRAME,
    RX_DISCARD
  } rx_state_e;

  rx_state_e    state;
  logic [31:0]  crc, crc_next;
  logic [10:0]  length;
  logic         type_ok, frame_error, slot_free;
  logic         long_enough, too_long, message_byte, message_middle, message_last;
  logic [119:0] word;
  logic [AW:0]  wr_ptr, wr_gray, rd_ptr_at_rx;
  logic         space;
  logic         frame_ok, start_frame, store_byte, store_word;

  mce_crc32 u_crc (.crc_in(crc), .data(rx_data), .crc_out(crc_next));

  // framing and checks
  assign frame_ok = !frame_error && type_ok && crc == CRC_RESIDUE && long_enough && !too_long;

  assign start_frame = rx_dv && !rx_er && rx_data == 8'hD5
                       && (state == RX_IDLE || state == RX_PREAMBLE);

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      state          <= RX_SKIP;
      crc            <= '1;
      length         <= '0;
      long_enough    <= 1'b0;
      too_long       <= 1'b0;
      type_ok        <= 1'b0;
      frame_error    <= 1'b0;
      slot_free      <= 1'b0;
    end else begin
      if (start_frame) begin
        state       <= RX_FRAME;
        crc         <= '1;
        length      <= '0;
        long_enough <= 1'b0;
        too_long    <= 1'b0;
        type_ok     <= 1'b1;
        frame_error <= 1'b0;
        slot_free   <= space;
      end else begin
        case (state)
          RX_SKIP:
            if (!rx_dv) state <= RX_IDLE;

          RX_IDLE:
            if (rx_dv && !rx_er && rx_data == 8'h55) state <= RX_PREAMBLE;
            else if (rx_dv) state <= RX_DISCARD;

          RX_PREAMBLE:
            if (!rx_dv) begin
              state <= RX_IDLE;
            end else if (rx_er || rx_data != 8'h55) begin
              state <= RX_DISCARD;
            end

          RX_FRAME:
            if (rx_dv) begin
              crc <= crc_next;
              if (length != '1) length <= length + 1'b1;
              if (length == MIN_LENGTH - 1'b1) long_enough <= 1'b1;
              if (length == MAX_LENGTH) too_long <= 1'b1;
              if (rx_er) frame_error <= 1'b1;
              if (length == TYPE_HIGH && rx_data != 8'h88) type_ok <= 1'b0;
              if (length == TYPE_LOW && rx_data != 8'hB5) type_ok <= 1'b0;
            end else begin
              state <= RX_IDLE;
            end

          RX_DISCARD:
            if (!rx_dv) state <= RX_IDLE;

          default:
            state <= RX_SKIP;
        endcase
      end
    end
  end

  // frame end, where no frame can start because RX_DV is low
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      wr_ptr         <= '0;
      wr_gray        <= '0;
      frame_good     <= 1'b0;
      frame_bad      <= 1'b0;
      frame_overflow <= 1'b0;
    end else begin
      frame_good     <= 1'b0;
      frame_bad      <= 1'b0;
      frame_overflow <= 1'b0;

      if (!rx_dv && (state == RX_PREAMBLE || state == RX_DISCARD)) begin
        frame_bad <= 1'b1;
      end else if (!rx_dv && state == RX_FRAME) begin
        if (!frame_ok) begin
          frame_bad <= 1'b1;
        end else if (!slot_free) begin
          frame_overflow <= 1'b1;
        end else begin
          frame_good <= 1'b1;
          wr_ptr     <= wr_ptr + 1'b1;
          wr_gray    <= to_gray(wr_ptr + 1'b1);
        end
      end
    end
  end

  // Message byte flags are registered one byte ahead to keep the length
  // compare out of the buffer write path. They are cleared outside a frame,
  // which covers its start without the SFD compare.
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      message_byte   <= 1'b0;
      message_middle <= 1'b0;
      message_last   <= 1'b0;
    end else if (state != RX_FRAME) begin
      message_byte   <= 1'b0;
      message_middle <= 1'b0;
      message_last   <= 1'b0;
    end else if (rx_dv) begin
      message_byte   <= length >= MESSAGE_FIRST - 1'b1 && length < MESSAGE_LAST;
      message_middle <= length == MESSAGE_MIDDLE - 1'b1;
      message_last   <= length == MESSAGE_LAST - 1'b1;
    end
  end

  // Buffer space is registered, which leaves it two cycles late. That only
  // makes it pessimistic, because the reader alone can change it in a frame.
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) space <= 1'b0;
    else           space <= !ORDER_PORT || (wr_ptr - rd_ptr_at_rx) != MESSAGES[AW:0];
  end

  // in-band link status
  logic       status_byte, status_up;
  logic [3:0] status_count;

  assign status_byte = !rx_dv && !rx_er && rx_data[7:4] == rx_data[3:0];
  assign status_up   = rx_data[0] && rx_data[2:1] == 2'b10;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      link_status  <= 1'b0;
      status_count <= '0;
    end else if (status_byte) begin
      if (status_up == link_status) begin
        status_count <= '0;
      end else if (status_count == 4'd15) begin
        link_status  <= status_up;
        status_count <= '0;
      end else begin
        status_count <= status_count + 1'b1;
      end
    end
  end

  // message bytes
  assign store_byte = state == RX_FRAME && rx_dv && message_byte;
  assign store_word = store_byte && slot_free && (message_middle || message_last);

  always_ff @(posedge rx_clk) begin
    if (store_byte) word <= {word[111:0], rx_data};
  end

  if (ORDER_PORT) begin : g_buffer
    logic [127:0] buffer [2*MESSAGES];
    logic [AW:0]  rd_ptr, rd_gray, rd_gray_at_rx, wr_gray_at_core, wr_ptr_at_core;
    logic [1:0]   phase;
    logic [127:0] read_word;
    logic         available;

    always_ff @(posedge rx_clk) begin
      if (store_word) buffer[{wr_ptr[AW-1:0], message_last}] <= {word, rx_data};
    end

    // pointers across
    mce_sync #(.WIDTH(AW+1)) sync_rd_ptr (
      .clk(rx_clk), .rst_n(rx_rst_n), .d(rd_gray), .q(rd_gray_at_rx)
    );

    mce_sync #(.WIDTH(AW+1)) sync_wr_ptr (
      .clk(clk_core), .rst_n(core_rst_n), .d(wr_gray), .q(wr_gray_at_core)
    );

    assign wr_ptr_at_core = from_gray(wr_gray_at_core);

    always_ff @(posedge rx_clk or negedge rx_rst_n) begin
      if (!rx_rst_n) rd_ptr_at_rx <= '0;
      else           rd_ptr_at_rx <= from_gray(rd_gray_at_rx);
    end
    assign available      = wr_ptr_at_core != rd_ptr;

    // two reads per message, high half first
    always_ff @(posedge clk_core) begin
      read_word <= buffer[{rd_ptr[AW-1:0], phase == 2'd1}];
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        phase     <= '0;
        rd_ptr    <= '0;
        rd_gray   <= '0;
        msg_valid <= 1'b0;
        msg_data  <= '0;
      end else begin
        if (msg_ready) msg_valid <= 1'b0;

        case (phase)
          2'd0:
            if (available && (!msg_valid || msg_ready)) phase <= 2'd1;

          2'd1: begin
            msg_data[255:128] <= read_word;
            phase             <= 2'd2;
          end

          default: begin
            msg_data[127:0] <= read_word;
            msg_valid       <= 1'b1;
            rd_ptr          <= rd_ptr + 1'b1;
            rd_gray         <= to_gray(rd_ptr + 1'b1);
            phase           <= 2'd0;
          end
        endcase
      end
    end
  end else begin : g_no_buffer
    // frames are counted only, so the core side never sees a message
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused;
    assign unused = ^{clk_core, core_rst_n, msg_ready, word, wr_gray, store_word};
    /* verilator lint_on UNUSEDSIGNAL */

    assign rd_ptr_at_rx  = '0;
    assign msg_valid     = 1'b0;
    assign msg_data      = '0;
  end

endmodule
