// ============================================================================
// cluster_apb_registers.sv : APB register file in the pclk domain
// ============================================================================

module cluster_apb_registers #(
  parameter int LANES = 4
) (
  input  logic         pclk,
  input  logic         apb_reset_n,

  // APB pins
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [7:0]   apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // configuration commit
  output logic         commit_request,
  output logic [135:0] commit_data,
  input  logic         commit_acknowledge,

  // MBIST start
  output logic         bist_request,
  input  logic         bist_acknowledge,
  input  logic         bist_refused,

  // core status, core clock registers
  input  logic         core_idle,
  input  logic         core_bist_running,
  input  logic         core_bist_done,
  input  logic [3:0]   core_tile_valid,
  input  logic         walk_refused_request,
  input  logic         fill_error_request,
  input  logic         query_error_request,
  output logic [2:0]   event_acknowledge,
  input  logic [35:0]  bist_fail
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [5:0] WORD_ID      = 6'h00;
  localparam logic [5:0] WORD_CONTROL = 6'h01;
  localparam logic [5:0] WORD_SCALE   = 6'h02;
  localparam logic [5:0] WORD_STATUS  = 6'h03;
  localparam logic [5:0] WORD_ERROR   = 6'h04;
  localparam logic [5:0] WORD_BIST    = 6'h05;
  localparam logic [5:0] WORD_FAIL0   = 6'h06;
  localparam logic [5:0] WORD_FAIL1   = 6'h07;
  localparam logic [5:0] WORD_SEG0    = 6'h08;
  localparam logic [5:0] WORD_SEG3    = 6'h0B;

  localparam logic [15:0] SCALE_RESET    = 16'h2E2B;
  localparam logic [6:0]  DILATION_RESET = 7'(LANES);
  // Revision field, ID bits 11:8: 0 in release 1.1, 1 from the functional
  // ECO that keeps the MBIST fail flags through an APB reset.
  localparam logic [3:0]  REVISION       = 4'd1;
  localparam logic [31:0] IDENTIFICATION = 32'hA7C1_0040 + 32'(LANES) + {20'd0, REVISION, 8'd0};

  // handshake states
  localparam logic [1:0] HANDSHAKE_IDLE    = 2'd0;
  localparam logic [1:0] HANDSHAKE_REQUEST = 2'd1;
  localparam logic [1:0] HANDSHAKE_RELEASE = 2'd2;

  // pin registers
  logic         select_q;
  logic         enable_q;
  logic         write_q;
  logic [7:0]   address_q;
  logic [31:0]  wdata_q;

  // transfer
  logic         ready_q;
  logic         finished_q;
  logic         pending;
  logic         aligned;
  logic [5:0]   word;
  logic         is_segment;
  logic [1:0]   segment_index;
  logic         is_configuration;
  logic         segment_refused;
  logic         configuration_free;
  logic         write_configuration;
  logic         write_error;
  logic         bist_start_write;
  logic         bist_answered;
  logic         complete;
  logic [31:0]  read_data;

  // holding registers
  logic [3:0]   control_hold;
  logic [15:0]  scale_hold;
  logic [6:0]   start_hold    [4];
  logic [6:0]   stride_hold   [4];
  logic [6:0]   dilation_hold [4];
  logic [7:0]   limit_hold    [4];
  logic [3:0]   control_next;
  logic [15:0]  scale_next;
  logic [6:0]   start_next    [4];
  logic [6:0]   stride_next   [4];
  logic [6:0]   dilation_next [4];
  logic [7:0]   limit_next    [4];

  // handshakes
  logic [1:0]   commit_state;
  logic [1:0]   bist_state;
  logic         commit_seen;
  logic         bist_seen;

  // status and errors
  logic         idle_seen;
  logic         bist_running_seen;
  logic         bist_done_seen;
  logic         bist_done_previous;
  logic [3:0]   tile_valid_seen;
  logic [2:0]   request_seen;
  logic [2:0]   core_event;
  logic [4:0]   error_flags;
  logic [4:0]   error_set;
  logic [35:0]  fail_q;
  logic [31:0]  status_word;

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      select_q <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      select_q <= apb_psel;
      enable_q <= apb_penable;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_psel) begin
      write_q   <= apb_pwrite;
      address_q <= apb_paddr;
      wdata_q   <= apb_pwdata;
    end
  end

  // --------------------------------------------------------------------------
  // Synchronizers from the core
  // --------------------------------------------------------------------------
  sync_2ff u_idle_sync (
    .clk      (pclk),
    .data_in  (core_idle),
    .data_out (idle_seen)
  );

  sync_2ff u_bist_running_sync (
    .clk      (pclk),
    .data_in  (core_bist_running),
    .data_out (bist_running_seen)
  );

  sync_2ff u_bist_done_sync (
    .clk      (pclk),
    .data_in  (core_bist_done),
    .data_out (bist_done_seen)
  );

  sync_2ff u_commit_sync (
    .clk      (pclk),
    .data_in  (commit_acknowledge),
    .data_out (commit_seen)
  );

  sync_2ff u_bist_sync (
    .clk      (pclk),
    .data_in  (bist_acknowledge),
    .data_out (bist_seen)
  );

  sync_2ff u_walk_refused_sync (
    .clk      (pclk),
    .data_in  (walk_refused_request),
    .data_out (request_seen[0])
  );

  sync_2ff u_fill_error_sync (
    .clk      (pclk),
    .data_in  (fill_error_request),
    .data_out (request_seen[1])
  );

  sync_2ff u_query_error_sync (
    .clk      (pclk),
    .data_in  (query_error_request),
    .data_out (request_seen[2])
  );

  for (genvar p = 0; p < 4; p++) begin : g_tile_sync
    sync_2ff u_tile_sync (
      .clk      (pclk),
      .data_in  (core_tile_valid[p]),
      .data_out (tile_valid_seen[p])
    );
  end

  // --------------------------------------------------------------------------
  // Transfer decode
  // --------------------------------------------------------------------------
  // The pin registers still show the access phase for one cycle after a
  // transfer completes, so a finished transfer is masked until they move on.
  assign pending = select_q & ~(finished_q & enable_q) & ~ready_q;

  // A byte address off the word grid is an unlisted address.
  assign aligned          = (address_q[1:0] == 2'd0);
  assign word             = aligned ? address_q[7:2] : 6'h3F;
  assign is_segment       = (word >= WORD_SEG0) && (word <= WORD_SEG3);
  assign segment_index    = word[1:0];
  assign is_configuration = is_segment || (word == WORD_CONTROL) || (word == WORD_SCALE);

  // refused walk fields
  assign segment_refused = wdata_q[7]
                         | (wdata_q[15:8] == 8'd0)
                         | wdata_q[15]
                         | (wdata_q[23:16] == 8'd0)
                         | wdata_q[23]
                         | (wdata_q[31:24] > 8'd128);

  // A configuration write waits for the previous commit and for a stale
  // acknowledge to fall.
  assign configuration_free = (commit_state == HANDSHAKE_IDLE) & ~commit_seen;

  assign write_configuration = pending & write_q & is_configuration & configuration_free & ~(is_segment & segment_refused);
  assign write_error         = pending & write_q & (word == WORD_ERROR);
  assign bist_start_write    = pending & write_q & (word == WORD_BIST) & wdata_q[0];
  assign bist_answered       = bist_start_write & (bist_state == HANDSHAKE_REQUEST) & bist_seen;

  always_comb begin
    complete = pending;
    if (write_q && is_configuration && !configuration_free) begin
      complete = 1'b0;
    end
    if (bist_start_write && !bist_answered) begin
      complete = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      ready_q     <= 1'b0;
      finished_q  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      ready_q <= complete;

      if (ready_q) begin
        finished_q <= 1'b1;
      end else if (!(select_q && enable_q)) begin
        finished_q <= 1'b0;
      end

      if (complete) begin
        apb_pslverr <= write_q & ((is_segment & segment_refused) | (bist_answered & bist_refused));
        apb_prdata  <= write_q ? 32'd0 : read_data;
      end
    end
  end

  assign apb_pready = ready_q & apb_reset_n;

  // --------------------------------------------------------------------------
  // Holding registers
  // --------------------------------------------------------------------------
  always_comb begin
    control_next = control_hold;
    scale_next   = scale_hold;
    for (int p = 0; p < 4; p++) begin
      start_next[p]    = start_hold[p];
      stride_next[p]   = stride_hold[p];
      dilation_next[p] = dilation_hold[p];
      limit_next[p]    = limit_hold[p];
    end

    if (word == WORD_CONTROL) begin
      control_next = wdata_q[3:0];
    end
    if (word == WORD_SCALE) begin
      scale_next = wdata_q[15:0];
    end
    if (is_segment) begin
      start_next[segment_index]    = wdata_q[6:0];
      stride_next[segment_index]   = wdata_q[14:8];
      dilation_next[segment_index] = wdata_q[22:16];
      limit_next[segment_index]    = wdata_q[31:24];
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      control_hold <= 4'hF;
      scale_hold   <= SCALE_RESET;
      for (int p = 0; p < 4; p++) begin
        start_hold[p]    <= 7'd0;
        stride_hold[p]   <= 7'd1;
        dilation_hold[p] <= DILATION_RESET;
        limit_hold[p]    <= 8'd128;
      end
    end else if (write_configuration) begin
      control_hold <= control_next;
      scale_hold   <= scale_next;
      for (int p = 0; p < 4; p++) begin
        start_hold[p]    <= start_next[p];
        stride_hold[p]   <= stride_next[p];
        dilation_hold[p] <= dilation_next[p];
        limit_hold[p]    <= limit_next[p];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Commit handshake
  // --------------------------------------------------------------------------
  // The commit bus has no reset: it stays static from the request until the
  // next commit, also across an APB reset that drops the request.
  always_ff @(posedge pclk) begin
    if (write_configuration) begin
      commit_data[3:0]  <= control_next;
      commit_data[19:4] <= scale_next;
      for (int p = 0; p < 4; p++) begin
        commit_data[20 + 29 * p +: 29] <= {limit_next[p], dilation_next[p], stride_next[p], start_next[p]};
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      commit_state   <= HANDSHAKE_IDLE;
      commit_request <= 1'b0;
    end else begin
      case (commit_state)
        HANDSHAKE_IDLE: begin
          if (write_configuration) begin
            commit_state   <= HANDSHAKE_REQUEST;
            commit_request <= 1'b1;
          end
        end
        HANDSHAKE_REQUEST: begin
          if (commit_seen) begin
            commit_state   <= HANDSHAKE_RELEASE;
            commit_request <= 1'b0;
          end
        end
        default: begin
          if (!commit_seen) begin
            commit_state <= HANDSHAKE_IDLE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // MBIST start handshake
  // --------------------------------------------------------------------------
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      bist_state   <= HANDSHAKE_IDLE;
      bist_request <= 1'b0;
    end else begin
      case (bist_state)
        HANDSHAKE_IDLE: begin
          if (bist_start_write && configuration_free && !bist_seen) begin
            bist_state   <= HANDSHAKE_REQUEST;
            bist_request <= 1'b1;
          end
        end
        HANDSHAKE_REQUEST: begin
          if (bist_answered) begin
            bist_state   <= HANDSHAKE_RELEASE;
            bist_request <= 1'b0;
          end
        end
        default: begin
          if (!bist_seen) begin
            bist_state <= HANDSHAKE_IDLE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Error flags
  // --------------------------------------------------------------------------
  // Each core event arrives as the rise of a four-phase request, and the
  // acknowledge returns the synchronized request. The acknowledge has no
  // reset, so the APB reset never breaks a handshake or makes an event.
  always_ff @(posedge pclk) begin
    event_acknowledge <= request_seen;
  end

  assign core_event = request_seen & ~event_acknowledge;

  assign error_set[0] = core_event[0];
  assign error_set[1] = pending & write_q & is_segment & segment_refused & configuration_free;
  assign error_set[2] = core_event[1];
  assign error_set[3] = core_event[2];
  assign error_set[4] = bist_answered & bist_refused;

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      error_flags <= '0;
    end else if (write_error) begin
      error_flags <= (error_flags & ~wdata_q[4:0]) | error_set;
    end else begin
      error_flags <= error_flags | error_set;
    end
  end

  // --------------------------------------------------------------------------
  // MBIST fail capture
  // --------------------------------------------------------------------------
  // The fail bits are static while done is high, so they are taken when the
  // synchronized done rises. They are cleared while the synchronized done is
  // low, and the APB reset leaves them, so whenever STATUS bit 3 reads 1 they
  // hold the result of the last finished MBIST, also after presetn alone.
  always_ff @(posedge pclk) begin
    bist_done_previous <= bist_done_seen;
  end

  always_ff @(posedge pclk) begin
    if (!bist_done_seen) begin
      fail_q <= '0;
    end else if (!bist_done_previous) begin
      fail_q <= bist_fail;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  assign status_word = {24'd0,
                        tile_valid_seen,
                        bist_done_seen,
                        bist_running_seen,
                        commit_state != HANDSHAKE_IDLE,
                        idle_seen};

  always_comb begin
    read_data = 32'd0;
    case (word)
      WORD_ID:      read_data = IDENTIFICATION;
      WORD_CONTROL: read_data = {28'd0, control_hold};
      WORD_SCALE:   read_data = {16'd0, scale_hold};
      WORD_STATUS:  read_data = status_word;
      WORD_ERROR:   read_data = {27'd0, error_flags};
      WORD_FAIL0:   read_data = fail_q[31:0];
      WORD_FAIL1:   read_data = {28'd0, fail_q[35:32]};
      default: begin
        if (is_segment) begin
          read_data = {limit_hold[segment_index],
                       1'b0,
                       dilation_hold[segment_index],
                       1'b0,
                       stride_hold[segment_index],
                       1'b0,
                       start_hold[segment_index]};
        end
      end
    endcase
  end

endmodule
