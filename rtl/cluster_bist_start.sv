// ============================================================================
// cluster_bist_start.sv : core decision on an MBIST start request
// ============================================================================

module cluster_bist_start (
  input  logic clk,
  input  logic core_reset_n,
  input  logic apb_running,

  // handshake
  input  logic bist_request,
  output logic bist_acknowledge,
  output logic bist_refused,

  // cluster state
  input  logic cluster_quiet,
  output logic port_hold,
  output logic bist_clock,
  output logic bist_active,
  output logic bist_done_status,

  // controller
  output logic mbist_start,
  input  logic mbist_busy,
  input  logic mbist_done
);

  // The ready outputs fall one cycle after the hold, and a beat taken in
  // that cycle needs two more to reach the state the quiet flag sees.
  localparam int DRAIN_CYCLES = 6;
  // Partition gates open two cycles after clock_on.
  localparam int WAKE_CYCLES  = 3;
  // busy and done of the controller answer the start one cycle later
  localparam int SETTLE       = 4;

  localparam logic [1:0] STATE_IDLE   = 2'd0;
  localparam logic [1:0] STATE_DRAIN  = 2'd1;
  localparam logic [1:0] STATE_WAKE   = 2'd2;
  localparam logic [1:0] STATE_ANSWER = 2'd3;

  logic       request_seen;
  logic [1:0] state;
  logic [2:0] count;
  logic [2:0] settle;
  logic       withdrawn;

  // --------------------------------------------------------------------------
  // Request synchronizer
  // --------------------------------------------------------------------------
  sync_2ff u_request_sync (
    .clk      (clk),
    .data_in  (bist_request),
    .data_out (request_seen)
  );

  assign withdrawn = !request_seen || !apb_running;

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------
  // A request seen in reset is answered at once as refused, so the APB
  // write never waits on a core that is held in reset. The APB side reads
  // the refusal raw once it sees the acknowledge, so an answer already
  // given keeps its refusal until the acknowledge falls.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      state            <= request_seen ? STATE_ANSWER : STATE_IDLE;
      bist_acknowledge <= request_seen;
      count            <= '0;
      mbist_start      <= 1'b0;
      if (!bist_acknowledge) begin
        bist_refused <= 1'b1;
      end
    end else begin
      mbist_start <= 1'b0;
      case (state)
        STATE_IDLE: begin
          count <= '0;
          if (request_seen && apb_running) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          count <= count + 3'd1;
          if (withdrawn) begin
            state <= STATE_IDLE;
          end else if (count == 3'(DRAIN_CYCLES - 1)) begin
            count <= '0;
            if (cluster_quiet && !bist_active) begin
              state <= STATE_WAKE;
            end else begin
              state            <= STATE_ANSWER;
              bist_acknowledge <= 1'b1;
              bist_refused     <= 1'b1;
            end
          end
        end
        STATE_WAKE: begin
          count <= count + 3'd1;
          if (withdrawn) begin
            state <= STATE_IDLE;
          end else if (count == 3'(WAKE_CYCLES - 1)) begin
            state            <= STATE_ANSWER;
            bist_acknowledge <= 1'b1;
            bist_refused     <= 1'b0;
            mbist_start      <= 1'b1;
          end
        end
        default: begin
          if (!request_seen) begin
            state            <= STATE_IDLE;
            bist_acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Test in progress
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      bist_active      <= 1'b0;
      settle           <= '0;
      bist_done_status <= 1'b0;
    end else begin
      bist_done_status <= mbist_done;
      if (mbist_start) begin
        bist_active <= 1'b1;
        settle      <= 3'(SETTLE);
      end else if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end else if (mbist_done && !mbist_busy) begin
        bist_active <= 1'b0;
      end
    end
  end

  assign port_hold  = (state == STATE_DRAIN) | (state == STATE_WAKE) | bist_active;
  assign bist_clock = (state == STATE_WAKE) | bist_active;

`ifndef SYNTHESIS
  // Checks start at the first reset, so random power-up state is not judged.
  // The APB side samples the refusal without a synchronizer once it sees
  // the acknowledge, so the refusal must hold while the acknowledge is high.
  logic checks_enabled;
  logic acknowledge_previous;
  logic refused_previous;

  initial begin
    checks_enabled = 1'b0;
  end

  always @(posedge clk) begin
    if (!core_reset_n) begin
      checks_enabled <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    acknowledge_previous <= bist_acknowledge;
    refused_previous     <= bist_refused;
  end

  always_ff @(posedge clk) begin
    if (checks_enabled && acknowledge_previous && bist_acknowledge) begin
      assert (bist_refused === refused_previous)
        else $error("MBIST refusal changed while its acknowledge was high");
    end
  end
`endif

endmodule
