// ============================================================================
// cluster_mbist.sv : March C- controller for the cluster macros
// ============================================================================

module cluster_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic [35:0] fail,
  output logic        bist_enable,
  output logic        bist_write,
  output logic [7:0]  bist_row,
  output logic        bist_data,
  output logic        bist_compare,
  output logic        bist_clear,
  input  logic [35:0] target_fail
);

  // Targets compare up to about four cycles after a read, behind their port
  // registers. The drain waits well beyond that before the flags are taken.
  localparam logic [4:0] DrainCycles = 5'd16;

  typedef enum logic [1:0] {
    StateIdle,
    StateClear,
    StateMarch,
    StateDrain
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic [7:0] index;
  logic       phase;
  logic [4:0] drain;

  // ==========================================================================
  // March position
  // ==========================================================================

  // Elements 0 to 5 are up (w0), up (r0, w1), up (r1, w0), down (r0, w1),
  // down (r1, w0) and up (r0). Phase 0 is the read of an element with two
  // operations.
  logic [2:0] element_next;
  logic [7:0] index_next;
  logic       phase_next;
  logic       march_last;

  always_comb begin
    element_next = element;
    index_next   = index;
    phase_next   = 1'b0;
    if (!phase && element != 3'd0 && element != 3'd5) begin
      phase_next = 1'b1;
    end else if (index == 8'd255) begin
      element_next = element + 3'd1;
      index_next   = 8'd0;
    end else begin
      index_next = index + 8'd1;
    end
  end

  assign march_last = (element == 3'd5) && (index == 8'd255);

  // operation at a position
  function automatic logic [10:0] operation(input logic [2:0] at_element,
                                            input logic [7:0] at_index,
                                            input logic       at_phase);
    logic       write;
    logic       value;
    logic [7:0] row;
    write = (at_element == 3'd0) || at_phase;
    if (write) begin
      value = (at_element == 3'd1) || (at_element == 3'd3);
    end else begin
      value = (at_element == 3'd2) || (at_element == 3'd4);
    end
    row = (at_element == 3'd3 || at_element == 3'd4) ? ~at_index : at_index;
    return {write, value, !write, row};
  endfunction

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= StateIdle;
      element      <= '0;
      index        <= '0;
      phase        <= 1'b0;
      drain        <= '0;
      busy         <= 1'b0;
      done         <= 1'b0;
      fail         <= '0;
      bist_enable  <= 1'b0;
      bist_write   <= 1'b0;
      bist_row     <= '0;
      bist_data    <= 1'b0;
      bist_compare <= 1'b0;
      bist_clear   <= 1'b0;
    end else begin
      case (state)
        StateIdle: begin
          if (start) begin
            state       <= StateClear;
            busy        <= 1'b1;
            done        <= 1'b0;
            fail        <= '0;
            bist_enable <= 1'b1;
            bist_clear  <= 1'b1;
          end
        end

        StateClear: begin
          state      <= StateMarch;
          element    <= '0;
          index      <= '0;
          phase      <= 1'b0;
          bist_clear <= 1'b0;
          {bist_write, bist_data, bist_compare, bist_row} <= operation(3'd0, 8'd0, 1'b0);
        end

        StateMarch: begin
          if (march_last) begin
            state        <= StateDrain;
            drain        <= DrainCycles;
            bist_write   <= 1'b0;
            bist_compare <= 1'b0;
          end else begin
            element <= element_next;
            index   <= index_next;
            phase   <= phase_next;
            {bist_write, bist_data, bist_compare, bist_row}
              <= operation(element_next, index_next, phase_next);
          end
        end

        StateDrain: begin
          if (drain == '0) begin
            state       <= StateIdle;
            busy        <= 1'b0;
            done        <= 1'b1;
            fail        <= target_fail;
            bist_enable <= 1'b0;
          end else begin
            drain <= drain - 5'd1;
          end
        end

        default: state <= StateIdle;
      endcase
    end
  end

endmodule
