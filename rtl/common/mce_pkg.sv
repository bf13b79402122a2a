package mce_pkg;

  // fixed sizes
  localparam int PORTS          = 4;
  localparam int LINKS          = 5;
  localparam int LANES          = 4;
  localparam int SESSIONS_PORT  = 16;
  localparam int SESSIONS       = 64;
  localparam int NODE_W         = 20;
  localparam int TAG_W          = 12;
  localparam int LEVEL_ADDR_W   = 12;
  localparam int QTY_W          = 16;
  localparam int PRICE_W        = 16;
  localparam int TOTAL_W        = 32;
  localparam int SRAM_ADDR_W    = 21;
  localparam int SRAM_PORTS     = 8;
  localparam logic [15:0] ETHERTYPE = 16'h88B5;

  // sram requesters
  localparam int RQ_LANE0    = 0;
  localparam int RQ_FREELIST = 4;
  localparam int RQ_WALKER0  = 5;
  localparam int RQ_WALKER1  = 6;
  localparam int RQ_HOST     = 7;

  // variant geometry, VARIANT is "A" or "B"
  function automatic int instruments(input logic [7:0] variant);
    return (variant == "B") ? 64 : 256;
  endfunction

  function automatic int levels(input logic [7:0] variant);
    return (variant == "B") ? 128 : 32;
  endfunction

  function automatic int index_bits(input logic [7:0] variant);
    return (variant == "B") ? 7 : 5;
  endfunction

  function automatic int instrument_bits(input logic [7:0] variant);
    return (variant == "B") ? 6 : 8;
  endfunction

  // node states in word 1
  typedef enum logic [1:0] {
    NODE_FREE    = 2'd0,
    NODE_RESTING = 2'd1,
    NODE_FILLED  = 2'd2,
    NODE_JOURNAL = 2'd3
  } node_state_e;

  // inbound message types
  typedef enum logic [7:0] {
    MSG_LOGIN     = 8'h01,
    MSG_LOGOUT    = 8'h02,
    MSG_HEARTBEAT = 8'h03,
    MSG_NEW_ORDER = 8'h04,
    MSG_CANCEL    = 8'h05,
    MSG_REPLAY    = 8'h06
  } msg_type_e;

  // outbound record types
  typedef enum logic [7:0] {
    REC_PAD        = 8'h00,
    REC_ACK        = 8'h81,
    REC_REJECT     = 8'h82,
    REC_FILL       = 8'h83,
    REC_CANCEL     = 8'h84,
    REC_SUMMARY    = 8'h85,
    REC_COMPLETION = 8'h86,
    REC_HEARTBEAT  = 8'h87,
    REC_LOGIN_ACK  = 8'h88,
    REC_LOGOUT     = 8'h89,
    REC_WALK_PAIR  = 8'h8A,
    REC_WALK_BLOCK = 8'h8B,
    REC_LEVEL      = 8'hC1
  } rec_type_e;

  // reject reasons
  typedef enum logic [7:0] {
    RJ_NONE         = 8'd0,
    RJ_NOT_LOGGED   = 8'd1,
    RJ_SEQ_GAP      = 8'd2,
    RJ_BAD_TYPE     = 8'd3,
    RJ_INSTRUMENT   = 8'd4,
    RJ_BAND         = 8'd5,
    RJ_QUANTITY     = 8'd6,
    RJ_NOTIONAL     = 8'd7,
    RJ_UNKNOWN      = 8'd8,
    RJ_NOT_OWNER    = 8'd9,
    RJ_KILLING      = 8'd10,
    RJ_BOOK_FULL    = 8'd11,
    RJ_LOGIN_TOKEN  = 8'd12,
    RJ_LOGIN_WALK   = 8'd13,
    RJ_LOGGED_IN    = 8'd14,
    RJ_REPLAY_RANGE = 8'd15,
    RJ_SIDE         = 8'd16,
    RJ_LEVEL_FULL   = 8'd17,
    RJ_BUSY         = 8'd18
  } reject_e;

  // cancel and logout reasons
  typedef enum logic [7:0] {
    CX_CLIENT    = 8'd1,
    CX_IOC       = 8'd2,
    CX_KILL      = 8'd3,
    CX_LINK_DOWN = 8'd4,
    CX_HEARTBEAT = 8'd5,
    CX_RESET     = 8'd6,
    CX_CLIENT_LOGOUT = 8'd7
  } cancel_reason_e;

  // node words
  typedef struct packed {
    logic [NODE_W-1:0]       chain_prev;
    logic [NODE_W-1:0]       chain_next;
    logic [LEVEL_ADDR_W-1:0] level;
    logic [TAG_W-1:0]        tag;
  } node_word0_t;

  typedef struct packed {
    logic [NODE_W-1:0] queue_prev;
    logic [NODE_W-1:0] queue_next;
    logic [QTY_W-1:0]  quantity;
    logic [5:0]        session;
    node_state_e       state;
  } node_word1_t;

  typedef struct packed {
    logic [NODE_W-1:0]  head;
    logic [NODE_W-1:0]  tail;
    logic [TOTAL_W-1:0] total;
  } level_entry_t;

  // dispatcher to lane
  typedef enum logic [1:0] {
    LOP_NEW     = 2'd0,
    LOP_CANCEL  = 2'd1,
    LOP_BARRIER = 2'd2,
    LOP_JOURNAL = 2'd3
  } lane_op_e;

  typedef struct packed {
    lane_op_e          op;
    logic [5:0]        session;
    logic [7:0]        instrument;
    logic              side;
    logic              ioc;
    logic [PRICE_W-1:0] price;
    logic [QTY_W-1:0]  quantity;
    logic [31:0]       order_id;
    logic [31:0]       client_ref;
  } lane_req_t;

  // The request as it crosses from a port to a lane. A cancel's order ID and a
  // new order's price and quantity share one field, because a port never sets
  // both, and the instrument's two lowest bits, which pick the lane, are left
  // out (a barrier, which goes to every lane, has instrument 0).
  typedef struct packed {
    lane_op_e          op;
    logic [5:0]        session;
    logic [5:0]        instrument_high;
    logic              side;
    logic              ioc;
    logic [31:0]       payload;
    logic [31:0]       client_ref;
  } lane_wire_t;

  function automatic lane_wire_t lane_pack(input lane_req_t r);
    lane_wire_t w;
    w.op              = r.op;
    w.session         = r.session;
    w.instrument_high = r.instrument[7:2];
    w.side            = r.side;
    w.ioc             = r.ioc;
    w.payload         = (r.op == LOP_NEW) ? {r.price, r.quantity} : r.order_id;
    w.client_ref      = r.client_ref;
    return w;
  endfunction

  function automatic lane_req_t lane_unpack(input lane_wire_t w, input logic [1:0] lane);
    lane_req_t r;
    r            = '0;
    r.op         = w.op;
    r.session    = w.session;
    r.instrument = {w.instrument_high, (w.op == LOP_BARRIER) ? 2'b00 : lane};
    r.side       = w.side;
    r.ioc        = w.ioc;
    r.client_ref = w.client_ref;
    if (w.op == LOP_NEW) {r.price, r.quantity} = w.payload;
    else                 r.order_id = w.payload;
    return r;
  endfunction

  // walker to lane, kind 0 a walker cancel and 1 a chain read
  typedef struct packed {
    logic                    kind;
    logic                    walker;
    logic [NODE_W-1:0]       node;
    logic [LEVEL_ADDR_W-1:0] level;
    logic [TAG_W-1:0]        tag;
    logic [5:0]              session;
  } walker_cancel_t;

  // lane to walker
  typedef enum logic [1:0] {
    WA_CANCELLED = 2'd0,
    WA_JOURNAL   = 2'd1,
    WA_FAULT     = 2'd2,
    WA_CHAIN     = 2'd3
  } walker_outcome_e;

  typedef struct packed {
    logic              walker;
    walker_outcome_e   outcome;
    logic [1:0]        chain;
    logic [NODE_W-1:0] head;
    logic [NODE_W-1:0] tail;
  } walker_answer_t;

  // lane to market data packer
  typedef struct packed {
    logic [7:0]         instrument;
    logic               side;
    logic [PRICE_W-1:0] price;
    logic [TOTAL_W-1:0] total;
  } level_update_t;

  // 16-byte record, byte 0 in [127:120]
  typedef logic [127:0] record_t;

  function automatic record_t make_record(input rec_type_e kind, input logic [5:0] session,
                                          input logic [7:0] reason, input logic [63:0] body);
    return {kind, 2'b00, session, reason, 8'h00, 32'h0, body};
  endfunction

  function automatic logic [5:0] record_session(input record_t r);
    /* verilator lint_off UNUSEDSIGNAL */
    record_t unused;
    /* verilator lint_on UNUSEDSIGNAL */
    unused = r;
    return r[117:112];
  endfunction

  // (72,64) SECDED: data bit i has the i-th byte value of weight 3 or 5, in
  // increasing order, as its column (ECC_COLUMNS[8*i +: 8]), check bit j has 1 << j
  localparam logic [511:0] ECC_COLUMNS = {
    8'h91, 8'h8F, 8'h8C, 8'h8A, 8'h89, 8'h86, 8'h85, 8'h83,
    8'h7C, 8'h7A, 8'h79, 8'h76, 8'h75, 8'h73, 8'h70, 8'h6E,
    8'h6D, 8'h6B, 8'h68, 8'h67, 8'h64, 8'h62, 8'h61, 8'h5E,
    8'h5D, 8'h5B, 8'h58, 8'h57, 8'h54, 8'h52, 8'h51, 8'h4F,
    8'h4C, 8'h4A, 8'h49, 8'h46, 8'h45, 8'h43, 8'h3E, 8'h3D,
    8'h3B, 8'h38, 8'h37, 8'h34, 8'h32, 8'h31, 8'h2F, 8'h2C,
    8'h2A, 8'h29, 8'h26, 8'h25, 8'h23, 8'h1F, 8'h1C, 8'h1A,
    8'h19, 8'h16, 8'h15, 8'h13, 8'h0E, 8'h0D, 8'h0B, 8'h07
  };

  function automatic logic [7:0] ecc_check(input logic [63:0] data);
    logic [7:0] check;
    check = 8'h00;
    for (int i = 0; i < 64; i++)
      if (data[i]) check ^= ECC_COLUMNS[8*i +: 8];
    return check;
  endfunction

endpackage
