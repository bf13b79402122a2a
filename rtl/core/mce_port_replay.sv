module mce_port_replay #(
  parameter int PORT  = 0,
  parameter int DEPTH = 1024
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                req_valid,
  output logic                req_ready,
  input  logic [3:0]          req_session,
  input  logic [31:0]         req_first,
  output logic [15:0]         replaying,
  output logic                finishing,

  input  logic                ring_write,
  input  logic                ring_write_if_room,
  input  logic [125:0]        ring_data,
  output logic                ring_room,
  output logic [3:0]          next_session,
  output logic [3:0]          lookup_session,
  input  logic [31:0]         next_number,

  output logic                out_valid,
  input  logic                out_ready,
  output logic [115:0]        out_data,
  output logic                out_tail,
  output logic [11:0]         out_extra
);

  localparam int AW = $clog2(DEPTH);
  localparam int REQ_W = 4 + 32;

  // ring entry without the fixed port bits and byte 3
  typedef struct packed {
    logic [7:0]  kind;
    logic [3:0]  session;
    logic [7:0]  reason;
    logic [31:0] number;
    logic [63:0] body;
  } entry_t;

  // A walk cancel block takes two ring words. The second holds bytes 16 to 31
  // less three bits, which ride in spare bits of the first, and is marked so
  // that the scan never takes it for a record of its own.
  typedef struct packed {
    logic        second;
    logic [8:0]  spare;
    entry_t      record;
  } word_t;

  // ring of sequenced records, with no collision bypass because the scan never
  // uses an entry read in the cycle it is written
  (* no_rw_check *)
  word_t            ring [DEPTH];
  word_t            ring_q;
  logic [AW:0]      write_pointer;
  logic [AW:0]      held;
  logic [AW:0]      read_pointer;

  always_ff @(posedge clk) begin
    if (ring_write) ring[write_pointer[AW-1:0]] <= ring_data;
    ring_q <= ring[read_pointer[AW-1:0]];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      held          <= '0;
    end else if (ring_write) begin
      write_pointer <= write_pointer + 1'b1;
      if (held != (AW+1)'(DEPTH)) held <= held + 1'b1;
    end
  end

  // request queue, one place per session
  // the pointers are compared rather than subtracted to keep the start path short
  logic             queued;
  logic             take;
  logic [REQ_W-1:0] head;
  logic [REQ_W-1:0] requests [16];
  logic [4:0]       request_in;
  logic [4:0]       request_out;

  assign queued    = request_in != request_out;
  assign req_ready = request_in != {~request_out[4], request_out[3:0]};
  assign head      = requests[request_out[3:0]];

  always_ff @(posedge clk) begin
    if (req_valid && req_ready)
      requests[request_in[3:0]] <= {req_session, req_first};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_in  <= '0;
      request_out <= '0;
    end else begin
      if (req_valid && req_ready) request_in  <= request_in + 1'b1;
      if (take)                   request_out <= request_out + 1'b1;
    end
  end

  // scan from the oldest held record towards the newest
  typedef enum logic [3:0] {
    IDLE, START, SCAN, LATCH, CHECK, FOLLOW, EMIT, TAIL, REFUSE
  } phase_e;

  phase_e      phase;
  logic [3:0]  session;
  logic [31:0] expected;
  logic [31:0] resume;
  logic        resume_here;
  logic        caught_up;
  logic        finish;
  logic [31:0] entry_sequence;
  logic        entry_mine;
  logic        entry_block;
  logic        followed;
  logic [2:0]  tail_high;
  word_t       entry;

  assign take           = phase == IDLE && queued;
  assign next_session   = session;
  assign lookup_session = phase == IDLE ? head[REQ_W-1 -: 4] : session;
  assign entry_sequence = entry.record.number;
  assign entry_mine     = !entry.second && entry.record.session == session;
  assign entry_block    = entry.record.kind == mce_pkg::REC_WALK_BLOCK;
  // ring_room is left out because the ring always has room once the scan has
  // caught up, and that keeps the ring compare off the path to the replay's end
  assign caught_up      = read_pointer == write_pointer && !ring_write_if_room;
  assign finish         = phase == SCAN && caught_up && expected >= next_number;
  assign finishing      = finish;

  // a write that would land on the record the scan has not passed yet waits
  // the scan is never more than the ring behind, so a pointer compare is enough
  // room is kept for two words, so the second word of a block never waits
  assign ring_room = phase == IDLE ||
                     (write_pointer != {~read_pointer[AW], read_pointer[AW-1:0]} &&
                      write_pointer + 1'b1 != {~read_pointer[AW], read_pointer[AW-1:0]});

  always_ff @(posedge clk) begin
    if (phase == LATCH) entry <= ring_q;
    else if (phase == EMIT && out_ready && followed) entry <= ring_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= IDLE;
      read_pointer <= '0;
      session      <= '0;
      expected     <= '0;
      resume       <= '0;
      resume_here  <= 1'b0;
      followed     <= 1'b0;
      tail_high    <= '0;
    end else begin
      case (phase)
        IDLE: if (queued) begin
          {session, expected} <= head;
          phase <= START;
        end

        // nothing older to send, so the scan starts at the newest record
        START: begin
          if (expected >= next_number) begin
            expected     <= next_number;
            read_pointer <= write_pointer;
          end else begin
            read_pointer <= write_pointer - held;
          end
          phase <= SCAN;
        end

        // a record stamped in this cycle is read on the next pass, so the
        // replay ends only in a cycle without a ring write
        SCAN: begin
          if (!caught_up) begin
            if (read_pointer != write_pointer) phase <= LATCH;
          end else if (expected < next_number) begin
            resume      <= next_number;
            resume_here <= 1'b0;
            phase       <= REFUSE;
          end else begin
            phase <= IDLE;
          end
        end

        // the ram output is slow, so the entry is registered before it is compared
        LATCH: phase <= CHECK;

        // a block due is sent only once its second word has been read, so both
        // halves leave back to back
        CHECK: begin
          if (entry_mine && entry_block && !followed && entry_sequence >= expected) begin
            read_pointer <= read_pointer + 1'b1;
            followed     <= 1'b1;
            phase        <= FOLLOW;
          end else if (entry_mine && entry_sequence == expected) begin
            phase <= EMIT;
          end else if (entry_mine && entry_sequence > expected) begin
            resume      <= entry_sequence;
            resume_here <= 1'b1;
            phase       <= REFUSE;
          end else begin
            read_pointer <= read_pointer + 1'b1;
            phase        <= SCAN;
          end
        end

        FOLLOW: if (read_pointer != write_pointer) phase <= CHECK;

        EMIT: if (out_ready) begin
          expected <= expected + 32'd1;
          if (followed) begin
            tail_high <= entry.spare[2:0];
            phase     <= TAIL;
          end else begin
            read_pointer <= read_pointer + 1'b1;
            phase        <= SCAN;
          end
        end

        TAIL: if (out_ready) begin
          followed     <= 1'b0;
          read_pointer <= read_pointer + 1'b1;
          phase        <= SCAN;
        end

        REFUSE: if (out_ready) begin
          expected <= resume;
          if (resume_here) phase <= EMIT;
          else             phase <= SCAN;
        end

        default: phase <= IDLE;
      endcase
    end
  end

  // a session replays from its request until the scan has caught up
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replaying <= '0;
    end else begin
      if (finish) replaying[session] <= 1'b0;
      if (req_valid && req_ready) replaying[req_session] <= 1'b1;
    end
  end

  // output record, an emitted entry is always of this session; the second half
  // of a block is raw order IDs and is passed on as read
  entry_t out_entry;

  always_comb begin
    out_entry = entry.record;
    if (phase != TAIL) out_entry.session = session;
    if (phase == REFUSE) begin
      out_entry.kind   = mce_pkg::REC_REJECT;
      out_entry.reason = mce_pkg::RJ_REPLAY_RANGE;
      out_entry.number = resume;
      out_entry.body   = {32'h0, expected};
    end
  end

  assign out_data = out_entry;

  assign out_valid = phase == EMIT || phase == TAIL || phase == REFUSE;
  assign out_tail  = phase == TAIL;
  assign out_extra = {tail_high, entry.spare};

endmodule
