// ============================================================================
// segment_bank_array.sv : key and value banks with steering and BIST
// ============================================================================

// Banks 0 to 3 hold keys and banks 4 to 7 values. BIST owns every bank while
// bist_enable is high, then the tile write port, then the walks. Key read
// data is registered beside the macros (G4). Value read data goes straight
// to the value reorder, in the cycle after the read. A BIST read sampled on
// the port registers in cycle n is compared on the macro output in cycle
// n+1, and its fail flag is set on the edge that ends that cycle.
module segment_bank_array (
  input  logic              clk,
  input  logic              reset_n,

  // key walk, G2 registers
  input  logic              key_valid,
  input  logic [3:0][4:0]   key_bank_group,
  input  logic [3:0]        key_bank_enable,
  input  logic [2:0]        key_word,

  // value walk
  input  logic              value_valid,
  input  logic [3:0][4:0]   value_bank_group,
  input  logic [3:0]        value_bank_enable,
  input  logic [2:0]        value_word,

  // tile write port
  input  logic              tile_write,
  input  logic              tile_value,
  input  logic [7:0]        tile_row,
  input  logic [255:0]      tile_data,

  // BIST port
  input  logic              bist_enable,
  input  logic              bist_write,
  input  logic [7:0]        bist_row,
  input  logic              bist_data,
  input  logic              bist_compare,
  input  logic              bist_clear,
  output logic [7:0]        bist_fail,

  // read data, keys registered (G4)
  output logic [3:0][63:0]  key_read_data,
  output logic [3:0][63:0]  value_read_data,
  output logic              busy
);

  // ==========================================================================
  // Write data
  // ==========================================================================

  logic [3:0][63:0] write_data;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      write_data[index] = bist_enable ? {64{bist_data}} : tile_data[64*index +: 64];
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic             bist_access;
  logic [3:0]       read_pending;
  logic [7:0][63:0] macro_data;

  assign bist_access = bist_enable && (bist_write || bist_compare);

  for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
    localparam int  INDEX = bank % 4;
    localparam bit  VALUE = bank >= 4;

    logic       walk_read;
    logic [7:0] walk_row;
    logic       tile_bank_write;
    logic       chip_enable;
    logic       write_enable;
    logic [7:0] address;

    // steering
    if (VALUE) begin : gen_value
      assign walk_read = value_valid && value_bank_enable[INDEX];
      assign walk_row  = {value_bank_group[INDEX], value_word};
    end else begin : gen_key
      assign walk_read = key_valid && key_bank_enable[INDEX];
      assign walk_row  = {key_bank_group[INDEX], key_word};
    end

    assign tile_bank_write = tile_write && (tile_value == VALUE);

    always_comb begin
      if (bist_enable) begin
        chip_enable  = bist_access;
        write_enable = bist_write;
        address      = bist_row;
      end else if (tile_bank_write) begin
        chip_enable  = 1'b1;
        write_enable = 1'b1;
        address      = tile_row;
      end else begin
        chip_enable  = walk_read;
        write_enable = 1'b0;
        address      = walk_row;
      end
    end

    sram_256x64 u_bank (
      .clk          (clk),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_data[INDEX]),
      .read_data    (macro_data[bank])
    );

    // read data is taken only in the cycle after a walk read
    if (VALUE) begin : gen_value_data
      assign value_read_data[INDEX] = macro_data[bank];
    end else begin : gen_key_data
      always_ff @(posedge clk) begin
        if (!reset_n) begin
          read_pending[INDEX] <= 1'b0;
        end else begin
          read_pending[INDEX] <= walk_read && !bist_enable && !tile_bank_write;
        end
      end

      always_ff @(posedge clk) begin
        if (read_pending[INDEX]) begin
          key_read_data[INDEX] <= macro_data[bank];
        end
      end
    end
  end

  // ==========================================================================
  // BIST comparators
  // ==========================================================================

  logic compare;
  logic background;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compare <= 1'b0;
    end else begin
      compare <= bist_enable && bist_compare && !bist_write;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_enable) begin
      background <= bist_data;
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : gen_compare
    logic mismatch;

    assign mismatch = background ? !(&macro_data[bank]) : |macro_data[bank];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        bist_fail[bank] <= 1'b0;
      end else begin
        bist_fail[bank] <= (bist_fail[bank] && !bist_clear) || (compare && mismatch);
      end
    end
  end

  assign busy = |read_pending || compare;

endmodule
