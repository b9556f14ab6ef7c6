// ============================================================================
// fakeram_256x64.sv : behavioural model of the 256x64 memory macro
// ============================================================================

// Clock and chip-enable activity of every instance, read by the testbench
package fakeram_256x64_activity;

  string  instance_path   [$];
  bit     instance_faulty [$];
  longint clock_edges     [$];
  longint enabled_edges   [$];

  function automatic int enroll(input string path, input bit faulty);
    instance_path.push_back(path);
    instance_faulty.push_back(faulty);
    clock_edges.push_back(0);
    enabled_edges.push_back(0);
    return instance_path.size() - 1;
  endfunction

endpackage

// Writes replace the word (the kit's model ORs them in). Read data is
// unknown after a cycle without chip enable, as on the kit's model.
//
// +fault_macro=TEXT places a stuck bit in every instance whose path, as %m
// prints it, contains TEXT. TEXT may list several names, separated by
// commas. Bit +fault_bit (0 to 63) of word +fault_word (0 to 255) then reads
// as +fault_value (0 or 1). Without +fault_macro the model has no fault.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  // ==========================================================================
  // Fault placement
  // ==========================================================================

  bit         faulty;
  logic [7:0] fault_word;
  logic [5:0] fault_bit;
  logic       fault_value;
  string      fault_name;
  int         word_argument;
  int         bit_argument;
  int         value_argument;
  int         slot = -1;

  function automatic bit contains(input string text, input string part);
    for (int at = 0; at + part.len() <= text.len(); at++) begin
      if (text.substr(at, at + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // a name of the comma-separated list
  function automatic bit named(input string text, input string list);
    int from;
    from = 0;
    for (int at = 0; at <= list.len(); at++) begin
      if (at == list.len() || list[at] == ",") begin
        if (at > from && contains(text, list.substr(from, at - 1))) begin
          return 1'b1;
        end
        from = at + 1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    faulty      = 1'b0;
    fault_word  = '0;
    fault_bit   = '0;
    fault_value = 1'b0;
    if ($value$plusargs("fault_macro=%s", fault_name)) begin
      if (fault_name.len() == 0 ||
          !$value$plusargs("fault_word=%d", word_argument) || word_argument < 0 || word_argument > 255 ||
          !$value$plusargs("fault_bit=%d", bit_argument) || bit_argument < 0 || bit_argument > 63 ||
          !$value$plusargs("fault_value=%d", value_argument) || value_argument < 0 || value_argument > 1) begin
        $error("%m: +fault_macro needs a name, +fault_word=0..255, +fault_bit=0..63 and +fault_value=0|1");
      end else if (named($sformatf("%m"), fault_name)) begin
        faulty      = 1'b1;
        fault_word  = 8'(word_argument);
        fault_bit   = 6'(bit_argument);
        fault_value = 1'(value_argument);
        $display("%m: bit %0d of word %0d stuck at %0d", bit_argument, word_argument, value_argument);
      end
    end
    slot = fakeram_256x64_activity::enroll($sformatf("%m"), faulty);
  end

  // ==========================================================================
  // Array
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
      if (faulty && addr_in == fault_word) begin
        rd_out[fault_bit] <= fault_value;
      end
    end else begin
      rd_out <= 'x;
    end
  end

  // ==========================================================================
  // Activity
  // ==========================================================================

  always @(posedge clk) begin
    if (slot >= 0) begin
      fakeram_256x64_activity::clock_edges[slot]++;
      if (ce_in === 1'b1) begin
        fakeram_256x64_activity::enabled_edges[slot]++;
      end
    end
  end

endmodule
