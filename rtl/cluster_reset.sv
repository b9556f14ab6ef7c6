// ============================================================================
// cluster_reset.sv : reset synchronizers and core reset extension
// ============================================================================

module cluster_reset (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  input  logic scan_mode,
  output logic core_reset_n,
  output logic apb_reset_n
);

  localparam int EXTENSION = 16;

  logic       core_sync_reset_n;
  logic [3:0] extension_count;
  logic       extension_done;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------
  reset_sync u_core_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_sync_reset_n)
  );

  reset_sync u_apb_sync (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .scan_mode   (scan_mode),
    .reset_out_n (apb_reset_n)
  );

  // --------------------------------------------------------------------------
  // Core reset extension
  // --------------------------------------------------------------------------
  // The core reset stays asserted for 16 cycles after its synchronized
  // release, so every clock gate is held open long enough to clear the
  // deepest control pipeline.
  always_ff @(posedge clk) begin
    if (!core_sync_reset_n) begin
      extension_count <= '0;
      extension_done  <= 1'b0;
    end else if (!extension_done) begin
      extension_count <= extension_count + 4'd1;
      extension_done  <= (extension_count == 4'(EXTENSION - 1));
    end
  end

  // scan bypass
  assign core_reset_n = scan_mode ? rst_n : (core_sync_reset_n & extension_done);

endmodule
