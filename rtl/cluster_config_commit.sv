// ============================================================================
// cluster_config_commit.sv : core side of the configuration commit
// ============================================================================

module cluster_config_commit #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         apb_running,

  // handshake
  input  logic         commit_request,
  input  logic [135:0] commit_data,
  output logic         commit_acknowledge,

  // query order
  input  logic [7:0]   query_allocated,
  input  logic [7:0]   query_started,
  output logic         commit_waiting,
  output logic [7:0]   commit_boundary,

  // configuration
  output logic [3:0]   active_mask,
  output logic [15:0]  scale,
  output logic [27:0]  walk_start_index,
  output logic [27:0]  walk_stride,
  output logic [27:0]  walk_dilation,
  output logic [31:0]  walk_limit,
  output logic [11:0]  stride_factor
);

  localparam logic [15:0] SCALE_RESET    = 16'h2E2B;
  localparam logic [6:0]  DILATION_RESET = 7'(LANES);

  logic       request_seen;
  logic       apply;
  logic [2:0] factor_next [4];

  // --------------------------------------------------------------------------
  // Request synchronizer
  // --------------------------------------------------------------------------
  sync_2ff u_request_sync (
    .clk      (clk),
    .data_in  (commit_request),
    .data_out (request_seen)
  );

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------
  // Every query whose index lies below the boundary was accepted before the
  // request, so the commit applies once all of them have started. A request
  // that falls before it is applied was dropped by an APB reset.
  assign apply = commit_waiting & request_seen & apb_running & (query_started == commit_boundary);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      commit_waiting     <= 1'b0;
      commit_acknowledge <= request_seen;
    end else if (commit_waiting) begin
      if (!request_seen || !apb_running) begin
        commit_waiting <= 1'b0;
      end else if (apply) begin
        commit_waiting     <= 1'b0;
        commit_acknowledge <= 1'b1;
      end
    end else if (commit_acknowledge) begin
      if (!request_seen) begin
        commit_acknowledge <= 1'b0;
      end
    end else if (request_seen && apb_running) begin
      commit_waiting <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      commit_boundary <= '0;
    end else if (!commit_waiting && !commit_acknowledge && request_seen) begin
      commit_boundary <= query_allocated;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      factor_next[p] = 3'd6;
      for (int bit_index = 5; bit_index >= 0; bit_index--) begin
        if (commit_data[20 + 29 * p + 7 + bit_index]) begin
          factor_next[p] = 3'(bit_index);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      active_mask <= 4'hF;
      scale       <= SCALE_RESET;
      for (int p = 0; p < 4; p++) begin
        walk_start_index[7 * p +: 7] <= 7'd0;
        walk_stride[7 * p +: 7]      <= 7'd1;
        walk_dilation[7 * p +: 7]    <= DILATION_RESET;
        walk_limit[8 * p +: 8]       <= 8'd128;
        stride_factor[3 * p +: 3]    <= 3'd0;
      end
    end else if (apply) begin
      active_mask <= commit_data[3:0];
      scale       <= commit_data[19:4];
      for (int p = 0; p < 4; p++) begin
        walk_start_index[7 * p +: 7] <= commit_data[20 + 29 * p +: 7];
        walk_stride[7 * p +: 7]      <= commit_data[27 + 29 * p +: 7];
        walk_dilation[7 * p +: 7]    <= commit_data[34 + 29 * p +: 7];
        walk_limit[8 * p +: 8]       <= commit_data[41 + 29 * p +: 8];
        stride_factor[3 * p +: 3]    <= factor_next[p];
      end
    end
  end

endmodule
