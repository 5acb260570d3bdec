// Power sequencer

module lmu_sequencer
  import lmu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  command_request,
  input  logic [1:0]            command_code,
  input  logic                  reset_seen,
  output logic                  core_active,
  output logic                  command_done,
  output logic                  command_illegal,
  output logic [1:0]            state_code,
  output logic                  core_reset_flag,
  output logic [NUM_SLICES-1:0] bist_fail_record,
  output logic                  bist_completed,

  output logic [NUM_SLICES-1:0] slice_rst_n,
  output logic                  flush_request,
  output logic                  bist_start,
  output logic                  isolate,
  input  logic [NUM_SLICES-1:0] slice_idle,
  input  logic [NUM_SLICES-1:0] slice_flush_done,
  input  logic [NUM_SLICES-1:0] slice_bist_done,
  input  logic [NUM_SLICES-1:0] slice_bist_fail,

  output logic                  slices_released,
  output logic                  credit_load,
  output logic                  request_open,
  input  logic                  pipeline_empty,
  input  logic                  credits_full,
  input  logic                  l2_idle
);

  // cycles of slice reset on power-up and after BIST
  localparam int RESET_CYCLES = 16;
  // cycles a drain, flush or wake condition must hold before the next step
  localparam int QUIET_CYCLES = 4;

  // encode the state so that one bit changes per step as it crosses
  localparam logic [1:0] STATE_OFF = 2'b00;
  localparam logic [1:0] STATE_BUSY = 2'b01;
  localparam logic [1:0] STATE_ON = 2'b11;

  localparam logic [1:0] COMMAND_UP = 2'd1;
  localparam logic [1:0] COMMAND_DOWN = 2'd2;
  localparam logic [1:0] COMMAND_BIST = 2'd3;

  typedef enum logic [3:0] {
    STEP_OFF,
    STEP_ON,
    STEP_RESET,
    STEP_UNISOLATE,
    STEP_WAKE,
    STEP_DRAIN,
    STEP_FLUSH,
    STEP_POWER_OFF,
    STEP_BIST_START,
    STEP_BIST_WAIT,
    STEP_FINISH
  } step_t;

  step_t                 step;
  logic                  core_active_q;
  logic                  command_done_q;
  logic                  command_illegal_q;
  logic [1:0]            state_code_q;
  logic                  core_reset_flag_q;
  logic [NUM_SLICES-1:0] bist_fail_record_q;
  logic                  bist_completed_q;
  logic [4:0]            wait_count;
  logic                  bist_command;
  logic [1:0]            settle_count;
  logic                  settled;
  logic                  armed;
  logic                  request_sync;
  logic [1:0]            code_sync;
  logic                  reset_seen_sync;
  logic                  accept;
  logic                  legal;
  logic [NUM_SLICES-1:0] idle_q;
  logic [NUM_SLICES-1:0] flush_done_q;
  logic [NUM_SLICES-1:0] bist_done_q;
  logic [NUM_SLICES-1:0] bist_fail_q;
  logic                  all_idle;
  logic                  quiet;
  logic                  quiet_done;

  // synchronize the register-port levels
  lmu_sync #(
    .WIDTH(4)
  ) u_command_sync (
    .clk(clk),
    .data_in({command_request, command_code, reset_seen}),
    .data_out({request_sync, code_sync, reset_seen_sync})
  );

  // ignore the synchronizers until they hold values sampled after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  assign settled = &settle_count;

  // The reset indication is set by the core reset and cleared only once the
  // register side has seen it, so a reset pulse of any width ends its command.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_flag_q <= 1'b1;
    end else if (settled && reset_seen_sync) begin
      core_reset_flag_q <= 1'b0;
    end
  end

  // Take only a request raised after this side saw the request line low, so a
  // request left over from before a core reset is never carried out.
  assign accept = settled & armed & request_sync & ~core_reset_flag_q & ~core_active_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (accept) begin
      armed <= 1'b0;
    end else if (settled && !request_sync) begin
      armed <= 1'b1;
    end
  end

  // only power-down and BIST leave the on state, and any other code is illegal
  assign legal = ((code_sync == COMMAND_UP) & (step == STEP_OFF))
               | (((code_sync == COMMAND_DOWN) | (code_sync == COMMAND_BIST)) & (step == STEP_ON));

  // register the clamped slice status where it arrives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= '0;
      flush_done_q <= '0;
      bist_done_q <= '0;
      bist_fail_q <= '0;
    end else begin
      idle_q <= slice_idle;
      flush_done_q <= slice_flush_done;
      bist_done_q <= slice_bist_done;
      bist_fail_q <= slice_bist_fail;
    end
  end

  assign all_idle = &idle_q;

  // select the condition of the current waiting step
  always_comb begin
    case (step)
      STEP_WAKE: quiet = all_idle;
      STEP_DRAIN: quiet = all_idle & pipeline_empty & credits_full;
      STEP_FLUSH: quiet = all_idle & pipeline_empty & (&flush_done_q) & l2_idle;
      default: quiet = 1'b0;
    endcase
  end

  assign quiet_done = quiet & (wait_count == 5'(QUIET_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= STEP_OFF;
      state_code_q <= STATE_OFF;
      wait_count <= '0;
      bist_command <= 1'b0;
      core_active_q <= 1'b0;
      command_done_q <= 1'b0;
      command_illegal_q <= 1'b0;
      slice_rst_n <= '0;
      slices_released <= 1'b0;
      credit_load <= 1'b0;
      isolate <= 1'b1;
      flush_request <= 1'b0;
      bist_start <= 1'b0;
      request_open <= 1'b0;
      bist_fail_record_q <= '0;
      bist_completed_q <= 1'b0;
    end else begin
      credit_load <= 1'b0;
      bist_start <= 1'b0;

      // count reset cycles, or cycles in which the step's condition holds
      if (step == STEP_RESET || quiet) begin
        wait_count <= wait_count + 5'd1;
      end else begin
        wait_count <= '0;
      end

      // finish the handshake once the register side drops its request
      if (command_done_q && !request_sync) begin
        command_done_q <= 1'b0;
        core_active_q <= 1'b0;
      end

      case (step)
        STEP_OFF, STEP_ON: begin
          if (accept) begin
            core_active_q <= 1'b1;
            bist_command <= (code_sync == COMMAND_BIST);
            command_illegal_q <= ~legal;
            wait_count <= '0;
            if (!legal) begin
              step <= STEP_FINISH;
            end else if (code_sync == COMMAND_UP) begin
              state_code_q <= STATE_BUSY;
              step <= STEP_RESET;
            end else begin
              state_code_q <= STATE_BUSY;
              request_open <= 1'b0;
              step <= STEP_DRAIN;
            end
          end
        end

        // hold the slices in reset until every valid bit is clear
        STEP_RESET: begin
          if (wait_count == 5'(RESET_CYCLES - 1)) begin
            slice_rst_n <= '1;
            slices_released <= 1'b1;
            credit_load <= 1'b1;
            step <= STEP_UNISOLATE;
          end
        end

        STEP_UNISOLATE: begin
          isolate <= 1'b0;
          wait_count <= '0;
          step <= STEP_WAKE;
        end

        // open the request port once every slice is idle
        STEP_WAKE: begin
          if (quiet_done) begin
            request_open <= 1'b1;
            state_code_q <= STATE_ON;
            step <= STEP_FINISH;
          end
        end

        // wait until every access has returned and every credit is back
        STEP_DRAIN: begin
          if (quiet_done) begin
            flush_request <= 1'b1;
            wait_count <= '0;
            step <= STEP_FLUSH;
          end
        end

        // wait until every dirty half-line is written back and its last beat has left
        STEP_FLUSH: begin
          if (quiet_done) begin
            flush_request <= 1'b0;
            wait_count <= '0;
            if (bist_command) begin
              step <= STEP_BIST_START;
            end else begin
              isolate <= 1'b1;
              step <= STEP_POWER_OFF;
            end
          end
        end

        // isolation is already on when the slices enter reset
        STEP_POWER_OFF: begin
          slice_rst_n <= '0;
          slices_released <= 1'b0;
          state_code_q <= STATE_OFF;
          step <= STEP_FINISH;
        end

        STEP_BIST_START: begin
          bist_start <= 1'b1;
          step <= STEP_BIST_WAIT;
        end

        // record the result, then reset the slices as on power-up
        STEP_BIST_WAIT: begin
          if (&bist_done_q) begin
            bist_fail_record_q <= bist_fail_q;
            bist_completed_q <= 1'b1;
            slice_rst_n <= '0;
            slices_released <= 1'b0;
            wait_count <= '0;
            step <= STEP_RESET;
          end
        end

        // raise done a cycle after the state so that the state crosses first
        default: begin
          command_done_q <= 1'b1;
          step <= (state_code_q == STATE_ON) ? STEP_ON : STEP_OFF;
        end

      endcase
    end
  end

  // The register side reads these levels together, and a core reset can clear
  // their flops at different edges. Take them all to their reset values from the
  // assertion on, so that it never sees one half-cleared set.
  assign core_active = core_active_q & rst_n;
  assign command_done = command_done_q & rst_n;
  assign command_illegal = command_illegal_q & rst_n;
  assign state_code = state_code_q & {2{rst_n}};
  assign core_reset_flag = core_reset_flag_q | ~rst_n;
  assign bist_fail_record = bist_fail_record_q & {NUM_SLICES{rst_n}};
  assign bist_completed = bist_completed_q & rst_n;

endmodule
