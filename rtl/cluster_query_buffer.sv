// ============================================================================
// cluster_query_buffer.sv : query buffer macros and query broadcast
// ============================================================================

module cluster_query_buffer (
  input  logic         clk,
  input  logic         buffer_clk,
  input  logic         core_reset_n,
  input  logic         buffer_on,

  // beats from the query port
  input  logic         beat_valid,
  input  logic         beat_second,
  input  logic         beat_void,
  input  logic [5:0]   beat_index,
  input  logic [255:0] beat_data,
  output logic         beat_done,
  output logic [7:0]   query_written,

  // broadcast
  input  logic         broadcast_start,
  input  logic [5:0]   broadcast_index,
  input  logic [3:0]   broadcast_mask,
  output logic         broadcast_done,

  // partition query port
  output logic [3:0]   query_write,
  output logic [1:0]   query_word,
  output logic [127:0] query_data,

  // BIST target
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_row,
  input  logic         bist_data,
  input  logic         bist_compare,
  input  logic         bist_clear,
  output logic [1:0]   bist_fail,

  output logic         buffer_want
);

  // BIST port registers
  logic         bist_enable_q;
  logic         bist_write_q;
  logic [7:0]   bist_row_q;
  logic         bist_data_q;
  logic         bist_compare_q;
  logic         bist_clear_q;
  logic         compare_q;
  logic         expected_q;

  // broadcast
  logic         reading;
  logic [5:0]   read_index;
  logic [1:0]   read_word;
  logic [3:0]   read_mask;
  logic         capture_q;
  logic [1:0]   capture_word;

  // macro pins
  logic         bist_access;
  logic         read_access;
  logic         write_access;
  logic         write_phase;
  logic         chip_enable;
  logic         write_enable;
  logic [7:0]   address;
  logic [127:0] write_row;
  logic [63:0]  write_low;
  logic [63:0]  write_high;
  logic [63:0]  read_low;
  logic [63:0]  read_high;

  // --------------------------------------------------------------------------
  // Access arbitration
  // --------------------------------------------------------------------------
  // BIST owns the macros while enabled. Broadcast reads go before beat
  // writes, because a start can wait on them.
  assign bist_access  = buffer_on & bist_enable_q & (bist_write_q | bist_compare_q);
  assign read_access  = buffer_on & !bist_enable_q & reading;
  assign write_access = buffer_on & !bist_enable_q & !reading & beat_valid & !beat_void;

  assign chip_enable  = bist_access | read_access | write_access;
  assign write_enable = bist_enable_q ? bist_write_q : write_access;

  always_comb begin
    if (bist_enable_q) begin
      address = bist_row_q;
    end else if (reading) begin
      address = {read_index, read_word};
    end else begin
      address = {beat_index, beat_second, write_phase};
    end
  end

  assign write_row  = write_phase ? beat_data[255:128] : beat_data[127:0];
  assign write_low  = bist_enable_q ? {64{bist_data_q}} : write_row[63:0];
  assign write_high = bist_enable_q ? {64{bist_data_q}} : write_row[127:64];

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------
  sram_256x64 u_low (
    .clk          (buffer_clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_low),
    .read_data    (read_low)
  );

  sram_256x64 u_high (
    .clk          (buffer_clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_high),
    .read_data    (read_high)
  );

  // --------------------------------------------------------------------------
  // Beat writes
  // --------------------------------------------------------------------------
  // Each beat is two rows. A void beat writes nothing but still counts, so
  // the written count passes over its index.
  assign beat_done = (write_access & write_phase) | (beat_valid & beat_void);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      write_phase   <= 1'b0;
      query_written <= '0;
    end else begin
      if (write_access) begin
        write_phase <= !write_phase;
      end
      if (beat_done && beat_second) begin
        query_written <= query_written + 8'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Broadcast
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      reading        <= 1'b0;
      read_word      <= '0;
      capture_q      <= 1'b0;
      query_write    <= '0;
      broadcast_done <= 1'b0;
    end else begin
      if (broadcast_start) begin
        reading   <= 1'b1;
        read_word <= '0;
      end else if (read_access) begin
        read_word <= read_word + 2'd1;
        if (read_word == 2'd3) begin
          reading <= 1'b0;
        end
      end

      capture_q      <= read_access;
      query_write    <= capture_q ? read_mask : 4'd0;
      broadcast_done <= capture_q & (capture_word == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (broadcast_start) begin
      read_index <= broadcast_index;
      read_mask  <= broadcast_mask;
    end
    if (read_access) begin
      capture_word <= read_word;
    end
    if (capture_q) begin
      query_word <= capture_word;
    end
  end

  // read data is valid only in the cycle after the read
  always_ff @(posedge buffer_clk) begin
    if (capture_q) begin
      query_data <= {read_high, read_low};
    end
  end

  // --------------------------------------------------------------------------
  // BIST target
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      bist_enable_q  <= 1'b0;
      bist_write_q   <= 1'b0;
      bist_compare_q <= 1'b0;
      bist_clear_q   <= 1'b0;
      compare_q      <= 1'b0;
      bist_fail      <= '0;
    end else begin
      bist_enable_q  <= bist_enable;
      bist_write_q   <= bist_enable & bist_write;
      bist_compare_q <= bist_enable & bist_compare;
      bist_clear_q   <= bist_clear;
      compare_q      <= bist_access & !bist_write_q & bist_compare_q;

      if (bist_clear_q) begin
        bist_fail <= '0;
      end else if (compare_q) begin
        bist_fail[0] <= bist_fail[0] | (read_low  != {64{expected_q}});
        bist_fail[1] <= bist_fail[1] | (read_high != {64{expected_q}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bist_enable) begin
      bist_row_q  <= bist_row;
      bist_data_q <= bist_data;
    end
    if (bist_access) begin
      expected_q <= bist_data_q;
    end
  end

  assign buffer_want = beat_valid | reading | capture_q | bist_enable_q | compare_q;

endmodule
