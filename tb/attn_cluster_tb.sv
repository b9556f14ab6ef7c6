// ============================================================================
// attn_cluster_tb.sv : self-checking testbench of attn_cluster
// ============================================================================

module attn_cluster_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int TILE_LINES      = 32 * 512;
  localparam int QUERY_LINES     = 1024;
  localparam int EXPECT_LINES    = 512;
  localparam int PROGRAM_LINES   = 4096;
  localparam int WATCHDOG_CYCLES = 100_000;
  localparam int APB_WAIT_LIMIT  = 20_000;
  localparam int RELEASE_EDGES   = 19;
  localparam int MACROS          = 36;
  localparam int MARCH_ACCESSES  = 10 * 256;
  localparam int TOP_GROUP       = 4;

  // register offsets
  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_CONTROL     = 8'h04;
  localparam logic [7:0] REG_SCALE       = 8'h08;
  localparam logic [7:0] REG_STATUS      = 8'h0C;
  localparam logic [7:0] REG_ERROR       = 8'h10;
  localparam logic [7:0] REG_MBIST_START = 8'h14;
  localparam logic [7:0] REG_MBIST_FAIL0 = 8'h18;
  localparam logic [7:0] REG_MBIST_FAIL1 = 8'h1C;
  localparam logic [7:0] REG_SEG0        = 8'h20;

  // program operations
  localparam logic [7:0] OP_END       = 8'h00;
  localparam logic [7:0] OP_APB_WRITE = 8'h01;
  localparam logic [7:0] OP_APB_READ  = 8'h02;
  localparam logic [7:0] OP_FILL      = 8'h03;
  localparam logic [7:0] OP_QUERY     = 8'h04;
  localparam logic [7:0] OP_EXPECT    = 8'h05;
  localparam logic [7:0] OP_SYNC      = 8'h06;
  localparam logic [7:0] OP_WAIT      = 8'h07;

  // ERROR bits
  localparam logic [31:0] ERROR_WALK   = 32'h01;
  localparam logic [31:0] ERROR_CONFIG = 32'h02;
  localparam logic [31:0] ERROR_FILL   = 32'h04;
  localparam logic [31:0] ERROR_QUERY  = 32'h08;
  localparam logic [31:0] ERROR_MBIST  = 32'h10;

  localparam logic [31:0] SCALE_RESET  = 32'h0000_2E2B;

  // register block revision, ID bits 11:8
  localparam logic [3:0]  REVISION     = 4'd1;
  localparam logic [31:0] ID_BASE      = 32'hA7C1_0040 | {20'h0, REVISION, 8'h0};

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;

  logic         fill_valid;
  logic         fill_ready;
  logic [255:0] fill_data;
  logic [10:0]  fill_addr;
  logic         fill_last;

  logic         query_valid;
  logic         query_ready;
  logic [255:0] query_data;
  logic         query_last;

  logic         out_valid;
  logic         out_ready;
  logic [255:0] out_data;
  logic         out_last;
  logic         out_error;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [7:0]   apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en;
  logic         scan_mode;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  logic         port_check_failed;

  attn_cluster dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_data   (fill_data),
    .fill_addr   (fill_addr),
    .fill_last   (fill_last),
    .query_valid (query_valid),
    .query_ready (query_ready),
    .query_data  (query_data),
    .query_last  (query_last),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_last    (out_last),
    .out_error   (out_error),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  attn_port_checks u_port_checks (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .fill_ready  (fill_ready),
    .query_ready (query_ready),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_last    (out_last),
    .out_error   (out_error),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .failed      (port_check_failed)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string   test_name;
  string   case_root;
  string   phase;
  bit      finished;
  int      lanes;
  longint  cycle;
  longint  last_progress;
  real     period_ns;
  int      clk_high_ps;
  int      clk_low_ps;

  task automatic fail(string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endtask

  // a failed run still runs on to its next wait, so figures are held back
  task automatic figure(input string name, input string value);
    if (!finished) begin
      $display("FIGURE %s %s", name, value);
    end
  endtask

  function automatic void note_progress();
    last_progress = cycle;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8889;
      $display("no +period_ns given, core clock at %0.4f ns", period_ns);
    end
    clk_high_ps = $rtoi(period_ns * 500.0);
    clk_low_ps  = $rtoi(period_ns * 1000.0 + 0.5) - clk_high_ps;
    clk = 1'b0;
    forever begin
      #(clk_low_ps * 1ps);
      clk = 1'b1;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // pclk runs at 10 ns with a phase that no clk edge repeats
  initial begin
    pclk = 1'b0;
    #(3.372ns);
    forever begin
      pclk = 1'b1;
      #(5ns);
      pclk = 1'b0;
      #(5ns);
    end
  end

  // time of the last pclk edge
  realtime pclk_edge;

  always @(posedge pclk) begin
    pclk_edge = $realtime;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Watchdog and limits
  // ==========================================================================

  always @(posedge clk) begin
    if (cycle - last_progress > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no transfer for %0d cycles during %s", WATCHDOG_CYCLES, phase));
    end
  end

  always @(posedge port_check_failed) begin
    fail($sformatf("port assertion during %s (see the port check line above)", phase));
  end

  initial begin
    #(4ms);
    fail($sformatf("run time limit reached during %s", phase));
  end

  // ==========================================================================
  // Random gaps
  // ==========================================================================

  int unsigned fill_random;
  int unsigned query_random;
  int unsigned out_random;
  int          fill_gap_percent;
  int          query_gap_percent;
  int          out_stall_percent;

  function automatic int unsigned next_random(int unsigned state);
    int unsigned value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [255:0]  tile_lines    [TILE_LINES];
  logic [255:0]  query_lines   [QUERY_LINES];
  logic [1023:0] expect_lines  [EXPECT_LINES];
  logic [63:0]   program_lines [PROGRAM_LINES];
  string         loaded_case;

  // query, expected result and tile of each partition, in program order
  int case_queries [$];
  int case_expects [$];
  bit case_errors  [$];
  int case_tile    [4];
  int case_fills   [4];

  // ==========================================================================
  // Fill stream driver
  // ==========================================================================

  typedef struct {
    logic [10:0]  addr;
    logic [255:0] data;
    logic         last;
    bit           first;
  } fill_beat_t;

  fill_beat_t fill_queue [$];
  int         fill_jobs_queued;
  int         fill_jobs_started;
  longint     fill_first_cycle;
  longint     fill_taken_cycle;
  longint     fill_first_gap;

  always @(posedge clk) begin : fill_driver
    bit taken;
    taken = (fill_valid === 1'b1 && fill_ready === 1'b1);
    if (taken) begin
      if (fill_queue.size() == 0) begin
        fail("fill beat taken with nothing offered");
      end else begin
        if (fill_queue[0].first) begin
          fill_jobs_started++;
          fill_first_gap   = cycle - fill_taken_cycle;
          fill_first_cycle = cycle;
        end
        fill_taken_cycle = cycle;
        void'(fill_queue.pop_front());
        note_progress();
      end
    end
    fill_random = next_random(fill_random);
    if (fill_queue.size() == 0) begin
      fill_valid <= 1'b0;
    end else if ((fill_valid && !taken) || (fill_random % 100) >= fill_gap_percent) begin
      fill_valid <= 1'b1;
      fill_addr  <= fill_queue[0].addr;
      fill_data  <= fill_queue[0].data;
      fill_last  <= fill_queue[0].last;
    end else begin
      fill_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Query stream driver
  // ==========================================================================

  typedef struct {
    logic [255:0] data;
    logic         last;
    bit           first;
  } query_beat_t;

  query_beat_t query_queue [$];
  int          query_jobs_queued;
  int          query_jobs_started;
  longint      query_first_cycle;

  always @(posedge clk) begin : query_driver
    bit taken;
    taken = (query_valid === 1'b1 && query_ready === 1'b1);
    if (taken) begin
      if (query_queue.size() == 0) begin
        fail("query beat taken with nothing offered");
      end else begin
        if (query_queue[0].first) begin
          query_jobs_started++;
          query_first_cycle = cycle;
        end
        void'(query_queue.pop_front());
        note_progress();
      end
    end
    query_random = next_random(query_random);
    if (query_queue.size() == 0) begin
      query_valid <= 1'b0;
    end else if ((query_valid && !taken) || (query_random % 100) >= query_gap_percent) begin
      query_valid <= 1'b1;
      query_data  <= query_queue[0].data;
      query_last  <= query_queue[0].last;
    end else begin
      query_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Output checker
  // ==========================================================================

  typedef enum int {
    EXPECT_LINE,
    EXPECT_ZERO,
    EXPECT_EITHER,
    EXPECT_RECORD,
    EXPECT_RECORDED
  } expect_kind_t;

  typedef struct {
    expect_kind_t kind;
    int           line;
    bit           error;
  } expectation_t;

  expectation_t expect_queue [$];
  int           beat_index;
  bit           either_zero;
  bit           last_result_zero;
  int           results_checked;
  bit           out_hold;
  longint       result_cycle [$];
  realtime      result_time  [$];

  // results kept by slot, for cases whose expectation is another run's result
  logic [1023:0] recorded_data  [int];
  bit            recorded_error [int];
  logic [1023:0] record_buffer;
  logic          record_error;

  task automatic check_beat();
    expectation_t current;
    logic [255:0] expected_data;
    logic         expected_error;
    logic [255:0] line_data;
    string        label;

    if (expect_queue.size() == 0) begin
      fail($sformatf("unexpected output beat %0d (out_data %h out_error %b) after %0d results",
                     beat_index, out_data, out_error, results_checked));
      return;
    end
    current   = expect_queue[0];
    line_data = '0;
    if (current.kind == EXPECT_LINE || current.kind == EXPECT_EITHER) begin
      line_data = expect_lines[current.line][256 * beat_index +: 256];
    end

    // a result that may be refused picks its form on the first beat
    if (beat_index == 0 && current.kind == EXPECT_EITHER) begin
      either_zero = !(out_data === line_data && out_error === current.error) &&
                    (out_data === '0 && out_error === 1'b1);
    end

    if (current.kind == EXPECT_ZERO || (current.kind == EXPECT_EITHER && either_zero)) begin
      expected_data  = '0;
      expected_error = 1'b1;
      label          = $sformatf("result %0d (refused, zeros)", results_checked);
    end else if (current.kind == EXPECT_RECORD) begin
      if (beat_index == 0) begin
        record_error = out_error;
      end
      record_buffer[256 * beat_index +: 256] = out_data;
      expected_data  = out_data;
      expected_error = record_error;
      label          = $sformatf("result %0d (recorded as slot %0d)", results_checked, current.line);
    end else if (current.kind == EXPECT_RECORDED) begin
      if (!recorded_data.exists(current.line)) begin
        fail($sformatf("result %0d compared with slot %0d, which holds no result", results_checked, current.line));
        return;
      end
      expected_data  = recorded_data[current.line][256 * beat_index +: 256];
      expected_error = recorded_error[current.line] | current.error;
      label          = $sformatf("result %0d (same as slot %0d)", results_checked, current.line);
    end else begin
      expected_data  = line_data;
      expected_error = current.error;
      label          = $sformatf("result %0d (expect line %0d)", results_checked, current.line);
    end

    if (out_last !== (beat_index == 3)) begin
      fail($sformatf("%s beat %0d: out_last %b", label, beat_index, out_last));
    end
    if (out_error !== expected_error) begin
      fail($sformatf("%s beat %0d: out_error %b expected %b", label, beat_index, out_error, expected_error));
    end
    if (out_data !== expected_data) begin
      for (int i = 0; i < 16; i++) begin
        if (out_data[16 * i +: 16] !== expected_data[16 * i +: 16]) begin
          fail($sformatf("%s dimension %0d: got 0x%04h expected 0x%04h", label, 16 * beat_index + i,
                         out_data[16 * i +: 16], expected_data[16 * i +: 16]));
          break;
        end
      end
    end

    if (beat_index == 3) begin
      if (current.kind == EXPECT_RECORD) begin
        recorded_data[current.line]  = record_buffer;
        recorded_error[current.line] = record_error;
      end
      last_result_zero = (current.kind == EXPECT_ZERO) || (current.kind == EXPECT_EITHER && either_zero);
      void'(expect_queue.pop_front());
      results_checked++;
      result_cycle.push_back(cycle);
      result_time.push_back($realtime);
      beat_index = 0;
    end else begin
      beat_index++;
    end
  endtask

  always @(posedge clk) begin : output_sink
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      check_beat();
      note_progress();
    end
    out_random = next_random(out_random);
    out_ready <= !out_hold && ((out_random % 100) >= out_stall_percent);
  end

  // a core reset drops every result in flight
  always @(negedge rst_n) begin
    expect_queue.delete();
    beat_index = 0;
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  bit apb_busy;

  // Signals change 1 ns after the pclk edge, because Verilator turns a
  // nonblocking assignment in an initial-block task into a blocking one and
  // the design would then see it at the same edge. With immediate set the
  // setup phase starts now instead.
  task automatic apb_cycle(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                           output logic [31:0] rdata, output logic slverr, input bit immediate = 1'b0);
    int   waited;
    logic ready;
    if (!immediate) begin
      @(posedge pclk);
      #(1ns);
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(posedge pclk);
    #(1ns);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      ready  = apb_pready;
      rdata  = apb_prdata;
      slverr = apb_pslverr;
      waited++;
      if (waited > APB_WAIT_LIMIT) begin
        fail($sformatf("apb_pready not seen for %0d pclk cycles, address 0x%02h during %s", waited, addr, phase));
      end
    end while (ready !== 1'b1);
    #(1ns);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    note_progress();
  endtask

  task automatic apb_lock();
    while (apb_busy) begin
      @(posedge pclk);
    end
    apb_busy = 1'b1;
  endtask

  task automatic apb_unlock();
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(input logic [7:0] addr, input logic [31:0] data, output logic slverr);
    logic [31:0] unused;
    apb_lock();
    apb_cycle(1'b1, addr, data, unused, slverr);
    apb_unlock();
  endtask

  task automatic apb_read(input logic [7:0] addr, output logic [31:0] data);
    logic slverr;
    apb_lock();
    apb_cycle(1'b0, addr, 32'h0, data, slverr);
    apb_unlock();
    if (slverr !== 1'b0) begin
      fail($sformatf("APB read of 0x%02h answered with pslverr %b during %s", addr, slverr, phase));
    end
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [31:0] data, input logic expected_slverr = 1'b0);
    logic slverr;
    apb_write(addr, data, slverr);
    if (slverr !== expected_slverr) begin
      fail($sformatf("APB write 0x%08h to 0x%02h: pslverr %b expected %b during %s",
                     data, addr, slverr, expected_slverr, phase));
    end
  endtask

  task automatic check_register(input logic [7:0] addr, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register 0x%02h read 0x%08h expected 0x%08h (mask 0x%08h) during %s",
                     addr, data, expected, mask, phase));
    end
  endtask

  function automatic logic [31:0] seg_reset_value();
    return {8'd128, 8'(lanes), 8'd1, 8'd0};
  endfunction

  function automatic logic [31:0] seg_value(input int start, input int stride, input int dilation, input int limit);
    return {8'(limit), 8'(dilation), 8'(stride), 8'(start)};
  endfunction

  task automatic write_walk(input int partition, input int start, input int stride, input int dilation,
                            input int limit);
    write_register(REG_SEG0 + 8'(4 * partition), seg_value(start, stride, dilation, limit));
  endtask

  // STATUS and ERROR trail the core by up to three pclk cycles
  task automatic settle();
    repeat (8) @(posedge pclk);
  endtask

  task automatic clear_errors();
    settle();
    write_register(REG_ERROR, 32'h1F);
    check_register(REG_ERROR, 32'h0);
  endtask

  task automatic check_errors(input logic [31:0] expected);
    settle();
    check_register(REG_ERROR, expected);
  endtask

  task automatic check_tiles(input logic [3:0] expected);
    settle();
    check_register(REG_STATUS, {24'h0, expected, 4'h0}, 32'h0000_00F0);
  endtask

  // ==========================================================================
  // Macro activity and faults
  // ==========================================================================
  // The memory model counts the clock edges and enabled edges of each macro
  // instance. An instance belongs to partition p when its path holds
  // u_seg<p>, as the flattened names of a netlist do too, and to the top
  // otherwise.

  longint enabled_mark [$];

  function automatic bit contains(input string text, input string part);
    for (int at = 0; at + part.len() <= text.len(); at++) begin
      if (text.substr(at, at + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int macro_group(input int index);
    for (int p = 0; p < 4; p++) begin
      if (contains(fakeram_256x64_activity::instance_path[index], $sformatf("u_seg%0d.", p))) begin
        return p;
      end
    end
    return TOP_GROUP;
  endfunction

  function automatic string group_name(input int group);
    return (group == TOP_GROUP) ? "the top" : $sformatf("partition %0d", group);
  endfunction

  // RTL path below dut of macro n as MBIST numbers it
  function automatic string macro_path(input int macro);
    case (macro)
      32:      return "u_query_buffer.u_low.u_macro";
      33:      return "u_query_buffer.u_high.u_macro";
      34:      return "u_output_buffer.u_low.u_macro";
      35:      return "u_output_buffer.u_high.u_macro";
      default: return $sformatf("u_seg%0d.u_bank_array.gen_bank[%0d].u_bank.u_macro", macro / 8, macro % 8);
    endcase
  endfunction

  typedef string name_list_t [$];

  // names of a comma-separated list
  function automatic name_list_t split_names(input string list);
    name_list_t names;
    int         from;
    from = 0;
    for (int at = 0; at <= list.len(); at++) begin
      if (at == list.len() || list[at] == ",") begin
        if (at > from) begin
          names.push_back(list.substr(from, at - 1));
        end
        from = at + 1;
      end
    end
    return names;
  endfunction

  function automatic logic [MACROS-1:0] macros_named(input string text);
    logic [MACROS-1:0] named;
    named = '0;
    for (int macro = 0; macro < MACROS; macro++) begin
      named[macro] = contains({"attn_cluster_tb.dut.", macro_path(macro)}, text);
    end
    return named;
  endfunction

  task automatic check_macro_count();
    if (fakeram_256x64_activity::instance_path.size() != MACROS) begin
      fail($sformatf("%0d memory macro instances, expected %0d", fakeram_256x64_activity::instance_path.size(),
                     MACROS));
    end
  endtask

  task automatic count_clock_edges(output longint edges [5]);
    foreach (edges[group]) begin
      edges[group] = 0;
    end
    foreach (fakeram_256x64_activity::clock_edges[index]) begin
      int group;
      group = macro_group(index);
      edges[group] += fakeram_256x64_activity::clock_edges[index];
    end
  endtask

  // no clock edge on the macros of a stopped group
  task automatic check_stopped(input longint earlier [5], input longint later [5], input logic [4:0] stopped,
                               input string window);
    for (int group = 0; group < 5; group++) begin
      if (stopped[group] && later[group] != earlier[group]) begin
        fail($sformatf("%0d clock edges on the macros of %s during %s, where its clock is stopped",
                       later[group] - earlier[group], group_name(group), window));
      end
    end
  endtask

  task automatic mark_enabled_edges();
    enabled_mark = fakeram_256x64_activity::enabled_edges;
  endtask

  // enabled edges of each macro of a group since the mark, group -1 for all
  task automatic check_enabled_edges(input int group, input longint expected, input string window);
    longint count;
    foreach (fakeram_256x64_activity::enabled_edges[index]) begin
      count = fakeram_256x64_activity::enabled_edges[index] - enabled_mark[index];
      if ((group == -1 || macro_group(index) == group) && count != expected) begin
        fail($sformatf("%s enabled on %0d clock edges during %s, expected %0d",
                       fakeram_256x64_activity::instance_path[index], count, window, expected));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Stream requests
  // ==========================================================================

  task automatic push_fill_beat(input int partition, input int index, input logic [255:0] data,
                                input logic last, input bit first);
    fill_beat_t beat;
    beat.addr  = {2'(partition), 9'(index)};
    beat.data  = data;
    beat.last  = last;
    beat.first = first;
    fill_queue.push_back(beat);
    if (first) begin
      fill_jobs_queued++;
    end
  endtask

  task automatic wait_fill_started();
    while (fill_jobs_started < fill_jobs_queued) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_fill_drained();
    while (fill_queue.size() != 0) begin
      @(posedge clk);
    end
  endtask

  task automatic push_tile(input int partition, input int tile, input bit wait_first);
    if (tile < 0 || 512 * tile + 511 >= TILE_LINES) begin
      fail($sformatf("tile %0d out of range", tile));
    end
    for (int i = 0; i < 512; i++) begin
      push_fill_beat(partition, i, tile_lines[512 * tile + i], i == 511, i == 0);
    end
    if (wait_first) begin
      wait_fill_started();
    end
  endtask

  task automatic push_query_beat(input logic [255:0] data, input logic last, input bit first);
    query_beat_t beat;
    beat.data  = data;
    beat.last  = last;
    beat.first = first;
    query_queue.push_back(beat);
    if (first) begin
      query_jobs_queued++;
    end
  endtask

  task automatic push_query(input int query, input bit wait_first);
    if (query < 0 || 2 * query + 1 >= QUERY_LINES) begin
      fail($sformatf("query %0d out of range", query));
    end
    push_query_beat(query_lines[2 * query], 1'b0, 1'b1);
    push_query_beat(query_lines[2 * query + 1], 1'b1, 1'b0);
    if (wait_first) begin
      while (query_jobs_started < query_jobs_queued) begin
        @(posedge clk);
      end
    end
  endtask

  task automatic drop_stream_queues(input bit fill, input bit query);
    if (fill) begin
      fill_queue.delete();
      fill_jobs_queued = fill_jobs_started;
    end
    if (query) begin
      query_queue.delete();
      query_jobs_queued = query_jobs_started;
    end
  endtask

  task automatic push_expect(input expect_kind_t kind, input int line, input bit error);
    expectation_t entry;
    if (line < 0 || line >= EXPECT_LINES) begin
      fail($sformatf("expected result %0d out of range", line));
    end
    entry.kind  = kind;
    entry.line  = line;
    entry.error = error;
    expect_queue.push_back(entry);
  endtask

  // with error set, a recorded result is expected with out_error forced high
  task automatic push_expect_slot(input expect_kind_t kind, input int slot, input bit error = 1'b0);
    expectation_t entry;
    entry.kind  = kind;
    entry.line  = slot;
    entry.error = error;
    expect_queue.push_back(entry);
  endtask

  function automatic bit slots_equal(input int first, input int second);
    return recorded_data.exists(first) && recorded_data.exists(second) &&
           recorded_data[first] === recorded_data[second] && recorded_error[first] === recorded_error[second];
  endfunction

  task automatic wait_results();
    while (expect_queue.size() != 0 || fill_queue.size() != 0 || query_queue.size() != 0) begin
      @(posedge clk);
    end
  endtask

  // every expected result in, then STATUS idle with no commit pending
  task automatic sync();
    logic [31:0] status;
    realtime     started;
    wait_results();
    settle();
    started = $realtime;
    forever begin
      apb_read(REG_STATUS, status);
      if (status[0] === 1'b1 && status[1] === 1'b0) begin
        break;
      end
      if ($realtime - started > 200us) begin
        fail($sformatf("STATUS 0x%08h never idle during %s", status, phase));
      end
    end
  endtask

  // ==========================================================================
  // Programs
  // ==========================================================================

  function automatic bit program_uses(input logic [7:0] op);
    for (int pc = 0; pc < PROGRAM_LINES; pc++) begin
      if (program_lines[pc][63:56] == op) begin
        return 1'b1;
      end
      if (program_lines[pc][63:56] == OP_END) begin
        return 1'b0;
      end
    end
    return 1'b0;
  endfunction

  task automatic load_case(input string name);
    string folder;
    if (name == loaded_case) begin
      return;
    end
    if (expect_queue.size() != 0) begin
      fail($sformatf("case %s loaded with results of %s outstanding", name, loaded_case));
    end
    folder = {case_root, "/", name};

    foreach (program_lines[i]) begin
      program_lines[i] = '1;
    end
    $readmemh({folder, "/program.hex"}, program_lines);
    if (program_lines[0] === '1) begin
      fail($sformatf("no program in %s/program.hex", folder));
    end

    if (program_uses(OP_FILL)) begin
      tile_lines[0] = '1;
      $readmemh({folder, "/tiles.hex"}, tile_lines);
      if (tile_lines[0] === '1) begin
        fail($sformatf("no tiles in %s/tiles.hex", folder));
      end
    end
    if (program_uses(OP_QUERY)) begin
      query_lines[0] = '1;
      $readmemh({folder, "/queries.hex"}, query_lines);
      if (query_lines[0] === '1) begin
        fail($sformatf("no queries in %s/queries.hex", folder));
      end
    end
    if (program_uses(OP_EXPECT)) begin
      expect_lines[0] = '1;
      $readmemh({folder, "/expect.hex"}, expect_lines);
      if (expect_lines[0] === '1) begin
        fail($sformatf("no results in %s/expect.hex", folder));
      end
    end

    // query, result and tile lists for directed runs
    case_queries.delete();
    case_expects.delete();
    case_errors.delete();
    foreach (case_tile[p]) begin
      case_tile[p]  = -1;
      case_fills[p] = 0;
    end
    for (int pc = 0; pc < PROGRAM_LINES && program_lines[pc][63:56] != OP_END; pc++) begin
      case (program_lines[pc][63:56])
        OP_FILL: begin
          case_tile[program_lines[pc][33:32]] = int'(program_lines[pc][31:0]);
          case_fills[program_lines[pc][33:32]]++;
        end
        OP_QUERY:  case_queries.push_back(int'(program_lines[pc][31:0]));
        OP_EXPECT: begin
          case_expects.push_back(int'(program_lines[pc][31:0]));
          case_errors.push_back(program_lines[pc][32]);
        end
        default: ;
      endcase
    end
    loaded_case = name;
  endtask

  task automatic run_program(input string name, input bit skip_fills = 1'b0);
    logic [7:0]  op;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] data;
    logic        slverr;
    int          pc;

    load_case(name);
    for (pc = 0; pc < PROGRAM_LINES; pc++) begin
      op = program_lines[pc][63:56];
      a  = program_lines[pc][55:32];
      b  = program_lines[pc][31:0];
      phase = $sformatf("%s operation %0d (0x%02h)", name, pc, op);
      if (op == OP_END) begin
        break;
      end
      case (op)
        OP_APB_WRITE: begin
          apb_write(a[7:0], b, slverr);
          if (slverr !== a[8]) begin
            fail($sformatf("%s operation %0d: write 0x%08h to 0x%02h gave pslverr %b, expected %b",
                           name, pc, b, a[7:0], slverr, a[8]));
          end
        end
        OP_APB_READ: begin
          // The model's programs expect ID at revision 0.
          if (a[7:0] == REG_ID) begin
            b = b + {20'h0, REVISION, 8'h0};
          end
          apb_read(a[7:0], data);
          if (data !== b) begin
            fail($sformatf("%s operation %0d: read 0x%02h gave 0x%08h, expected 0x%08h", name, pc, a[7:0], data, b));
          end
        end
        OP_FILL: begin
          if (!skip_fills) begin
            push_tile(int'(a[1:0]), int'(b), 1'b1);
          end
        end
        OP_QUERY:  push_query(int'(b), 1'b1);
        OP_EXPECT: push_expect(EXPECT_LINE, int'(b), a[0]);
        OP_SYNC:   sync();
        OP_WAIT:   repeat (b) @(posedge clk);
        default:   fail($sformatf("%s operation %0d: unknown code 0x%02h", name, pc, op));
      endcase
    end
    if (pc == PROGRAM_LINES) begin
      fail($sformatf("%s: no END operation", name));
    end
    phase = $sformatf("%s drain", name);
    wait_results();
  endtask

  // ==========================================================================
  // Resets and configuration
  // ==========================================================================

  task automatic assert_core_reset();
    @(posedge clk);
    #(clk_high_ps * 0.37 * 1ps);
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #(clk_high_ps * 0.61 * 1ps);
    rst_n = 1'b1;
  endtask

  // Clock edges from the rst_n release to the first edge at which each ready
  // is seen high, as the stream drivers sample it.
  task automatic check_release_latency();
    int fill_edges;
    int query_edges;
    fill_edges  = 0;
    query_edges = 0;
    for (int count = 1; count <= 64 && (fill_edges == 0 || query_edges == 0); count++) begin
      @(posedge clk);
      if (fill_edges == 0 && fill_ready === 1'b1) begin
        fill_edges = count;
      end
      if (query_edges == 0 && query_ready === 1'b1) begin
        query_edges = count;
      end
    end
    $display("rst_n release: fill_ready high at edge %0d, query_ready at edge %0d", fill_edges, query_edges);
    if (fill_edges != RELEASE_EDGES || query_edges != RELEASE_EDGES) begin
      fail($sformatf("rst_n release: fill_ready high at edge %0d and query_ready at edge %0d, expected %0d",
                     fill_edges, query_edges, RELEASE_EDGES));
    end
  endtask

  task automatic power_on_reset();
    logic [31:0] id;
    phase = "power-on reset";
    #(0.5ns);
    rst_n = 1'b0;
    #(0.2ns);
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #(2.1ns);
    presetn = 1'b1;
    repeat (4) @(posedge clk);
    release_core_reset();
    check_release_latency();
    out_hold = 1'b0;
    repeat (40) @(posedge clk);

    apb_read(REG_ID, id);
    lanes = int'(id[3:0]);
    if (id[31:16] !== 16'hA7C1 || id[7:4] !== 4'd4 || lanes < 2 || lanes > 4 || id[15:12] !== 4'h0) begin
      fail($sformatf("ID register 0x%08h", id));
    end
    if (id[11:8] !== REVISION) begin
      fail($sformatf("ID register 0x%08h: revision %0d, expected %0d", id, id[11:8], REVISION));
    end
  endtask

  task automatic restore_defaults();
    phase = "restoring the default configuration";
    write_register(REG_CONTROL, 32'hF);
    write_register(REG_SCALE, SCALE_RESET);
    for (int p = 0; p < 4; p++) begin
      write_register(REG_SEG0 + 8'(4 * p), seg_reset_value());
    end
    sync();
    clear_errors();
  endtask

  // loads every tile of the basic case and checks its results
  task automatic run_basic();
    restore_defaults();
    run_program("basic");
    sync();
    clear_errors();
  endtask

  // ==========================================================================
  // Throughput and power windows
  // ==========================================================================

  // Results leave at the walk rate with out_ready held high, so the out_last
  // spacing equals the spacing of query starts.
  task automatic report_stream(input string start_name, input string end_name, input bit with_rate);
    int   count;
    real  per_query;
    count = result_cycle.size();
    if (count < 4) begin
      fail($sformatf("only %0d results for the %s window", count, start_name));
      return;
    end
    if (with_rate) begin
      per_query = real'(result_cycle[count - 1] - result_cycle[0]) / real'(count - 1);
      figure("cycles_per_query", $sformatf("%0.2f", per_query));
    end
    figure(start_name, $sformatf("%0d", $rtoi(result_time[1] / 1ns) + 1));
    figure(end_name, $sformatf("%0d", $rtoi(result_time[count - 2] / 1ns)));
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_sustained();
    figure("lanes", $sformatf("%0d", lanes));
    result_cycle.delete();
    result_time.delete();
    run_program("sustained");
    report_stream("full_load_start_ns", "full_load_end_ns", 1'b1);
    check_start_spacing();
  endtask

  // Full-tile queries start at most eight cycles further apart than the key
  // walk, and the results leave at the start spacing.
  task automatic check_start_spacing();
    longint widest;
    int     where;
    widest = 0;
    where  = 0;
    for (int k = 1; k < result_cycle.size(); k++) begin
      if (result_cycle[k] - result_cycle[k - 1] > widest) begin
        widest = result_cycle[k] - result_cycle[k - 1];
        where  = k;
      end
    end
    $display("widest result spacing %0d cycles, before result %0d", widest, where);
    if (widest > 1024 / lanes + 8) begin
      fail($sformatf("results %0d and %0d are %0d cycles apart, above %0d", where - 1, where, widest,
                     1024 / lanes + 8));
    end
  endtask

  // Partitions 1 to 3 are neither active nor filled, so their clocks stay
  // stopped. Each bank of partition 0 is enabled once for each row that a
  // fill writes and a full-tile walk reads: 256 per tile and per query.
  task automatic run_one_partition();
    longint earlier [5];
    longint later   [5];

    result_cycle.delete();
    result_time.delete();
    check_macro_count();
    count_clock_edges(earlier);
    mark_enabled_edges();
    run_program("one_partition");
    count_clock_edges(later);
    check_stopped(earlier, later, 5'b01110, "the one_partition case");
    phase = "bank enables of the one_partition case";
    check_register(REG_CONTROL, 32'h1);
    check_register(REG_SEG0, seg_value(0, 1, lanes, 128));
    check_enabled_edges(0, 256 * (case_fills[0] + case_queries.size()), "the one_partition case");

    // partitions 1 to 3 empty and inactive: idle, no refusal
    phase = "registers after the one_partition case";
    settle();
    check_register(REG_STATUS, 32'h0000_0011, 32'h0000_00FF);
    check_register(REG_ERROR, 32'h0);
    report_stream("one_start_ns", "one_end_ns", 1'b0);
    run_fill_ordering();
  endtask

  // --------------------------------------------------------------------------
  // fill barrier and commits against a refill, partition 0 alone
  // --------------------------------------------------------------------------
  task automatic run_fill_ordering();
    int     tile [4];
    int     query;
    longint earlier [5];
    longint later   [5];

    run_basic();
    tile  = case_tile;
    query = case_queries[0];
    write_register(REG_CONTROL, 32'h1);
    sync();
    count_clock_edges(earlier);

    // slots 0 to 2: default walk, limit 64 and dilation 1 on the basic tile
    phase = "fill ordering references";
    push_query(query, 1'b1);
    push_expect_slot(EXPECT_RECORD, 0);
    wait_results();
    write_walk(0, 0, 1, lanes, 64);
    sync();
    push_query(query, 1'b1);
    push_expect_slot(EXPECT_RECORD, 1);
    wait_results();
    write_walk(0, 0, 1, 1, 128);
    sync();
    push_query(query, 1'b1);
    push_expect_slot(EXPECT_RECORD, 2);
    wait_results();
    if (slots_equal(0, 1) || slots_equal(0, 2)) begin
      fail("the walk settings leave the result unchanged, so the ordering cases check nothing");
    end

    // A dilation-1 walk reads slower than the fill writes, so a first beat
    // let through early overwrites keys that the walk has yet to read.
    phase = "first fill beat behind a dilation-1 walk";
    push_query(query, 1'b1);
    push_expect_slot(EXPECT_RECORDED, 2);
    push_tile(0, tile[1], 1'b0);
    wait_results();
    wait_fill_drained();
    push_query(query, 1'b1);
    push_expect_slot(EXPECT_RECORD, 3);
    wait_results();
    if (slots_equal(2, 3)) begin
      fail("the other tile gives the same result, so the barrier case checks nothing");
    end
    push_tile(0, tile[0], 1'b1);
    push_query(query, 1'b1);
    push_expect_slot(EXPECT_RECORDED, 2);
    wait_results();

    // commit while a first beat waits behind a walk, with a query after the beat
    phase = "commit while a first fill beat waits";
    write_walk(0, 0, 1, lanes, 128);
    sync();
    push_query(query, 1'b1);
    push_expect_slot(EXPECT_RECORDED, 0);
    push_tile(0, tile[0], 1'b1);
    push_query(query, 1'b1);
    push_expect_slot(EXPECT_RECORDED, 0);
    write_walk(0, 0, 1, lanes, 64);
    wait_results();
    sync();
    push_query(query, 1'b1);
    push_expect_slot(EXPECT_RECORDED, 1);
    wait_results();

    // commit while a tile is half filled, with a query waiting for its close
    phase = "commit while a tile is half filled";
    write_walk(0, 0, 1, lanes, 128);
    sync();
    for (int i = 0; i < 256; i++) begin
      push_fill_beat(0, i, tile_lines[512 * tile[0] + i], 1'b0, i == 0);
    end
    wait_fill_drained();
    push_query(query, 1'b1);
    push_expect_slot(EXPECT_RECORDED, 0);
    write_walk(0, 0, 1, lanes, 64);
    repeat (200) @(posedge clk);
    check_register(REG_STATUS, 32'h0000_0002, 32'h0000_0002);
    for (int i = 256; i < 512; i++) begin
      push_fill_beat(0, i, tile_lines[512 * tile[0] + i], i == 511, 1'b0);
    end
    wait_results();
    sync();
    check_tiles(4'b1111);
    push_query(query, 1'b1);
    push_expect_slot(EXPECT_RECORDED, 1);
    wait_results();
    check_errors(32'h0);

    // partitions 1 to 3 inactive with valid tiles: stopped, tiles kept
    phase = "partitions 1 to 3 inactive with valid tiles";
    sync();
    count_clock_edges(later);
    check_stopped(earlier, later, 5'b01110, "the refills and commits of partition 0 alone");
    check_register(REG_STATUS, 32'h0000_00F1, 32'h0000_00FF);
    restore_defaults();
    run_program("basic", 1'b1);
    sync();
  endtask

  task automatic run_idle();
    realtime     window_start;
    int          start_ns;
    int          end_ns;
    longint      earlier [5];
    longint      later   [5];

    run_program("idle");
    run_basic();
    repeat (20) @(posedge pclk);

    // only register reads in the window
    phase = "idle window";
    check_macro_count();
    count_clock_edges(earlier);
    start_ns = $rtoi($realtime / 1ns) + 1;
    window_start = $realtime;
    while ($realtime - window_start < 2500ns) begin
      check_register(REG_ID, ID_BASE + lanes);
      check_register(REG_STATUS, 32'h0000_00F1, 32'h0000_00F7);
      check_register(REG_CONTROL, 32'hF);
      check_register(REG_SCALE, SCALE_RESET);
      for (int p = 0; p < 4; p++) begin
        check_register(REG_SEG0 + 8'(4 * p), seg_reset_value());
      end
      check_register(REG_ERROR, 32'h0);
    end
    end_ns = $rtoi($realtime / 1ns);
    count_clock_edges(later);
    check_stopped(earlier, later, 5'b11111, "the idle window");
    if (end_ns - start_ns < 2000) begin
      fail("idle window shorter than 2 us");
    end
    figure("idle_start_ns", $sformatf("%0d", start_ns));
    figure("idle_end_ns", $sformatf("%0d", end_ns));

    // the tiles still serve queries after the idle time
    phase = "queries after idle";
    run_program("basic", 1'b1);
    sync();
  endtask

  task automatic run_patterns();
    run_program("patterns");
    run_short_walks();
  endtask

  // --------------------------------------------------------------------------
  // short walks back to back against the same queries one at a time
  // --------------------------------------------------------------------------
  // Each query is first run alone and its result kept, then the queries run
  // back to back, where walks, results and merges of neighbours overlap.
  task automatic short_walk_round(input string name, input int queries [$], input int count, input int slot_base,
                                  input int hold_cycles, input int stall_percent);
    int waited;
    phase = $sformatf("%s, one at a time", name);
    out_stall_percent = 0;
    foreach (queries[k]) begin
      push_query(queries[k], 1'b1);
      push_expect_slot(EXPECT_RECORD, slot_base + k);
      wait_results();
    end

    phase = $sformatf("%s, back to back", name);
    out_hold = (hold_cycles > 0);
    out_stall_percent = stall_percent;
    for (int k = 0; k < count; k++) begin
      push_query(queries[k % queries.size()], 1'b0);
      push_expect_slot(EXPECT_RECORDED, slot_base + k % queries.size());
    end
    if (hold_cycles > 0) begin
      waited = 0;
      while (query_queue.size() != 0) begin
        @(posedge clk);
        waited++;
        if (waited > 20000) begin
          fail($sformatf("%0d query beats not taken with the output stalled", query_queue.size()));
        end
      end
      repeat (hold_cycles) @(posedge clk);
      out_hold = 1'b0;
    end
    wait_results();
    out_stall_percent = 0;
  endtask

  task automatic run_short_walks();
    int queries [$];

    restore_defaults();
    run_program("sustained", 1'b0);
    sync();
    for (int k = 0; k < 16; k++) begin
      queries.push_back(case_queries[k]);
    end

    // one group each (dilation 127), output stalled past both buffers
    for (int p = 0; p < 4; p++) begin
      write_walk(p, 1 + 9 * p, 1 + 2 * p, 127, 128);
    end
    sync();
    short_walk_round("one-group walks", queries, 48, 0, 3000, 0);

    // two groups each, the second group issued before the merge takes the first result
    for (int p = 0; p < 4; p++) begin
      write_walk(p, p, 1, 64, 128);
    end
    sync();
    short_walk_round("two-group walks", queries, 32, 100, 0, 0);

    // one to four groups, with random output stalls
    for (int p = 0; p < 4; p++) begin
      write_walk(p, 3 * p, 1, 32, 32 * (p + 1));
    end
    sync();
    short_walk_round("unequal short walks", queries, 32, 200, 0, 30);
    check_errors(32'h0);
    restore_defaults();
  endtask

  task automatic run_backpressure();
    fill_gap_percent  = 35;
    query_gap_percent = 40;
    out_stall_percent = 45;
    run_program("backpressure");
    sync();
    fill_gap_percent  = 0;
    query_gap_percent = 0;
    out_stall_percent = 0;
    run_closing_edges();
  endtask

  // --------------------------------------------------------------------------
  // beats at the edges where the cluster goes idle
  // --------------------------------------------------------------------------
  // After the last result of a burst the gated branches stop a few cycles
  // later. A refill and a query are offered at every offset across that
  // window. The refill writes the same tile, so the results stay those of
  // the basic case, and a lost or repeated beat shows as a framing error.
  task automatic run_closing_edges();
    int tile [4];
    int queries [$];
    int expects [$];
    bit errors [$];

    run_basic();
    tile    = case_tile;
    queries = case_queries;
    expects = case_expects;
    errors  = case_errors;
    for (int offset = 0; offset < 28; offset++) begin
      phase = $sformatf("beats %0d cycles after the last result", offset);
      push_query(queries[offset % 2], 1'b0);
      push_expect(EXPECT_LINE, expects[offset % 2], errors[offset % 2]);
      wait_results();
      repeat (offset) @(posedge clk);
      push_tile(offset % 4, tile[offset % 4], 1'b0);
      push_query(queries[2], 1'b0);
      push_expect(EXPECT_LINE, expects[2], errors[2]);
      wait_results();
      wait_fill_drained();
    end
    phase = "after the closing-edge sweep";
    push_query(queries[3], 1'b1);
    push_expect(EXPECT_LINE, expects[3], errors[3]);
    sync();
    check_tiles(4'b1111);
    check_errors(32'h0);
  endtask

  // --------------------------------------------------------------------------
  // first fill beats against a pending commit
  // --------------------------------------------------------------------------
  // Partition 2 is refilled while a commit waits for three queries that walk
  // it, and a second commit follows at once. The new tile's first beat must
  // wait for the first commit alone, so the queries behind the beat, the
  // second commit and the streams all move on. Results are compared with
  // slots recorded for each tile of partition 2, with partition 1 valid or
  // refused.

  localparam int SLOT_FIRST_TILE    = 400;
  localparam int SLOT_SECOND_TILE   = 401;
  localparam int SLOT_FIRST_NO_ONE  = 402;
  localparam int SLOT_SECOND_NO_ONE = 403;
  localparam int SLOT_TWO_REFUSED   = 404;
  localparam int STALL_LIMIT        = 20_000;

  bit commit_writes_done;

  task automatic wait_results_within(input int limit);
    int waited;
    waited = 0;
    while (expect_queue.size() != 0 || fill_queue.size() != 0 || query_queue.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d results, %0d fill beats and %0d query beats outstanding after %0d cycles during %s",
                       expect_queue.size(), fill_queue.size(), query_queue.size(), limit, phase));
        return;
      end
    end
  endtask

  task automatic wait_fill_started_within(input int limit);
    int waited;
    waited = 0;
    while (fill_jobs_started < fill_jobs_queued) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("first fill beat not taken after %0d cycles during %s", limit, phase));
        return;
      end
    end
  endtask

  task automatic wait_commit_writes_within(input int limit);
    int waited;
    waited = 0;
    while (!commit_writes_done) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("configuration write not complete after %0d cycles during %s", limit, phase));
        return;
      end
    end
  endtask

  // CONTROL writes back to back, each after the first waiting for a commit
  task automatic start_commit_writes(input int count);
    commit_writes_done = 1'b0;
    fork
      begin
        for (int n = 0; n < count; n++) begin
          write_register(REG_CONTROL, 32'hF);
        end
        commit_writes_done = 1'b1;
      end
    join_none
  endtask

  task automatic push_query_slots(input int query, input int count, input int slot);
    for (int k = 0; k < count; k++) begin
      push_query(query, 1'b0);
      push_expect_slot(EXPECT_RECORDED, slot);
    end
  endtask

  // queries behind the new tile, then every transfer and one more commit
  task automatic finish_commit_round(input int query, input int slot, input logic [31:0] errors);
    wait_fill_started_within(STALL_LIMIT);
    push_query_slots(query, 2, slot);
    wait_results_within(STALL_LIMIT);
    wait_commit_writes_within(STALL_LIMIT);
    start_commit_writes(1);
    wait_commit_writes_within(STALL_LIMIT);
    sync();
    check_errors(errors);
    if (errors != 32'h0) begin
      clear_errors();
    end
  endtask

  // Tile A opens on a partition, three queries wait for it and a commit
  // waits for them. The first beat of tile B on partition 2 follows the beat
  // that closes or aborts tile A. The port takes two beats in every three
  // cycles here, so a gap in the stream after an odd or an even number of
  // beats decides whether a ready cycle follows the last beat of tile A.
  task automatic commit_round_open_tile(input int query, input int partition, input int tile_a, input int tile_b,
                                        input bit abort, input int split, input int slot_a, input int slot_b);
    for (int i = 0; i < split; i++) begin
      push_fill_beat(partition, i, tile_lines[512 * tile_a + i], 1'b0, i == 0);
    end
    wait_fill_started_within(STALL_LIMIT);
    repeat (190) @(posedge clk);
    push_query_slots(query, 3, slot_a);
    repeat (20) @(posedge clk);
    start_commit_writes(2);
    wait_fill_drained();
    #(clk_high_ps * 0.5 * 1ps);
    for (int i = split; i < 512; i++) begin
      push_fill_beat(partition, i, tile_lines[512 * tile_a + i], (i == 511) && !abort, 1'b0);
    end
    push_tile(2, tile_b, 1'b0);
    wait_fill_started_within(STALL_LIMIT);
    $display("%s, gap after %0d beats: tile B's first beat %0d cycles after the last beat of tile A", phase, split,
             fill_first_gap);
    finish_commit_round(query, slot_b, abort ? (ERROR_FILL | ERROR_WALK) : 32'h0);
  endtask

  // Three queries walk partition 2 and a commit waits for them. Tile B's
  // first beat is offered some cycles after apb_pready of the commit rises.
  task automatic commit_round_late_beat(input int query, input int tile_b, input int offset, input int slot_a,
                                        input int slot_b);
    int waited;
    push_query_slots(query, 3, slot_a);
    start_commit_writes(2);
    waited = 0;
    while (!(apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1)) begin
      @(posedge clk);
      waited++;
      if (waited > STALL_LIMIT) begin
        fail($sformatf("apb_pready not seen after %0d cycles during %s", STALL_LIMIT, phase));
        return;
      end
    end
    repeat (offset) @(posedge clk);
    #(clk_high_ps * 0.5 * 1ps);
    push_tile(2, tile_b, 1'b0);
    finish_commit_round(query, slot_b, 32'h0);
  endtask

  task automatic record_slot(input int query, input int slot);
    push_query(query, 1'b1);
    push_expect_slot(EXPECT_RECORD, slot);
    wait_results();
  endtask

  task automatic abort_tile(input int partition, input int tile);
    for (int i = 0; i < 10; i++) begin
      push_fill_beat(partition, i, tile_lines[512 * tile + i], 1'b0, i == 0);
    end
    push_fill_beat(partition, 11, tile_lines[512 * tile + 11], 1'b0, 1'b0);
    wait_fill_drained();
  endtask

  task automatic run_commit_fills();
    int tile [4];
    int query;
    int current;
    int other;
    int slot_of [int];

    run_basic();
    tile  = case_tile;
    query = case_queries[0];

    // partition 2 on either tile, partition 1 valid or refused
    phase = "commit and fill references";
    record_slot(query, SLOT_FIRST_TILE);
    push_tile(2, tile[3], 1'b1);
    record_slot(query, SLOT_SECOND_TILE);
    abort_tile(1, tile[1]);
    record_slot(query, SLOT_SECOND_NO_ONE);
    push_tile(2, tile[2], 1'b1);
    record_slot(query, SLOT_FIRST_NO_ONE);
    push_tile(1, tile[1], 1'b1);
    abort_tile(2, tile[2]);
    record_slot(query, SLOT_TWO_REFUSED);
    push_tile(2, tile[2], 1'b1);
    for (int first = SLOT_FIRST_TILE; first <= SLOT_TWO_REFUSED; first++) begin
      for (int second = first + 1; second <= SLOT_TWO_REFUSED; second++) begin
        if (slots_equal(first, second)) begin
          fail($sformatf("slots %0d and %0d hold the same result, so the commit and fill rounds check less",
                         first, second));
        end
      end
    end
    sync();
    check_errors(ERROR_FILL | ERROR_WALK);
    clear_errors();
    slot_of[tile[2]] = SLOT_FIRST_TILE;
    slot_of[tile[3]] = SLOT_SECOND_TILE;

    for (int split = 299; split <= 300; split++) begin
      phase = "first fill beat after a closing beat, commit pending";
      commit_round_open_tile(query, 2, tile[3], tile[2], 1'b0, split, SLOT_SECOND_TILE, SLOT_FIRST_TILE);

      // the queries walk partition 2 with partition 1 refused
      phase = "first fill beat after a beat that aborts another partition's tile, commit pending";
      commit_round_open_tile(query, 1, tile[1], tile[3], 1'b1, split, SLOT_FIRST_NO_ONE, SLOT_SECOND_NO_ONE);
      push_tile(1, tile[1], 1'b1);
      push_tile(2, tile[2], 1'b1);
      sync();

      // the queries skip partition 2, refused there
      phase = "first fill beat after a beat that aborts the partition's tile, commit pending";
      commit_round_open_tile(query, 2, tile[3], tile[2], 1'b1, split, SLOT_TWO_REFUSED, SLOT_FIRST_TILE);
    end

    current = tile[2];
    for (int offset = 0; offset < 6; offset++) begin
      phase = $sformatf("first fill beat %0d cycles after the commit's apb_pready", offset);
      other = (current == tile[2]) ? tile[3] : tile[2];
      commit_round_late_beat(query, other, offset, slot_of[current], slot_of[other]);
      current = other;
    end

    phase = "traffic after the commit and fill rounds";
    run_basic();
    check_errors(32'h0);
  endtask

  task automatic run_errors();
    int tile [4];
    int query;

    run_program("errors");
    sync();

    run_basic();
    tile = case_tile;
    query = case_queries[0];
    foreach (tile[p]) begin
      if (tile[p] < 0) begin
        fail($sformatf("basic case fills no tile on partition %0d", p));
      end
    end

    // other partition inside an open tile
    phase = "fill from another partition inside an open tile";
    for (int i = 0; i < 100; i++) begin
      push_fill_beat(1, i, tile_lines[512 * tile[1] + i], 1'b0, i == 0);
    end
    push_fill_beat(2, 0, tile_lines[512 * tile[2]], 1'b0, 1'b0);
    wait_fill_drained();
    check_errors(ERROR_FILL);
    check_tiles(4'b1001);
    write_register(REG_CONTROL, 32'h6);
    sync();
    push_query(query, 1'b1);
    push_expect(EXPECT_ZERO, 0, 1'b1);
    sync();
    check_errors(ERROR_FILL | ERROR_WALK);
    clear_errors();
    write_register(REG_CONTROL, 32'hF);
    sync();

    // address out of order
    phase = "fill beat out of order";
    for (int i = 0; i < 50; i++) begin
      push_fill_beat(0, i, tile_lines[512 * tile[0] + i], 1'b0, i == 0);
    end
    push_fill_beat(0, 51, tile_lines[512 * tile[0] + 51], 1'b0, 1'b0);
    wait_fill_drained();
    check_errors(ERROR_FILL);
    check_tiles(4'b1000);
    clear_errors();

    // stray beat with no open tile
    phase = "fill beat with no open tile";
    push_fill_beat(3, 5, tile_lines[512 * tile[3] + 5], 1'b0, 1'b0);
    wait_fill_drained();
    check_errors(ERROR_FILL);
    check_tiles(4'b1000);
    clear_errors();

    // fill_last early
    phase = "fill_last before beat 511";
    for (int i = 0; i < 200; i++) begin
      push_fill_beat(3, i, tile_lines[512 * tile[3] + i], i == 199, i == 0);
    end
    wait_fill_drained();
    check_errors(ERROR_FILL);
    check_tiles(4'b0000);
    clear_errors();

    // fill_last missing on beat 511
    phase = "fill_last low on beat 511";
    push_tile(1, tile[1], 1'b1);
    wait_fill_drained();
    sync();
    check_tiles(4'b0010);
    for (int i = 0; i < 512; i++) begin
      push_fill_beat(1, i, tile_lines[512 * tile[1] + i], 1'b0, i == 0);
    end
    wait_fill_drained();
    check_errors(ERROR_FILL);
    check_tiles(4'b0000);
    clear_errors();

    // query_last on beat 0, then a whole query
    phase = "query_last on beat 0";
    push_query_beat(query_lines[2 * query], 1'b1, 1'b1);
    push_query(query, 1'b1);
    push_expect(EXPECT_ZERO, 0, 1'b1);
    sync();
    check_errors(ERROR_QUERY | ERROR_WALK);
    clear_errors();

    // query_last low on beat 1, then a whole query
    phase = "query_last low on beat 1";
    push_query_beat(query_lines[2 * query], 1'b0, 1'b1);
    push_query_beat(query_lines[2 * query + 1], 1'b0, 1'b0);
    push_query(query, 1'b1);
    push_expect(EXPECT_ZERO, 0, 1'b1);
    sync();
    check_errors(ERROR_QUERY | ERROR_WALK);
    clear_errors();

    // other partition inside an open tile, with a query accepted in between
    // The query accepted before the stray beat still walks the old tile of
    // partition 1, so it gives partition 1's result with out_error high.
    phase = "fill from another partition with a query waiting";
    run_basic();
    write_register(REG_CONTROL, 32'h2);
    sync();
    push_query(query, 1'b1);
    push_expect_slot(EXPECT_RECORD, 300);
    wait_results();
    write_register(REG_CONTROL, 32'h3);
    sync();
    for (int i = 0; i < 100; i++) begin
      push_fill_beat(0, i, tile_lines[512 * tile[0] + i], 1'b0, i == 0);
    end
    wait_fill_started();
    push_query(query, 1'b1);
    push_expect_slot(EXPECT_RECORDED, 300, 1'b1);
    push_fill_beat(1, 0, tile_lines[512 * tile[1]], 1'b0, 1'b1);
    wait_results();
    push_query(query, 1'b1);
    push_expect(EXPECT_ZERO, 0, 1'b1);
    sync();
    check_errors(ERROR_FILL | ERROR_WALK);
    check_tiles(4'b1100);
    clear_errors();

    // keys only, fill_last on beat 255
    phase = "keys-only refill";
    write_register(REG_CONTROL, 32'h4);
    sync();
    for (int i = 0; i < 256; i++) begin
      push_fill_beat(2, i, tile_lines[512 * tile[2] + i], i == 255, i == 0);
    end
    wait_fill_drained();
    push_query(query, 1'b1);
    push_expect(EXPECT_ZERO, 0, 1'b1);
    sync();
    check_errors(ERROR_FILL | ERROR_WALK);
    check_tiles(4'b1000);
    clear_errors();

    // every accepted walk field reads back
    phase = "walk registers read back";
    for (int p = 0; p < 4; p++) begin
      write_walk(p, 5 + 30 * p, 3 + 2 * p, 7 + p, 120 - p);
    end
    for (int p = 0; p < 4; p++) begin
      check_register(REG_SEG0 + 8'(4 * p), seg_value(5 + 30 * p, 3 + 2 * p, 7 + p, 120 - p));
    end
    write_walk(3, 127, 127, 127, 128);
    check_register(REG_SEG0 + 8'd12, seg_value(127, 127, 127, 128));
    sync();
    clear_errors();

    // later traffic unaffected
    phase = "traffic after framing errors";
    run_basic();
    check_errors(32'h0);
  endtask

  // --------------------------------------------------------------------------
  // resets
  // --------------------------------------------------------------------------

  task automatic check_first_cycle_accept(input bit fill);
    int     started;
    longint ready_cycle;
    int     waited;
    started = fill ? fill_jobs_started : query_jobs_started;
    waited = 0;
    forever begin
      @(posedge clk);
      if ((fill ? fill_ready : query_ready) === 1'b1) begin
        break;
      end
      waited++;
      if (waited > 1000) begin
        fail($sformatf("%s never rose after rst_n release", fill ? "fill_ready" : "query_ready"));
      end
    end
    ready_cycle = cycle;
    #(0.05ns);
    if ((fill ? fill_jobs_started : query_jobs_started) != started + 1 ||
        (fill ? fill_first_cycle : query_first_cycle) != ready_cycle) begin
      fail($sformatf("%s beat offered across the release not taken in the first ready cycle",
                     fill ? "fill" : "query"));
    end
  endtask

  // valid held high on every stream while rst_n asserts
  task automatic wait_streams_busy(input bit need_out);
    int waited;
    waited = 0;
    while (!(fill_valid && query_valid && (out_valid || !need_out))) begin
      @(posedge clk);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("traffic not in flight before the reset (fill_valid %b query_valid %b out_valid %b)",
                       fill_valid, query_valid, out_valid));
      end
    end
  endtask

  // Register values through rst_n alone. The holding registers and the
  // error flags keep what the host wrote, and STATUS shows the reset core.
  task automatic run_register_reset();
    logic [31:0] walks [4];

    phase = "registers before rst_n alone";
    foreach (walks[p]) begin
      walks[p] = seg_value(3 + p, 1 + p, 5 + p, 100 + p);
      write_register(REG_SEG0 + 8'(4 * p), walks[p]);
    end
    write_register(REG_CONTROL, 32'h5);
    write_register(REG_SCALE, 32'h0000_1234);
    write_register(REG_SEG0 + 8'd4, seg_value(0, 1, 0, 128), 1'b1);
    sync();
    check_errors(ERROR_CONFIG);

    assert_core_reset();
    repeat (24) @(posedge clk);
    release_core_reset();
    repeat (40) @(posedge clk);
    settle();

    phase = "registers after rst_n alone";
    check_register(REG_CONTROL, 32'h5);
    check_register(REG_SCALE, 32'h0000_1234);
    foreach (walks[p]) begin
      check_register(REG_SEG0 + 8'(4 * p), walks[p]);
    end
    check_register(REG_ERROR, ERROR_CONFIG);
    check_register(REG_MBIST_FAIL0, 32'h0);
    check_register(REG_MBIST_FAIL1, 32'h0);
    check_register(REG_STATUS, 32'h0000_0001, 32'h0000_00FF);
    restore_defaults();
  endtask

  // --------------------------------------------------------------------------
  // error events around rst_n
  // --------------------------------------------------------------------------
  // ERROR is kept through a core reset, and every event sets its bit within
  // three pclk cycles, also just before the assertion and just after the
  // release. Each event is a framing error, a fill beat at index 37 with no
  // tile open or a query beat with query_last high where beat 0 is due.

  typedef enum int {
    EVENT_QUERY,
    EVENT_FILL,
    EVENT_NONE
  } error_event_t;

  function automatic string event_text(input error_event_t kind);
    case (kind)
      EVENT_FILL:  return "fill framing error";
      EVENT_QUERY: return "query framing error";
      default:     return "no event";
    endcase
  endfunction

  task automatic push_error_event(input bit fill);
    if (fill) begin
      push_fill_beat(1, 37, '0, 1'b0, 1'b1);
    end else begin
      push_query_beat('0, 1'b1, 1'b1);
    end
  endtask

  task automatic wait_error_event(input bit fill);
    int waited;
    waited = 0;
    while (fill ? (fill_jobs_started < fill_jobs_queued) : (query_jobs_started < query_jobs_queued)) begin
      @(posedge clk);
      waited++;
      if (waited > 1000) begin
        fail($sformatf("framing error beat not taken during %s", phase));
        return;
      end
    end
  endtask

  // the fifth pclk edge after the event begins the first read
  task automatic check_error_soon(input logic [31:0] expected);
    repeat (4) @(posedge pclk);
    for (int n = 0; n < 3; n++) begin
      check_register(REG_ERROR, expected);
    end
  endtask

  task automatic clear_error_flags();
    write_register(REG_ERROR, 32'h1F);
    check_register(REG_ERROR, 32'h0);
  endtask

  // rst_n low for five cycles, the event a given number of cycles after the
  // first edge at which the ready is high
  task automatic error_after_release(input bit fill, input int delay);
    int waited;
    assert_core_reset();
    repeat (4) @(posedge clk);
    if (delay == 0) begin
      push_error_event(fill);
    end
    release_core_reset();
    if (delay > 0) begin
      waited = 0;
      while ((fill ? fill_ready : query_ready) !== 1'b1) begin
        @(posedge clk);
        waited++;
        if (waited > 1000) begin
          fail($sformatf("ready never rose after the rst_n release during %s", phase));
          return;
        end
      end
      repeat (delay) @(posedge clk);
      #(clk_high_ps * 0.5 * 1ps);
      push_error_event(fill);
    end
    wait_error_event(fill);
    check_error_soon(fill ? ERROR_FILL : ERROR_QUERY);
    clear_error_flags();
  endtask

  // The event is taken at edge n and rst_n falls between edges n + lead and
  // n + lead + 1, then stays low for length edges.
  task automatic error_before_reset(input error_event_t kind, input int lead, input int length);
    logic [31:0] expected;
    longint      taken;
    if (kind == EVENT_NONE) begin
      expected = 32'h0;
      @(posedge clk);
      taken = cycle;
    end else begin
      expected = (kind == EVENT_FILL) ? ERROR_FILL : ERROR_QUERY;
      push_error_event(kind == EVENT_FILL);
      wait_error_event(kind == EVENT_FILL);
      taken = (kind == EVENT_FILL) ? fill_first_cycle : query_first_cycle;
    end
    while (cycle - taken < lead) begin
      @(posedge clk);
    end
    #(clk_high_ps * 0.37 * 1ps);
    rst_n = 1'b0;
    repeat (length - 1) @(posedge clk);
    release_core_reset();
    repeat (40) @(posedge clk);
    check_error_soon(expected);
    if (expected != 32'h0) begin
      clear_error_flags();
    end
  endtask

  task automatic run_reset_errors();
    int           delays [4]  = '{0, 10, 30, 55};
    int           lengths [4] = '{1, 2, 5, 30};
    error_event_t kinds [3]   = '{EVENT_QUERY, EVENT_FILL, EVENT_NONE};

    clear_errors();
    foreach (delays[n]) begin
      phase = $sformatf("error events %0d cycles after the first ready edge after rst_n", delays[n]);
      error_after_release(1'b1, delays[n]);
      error_after_release(1'b0, delays[n]);
    end

    foreach (lengths[n]) begin
      for (int lead = 4; lead <= 10; lead++) begin
        foreach (kinds[k]) begin
          phase = $sformatf("%s %0d cycles before a %0d-cycle rst_n", event_text(kinds[k]), lead, lengths[n]);
          error_before_reset(kinds[k], lead, lengths[n]);
        end
      end
    end

    phase = "traffic after the resets around error events";
    run_basic();
    check_errors(32'h0);
  endtask

  task automatic run_resets();
    int          tile [4];
    int          queries [$];
    int          waited;
    int          one_tile;
    bit          program_done;
    logic [31:0] control;
    logic [31:0] scale;
    logic [31:0] data;
    realtime     write_start;
    logic        slverr;

    run_basic();
    tile = case_tile;
    queries = case_queries;

    // ---------------------------------------------------------------------
    // rst_n with results held, a fill and queries in flight
    // ---------------------------------------------------------------------
    phase = "rst_n with results held";
    out_hold = 1'b1;
    foreach (queries[k]) begin
      push_query(queries[k], 1'b1);
      push_expect(EXPECT_LINE, case_expects[k], case_errors[k]);
    end
    waited = 0;
    while (out_valid !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > 5000) begin
        fail("no result offered before the core reset");
      end
    end
    push_tile(3, tile[3], 1'b0);
    for (int k = 0; k < 90; k++) begin
      push_query(queries[k % queries.size()], 1'b0);
    end
    repeat (200) @(posedge clk);
    wait_streams_busy(1'b1);
    assert_core_reset();

    // offer beat 0 of a query across the release
    @(posedge clk);
    drop_stream_queues(1'b1, 1'b1);
    push_query(queries[0], 1'b0);
    push_expect(EXPECT_ZERO, 0, 1'b1);
    out_hold = 1'b0;

    // APB alive during the core reset
    phase = "APB access during rst_n";
    check_register(REG_ID, ID_BASE + lanes);
    write_register(REG_SCALE, SCALE_RESET);
    check_register(REG_SCALE, SCALE_RESET);
    write_register(REG_MBIST_START, 32'h1, 1'b1);
    repeat (24) @(posedge clk);
    release_core_reset();
    phase = "first query after rst_n";
    check_first_cycle_accept(1'b0);
    sync();
    check_tiles(4'b0000);
    check_errors(ERROR_WALK | ERROR_MBIST);
    clear_errors();
    run_register_reset();

    // ---------------------------------------------------------------------
    // rst_n inside a tile, first fill beat taken at release
    // ---------------------------------------------------------------------
    phase = "rst_n inside a tile";
    push_tile(0, tile[0], 1'b1);
    for (int k = 0; k < 90; k++) begin
      push_query(queries[k % queries.size()], 1'b0);
    end
    repeat (150) @(posedge clk);
    wait_streams_busy(1'b0);
    assert_core_reset();
    @(posedge clk);
    drop_stream_queues(1'b1, 1'b1);
    for (int i = 0; i < 512; i++) begin
      push_fill_beat(0, i, tile_lines[512 * tile[0] + i], i == 511, i == 0);
    end
    repeat (24) @(posedge clk);
    release_core_reset();
    phase = "first fill beat after rst_n";
    check_first_cycle_accept(1'b1);
    wait_fill_drained();
    for (int p = 1; p < 4; p++) begin
      push_tile(p, tile[p], 1'b1);
    end
    wait_fill_drained();
    sync();
    check_tiles(4'b1111);
    phase = "basic queries after rst_n";
    run_program("basic", 1'b1);
    sync();
    check_errors(32'h0);

    // ---------------------------------------------------------------------
    // presetn during a pending commit, with queries and a fill in flight
    // ---------------------------------------------------------------------
    phase = "presetn during a pending commit";
    result_cycle.delete();
    load_case("one_partition");
    one_tile = case_tile[0];
    if (one_tile < 0) begin
      fail("one_partition case fills no tile on partition 0");
    end
    program_done = 1'b0;
    fork
      begin
        run_program("one_partition");
        program_done = 1'b1;
      end
    join_none

    waited = 0;
    while (result_cycle.size() < 4) begin
      @(posedge clk);
      waited++;
      if (waited > 50000) begin
        fail("one_partition results did not start");
      end
    end

    // a configuration write waits while a commit is pending
    phase = "configuration write during a pending commit";
    apb_lock();
    apb_cycle(1'b0, REG_CONTROL, 32'h0, control, slverr);
    apb_cycle(1'b0, REG_SCALE, 32'h0, scale, slverr);
    apb_cycle(1'b1, REG_CONTROL, control, data, slverr);
    write_start = $realtime;
    apb_cycle(1'b1, REG_SCALE, scale, data, slverr);
    if (slverr !== 1'b0 || $realtime - write_start < 1us) begin
      fail($sformatf("SCALE write behind a pending commit took %0.1f ns, pslverr %b",
                     ($realtime - write_start) / 1ns, slverr));
    end

    // new queries behind a refill keep the next commit pending
    phase = "presetn during a pending commit";
    push_tile(0, one_tile, 1'b0);
    for (int k = 0; k < 8; k++) begin
      push_query(case_queries[k], 1'b1);
      push_expect(EXPECT_LINE, case_expects[k], case_errors[k]);
    end
    apb_cycle(1'b1, REG_CONTROL, control, data, slverr);
    if (slverr !== 1'b0) begin
      fail("CONTROL write refused before presetn");
    end
    repeat (6) @(posedge pclk);
    apb_cycle(1'b0, REG_STATUS, 32'h0, data, slverr);
    if (data[1] !== 1'b1) begin
      fail($sformatf("no commit pending before presetn (STATUS 0x%08h)", data));
    end
    if (fill_valid !== 1'b1) begin
      fail("fill not in flight at presetn");
    end

    @(posedge pclk);
    #(3.3ns);
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #(4.7ns);
    presetn = 1'b1;
    apb_cycle(1'b0, REG_ID, 32'h0, data, slverr, 1'b1);
    if (data !== ID_BASE + lanes || slverr !== 1'b0) begin
      fail($sformatf("first APB read after presetn: ID 0x%08h pslverr %b", data, slverr));
    end
    apb_unlock();

    // holding registers at reset values, core configuration kept
    phase = "registers after presetn";
    check_register(REG_CONTROL, 32'hF);
    check_register(REG_SCALE, SCALE_RESET);
    for (int p = 0; p < 4; p++) begin
      check_register(REG_SEG0 + 8'(4 * p), seg_reset_value());
    end
    check_register(REG_ERROR, 32'h0);
    check_register(REG_MBIST_FAIL0, 32'h0);
    check_register(REG_MBIST_FAIL1, 32'h0);
    settle();
    check_register(REG_STATUS, 32'h0000_00E0, 32'h0000_00E2);
    while (!program_done) begin
      @(posedge clk);
    end
    phase = "after presetn";
    sync();
    check_errors(32'h0);
    restore_defaults();
    run_reset_errors();
  endtask

  // --------------------------------------------------------------------------
  // mbist
  // --------------------------------------------------------------------------

  task automatic wait_mbist_done(input logic [MACROS-1:0] failing = '0);
    logic [31:0] status;
    realtime     started;
    started = $realtime;
    forever begin
      apb_read(REG_STATUS, status);
      if (status[3] === 1'b1 && status[2] === 1'b0) begin
        break;
      end
      if ($realtime - started > 500us) begin
        fail($sformatf("MBIST not done, STATUS 0x%08h", status));
      end
    end
    check_fail_flags(failing);
  endtask

  task automatic check_fail_flags(input logic [MACROS-1:0] failing);
    check_register(REG_MBIST_FAIL0, failing[31:0]);
    check_register(REG_MBIST_FAIL1, {28'h0, failing[35:32]});
  endtask

  // presetn alone, then STATUS, MBIST_FAIL0 and MBIST_FAIL1 back to back from
  // the first transfer that the port takes after the release
  task automatic apb_reset_then_read(input logic [31:0] status, input logic [MACROS-1:0] failing);
    logic [7:0]  address [3];
    logic [31:0] expected [3];
    logic [31:0] mask [3];
    logic [31:0] data [3];
    logic        slverr [3];
    address  = '{REG_STATUS, REG_MBIST_FAIL0, REG_MBIST_FAIL1};
    expected = '{status, failing[31:0], {28'h0, failing[35:32]}};
    mask     = '{32'h0000_000F, '1, '1};

    apb_lock();
    @(posedge pclk);
    #(3.3ns);
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #(4.7ns);
    presetn = 1'b1;
    foreach (address[n]) begin
      apb_cycle(1'b0, address[n], 32'h0, data[n], slverr[n], 1'b1);
    end
    apb_unlock();

    foreach (address[n]) begin
      if ((data[n] & mask[n]) !== (expected[n] & mask[n]) || slverr[n] !== 1'b0) begin
        fail($sformatf("register 0x%02h read 0x%08h pslverr %b expected 0x%08h (mask 0x%08h) after presetn during %s",
                       address[n], data[n], slverr[n], expected[n], mask[n], phase));
      end
    end
  endtask

  // A core reset clears the done and idle flags at its first clk edge, and a
  // STATUS read samples them at the pclk edge that begins its setup phase.
  // rst_n falls 0.3 clk periods after a clk edge, so a read whose first
  // pclk edge comes 0.45 to 0.85 periods after that clk edge must still see
  // done and idle high, and one whose first edge comes 1.25 to 1.75 periods
  // after it must see both low.
  task automatic reset_after_mbist(input bit read_before_edge);
    realtime period;
    realtime offset;
    real     earliest;
    real     latest;
    if (apb_busy) begin
      fail("APB busy before the aligned core reset");
    end
    period   = (clk_high_ps + clk_low_ps) * 1ps;
    earliest = read_before_edge ? 0.45 : 1.25;
    latest   = read_before_edge ? 0.85 : 1.75;
    forever begin
      @(posedge clk);
      offset = pclk_edge + 10ns - $realtime;
      if (offset >= earliest * period && offset < latest * period) begin
        break;
      end
    end
    #(clk_high_ps * 0.6 * 1ps);
    rst_n = 1'b0;
    check_register(REG_STATUS, read_before_edge ? 32'h0000_0009 : 32'h0, 32'h0000_00FD);

    // done read low, so the fail flags read 0 from the next cycle on
    if (!read_before_edge) begin
      check_fail_flags('0);
    end
    repeat (8) @(posedge clk);
    release_core_reset();
    repeat (40) @(posedge clk);
    settle();
    check_register(REG_STATUS, 32'h0000_0001, 32'h0000_00FF);
    check_errors(32'h0);
    check_fail_flags('0);
  endtask

  // --------------------------------------------------------------------------
  // MBIST with a stuck bit from the memory model
  // --------------------------------------------------------------------------
  // Exactly the faulty macros' fail flags are set. They read the last
  // finished MBIST's result whenever STATUS shows done, also after presetn
  // alone, and 0 after a core reset and while a run goes.
  task automatic run_mbist_fault();
    string             name;
    name_list_t        names;
    logic [MACROS-1:0] expected;
    int                placed;

    phase = "fault placement";
    if (!$value$plusargs("fault_macro=%s", name)) begin
      fail("mbist_fault needs +fault_macro");
      return;
    end
    check_macro_count();
    names    = split_names(name);
    expected = '0;
    foreach (names[n]) begin
      expected |= macros_named(names[n]);
    end
    placed = 0;
    foreach (fakeram_256x64_activity::instance_faulty[index]) begin
      placed += int'(fakeram_256x64_activity::instance_faulty[index]);
    end
    if (expected == '0 || placed != $countones(expected)) begin
      fail($sformatf("+fault_macro=%s names %0d macros by their RTL paths and %0d instances", name,
                     $countones(expected), placed));
      return;
    end
    foreach (names[n]) begin
      if (macros_named(names[n]) == '0) begin
        fail($sformatf("+fault_macro name %s names no macro by its RTL path", names[n]));
        return;
      end
    end

    phase = "fail flags after power-up";
    check_register(REG_STATUS, 32'h0, 32'h0000_000C);
    check_fail_flags('0);

    // every macro run through March C- once, the faulty ones flagged
    phase = "MBIST with a stuck bit";
    mark_enabled_edges();
    write_register(REG_MBIST_START, 32'h1);
    wait_mbist_done(expected);
    check_enabled_edges(-1, MARCH_ACCESSES, "MBIST");
    check_register(REG_STATUS, 32'h0000_0008, 32'h0000_000C);

    phase = "rst_n after a failing MBIST";
    reset_after_mbist(1'b0);

    phase = "second MBIST with a stuck bit";
    write_register(REG_MBIST_START, 32'h1);
    wait_mbist_done(expected);

    // the start clears the previous result
    phase = "MBIST start after a failing MBIST";
    write_register(REG_MBIST_START, 32'h1);
    settle();
    check_register(REG_STATUS, 32'h0000_0004, 32'h0000_000C);
    check_fail_flags('0);
    check_register(REG_STATUS, 32'h0000_0004, 32'h0000_000C);
    wait_mbist_done(expected);
    write_register(REG_SEG0, seg_value(0, 0, lanes, 128), 1'b1);
    check_errors(ERROR_CONFIG);

    phase = "presetn after a failing MBIST";
    apb_reset_then_read(32'h0000_0009, expected);
    check_errors(32'h0);
    check_register(REG_STATUS, 32'h0000_0009, 32'h0000_000F);
    check_fail_flags(expected);

    phase = "presetn during MBIST with a stuck bit";
    // The reset comes about 1 us into the 2.4 us run.
    write_register(REG_MBIST_START, 32'h1);
    repeat (100) @(posedge pclk);
    check_register(REG_STATUS, 32'h0000_0004, 32'h0000_000C);
    apb_reset_then_read(32'h0000_0004, '0);
    check_register(REG_STATUS, 32'h0000_0004, 32'h0000_000C);
    wait_mbist_done(expected);
    check_register(REG_STATUS, 32'h0000_0009, 32'h0000_000F);
  endtask

  // --------------------------------------------------------------------------
  // rst_n around the answer to an MBIST start
  // --------------------------------------------------------------------------
  // The core raises its answer's acknowledge about three pclk cycles into
  // the write and drops it a few clk cycles after the APB side has taken the
  // answer. The bench cannot see it, so rst_n is asserted at every clk cycle
  // from two to nearly nine pclk cycles into the write. Whatever the core
  // answers, apb_pslverr and ERROR bit 4 agree and the block comes back
  // idle, or runs the MBIST to its end.
  task automatic mbist_start_reset(input int delay);
    logic        slverr;
    logic [31:0] error;
    logic [31:0] status;
    fork
      apb_write(REG_MBIST_START, 32'h1, slverr);
      begin
        @(posedge pclk);
        repeat (delay) @(posedge clk);
        #(clk_high_ps * 0.37 * 1ps);
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        release_core_reset();
      end
    join
    if (slverr !== 1'b0 && slverr !== 1'b1) begin
      fail($sformatf("MBIST start answered with pslverr %b during %s", slverr, phase));
    end
    repeat (40) @(posedge clk);
    settle();
    apb_read(REG_ERROR, error);
    if (error !== {27'h0, slverr, 4'h0}) begin
      fail($sformatf("MBIST start answered with pslverr %b but ERROR reads 0x%08h during %s", slverr, error, phase));
    end
    apb_read(REG_STATUS, status);
    if (slverr === 1'b0 && status[2] === 1'b1) begin
      // the start reached the core after the release
      wait_mbist_done();
      check_register(REG_STATUS, 32'h0000_0009, 32'h0000_00FF);
    end else begin
      check_register(REG_STATUS, 32'h0000_0001, 32'h0000_00FF);
      check_fail_flags('0);
    end
    if (slverr === 1'b1) begin
      clear_error_flags();
    end
  endtask

  task automatic run_mbist_start_resets();
    for (int delay = 24; delay < 96; delay++) begin
      phase = $sformatf("rst_n %0d cycles into an MBIST start", delay);
      mbist_start_reset(delay);
    end
    phase = "MBIST after the resets around its start";
    write_register(REG_MBIST_START, 32'h1);
    wait_mbist_done();
  endtask

  task automatic run_mbist();
    int          queries [$];
    int          expects [$];
    bit          errors [$];
    int          offsets [12] = '{0, 16, 22, 23, 24, 25, 26, 27, 28, 29, 30, 36};
    bit          tiles_loaded;
    logic        slverr;
    longint      start_cycle;

    run_basic();
    queries = case_queries;
    expects = case_expects;
    errors  = case_errors;

    // start while idle, a query held off until the end
    phase = "MBIST while idle";
    write_register(REG_MBIST_START, 32'h1);
    start_cycle = cycle;
    push_query(queries[0], 1'b0);
    push_expect(EXPECT_ZERO, 0, 1'b1);

    // running, tiles already invalid, a second start refused
    phase = "MBIST start while MBIST runs";
    settle();
    check_register(REG_STATUS, 32'h0000_0004, 32'h0000_00F4);
    write_register(REG_MBIST_START, 32'h1, 1'b1);
    wait_mbist_done();
    wait_results();

    // March C- needs 2,560 accesses per macro, less the time the answer took to return
    if (query_first_cycle - start_cycle < 2000) begin
      fail($sformatf("query taken %0d cycles after the MBIST start", query_first_cycle - start_cycle));
    end
    sync();
    check_tiles(4'b0000);
    check_register(REG_STATUS, 32'h0000_0008, 32'h0000_000C);
    phase = "query after MBIST";
    push_query(queries[1], 1'b1);
    push_expect(EXPECT_ZERO, 0, 1'b1);
    sync();
    check_errors(ERROR_WALK | ERROR_MBIST);
    clear_errors();

    // start refused while walks run
    phase = "MBIST start during walks";
    run_basic();
    foreach (queries[k]) begin
      push_query(queries[k], 1'b1);
      push_expect(EXPECT_LINE, expects[k], errors[k]);
    end
    repeat (100) @(posedge clk);
    write_register(REG_MBIST_START, 32'h1, 1'b1);
    check_errors(ERROR_MBIST);
    sync();
    clear_errors();

    // start refused inside an open tile
    phase = "MBIST start inside a tile";
    push_tile(3, case_tile[3], 1'b1);
    repeat (100) @(posedge clk);
    write_register(REG_MBIST_START, 32'h1, 1'b1);
    check_errors(ERROR_MBIST);
    wait_fill_drained();
    sync();
    check_tiles(4'b1111);
    clear_errors();
    run_program("basic", 1'b1);
    sync();

    // start racing a query, so the core decides which comes first
    tiles_loaded = 1'b1;
    foreach (offsets[n]) begin
      phase = $sformatf("MBIST start racing a query %0d cycles later", offsets[n]);
      if (!tiles_loaded) begin
        run_basic();
        tiles_loaded = 1'b1;
      end
      sync();
      fork
        apb_write(REG_MBIST_START, 32'h1, slverr);
        begin
          @(posedge pclk);
          repeat (offsets[n]) @(posedge clk);
          push_query(queries[0], 1'b0);
          push_expect(EXPECT_EITHER, expects[0], errors[0]);
        end
      join
      wait_results();
      if (slverr === 1'b1) begin
        if (last_result_zero) begin
          fail($sformatf("MBIST refused at offset %0d but the query was refused too", offsets[n]));
        end
        check_errors(ERROR_MBIST);
        $display("MBIST race at %0d cycles: start refused, query ran", offsets[n]);
      end else if (slverr === 1'b0) begin
        wait_mbist_done();
        if (!last_result_zero) begin
          fail($sformatf("MBIST ran at offset %0d but the query used the old tiles", offsets[n]));
        end
        check_errors(ERROR_WALK);
        tiles_loaded = 1'b0;
        $display("MBIST race at %0d cycles: MBIST ran first, query refused", offsets[n]);
      end else begin
        fail($sformatf("MBIST start answered with pslverr %b", slverr));
      end
      clear_errors();
      sync();
    end

    phase = "traffic after MBIST";
    run_basic();

    // the core reset clears the done flag of a finished MBIST at its first edge
    phase = "MBIST done read before the first edge of rst_n";
    write_register(REG_MBIST_START, 32'h1);
    wait_mbist_done();
    reset_after_mbist(1'b1);
    phase = "MBIST done read after the first edge of rst_n";
    write_register(REG_MBIST_START, 32'h1);
    wait_mbist_done();
    reset_after_mbist(1'b0);
    run_mbist_start_resets();
    run_basic();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    rst_n       = 1'b1;
    presetn     = 1'b1;
    fill_valid  = 1'b0;
    fill_data   = '0;
    fill_addr   = '0;
    fill_last   = 1'b0;
    query_valid = 1'b0;
    query_data  = '0;
    query_last  = 1'b0;
    out_ready   = 1'b0;
    out_hold    = 1'b1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    scan_en     = 1'b0;
    scan_mode   = 1'b0;
    scan_in     = '0;

    cycle             = 0;
    last_progress     = 0;
    finished          = 1'b0;
    apb_busy          = 1'b0;
    beat_index        = 0;
    results_checked   = 0;
    fill_jobs_queued  = 0;
    fill_jobs_started = 0;
    query_jobs_queued = 0;
    query_jobs_started = 0;
    fill_gap_percent  = 0;
    query_gap_percent = 0;
    out_stall_percent = 0;
    loaded_case       = "";

    begin
      int unsigned seed;
      if (!$value$plusargs("seed=%d", seed)) begin
        seed = 1;
      end
      fill_random  = 32'h9E37_79B9 ^ seed;
      query_random = 32'h85EB_CA6B ^ (seed << 1);
      out_random   = 32'hC2B2_AE35 ^ (seed << 2);
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test given");
    end

    power_on_reset();

    case (test_name)
      "sustained":     run_sustained();
      "idle":          run_idle();
      "one_partition": run_one_partition();
      "patterns":      run_patterns();
      "backpressure":  run_backpressure();
      "errors":        run_errors();
      "commit_fills":  run_commit_fills();
      "resets":        run_resets();
      "mbist":         run_mbist();
      "mbist_fault":   run_mbist_fault();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    // late or extra results
    phase = "end of run";
    wait_results();
    repeat (200) @(posedge clk);
    if (expect_queue.size() != 0 || beat_index != 0) begin
      fail("results outstanding at the end of the run");
    end
    if (!finished) begin
      finished = 1'b1;
      $display("results checked: %0d", results_checked);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
