// ============================================================================
// segment_lane.sv : FP8 dot product of one gather lane
// ============================================================================

module segment_lane (
  input  logic        clk,

  // lane input register (G6)
  input  logic        input_load,
  input  logic [63:0] key_data,
  input  logic [63:0] query_word,

  // stage loads
  input  logic        product_load,
  input  logic        tree_load,
  input  logic        accumulate,
  input  logic        accumulate_first,
  output logic [32:0] dot
);

  // sign, exponent (NaN and subnormal read as 1) and mantissa (NaN reads 0)
  function automatic logic [8:0] decode(input logic [7:0] code);
    logic       not_a_number;
    logic       normal;
    not_a_number = (code[6:3] == 4'hf) && (code[2:0] == 3'h7);
    normal       = code[6:3] != 4'h0;
    decode[8]    = code[7];
    decode[7:4]  = (normal && !not_a_number) ? code[6:3] : 4'd1;
    decode[3:0]  = not_a_number ? 4'd0 : {normal, code[2:0]};
  endfunction

  // ==========================================================================
  // Lane input register (G6)
  // ==========================================================================

  logic [63:0] key_word;

  always_ff @(posedge clk) begin
    if (input_load) begin
      key_word <= key_data;
    end
  end

  // ==========================================================================
  // Products (L1)
  // ==========================================================================

  // The product m_q x m_k x 2^(e_q+e_k-2) is shifted by the low two exponent
  // bits here and by the rest in L2, which balances the two stages.
  logic [7:0][10:0] product_fine;
  logic [7:0][2:0]  product_coarse;
  logic [7:0]       product_sign;

  always_ff @(posedge clk) begin
    if (product_load) begin
      for (int element = 0; element < 8; element++) begin
        logic [8:0] query_code;
        logic [8:0] key_code;
        logic [7:0] mantissa_product;
        logic [4:0] exponent_sum;

        query_code       = decode(query_word[8*element +: 8]);
        key_code         = decode(key_word[8*element +: 8]);
        mantissa_product = query_code[3:0] * key_code[3:0];
        exponent_sum     = 5'(query_code[7:4]) + 5'(key_code[7:4]) - 5'd2;

        product_fine[element]   <= 11'(mantissa_product) << exponent_sum[1:0];
        product_coarse[element] <= exponent_sum[4:2];
        product_sign[element]   <= query_code[8] ^ key_code[8];
      end
    end
  end

  // ==========================================================================
  // Alignment and adder tree (L2)
  // ==========================================================================

  // Negative products enter as ones' complement with the sign bit inverted,
  // so no operand needs sign extension. The ninth operand holds the count
  // of negative products, which completes the negation, and the constant
  // -8 x 2^26 that undoes the inverted sign bits.
  localparam logic [32:0] SIGN_BIAS = 33'(-(8 * (1 << 26)));

  logic [8:0][32:0] tree_operands;
  logic [32:0]      tree_sum;
  logic [32:0]      tree_carry;

  always_comb begin
    for (int element = 0; element < 8; element++) begin
      logic [25:0] magnitude;

      magnitude = 26'((36'(product_fine[element]) << {product_coarse[element], 2'b00}) >> 10);

      tree_operands[element] = 33'({!product_sign[element], {26{product_sign[element]}} ^ magnitude});
    end
    tree_operands[8] = SIGN_BIAS | 33'($countones(product_sign));
  end

  segment_carry_save_tree #(
    .WIDTH (33),
    .COUNT (9)
  ) u_tree (
    .operands (tree_operands),
    .reduced  ({tree_carry, tree_sum})
  );

  logic [32:0] partial_sum;
  logic [32:0] partial_carry;

  always_ff @(posedge clk) begin
    if (tree_load) begin
      partial_sum   <= tree_sum;
      partial_carry <= tree_carry;
    end
  end

  // ==========================================================================
  // Accumulation over eight words (L3)
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (accumulate) begin
      dot <= (accumulate_first ? 33'd0 : dot) + partial_sum + partial_carry;
    end
  end

endmodule
