// ============================================================================
// cluster_error_events.sv : core error events to APB requests
// ============================================================================

module cluster_error_events #(
  parameter int EVENTS = 3
) (
  input  logic              clk,
  input  logic              core_reset_n,
  input  logic              apb_running,
  input  logic [EVENTS-1:0] event_pulse,
  output logic [EVENTS-1:0] event_request,
  input  logic [EVENTS-1:0] event_acknowledge
);

  logic              crossing_reset;
  logic [EVENTS-1:0] acknowledge_seen;
  logic [EVENTS-1:0] pending;

  // --------------------------------------------------------------------------
  // Acknowledge synchronizers
  // --------------------------------------------------------------------------
  for (genvar e = 0; e < EVENTS; e++) begin : g_sync
    sync_2ff u_acknowledge_sync (
      .clk      (clk),
      .data_in  (event_acknowledge[e]),
      .data_out (acknowledge_seen[e])
    );
  end

  // --------------------------------------------------------------------------
  // Four-phase requests
  // --------------------------------------------------------------------------
  // ERROR is kept through a core reset, so the requests are cleared only
  // while the APB side is in reset as well, as at power-up. A request that
  // falls is never read as an event, so the clear needs no order against
  // the APB reset. Events while a request is out wait and raise the next.
  assign crossing_reset = !core_reset_n && !apb_running;

  for (genvar e = 0; e < EVENTS; e++) begin : g_event
    always_ff @(posedge clk) begin
      if (crossing_reset) begin
        event_request[e] <= 1'b0;
        pending[e]       <= 1'b0;
      end else if (event_request[e]) begin
        if (acknowledge_seen[e]) begin
          event_request[e] <= 1'b0;
        end
        if (event_pulse[e]) begin
          pending[e] <= 1'b1;
        end
      end else if (!acknowledge_seen[e] && (event_pulse[e] || pending[e])) begin
        event_request[e] <= 1'b1;
        pending[e]       <= 1'b0;
      end else if (event_pulse[e]) begin
        pending[e] <= 1'b1;
      end
    end
  end

endmodule
