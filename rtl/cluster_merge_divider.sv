// ============================================================================
// cluster_merge_divider.sv : radix-4 reciprocal of the normalized sum
// ============================================================================

module cluster_merge_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [24:0] divisor,
  output logic [25:0] quotient
);

  localparam int Digits = 13;

  logic [3:0]  count;
  logic [24:0] remainder;
  logic [24:0] single;
  logic [26:0] triple;

  // ==========================================================================
  // Digit selection
  // ==========================================================================

  // The remainder stays below the divisor, so bits 26:25 of a kept
  // difference are always zero.
  logic [26:0] shifted;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0] less_single;
  logic [27:0] less_double;
  logic [27:0] less_triple;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  digit;
  logic [24:0] remainder_next;

  assign shifted     = {remainder, 2'b00};
  assign less_single = {1'b0, shifted} - {3'b000, single};
  assign less_double = {1'b0, shifted} - {2'b00, single, 1'b0};
  assign less_triple = {1'b0, shifted} - {1'b0, triple};

  always_comb begin
    if (!less_triple[27]) begin
      digit          = 2'd3;
      remainder_next = less_triple[24:0];
    end else if (!less_double[27]) begin
      digit          = 2'd2;
      remainder_next = less_double[24:0];
    end else if (!less_single[27]) begin
      digit          = 2'd1;
      remainder_next = less_single[24:0];
    end else begin
      digit          = 2'd0;
      remainder_next = shifted[24:0];
    end
  end

  // ==========================================================================
  // Iteration
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (start) begin
      count <= 4'(Digits);
    end else if (count != '0) begin
      count <= count - 4'd1;
    end
  end

  // 2^49 is 2^23 followed by 13 zero digits in radix 4
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= 25'h080_0000;
      single    <= divisor;
      triple    <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
      quotient  <= '0;
    end else if (count != '0) begin
      remainder <= remainder_next;
      quotient  <= {quotient[23:0], digit};
    end
  end

endmodule
