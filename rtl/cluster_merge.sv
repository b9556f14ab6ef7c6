// ============================================================================
// cluster_merge.sv : log-sum-exp merge of the four partition results
// ============================================================================

module cluster_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [3:0]   job_started,
  input  logic         job_error,
  input  logic [3:0]   result_valid,
  input  logic [3:0]   result_empty,
  input  logic [35:0]  result_max,
  input  logic [99:0]  result_sum,
  output logic [2:0]   result_block,
  input  logic [767:0] result_data,
  input  logic [15:0]  result_exponent,
  output logic [3:0]   result_taken,
  output logic         out_write,
  output logic [2:0]   out_word,
  output logic [127:0] out_data,
  output logic         out_error,
  output logic         busy
);

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // Steps count cycles from the capture of the partition headers. The
  // reciprocal is ready at step StepDivide + 14, and a dimension issued in
  // step t reaches the multiplier in step t + 8, so the first dimension
  // arrives exactly when the reciprocal does.
  localparam logic [6:0] StepActive  = 7'd0;
  localparam logic [6:0] StepGlobal  = 7'd1;
  localparam logic [6:0] StepOffset  = 7'd2;
  localparam logic [6:0] StepAlign   = 7'd3;
  localparam logic [6:0] StepPairs   = 7'd4;
  localparam logic [6:0] StepTotal   = 7'd5;
  localparam logic [6:0] StepCoarse  = 7'd6;
  localparam logic [6:0] StepFine    = 7'd7;
  localparam logic [6:0] StepDivide  = 7'd8;
  localparam logic [6:0] StepIssue   = StepDivide + 7'd5;

  // ==========================================================================
  // Job control
  // ==========================================================================

  typedef enum logic [1:0] {
    StateIdle,
    StateWait,
    StateRun
  } state_t;

  state_t     state;
  logic       run;
  logic [6:0] step;
  logic [3:0] started;
  logic [3:0] stale;
  logic       results_ready;
  logic       capture;
  logic       job_done;

  assign run           = (state == StateRun);
  assign job_ready     = (state == StateIdle);
  assign busy          = (state != StateIdle) || (stale != '0);
  assign results_ready = ((result_valid & ~stale) | ~started) == 4'hF;
  assign capture       = (state == StateWait) && results_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= StateIdle;
      step      <= '0;
      started   <= '0;
      out_error <= 1'b0;
    end else begin
      case (state)
        StateIdle: begin
          if (job_valid) begin
            state     <= StateWait;
            started   <= job_started;
            out_error <= job_error;
          end
        end
        StateWait: begin
          if (results_ready) begin
            state <= StateRun;
            step  <= '0;
          end
        end
        StateRun: begin
          step <= step + 7'd1;
          if (job_done) begin
            state <= StateIdle;
          end
        end
        default: state <= StateIdle;
      endcase
    end
  end

  // A result stays valid for a few cycles after it is taken, because of the
  // port registers on both sides. Ignore it until it has been seen low, and
  // hold busy meanwhile so that the branch clock keeps running to see it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale <= '0;
    end else begin
      stale <= (stale & result_valid) | result_taken;
    end
  end

  // ==========================================================================
  // Partition headers
  // ==========================================================================

  logic [3:0]        header_empty;
  logic signed [8:0] header_max [4];
  logic [24:0]       header_sum [4];

  always_ff @(posedge clk) begin
    if (capture) begin
      header_empty <= result_empty;
      for (int p = 0; p < 4; p++) begin
        header_max[p] <= result_max[9*p +: 9];
        header_sum[p] <= result_sum[25*p +: 25];
      end
    end
  end

  // ==========================================================================
  // Global maximum
  // ==========================================================================

  logic [3:0]        present;
  logic [3:0]        active;
  logic              force_zero;
  logic [1:0]        pair_present;
  logic signed [8:0] pair_max [2];
  logic signed [8:0] global_max;

  assign present = started & ~header_empty;

  always_ff @(posedge clk) begin
    if (run && step == StepActive) begin
      active <= present;
      for (int q = 0; q < 2; q++) begin
        pair_present[q] <= present[2*q] | present[2*q+1];
        if (present[2*q] && (!present[2*q+1] || header_max[2*q] >= header_max[2*q+1])) begin
          pair_max[q] <= header_max[2*q];
        end else begin
          pair_max[q] <= header_max[2*q+1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run && step == StepGlobal) begin
      force_zero <= (pair_present == 2'b00);
      if (pair_present[0] && (!pair_present[1] || pair_max[0] >= pair_max[1])) begin
        global_max <= pair_max[0];
      end else begin
        global_max <= pair_max[1];
      end
    end
  end

  // ==========================================================================
  // Partition offsets
  // ==========================================================================

  // s_p above 63 shifts every term out exactly as 63 does, because a block
  // exponent is at most 15, so it is saturated to six bits. Only a partition
  // outside P can have a negative offset.
  logic [5:0]        offset [4];
  logic signed [9:0] offset_wide [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      offset_wide[p] = 10'(global_max) - 10'(header_max[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (run && step == StepOffset) begin
      for (int p = 0; p < 4; p++) begin
        if (offset_wide[p] < 0) begin
          offset[p] <= '0;
        end else if (offset_wide[p] > 10'sd63) begin
          offset[p] <= 6'd63;
        end else begin
          offset[p] <= offset_wide[p][5:0];
        end
      end
    end
  end

  // ==========================================================================
  // Total sum
  // ==========================================================================

  logic [24:0] aligned_sum [4];
  logic [25:0] pair_sum [2];
  logic [26:0] total_sum;

  always_ff @(posedge clk) begin
    if (run && step == StepAlign) begin
      for (int p = 0; p < 4; p++) begin
        if (active[p] && offset[p] < 6'd32) begin
          aligned_sum[p] <= header_sum[p] >> offset[p][4:0];
        end else begin
          aligned_sum[p] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run && step == StepPairs) begin
      pair_sum[0] <= {1'b0, aligned_sum[0]} + {1'b0, aligned_sum[1]};
      pair_sum[1] <= {1'b0, aligned_sum[2]} + {1'b0, aligned_sum[3]};
    end
  end

  always_ff @(posedge clk) begin
    if (run && step == StepTotal) begin
      total_sum <= {1'b0, pair_sum[0]} + {1'b0, pair_sum[1]};
    end
  end

  // ==========================================================================
  // Sum normalization
  // ==========================================================================

  logic [26:0] coarse_sum_next;
  logic [2:0]  coarse_shift_next;
  logic [26:0] coarse_sum;
  logic [2:0]  coarse_shift;

  always_comb begin
    coarse_sum_next   = total_sum;
    coarse_shift_next = '0;
    if (coarse_sum_next[26:11] == '0) begin
      coarse_sum_next      = coarse_sum_next << 16;
      coarse_shift_next[2] = 1'b1;
    end
    if (coarse_sum_next[26:19] == '0) begin
      coarse_sum_next      = coarse_sum_next << 8;
      coarse_shift_next[1] = 1'b1;
    end
    if (coarse_sum_next[26:23] == '0) begin
      coarse_sum_next      = coarse_sum_next << 4;
      coarse_shift_next[0] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (run && step == StepCoarse) begin
      coarse_sum   <= coarse_sum_next;
      coarse_shift <= coarse_shift_next;
    end
  end

  logic [26:0] fine_sum_next;
  logic [1:0]  fine_shift_next;
  logic [24:0] normalized_sum;
  logic [7:0]  exponent_base;

  always_comb begin
    fine_sum_next   = coarse_sum;
    fine_shift_next = '0;
    if (fine_sum_next[26:25] == '0) begin
      fine_sum_next      = fine_sum_next << 2;
      fine_shift_next[1] = 1'b1;
    end
    if (!fine_sum_next[26]) begin
      fine_sum_next      = fine_sum_next << 1;
      fine_shift_next[0] = 1'b1;
    end
  end

  // The biased BF16 exponent is k + c - h + 98 for a product whose leading
  // one is at bit k. With k = 50 - (leading zeros of the product) and
  // h = 27 - (leading zeros of L), the job's share of it is 121 + (leading
  // zeros of L), and the BF16 stage adds c and subtracts its own count.
  always_ff @(posedge clk) begin
    if (run && step == StepFine) begin
      normalized_sum <= fine_sum_next[26:2];
      exponent_base  <= 8'd121 + {3'd0, coarse_shift, fine_shift_next};
    end
  end

  // ==========================================================================
  // Reciprocal
  // ==========================================================================

  logic [25:0] reciprocal;

  cluster_merge_divider u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (run && step == StepDivide),
    .divisor  (normalized_sum),
    .quotient (reciprocal)
  );

  // ==========================================================================
  // Block reads
  // ==========================================================================

  logic       issue_valid;
  logic [5:0] issue_dim;
  logic [1:0] fetch_valid;
  logic [2:0] fetch_lane [2];
  logic [1:0] fetch_last;

  assign result_block = issue_dim[5:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid  <= 1'b0;
      issue_dim    <= '0;
      fetch_valid  <= '0;
      fetch_last   <= '0;
      result_taken <= '0;
    end else begin
      if (run && step == StepIssue) begin
        issue_valid <= 1'b1;
        issue_dim   <= '0;
      end else if (issue_valid) begin
        issue_valid <= (issue_dim != 6'd63);
        issue_dim   <= issue_dim + 6'd1;
      end
      fetch_valid  <= {fetch_valid[0], issue_valid};
      fetch_last   <= {fetch_last[0], issue_valid && issue_dim == 6'd63};
      result_taken <= (fetch_valid[1] && fetch_last[1]) ? started : 4'h0;
    end
  end

  // result_data follows result_block by two cycles
  always_ff @(posedge clk) begin
    if (issue_valid) begin
      fetch_lane[0] <= issue_dim[2:0];
    end
    if (fetch_valid[0]) begin
      fetch_lane[1] <= fetch_lane[0];
    end
  end

  // ==========================================================================
  // Dimension pipeline
  // ==========================================================================

  logic [5:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:0], fetch_valid[1]};
    end
  end

  // sample
  logic signed [23:0] sample_value [4];
  logic [3:0]         sample_exponent [4];

  always_ff @(posedge clk) begin
    if (fetch_valid[1]) begin
      for (int p = 0; p < 4; p++) begin
        sample_value[p]    <= result_data[192*p + 24*fetch_lane[1] +: 24];
        sample_exponent[p] <= result_exponent[4*p +: 4];
      end
    end
  end

  // block exponent of each partition, c_p, and pairwise maxima
  logic signed [6:0]  partition_exponent_next [4];
  logic signed [23:0] scaled_value [4];
  logic signed [6:0]  partition_exponent [4];
  logic signed [6:0]  pair_exponent [2];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      partition_exponent_next[p] = active[p]
                                 ? $signed({3'd0, sample_exponent[p]}) - $signed({1'b0, offset[p]})
                                 : -7'sd64;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      scaled_value       <= sample_value;
      partition_exponent <= partition_exponent_next;
      for (int q = 0; q < 2; q++) begin
        pair_exponent[q] <= (partition_exponent_next[2*q] >= partition_exponent_next[2*q+1])
                          ? partition_exponent_next[2*q] : partition_exponent_next[2*q+1];
      end
    end
  end

  // common exponent c and alignment shifts min(c - c_p, 31), where c is 0 to
  // 15 whenever P is not empty
  logic signed [6:0]  common_exponent;
  logic signed [7:0]  exponent_gap [4];
  logic [4:0]         shift_amount [4];
  logic signed [23:0] shift_value [4];
  logic [3:0]         shift_exponent;

  always_comb begin
    common_exponent = (pair_exponent[0] >= pair_exponent[1]) ? pair_exponent[0] : pair_exponent[1];
    for (int p = 0; p < 4; p++) begin
      exponent_gap[p] = 8'(common_exponent) - 8'(partition_exponent[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      for (int p = 0; p < 4; p++) begin
        shift_amount[p] <= (exponent_gap[p] > 8'sd31) ? 5'd31 : exponent_gap[p][4:0];
      end
      shift_value    <= scaled_value;
      shift_exponent <= common_exponent[3:0];
    end
  end

  // aligned mantissas and pair sums
  logic signed [23:0] aligned_value [4];
  logic signed [24:0] pair_value [2];
  logic [3:0]         pair_exponent_carry;
  logic signed [25:0] dimension_sum;
  logic [3:0]         dimension_exponent;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      aligned_value[p] = active[p] ? (shift_value[p] >>> shift_amount[p]) : 24'sd0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      for (int q = 0; q < 2; q++) begin
        pair_value[q] <= 25'(aligned_value[2*q]) + 25'(aligned_value[2*q+1]);
      end
      pair_exponent_carry <= shift_exponent;
    end
  end

  // sum N
  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      dimension_sum      <= 26'(pair_value[0]) + 26'(pair_value[1]);
      dimension_exponent <= pair_exponent_carry;
    end
  end

  // magnitude and sign
  logic [25:0] magnitude;
  logic        negative;
  logic [3:0]  magnitude_exponent;

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      magnitude          <= dimension_sum[25] ? 26'(-dimension_sum) : 26'(dimension_sum);
      negative           <= dimension_sum[25];
      magnitude_exponent <= dimension_exponent;
    end
  end

  // ==========================================================================
  // Product and BF16 conversion
  // ==========================================================================

  logic        product_valid;
  logic [50:0] product;
  logic        partial_valid;
  logic [1:0]  product_negative;
  logic [3:0]  product_exponent [2];

  cluster_merge_multiplier u_multiplier (
    .clk        (clk),
    .rst_n      (rst_n),
    .valid_in   (stage_valid[5]),
    .magnitude  (magnitude),
    .reciprocal (reciprocal),
    .valid_out  (product_valid),
    .product    (product)
  );

  // sign and block exponent alongside the multiplier
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= stage_valid[5];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      product_negative[0] <= negative;
      product_exponent[0] <= magnitude_exponent;
    end
    if (partial_valid) begin
      product_negative[1] <= product_negative[0];
      product_exponent[1] <= product_exponent[0];
    end
  end

  logic        rounded_valid;
  logic [15:0] rounded;

  cluster_merge_bf16 u_bf16 (
    .clk            (clk),
    .rst_n          (rst_n),
    .valid_in       (product_valid),
    .product        (product),
    .negative       (product_negative[1]),
    .block_exponent (product_exponent[1]),
    .exponent_base  (exponent_base),
    .force_zero     (force_zero),
    .valid_out      (rounded_valid),
    .result         (rounded)
  );

  // ==========================================================================
  // Output words
  // ==========================================================================

  logic [5:0] output_dim;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_dim <= '0;
      out_write  <= 1'b0;
      out_word   <= '0;
    end else begin
      if (rounded_valid) begin
        output_dim <= output_dim + 6'd1;
      end
      out_write <= rounded_valid && (output_dim[2:0] == 3'd7);
      if (rounded_valid && output_dim[2:0] == 3'd7) begin
        out_word <= output_dim[5:3];
      end
    end
  end

  assign job_done = out_write && (out_word == 3'd7);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (rounded_valid && output_dim[2:0] == 3'(i)) begin
        out_data[16*i +: 16] <= rounded;
      end
    end
  end

endmodule
