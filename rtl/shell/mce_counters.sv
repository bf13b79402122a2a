module mce_counters #(
  parameter int                COUNTERS = 20,
  parameter logic [COUNTERS-1:0] FAST   = '1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                core_running,
  input  logic [COUNTERS-1:0] events,

  input  logic                clear,
  input  logic                read,
  input  logic [4:0]          index,
  output logic                answer_valid,
  output logic [31:0]         answer
);

  // The counts live in one block RAM and are brought up to date one at a
  // time, each every COUNTERS cycles. Events meanwhile gather in a small
  // count per counter, which an event a cycle at most can never overflow.
  // A counter outside FAST keeps a flag instead, so its events must be more
  // than COUNTERS cycles apart. A read waits for its counter's turn and
  // returns the updated count.
  localparam int PENDING_BITS = $clog2(COUNTERS + 1);

  (* ram_style = "block" *) logic [31:0] bank [32];

  logic [PENDING_BITS-1:0] pending [COUNTERS];
  logic [COUNTERS-1:0]     zero;
  logic [4:0]              turn;
  logic [COUNTERS-1:0]     turn_hot;
  logic                    reading;
  logic [4:0]              read_index;

  // pending events and clears
  // A clear drops the events before it and marks the stored count as zero
  // until the counter's next turn, so the events in its own cycle remain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn     <= '0;
      turn_hot <= COUNTERS'(1);
      zero     <= '1;
      for (int c = 0; c < COUNTERS; c++) pending[c] <= '0;
    end else begin
      turn     <= turn == 5'(COUNTERS - 1) ? '0 : turn + 1'b1;
      turn_hot <= {turn_hot[COUNTERS-2:0], turn_hot[COUNTERS-1]};
      for (int c = 0; c < COUNTERS; c++) begin
        if (!core_running) begin
          zero[c]    <= 1'b1;
          pending[c] <= '0;
        end else if (clear && index == 5'(c)) begin
          zero[c]    <= 1'b1;
          pending[c] <= PENDING_BITS'(events[c]);
        end else if (turn_hot[c]) begin
          zero[c]    <= 1'b0;
          pending[c] <= PENDING_BITS'(events[c]);
        end else if (FAST[c]) begin
          pending[c] <= pending[c] + PENDING_BITS'(events[c]);
        end else begin
          pending[c] <= pending[c] | PENDING_BITS'(events[c]);
        end
      end
    end
  end

  // update pipeline: read, clear or keep, add, write back
  logic                    read_valid, kept_valid, summed_valid;
  logic                    read_zero, read_answer, kept_answer, summed_answer, turn_answer;
  logic [4:0]              read_turn, kept_turn, summed_turn;
  logic [PENDING_BITS-1:0] read_pending, kept_pending;
  logic [31:0]             read_word, kept, summed;
  logic [32:0]             sum;

  assign turn_answer = reading && read_index == turn;

  always_ff @(posedge clk) begin
    read_word <= bank[turn];
    if (summed_valid) bank[summed_turn] <= summed;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading       <= 1'b0;
      read_index    <= '0;
      read_valid    <= 1'b0;
      read_zero     <= 1'b1;
      read_answer   <= 1'b0;
      read_turn     <= '0;
      read_pending  <= '0;
      kept_valid    <= 1'b0;
      kept_answer   <= 1'b0;
      kept_turn     <= '0;
      kept_pending  <= '0;
      summed_valid  <= 1'b0;
      summed_answer <= 1'b0;
      summed_turn   <= '0;
    end else begin
      if (read) begin
        reading    <= 1'b1;
        read_index <= index;
      end else if (turn_answer) begin
        reading <= 1'b0;
      end

      read_valid    <= 1'b1;
      read_zero     <= zero[turn] || !core_running;
      read_answer   <= turn_answer;
      read_turn     <= turn;
      read_pending  <= pending[turn];
      kept_valid    <= read_valid;
      kept_answer   <= read_answer;
      kept_turn     <= read_turn;
      kept_pending  <= read_pending;
      summed_valid  <= kept_valid;
      summed_answer <= kept_answer;
      summed_turn   <= kept_turn;
    end
  end

  // The block RAM output is registered once more in the fabric, where the
  // zero flag clears it, because its clock-to-out alone takes half the cycle.
  assign sum = 33'(kept) + 33'(kept_pending);

  always_ff @(posedge clk) begin
    kept   <= read_zero ? '0 : read_word;
    summed <= sum[32] ? '1 : sum[31:0];
  end

  assign answer_valid = summed_answer;
  assign answer       = summed;

endmodule
