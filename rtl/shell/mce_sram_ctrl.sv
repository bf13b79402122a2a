module mce_sram_ctrl #(
  parameter int PORTS         = 7,
  parameter int CAPTURE       = 3,
  parameter bit IO_PRIMITIVES = 1'b1
) (
  input  logic                   clk_core,
  input  logic                   core_rst_n,
  input  logic                   clk_sram,
  input  logic                   sram_rst_n,

  input  logic [PORTS-1:0]       req_valid,
  output logic [PORTS-1:0]       req_ready,
  input  logic [PORTS-1:0]       req_write,
  input  logic [PORTS-1:0][20:0] req_addr,
  input  logic [PORTS-1:0][63:0] req_wdata,
  input  logic [PORTS-1:0]       req_live,
  output logic [PORTS-1:0]       rsp_valid,
  output logic [PORTS-1:0]       rsp_write,
  output logic [PORTS-1:0][63:0] rsp_rdata,
  output logic [PORTS-1:0]       rsp_corrected,
  output logic [PORTS-1:0]       rsp_uncorrectable,

  input  logic                   reg_valid,
  input  logic                   reg_write,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  output logic [1:0]             sram_clk,
  output logic [20:0]            sram_a,
  inout  wire  [71:0]            sram_dq,
  output logic                   sram_ce_n,
  output logic                   sram_we_n,
  output logic                   sram_adv_ld_n,
  output logic                   sram_oe_n,
  output logic [7:0]             sram_bw_n,
  output logic                   sram_cke_n,
  output logic                   sram_zz
);

  import mce_pkg::*;

  // The register host is the last requester, inside this unit.
  localparam int REQUESTERS   = PORTS + 1;
  localparam int HOST         = PORTS;
  localparam int IW           = $clog2(REQUESTERS);
  localparam int GROUP_IW     = IW - 1;
  localparam int ENTRY_W      = GROUP_IW + 3 + 64;
  localparam int RETURN_DEPTH = 16 * ((REQUESTERS + 1) / 2);
  localparam int PAYLOAD_W    = 21 + 64;

  // resets
  // Either reset clears both sides, because a request or response caught in
  // a crossing belongs to a requester that is being reset.
  logic unit_rst_n, core_side_rst_n, sram_side_rst_n, sram_side_up;

  assign unit_rst_n = core_rst_n && sram_rst_n;

  mce_reset_sync sync_core_reset (.clk(clk_core), .rst_in_n(unit_rst_n), .rst_out_n(core_side_rst_n));
  mce_reset_sync sync_sram_reset (.clk(clk_sram), .rst_in_n(unit_rst_n), .rst_out_n(sram_side_rst_n));

  mce_reset_sync sync_sram_up (.clk(clk_core), .rst_in_n(sram_side_rst_n), .rst_out_n(sram_side_up));

  // request queues
  logic                  granted_valid, granted_write;
  logic [REQUESTERS-1:0] granted;
  logic [REQUESTERS-1:0][4:0] head_offer, second_offer;
  logic [PORTS-1:0][PAYLOAD_W-1:0] pop_data;
  logic [PORTS-1:0] queue_ready;

  for (genvar r = 0; r < PORTS; r++) begin : g_queue
    mce_sram_queue #(.WIDTH(PAYLOAD_W), .DEPTH(16)) u_queue (
      .clk_core     (clk_core),
      .core_rst_n   (core_side_rst_n),
      .in_valid     (req_valid[r] && req_ready[r]),
      .in_ready     (queue_ready[r]),
      .in_write     (req_write[r]),
      .in_live      (req_live[r]),
      .in_data      ({req_addr[r], req_wdata[r]}),
      .done         (rsp_valid[r]),
      .clk_sram     (clk_sram),
      .sram_rst_n   (sram_side_rst_n),
      .head_offer   (head_offer[r]),
      .second_offer (second_offer[r]),
      .pop          (granted[r]),
      .pop_data     (pop_data[r])
    );
  end

  assign req_ready = sram_side_up ? queue_ready : '0;

  // host request, held stable in clk_core while busy
  logic        host_busy, host_toggle;
  logic        host_write;
  logic [20:0] host_addr;
  logic [63:0] host_wdata;
  logic [7:0]  host_inject;
  logic        host_toggle_at_sram, host_seen, host_waiting;
  logic [4:0]  host_offer;

  mce_sync sync_host (.clk(clk_sram), .rst_n(sram_side_rst_n), .d(host_toggle), .q(host_toggle_at_sram));

  // The host offer is registered like a queue head, a cycle after the toggle
  // arrives, and it has no entry behind it.
  assign host_waiting       = host_toggle_at_sram != host_seen && !granted[HOST];
  assign head_offer[HOST]   = host_offer;
  assign second_offer[HOST] = '0;

  always_ff @(posedge clk_sram or negedge sram_side_rst_n) begin
    if (!sram_side_rst_n) begin
      host_seen  <= 1'b0;
      host_offer <= '0;
    end else begin
      if (granted[HOST]) host_seen <= host_toggle_at_sram;
      host_offer <= {3'b000, host_waiting && host_write, host_waiting && !host_write};
    end
  end

  // arbitration, its grant registered inside
  mce_sram_arbiter #(.REQUESTERS(REQUESTERS)) u_arbiter (
    .clk          (clk_sram),
    .rst_n        (sram_side_rst_n),
    .head_offer   (head_offer),
    .second_offer (second_offer),
    .pop          (granted),
    .pop_any      (granted_valid),
    .pop_write    (granted_write)
  );

  // select stage
  // Every queue registers the popped payload, cleared when it did not pop,
  // so the payload of the slot is a plain OR of the queues.
  logic          slot_valid, slot_write;
  logic [IW-1:0] slot_id;
  logic [20:0]   slot_addr;
  logic [63:0]   payload_data, slot_wdata;
  logic [7:0]    slot_inject, host_inject_popped;
  logic [PAYLOAD_W-1:0] host_popped;

  always_ff @(posedge clk_sram or negedge sram_side_rst_n) begin
    if (!sram_side_rst_n) begin
      slot_valid <= 1'b0;
      slot_write <= 1'b0;
      slot_id    <= '0;
    end else begin
      slot_valid <= granted_valid;
      slot_write <= granted_valid && granted_write;
      slot_id    <= '0;
      for (int r = 0; r < REQUESTERS; r++)
        if (granted[r]) slot_id <= IW'(r);
    end
  end

  always_ff @(posedge clk_sram) begin
    host_popped        <= granted[HOST] ? {host_addr, host_wdata} : '0;
    host_inject_popped <= granted[HOST] ? host_inject : 8'h00;
  end

  always_comb begin
    logic [PAYLOAD_W-1:0] payload;
    payload = host_popped;
    for (int r = 0; r < PORTS; r++) payload = payload | pop_data[r];
    slot_addr    = payload[PAYLOAD_W-1 -: 21];
    payload_data = payload[63:0];
  end

  always_ff @(posedge clk_sram) begin
    slot_wdata  <= payload_data;
    slot_inject <= host_inject_popped;
  end

  // address slot on the pins, check bits formed meanwhile
  typedef struct packed {
    logic          write;
    logic [IW-1:0] id;
    logic [20:0]   addr;
  } access_t;

  typedef struct packed {
    logic    valid;
    access_t access;
  } slot_t;

  slot_t [CAPTURE+1:0] bus;
  logic [71:0] encoded;
  // the data bus is not driven in the slot after bus[0], kept as its own
  // flip-flop so that the output enable registers of the I/O unit load from a
  // register and not from logic
  logic        off_next;

  always_ff @(posedge clk_sram or negedge sram_side_rst_n) begin
    if (!sram_side_rst_n) begin
      for (int i = 0; i <= CAPTURE + 1; i++) bus[i] <= '0;
      off_next <= 1'b1;
    end else begin
      bus[0] <= {slot_valid, slot_write, slot_id, slot_addr};
      off_next <= !(slot_valid && slot_write);
      for (int i = 1; i <= CAPTURE + 1; i++) bus[i] <= bus[i-1];
    end
  end

  always_ff @(posedge clk_sram) begin
    encoded <= {ecc_check(slot_wdata) ^ slot_inject, slot_wdata};
  end

  // pins
  logic [71:0] captured;

  mce_sram_io #(.IO_PRIMITIVES(IO_PRIMITIVES)) u_io (
    .clk           (clk_sram),
    .rst_n         (sram_side_rst_n),
    .slot_valid    (slot_valid),
    .slot_write    (slot_write),
    .slot_addr     (slot_addr),
    .off_next      (off_next),
    .wdata         (encoded),
    .rdata         (captured),
    .sram_clk      (sram_clk),
    .sram_a        (sram_a),
    .sram_dq       (sram_dq),
    .sram_ce_n     (sram_ce_n),
    .sram_we_n     (sram_we_n),
    .sram_adv_ld_n (sram_adv_ld_n),
    .sram_oe_n     (sram_oe_n),
    .sram_bw_n     (sram_bw_n),
    .sram_cke_n    (sram_cke_n),
    .sram_zz       (sram_zz)
  );

  // The input registers sit in the I/O cells of three banks, far apart, so
  // the read word gets a cycle of its own to reach the check logic.
  logic [71:0] landed;

  always_ff @(posedge clk_sram) begin
    landed <= captured;
  end

  // check and correct
  logic        checked_valid, checked_corrected, checked_uncorrectable;
  logic [63:0] checked_data;
  access_t     checked;

  mce_sram_ecc #(.META($bits(access_t))) u_ecc (
    .clk               (clk_sram),
    .rst_n             (sram_side_rst_n),
    .in_valid          (bus[CAPTURE+1].valid),
    .in_meta           (bus[CAPTURE+1].access),
    .in_check          (!bus[CAPTURE+1].access.write),
    .in_word           (landed),
    .out_valid         (checked_valid),
    .out_meta          (checked),
    .out_data          (checked_data),
    .out_corrected     (checked_corrected),
    .out_uncorrectable (checked_uncorrectable)
  );

  // responses return through one buffer per half of the requesters
  logic [1:0]              returned_valid;
  logic [1:0][ENTRY_W-1:0] returned;

  for (genvar g = 0; g < 2; g++) begin : g_return
    mce_sram_return #(.WIDTH(ENTRY_W), .DEPTH(RETURN_DEPTH)) u_return (
      .clk_sram   (clk_sram),
      .sram_rst_n (sram_side_rst_n),
      .in_valid   (checked_valid && checked.id[0] == g[0]),
      .in_data    ({checked.id[IW-1:1], checked.write, checked_corrected, checked_uncorrectable, checked_data}),
      .clk_core   (clk_core),
      .core_rst_n (core_side_rst_n),
      .out_valid  (returned_valid[g]),
      .out_data   (returned[g])
    );
  end

  for (genvar r = 0; r < PORTS; r++) begin : g_response
    localparam int G = r % 2;
    assign rsp_valid[r]         = returned_valid[G] && returned[G][ENTRY_W-1 -: GROUP_IW] == GROUP_IW'(r / 2);
    assign rsp_write[r]         = returned[G][66];
    assign rsp_corrected[r]     = returned[G][65];
    assign rsp_uncorrectable[r] = returned[G][64];
    assign rsp_rdata[r]         = returned[G][63:0];
  end

  logic host_done;
  assign host_done = returned_valid[HOST % 2] && returned[HOST % 2][ENTRY_W-1 -: GROUP_IW] == GROUP_IW'(HOST / 2);

  // error counters and last error address
  logic [31:0] count_corrected, count_uncorrectable, last_error;
  logic        corrected_near_full, uncorrectable_near_full;
  logic        ecc_request, ecc_request_at_sram, ecc_request_seen;
  logic        ecc_answer, ecc_answer_at_core, ecc_answer_seen;
  logic [1:0]  ecc_command, ecc_clear;
  logic [31:0] snapshot_corrected, snapshot_uncorrectable, snapshot_last;

  // A counter at all ones has bits 31 to 1 set since the cycle before, so the
  // saturation test reads a registered flag and bit 0 instead of 32 bits.
  always_ff @(posedge clk_sram or negedge sram_side_rst_n) begin
    if (!sram_side_rst_n) begin
      count_corrected         <= '0;
      count_uncorrectable     <= '0;
      corrected_near_full     <= 1'b0;
      uncorrectable_near_full <= 1'b0;
      last_error              <= '0;
    end else begin
      corrected_near_full     <= &count_corrected[31:1];
      uncorrectable_near_full <= &count_uncorrectable[31:1];
      if (checked_valid && checked_corrected && !(corrected_near_full && count_corrected[0]))
        count_corrected <= count_corrected + 1'b1;
      if (checked_valid && checked_uncorrectable && !(uncorrectable_near_full && count_uncorrectable[0]))
        count_uncorrectable <= count_uncorrectable + 1'b1;
      if (checked_valid && (checked_corrected || checked_uncorrectable))
        last_error <= {checked_uncorrectable, 10'd0, checked.addr};
      if (ecc_clear[0]) count_corrected <= '0;
      if (ecc_clear[1]) count_uncorrectable <= '0;
    end
  end

  // The error registers live in clk_sram. A register access is carried
  // across by a toggle, and the answer is read from a snapshot that holds
  // still until the next access.
  mce_sync sync_ecc_request (.clk(clk_sram), .rst_n(sram_side_rst_n), .d(ecc_request), .q(ecc_request_at_sram));
  mce_sync sync_ecc_answer (.clk(clk_core), .rst_n(core_side_rst_n), .d(ecc_answer), .q(ecc_answer_at_core));

  assign ecc_clear = (ecc_request_at_sram != ecc_request_seen) ? ecc_command : 2'b00;

  always_ff @(posedge clk_sram or negedge sram_side_rst_n) begin
    if (!sram_side_rst_n) begin
      ecc_request_seen       <= 1'b0;
      ecc_answer             <= 1'b0;
      snapshot_corrected     <= '0;
      snapshot_uncorrectable <= '0;
      snapshot_last          <= '0;
    end else if (ecc_request_at_sram != ecc_request_seen) begin
      ecc_request_seen       <= ecc_request_at_sram;
      ecc_answer             <= !ecc_answer;
      snapshot_corrected     <= count_corrected;
      snapshot_uncorrectable <= count_uncorrectable;
      snapshot_last          <= last_error;
    end
  end

  // registers
  localparam logic [15:0] ECC_CORRECTED     = 16'h0080;
  localparam logic [15:0] ECC_UNCORRECTABLE = 16'h0081;
  localparam logic [15:0] ECC_LAST_ADDRESS  = 16'h0082;
  localparam logic [15:0] SRAM_ADDRESS      = 16'h0084;
  localparam logic [15:0] SRAM_DATA_LO      = 16'h0085;
  localparam logic [15:0] SRAM_DATA_HI      = 16'h0086;
  localparam logic [15:0] SRAM_COMMAND      = 16'h0087;

  logic        ecc_waiting;
  logic [15:0] ecc_select;
  logic [20:0] address_reg;
  logic [63:0] data_reg;
  logic [30:0] command_reg;
  logic        owned, error_register;

  assign owned          = reg_addr[15:3] == ECC_CORRECTED[15:3];
  assign error_register = reg_addr <= ECC_LAST_ADDRESS;

  always_ff @(posedge clk_core or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      reg_ack         <= 1'b0;
      reg_rdata       <= '0;
      ecc_request     <= 1'b0;
      ecc_answer_seen <= 1'b0;
      ecc_waiting     <= 1'b0;
      ecc_command     <= 2'b00;
      ecc_select      <= '0;
      address_reg     <= '0;
      data_reg        <= '0;
      command_reg     <= '0;
      host_busy       <= 1'b0;
      host_toggle     <= 1'b0;
      host_write      <= 1'b0;
      host_addr       <= '0;
      host_wdata      <= '0;
      host_inject     <= '0;
    end else begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;

      if (reg_valid && owned && error_register) begin
        ecc_request <= !ecc_request;
        ecc_waiting <= 1'b1;
        ecc_select  <= reg_addr;
        ecc_command <= {reg_write && reg_addr == ECC_UNCORRECTABLE, reg_write && reg_addr == ECC_CORRECTED};
      end else if (reg_valid && owned) begin
        reg_ack <= 1'b1;
        case (reg_addr)
          SRAM_ADDRESS: begin
            if (reg_write) address_reg <= reg_wdata[20:0];
            reg_rdata <= {11'd0, reg_write ? reg_wdata[20:0] : address_reg};
          end
          SRAM_DATA_LO: begin
            if (reg_write) data_reg[31:0] <= reg_wdata;
            reg_rdata <= reg_write ? reg_wdata : data_reg[31:0];
          end
          SRAM_DATA_HI: begin
            if (reg_write) data_reg[63:32] <= reg_wdata;
            reg_rdata <= reg_write ? reg_wdata : data_reg[63:32];
          end
          SRAM_COMMAND: begin
            reg_rdata <= {host_busy, command_reg};
            // a command is taken only while idle
            if (reg_write && !host_busy && reg_wdata[1:0] != 2'd0) begin
              command_reg <= reg_wdata[30:0];
              host_busy   <= 1'b1;
              host_toggle <= !host_toggle;
              host_write  <= reg_wdata[1];
              host_addr   <= address_reg;
              host_wdata  <= data_reg;
              host_inject <= reg_wdata[1:0] == 2'd3 ? reg_wdata[15:8] : 8'h00;
            end
          end
          default: ;
        endcase
      end

      if (ecc_waiting && ecc_answer_at_core != ecc_answer_seen) begin
        ecc_answer_seen <= ecc_answer_at_core;
        ecc_waiting     <= 1'b0;
        reg_ack         <= 1'b1;
        case (ecc_select)
          ECC_CORRECTED:     reg_rdata <= snapshot_corrected;
          ECC_UNCORRECTABLE: reg_rdata <= snapshot_uncorrectable;
          default:           reg_rdata <= snapshot_last;
        endcase
      end

      if (host_done) begin
        host_busy <= 1'b0;
        if (!host_write) data_reg <= returned[HOST % 2][63:0];
      end
    end
  end

endmodule
