// ============================================================================
// segment_block_exponent.sv : block exponents of the tile's values
// ============================================================================

// Each value row write raises the exponent of block tile_row[2:0] to the
// largest decoded exponent among its 32 bytes. The maximum is formed as a
// thermometer code, so it is an OR over the bytes instead of a compare tree.
module segment_block_exponent (
  input  logic           clk,
  input  logic           reset_n,

  // tile write port
  input  logic           tile_write,
  input  logic           tile_first,
  input  logic           tile_value,
  input  logic [2:0]     tile_block,
  input  logic [255:0]   tile_data,

  output logic [7:0][3:0] block_exponent,
  output logic            busy
);

  // ==========================================================================
  // Largest exponent of the row
  // ==========================================================================

  // level[n] is set when some byte decodes to an exponent of at least n+2
  logic [13:0] row_level;

  always_comb begin
    row_level = '0;
    for (int index = 0; index < 32; index++) begin
      logic [3:0] field;
      logic       not_a_number;
      field        = tile_data[8*index+3 +: 4];
      not_a_number = (field == 4'hf) && (tile_data[8*index +: 3] == 3'h7);
      for (int level = 0; level < 14; level++) begin
        row_level[level] = row_level[level] | (!not_a_number && field >= 4'(level + 2));
      end
    end
  end

  logic        update_valid;
  logic        update_first;
  logic        update_value;
  logic [2:0]  update_block;
  logic [13:0] update_level;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= tile_write;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_write) begin
      update_first <= tile_first;
      update_value <= tile_value;
      update_block <= tile_block;
      update_level <= row_level;
    end
  end

  // ==========================================================================
  // Block update
  // ==========================================================================

  logic [3:0] row_exponent;

  always_comb begin
    row_exponent = 4'd1;
    for (int level = 0; level < 14; level++) begin
      if (update_level[level]) begin
        row_exponent = 4'(level + 2);
      end
    end
  end

  // the first beat of a tile clears every block
  always_ff @(posedge clk) begin
    if (update_valid && (update_first || update_value)) begin
      for (int block = 0; block < 8; block++) begin
        logic [3:0] kept;
        kept = update_first ? 4'd0 : block_exponent[block];
        if (update_value && update_block == 3'(block) && row_exponent > kept) begin
          block_exponent[block] <= row_exponent;
        end else begin
          block_exponent[block] <= kept;
        end
      end
    end
  end

  assign busy = update_valid;

endmodule
