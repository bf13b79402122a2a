module mce_sram_arbiter #(
  parameter int REQUESTERS = 8,
  parameter int RUN_LIMIT  = 16
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [REQUESTERS-1:0][4:0] head_offer,
  input  logic [REQUESTERS-1:0][4:0] second_offer,
  output logic [REQUESTERS-1:0]      pop,
  output logic                       pop_any,
  output logic                       pop_write
);

  localparam int RW = $clog2(RUN_LIMIT + 1);
  localparam int IW = $clog2(REQUESTERS);

  // offer bits
  localparam int READ       = 0;
  localparam int WRITE      = 1;
  localparam int LIVE_READ  = 2;
  localparam int LIVE_WRITE = 3;
  localparam int LIVE       = 4;

  // The bus runs in a read phase or a write phase. Changing phase leaves one
  // slot idle, because the SRAM's high-impedance and low-impedance times
  // overlap the FPGA's drive window at 150 MHz. A phase ends when its class
  // has no head of its direction, or after RUN_LIMIT grants while the other
  // direction waits.
  //
  // Every state register holds what the cycle before decided, and the state
  // of this cycle is formed from it in one LUT level beside the offer select.
  // This keeps the phase, run and hold updates off the search path.
  logic                  phase_last, phase_last_read, live_popped, walker_popped;
  logic [RW-1:0]         run_last;
  logic                  limit_last, class_last, other_live_last, other_walker_last;
  logic [REQUESTERS-1:0] live_pop, walker_pop;
  logic [REQUESTERS*REQUESTERS-1:0] live_before, walker_before;

  logic                  popped_any;
  logic [RW-1:0]         run;
  logic [REQUESTERS-1:0][4:0] offered;
  logic [REQUESTERS-1:0] live_candidates, all_candidates, live_other, all_other;
  logic [REQUESTERS-1:0] live_winner, walker_winner;
  logic [1:0]            live_offered, all_offered;

  // The search is mapped in four LUT levels: the offer select by the last
  // grant, the round robin terms, two partial sums, and the winner. The
  // signals between the levels are kept, because synthesis otherwise merged
  // the class test into the search and reached six or seven levels.
  (* keep *) logic                  phase_now, phase_now_read;
  (* keep *) logic [REQUESTERS-1:0] live, live_write, live_read, all_write, all_read;
  (* keep *) logic [1:0]            live_half;
  (* keep *) logic                  hold_now, walker_blocked;
  (* keep *) logic [REQUESTERS-1:0] live_ahead, all_ahead, live_first, all_first;

  // bit i * REQUESTERS + j is set when j comes ahead of i in round robin
  // order after requester last
  function automatic logic [REQUESTERS*REQUESTERS-1:0] order_after(input logic [IW-1:0] last);
    logic [REQUESTERS*REQUESTERS-1:0] ahead;
    ahead = '0;
    for (int w = 0; w < REQUESTERS; w++)
      for (int i = 0; i < REQUESTERS; i++)
        for (int j = 0; j < REQUESTERS; j++)
          if ((j - w - 1 + REQUESTERS) % REQUESTERS < (i - w - 1 + REQUESTERS) % REQUESTERS && last == IW'(w))
            ahead[i*REQUESTERS + j] = 1'b1;
    return ahead;
  endfunction

  function automatic logic [IW-1:0] encode(input logic [REQUESTERS-1:0] one_hot);
    logic [IW-1:0] index;
    index = '0;
    for (int r = 0; r < REQUESTERS; r++)
      if (one_hot[r]) index = index | IW'(r);
    return index;
  endfunction

  // The last grant of each class is encoded first, so that every order bit
  // is a function of three bits.
  (* keep *) logic [IW-1:0] live_last, walker_last;
  (* keep *) logic [REQUESTERS*REQUESTERS-1:0] live_order, walker_order;

  assign live_last    = encode(live_pop);
  assign walker_last  = encode(walker_pop);
  assign live_order   = order_after(live_last);
  assign walker_order = order_after(walker_last);

  // state of this cycle
  assign popped_any  = live_popped || walker_popped;
  assign run         = !popped_any ? '0 : run_last == RW'(RUN_LIMIT) ? run_last : run_last + 1'b1;

  // The search takes its own copies of the grant flags as well, because
  // synthesis otherwise formed the phase from the controller's OR of them.
  logic search_live_popped, search_walker_popped;

  FD1S3DX u_search_live_popped (.CK(clk), .CD(!rst_n), .D(!hold_now && live_offered != '0),
                                .Q(search_live_popped));
  FD1S3DX u_search_walker_popped (.CK(clk), .CD(!rst_n), .D(!walker_blocked && all_offered != '0),
                                  .Q(search_walker_popped));

  assign phase_now      = phase_last ^ !(search_live_popped || search_walker_popped);
  assign phase_now_read = phase_last_read ^ !(search_live_popped || search_walker_popped);
  assign hold_now       = (search_live_popped || search_walker_popped) && limit_last &&
                          (class_last ? other_live_last : other_walker_last);

  // A queue granted in the last cycle offers the entry behind its head. The
  // select takes its own copy of the two grant registers, kept apart from
  // the grant OR that the queues and the controller use, because synthesis
  // otherwise built the select from that OR and placed it by the controller.
  // The copies are FD1S3DX cells, which synthesis does not merge with the
  // grant registers.
  logic [REQUESTERS-1:0] live_select, walker_select;

  for (genvar r = 0; r < REQUESTERS; r++) begin : g_offer
    FD1S3DX u_live_select (.CK(clk), .CD(!rst_n), .D(live_winner[r]), .Q(live_select[r]));
    FD1S3DX u_walker_select (.CK(clk), .CD(!rst_n), .D(walker_winner[r]), .Q(walker_select[r]));

    assign offered[r]    = live_select[r] ? second_offer[r] : walker_select[r] ? second_offer[r] : head_offer[r];
    assign live[r]       = offered[r][LIVE];
    assign live_write[r] = offered[r][LIVE_WRITE];
    assign live_read[r]  = offered[r][LIVE_READ];
    assign all_write[r]  = offered[r][WRITE];
    assign all_read[r]   = offered[r][READ];
  end

  // any live offer, in either direction, and the walker held off by it
  assign live_half      = {|live[REQUESTERS-1:REQUESTERS/2], |live[REQUESTERS/2-1:0]};
  assign walker_blocked = hold_now || live_half != '0;

  for (genvar i = 0; i < REQUESTERS; i++) begin : g_search
    logic live_candidate, all_candidate;
    (* keep *) logic [REQUESTERS-2:0] live_term, all_term;

    assign live_candidate = phase_now ? live_write[i] : live_read[i];
    assign all_candidate  = phase_now ? all_write[i] : all_read[i];

    // one term for every other requester j, set when j is ahead and offers
    for (genvar k = 0; k < REQUESTERS - 1; k++) begin : g_term
      localparam int J = k < i ? k : k + 1;
      assign live_term[k] = live_before[i*REQUESTERS + J] && (phase_now_read ? live_read[J] : live_write[J]);
      assign all_term[k]  = walker_before[i*REQUESTERS + J] && (phase_now_read ? all_read[J] : all_write[J]);
    end

    // some requester ahead among the first four, and none among the rest
    assign live_ahead[i] = |live_term[3:0];
    assign all_ahead[i]  = |all_term[3:0];
    assign live_first[i] = live_candidate && !(|live_term[REQUESTERS-2:4]);
    assign all_first[i]  = all_candidate && !(|all_term[REQUESTERS-2:4]);

    assign live_candidates[i] = live_candidate;
    assign all_candidates[i]  = all_candidate;
    assign live_other[i]      = phase_now ? live_read[i] : live_write[i];
    assign all_other[i]       = phase_now ? all_read[i] : all_write[i];

    // both classes are searched at once and the class picks the result
    assign live_winner[i]   = live_first[i] && !live_ahead[i] && !hold_now;
    assign walker_winner[i] = all_first[i] && !all_ahead[i] && !walker_blocked;
  end

  logic live_class;

  assign live_class   = live_half != '0;

  assign live_offered = {|live_candidates[REQUESTERS-1:REQUESTERS/2], |live_candidates[REQUESTERS/2-1:0]};
  assign all_offered  = {|all_candidates[REQUESTERS-1:REQUESTERS/2], |all_candidates[REQUESTERS/2-1:0]};

  assign pop       = live_pop | walker_pop;
  assign pop_any   = popped_any;
  assign pop_write = phase_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_last        <= 1'b1;
      phase_last_read   <= 1'b0;
      run_last          <= '0;
      live_popped       <= 1'b0;
      walker_popped     <= 1'b0;
      live_pop          <= '0;
      walker_pop        <= '0;
      limit_last        <= 1'b0;
      class_last        <= 1'b0;
      other_live_last   <= 1'b0;
      other_walker_last <= 1'b0;
      live_before       <= order_after(IW'(REQUESTERS - 1));
      walker_before     <= order_after(IW'(REQUESTERS - 1));
    end else begin
      phase_last        <= phase_now;
      phase_last_read   <= phase_now_read;
      run_last          <= run;
      live_popped       <= !hold_now && live_offered != '0;
      walker_popped     <= !walker_blocked && all_offered != '0;

      live_pop          <= live_winner;
      walker_pop        <= walker_winner;
      limit_last        <= run == RW'(RUN_LIMIT);
      class_last        <= live_class;
      other_live_last   <= live_other != '0;
      other_walker_last <= all_other != '0;

      // The order follows the registered grant, a cycle late, to keep it off
      // the search path.
      if (live_popped)   live_before   <= live_order;
      if (walker_popped) walker_before <= walker_order;
    end
  end

endmodule
