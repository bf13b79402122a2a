module mce_port_dispatch #(
  parameter int PORT = 0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         in_valid,
  output logic                         in_ready,
  input  mce_pkg::lane_wire_t          in_req,
  input  logic [1:0]                   in_lane,
  output logic [3:0]                   lane_req_valid,
  input  logic [3:0]                   lane_req_ready,
  output mce_pkg::lane_wire_t [3:0]    lane_req
);

  import mce_pkg::*;

  localparam int DEPTH = 16;

  // op and session of every entry in distributed ram, the rest of an order or
  // cancel in one block ram as two 36-bit words
  typedef struct packed {
    lane_op_e   op;
    logic [3:0] session;
    logic [1:0] reason;
  } head_t;

  typedef struct packed {
    logic [5:0]  instrument_high;
    logic        side;
    logic        ioc;
    logic [31:0] payload;
    logic [31:0] client_ref;
  } body_t;

  // a barrier's reason is always 3, 4, 5 or 7, so it is kept as a 2-bit code
  function automatic logic [1:0] reason_code(input logic [2:0] reason);
    case (reason)
      3'd4:    return 2'd1;
      3'd5:    return 2'd2;
      3'd7:    return 2'd3;
      default: return 2'd0;
    endcase
  endfunction

  function automatic logic [2:0] code_reason(input logic [1:0] code);
    case (code)
      2'd1:    return 3'd4;
      2'd2:    return 3'd5;
      2'd3:    return 3'd7;
      default: return 3'd3;
    endcase
  endfunction

  function automatic logic wide(input lane_op_e op);
    return op == LOP_NEW || op == LOP_CANCEL;
  endfunction

  head_t in_head;
  body_t in_body;

  assign in_head = {in_req.op, in_req.session[3:0], reason_code(in_req.client_ref[2:0])};
  assign in_body = {in_req.instrument_high, in_req.side, in_req.ioc, in_req.payload, in_req.client_ref};

  // queue pointers and fill counts
  logic [3:0][3:0] write_index;
  logic [3:0][3:0] read_index;
  logic [3:0][4:0] count;
  logic [3:0]      room;
  logic [3:0]      push;
  logic [3:0]      pop;

  // an order or cancel takes two cycles, the first word with the head and the
  // second word as the handshake; barrier markers and journal reads are a head
  // alone and enter all four queues in one cycle
  logic       in_wide;
  logic [3:0] in_index;
  logic       first;
  logic       second;
  logic [3:0] second_index;

  assign in_wide  = wide(in_req.op);
  assign in_index = write_index[in_lane];
  assign first    = in_valid && in_wide && !second && room[in_lane];
  assign in_ready = in_wide ? second : !second && &room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) second <= 1'b0;
    else        second <= first;
  end

  always_ff @(posedge clk) begin
    if (first) second_index <= in_index;
  end

  always_comb begin
    for (int k = 0; k < 4; k++)
      push[k] = in_wide ? first && in_lane == 2'(k) : in_valid && in_ready;
  end

  // block ram
  logic [35:0] body_store [128];
  logic [6:0]  write_address;
  logic [35:0] write_word;
  logic [6:0]  read_address;
  logic [35:0] read_word;

  assign write_address = {in_lane, second ? second_index : in_index, second};
  assign write_word    = second ? in_body[35:0] : in_body[71:36];

  always_ff @(posedge clk) begin
    if (first || second) body_store[write_address] <= write_word;
  end

  always_ff @(posedge clk) begin
    read_word <= body_store[read_address];
  end

  // heads
  head_t [3:0] head;
  logic  [3:0] queued;

  for (genvar k = 0; k < 4; k++) begin : g_queue
    head_t head_store [DEPTH];

    always_ff @(posedge clk) begin
      if (push[k]) head_store[write_index[k]] <= in_head;
    end

    assign head[k]   = head_store[read_index[k]];
    assign queued[k] = count[k] != '0;

    // registered room for two, so a push in this cycle still finds one free
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_index[k] <= '0;
        read_index[k]  <= '0;
        count[k]       <= '0;
        room[k]        <= 1'b0;
      end else begin
        if (push[k])           write_index[k] <= write_index[k] + 4'd1;
        if (pop[k])            read_index[k]  <= read_index[k] + 4'd1;
        if (push[k] != pop[k]) count[k]       <= count[k] + (pop[k] ? 5'h1F : 5'h01);
        room[k] <= count[k] < 5'(DEPTH - 1);
      end
    end
  end

  // output registers, refilled one lane at a time through the read port: word 0
  // in the cycle of the pick, word 1 in the next, data one cycle later each
  // the pick does not look at the head, to keep the distributed ram out of the
  // read address; a pick whose head is a barrier marker or journal read is
  // dropped, and that head is loaded in the same cycle without the block ram
  logic [3:0] narrow_load;
  logic [3:0] wanted;
  logic [3:0] upper;
  logic [3:0] chosen;
  logic       pick_valid;
  logic [1:0] pick;
  logic [3:0] pick_index;
  logic [3:0] after_turn;
  logic       word0_valid;
  logic [3:0] word0_lane, word1_lane;
  logic [5:0] word1_address;

  function automatic logic [3:0] lowest(input logic [3:0] mask);
    return {mask[3] && mask[2:0] == '0, mask[2] && mask[1:0] == '0, mask[1] && !mask[0], mask[0]};
  endfunction

  // round robin, from the lane after the last one picked; the lanes are one-hot
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      narrow_load[k] = !lane_req_valid[k] && queued[k] && !wide(head[k].op);
      wanted[k]      = !lane_req_valid[k] && queued[k] && !word1_lane[k];
    end

    upper      = wanted & after_turn;
    chosen     = (upper != '0) ? lowest(upper) : lowest(wanted);
    pick_valid = !word0_valid && wanted != '0;
    pick       = {chosen[3] || chosen[2], chosen[3] || chosen[1]};
    pick_index = '0;
    for (int k = 0; k < 4; k++) if (chosen[k]) pick_index = pick_index | read_index[k];

    read_address = word0_valid ? {word1_address, 1'b1} : {pick, pick_index, 1'b0};

    for (int k = 0; k < 4; k++) pop[k] = narrow_load[k] || word1_lane[k];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_turn  <= '1;
      word0_valid <= 1'b0;
      word0_lane  <= '0;
      word1_lane  <= '0;
    end else begin
      if (pick_valid) after_turn <= {chosen[2:0] != '0, chosen[1:0] != '0, chosen[0], 1'b0};
      word0_valid <= pick_valid && wide(head[pick].op);
      word0_lane  <= (pick_valid && wide(head[pick].op)) ? chosen : 4'd0;
      word1_lane  <= word0_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) word1_address <= {pick, pick_index};
  end

  for (genvar k = 0; k < 4; k++) begin : g_out
    body_t      body;
    lane_op_e   taken_op;
    logic [3:0] taken_session;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)                                       lane_req_valid[k] <= 1'b0;
      else if (pop[k])                                  lane_req_valid[k] <= 1'b1;
      else if (lane_req_valid[k] && lane_req_ready[k]) lane_req_valid[k] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (pop[k]) begin
        taken_op      <= head[k].op;
        taken_session <= head[k].session;
      end

      if (narrow_load[k])     body[71:36] <= '0;
      else if (word0_lane[k]) body[71:36] <= read_word;

      if (narrow_load[k])
        body[35:0] <= {33'h0, head[k].op == LOP_BARRIER ? code_reason(head[k].reason) : 3'd0};
      else if (word1_lane[k])
        body[35:0] <= read_word;
    end

    assign lane_req[k] = {taken_op, 2'(PORT), taken_session, body};
  end

endmodule
