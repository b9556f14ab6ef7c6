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

  // Two cycles from result_block. The read register takes the block only
  // when the block or the result register changed since its last load, so
  // in every cycle it holds what a load in each cycle would give, and its
  // clock stops while the merge reads nothing (at full load it otherwise
  // clocks 196 bits a cycle for 64 reads of a result).
  logic [2:0] read_block;       // block of the last load
  logic       read_fresh;       // loaded since the reset
  logic       mantissa_loaded;  // the result register changed last cycle
  logic       read_load;

  assign read_load = !read_fresh || result_block != read_block || mantissa_loaded;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_fresh <= 1'b0;
    end else if (read_load) begin
      read_fresh <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    mantissa_loaded <= mantissa_load;
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      read_block      <= result_block;
      result_data     <= result_mantissa[result_block];
      result_exponent <= result_block_exponent[result_block];
    end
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

  // The read register holds in every cycle after the first load what a
  // load in each cycle gives.
  logic [191:0] every_cycle_data;
  logic [3:0]   every_cycle_exponent;

  always_ff @(posedge clk) begin
    every_cycle_data     <= result_mantissa[result_block];
    every_cycle_exponent <= result_block_exponent[result_block];
  end

  always_ff @(posedge clk) begin
    if (checks_enabled && reset_n && read_fresh) begin
      assert (result_data === every_cycle_data && result_exponent === every_cycle_exponent)
        else $error("read register differs from the block that its last cycle selected");
    end
  end
`endif

endmodule
