// ============================================================================
// idle_counter_runs_tb.sv : small bench whose idle window keeps the counter running
// ============================================================================

module tiny_tb;

  logic       clk;
  logic       rst_n;
  logic       enable;
  logic [1:0] scan_out;
  logic       ready;
  string      test;
  int         start_ns;

  tiny dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (enable),
    .scan_en  (1'b0),
    .scan_in  (2'b00),
    .scan_out (scan_out),
    .ready    (ready)
  );

  initial begin
    clk = 1'b0;
    forever #0.5ns clk = ~clk;
  end

  // The counter runs in every window, the idle one included.
  task automatic window(input string start_name, input string end_name, input int every);
    start_ns = $rtoi($realtime / 1ns);
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(negedge clk);
      enable = (every != 0) && (cycle % every == 0);
    end
    @(negedge clk);
    enable = 1'b0;
    $display("FIGURE %s %0d", start_name, start_ns);
    $display("FIGURE %s %0d", end_name, $rtoi($realtime / 1ns));
  endtask

  initial begin
    rst_n  = 1'b0;
    enable = 1'b0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "sustained";
    end
    repeat (4) @(negedge clk);
    rst_n  = 1'b1;
    enable = 1'b1;
    repeat (4) @(negedge clk);
    enable = 1'b0;
    case (test)
      "sustained":     window("full_load_start_ns", "full_load_end_ns", 1);
      "one_partition": window("one_start_ns", "one_end_ns", 4);
      default:         window("idle_start_ns", "idle_end_ns", 1);
    endcase
    if (ready !== 1'b1) begin
      $display("BENCH FAIL ready low");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
