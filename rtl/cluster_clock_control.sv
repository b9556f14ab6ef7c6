// ============================================================================
// cluster_clock_control.sv : partition clock_on and branch gate enables
// ============================================================================

module cluster_clock_control (
  input  logic       clk,
  input  logic       core_reset_n,
  input  logic       bist_clock,

  // partitions
  input  logic [3:0] walk_idle,
  input  logic [3:0] busy,
  input  logic [3:0] result_valid,
  input  logic [3:0] walk_start,
  input  logic [3:0] partition_settling,
  input  logic [3:0] partition_wake,
  input  logic [3:0] loader_want,
  input  logic [3:0] query_write,
  output logic [3:0] clock_on,

  // top branches
  input  logic       loader_want_any,
  input  logic       query_buffer_want,
  input  logic       merge_want,
  input  logic       output_want,
  input  logic       bist_want,
  output logic       loader_on,
  output logic       query_buffer_on,
  output logic       merge_on,
  output logic       merge_fresh,
  output logic       output_on,
  output logic       bist_on
);

  // Each enable stays on for a few cycles after its last request, so that
  // registered pulses and port registers on the branch settle first.
  localparam int HOLD = 4;

  localparam int LOADER = 0;
  localparam int QUERY  = 1;
  localparam int MERGE  = 2;
  localparam int OUTPUT = 3;
  localparam int BIST   = 4;

  logic [3:0] partition_want;
  logic [2:0] partition_hold [4];
  logic [4:0] branch_want;
  logic [2:0] branch_hold [5];
  logic [4:0] branch_on;

  // --------------------------------------------------------------------------
  // Partition clocks
  // --------------------------------------------------------------------------
  assign partition_want = {4{bist_clock}}
                        | ~walk_idle
                        | busy
                        | result_valid
                        | walk_start
                        | partition_settling
                        | partition_wake
                        | loader_want
                        | query_write;

  for (genvar p = 0; p < 4; p++) begin : g_partition
    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        clock_on[p]       <= 1'b1;
        partition_hold[p] <= 3'(HOLD);
      end else begin
        clock_on[p] <= partition_want[p] | (partition_hold[p] != 3'd0);
        if (partition_want[p]) begin
          partition_hold[p] <= 3'(HOLD);
        end else if (partition_hold[p] != 3'd0) begin
          partition_hold[p] <= partition_hold[p] - 3'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Branch gates
  // --------------------------------------------------------------------------
  // The output buffer takes the merge's words, so it runs whenever the
  // merge runs and one cycle after.
  assign branch_want[LOADER] = bist_clock | loader_want_any;
  assign branch_want[QUERY]  = bist_clock | query_buffer_want;
  assign branch_want[MERGE]  = bist_clock | merge_want;
  assign branch_want[OUTPUT] = bist_clock | output_want | merge_want | branch_on[MERGE] | merge_fresh;
  assign branch_want[BIST]   = bist_clock | bist_want;

  for (genvar b = 0; b < 5; b++) begin : g_branch
    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        branch_on[b]   <= 1'b1;
        branch_hold[b] <= 3'(HOLD);
      end else begin
        branch_on[b] <= branch_want[b] | (branch_hold[b] != 3'd0);
        if (branch_want[b]) begin
          branch_hold[b] <= 3'(HOLD);
        end else if (branch_hold[b] != 3'd0) begin
          branch_hold[b] <= branch_hold[b] - 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      merge_fresh <= 1'b1;
    end else begin
      merge_fresh <= branch_on[MERGE];
    end
  end

  assign loader_on       = branch_on[LOADER];
  assign query_buffer_on = branch_on[QUERY];
  assign merge_on        = branch_on[MERGE];
  assign output_on       = branch_on[OUTPUT];
  assign bist_on         = branch_on[BIST];

endmodule
