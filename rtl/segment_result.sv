// ============================================================================
// segment_result.sv : result register and block read port
// ============================================================================

// M and the sum of a walk arrive when its last group leaves the softmax,
// the mantissas and exponents when its last block is written. The register
// is free in between, because the last group waits for it before issue.
module segment_result (
  input  logic                  clk,
  input  logic                  reset_n,

  // loads
  input  logic                  score_load,
  input  logic [8:0]            score_max,
  input  logic [24:0]           score_sum,
  input  logic                  mantissa_load,
  input  logic [7:0][7:0][23:0] mantissa,
  input  logic [7:0][3:0]       exponent,
  input  logic                  empty_load,
  input  logic                  taken,

  // result register
  output logic                  result_valid,
  output logic                  result_empty,
  output logic [8:0]            result_max,
  output logic [24:0]           result_sum,

  // block read port
  input  logic [2:0]            result_block,
  output logic [191:0]          result_data,
  output logic [3:0]            result_exponent
);

  logic [7:0][7:0][23:0] result_mantissa;
  logic [7:0][3:0]       result_block_exponent;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
      result_empty <= 1'b1;
    end else if (mantissa_load || empty_load) begin
      result_valid <= 1'b1;
      result_empty <= empty_load;
    end else if (taken) begin
      result_valid <= 1'b0;
    end
  end

  // an empty walk reports the M and sum of a walk start
  always_ff @(posedge clk) begin
    if (empty_load) begin
      result_max <= 9'h180;
      result_sum <= 25'd0;
    end else if (score_load) begin
      result_max <= score_max;
      result_sum <= score_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (mantissa_load) begin
      result_mantissa       <= mantissa;
      result_block_exponent <= exponent;
    end
  end

  // two cycles from result_block
  always_ff @(posedge clk) begin
    result_data     <= result_mantissa[result_block];
    result_exponent <= result_block_exponent[result_block];
  end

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
      assert (!((mantissa_load || empty_load || score_load) && result_valid))
        else $error("result register loaded while it held an unread result");
    end
  end
`endif

endmodule
