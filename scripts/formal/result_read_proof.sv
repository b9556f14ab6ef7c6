// =============================================================================
// result_read_proof.sv : read register against an every-cycle load
// =============================================================================

module result_read_proof (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  score_load,
  input  logic [8:0]            score_max,
  input  logic [24:0]           score_sum,
  input  logic                  mantissa_load,
  input  logic [7:0][7:0][23:0] mantissa,
  input  logic [7:0][3:0]       exponent,
  input  logic                  empty_load,
  input  logic                  taken,
  input  logic [2:0]            result_block
);

  logic                  result_valid;
  logic                  result_empty;
  logic [8:0]            result_max;
  logic [24:0]           result_sum;
  logic [191:0]          result_data;
  logic [3:0]            result_exponent;

  segment_result dut (.*);

  // every-cycle load of the block's own result register
  logic [191:0]          every_cycle_data;
  logic [3:0]            every_cycle_exponent;
  logic                  out_of_reset = 1'b0;
  logic                  started = 1'b0;

  always_ff @(posedge clk) begin
    every_cycle_data     <= dut.result_mantissa[result_block];
    every_cycle_exponent <= dut.result_block_exponent[result_block];
    out_of_reset         <= reset_n;
    started              <= 1'b1;
  end

  // the proof starts in reset
  always_comb begin
    if (!started) assume (!reset_n);
  end

  // once a cycle out of reset has passed, the read port equals an every-cycle load
  always_ff @(posedge clk) begin
    if (out_of_reset) begin
      assert (result_data == every_cycle_data);
      assert (result_exponent == every_cycle_exponent);
    end
  end

endmodule
