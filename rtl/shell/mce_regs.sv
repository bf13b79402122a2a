module mce_regs #(
  parameter logic [7:0] VARIANT = "A"
) (
  input  logic             clk_core,
  input  logic             control_rst_n,

  input  logic             host_valid,
  input  logic             host_write,
  input  logic [15:0]      host_addr,
  input  logic [31:0]      host_wdata,
  output logic             host_ack,
  output logic [31:0]      host_rdata,

  output logic             reg_valid,
  output logic             reg_write,
  output logic [15:0]      reg_addr,
  output logic [31:0]      reg_wdata,
  input  logic             reg_ack,
  input  logic [31:0]      reg_rdata,

  input  logic             core_running,
  input  logic             sram_rst_n,
  input  logic             pll_a_locked,
  input  logic             pll_b_locked,
  output logic [7:0]       reset_control,

  input  logic [4:0]       rx_clock_alive,
  input  logic [4:0]       link_ready,
  input  logic [4:0]       link_lost,
  input  logic [4:0][3:0]  frame_event,
  output logic [4:0][47:0] mac_source,
  output logic [4:0][47:0] mac_peer,

  output logic             kill_valid,
  output logic [5:0]       kill_session,
  input  logic [63:0]      killing,
  output logic [15:0]      heartbeat_us,

  output logic [1:0]       mdc,
  output logic [1:0]       mdio_out,
  output logic [1:0]       mdio_enable,
  input  logic [1:0]       mdio_in
);

  localparam int TIMEOUT = 32;

  localparam logic [15:0] A_ID              = 16'h0000;
  localparam logic [15:0] A_GEOMETRY        = 16'h0001;
  localparam logic [15:0] A_STATUS          = 16'h0002;
  localparam logic [15:0] A_RESET           = 16'h0003;
  localparam logic [15:0] A_KILL            = 16'h0004;
  localparam logic [15:0] A_KILLING_LO      = 16'h0005;
  localparam logic [15:0] A_KILLING_HI      = 16'h0006;
  localparam logic [15:0] A_HEARTBEAT       = 16'h0008;
  localparam logic [15:0] A_LINK_DOWN_COUNT = 16'h0009;
  localparam logic [15:0] A_MDIO_COMMAND    = 16'h000C;
  localparam logic [15:0] A_MDIO_DATA       = 16'h000D;

  localparam logic [31:0] ID_VALUE       = {24'h4D4345, VARIANT};
  localparam logic [15:0] INSTRUMENTS    = 16'(mce_pkg::instruments(VARIANT));
  localparam logic [15:0] LEVELS         = 16'(mce_pkg::levels(VARIANT));

  // status inputs from other domains
  logic sram_reset_seen, pll_a_seen, pll_b_seen;

  mce_sync #(.WIDTH(3)) u_status_sync (
    .clk   (clk_core),
    .rst_n (control_rst_n),
    .d     ({!sram_rst_n, pll_a_locked, pll_b_locked}),
    .q     ({sram_reset_seen, pll_a_seen, pll_b_seen})
  );

  // access decode
  logic        pending_write;
  logic [15:0] pending_addr;
  logic [31:0] pending_wdata;
  logic        link_hit;
  logic [2:0]  link;
  logic [2:0]  offset;

  assign link     = pending_addr[5:3];
  assign offset   = pending_addr[2:0];
  assign link_hit = pending_addr[15:6] == 10'd1 && link <= 3'd4;

  // mdio engine
  logic [11:0] mdio_command;
  logic [15:0] mdio_data;
  logic        mdio_start;
  logic        mdio_busy;
  logic        mdio_done;
  logic [15:0] mdio_read_data;

  mce_mdio u_mdio (
    .clk          (clk_core),
    .rst_n        (control_rst_n),
    .start        (mdio_start),
    .read         (pending_wdata[11]),
    .bus          (pending_wdata[10]),
    .phy          (pending_wdata[9:5]),
    .phy_register (pending_wdata[4:0]),
    .write_data   (mdio_data),
    .busy         (mdio_busy),
    .done         (mdio_done),
    .read_data    (mdio_read_data),
    .mdc          (mdc),
    .mdio_out     (mdio_out),
    .mdio_enable  (mdio_enable),
    .mdio_in      (mdio_in)
  );

  // registers
  logic [15:0]      mac_hi  [5];
  logic [31:0]      mac_lo  [5];
  logic [15:0]      peer_hi [5];
  logic [31:0]      peer_lo [5];
  logic [31:0]      link_down_count;
  logic [2:0]       lost_now;

  logic [31:0] killing_low, killing_high;

  assign killing_low  = killing[31:0];
  assign killing_high = killing[63:32];

  always_comb begin
    lost_now = '0;
    for (int n = 0; n < 5; n++) lost_now = lost_now + 3'(link_lost[n]);
  end

  // read select
  // The link words are read back from a copy in distributed RAM, because a
  // select from the flip-flops of five links cost about 400 LUTs. The copy is
  // filled with the reset values after a reset, and an access waits in SELECT
  // until the fill is done.
  logic [31:0] low_copy  [16];
  logic [15:0] high_copy [16];
  logic [4:0]  copy_fill;
  logic        copy_filling;
  logic [3:0]  copy_index;
  logic        copy_low_write, copy_high_write;
  logic [31:0] copy_low_data;
  logic [15:0] copy_high_data;
  logic        link_selected;
  logic        link_word_selected;
  logic        global_hit;
  logic [31:0] global_word;
  logic        local_hit;
  logic [31:0] local_data;
  logic        write_local;

  // one word per link and address, low and high halves apart
  assign copy_filling = !copy_fill[4];
  assign copy_index   = copy_filling ? copy_fill[3:0] : {link, offset[1]};

  always_comb begin
    copy_low_write  = copy_filling || (write_local && link_selected && !offset[2] && offset[0]);
    copy_high_write = copy_filling || (write_local && link_selected && !offset[2] && !offset[0]);
    copy_low_data   = pending_wdata;
    copy_high_data  = pending_wdata[15:0];
    if (copy_filling) begin
      copy_low_data  = copy_fill[0] ? 32'hFFFF_FFFF : 32'(copy_fill[3:1]);
      copy_high_data = copy_fill[0] ? 16'hFFFF : 16'h0200;
    end
  end

  always_ff @(posedge clk_core) begin
    if (copy_low_write)  low_copy[copy_index]  <= copy_low_data;
    if (copy_high_write) high_copy[copy_index] <= copy_high_data;
  end

  always_ff @(posedge clk_core or negedge control_rst_n) begin
    if (!control_rst_n)    copy_fill <= '0;
    else if (copy_filling) copy_fill <= copy_fill + 1'b1;
  end

  always_ff @(posedge clk_core) begin
    link_selected      <= link_hit;
    link_word_selected <= link_hit && !offset[2];

    global_hit <= 1'b1;
    case (pending_addr)
      A_ID:              global_word <= ID_VALUE;
      A_GEOMETRY:        global_word <= {LEVELS, INSTRUMENTS};
      A_STATUS:          global_word <= {18'h0, sram_reset_seen, !core_running, link_ready,
                                         rx_clock_alive, pll_b_seen, pll_a_seen};
      A_RESET:           global_word <= {24'h0, reset_control};
      A_KILL:            global_word <= '0;
      A_KILLING_LO:      global_word <= killing_low;
      A_KILLING_HI:      global_word <= killing_high;
      A_HEARTBEAT:       global_word <= {16'h0, heartbeat_us};
      A_LINK_DOWN_COUNT: global_word <= link_down_count;
      A_MDIO_COMMAND:    global_word <= {mdio_busy, 19'h0, mdio_command};
      A_MDIO_DATA:       global_word <= {16'h0, mdio_data};
      default: begin
        global_hit  <= 1'b0;
        global_word <= '0;
      end
    endcase
  end

  always_comb begin
    local_hit  = link_selected || global_hit;
    local_data = global_word;
    if (link_word_selected)
      local_data = offset[0] ? low_copy[{link, offset[1]}] : {16'h0, high_copy[{link, offset[1]}]};
  end

  // access sequence
  typedef enum logic [1:0] {
    IDLE,
    SELECT,
    LOCAL,
    FORWARD
  } state_e;

  state_e     state;
  logic [5:0] wait_count;
  logic       counter_read, count_answer;
  logic [31:0] count_data;

  assign write_local  = state == LOCAL && pending_write;
  assign counter_read = state == LOCAL && !pending_write && link_selected && offset[2];
  assign mdio_start  = write_local && pending_addr == A_MDIO_COMMAND && !mdio_busy;

  always_ff @(posedge clk_core or negedge control_rst_n) begin
    if (!control_rst_n) begin
      state         <= IDLE;
      pending_write <= 1'b0;
      pending_addr  <= '0;
      pending_wdata <= '0;
      wait_count    <= '0;
      host_ack      <= 1'b0;
      host_rdata    <= '0;
      reg_valid     <= 1'b0;
      reg_write     <= 1'b0;
      reg_addr      <= '0;
      reg_wdata     <= '0;
    end else begin
      host_ack  <= 1'b0;
      reg_valid <= 1'b0;

      case (state)
        IDLE: begin
          if (host_valid) begin
            pending_write <= host_write;
            pending_addr  <= host_addr;
            pending_wdata <= host_wdata;
            state         <= SELECT;
          end
        end

        SELECT: if (!copy_filling) state <= LOCAL;

        LOCAL: begin
          // nothing is forwarded while the core is in reset, because its
          // register units could not take the access, so the host sees the
          // no-answer value at once.
          if (counter_read) begin
            wait_count <= '0;
            state      <= FORWARD;
          end else if (local_hit || !core_running) begin
            host_ack   <= 1'b1;
            host_rdata <= local_hit ? local_data : {16'hDEAD, pending_addr};
            state      <= IDLE;
          end else begin
            reg_valid  <= 1'b1;
            reg_write  <= pending_write;
            reg_addr   <= pending_addr;
            reg_wdata  <= pending_wdata;
            wait_count <= '0;
            state      <= FORWARD;
          end
        end

        default: begin
          wait_count <= wait_count + 1'b1;
          if (reg_ack || count_answer || wait_count == 6'(TIMEOUT)) begin
            host_ack   <= 1'b1;
            host_rdata <= count_answer ? count_data : reg_ack ? reg_rdata : {16'hDEAD, pending_addr};
            state      <= IDLE;
          end
        end
      endcase
    end
  end

  // frame counters, a write of any value clears
  // Only bad frames can come every few cycles, the other events of a link
  // are a frame apart.
  mce_counters #(.COUNTERS(20), .FAST({5{4'b0010}})) u_counters (
    .clk          (clk_core),
    .rst_n        (control_rst_n),
    .core_running (core_running),
    .events       (frame_event),
    .clear        (write_local && link_selected && offset[2]),
    .read         (counter_read),
    .index        ({link, offset[1:0]}),
    .answer_valid (count_answer),
    .answer       (count_data)
  );

  // register writes
  always_ff @(posedge clk_core or negedge control_rst_n) begin
    if (!control_rst_n) begin
      reset_control   <= '0;
      heartbeat_us    <= 16'd1000;
      kill_valid      <= 1'b0;
      kill_session    <= '0;
      mdio_command    <= '0;
      mdio_data       <= '0;
      link_down_count <= '0;
      for (int n = 0; n < 5; n++) begin
        mac_hi[n]  <= 16'h0200;
        mac_lo[n]  <= 32'(n);
        peer_hi[n] <= 16'hFFFF;
        peer_lo[n] <= 32'hFFFF_FFFF;
      end
    end else begin
      kill_valid    <= 1'b0;

      if ({29'h0, lost_now} > ~link_down_count) link_down_count <= '1;
      else link_down_count <= link_down_count + {29'h0, lost_now};

      if (mdio_done && mdio_command[11]) mdio_data <= mdio_read_data;

      if (write_local && link_selected) begin
        case (offset)
          3'd0: mac_hi[link]  <= pending_wdata[15:0];
          3'd1: mac_lo[link]  <= pending_wdata;
          3'd2: peer_hi[link] <= pending_wdata[15:0];
          3'd3: peer_lo[link] <= pending_wdata;
          default: ;
        endcase
      end else if (write_local) begin
        case (pending_addr)
          A_RESET:        reset_control <= pending_wdata[7:0];
          A_KILL: begin
            kill_valid   <= 1'b1;
            kill_session <= pending_wdata[5:0];
          end
          A_HEARTBEAT:    heartbeat_us <= pending_wdata[15:0];
          A_MDIO_COMMAND: if (!mdio_busy) mdio_command <= pending_wdata[11:0];
          A_MDIO_DATA:    if (!mdio_busy) mdio_data <= pending_wdata[15:0];
          default: ;
        endcase
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 5; n++) begin
      mac_source[n] = {mac_hi[n], mac_lo[n]};
      mac_peer[n]   = {peer_hi[n], peer_lo[n]};
    end
  end

endmodule
