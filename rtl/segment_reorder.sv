// ============================================================================
// segment_reorder.sv : bank-to-lane crossbar of 64-bit words
// ============================================================================

// Each lane takes the bank named by its one-hot select. A masked lane has
// an empty select and receives zero, so no stale bank data reaches it.
module segment_reorder #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   load,
  input  logic [3:0][63:0]       bank_data,
  input  logic [LANES-1:0][3:0]  lane_select,
  output logic [LANES-1:0][63:0] lane_data
);

  always_ff @(posedge clk) begin
    if (load) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_data[lane] <= ({64{lane_select[lane][0]}} & bank_data[0])
                         | ({64{lane_select[lane][1]}} & bank_data[1])
                         | ({64{lane_select[lane][2]}} & bank_data[2])
                         | ({64{lane_select[lane][3]}} & bank_data[3]);
      end
    end
  end

endmodule
