// ============================================================================
// attn_segment.sv : segment partition, one 128-key tile
// ============================================================================

module attn_segment #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // Scan chains are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,
  input  logic         clock_on,

  // walk configuration
  input  logic [6:0]   cfg_start,
  input  logic [6:0]   cfg_stride,
  input  logic [6:0]   cfg_dilation,
  input  logic [7:0]   cfg_limit,
  input  logic [15:0]  cfg_scale,

  // query
  input  logic         query_write,
  input  logic [1:0]   query_word,
  input  logic [127:0] query_data,

  // walk
  input  logic         walk_start,
  output logic         walk_idle,
  output logic         busy,

  // result
  output logic         result_valid,
  output logic         result_empty,
  output logic [8:0]   result_max,
  output logic [24:0]  result_sum,
  input  logic [2:0]   result_block,
  output logic [191:0] result_data,
  output logic [3:0]   result_exponent,
  input  logic         result_taken,

  // tile write
  input  logic         tile_write,
  input  logic         tile_first,
  input  logic         tile_value,
  input  logic [7:0]   tile_row,
  input  logic [255:0] tile_data,

  // BIST
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_row,
  input  logic         bist_data,
  input  logic         bist_compare,
  input  logic         bist_clear,
  output logic [7:0]   bist_fail
);

  localparam int LANE_BITS = (LANES > 2) ? 2 : 1;

  assign scan_out = 4'd0;

  // ==========================================================================
  // Root clock gate
  // ==========================================================================

  // The enable flop is the only flop on the ungated clock.
  logic clock_enable;
  logic core_clk;

  always_ff @(posedge clk) begin
    clock_enable <= clock_on;
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  // ==========================================================================
  // Input port registers
  // ==========================================================================

  logic         reset_n_q;
  logic         walk_start_q;
  logic         query_write_q;
  logic         result_taken_q;
  logic         tile_write_q;
  logic         bist_enable_q;
  logic         bist_write_q;
  logic         bist_compare_q;
  logic         bist_clear_q;

  logic [6:0]   cfg_start_q;
  logic [6:0]   cfg_stride_q;
  logic [6:0]   cfg_dilation_q;
  logic [7:0]   cfg_limit_q;
  logic [15:0]  cfg_scale_q;
  logic [1:0]   query_word_q;
  logic [127:0] query_data_q;
  logic [2:0]   result_block_q;
  logic         tile_first_q;
  logic         tile_value_q;
  logic [7:0]   tile_row_q;
  logic [255:0] tile_data_q;
  logic [7:0]   bist_row_q;
  logic         bist_data_q;

  always_ff @(posedge core_clk) begin
    reset_n_q <= rst_n;
  end

  // strobes
  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      walk_start_q   <= 1'b0;
      query_write_q  <= 1'b0;
      result_taken_q <= 1'b0;
      tile_write_q   <= 1'b0;
      bist_enable_q  <= 1'b0;
      bist_write_q   <= 1'b0;
      bist_compare_q <= 1'b0;
      bist_clear_q   <= 1'b0;
    end else begin
      walk_start_q   <= walk_start;
      query_write_q  <= query_write;
      result_taken_q <= result_taken;
      tile_write_q   <= tile_write;
      bist_enable_q  <= bist_enable;
      bist_write_q   <= bist_write;
      bist_compare_q <= bist_compare;
      bist_clear_q   <= bist_clear;
    end
  end

  // data, captured with their strobes
  always_ff @(posedge core_clk) begin
    if (walk_start) begin
      cfg_start_q    <= cfg_start;
      cfg_stride_q   <= cfg_stride;
      cfg_dilation_q <= cfg_dilation;
      cfg_limit_q    <= cfg_limit;
      cfg_scale_q    <= cfg_scale;
    end
    if (query_write) begin
      query_word_q <= query_word;
      query_data_q <= query_data;
    end
    if (tile_write) begin
      tile_first_q <= tile_first;
      tile_value_q <= tile_value;
      tile_row_q   <= tile_row;
      tile_data_q  <= tile_data;
    end
    if (bist_enable) begin
      bist_row_q  <= bist_row;
      bist_data_q <= bist_data;
    end
    result_block_q <= result_block;
  end

  // ==========================================================================
  // Walk control and address generator
  // ==========================================================================

  logic                  launch;
  logic                  result_free;
  logic                  empty_load;
  logic                  walk_active;
  logic                  word_issue;
  logic                  last_group_issue;
  logic                  unit_busy;

  logic                  key_issue_valid;
  logic [2:0]            key_issue_word;
  logic [3:0][4:0]       key_issue_bank_group;
  logic [3:0]            key_issue_bank_enable;
  logic [LANES-1:0][3:0] key_issue_lane_select;
  logic                  key_issue_first_group;
  logic                  key_issue_last_group;

  logic                  key_reorder_load;
  logic [LANES-1:0][3:0] key_reorder_select;
  logic                  query_select;
  logic [2:0]            query_select_word;
  logic                  product_load;
  logic                  tree_load;
  logic                  accumulate;
  logic                  accumulate_first;
  logic                  group_done;

  logic                  result_load;

  segment_control #(
    .LANES (LANES)
  ) u_control (
    .clk               (core_clk),
    .reset_n           (reset_n_q),
    .walk_start        (walk_start_q),
    .cfg_start         (cfg_start_q),
    .cfg_limit         (cfg_limit_q),
    .launch            (launch),
    .last_group_issue  (last_group_issue),
    .result_load       (result_load),
    .result_valid      (result_valid),
    .result_free       (result_free),
    .empty_load        (empty_load),
    .issue_valid       (key_issue_valid),
    .issue_word        (key_issue_word),
    .issue_lane_select (key_issue_lane_select),
    .reorder_load      (key_reorder_load),
    .reorder_select    (key_reorder_select),
    .query_select      (query_select),
    .query_select_word (query_select_word),
    .product_load      (product_load),
    .tree_load         (tree_load),
    .accumulate        (accumulate),
    .accumulate_first  (accumulate_first),
    .group_done        (group_done),
    .walk_active       (walk_active),
    .unit_busy         (unit_busy),
    .walk_idle         (walk_idle),
    .busy              (busy)
  );

  segment_address_generator #(
    .LANES (LANES)
  ) u_address_generator (
    .clk               (core_clk),
    .reset_n           (reset_n_q),
    .launch            (launch),
    .cfg_start         (cfg_start_q),
    .cfg_stride        (cfg_stride_q),
    .cfg_dilation      (cfg_dilation_q),
    .cfg_limit         (cfg_limit_q),
    .result_free       (result_free),
    .active            (walk_active),
    .word_issue        (word_issue),
    .last_group_issue  (last_group_issue),
    .issue_valid       (key_issue_valid),
    .issue_word        (key_issue_word),
    .issue_bank_group  (key_issue_bank_group),
    .issue_bank_enable (key_issue_bank_enable),
    .issue_lane_select (key_issue_lane_select),
    .issue_first_group (key_issue_first_group),
    .issue_last_group  (key_issue_last_group)
  );

  // ==========================================================================
  // Banks and reorder
  // ==========================================================================

  logic                   value_issue_valid;
  logic [2:0]             value_issue_word;
  logic [3:0][4:0]        value_issue_bank_group;
  logic [3:0]             value_issue_bank_enable;
  logic [3:0][63:0]       key_read_data;
  logic [3:0][63:0]       value_read_data;
  logic                   bank_busy;

  logic                   value_reorder_load;
  logic [LANES-1:0][3:0]  value_reorder_select;
  logic [LANES-1:0][63:0] key_lane_data;
  logic [LANES-1:0][63:0] value_lane_data;

  segment_bank_array u_bank_array (
    .clk               (core_clk),
    .reset_n           (reset_n_q),
    .key_valid         (key_issue_valid),
    .key_bank_group    (key_issue_bank_group),
    .key_bank_enable   (key_issue_bank_enable),
    .key_word          (key_issue_word),
    .value_valid       (value_issue_valid),
    .value_bank_group  (value_issue_bank_group),
    .value_bank_enable (value_issue_bank_enable),
    .value_word        (value_issue_word),
    .tile_write        (tile_write_q),
    .tile_value        (tile_value_q),
    .tile_row          (tile_row_q),
    .tile_data         (tile_data_q),
    .bist_enable       (bist_enable_q),
    .bist_write        (bist_write_q),
    .bist_row          (bist_row_q),
    .bist_data         (bist_data_q),
    .bist_compare      (bist_compare_q),
    .bist_clear        (bist_clear_q),
    .bist_fail         (bist_fail),
    .key_read_data     (key_read_data),
    .value_read_data   (value_read_data),
    .busy              (bank_busy)
  );

  segment_reorder #(
    .LANES (LANES)
  ) u_key_reorder (
    .clk         (core_clk),
    .load        (key_reorder_load),
    .bank_data   (key_read_data),
    .lane_select (key_reorder_select),
    .lane_data   (key_lane_data)
  );

  segment_reorder #(
    .LANES (LANES)
  ) u_value_reorder (
    .clk         (core_clk),
    .load        (value_reorder_load),
    .bank_data   (value_read_data),
    .lane_select (value_reorder_select),
    .lane_data   (value_lane_data)
  );

  // ==========================================================================
  // Query and lanes
  // ==========================================================================

  logic [63:0]            lane_query;
  logic [LANES-1:0][32:0] dot;

  segment_query_buffer u_query_buffer (
    .clk         (core_clk),
    .write       (query_write_q),
    .write_word  (query_word_q),
    .write_data  (query_data_q),
    .swap        (walk_start_q),
    .select      (query_select),
    .select_word (query_select_word),
    .query_word  (lane_query)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    segment_lane u_lane (
      .clk              (core_clk),
      .input_load       (query_select),
      .key_data         (key_lane_data[lane]),
      .query_word       (lane_query),
      .product_load     (product_load),
      .tree_load        (tree_load),
      .accumulate       (accumulate),
      .accumulate_first (accumulate_first),
      .dot              (dot[lane])
    );
  end

  // ==========================================================================
  // Score and softmax
  // ==========================================================================

  logic [LANES-1:0]       group_unmasked;
  logic                   group_first;
  logic                   group_last;

  logic                   score_valid;
  logic [15:0]            score;
  logic [LANE_BITS-1:0]   score_lane;
  logic                   score_unmasked;
  logic                   score_first_group;
  logic                   score_last_group;
  logic                   score_busy;

  logic [LANES-1:0][15:0] weight;
  logic                   weight_write;
  logic [LANE_BITS-1:0]   weight_write_lane;
  logic                   value_start;
  logic [4:0]             value_rescale;
  logic                   score_result_load;
  logic [8:0]             score_result_max;
  logic [24:0]            score_result_sum;
  logic                   softmax_busy;

  segment_score #(
    .LANES (LANES)
  ) u_score (
    .clk               (core_clk),
    .reset_n           (reset_n_q),
    .launch            (launch),
    .launch_scale      (cfg_scale_q),
    .load              (group_done),
    .dot               (dot),
    .unmasked          (group_unmasked),
    .first_group       (group_first),
    .last_group        (group_last),
    .score_valid       (score_valid),
    .score             (score),
    .score_lane        (score_lane),
    .score_unmasked    (score_unmasked),
    .score_first_group (score_first_group),
    .score_last_group  (score_last_group),
    .busy              (score_busy)
  );

  segment_softmax #(
    .LANES (LANES)
  ) u_softmax (
    .clk               (core_clk),
    .reset_n           (reset_n_q),
    .score_valid       (score_valid),
    .score             (score),
    .score_lane        (score_lane),
    .score_unmasked    (score_unmasked),
    .score_first_group (score_first_group),
    .score_last_group  (score_last_group),
    .weight            (weight),
    .weight_write      (weight_write),
    .weight_write_lane (weight_write_lane),
    .value_start       (value_start),
    .value_rescale     (value_rescale),
    .result_load       (score_result_load),
    .result_max        (score_result_max),
    .result_sum        (score_result_sum),
    .busy              (softmax_busy)
  );

  // ==========================================================================
  // Value walk and accumulator
  // ==========================================================================

  logic                  value_group_advance;
  logic                  value_lane_valid;
  logic [2:0]            value_lane_word;
  logic                  value_lane_first_group;
  logic                  value_lane_last_group;
  logic [4:0]            value_lane_rescale;
  logic                  value_walk_busy;
  logic [7:0][3:0]       block_exponent;
  logic                  block_exponent_busy;
  logic [7:0][7:0][23:0] accumulator;
  logic                  accumulator_busy;

  segment_value_walk #(
    .LANES (LANES)
  ) u_value_walk (
    .clk               (core_clk),
    .reset_n           (reset_n_q),
    .key_valid         (key_issue_valid),
    .key_word          (key_issue_word),
    .key_bank_group    (key_issue_bank_group),
    .key_bank_enable   (key_issue_bank_enable),
    .key_lane_select   (key_issue_lane_select),
    .key_first_group   (key_issue_first_group),
    .key_last_group    (key_issue_last_group),
    .score_advance     (group_done),
    .score_unmasked    (group_unmasked),
    .score_first_group (group_first),
    .score_last_group  (group_last),
    .value_start       (value_start),
    .value_rescale     (value_rescale),
    .issue_valid       (value_issue_valid),
    .issue_word        (value_issue_word),
    .issue_bank_group  (value_issue_bank_group),
    .issue_bank_enable (value_issue_bank_enable),
    .reorder_load      (value_reorder_load),
    .reorder_select    (value_reorder_select),
    .group_advance     (value_group_advance),
    .lane_valid        (value_lane_valid),
    .lane_word         (value_lane_word),
    .lane_first_group  (value_lane_first_group),
    .lane_last_group   (value_lane_last_group),
    .lane_rescale      (value_lane_rescale),
    .busy              (value_walk_busy)
  );

  segment_block_exponent u_block_exponent (
    .clk            (core_clk),
    .reset_n        (reset_n_q),
    .tile_write     (tile_write_q),
    .tile_first     (tile_first_q),
    .tile_value     (tile_value_q),
    .tile_block     (tile_row_q[2:0]),
    .tile_data      (tile_data_q),
    .block_exponent (block_exponent),
    .busy           (block_exponent_busy)
  );

  segment_value_accumulator #(
    .LANES (LANES)
  ) u_value_accumulator (
    .clk               (core_clk),
    .reset_n           (reset_n_q),
    .weight            (weight),
    .weight_write      (weight_write),
    .weight_write_lane (weight_write_lane),
    .group_advance     (value_group_advance),
    .lane_valid        (value_lane_valid),
    .lane_word         (value_lane_word),
    .lane_first_group  (value_lane_first_group),
    .lane_last_group   (value_lane_last_group),
    .lane_rescale      (value_lane_rescale),
    .lane_data         (value_lane_data),
    .block_exponent    (block_exponent),
    .accumulator       (accumulator),
    .result_load       (result_load),
    .busy              (accumulator_busy)
  );

  // ==========================================================================
  // Result
  // ==========================================================================

  segment_result u_result (
    .clk             (core_clk),
    .reset_n         (reset_n_q),
    .score_load      (score_result_load),
    .score_max       (score_result_max),
    .score_sum       (score_result_sum),
    .mantissa_load   (result_load),
    .mantissa        (accumulator),
    .exponent        (block_exponent),
    .empty_load      (empty_load),
    .taken           (result_taken_q),
    .result_valid    (result_valid),
    .result_empty    (result_empty),
    .result_max      (result_max),
    .result_sum      (result_sum),
    .result_block    (result_block_q),
    .result_data     (result_data),
    .result_exponent (result_exponent)
  );

  // ==========================================================================
  // Busy
  // ==========================================================================

  // Strobes in the port registers count, so the clock stays on for them.
  assign unit_busy = score_busy || softmax_busy || value_walk_busy || accumulator_busy
                   || bank_busy || block_exponent_busy
                   || query_write_q || result_taken_q || tile_write_q || bist_clear_q
                   || (bist_enable_q && (bist_write_q || bist_compare_q));

  // ==========================================================================
  // Gather latency
  // ==========================================================================

`ifndef SYNTHESIS
  // Checks start at the first reset, so random power-up state is not judged.
  logic checks_enabled;

  initial begin
    checks_enabled = 1'b0;
  end

  always @(posedge core_clk) begin
    if (!reset_n_q) begin
      checks_enabled <= 1'b1;
    end
  end

  // a key word issued at G1 reaches the lane input register (G6) five
  // cycles later, within the six-stage gather budget
  assert property (@(posedge core_clk) disable iff (!checks_enabled || !reset_n_q)
                   $past(word_issue, 5) == product_load)
    else $error("gather path longer than G1 to G6");
`endif

endmodule
