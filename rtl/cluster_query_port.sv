// ============================================================================
// cluster_query_port.sv : query stream port, framing and query order
// ============================================================================

module cluster_query_port (
  input  logic         clk,
  input  logic         core_reset_n,

  // query pins
  input  logic         query_valid,
  output logic         query_ready,
  input  logic [255:0] query_data,
  input  logic         query_last,

  // holds
  input  logic         port_hold,
  input  logic         commit_waiting,

  // query order
  input  logic [7:0]   query_started,
  output logic [7:0]   query_allocated,
  output logic         head_void,

  // beat to the query buffer
  output logic         beat_valid,
  output logic         beat_second,
  output logic         beat_void,
  output logic [5:0]   beat_index,
  output logic [255:0] beat_data,
  input  logic         beat_done,

  // status
  output logic         port_busy,
  output logic         query_error
);

  localparam int CAPACITY = 64;

  logic         ready_q;
  logic         accept;
  logic         held;
  logic         fresh;
  logic         last_q;
  logic         expect_second;
  logic         allocate;
  logic         discard;
  logic         make_void;
  logic         framing_error;
  logic [7:0]   outstanding;
  logic         room;
  logic [63:0]  void_flags;

  // --------------------------------------------------------------------------
  // Pin register
  // --------------------------------------------------------------------------
  // The beat stays in the pin register until both of its rows are written.
  assign query_ready = ready_q & core_reset_n;
  assign accept      = query_valid & query_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data <= query_data;
      last_q    <= query_last;
    end
  end

  // --------------------------------------------------------------------------
  // Framing and allocation
  // --------------------------------------------------------------------------
  // A query takes its index when its first beat is classified, in the cycle
  // after the beat was taken, so the index order is the acceptance order of
  // first beats. A query broken at its second beat keeps its index as a void
  // entry, which the scheduler skips.
  assign allocate      = fresh & !expect_second & !last_q;
  assign discard       = fresh & !expect_second & last_q;
  assign make_void     = fresh & expect_second & !last_q;
  assign framing_error = discard | make_void;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      held            <= 1'b0;
      fresh           <= 1'b0;
      expect_second   <= 1'b0;
      query_allocated <= '0;
      beat_index      <= '0;
      beat_second     <= 1'b0;
      beat_void       <= 1'b0;
      void_flags      <= '0;
    end else begin
      fresh <= accept;

      if (accept) begin
        held <= 1'b1;
      end else if (discard || beat_done) begin
        held <= 1'b0;
      end

      if (allocate) begin
        query_allocated                  <= query_allocated + 8'd1;
        beat_index                       <= query_allocated[5:0];
        beat_second                      <= 1'b0;
        beat_void                        <= 1'b0;
        void_flags[query_allocated[5:0]] <= 1'b0;
        expect_second                    <= 1'b1;
      end

      if (fresh && expect_second) begin
        beat_second   <= 1'b1;
        beat_void     <= !last_q;
        expect_second <= 1'b0;
      end

      if (make_void) begin
        void_flags[beat_index] <= 1'b1;
      end
    end
  end

  assign beat_valid  = held & !fresh;
  assign query_error = framing_error;
  assign head_void   = void_flags[query_started[5:0]];

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------
  // Only a first beat needs a free index, and only a first beat is held by
  // a waiting commit, so a half query always completes.
  assign outstanding = query_allocated - query_started;
  assign room        = outstanding < 8'(CAPACITY);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= !accept
               & !(held & !beat_done)
               & !port_hold
               & (expect_second | (room & !commit_waiting));
    end
  end

  assign port_busy = held | expect_second;

endmodule
