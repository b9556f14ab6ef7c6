// ============================================================================
// segment_address_generator.sv : key walk, lane masks and bank addresses
// ============================================================================

module segment_address_generator #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  reset_n,

  // walk launch, from the port registers
  input  logic                  launch,
  input  logic [6:0]            cfg_start,
  input  logic [6:0]            cfg_stride,
  input  logic [6:0]            cfg_dilation,
  input  logic [7:0]            cfg_limit,

  // last-group stall
  input  logic                  result_free,
  output logic                  active,
  output logic                  word_issue,
  output logic                  last_group_issue,

  // G2 registers
  output logic                  issue_valid,
  output logic [2:0]            issue_word,
  output logic [3:0][4:0]       issue_bank_group,
  output logic [3:0]            issue_bank_enable,
  output logic [LANES-1:0][3:0] issue_lane_select,
  output logic                  issue_first_group,
  output logic                  issue_last_group
);

  function automatic logic [2:0] trailing_zeros(input logic [6:0] value);
    trailing_zeros = 3'd7;
    for (int bit_index = 6; bit_index >= 0; bit_index--) begin
      if (value[bit_index]) begin
        trailing_zeros = 3'(bit_index);
      end
    end
  endfunction

  function automatic logic [1:0] rotation(input logic [4:0] row_group, input logic [2:0] factor);
    case (factor)
      3'd0:    rotation = 2'd0;
      3'd1:    rotation = {1'b0, row_group[0]};
      default: rotation = 2'(row_group >> (factor - 3'd2));
    endcase
  endfunction

  // ==========================================================================
  // Walk registers (G1)
  // ==========================================================================

  logic [6:0]            start;
  logic [6:0]            stride;
  logic [6:0]            dilation;
  logic [7:0]            limit;
  logic [2:0]            factor;
  logic                  starting;
  logic                  running;
  logic [LANES-1:0][8:0] key;
  logic [2:0]            word;
  logic                  first_group;
  logic                  last_group;
  logic                  next_is_last;

  logic stall;
  logic group_end;

  // The last group waits at its first word until the result register is
  // free, so a result is never overwritten before the merge has read it.
  assign stall            = last_group && (word == 3'd0) && !result_free;
  assign word_issue       = running && !stall;
  assign last_group_issue = word_issue && last_group && (word == 3'd0);
  assign group_end        = word_issue && (word == 3'd7);
  assign active           = starting || running;

  // The settings are copied from the port registers first and the lane keys
  // formed a cycle later, so no adder hangs on the port registers.
  always_ff @(posedge clk) begin
    if (launch) begin
      start    <= cfg_start;
      stride   <= cfg_stride;
      dilation <= cfg_dilation;
      limit    <= cfg_limit;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      starting <= 1'b0;
      running  <= 1'b0;
    end else begin
      starting <= launch;
      if (starting) begin
        running <= 1'b1;
      end else if (group_end && last_group) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (starting) begin
      for (int lane = 0; lane < LANES; lane++) begin
        key[lane] <= 9'(start) + 9'(lane) * 9'(stride);
      end
      word        <= 3'd0;
      first_group <= 1'b1;
      last_group  <= (8'(start) + 8'(dilation)) >= limit;
      factor      <= trailing_zeros(stride);
    end else if (word_issue) begin
      word <= word + 3'd1;
      if (group_end) begin
        for (int lane = 0; lane < LANES; lane++) begin
          key[lane] <= key[lane] + 9'(dilation);
        end
        first_group <= 1'b0;
        last_group  <= next_is_last;
      end
    end
  end

  // next group is the last, settled long before the group ends
  always_ff @(posedge clk) begin
    if (running) begin
      next_is_last <= (10'(key[0]) + 10'({dilation, 1'b0})) >= 10'(limit);
    end
  end

  // ==========================================================================
  // Bank and row per lane (G2)
  // ==========================================================================

  logic [LANES-1:0][3:0] lane_select;
  logic [LANES-1:0][4:0] lane_group;
  logic [3:0][4:0]       bank_group;
  logic [3:0]            bank_enable;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0] bank;
      logic       unmasked;

      unmasked          = key[lane] < 9'(limit);
      lane_group[lane]  = key[lane][6:2];
      bank              = key[lane][1:0] + rotation(lane_group[lane], factor);
      lane_select[lane] = {4{unmasked}} & (4'b0001 << bank);
    end

    for (int bank = 0; bank < 4; bank++) begin
      bank_enable[bank] = 1'b0;
      bank_group[bank]  = 5'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        bank_enable[bank] = bank_enable[bank] | lane_select[lane][bank];
        bank_group[bank]  = bank_group[bank] | ({5{lane_select[lane][bank]}} & lane_group[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= word_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (word_issue) begin
      issue_word <= word;
    end
  end

  // group fields change only at the first word
  always_ff @(posedge clk) begin
    if (word_issue && (word == 3'd0)) begin
      issue_bank_group  <= bank_group;
      issue_bank_enable <= bank_enable;
      issue_lane_select <= lane_select;
      issue_first_group <= first_group;
      issue_last_group  <= last_group;
    end
  end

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

  // unmasked lanes of a group never share a bank
  always_ff @(posedge clk) begin
    if (checks_enabled && reset_n && word_issue) begin
      for (int bank = 0; bank < 4; bank++) begin
        logic [$clog2(LANES+1)-1:0] users;
        users = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          users = users + $bits(users)'(lane_select[lane][bank]);
        end
        assert (users <= 1)
          else $error("bank %0d taken by %0d lanes in one cycle", bank, users);
      end
      assert (lane_select[0] != 4'd0)
        else $error("lane 0 masked in an issued group");
    end
  end
`endif

endmodule
