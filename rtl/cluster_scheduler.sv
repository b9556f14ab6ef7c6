// ============================================================================
// cluster_scheduler.sv : query start, walk refusal, broadcast and jobs
// ============================================================================

module cluster_scheduler (
  input  logic        clk,
  input  logic        core_reset_n,

  // query order
  input  logic [7:0]  query_allocated,
  input  logic [7:0]  query_written,
  input  logic        head_void,
  output logic [7:0]  query_started,

  // configuration
  input  logic [3:0]  active_mask,
  input  logic [11:0] stride_factor,
  input  logic        commit_waiting,
  input  logic [7:0]  commit_boundary,

  // tiles
  input  logic [3:0]  tile_valid,
  input  logic [11:0] tile_factor,
  input  logic        load_open,
  input  logic [1:0]  load_partition,
  input  logic [1:0]  slot_valid,
  input  logic [1:0]  slot_open,
  input  logic [1:0]  slot_invalidate,
  input  logic [3:0]  slot_partition,
  input  logic [3:0]  slot_other,
  input  logic [1:0]  slot_passed,

  // partitions
  input  logic [3:0]  walk_idle,
  input  logic [3:0]  busy,
  input  logic [3:0]  result_valid,
  input  logic [3:0]  clock_on,
  output logic [3:0]  walk_start,
  output logic [3:0]  partition_quiet,
  output logic [3:0]  partition_settling,
  output logic [3:0]  partition_wake,

  // broadcast
  output logic        broadcast_start,
  output logic [5:0]  broadcast_index,
  output logic [3:0]  broadcast_mask,
  input  logic        broadcast_done,

  // results
  input  logic        result_freed,
  output logic        job_valid,
  input  logic        job_ready,
  output logic [3:0]  job_started,
  output logic        job_error,
  input  logic        merge_on,
  input  logic        merge_busy,

  // cluster state
  input  logic        bist_active,
  input  logic        fill_busy,
  input  logic        query_busy,
  input  logic        output_busy,
  output logic        cluster_quiet,
  output logic        walk_refused
);

  // walk_start reaches walk_idle and busy through the partition's port
  // registers, so both are stale for a few cycles after a start.
  localparam int SETTLE     = 5;
  localparam int RESULTS    = 32;
  localparam int JOB_DEPTH  = 4;

  // head decision
  logic        head_present;
  logic        commit_block;
  logic [3:0]  fill_block;
  logic [3:0]  invalidate_pending;
  logic [3:0]  refuse;
  logic        blocked;
  logic        start_term;
  logic        skip_term;
  logic [3:0]  walk_term;
  logic [3:0]  active_term;
  logic        error_term;
  logic        changed;
  logic        partitions_ready;
  logic        start;
  logic        skip;

  // broadcast
  logic        spare_valid;
  logic        broadcast_pending;
  logic        broadcast_go;

  // settle
  logic [2:0]  settle [4];
  logic [3:0]  settled;

  // results and jobs
  logic [5:0]  reserved;
  logic [4:0]  job_fifo [JOB_DEPTH];
  logic [1:0]  job_read;
  logic [1:0]  job_write;
  logic [2:0]  job_count;
  logic        job_pop;

  // --------------------------------------------------------------------------
  // Head query
  // --------------------------------------------------------------------------
  assign head_present = (query_written != query_started);
  assign commit_block = commit_waiting & (query_started == commit_boundary);

  // A queued first beat whose boundary the head has reached holds every
  // query on its partition, and so does the tile the loader has open.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      fill_block[p]         = load_open & (load_partition == 2'(p));
      invalidate_pending[p] = 1'b0;
      for (int s = 0; s < 2; s++) begin
        if (slot_valid[s] && slot_passed[s] && slot_open[s] && (slot_partition[2 * s +: 2] == 2'(p))) begin
          fill_block[p] = 1'b1;
        end
        if (slot_valid[s] && slot_passed[s] && slot_invalidate[s] && (slot_other[2 * s +: 2] == 2'(p))) begin
          invalidate_pending[p] = 1'b1;
        end
      end
      refuse[p] = active_mask[p]
                & (!tile_valid[p] | invalidate_pending[p] | (tile_factor[3 * p +: 3] != stride_factor[3 * p +: 3]));
    end
  end

  assign blocked = |(active_mask & fill_block)
                 | commit_block
                 | (reserved == 6'(RESULTS))
                 | (job_count == 3'(JOB_DEPTH))
                 | bist_active;

  // Every term but the partitions' own status is registered. A start or a
  // skip changes the head, so the cycle after it decides nothing.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      start_term  <= 1'b0;
      skip_term   <= 1'b0;
      walk_term   <= '0;
      active_term <= '0;
      error_term  <= 1'b0;
    end else begin
      start_term  <= head_present & !head_void & !blocked;
      skip_term   <= head_present & head_void & !commit_block;
      walk_term   <= active_mask & ~refuse;
      active_term <= active_mask;
      error_term  <= |refuse;
    end
  end

  assign partitions_ready = &(~active_term | (walk_idle & settled & clock_on));
  assign start            = !changed & start_term & spare_valid & partitions_ready;
  assign skip             = !changed & skip_term;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      query_started <= '0;
      changed       <= 1'b0;
      walk_start    <= '0;
    end else begin
      changed    <= start | skip;
      walk_start <= start ? walk_term : 4'd0;
      if (start || skip) begin
        query_started <= query_started + 8'd1;
      end
    end
  end

  assign walk_refused = start & error_term;

  // --------------------------------------------------------------------------
  // Query broadcast
  // --------------------------------------------------------------------------
  // The head is written into the spare buffer of every active partition
  // after the previous start. Its start waits until the last word is out.
  assign broadcast_go = head_present
                      & !head_void
                      & !spare_valid
                      & !broadcast_pending
                      & !changed
                      & !commit_block
                      & !bist_active
                      & &(~active_mask | clock_on);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      spare_valid       <= 1'b0;
      broadcast_pending <= 1'b0;
      broadcast_start   <= 1'b0;
    end else begin
      broadcast_start <= broadcast_go;
      if (broadcast_go) begin
        broadcast_pending <= 1'b1;
      end else if (broadcast_done) begin
        broadcast_pending <= 1'b0;
      end
      if (start) begin
        spare_valid <= 1'b0;
      end else if (broadcast_done) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (broadcast_go) begin
      broadcast_index <= query_started[5:0];
      broadcast_mask  <= active_mask;
    end
  end

  // --------------------------------------------------------------------------
  // Partition state
  // --------------------------------------------------------------------------
  for (genvar p = 0; p < 4; p++) begin : g_partition
    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        settle[p] <= '0;
      end else if (walk_start[p]) begin
        settle[p] <= 3'(SETTLE);
      end else if (settle[p] != 3'd0) begin
        settle[p] <= settle[p] - 3'd1;
      end
    end

    // quiet is registered, so a walk_start also covers the cycle after it
    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        partition_quiet[p] <= 1'b0;
      end else begin
        partition_quiet[p] <= settled[p] & walk_idle[p] & !busy[p];
      end
    end

    assign settled[p]            = (settle[p] == 3'd0) & !walk_start[p];
    assign partition_settling[p] = !settled[p];
    assign partition_wake[p]     = (head_present & active_mask[p]) | (broadcast_pending & broadcast_mask[p]);
  end

  // --------------------------------------------------------------------------
  // Result reservation
  // --------------------------------------------------------------------------
  // A query starts only with a free output slot, so the merge never waits.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 6'(start) - 6'(result_freed);
    end
  end

  // --------------------------------------------------------------------------
  // Merge jobs
  // --------------------------------------------------------------------------
  // The merge runs on a gated branch, so a job moves only in a cycle where
  // that branch is clocked.
  assign job_valid   = (job_count != 3'd0);
  assign job_pop     = job_valid & job_ready & merge_on;
  assign job_started = job_fifo[job_read][3:0];
  assign job_error   = job_fifo[job_read][4];

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      job_read  <= '0;
      job_write <= '0;
      job_count <= '0;
    end else begin
      if (start) begin
        job_write <= job_write + 2'd1;
      end
      if (job_pop) begin
        job_read <= job_read + 2'd1;
      end
      job_count <= job_count + 3'(start) - 3'(job_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      job_fifo[job_write] <= {error_term, walk_term};
    end
  end

  // --------------------------------------------------------------------------
  // Cluster state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      cluster_quiet <= 1'b0;
    end else begin
      cluster_quiet <= !fill_busy
                     & !query_busy
                     & (query_allocated == query_started)
                     & &partition_quiet
                     & !(|result_valid)
                     & (job_count == 3'd0)
                     & !merge_busy
                     & (reserved == 6'd0)
                     & !output_busy;
    end
  end

endmodule
