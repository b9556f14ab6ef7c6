// ============================================================================
// cluster_fill_port.sv : fill stream port, framing and beat queue
// ============================================================================

module cluster_fill_port (
  input  logic         clk,
  input  logic         core_reset_n,

  // fill pins
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [255:0] fill_data,
  input  logic [10:0]  fill_addr,
  input  logic         fill_last,

  // holds
  input  logic         port_hold,
  input  logic         commit_waiting,

  // query order
  input  logic [7:0]   query_allocated,
  input  logic [7:0]   query_started,

  // queue slots
  output logic [1:0]   slot_valid,
  output logic [1:0]   slot_open,
  output logic [1:0]   slot_invalidate,
  output logic [3:0]   slot_partition,
  output logic [3:0]   slot_other,
  output logic [1:0]   slot_passed,

  // queue head
  output logic         head_valid,
  output logic         head_write,
  output logic         head_open,
  output logic         head_close,
  output logic         head_abort,
  output logic         head_invalidate,
  output logic [1:0]   head_partition,
  output logic [1:0]   head_other,
  output logic         head_passed,
  output logic         head_after_commit,
  output logic [8:0]   head_address,
  output logic [255:0] head_data,
  input  logic         head_pop,

  // status
  output logic         port_busy,
  output logic         fill_error
);

  localparam int SLOTS = 2;

  // pin register
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [10:0]  beat_address;
  logic         beat_last;
  logic         ready_q;
  logic         accept;

  // framing
  logic         tile_open;
  logic [1:0]   tile_partition;
  logic [8:0]   tile_expected;
  logic         open_next;
  logic [1:0]   partition_next;
  logic [8:0]   expected_next;
  logic [8:0]   beat_index;
  logic [1:0]   beat_partition;
  logic         push;
  logic         framing_error;
  logic         entry_write;
  logic         entry_open;
  logic         entry_close;
  logic         entry_abort;
  logic         entry_invalidate;
  logic [1:0]   entry_partition;

  // queue
  logic         head_slot;
  logic         tail_slot;
  logic [2:0]   occupied_next;
  logic         write_flag       [SLOTS];
  logic         open_flag        [SLOTS];
  logic         close_flag       [SLOTS];
  logic         abort_flag       [SLOTS];
  logic         invalidate_flag  [SLOTS];
  logic         after_commit     [SLOTS];
  logic [1:0]   partition_field  [SLOTS];
  logic [1:0]   other_field      [SLOTS];
  logic [7:0]   boundary         [SLOTS];
  logic         passed           [SLOTS];
  logic [8:0]   address_field    [SLOTS];
  logic [255:0] data_field       [SLOTS];

  // --------------------------------------------------------------------------
  // Pin register
  // --------------------------------------------------------------------------
  assign fill_ready = ready_q & core_reset_n;
  assign accept     = fill_valid & fill_ready;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data    <= fill_data;
      beat_address <= fill_addr;
      beat_last    <= fill_last;
    end
  end

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------
  // Every beat is classified in the cycle after it is taken, so its order
  // against the query stream is that of the two ports.
  assign beat_index     = beat_address[8:0];
  assign beat_partition = beat_address[10:9];

  always_comb begin
    open_next        = tile_open;
    partition_next   = tile_partition;
    expected_next    = tile_expected;
    push             = 1'b0;
    framing_error    = 1'b0;
    entry_write      = 1'b0;
    entry_open       = 1'b0;
    entry_close      = 1'b0;
    entry_abort      = 1'b0;
    entry_invalidate = 1'b0;
    entry_partition  = tile_partition;

    if (beat_valid) begin
      if (!tile_open) begin
        entry_partition = beat_partition;
        if (beat_index != 9'd0) begin
          framing_error = 1'b1;
        end else if (beat_last) begin
          push             = 1'b1;
          framing_error    = 1'b1;
          entry_invalidate = 1'b1;
        end else begin
          push           = 1'b1;
          entry_write    = 1'b1;
          entry_open     = 1'b1;
          open_next      = 1'b1;
          partition_next = beat_partition;
          expected_next  = 9'd1;
        end
      end else if (beat_partition != tile_partition) begin
        push             = 1'b1;
        framing_error    = 1'b1;
        entry_abort      = 1'b1;
        entry_invalidate = 1'b1;
        open_next        = 1'b0;
      end else if ((beat_index != tile_expected) || (beat_last != (beat_index == 9'd511))) begin
        push          = 1'b1;
        framing_error = 1'b1;
        entry_abort   = 1'b1;
        open_next     = 1'b0;
      end else begin
        push          = 1'b1;
        entry_write   = 1'b1;
        entry_close   = beat_last;
        open_next     = !beat_last;
        expected_next = tile_expected + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      tile_open      <= 1'b0;
      tile_partition <= '0;
      tile_expected  <= '0;
    end else begin
      tile_open      <= open_next;
      tile_partition <= partition_next;
      tile_expected  <= expected_next;
    end
  end

  assign fill_error = framing_error;

  // --------------------------------------------------------------------------
  // Beat queue
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      head_slot <= 1'b0;
      tail_slot <= 1'b0;
    end else begin
      if (push) begin
        tail_slot <= !tail_slot;
      end
      if (head_pop) begin
        head_slot <= !head_slot;
      end
    end
  end

  // A slot passes its boundary once every query accepted before the beat
  // has started. The started count moves by one, so equality is enough.
  // The scheduler takes the flag without delay, so no later query starts
  // on the old state; the loader takes the registered flag.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        slot_valid[s] <= 1'b0;
        passed[s]     <= 1'b0;
      end else if (push && (tail_slot == 1'(s))) begin
        slot_valid[s] <= 1'b1;
        passed[s]     <= (query_started == query_allocated);
      end else begin
        if (head_pop && (head_slot == 1'(s))) begin
          slot_valid[s] <= 1'b0;
        end
        if (query_started == boundary[s]) begin
          passed[s] <= 1'b1;
        end
      end
    end

    // A first beat waits only for the commit that was pending when it
    // arrived. The flag falls once that commit is applied or dropped, so a
    // later commit, which may wait for queries behind this beat, cannot
    // hold it.
    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        after_commit[s] <= 1'b0;
      end else if (push && (tail_slot == 1'(s))) begin
        after_commit[s] <= commit_waiting;
      end else if (!commit_waiting) begin
        after_commit[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (push && (tail_slot == 1'(s))) begin
        write_flag[s]      <= entry_write;
        open_flag[s]       <= entry_open;
        close_flag[s]      <= entry_close;
        abort_flag[s]      <= entry_abort;
        invalidate_flag[s] <= entry_invalidate;
        partition_field[s] <= entry_partition;
        other_field[s]     <= beat_partition;
        boundary[s]        <= query_allocated;
        address_field[s]   <= beat_index;
        data_field[s]      <= beat_data;
      end
    end

    assign slot_open[s]               = open_flag[s];
    assign slot_invalidate[s]         = invalidate_flag[s];
    assign slot_partition[2 * s +: 2] = partition_field[s];
    assign slot_other[2 * s +: 2]     = other_field[s];
    assign slot_passed[s]             = passed[s] | (query_started == boundary[s]);
  end

  assign head_valid        = slot_valid[head_slot];
  assign head_write        = write_flag[head_slot];
  assign head_open         = open_flag[head_slot];
  assign head_close        = close_flag[head_slot];
  assign head_abort        = abort_flag[head_slot];
  assign head_invalidate   = invalidate_flag[head_slot];
  assign head_partition    = partition_field[head_slot];
  assign head_other        = other_field[head_slot];
  assign head_passed       = passed[head_slot];
  assign head_after_commit = after_commit[head_slot];
  assign head_address      = address_field[head_slot];
  assign head_data         = data_field[head_slot];

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------
  // Ready is registered, so it assumes a beat in every cycle where it is
  // high. A new first beat is held back while a commit waits.
  assign occupied_next = 3'(slot_valid[0]) + 3'(slot_valid[1]) + 3'(push) - 3'(head_pop);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= ((occupied_next + 3'(ready_q)) < 3'(SLOTS))
               & !port_hold
               & !(commit_waiting & !open_next);
    end
  end

  assign port_busy = beat_valid | slot_valid[0] | slot_valid[1] | tile_open;

endmodule
