// ============================================================================
// attn_port_checks.sv : protocol assertions on attn_cluster ports
// ============================================================================

module attn_port_checks #(
  parameter int APB_WAIT_LIMIT = 5000
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         fill_ready,
  input  logic         query_ready,
  input  logic         out_valid,
  input  logic         out_ready,
  input  logic [255:0] out_data,
  input  logic         out_last,
  input  logic         out_error,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pready,
  input  logic         apb_pslverr,
  output logic         failed
);

  timeunit 1ns;
  timeprecision 1ps;

  bit core_reset_seen;
  bit core_released;
  bit apb_reset_seen;
  bit apb_released;
  int apb_wait;

  initial begin
    failed          = 1'b0;
    core_reset_seen = 1'b0;
    core_released   = 1'b0;
    apb_reset_seen  = 1'b0;
    apb_released    = 1'b0;
    apb_wait        = 0;
  end

  task automatic violation(string message);
    $display("port check at %0.3f ns: %s", $realtime / 1ns, message);
    failed = 1'b1;
  endtask

  // ==========================================================================
  // Output stream held while stalled
  // ==========================================================================

  property out_held;
    @(posedge clk) disable iff (!rst_n)
      (out_valid && !out_ready) |=> (out_valid && $stable(out_data) && $stable(out_last) && $stable(out_error));
  endproperty

  assert property (out_held)
    else violation("out_valid, out_data, out_last or out_error changed while out_ready was low");

  // ==========================================================================
  // Core domain reset
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      core_reset_seen <= 1'b1;
    end
    if (rst_n === 1'b1 && core_reset_seen) begin
      core_released <= 1'b1;
    end
  end

  // ready and valid low from the first edge after assertion
  always @(posedge clk) begin
    if (rst_n === 1'b0 && core_reset_seen) begin
      if (fill_ready !== 1'b0 || query_ready !== 1'b0 || out_valid !== 1'b0) begin
        violation($sformatf("ready or valid not low during rst_n (fill_ready %b query_ready %b out_valid %b)",
                            fill_ready, query_ready, out_valid));
      end
    end
  end

  // no unknown handshake after release
  always @(posedge clk) begin
    if (core_released) begin
      if ($isunknown({fill_ready, query_ready, out_valid})) begin
        violation($sformatf("unknown handshake after rst_n release (fill_ready %b query_ready %b out_valid %b)",
                            fill_ready, query_ready, out_valid));
      end
      if (out_valid === 1'b1 && $isunknown({out_data, out_last, out_error})) begin
        violation("unknown output beat while out_valid is high");
      end
    end
  end

  // ==========================================================================
  // APB domain reset and ready bound
  // ==========================================================================

  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      apb_reset_seen <= 1'b1;
    end
    if (presetn === 1'b1 && apb_reset_seen) begin
      apb_released <= 1'b1;
    end
  end

  always @(posedge pclk) begin
    if (presetn === 1'b0 && apb_reset_seen && apb_pready !== 1'b0) begin
      violation($sformatf("apb_pready is %b while presetn is asserted", apb_pready));
    end

    if (apb_released && apb_psel === 1'b1 && apb_penable === 1'b1) begin
      if ($isunknown(apb_pready)) begin
        violation("apb_pready unknown in an access phase");
      end
      if (apb_pready === 1'b1 && $isunknown(apb_pslverr)) begin
        violation("apb_pslverr unknown while apb_pready is high");
      end
    end

    if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready !== 1'b1) begin
      apb_wait <= apb_wait + 1;
      if (apb_wait == APB_WAIT_LIMIT) begin
        violation($sformatf("apb_pready still low after %0d pclk cycles of an access phase", APB_WAIT_LIMIT));
      end
    end else begin
      apb_wait <= 0;
    end
  end

endmodule
