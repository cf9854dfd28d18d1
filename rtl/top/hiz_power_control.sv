// ============================================================================
// hiz_power_control.sv  --  tile power sequence, commit and reload
// ============================================================================

module hiz_power_control
  import hiz_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_mode,
  input  logic commit_request,
  input  logic tiles_on,
  input  logic block_idle,
  output logic accept_enable,
  output logic config_load,
  output logic isolate,
  output logic tile_rst_n,
  output logic credit_reset,
  output logic commit_ack,
  output logic need_load,
  output logic status_on,
  output logic status_isolated,
  output logic status_idle,
  output logic status_loaded,
  output logic status_busy
);

  localparam int COUNT_W      = $clog2(POWER_ON_CYCLES);
  localparam int CLEAR_CYCLES = 4;

  typedef enum logic [2:0] {
    STATE_OFF,
    STATE_LOAD,
    STATE_WAKE,
    STATE_POWER_UP,
    STATE_RUN,
    STATE_DRAIN,
    STATE_ISOLATE,
    STATE_CLEAR
  } power_state_t;

  // --------------------------------------------------------------------------
  // Ring-domain requests
  // --------------------------------------------------------------------------
  // The request is synchronized inverted so that it reads high in reset
  logic request_low_sync;
  logic request_sync;
  logic tiles_on_sync;

  hiz_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .rst      (reset),
    .async_in (~commit_request),
    .sync_out (request_low_sync)
  );

  assign request_sync = ~request_low_sync;

  hiz_sync #(.WIDTH(1)) u_tiles_on_sync (
    .clk      (clk),
    .rst      (reset),
    .async_in (tiles_on),
    .sync_out (tiles_on_sync)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  power_state_t       state;
  logic [COUNT_W-1:0] count;
  logic               isolate_q;
  logic               tile_reset_q;
  logic               loaded;
  logic               commit_pending;
  logic               request_seen;
  logic               accept_enable_q;
  logic               accept_enable_q2;
  logic               block_idle_q;
  logic               block_drained;

  // Ready is low in a cycle when accept_enable was low in the cycle before,
  // and an idle block with ready low stays idle. block_idle arrives a cycle
  // late, so the block was idle with ready low when accept_enable was low in
  // both cycles before that. block_drained can therefore be trusted as soon
  // as it is set.
  //
  // The previous request resets to 1, so a request still high from before a
  // core reset is never taken as new. The reload waits for need_load instead.
  always_ff @(posedge clk) begin
    if (reset) begin
      state          <= STATE_OFF;
      count          <= '0;
      isolate_q      <= 1'b1;
      tile_reset_q   <= 1'b1;
      loaded         <= 1'b0;
      commit_pending <= 1'b0;
      commit_ack     <= 1'b0;
      request_seen     <= 1'b1;
      config_load      <= 1'b0;
      accept_enable_q  <= 1'b0;
      accept_enable_q2 <= 1'b0;
      block_idle_q     <= 1'b0;
      block_drained    <= 1'b0;
    end else begin
      request_seen     <= request_sync;
      config_load      <= 1'b0;
      accept_enable_q  <= accept_enable;
      accept_enable_q2 <= accept_enable_q;
      block_idle_q     <= block_idle;
      block_drained    <= block_idle & ~accept_enable_q & ~accept_enable_q2;

      if (request_sync && !request_seen) begin
        commit_pending <= 1'b1;
      end

      if (commit_ack && !request_sync) begin
        commit_ack <= 1'b0;
      end

      case (state)
        STATE_OFF: begin
          if (commit_pending) begin
            config_load <= 1'b1;
            state       <= STATE_LOAD;
          end else if (tiles_on_sync && loaded) begin
            count <= COUNT_W'(POWER_ON_CYCLES - 1);
            state <= STATE_WAKE;
          end
        end

        STATE_LOAD: begin
          commit_pending <= 1'b0;
          commit_ack     <= 1'b1;
          loaded         <= 1'b1;
          state          <= STATE_OFF;
        end

        STATE_WAKE: begin
          if (count == '0) begin
            tile_reset_q <= 1'b0;
            state        <= STATE_POWER_UP;
          end else begin
            count <= count - 1'b1;
          end
        end

        STATE_POWER_UP: begin
          isolate_q <= 1'b0;
          state     <= STATE_RUN;
        end

        STATE_RUN: begin
          if (commit_pending || !tiles_on_sync) begin
            state <= STATE_DRAIN;
          end
        end

        STATE_DRAIN: begin
          if (block_drained) begin
            if (!tiles_on_sync) begin
              isolate_q <= 1'b1;
              state     <= STATE_ISOLATE;
            end else if (commit_pending) begin
              config_load  <= 1'b1;
              tile_reset_q <= 1'b1;
              count        <= COUNT_W'(CLEAR_CYCLES - 1);
              state        <= STATE_CLEAR;
            end else begin
              state <= STATE_RUN;
            end
          end
        end

        STATE_ISOLATE: begin
          tile_reset_q <= 1'b1;
          state        <= STATE_OFF;
        end

        STATE_CLEAR: begin
          if (count == '0) begin
            tile_reset_q   <= 1'b0;
            commit_pending <= 1'b0;
            commit_ack     <= 1'b1;
            loaded         <= 1'b1;
            state          <= STATE_RUN;
          end else begin
            count <= count - 1'b1;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign accept_enable = (state == STATE_RUN) & ~commit_pending & tiles_on_sync & loaded;

  // The reset synchronizer output closes the clamps and holds the tiles in
  // reset before the first clock edge, so no tile register runs from its
  // power-up value while the core is in reset
  assign isolate      = ~scan_mode & (isolate_q | reset);
  assign tile_rst_n   = scan_mode | ~(tile_reset_q | reset);
  assign credit_reset = reset | tile_reset_q;

  // Outputs that cross to the ring clock each leave a register of their own,
  // so no logic between two registers can glitch into a synchronizer
  logic need_load_q;
  logic status_on_q;
  logic status_busy_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      need_load_q   <= 1'b0;
      status_on_q   <= 1'b0;
      status_busy_q <= 1'b0;
    end else begin
      need_load_q   <= ~loaded & ~request_seen;
      status_on_q   <= ~isolate_q & ~tile_reset_q;
      status_busy_q <= commit_pending | commit_ack;
    end
  end

  assign need_load       = need_load_q;
  assign status_on       = status_on_q;
  assign status_isolated = isolate_q;
  assign status_idle     = block_idle_q;
  assign status_loaded   = loaded;
  assign status_busy     = status_busy_q;

endmodule
