// ============================================================================
// cluster_output_buffer.sv : result buffer macros and output stream port
// ============================================================================

module cluster_output_buffer (
  input  logic         clk,
  input  logic         buffer_clk,
  input  logic         core_reset_n,
  input  logic         buffer_on,

  // merge writes
  input  logic         merge_write,
  input  logic [2:0]   merge_word,
  input  logic [127:0] merge_data,
  input  logic         merge_error,

  // output pins
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_last,
  output logic         out_error,

  // BIST target
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_row,
  input  logic         bist_data,
  input  logic         bist_compare,
  input  logic         bist_clear,
  output logic [1:0]   bist_fail,

  output logic         result_freed,
  output logic         buffer_want,
  output logic         buffer_busy
);

  // write stage
  logic         write_pending;
  logic [2:0]   write_word;
  logic [127:0] write_data;
  logic         write_error;
  logic [4:0]   write_slot;
  logic [31:0]  error_flags;
  logic [5:0]   stored;

  // read side
  logic [4:0]   read_slot;
  logic [1:0]   read_beat;
  logic         read_half;
  logic         filling;
  logic         capture_low;
  logic         capture_high;
  logic         capture_last;
  logic         capture_error;
  logic         output_valid_q;
  logic         slot_done;

  // BIST port registers
  logic         bist_enable_q;
  logic         bist_write_q;
  logic [7:0]   bist_row_q;
  logic         bist_data_q;
  logic         bist_compare_q;
  logic         bist_clear_q;
  logic         compare_q;
  logic         expected_q;

  // macro pins
  logic         bist_access;
  logic         write_access;
  logic         read_access;
  logic         chip_enable;
  logic         write_enable;
  logic [7:0]   address;
  logic [63:0]  write_low;
  logic [63:0]  write_high;
  logic [63:0]  read_low;
  logic [63:0]  read_high;

  // --------------------------------------------------------------------------
  // Write stage
  // --------------------------------------------------------------------------
  // The merge never waits, so its word is taken into a register every time
  // and written in the next cycle, ahead of any read.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= merge_write;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_write) begin
      write_word  <= merge_word;
      write_data  <= merge_data;
      write_error <= merge_error;
    end
  end

  // --------------------------------------------------------------------------
  // Access arbitration
  // --------------------------------------------------------------------------
  assign bist_access  = buffer_on & bist_enable_q & (bist_write_q | bist_compare_q);
  assign write_access = buffer_on & !bist_enable_q & write_pending;
  assign read_access  = buffer_on
                      & !bist_enable_q
                      & !write_pending
                      & (stored != 6'd0)
                      & !output_valid_q
                      & (!filling | read_half);

  assign chip_enable  = bist_access | write_access | read_access;
  assign write_enable = bist_enable_q ? bist_write_q : write_access;

  always_comb begin
    if (bist_enable_q) begin
      address = bist_row_q;
    end else if (write_pending) begin
      address = {write_slot, write_word};
    end else begin
      address = {read_slot, read_beat, read_half};
    end
  end

  assign write_low  = bist_enable_q ? {64{bist_data_q}} : write_data[63:0];
  assign write_high = bist_enable_q ? {64{bist_data_q}} : write_data[127:64];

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
  // Result slots
  // --------------------------------------------------------------------------
  assign slot_done = read_access & read_half & (read_beat == 2'd3);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      write_slot   <= '0;
      read_slot    <= '0;
      read_beat    <= '0;
      read_half    <= 1'b0;
      stored       <= '0;
      error_flags  <= '0;
      result_freed <= 1'b0;
    end else begin
      result_freed <= slot_done;

      if (write_access && (write_word == 3'd7)) begin
        write_slot              <= write_slot + 5'd1;
        error_flags[write_slot] <= write_error;
      end

      if (read_access) begin
        read_half <= !read_half;
        if (read_half) begin
          read_beat <= read_beat + 2'd1;
        end
        if (slot_done) begin
          read_slot <= read_slot + 5'd1;
        end
      end

      stored <= stored
              + 6'(write_access && (write_word == 3'd7))
              - 6'(slot_done);
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  // A beat is read as two rows straight into the output register while it
  // is empty, so the register never changes under a waiting beat.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      filling        <= 1'b0;
      capture_low    <= 1'b0;
      capture_high   <= 1'b0;
      output_valid_q <= 1'b0;
    end else begin
      capture_low  <= read_access & !read_half;
      capture_high <= read_access & read_half;

      if (read_access && !read_half) begin
        filling <= 1'b1;
      end else if (capture_high) begin
        filling <= 1'b0;
      end

      if (capture_high) begin
        output_valid_q <= 1'b1;
      end else if (out_valid && out_ready) begin
        output_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_access && read_half) begin
      capture_last  <= (read_beat == 2'd3);
      capture_error <= error_flags[read_slot];
    end
    if (capture_low) begin
      out_data[127:0] <= {read_high, read_low};
    end
    if (capture_high) begin
      out_data[255:128] <= {read_high, read_low};
    end
  end

  // Framing outputs are control outputs, so they are known from reset on.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      out_last  <= 1'b0;
      out_error <= 1'b0;
    end else if (capture_high) begin
      out_last  <= capture_last;
      out_error <= capture_error;
    end
  end

  assign out_valid = output_valid_q & core_reset_n;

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

  assign buffer_want = write_pending
                     | ((stored != 6'd0) & !output_valid_q)
                     | filling
                     | capture_low
                     | capture_high
                     | bist_enable_q
                     | compare_q;

  assign buffer_busy = write_pending | (stored != 6'd0) | filling | output_valid_q;

endmodule
