// ============================================================================
// segment_score.sv : scale multiply and saturation, one lane per cycle
// ============================================================================

// One multiplier serves every lane. A group's dot products are held at the
// end of their last word and leave one lane per cycle, LANES of the eight
// cycles that the next group takes.
module segment_score #(
  parameter int LANES     = 4,
  parameter int LANE_BITS = (LANES > 2) ? 2 : 1
) (
  input  logic                    clk,
  input  logic                    reset_n,

  // scale of each launched walk
  input  logic                    launch,
  input  logic [15:0]             launch_scale,

  // dot products of a group
  input  logic                    load,
  input  logic [LANES-1:0][32:0]  dot,
  input  logic [LANES-1:0]        unmasked,
  input  logic                    first_group,
  input  logic                    last_group,

  // scores
  output logic                    score_valid,
  output logic [15:0]             score,
  output logic [LANE_BITS-1:0]    score_lane,
  output logic                    score_unmasked,
  output logic                    score_first_group,
  output logic                    score_last_group,
  output logic                    busy
);

  localparam logic [LANE_BITS-1:0] LAST_LANE = LANE_BITS'(LANES - 1);

  // ==========================================================================
  // Scale queue
  // ==========================================================================

  // A walk can launch while the last group of the one before is still in
  // the lanes, so scales wait here in walk order. Two entries are enough,
  // because the walk after next cannot launch before that group has left.
  // Each entry holds the scale as nine radix-4 digits (-2 to 2), each as a
  // one, a two and a negate flag.
  logic [1:0][26:0] scale_entry;
  logic [1:0]       scale_count;
  logic             scale_pop;
  logic [26:0]      launch_digits;

  always_comb begin
    logic [18:0] padded;
    padded = {2'b00, launch_scale, 1'b0};
    for (int row = 0; row < 9; row++) begin
      logic [2:0] digit;
      digit                 = padded[2*row +: 3];
      launch_digits[row]    = digit[1] ^ digit[0];
      launch_digits[9+row]  = (digit == 3'b100) || (digit == 3'b011);
      launch_digits[18+row] = digit[2];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scale_count <= 2'd0;
    end else begin
      scale_count <= scale_count + 2'(launch) - 2'(scale_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (scale_pop) begin
      scale_entry[0] <= (launch && scale_count == 2'd1) ? launch_digits : scale_entry[1];
      if (launch && scale_count == 2'd2) begin
        scale_entry[1] <= launch_digits;
      end
    end else if (launch) begin
      scale_entry[scale_count[0]] <= launch_digits;
    end
  end

  // ==========================================================================
  // Hold registers
  // ==========================================================================

  logic [LANES-1:0][32:0] hold;
  logic [LANES-1:0]       hold_unmasked;
  logic                   hold_first_group;
  logic                   hold_last_group;
  logic                   hold_valid;
  logic [LANE_BITS-1:0]   hold_lane;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_valid <= 1'b0;
    end else if (load) begin
      hold_valid <= 1'b1;
    end else if (hold_valid && hold_lane == LAST_LANE) begin
      hold_valid <= 1'b0;
    end
  end

  // lanes leave from the head
  always_ff @(posedge clk) begin
    if (load) begin
      hold             <= dot;
      hold_unmasked    <= unmasked;
      hold_first_group <= first_group;
      hold_last_group  <= last_group;
      hold_lane        <= '0;
    end else if (hold_valid) begin
      for (int lane = 0; lane < LANES - 1; lane++) begin
        hold[lane]          <= hold[lane+1];
        hold_unmasked[lane] <= hold_unmasked[lane+1];
      end
      hold_lane <= hold_lane + LANE_BITS'(1);
    end
  end

  assign scale_pop = hold_valid && hold_last_group && (hold_lane == LAST_LANE);

  // ==========================================================================
  // Partial products (M1)
  // ==========================================================================

  // Each digit selects 0, d or 2d. A negative digit enters as ones'
  // complement, and its missing one is put in the free low bit of the next
  // partial product. The tree stops at three operands to split the adds
  // evenly between M1 and M2.
  logic [8:0][48:0] partial_products;
  logic [2:0][48:0] tree_reduced;

  always_comb begin
    logic [8:0] one;
    logic [8:0] two;
    logic [8:0] negative;

    one      = scale_entry[0][8:0];
    two      = scale_entry[0][17:9];
    negative = scale_entry[0][26:18];
    for (int row = 0; row < 9; row++) begin
      logic [33:0] magnitude;
      logic [33:0] selected;

      magnitude = ({34{one[row]}} & 34'($signed(hold[0]))) | ({34{two[row]}} & {hold[0], 1'b0});
      selected  = {34{negative[row]}} ^ magnitude;

      partial_products[row] = 49'($signed(selected)) << (2 * row);
      if (row > 0) begin
        partial_products[row][2*row-2] = negative[row-1];
      end
    end
  end

  segment_carry_save_tree #(
    .WIDTH   (49),
    .COUNT   (9),
    .OUTPUTS (3)
  ) u_tree (
    .operands (partial_products),
    .reduced  (tree_reduced)
  );

  logic [2:0][48:0]     product_terms;
  logic                 product_valid;
  logic [LANE_BITS-1:0] product_lane;
  logic                 product_unmasked;
  logic                 product_first_group;
  logic                 product_last_group;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= hold_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_valid) begin
      product_terms       <= tree_reduced;
      product_lane        <= hold_lane;
      product_unmasked    <= hold_unmasked[0];
      product_first_group <= hold_first_group;
      product_last_group  <= hold_last_group;
    end
  end

  // ==========================================================================
  // Final add and saturation (M2)
  // ==========================================================================

  // bits 15 to 0 only carry into the rest
  logic [32:0] product;

  assign product = 33'((product_terms[0] + product_terms[1] + product_terms[2]) >> 16);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= product_valid;
    end
  end

  // saturate unless bits 32 to 15 of the shifted product agree
  always_ff @(posedge clk) begin
    if (product_valid) begin
      if (product[32:15] == {18{product[32]}}) begin
        score <= product[15:0];
      end else begin
        score <= product[32] ? 16'h8000 : 16'h7fff;
      end
      score_lane        <= product_lane;
      score_unmasked    <= product_unmasked;
      score_first_group <= product_first_group;
      score_last_group  <= product_last_group;
    end
  end

  assign busy = hold_valid || product_valid || score_valid;

`ifndef SYNTHESIS
  // Checks start at the first reset, so random power-up state is not judged.
  logic checks_enabled;

  initial begin
    checks_enabled = 1'b0;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      checks_enabled <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_enabled && reset_n) begin
      assert (!(load && hold_valid && hold_lane != LAST_LANE))
        else $error("group dot products arrived before the last one left");
      assert (!(launch && !scale_pop && scale_count == 2'd2))
        else $error("scale queue overflow");
      assert (!(hold_valid && scale_count == 2'd0))
        else $error("group multiplied without a scale");
    end
  end
`endif

endmodule
