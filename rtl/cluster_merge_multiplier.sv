// ============================================================================
// cluster_merge_multiplier.sv : two-stage magnitude by reciprocal product
// ============================================================================

module cluster_merge_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid_in,
  input  logic [25:0] magnitude,
  input  logic [25:0] reciprocal,
  output logic        valid_out,
  output logic [50:0] product
);

  logic        valid_partial;
  logic [34:0] partial_low;
  logic [34:0] partial_middle;
  logic [33:0] partial_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_partial <= 1'b0;
      valid_out     <= 1'b0;
    end else begin
      valid_partial <= valid_in;
      valid_out     <= valid_partial;
    end
  end

  // ==========================================================================
  // Partial products
  // ==========================================================================

  // reciprocal split 9, 9 and 8 bits
  always_ff @(posedge clk) begin
    if (valid_in) begin
      partial_low    <= {9'd0, magnitude} * {26'd0, reciprocal[8:0]};
      partial_middle <= {9'd0, magnitude} * {26'd0, reciprocal[17:9]};
      partial_high   <= {8'd0, magnitude} * {26'd0, reciprocal[25:18]};
    end
  end

  // ==========================================================================
  // Final sum
  // ==========================================================================

  // Both factors are at most 2^25, so the product fits in 51 bits and the
  // carries out of bit 50 are always zero.
  always_ff @(posedge clk) begin
    if (valid_partial) begin
      product <= 51'(partial_low)
               + (51'(partial_middle) << 9)
               + (51'(partial_high) << 18);
    end
  end

endmodule
