// ============================================================================
// cluster_error_events.sv : core error events to APB toggles
// ============================================================================

module cluster_error_events #(
  parameter int EVENTS = 3
) (
  input  logic              clk,
  input  logic              core_reset_n,
  input  logic [EVENTS-1:0] event_pulse,
  output logic [EVENTS-1:0] event_toggle,
  output logic              events_blocked
);

  // Two flips inside one pclk sample would cancel, so a toggle is held for
  // at least this many core cycles, several pclk periods. Events in the
  // meantime merge into one further flip.
  localparam int SPACING = 64;

  logic       reset_delayed_n;
  logic [6:0] block_count;
  logic       pending [EVENTS];
  logic [6:0] spacing [EVENTS];

  // --------------------------------------------------------------------------
  // Reset window
  // --------------------------------------------------------------------------
  // The core reset returns every toggle to zero, which the APB side must
  // not read as an event. The blocking flag rises one cycle before the
  // toggles clear and stays up long enough to be sampled in pclk. Events
  // in that window wait and flip their toggle after it.
  always_ff @(posedge clk) begin
    reset_delayed_n <= core_reset_n;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      events_blocked <= 1'b1;
      block_count    <= 7'(SPACING);
    end else if (block_count != 7'd0) begin
      block_count <= block_count - 7'd1;
    end else begin
      events_blocked <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Toggles
  // --------------------------------------------------------------------------
  for (genvar e = 0; e < EVENTS; e++) begin : g_event
    always_ff @(posedge clk) begin
      if (!reset_delayed_n) begin
        event_toggle[e] <= 1'b0;
        pending[e]      <= 1'b0;
        spacing[e]      <= '0;
      end else if ((spacing[e] == 7'd0) && !events_blocked && (event_pulse[e] || pending[e])) begin
        event_toggle[e] <= !event_toggle[e];
        pending[e]      <= 1'b0;
        spacing[e]      <= 7'(SPACING);
      end else begin
        if (spacing[e] != 7'd0) begin
          spacing[e] <= spacing[e] - 7'd1;
        end
        if (event_pulse[e]) begin
          pending[e] <= 1'b1;
        end
      end
    end
  end

endmodule
