module mce_mac_tx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [127:0] rec_data,
  input  logic [47:0]  mac_source,
  input  logic [47:0]  mac_peer,
  output logic         tx_en,
  output logic [7:0]   tx_data,
  output logic         frame_sent
);

  localparam logic [6:0]  MAX_RECORDS = 7'd64;
  localparam logic [5:0]  MIN_PAYLOAD = 6'd46;
  localparam logic [15:0] ETHERTYPE = 16'h88B5;
  localparam logic [7:0]  WALK_BLOCK = 8'h8B;

  typedef enum logic [2:0] {
    TX_IDLE,
    TX_PREAMBLE,
    TX_HEADER,
    TX_RECORD,
    TX_PAD,
    TX_FCS,
    TX_GAP
  } tx_state_e;

  tx_state_e    state;
  logic [3:0]   index;
  logic [6:0]   records;
  logic [5:0]   payload;
  logic [111:0] header;
  logic [127:0] record;
  logic [7:0]   byte_out, byte_staged;
  logic         staged_en, staged_crc, staged_fcs;
  logic [31:0]  crc, crc_next;
  logic         header_end, record_end, take, fcs_end;
  logic         second_due, block_head;

  // byte chosen this cycle, on the wire two cycles later
  assign byte_out = (state == TX_PREAMBLE) ? ((index == 4'd7) ? 8'hD5 : 8'h55)
                  : (state == TX_HEADER)   ? header[111:104]
                  : (state == TX_RECORD)   ? record[127:120]
                  : 8'h00;

  // A record is taken only when all of it is in the fifo. The take is
  // decided a cycle early and registered, because it selects the load of all
  // 128 record bits, and the fifo's empty test in front of that net was the
  // transmitter's worst path. A waiting record cannot leave the fifo
  // meanwhile, because two takes are at least a record apart.
  assign rec_ready = take;

  // A walk cancel block takes two record places and is never split between
  // frames, so its first half is taken only while both places are free. The
  // second half is taken at the next boundary like any record.
  assign block_head = rec_data[127:120] == WALK_BLOCK && !second_due;

  // framing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= TX_GAP;
      index       <= '0;
      header_end  <= 1'b0;
      record_end  <= 1'b0;
      take        <= 1'b0;
      second_due  <= 1'b0;
      records     <= '0;
      payload     <= '0;
      header      <= '0;
      fcs_end     <= 1'b0;
    end else begin
      fcs_end     <= 1'b0;
      index       <= index + 1'b1;
      header_end  <= state == TX_HEADER && index == 4'd12;
      record_end  <= state == TX_RECORD && index == 4'd14;
      take        <= (state == TX_HEADER && index == 4'd12) ||
                     (state == TX_RECORD && index == 4'd14 && rec_valid && records != MAX_RECORDS &&
                      !(block_head && records == MAX_RECORDS - 1'b1));
      if (take) second_due <= block_head;

      case (state)
        TX_IDLE: begin
          index <= '0;
          if (rec_valid) state <= TX_PREAMBLE;
        end

        TX_PREAMBLE: begin
          records <= '0;
          payload <= '0;
          header  <= {mac_peer, mac_source, ETHERTYPE};
          if (index == 4'd7) begin
            state <= TX_HEADER;
            index <= '0;
          end
        end

        TX_HEADER: begin
          header <= header << 8;
          if (header_end) begin
            state   <= TX_RECORD;
            index   <= '0;
            records <= 7'd1;
          end
        end

        TX_RECORD: begin
          if (payload != MIN_PAYLOAD) payload <= payload + 1'b1;
          if (record_end) begin
            if (take) begin
              records <= records + 1'b1;
            end else if (payload != MIN_PAYLOAD) begin
              state <= TX_PAD;
            end else begin
              state <= TX_FCS;
              index <= '0;
            end
          end
        end

        TX_PAD: begin
          payload <= payload + 1'b1;
          if (payload == MIN_PAYLOAD - 1'b1) begin
            state <= TX_FCS;
            index <= '0;
          end
        end

        TX_FCS: begin
          if (index == 4'd3) begin
            state      <= TX_GAP;
            index      <= '0;
            fcs_end    <= 1'b1;
          end
        end

        default: begin
          // twelve idle bytes, the last of which may start the next frame
          if (index == 4'd11) begin
            index <= '0;
            if (rec_valid) state <= TX_PREAMBLE;
            else state <= TX_IDLE;
          end
        end
      endcase
    end
  end

  // The record shifts in every cycle that does not load it, because only
  // TX_RECORD sends its bytes, so the take alone selects its 128 bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)    record <= '0;
    else if (take) record <= rec_data;
    else           record <= record << 8;
  end

  // fcs, one stage behind the framing
  mce_crc32 u_crc (.crc_in(crc), .data(byte_staged), .crc_out(crc_next));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_staged <= 8'h00;
      staged_en   <= 1'b0;
      staged_crc  <= 1'b0;
      staged_fcs  <= 1'b0;
      crc         <= '1;
      frame_sent  <= 1'b0;
      tx_en       <= 1'b0;
      tx_data     <= 8'h00;
    end else begin
      byte_staged <= byte_out;
      staged_en   <= state != TX_IDLE && state != TX_GAP;
      staged_crc  <= state == TX_HEADER || state == TX_RECORD || state == TX_PAD;
      staged_fcs  <= state == TX_FCS;

      if (staged_crc) crc <= crc_next;
      else if (staged_fcs) crc <= crc >> 8;
      else crc <= '1;

      tx_en      <= staged_en;
      tx_data    <= staged_fcs ? ~crc[7:0] : byte_staged;

      // The sent event is raised while tx_data holds the last FCS byte, so the
      // event register and the output cells take the two at the same edge and
      // a transmit reset between edges cuts both or neither.
      frame_sent <= fcs_end;
    end
  end

endmodule
