// ============================================================================
// cluster_merge_bf16.sv : normalize and round the product to BF16
// ============================================================================

module cluster_merge_bf16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid_in,
  input  logic [50:0] product,
  input  logic        negative,
  input  logic [3:0]  block_exponent,
  input  logic [7:0]  exponent_base,
  input  logic        force_zero,
  output logic        valid_out,
  output logic [15:0] result
);

  logic valid_coarse;
  logic valid_fine;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_coarse <= 1'b0;
      valid_fine   <= 1'b0;
      valid_out    <= 1'b0;
    end else begin
      valid_coarse <= valid_in;
      valid_fine   <= valid_coarse;
      valid_out    <= valid_fine;
    end
  end

  // ==========================================================================
  // Coarse normalization
  // ==========================================================================

  // A nonzero magnitude times a reciprocal above 2^24 has its leading one at
  // bit 24 or higher, so a left shift of at most 26 places it at bit 50.
  logic [50:0] coarse_next;
  logic [2:0]  coarse_shift_next;

  always_comb begin
    coarse_next       = product;
    coarse_shift_next = '0;
    if (coarse_next[50:35] == '0) begin
      coarse_next          = coarse_next << 16;
      coarse_shift_next[2] = 1'b1;
    end
    if (coarse_next[50:43] == '0) begin
      coarse_next          = coarse_next << 8;
      coarse_shift_next[1] = 1'b1;
    end
    if (coarse_next[50:47] == '0) begin
      coarse_next          = coarse_next << 4;
      coarse_shift_next[0] = 1'b1;
    end
  end

  logic [50:0] coarse;
  logic [2:0]  coarse_shift;
  logic        coarse_zero;
  logic        coarse_negative;
  logic [3:0]  coarse_block_exponent;

  always_ff @(posedge clk) begin
    if (valid_in) begin
      coarse                <= coarse_next;
      coarse_shift          <= coarse_shift_next;
      coarse_zero           <= (product == '0) || force_zero;
      coarse_negative       <= negative;
      coarse_block_exponent <= block_exponent;
    end
  end

  // ==========================================================================
  // Fine normalization and rounding decision
  // ==========================================================================

  logic [50:0] fine_next;
  logic [1:0]  fine_shift_next;
  logic [4:0]  leading_zeros;
  logic        round_up_next;
  logic [7:0]  exponent_next;

  always_comb begin
    fine_next       = coarse;
    fine_shift_next = '0;
    if (fine_next[50:49] == '0) begin
      fine_next          = fine_next << 2;
      fine_shift_next[1] = 1'b1;
    end
    if (!fine_next[50]) begin
      fine_next          = fine_next << 1;
      fine_shift_next[0] = 1'b1;
    end
  end

  assign leading_zeros = {coarse_shift[2], coarse_shift[1], coarse_shift[0],
                          fine_shift_next};

  // nearest, ties to even
  assign round_up_next = fine_next[42] && ((fine_next[41:0] != '0) || fine_next[43]);

  assign exponent_next = exponent_base + {4'd0, coarse_block_exponent}
                       - {3'd0, leading_zeros};

  logic [14:0] fine;
  logic        fine_round_up;
  logic        fine_zero;
  logic        fine_negative;

  always_ff @(posedge clk) begin
    if (valid_coarse) begin
      fine          <= {exponent_next, fine_next[49:43]};
      fine_round_up <= round_up_next;
      fine_zero     <= coarse_zero;
      fine_negative <= coarse_negative;
    end
  end

  // ==========================================================================
  // Rounding and packing
  // ==========================================================================

  // A carry out of the fraction lands in the exponent field, as it must.
  logic [14:0] rounded;

  assign rounded = fine + {14'd0, fine_round_up};

  always_ff @(posedge clk) begin
    if (valid_fine) begin
      result <= fine_zero ? 16'h0000 : {fine_negative, rounded};
    end
  end

endmodule
