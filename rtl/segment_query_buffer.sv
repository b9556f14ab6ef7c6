// ============================================================================
// segment_query_buffer.sv : double-buffered query and word select
// ============================================================================

module segment_query_buffer (
  input  logic         clk,

  // spare buffer write
  input  logic         write,
  input  logic [1:0]   write_word,
  input  logic [127:0] write_data,

  // walk start
  input  logic         swap,

  // word of the current query for the lanes (G6)
  input  logic         select,
  input  logic [2:0]   select_word,
  output logic [63:0]  query_word
);

  logic [3:0][127:0] spare;
  logic [7:0][63:0]  current;

  always_ff @(posedge clk) begin
    if (write) begin
      spare[write_word] <= write_data;
    end
  end

  // the spare query becomes current
  always_ff @(posedge clk) begin
    if (swap) begin
      current <= spare;
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      query_word <= current[select_word];
    end
  end

endmodule
