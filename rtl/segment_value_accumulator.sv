// ============================================================================
// segment_value_accumulator.sv : weighted values into eight scaled blocks
// ============================================================================

module segment_value_accumulator #(
  parameter int LANES     = 4,
  parameter int LANE_BITS = (LANES > 2) ? 2 : 1
) (
  input  logic                        clk,
  input  logic                        reset_n,

  // weights of the newest group, taken when its first word is reordered
  input  logic [LANES-1:0][15:0]      weight,
  input  logic                        weight_write,
  input  logic [LANE_BITS-1:0]        weight_write_lane,
  input  logic                        group_advance,

  // lane values and the state that travels with them
  input  logic                        lane_valid,
  input  logic [2:0]                  lane_word,
  input  logic                        lane_first_group,
  input  logic                        lane_last_group,
  input  logic [4:0]                  lane_rescale,
  input  logic [LANES-1:0][63:0]      lane_data,

  // block exponents of the tile
  input  logic [7:0][3:0]             block_exponent,

  // mantissas, block b dimension i
  output logic [7:0][7:0][23:0]       accumulator,
  output logic                        result_load,
  output logic                        busy
);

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
  // Weights of the group in the product stage
  // ==========================================================================

  // Each product takes two radix-4 digits of the mantissa, so three times
  // the weight is formed once per group.
  logic [LANES-1:0][15:0] active_weight;
  logic [LANES-1:0][16:0] active_triple;
  logic [LANES-1:0][17:0] active_single;
  logic [LANES-1:0][17:0] active_double;

  always_ff @(posedge clk) begin
    if (group_advance) begin
      for (int lane = 0; lane < LANES; lane++) begin
        active_weight[lane] <= weight[lane];
        active_triple[lane] <= 17'(weight[lane]) + 17'({weight[lane], 1'b0});
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      active_single[lane] = 18'(active_weight[lane]);
      active_double[lane] = 18'({active_weight[lane], 1'b0});
    end
  end

  // ==========================================================================
  // Products of weight and value (P1)
  // ==========================================================================

  // The term is floor(w x m / 2^(x_b - e + 5)). The five low product bits
  // never survive, and w x m stays below 2^19, so bits 18 to 5 are kept.
  logic [LANES-1:0][7:0][13:0] product_magnitude;
  logic [LANES-1:0][7:0][3:0]  product_shift;
  logic [LANES-1:0][7:0]       product_sign;
  logic                        product_valid;
  logic [2:0]                  product_word;
  logic                        product_first_group;
  logic                        product_last_group;
  logic [4:0]                  product_rescale;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int element = 0; element < 8; element++) begin
          logic [8:0]  value_code;
          logic [3:0]  block_scale;
          logic [17:0] low_digit;
          logic [17:0] high_digit;

          value_code  = decode(lane_data[lane][8*element +: 8]);
          block_scale = block_exponent[lane_word];
          low_digit   = ({18{value_code[1:0] == 2'd1}} & active_single[lane])
                      | ({18{value_code[1:0] == 2'd2}} & active_double[lane])
                      | ({18{value_code[1:0] == 2'd3}} & 18'(active_triple[lane]));
          high_digit  = ({18{value_code[3:2] == 2'd1}} & active_single[lane])
                      | ({18{value_code[3:2] == 2'd2}} & active_double[lane])
                      | ({18{value_code[3:2] == 2'd3}} & 18'(active_triple[lane]));

          product_magnitude[lane][element] <= 14'((20'(low_digit) + {high_digit, 2'b00}) >> 5);
          product_shift[lane][element]     <= block_scale - value_code[7:4];
          product_sign[lane][element]      <= value_code[8];
        end
      end
      product_word        <= lane_word;
      product_first_group <= lane_first_group;
      product_last_group  <= lane_last_group;
      product_rescale     <= lane_rescale;
    end
  end

  // ==========================================================================
  // Lane sum (P2)
  // ==========================================================================

  // Negative terms enter as ones' complement with the sign bit inverted.
  // The last operand holds their count and the constant that undoes the
  // inverted sign bits, as in the lanes. The lane sum stays below 2^16.
  localparam logic [16:0] SIGN_BIAS = 17'(-(LANES * (1 << 14)));

  logic [7:0][16:0] term_total;

  for (genvar element = 0; element < 8; element++) begin : gen_dimension
    logic [LANES:0][16:0] operands;
    logic [1:0][16:0]     reduced;

    always_comb begin
      logic [LANE_BITS:0] negatives;
      negatives = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        logic        negative;
        logic [13:0] term;
        negative       = product_sign[lane][element];
        term           = product_magnitude[lane][element] >> product_shift[lane][element];
        operands[lane] = 17'({!negative, {14{negative}} ^ term});
        negatives      = negatives + (LANE_BITS+1)'(negative);
      end
      operands[LANES] = SIGN_BIAS | 17'(negatives);
    end

    segment_carry_save_tree #(
      .WIDTH (17),
      .COUNT (LANES + 1)
    ) u_tree (
      .operands (operands),
      .reduced  (reduced)
    );

    assign term_total[element] = reduced[0] + reduced[1];
  end

  logic [7:0][16:0] update_total;
  logic             update_valid;
  logic [2:0]       update_word;
  logic             update_first_group;
  logic             update_last_group;
  logic [4:0]       update_rescale;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      update_total       <= term_total;
      update_word        <= product_word;
      update_first_group <= product_first_group;
      update_last_group  <= product_last_group;
      update_rescale     <= product_rescale;
    end
  end

  // ==========================================================================
  // Block update (P3)
  // ==========================================================================

  // The block is shifted by the dM of its own group, one shifter for each
  // dimension, and the first group of a walk overwrites it.
  always_ff @(posedge clk) begin
    if (update_valid) begin
      for (int element = 0; element < 8; element++) begin
        logic [23:0] previous;
        previous = 24'($signed(accumulator[update_word][element]) >>> update_rescale);
        accumulator[update_word][element] <= (update_first_group ? 24'd0 : previous)
                                           + 24'($signed(update_total[element]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_load <= 1'b0;
    end else begin
      result_load <= update_valid && update_last_group && update_word == 3'd7;
    end
  end

  assign busy = product_valid || update_valid || result_load;

  // ==========================================================================
  // Checks
  // ==========================================================================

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

  // Every lane weight is written once between two group advances, so the
  // block products of a group always use that group's own weights.
  logic [LANES-1:0] weight_fresh;

  always_ff @(posedge clk) begin
    if (!checks_enabled || !reset_n) begin
      weight_fresh <= '0;
    end else begin
      if (group_advance) begin
        assert (&weight_fresh)
          else $error("value group took weights that were not all written");
      end
      if (weight_write && !group_advance) begin
        assert (!weight_fresh[weight_write_lane])
          else $error("weight of lane %0d replaced before its group used it", weight_write_lane);
      end
      weight_fresh <= (group_advance ? '0 : weight_fresh)
                    | (weight_write ? (LANES)'(1) << weight_write_lane : '0);
    end
  end

  // no value of the tile lies above its block exponent
  always_ff @(posedge clk) begin
    if (checks_enabled && reset_n && lane_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int element = 0; element < 8; element++) begin
          logic [3:0] value_exponent;
          value_exponent = 4'(decode(lane_data[lane][8*element +: 8]) >> 4);
          assert (value_exponent <= block_exponent[lane_word])
            else $error("value exponent %0d above block exponent %0d", value_exponent,
                        block_exponent[lane_word]);
        end
      end
    end
  end
`endif

endmodule
