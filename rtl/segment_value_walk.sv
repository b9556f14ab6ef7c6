// ============================================================================
// segment_value_walk.sv : group queue and value bank addresses
// ============================================================================

// Each key group leaves its bank addresses, lane selects and walk flags in
// the queue at its first G2 word. The score stage reads them for the lane
// masks, and the value walk replays them on the value banks once the
// group's weights exist, with the group's change of M beside them.
module segment_value_walk #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  reset_n,

  // key groups, from the G2 registers
  input  logic                  key_valid,
  input  logic [2:0]            key_word,
  input  logic [3:0][4:0]       key_bank_group,
  input  logic [3:0]            key_bank_enable,
  input  logic [LANES-1:0][3:0] key_lane_select,
  input  logic                  key_first_group,
  input  logic                  key_last_group,

  // group of the score stage
  input  logic                  score_advance,
  output logic [LANES-1:0]      score_unmasked,
  output logic                  score_first_group,
  output logic                  score_last_group,

  // value walk start
  input  logic                  value_start,
  input  logic [4:0]            value_rescale,

  // value bank addresses
  output logic                  issue_valid,
  output logic [2:0]            issue_word,
  output logic [3:0][4:0]       issue_bank_group,
  output logic [3:0]            issue_bank_enable,

  // reorder, in the cycle after the read
  output logic                  reorder_load,
  output logic [LANES-1:0][3:0] reorder_select,
  output logic                  group_advance,

  // lane values, beside the reorder output
  output logic                  lane_valid,
  output logic [2:0]            lane_word,
  output logic                  lane_first_group,
  output logic                  lane_last_group,
  output logic [4:0]            lane_rescale,
  output logic                  busy
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [3:0][4:0]       bank_group;
    logic [3:0]            bank_enable;
    logic [LANES-1:0][3:0] lane_select;
    logic                  first_group;
    logic                  last_group;
  } group_entry;

  // ==========================================================================
  // Group queue
  // ==========================================================================

  group_entry [DEPTH-1:0] entry;
  logic [1:0]             write_pointer;
  logic [1:0]             score_pointer;
  logic [1:0]             value_pointer;
  logic [2:0]             count;
  logic                   push;
  group_entry             value_entry;

  assign push = key_valid && key_word == 3'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 2'd0;
      score_pointer <= 2'd0;
      value_pointer <= 2'd0;
      count         <= 3'd0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      score_pointer <= score_pointer + 2'(score_advance);
      value_pointer <= value_pointer + 2'(value_start);
      count         <= count + 3'(push) - 3'(value_start);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= '{
        bank_group:  key_bank_group,
        bank_enable: key_bank_enable,
        lane_select: key_lane_select,
        first_group: key_first_group,
        last_group:  key_last_group
      };
    end
  end

  assign value_entry = entry[value_pointer];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      score_unmasked[lane] = |entry[score_pointer].lane_select[lane];
    end
  end

  assign score_first_group = entry[score_pointer].first_group;
  assign score_last_group  = entry[score_pointer].last_group;

  // ==========================================================================
  // Value address register
  // ==========================================================================

  logic [LANES-1:0][3:0] issue_select;
  logic                  issue_first_group;
  logic                  issue_last_group;
  logic [4:0]            issue_rescale;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
    end else if (value_start) begin
      issue_valid <= 1'b1;
    end else if (issue_word == 3'd7) begin
      issue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (value_start) begin
      issue_word        <= 3'd0;
      issue_bank_group  <= value_entry.bank_group;
      issue_bank_enable <= value_entry.bank_enable;
      issue_select      <= value_entry.lane_select;
      issue_first_group <= value_entry.first_group;
      issue_last_group  <= value_entry.last_group;
      issue_rescale     <= value_rescale;
    end else if (issue_valid) begin
      issue_word <= issue_word + 3'd1;
    end
  end

  // ==========================================================================
  // Macro and reorder stages
  // ==========================================================================

  // The reorder takes the value read data in the cycle after the read.
  logic [2:0] macro_word;
  logic       macro_first_group;
  logic       macro_last_group;
  logic [4:0] macro_rescale;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reorder_load <= 1'b0;
      lane_valid   <= 1'b0;
    end else begin
      reorder_load <= issue_valid;
      lane_valid   <= reorder_load;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      macro_word        <= issue_word;
      reorder_select    <= issue_select;
      macro_first_group <= issue_first_group;
      macro_last_group  <= issue_last_group;
      macro_rescale     <= issue_rescale;
    end
    if (reorder_load) begin
      lane_word        <= macro_word;
      lane_first_group <= macro_first_group;
      lane_last_group  <= macro_last_group;
      lane_rescale     <= macro_rescale;
    end
  end

  assign group_advance = reorder_load && macro_word == 3'd0;

  assign busy = count != 3'd0 || issue_valid || reorder_load || lane_valid;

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
      assert (!(push && !value_start && count == 3'(DEPTH)))
        else $error("group queue overflow");
      assert (!(value_start && count == 3'd0))
        else $error("value walk started without a group");
      assert (!(value_start && issue_valid && issue_word != 3'd7))
        else $error("value walk started over a running group");
    end
  end
`endif

endmodule
