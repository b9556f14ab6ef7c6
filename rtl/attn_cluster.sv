// ============================================================================
// attn_cluster.sv : attention cluster top level
// ============================================================================

module attn_cluster (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // fill stream
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [255:0] fill_data,
  input  logic [10:0]  fill_addr,
  input  logic         fill_last,

  // query stream
  input  logic         query_valid,
  output logic         query_ready,
  input  logic [255:0] query_data,
  input  logic         query_last,

  // output stream
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_last,
  output logic         out_error,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [7:0]   apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  // The top chains are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  // Must equal the default of attn_segment's LANES, which the top never
  // overrides. The ID register reports it.
  localparam int LANES = 2;

  // ==========================================================================
  // Signals
  // ==========================================================================

  // resets
  logic         core_reset_n;
  logic         apb_reset_n;
  logic         apb_running;

  // APB crossings
  logic         commit_request;
  logic [135:0] commit_data;
  logic         commit_acknowledge;
  logic         bist_request;
  logic         bist_acknowledge;
  logic         bist_refused;
  logic         idle_status;

  // configuration
  logic         commit_waiting;
  logic [7:0]   commit_boundary;
  logic [3:0]   active_mask;
  logic [15:0]  scale;
  logic [27:0]  walk_start_index;
  logic [27:0]  walk_stride;
  logic [27:0]  walk_dilation;
  logic [31:0]  walk_limit;
  logic [11:0]  stride_factor;

  // MBIST start
  logic         cluster_quiet;
  logic         port_hold;
  logic         bist_clock;
  logic         bist_active;
  logic         bist_done_status;
  logic         mbist_start;
  logic         mbist_busy;
  logic         mbist_done;
  logic [35:0]  mbist_fail;

  // BIST broadcast
  logic         bist_enable;
  logic         bist_write;
  logic [7:0]   bist_row;
  logic         bist_data;
  logic         bist_compare;
  logic         bist_clear;
  logic [35:0]  target_fail;
  logic [1:0]   query_bist_fail;
  logic [1:0]   output_bist_fail;

  // fill path
  logic [1:0]   slot_valid;
  logic [1:0]   slot_open;
  logic [1:0]   slot_invalidate;
  logic [3:0]   slot_partition;
  logic [3:0]   slot_other;
  logic [1:0]   slot_passed;
  logic         head_valid;
  logic         head_write;
  logic         head_open;
  logic         head_close;
  logic         head_abort;
  logic         head_invalidate;
  logic [1:0]   head_partition;
  logic [1:0]   head_other;
  logic         head_passed;
  logic         head_after_commit;
  logic [8:0]   head_address;
  logic [255:0] head_data;
  logic         head_pop;
  logic         fill_busy;
  logic         fill_error;
  logic [3:0]   tile_valid;
  logic [11:0]  tile_factor;
  logic         load_open;
  logic [1:0]   load_partition;
  logic [3:0]   loader_want;
  logic [3:0]   tile_write;
  logic         tile_first;
  logic         tile_value;
  logic [7:0]   tile_row;
  logic [255:0] tile_data;

  // query path
  logic [7:0]   query_allocated;
  logic [7:0]   query_written;
  logic [7:0]   query_started;
  logic         head_void;
  logic         beat_valid;
  logic         beat_second;
  logic         beat_void;
  logic [5:0]   beat_index;
  logic [255:0] beat_data;
  logic         beat_done;
  logic         query_busy;
  logic         query_error;
  logic         broadcast_start;
  logic [5:0]   broadcast_index;
  logic [3:0]   broadcast_mask;
  logic         broadcast_done;
  logic         query_buffer_want;
  logic [3:0]   query_write;
  logic [1:0]   query_word;
  logic [127:0] query_word_data;

  // partitions
  logic [3:0]   walk_start;
  logic [3:0]   walk_idle;
  logic [3:0]   busy;
  logic [3:0]   result_valid;
  logic [3:0]   result_empty;
  logic [35:0]  result_max;
  logic [99:0]  result_sum;
  logic [2:0]   result_block;
  logic [767:0] result_data;
  logic [15:0]  result_exponent;
  logic [3:0]   result_taken;
  logic [3:0]   merge_taken;
  logic [31:0]  partition_bist_fail;
  logic [3:0]   clock_on;
  logic [3:0]   partition_quiet;
  logic [3:0]   partition_settling;
  logic [3:0]   partition_wake;

  // merge and output
  logic         job_valid;
  logic         job_ready;
  logic [3:0]   job_started;
  logic         job_error;
  logic         merge_busy;
  logic         merge_write;
  logic [2:0]   merge_word;
  logic [127:0] merge_data;
  logic         merge_error;
  logic         result_freed;
  logic         output_want;
  logic         output_busy;
  logic         walk_refused;
  logic [2:0]   event_request;
  logic [2:0]   event_acknowledge;

  // clocks
  logic         loader_on;
  logic         query_buffer_on;
  logic         merge_on;
  logic         merge_fresh;
  logic         output_on;
  logic         bist_on;
  logic         loader_clk;
  logic         query_buffer_clk;
  logic         merge_clk;
  logic         output_clk;
  logic         bist_clk;

  // ==========================================================================
  // Resets
  // ==========================================================================
  cluster_reset u_reset (
    .clk          (clk),
    .pclk         (pclk),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .scan_mode    (scan_mode),
    .core_reset_n (core_reset_n),
    .apb_reset_n  (apb_reset_n)
  );

  sync_2ff u_apb_running_sync (
    .clk      (clk),
    .data_in  (apb_reset_n),
    .data_out (apb_running)
  );

  // ==========================================================================
  // APB domain
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      idle_status <= 1'b0;
    end else begin
      idle_status <= cluster_quiet & !bist_active;
    end
  end

  cluster_apb_registers #(
    .LANES (LANES)
  ) u_apb (
    .pclk                 (pclk),
    .apb_reset_n          (apb_reset_n),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .commit_request       (commit_request),
    .commit_data          (commit_data),
    .commit_acknowledge   (commit_acknowledge),
    .bist_request         (bist_request),
    .bist_acknowledge     (bist_acknowledge),
    .bist_refused         (bist_refused),
    .core_idle            (idle_status),
    .core_bist_running    (bist_active),
    .core_bist_done       (bist_done_status),
    .core_tile_valid      (tile_valid),
    .walk_refused_request (event_request[0]),
    .fill_error_request   (event_request[1]),
    .query_error_request  (event_request[2]),
    .event_acknowledge    (event_acknowledge),
    .bist_fail            (mbist_fail)
  );

  // ==========================================================================
  // Configuration and MBIST start
  // ==========================================================================
  cluster_config_commit #(
    .LANES (LANES)
  ) u_commit (
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .apb_running        (apb_running),
    .commit_request     (commit_request),
    .commit_data        (commit_data),
    .commit_acknowledge (commit_acknowledge),
    .query_allocated    (query_allocated),
    .query_started      (query_started),
    .commit_waiting     (commit_waiting),
    .commit_boundary    (commit_boundary),
    .active_mask        (active_mask),
    .scale              (scale),
    .walk_start_index   (walk_start_index),
    .walk_stride        (walk_stride),
    .walk_dilation      (walk_dilation),
    .walk_limit         (walk_limit),
    .stride_factor      (stride_factor)
  );

  cluster_bist_start u_bist_start (
    .clk              (clk),
    .core_reset_n     (core_reset_n),
    .apb_running      (apb_running),
    .bist_request     (bist_request),
    .bist_acknowledge (bist_acknowledge),
    .bist_refused     (bist_refused),
    .cluster_quiet    (cluster_quiet),
    .port_hold        (port_hold),
    .bist_clock       (bist_clock),
    .bist_active      (bist_active),
    .bist_done_status (bist_done_status),
    .mbist_start      (mbist_start),
    .mbist_busy       (mbist_busy),
    .mbist_done       (mbist_done)
  );

  // ==========================================================================
  // Fill path
  // ==========================================================================
  cluster_fill_port u_fill_port (
    .clk          (clk),
    .core_reset_n      (core_reset_n),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_data         (fill_data),
    .fill_addr         (fill_addr),
    .fill_last         (fill_last),
    .port_hold         (port_hold),
    .commit_waiting    (commit_waiting),
    .query_allocated   (query_allocated),
    .query_started     (query_started),
    .slot_valid        (slot_valid),
    .slot_open         (slot_open),
    .slot_invalidate   (slot_invalidate),
    .slot_partition    (slot_partition),
    .slot_other        (slot_other),
    .slot_passed       (slot_passed),
    .head_valid        (head_valid),
    .head_write        (head_write),
    .head_open         (head_open),
    .head_close        (head_close),
    .head_abort        (head_abort),
    .head_invalidate   (head_invalidate),
    .head_partition    (head_partition),
    .head_other        (head_other),
    .head_passed       (head_passed),
    .head_after_commit (head_after_commit),
    .head_address      (head_address),
    .head_data         (head_data),
    .head_pop          (head_pop),
    .port_busy         (fill_busy),
    .fill_error        (fill_error)
  );

  clock_gate u_loader_gate (
    .clk         (clk),
    .enable      (loader_on),
    .test_enable (scan_en),
    .gated_clk   (loader_clk)
  );

  cluster_tile_loader u_loader (
    .clk          (clk),
    .loader_clk        (loader_clk),
    .core_reset_n      (core_reset_n),
    .loader_on         (loader_on),
    .head_valid        (head_valid),
    .head_write        (head_write),
    .head_open         (head_open),
    .head_close        (head_close),
    .head_abort        (head_abort),
    .head_invalidate   (head_invalidate),
    .head_partition    (head_partition),
    .head_other        (head_other),
    .head_passed       (head_passed),
    .head_after_commit (head_after_commit),
    .head_address      (head_address),
    .head_data         (head_data),
    .head_pop          (head_pop),
    .partition_quiet   (partition_quiet),
    .partition_awake   (clock_on),
    .commit_waiting    (commit_waiting),
    .stride_factor     (stride_factor),
    .clear_tiles       (mbist_start),
    .tile_valid        (tile_valid),
    .tile_factor       (tile_factor),
    .load_open         (load_open),
    .load_partition    (load_partition),
    .partition_want    (loader_want),
    .tile_write        (tile_write),
    .tile_first        (tile_first),
    .tile_value        (tile_value),
    .tile_row          (tile_row),
    .tile_data         (tile_data)
  );

  // ==========================================================================
  // Query path
  // ==========================================================================
  cluster_query_port u_query_port (
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .query_valid        (query_valid),
    .query_ready        (query_ready),
    .query_data         (query_data),
    .query_last         (query_last),
    .port_hold          (port_hold),
    .commit_waiting     (commit_waiting),
    .query_started      (query_started),
    .query_allocated    (query_allocated),
    .head_void          (head_void),
    .beat_valid         (beat_valid),
    .beat_second        (beat_second),
    .beat_void          (beat_void),
    .beat_index         (beat_index),
    .beat_data          (beat_data),
    .beat_done          (beat_done),
    .port_busy          (query_busy),
    .query_error        (query_error)
  );

  clock_gate u_query_gate (
    .clk         (clk),
    .enable      (query_buffer_on),
    .test_enable (scan_en),
    .gated_clk   (query_buffer_clk)
  );

  cluster_query_buffer u_query_buffer (
    .clk             (clk),
    .buffer_clk      (query_buffer_clk),
    .core_reset_n    (core_reset_n),
    .buffer_on       (query_buffer_on),
    .beat_valid      (beat_valid),
    .beat_second     (beat_second),
    .beat_void       (beat_void),
    .beat_index      (beat_index),
    .beat_data       (beat_data),
    .beat_done       (beat_done),
    .query_written   (query_written),
    .broadcast_start (broadcast_start),
    .broadcast_index (broadcast_index),
    .broadcast_mask  (broadcast_mask),
    .broadcast_done  (broadcast_done),
    .query_write     (query_write),
    .query_word      (query_word),
    .query_data      (query_word_data),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_row        (bist_row),
    .bist_data       (bist_data),
    .bist_compare    (bist_compare),
    .bist_clear      (bist_clear),
    .bist_fail       (query_bist_fail),
    .buffer_want     (query_buffer_want)
  );

  // ==========================================================================
  // Scheduler and clocks
  // ==========================================================================
  cluster_scheduler u_scheduler (
    .clk                 (clk),
    .core_reset_n        (core_reset_n),
    .query_allocated     (query_allocated),
    .query_written       (query_written),
    .head_void           (head_void),
    .query_started       (query_started),
    .active_mask         (active_mask),
    .stride_factor       (stride_factor),
    .commit_waiting      (commit_waiting),
    .commit_boundary     (commit_boundary),
    .tile_valid          (tile_valid),
    .tile_factor         (tile_factor),
    .load_open           (load_open),
    .load_partition      (load_partition),
    .slot_valid          (slot_valid),
    .slot_open           (slot_open),
    .slot_invalidate     (slot_invalidate),
    .slot_partition      (slot_partition),
    .slot_other          (slot_other),
    .slot_passed         (slot_passed),
    .walk_idle           (walk_idle),
    .busy                (busy),
    .result_valid        (result_valid),
    .clock_on            (clock_on),
    .walk_start          (walk_start),
    .partition_quiet     (partition_quiet),
    .partition_settling  (partition_settling),
    .partition_wake      (partition_wake),
    .broadcast_start     (broadcast_start),
    .broadcast_index     (broadcast_index),
    .broadcast_mask      (broadcast_mask),
    .broadcast_done      (broadcast_done),
    .result_freed        (result_freed),
    .job_valid           (job_valid),
    .job_ready           (job_ready),
    .job_started         (job_started),
    .job_error           (job_error),
    .merge_on            (merge_on),
    .merge_busy          (merge_busy),
    .bist_active         (bist_active),
    .fill_busy           (fill_busy | load_open),
    .query_busy          (query_busy),
    .output_busy         (output_busy),
    .cluster_quiet       (cluster_quiet),
    .walk_refused        (walk_refused)
  );

  cluster_error_events #(
    .EVENTS (3)
  ) u_error_events (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .apb_running       (apb_running),
    .event_pulse       ({query_error, fill_error, walk_refused}),
    .event_request     (event_request),
    .event_acknowledge (event_acknowledge)
  );

  cluster_clock_control u_clock_control (
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .bist_clock         (bist_clock),
    .walk_idle          (walk_idle),
    .busy               (busy),
    .result_valid       (result_valid),
    .walk_start         (walk_start),
    .partition_settling (partition_settling),
    .partition_wake     (partition_wake),
    .loader_want        (loader_want),
    .query_write        (query_write),
    .clock_on           (clock_on),
    .loader_want_any    (fill_busy),
    .query_buffer_want  (query_buffer_want),
    .merge_want         (job_valid | merge_busy),
    .output_want        (output_want),
    .bist_want          (mbist_busy),
    .loader_on          (loader_on),
    .query_buffer_on    (query_buffer_on),
    .merge_on           (merge_on),
    .merge_fresh        (merge_fresh),
    .output_on          (output_on),
    .bist_on            (bist_on)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================
  attn_segment u_seg0 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .clock_on        (clock_on[0]),
    .cfg_start       (walk_start_index[6:0]),
    .cfg_stride      (walk_stride[6:0]),
    .cfg_dilation    (walk_dilation[6:0]),
    .cfg_limit       (walk_limit[7:0]),
    .cfg_scale       (scale),
    .query_write     (query_write[0]),
    .query_word      (query_word),
    .query_data      (query_word_data),
    .walk_start      (walk_start[0]),
    .walk_idle       (walk_idle[0]),
    .busy            (busy[0]),
    .result_valid    (result_valid[0]),
    .result_empty    (result_empty[0]),
    .result_max      (result_max[8:0]),
    .result_sum      (result_sum[24:0]),
    .result_block    (result_block),
    .result_data     (result_data[191:0]),
    .result_exponent (result_exponent[3:0]),
    .result_taken    (result_taken[0]),
    .tile_write      (tile_write[0]),
    .tile_first      (tile_first),
    .tile_value      (tile_value),
    .tile_row        (tile_row),
    .tile_data       (tile_data),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_row        (bist_row),
    .bist_data       (bist_data),
    .bist_compare    (bist_compare),
    .bist_clear      (bist_clear),
    .bist_fail       (partition_bist_fail[7:0])
  );

  attn_segment u_seg1 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .clock_on        (clock_on[1]),
    .cfg_start       (walk_start_index[13:7]),
    .cfg_stride      (walk_stride[13:7]),
    .cfg_dilation    (walk_dilation[13:7]),
    .cfg_limit       (walk_limit[15:8]),
    .cfg_scale       (scale),
    .query_write     (query_write[1]),
    .query_word      (query_word),
    .query_data      (query_word_data),
    .walk_start      (walk_start[1]),
    .walk_idle       (walk_idle[1]),
    .busy            (busy[1]),
    .result_valid    (result_valid[1]),
    .result_empty    (result_empty[1]),
    .result_max      (result_max[17:9]),
    .result_sum      (result_sum[49:25]),
    .result_block    (result_block),
    .result_data     (result_data[383:192]),
    .result_exponent (result_exponent[7:4]),
    .result_taken    (result_taken[1]),
    .tile_write      (tile_write[1]),
    .tile_first      (tile_first),
    .tile_value      (tile_value),
    .tile_row        (tile_row),
    .tile_data       (tile_data),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_row        (bist_row),
    .bist_data       (bist_data),
    .bist_compare    (bist_compare),
    .bist_clear      (bist_clear),
    .bist_fail       (partition_bist_fail[15:8])
  );

  attn_segment u_seg2 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .clock_on        (clock_on[2]),
    .cfg_start       (walk_start_index[20:14]),
    .cfg_stride      (walk_stride[20:14]),
    .cfg_dilation    (walk_dilation[20:14]),
    .cfg_limit       (walk_limit[23:16]),
    .cfg_scale       (scale),
    .query_write     (query_write[2]),
    .query_word      (query_word),
    .query_data      (query_word_data),
    .walk_start      (walk_start[2]),
    .walk_idle       (walk_idle[2]),
    .busy            (busy[2]),
    .result_valid    (result_valid[2]),
    .result_empty    (result_empty[2]),
    .result_max      (result_max[26:18]),
    .result_sum      (result_sum[74:50]),
    .result_block    (result_block),
    .result_data     (result_data[575:384]),
    .result_exponent (result_exponent[11:8]),
    .result_taken    (result_taken[2]),
    .tile_write      (tile_write[2]),
    .tile_first      (tile_first),
    .tile_value      (tile_value),
    .tile_row        (tile_row),
    .tile_data       (tile_data),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_row        (bist_row),
    .bist_data       (bist_data),
    .bist_compare    (bist_compare),
    .bist_clear      (bist_clear),
    .bist_fail       (partition_bist_fail[23:16])
  );

  attn_segment u_seg3 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .clock_on        (clock_on[3]),
    .cfg_start       (walk_start_index[27:21]),
    .cfg_stride      (walk_stride[27:21]),
    .cfg_dilation    (walk_dilation[27:21]),
    .cfg_limit       (walk_limit[31:24]),
    .cfg_scale       (scale),
    .query_write     (query_write[3]),
    .query_word      (query_word),
    .query_data      (query_word_data),
    .walk_start      (walk_start[3]),
    .walk_idle       (walk_idle[3]),
    .busy            (busy[3]),
    .result_valid    (result_valid[3]),
    .result_empty    (result_empty[3]),
    .result_max      (result_max[35:27]),
    .result_sum      (result_sum[99:75]),
    .result_block    (result_block),
    .result_data     (result_data[767:576]),
    .result_exponent (result_exponent[15:12]),
    .result_taken    (result_taken[3]),
    .tile_write      (tile_write[3]),
    .tile_first      (tile_first),
    .tile_value      (tile_value),
    .tile_row        (tile_row),
    .tile_data       (tile_data),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_row        (bist_row),
    .bist_data       (bist_data),
    .bist_compare    (bist_compare),
    .bist_clear      (bist_clear),
    .bist_fail       (partition_bist_fail[31:24])
  );

  assign scan_out[19:16] = 4'd0;

  // ==========================================================================
  // Merge
  // ==========================================================================
  clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge_on),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  cluster_merge u_merge (
    .clk             (merge_clk),
    .rst_n           (core_reset_n),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_started     (job_started),
    .job_error       (job_error),
    .result_valid    (result_valid),
    .result_empty    (result_empty),
    .result_max      (result_max),
    .result_sum      (result_sum),
    .result_block    (result_block),
    .result_data     (result_data),
    .result_exponent (result_exponent),
    .result_taken    (merge_taken),
    .out_write       (merge_write),
    .out_word        (merge_word),
    .out_data        (merge_data),
    .out_error       (merge_error),
    .busy            (merge_busy)
  );

  // Merge outputs hold their value while its branch is stopped, so a pulse
  // counts only in the cycle after a merge clock edge.
  assign result_taken = merge_taken & {4{merge_fresh}};

  // ==========================================================================
  // Output buffer
  // ==========================================================================
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_on),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  cluster_output_buffer u_output_buffer (
    .clk          (clk),
    .buffer_clk   (output_clk),
    .core_reset_n (core_reset_n),
    .buffer_on    (output_on),
    .merge_write  (merge_write & merge_fresh),
    .merge_word   (merge_word),
    .merge_data   (merge_data),
    .merge_error  (merge_error),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_last     (out_last),
    .out_error    (out_error),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_row     (bist_row),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (output_bist_fail),
    .result_freed (result_freed),
    .buffer_want  (output_want),
    .buffer_busy  (output_busy)
  );

  // ==========================================================================
  // MBIST
  // ==========================================================================
  clock_gate u_mbist_gate (
    .clk         (clk),
    .enable      (bist_on),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  assign target_fail = {output_bist_fail, query_bist_fail, partition_bist_fail};

  cluster_mbist u_mbist (
    .clk          (bist_clk),
    .rst_n        (core_reset_n),
    .start        (mbist_start),
    .busy         (mbist_busy),
    .done         (mbist_done),
    .fail         (mbist_fail),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_row     (bist_row),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .target_fail  (target_fail)
  );

endmodule
