// ============================================================================
// segment_softmax.sv : running maximum, exp2 weights and running sum
// ============================================================================

// Scores arrive one lane per cycle. Counted from the cycle that holds the
// score of lane 0 (c0), group maximum M is ready in c(L+1), the weight of
// lane j is written at the end of c(L+3+j) and the value walk of the group
// is started in c(2L+2). Groups arrive at least eight cycles apart.
module segment_softmax #(
  parameter int LANES     = 4,
  parameter int LANE_BITS = (LANES > 2) ? 2 : 1
) (
  input  logic                   clk,
  input  logic                   reset_n,

  // scores
  input  logic                   score_valid,
  input  logic [15:0]            score,
  input  logic [LANE_BITS-1:0]   score_lane,
  input  logic                   score_unmasked,
  input  logic                   score_first_group,
  input  logic                   score_last_group,

  // weights of the newest group
  output logic [LANES-1:0][15:0] weight,
  output logic                   weight_write,
  output logic [LANE_BITS-1:0]   weight_write_lane,

  // value walk start
  output logic                   value_start,
  output logic [4:0]             value_rescale,

  // M and sum of a walk
  output logic                   result_load,
  output logic [8:0]             result_max,
  output logic [24:0]            result_sum,
  output logic                   busy
);

  localparam logic [LANE_BITS-1:0] LAST_LANE = LANE_BITS'(LANES - 1);

  // T[a] and T[a] - T[a+1], T[n] = round(32768 x 2^(-n/16))
  function automatic logic [26:0] exp2_row(input logic [3:0] index);
    case (index)
      4'd0 :   exp2_row = {16'd32768, 11'd1389};
      4'd1 :   exp2_row = {16'd31379, 11'd1331};
      4'd2 :   exp2_row = {16'd30048, 11'd1274};
      4'd3 :   exp2_row = {16'd28774, 11'd1220};
      4'd4 :   exp2_row = {16'd27554, 11'd1168};
      4'd5 :   exp2_row = {16'd26386, 11'd1118};
      4'd6 :   exp2_row = {16'd25268, 11'd1072};
      4'd7 :   exp2_row = {16'd24196, 11'd1026};
      4'd8 :   exp2_row = {16'd23170, 11'd982};
      4'd9 :   exp2_row = {16'd22188, 11'd941};
      4'd10:   exp2_row = {16'd21247, 11'd900};
      4'd11:   exp2_row = {16'd20347, 11'd863};
      4'd12:   exp2_row = {16'd19484, 11'd826};
      4'd13:   exp2_row = {16'd18658, 11'd791};
      4'd14:   exp2_row = {16'd17867, 11'd758};
      default: exp2_row = {16'd17109, 11'd725};
    endcase
  endfunction

  // ==========================================================================
  // Running maximum (S1)
  // ==========================================================================

  logic [15:0]            running;
  logic [LANES-1:0][15:0] score_buffer;
  logic [LANES-1:0]       mask_buffer;

  // one compare and select per cycle
  always_ff @(posedge clk) begin
    if (score_valid) begin
      if (score_first_group && score_lane == '0) begin
        running <= score;
      end else if (score_unmasked && $signed(score) > $signed(running)) begin
        running <= score;
      end
      score_buffer[score_lane] <= score;
      mask_buffer[score_lane]  <= score_unmasked;
    end
  end

  logic group_valid;
  logic group_first;
  logic group_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= score_valid && score_lane == LAST_LANE;
    end
  end

  always_ff @(posedge clk) begin
    if (score_valid && score_lane == LAST_LANE) begin
      group_first <= score_first_group;
      group_last  <= score_last_group;
    end
  end

  // ==========================================================================
  // Reference M (S2)
  // ==========================================================================

  logic [8:0] group_max;
  logic       delta_valid;
  logic       delta_first;

  // ceiling of running / 256
  always_ff @(posedge clk) begin
    if (group_valid) begin
      group_max   <= 9'($signed(running[15:8])) + 9'(|running[7:0]);
      delta_first <= group_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      delta_valid <= 1'b0;
    end else begin
      delta_valid <= group_valid;
    end
  end

  // ==========================================================================
  // Change of M (S3)
  // ==========================================================================

  logic [8:0] previous_max;
  logic       rescale_valid;
  logic       rescale_first;

  always_ff @(posedge clk) begin
    if (delta_valid) begin
      logic [9:0] delta;
      delta         = delta_first ? 10'd0 : 10'($signed(group_max)) - 10'($signed(previous_max));
      value_rescale <= (delta > 10'd31) ? 5'd31 : delta[4:0];
      previous_max  <= group_max;
      rescale_first <= delta_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rescale_valid <= 1'b0;
    end else begin
      rescale_valid <= delta_valid;
    end
  end

  // ==========================================================================
  // Weights (W1 to W3)
  // ==========================================================================

  logic                 weight_active;
  logic [LANE_BITS-1:0] weight_lane;
  logic                 weight_last_group;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      weight_active <= 1'b0;
    end else if (group_valid) begin
      weight_active <= 1'b1;
    end else if (weight_lane == LAST_LANE) begin
      weight_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      weight_lane       <= '0;
      weight_last_group <= group_last;
    end else if (weight_active) begin
      weight_lane <= weight_lane + LANE_BITS'(1);
    end
  end

  // W1: exponent x = 256 M - score
  logic                 table_valid;
  logic [LANE_BITS-1:0] table_lane;
  logic                 table_last_group;
  logic                 table_zero;
  logic [11:0]          table_input;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_valid <= 1'b0;
    end else begin
      table_valid <= weight_active;
    end
  end

  always_ff @(posedge clk) begin
    if (weight_active) begin
      logic [17:0] exponent;
      exponent = 18'($signed({group_max, 8'd0})) - 18'($signed(score_buffer[weight_lane]));

      table_lane       <= weight_lane;
      table_last_group <= weight_last_group;
      table_zero       <= !mask_buffer[weight_lane] || (exponent[17:12] != 6'd0);
      table_input      <= exponent[11:0];
    end
  end

  // W2: table and interpolation product
  logic                 blend_valid;
  logic [LANE_BITS-1:0] blend_lane;
  logic                 blend_last_group;
  logic                 blend_zero;
  logic [15:0]          blend_upper;
  logic [14:0]          blend_step;
  logic [3:0]           blend_integer;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      blend_valid <= 1'b0;
    end else begin
      blend_valid <= table_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (table_valid) begin
      logic [26:0] row;
      row = exp2_row(table_input[7:4]);

      blend_lane       <= table_lane;
      blend_last_group <= table_last_group;
      blend_zero       <= table_zero;
      blend_upper      <= row[26:11];
      blend_step       <= 15'(row[10:0]) * 15'(table_input[3:0]);
      blend_integer    <= table_input[11:8];
    end
  end

  // W3: interpolate and shift by the integer part
  logic                 add_valid;
  logic                 add_last_lane;
  logic                 add_last_group;
  logic [15:0]          add_weight;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= blend_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (blend_valid) begin
      logic [15:0] interpolated;
      logic [15:0] shifted;
      interpolated = blend_upper - 16'(blend_step >> 4);
      shifted      = blend_zero ? 16'd0 : interpolated >> blend_integer;

      weight[blend_lane] <= shifted;
      add_weight         <= shifted;
      add_last_lane      <= blend_lane == LAST_LANE;
      add_last_group     <= blend_last_group;
    end
  end

  // ==========================================================================
  // Running sum
  // ==========================================================================

  // The sum is rescaled in c(L+2), between the last add of the group before
  // and the first add of this group in c(L+4).
  logic [24:0] total;
  logic        finish_valid;

  always_ff @(posedge clk) begin
    if (rescale_valid) begin
      total <= rescale_first ? 25'd0 : total >> value_rescale;
    end else if (add_valid) begin
      total <= total + 25'(add_weight);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      finish_valid <= 1'b0;
    end else begin
      finish_valid <= add_valid && add_last_lane && add_last_group;
    end
  end

  assign weight_write      = blend_valid;
  assign weight_write_lane = blend_lane;

  assign value_start = blend_valid && blend_lane == LAST_LANE;
  assign result_load = finish_valid;
  assign result_max  = previous_max;
  assign result_sum  = total;

  assign busy = group_valid || delta_valid || rescale_valid || weight_active
              || table_valid || blend_valid || add_valid || finish_valid;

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
      assert (!(rescale_valid && add_valid))
        else $error("sum rescale met a weight add");
      assert (!(score_valid && score_first_group && score_lane == '0 && !score_unmasked))
        else $error("lane 0 of a first group is masked");
      if (delta_valid && !delta_first) begin
        assert ($signed(group_max) >= $signed(previous_max))
          else $error("M decreased within a walk");
      end
    end
  end
`endif

endmodule
