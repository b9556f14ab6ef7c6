// ============================================================================
// cluster_tile_loader.sv : tile writes, barrier and tile state
// ============================================================================

module cluster_tile_loader (
  input  logic         clk,
  input  logic         loader_clk,
  input  logic         core_reset_n,
  input  logic         loader_on,

  // queue head
  input  logic         head_valid,
  input  logic         head_write,
  input  logic         head_open,
  input  logic         head_close,
  input  logic         head_abort,
  input  logic         head_invalidate,
  input  logic [1:0]   head_partition,
  input  logic [1:0]   head_other,
  input  logic         head_passed,
  input  logic         head_after_commit,
  input  logic [8:0]   head_address,
  input  logic [255:0] head_data,
  output logic         head_pop,

  // barrier
  input  logic [3:0]   partition_quiet,
  input  logic [3:0]   partition_awake,
  input  logic         commit_waiting,
  input  logic [11:0]  stride_factor,
  input  logic         clear_tiles,

  // tile state
  output logic [3:0]   tile_valid,
  output logic [11:0]  tile_factor,
  output logic         load_open,
  output logic [1:0]   load_partition,
  output logic [3:0]   partition_want,

  // partition write port
  output logic [3:0]   tile_write,
  output logic         tile_first,
  output logic         tile_value,
  output logic [7:0]   tile_row,
  output logic [255:0] tile_data
);

  logic         write_ready;
  logic         open_ready;
  logic         invalidate_ready;
  logic [2:0]   factor;
  logic [4:0]   row_group;
  logic [1:0]   rotation;
  logic [1:0]   source_word [4];
  logic [255:0] rotated_data;
  logic         load;

  // --------------------------------------------------------------------------
  // Head processing
  // --------------------------------------------------------------------------
  // A first beat waits until every query accepted before it has started and
  // its partition has no walk left in flight. An invalidation waits only
  // for the queries before it, since it writes nothing.
  assign write_ready      = loader_on & partition_awake[head_partition];
  assign open_ready       = head_passed
                          & partition_quiet[head_partition]
                          & !(head_after_commit & commit_waiting);
  assign invalidate_ready = head_passed;

  always_comb begin
    head_pop = 1'b0;
    if (head_valid) begin
      if (head_invalidate) begin
        head_pop = invalidate_ready;
      end else if (head_open) begin
        head_pop = write_ready & open_ready;
      end else if (head_write) begin
        head_pop = write_ready;
      end else begin
        head_pop = 1'b1;
      end
    end
  end

  assign load = head_pop & head_write;

  // --------------------------------------------------------------------------
  // Tile state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      load_open      <= 1'b0;
      load_partition <= '0;
    end else if (!clear_tiles) begin
      if (head_valid && head_abort) begin
        load_open <= 1'b0;
      end
      if (head_pop && head_open) begin
        load_open      <= 1'b1;
        load_partition <= head_partition;
      end
      if (head_pop && head_close) begin
        load_open <= 1'b0;
      end
    end
  end

  // Each partition's flag and stride factor are written from constant
  // indices, which every tool reads alike.
  for (genvar p = 0; p < 4; p++) begin : g_tile
    logic opened;
    logic closed;
    logic dropped;

    assign opened  = head_pop & head_open & (head_partition == 2'(p));
    assign closed  = head_pop & head_close & (head_partition == 2'(p));
    assign dropped = head_pop & head_invalidate & (head_other == 2'(p));

    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        tile_valid[p]           <= 1'b0;
        tile_factor[3 * p +: 3] <= 3'd0;
      end else if (clear_tiles) begin
        tile_valid[p] <= 1'b0;
      end else begin
        if (dropped) begin
          tile_valid[p] <= 1'b0;
        end
        if (opened) begin
          tile_valid[p]           <= 1'b0;
          tile_factor[3 * p +: 3] <= stride_factor[3 * p +: 3];
        end
        if (closed) begin
          tile_valid[p] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Rotation
  // --------------------------------------------------------------------------
  // Bank b takes word (b - rot) mod 4 of the beat, so word j lands in bank
  // (j + rot) mod 4.
  assign factor    = head_open ? stride_factor[3 * head_partition +: 3] : tile_factor[3 * head_partition +: 3];
  assign row_group = head_address[7:3];

  always_comb begin
    case (factor)
      3'd0:    rotation = 2'd0;
      3'd1:    rotation = {1'b0, row_group[0]};
      3'd2:    rotation = row_group[1:0];
      3'd3:    rotation = row_group[2:1];
      3'd4:    rotation = row_group[3:2];
      3'd5:    rotation = row_group[4:3];
      default: rotation = {1'b0, row_group[4]};
    endcase
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      source_word[bank]             = 2'(bank) - rotation;
      rotated_data[64 * bank +: 64] = head_data[64 * source_word[bank] +: 64];
    end
  end

  // --------------------------------------------------------------------------
  // Partition write port
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      tile_write <= '0;
    end else begin
      tile_write <= '0;
      if (load) begin
        tile_write[head_partition] <= 1'b1;
      end
    end
  end

  always_ff @(posedge loader_clk) begin
    if (load) begin
      tile_first <= head_open;
      tile_value <= head_address[8];
      tile_row   <= head_address[7:0];
      tile_data  <= rotated_data;
    end
  end

  // partition clocks for the fill
  for (genvar p = 0; p < 4; p++) begin : g_want
    assign partition_want[p] = (head_valid & head_write & (head_partition == 2'(p)))
                             | (load_open & (load_partition == 2'(p)));
  end

endmodule
