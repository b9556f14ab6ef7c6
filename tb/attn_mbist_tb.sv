// ============================================================================
// attn_mbist_tb.sv : MBIST over APB on the cluster's netlist
// ============================================================================

module attn_mbist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_STATUS      = 8'h0C;
  localparam logic [7:0] REG_ERROR       = 8'h10;
  localparam logic [7:0] REG_MBIST_START = 8'h14;
  localparam logic [7:0] REG_MBIST_FAIL0 = 8'h18;
  localparam logic [7:0] REG_MBIST_FAIL1 = 8'h1C;

  // register block revision, ID bits 11:8
  localparam logic [3:0] REVISION        = 4'd1;

  localparam int  APB_WAIT_LIMIT = 2_000;
  localparam int  MACROS         = 36;
  localparam time DONE_LIMIT     = 100us;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         fill_ready;
  logic         query_ready;
  logic         out_valid;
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
  logic [19:0]  scan_out;

  // Streams stay idle and scan stays off, so only APB reaches the core.
  attn_cluster dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .fill_valid  (1'b0),
    .fill_ready  (fill_ready),
    .fill_data   (256'b0),
    .fill_addr   (11'b0),
    .fill_last   (1'b0),
    .query_valid (1'b0),
    .query_ready (query_ready),
    .query_data  (256'b0),
    .query_last  (1'b0),
    .out_valid   (out_valid),
    .out_ready   (1'b1),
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
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (20'b0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    period_ns;
  int     clk_high_ps;
  int     clk_low_ps;
  longint cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8889;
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

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  bit failed;

  task automatic fail(input string reason);
    failed = 1'b1;
    $display("MBIST FAIL %s", reason);
  endtask

  // Signals change 1 ns after the pclk edge, clear of the design's sampling.
  task automatic apb_cycle(input bit write, input logic [7:0] address, input logic [31:0] data,
                           output logic [31:0] read_data, output logic slave_error);
    int waited;
    @(posedge pclk);
    #(1ns);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge pclk);
    #(1ns);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > APB_WAIT_LIMIT) begin
        fail($sformatf("apb_pready not seen for %0d pclk cycles at address 0x%02h", waited, address));
        $finish;
      end
    end while (apb_pready !== 1'b1);
    read_data   = apb_prdata;
    slave_error = apb_pslverr;
    #(1ns);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [7:0] address, input string name, output logic [31:0] data,
                          input bit report = 1'b1);
    logic slave_error;
    apb_cycle(1'b0, address, 32'h0, data, slave_error);
    if (report) begin
      $display("APB read  0x%02h %s 0x%08h pslverr %b", address, name, data, slave_error);
    end
    if (slave_error !== 1'b0) begin
      fail($sformatf("read of %s answered with pslverr %b", name, slave_error));
    end
  endtask

  task automatic apb_write(input logic [7:0] address, input string name, input logic [31:0] data);
    logic [31:0] unused;
    logic        slave_error;
    apb_cycle(1'b1, address, data, unused, slave_error);
    $display("APB write 0x%02h %s 0x%08h pslverr %b", address, name, data, slave_error);
    if (slave_error !== 1'b0) begin
      fail($sformatf("write of %s answered with pslverr %b", name, slave_error));
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    logic [31:0]         data;
    logic [31:0]         status;
    logic [MACROS-1:0]   expected;
    logic [MACROS-1:0]   flags;
    int                  fault_index;
    bit                  seen_running;
    longint              start_cycle;
    realtime             start_time;

    expected = '0;
    if ($value$plusargs("expect_fail=%d", fault_index)) begin
      if (fault_index < 0 || fault_index >= MACROS) begin
        fail($sformatf("+expect_fail=%0d is no macro number", fault_index));
        $finish;
      end
      expected[fault_index] = 1'b1;
    end

    rst_n       = 1'b0;
    presetn     = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;

    // reset, then the release and the 16 cycles with every gate open
    repeat (4) @(posedge pclk);
    #(2.1ns);
    presetn = 1'b1;
    repeat (4) @(posedge clk);
    #(clk_high_ps * 0.6 * 1ps);
    rst_n = 1'b1;
    repeat (40) @(posedge clk);

    apb_read(REG_ID, "ID", data);
    if (data[31:16] !== 16'hA7C1 || data[7:4] !== 4'd4) begin
      fail($sformatf("ID register 0x%08h", data));
    end
    if (data[15:8] !== {4'h0, REVISION}) begin
      fail($sformatf("ID register 0x%08h: revision %0d, expected %0d", data, data[11:8], REVISION));
    end
    apb_read(REG_STATUS, "STATUS", status);
    if (status[3:0] !== 4'b0001) begin
      fail($sformatf("STATUS 0x%08h before the start, expected idle", status));
    end

    // start, then poll until done with MBIST no longer running
    start_cycle = cycle;
    start_time  = $realtime;
    apb_write(REG_MBIST_START, "MBIST_START", 32'h1);
    seen_running = 1'b0;
    forever begin
      apb_read(REG_STATUS, "STATUS", status, 1'b0);
      if (status[2] === 1'b1) begin
        seen_running = 1'b1;
      end
      if (status[3] === 1'b1 && status[2] === 1'b0) begin
        break;
      end
      if ($realtime - start_time > DONE_LIMIT) begin
        fail($sformatf("MBIST not done after %0t, STATUS 0x%08h", DONE_LIMIT, status));
        $finish;
      end
    end
    $display("APB read  0x%02h %s 0x%08h", REG_STATUS, "STATUS", status);
    $display("MBIST done seen after %0d core cycles, %.1f ns from the start write", cycle - start_cycle,
             ($realtime - start_time) / 1ns);
    if (!seen_running) begin
      fail("STATUS never showed MBIST running");
    end

    apb_read(REG_MBIST_FAIL0, "MBIST_FAIL0", data);
    flags[31:0] = data;
    apb_read(REG_MBIST_FAIL1, "MBIST_FAIL1", data);
    flags[35:32] = data[3:0];
    if (data[31:4] !== '0) begin
      fail($sformatf("MBIST_FAIL1 bits 31 to 4 read 0x%07h", data[31:4]));
    end
    apb_read(REG_ERROR, "ERROR", data);
    if (data !== 32'h0) begin
      fail($sformatf("ERROR 0x%08h after MBIST", data));
    end

    for (int macro = 0; macro < MACROS; macro++) begin
      if (flags[macro] === 1'b1) begin
        $display("MBIST fail flag of macro %0d", macro);
      end
    end
    if (flags !== expected) begin
      fail($sformatf("fail flags 0x%09h, expected 0x%09h", flags, expected));
    end

    // presetn alone keeps the result
    @(posedge pclk);
    #(3.3ns);
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #(4.7ns);
    presetn = 1'b1;
    $display("MBIST presetn alone after done");
    apb_read(REG_STATUS, "STATUS", status);
    if (status[3:0] !== 4'b1001) begin
      fail($sformatf("STATUS 0x%08h after presetn, expected done and idle", status));
    end
    apb_read(REG_MBIST_FAIL0, "MBIST_FAIL0", data);
    flags[31:0] = data;
    apb_read(REG_MBIST_FAIL1, "MBIST_FAIL1", data);
    flags[35:32] = data[3:0];
    if (flags !== expected || data[31:4] !== '0) begin
      fail($sformatf("fail flags 0x%09h after presetn, expected 0x%09h", flags, expected));
    end

    $display("MBIST cycles %0d, simulated time %.1f ns", cycle, $realtime / 1ns);
    if (failed) begin
      $error("MBIST run failed");
    end else begin
      $display("MBIST PASS fail flags 0x%09h as expected", flags);
    end
    $finish;
  end

endmodule
