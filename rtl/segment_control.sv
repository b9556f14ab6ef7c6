// ============================================================================
// segment_control.sv : walk start, result reservation and key pipeline
// ============================================================================

module segment_control #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  reset_n,

  // walk start, from the port registers
  input  logic                  walk_start,
  input  logic [6:0]            cfg_start,
  input  logic [7:0]            cfg_limit,
  output logic                  launch,

  // result reservation
  input  logic                  last_group_issue,
  input  logic                  result_load,
  input  logic                  result_valid,
  output logic                  result_free,
  output logic                  empty_load,

  // key pipeline, from the G2 registers
  input  logic                  issue_valid,
  input  logic [2:0]            issue_word,
  input  logic [LANES-1:0][3:0] issue_lane_select,
  output logic                  reorder_load,
  output logic [LANES-1:0][3:0] reorder_select,
  output logic                  query_select,
  output logic [2:0]            query_select_word,
  output logic                  product_load,
  output logic                  tree_load,
  output logic                  accumulate,
  output logic                  accumulate_first,
  output logic                  group_done,

  // idle and busy
  input  logic                  walk_active,
  input  logic                  unit_busy,
  output logic                  walk_idle,
  output logic                  busy
);

  // ==========================================================================
  // Walk start
  // ==========================================================================

  logic empty_walk;
  logic empty_pending;
  logic reserved;

  assign launch     = walk_start && (8'(cfg_start) < cfg_limit);
  assign empty_walk = walk_start && !launch;

  // ==========================================================================
  // Result reservation
  // ==========================================================================

  // A walk holds the result register from the issue of its last group until
  // its result is loaded. An empty walk waits for the same free register.
  assign result_free = !result_valid && !reserved;
  assign empty_load  = empty_pending && result_free;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reserved <= 1'b0;
    end else if (last_group_issue) begin
      reserved <= 1'b1;
    end else if (result_load) begin
      reserved <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      empty_pending <= 1'b0;
    end else if (empty_walk) begin
      empty_pending <= 1'b1;
    end else if (empty_load) begin
      empty_pending <= 1'b0;
    end
  end

  // ==========================================================================
  // Key pipeline stages G3 to L3
  // ==========================================================================

  logic                  g3_valid;
  logic [2:0]            g3_word;
  logic [LANES-1:0][3:0] g3_select;
  logic                  g4_valid;
  logic [2:0]            g4_word;
  logic                  g5_valid;
  logic [2:0]            g5_word;
  logic                  g6_valid;
  logic                  g6_first;
  logic                  g6_last;
  logic                  l1_valid;
  logic                  l1_first;
  logic                  l1_last;
  logic                  l2_valid;
  logic                  l2_last;
  logic                  l3_valid;
  logic                  l3_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      g3_valid <= 1'b0;
      g4_valid <= 1'b0;
      g5_valid <= 1'b0;
      g6_valid <= 1'b0;
      l1_valid <= 1'b0;
      l2_valid <= 1'b0;
      l3_valid <= 1'b0;
    end else begin
      g3_valid <= issue_valid;
      g4_valid <= g3_valid;
      g5_valid <= g4_valid;
      g6_valid <= g5_valid;
      l1_valid <= g6_valid;
      l2_valid <= l1_valid;
      l3_valid <= l2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      g3_word   <= issue_word;
      g3_select <= issue_lane_select;
    end
    if (g3_valid) begin
      g4_word        <= g3_word;
      reorder_select <= g3_select;
    end
    if (g4_valid) begin
      g5_word <= g4_word;
    end
    if (g5_valid) begin
      g6_first <= g5_word == 3'd0;
      g6_last  <= g5_word == 3'd7;
    end
    if (g6_valid) begin
      l1_first <= g6_first;
      l1_last  <= g6_last;
    end
    if (l1_valid) begin
      accumulate_first <= l1_first;
      l2_last          <= l1_last;
    end
    if (l2_valid) begin
      l3_last <= l2_last;
    end
  end

  assign reorder_load      = g4_valid;
  assign query_select      = g5_valid;
  assign query_select_word = g5_word;
  assign product_load      = g6_valid;
  assign tree_load         = l1_valid;
  assign accumulate        = l2_valid;
  assign group_done        = l3_valid && l3_last;

  // ==========================================================================
  // Idle and busy outputs
  // ==========================================================================

  // The query of a walk is read until its last word is in G5, three cycles
  // after G2. walk_idle rises two cycles after the last G2 word and the next
  // walk_start swaps the query two cycles later at the earliest, at the end
  // of that last read.
  logic idle_next;
  logic busy_next;

  assign idle_next = !walk_start && !walk_active && !issue_valid && !empty_pending;

  assign busy_next = !idle_next || unit_busy
                   || g3_valid || g4_valid || g5_valid || g6_valid
                   || l1_valid || l2_valid || l3_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_idle <= 1'b1;
      busy      <= 1'b0;
    end else begin
      walk_idle <= idle_next;
      busy      <= busy_next;
    end
  end

`ifndef SYNTHESIS
  // Checks start at the first reset, so random power-up state is not judged.
  logic checks_enabled;

  initial begin
    checks_enabled = 1'b0;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      checks_enabled <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_enabled && reset_n) begin
      assert (!(walk_start && !walk_idle))
        else $error("walk_start while a walk is running");
      assert (!(walk_start && (issue_valid || g3_valid || g4_valid)))
        else $error("query swapped before the last word of a walk read it");
    end
  end
`endif

endmodule
