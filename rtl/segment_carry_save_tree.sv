// ============================================================================
// segment_carry_save_tree.sv : carry-save reduction of many operands
// ============================================================================

// The outputs add to the sum of the operands modulo 2^WIDTH. Operands must
// therefore be sign-extended to the full width before they enter. Levels
// of 3:2 compressors are added until at most OUTPUTS operands are left.
module segment_carry_save_tree #(
  parameter int WIDTH   = 16,
  parameter int COUNT   = 3,
  parameter int OUTPUTS = 2
) (
  input  logic [COUNT-1:0][WIDTH-1:0]   operands,
  output logic [OUTPUTS-1:0][WIDTH-1:0] reduced
);

  // operands left after a number of 3:2 levels
  function automatic int operands_after(input int levels);
    int remaining;
    remaining = COUNT;
    for (int level = 0; level < levels; level++) begin
      remaining = (remaining / 3) * 2 + remaining % 3;
    end
    return remaining;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (operands_after(levels) > OUTPUTS) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // ==========================================================================
  // Compressor levels
  // ==========================================================================

  for (genvar level = 0; level <= LEVELS; level++) begin : gen_level
    localparam int OPERANDS = operands_after(level);

    logic [WIDTH-1:0] operand [OPERANDS];

    if (level == 0) begin : gen_input
      for (genvar index = 0; index < OPERANDS; index++) begin : gen_operand
        assign operand[index] = operands[index];
      end
    end else begin : gen_compress
      localparam int PREVIOUS = operands_after(level - 1);
      localparam int ADDERS   = PREVIOUS / 3;

      for (genvar adder = 0; adder < ADDERS; adder++) begin : gen_adder
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;
        logic [WIDTH-2:0] majority;

        assign first    = gen_level[level-1].operand[3*adder];
        assign second   = gen_level[level-1].operand[3*adder+1];
        assign third    = gen_level[level-1].operand[3*adder+2];
        assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0])
                        | (first[WIDTH-2:0] & third[WIDTH-2:0])
                        | (second[WIDTH-2:0] & third[WIDTH-2:0]);

        assign operand[2*adder]   = first ^ second ^ third;
        assign operand[2*adder+1] = {majority, 1'b0};
      end

      for (genvar index = 0; index < PREVIOUS - 3 * ADDERS; index++) begin : gen_pass
        assign operand[2*ADDERS+index] = gen_level[level-1].operand[3*ADDERS+index];
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  localparam int LEFT = operands_after(LEVELS);

  for (genvar index = 0; index < OUTPUTS; index++) begin : gen_output
    if (index < LEFT) begin : gen_operand
      assign reduced[index] = gen_level[LEVELS].operand[index];
    end else begin : gen_zero
      assign reduced[index] = '0;
    end
  end

endmodule
