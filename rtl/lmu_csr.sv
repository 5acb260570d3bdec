// Register port

module lmu_csr
  import lmu_pkg::*;
(
  input  logic                     clk_csr,
  input  logic                     rst_n,

  input  logic                     csr_req,
  input  logic                     csr_write,
  input  logic [CSR_ADDR_BITS-1:0] csr_addr,
  // only the command field of the write data is used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CSR_DATA_BITS-1:0] csr_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     csr_ack,
  output logic [CSR_DATA_BITS-1:0] csr_rdata,

  output logic                     command_request,
  output logic [1:0]               command_code,
  output logic                     reset_seen,
  input  logic                     core_active,
  input  logic                     command_done,
  input  logic                     command_illegal,
  input  logic [1:0]               state_code,
  input  logic                     core_reset_flag,
  input  logic [NUM_SLICES-1:0]    bist_fail_record,
  input  logic                     bist_completed
);

  localparam logic [CSR_ADDR_BITS-1:0] ADDR_COMMAND = 8'h00;
  localparam logic [CSR_ADDR_BITS-1:0] ADDR_STATUS = 8'h04;
  localparam logic [CSR_ADDR_BITS-1:0] ADDR_BIST_RESULT = 8'h08;

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_COMMAND,
    PORT_RESULT,
    PORT_DROP
  } port_t;

  port_t                     port;
  logic                      ack_q;
  logic [1:0]                settle_count;
  logic                      settled;
  logic                      active_sync;
  logic                      done_sync;
  logic                      illegal_sync;
  logic [1:0]                state_sync;
  logic                      flag_sync;
  logic [NUM_SLICES-1:0]     bist_fail_sync;
  logic                      bist_completed_sync;
  logic                      error;
  logic                      aborted;
  logic [1:0]                state_value;
  logic                      core_busy;
  logic                      learn_reset;
  logic                      core_idle;
  logic [CSR_DATA_BITS-1:0]  status_word;
  logic [CSR_DATA_BITS-1:0]  bist_word;
  logic [CSR_DATA_BITS-1:0]  read_word;
  logic                      command_write;
  logic                      command_request_q;

  // synchronize the core-side levels
  lmu_sync #(
    .WIDTH(6 + NUM_SLICES + 1)
  ) u_core_sync (
    .clk(clk_csr),
    .data_in({core_active, command_done, command_illegal, state_code, core_reset_flag, bist_fail_record, bist_completed}),
    .data_out({active_sync, done_sync, illegal_sync, state_sync, flag_sync, bist_fail_sync, bist_completed_sync})
  );

  // ignore the synchronizers until they hold values sampled after reset
  always_ff @(posedge clk_csr) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  assign settled = &settle_count;

  // decode the crossed state, in which 10 appears only while a core reset crosses
  assign state_value = (state_sync == 2'b00) ? 2'd0 : (state_sync == 2'b11) ? 2'd1 : 2'd2;
  assign core_busy = (state_value == 2'd2);

  // assemble the register contents
  assign status_word = {16'b0, 8'(NUM_SLICES), 4'b0, aborted, error, state_value};
  assign bist_word = {23'b0, bist_completed_sync, 8'(bist_fail_sync)};

  always_comb begin
    case (csr_addr)
      ADDR_STATUS: read_word = status_word;
      ADDR_BIST_RESULT: read_word = bist_word;
      default: read_word = '0;
    endcase
  end

  assign command_write = csr_write & (csr_addr == ADDR_COMMAND) & (csr_wdata[1:0] != 2'd0);

  // the register side learns of a core reset when it raises reset_seen
  assign learn_reset = settled & flag_sync & ~reset_seen & ~command_request_q;
  assign core_idle = settled & ~flag_sync & ~reset_seen & ~active_sync & ~done_sync;

  always_ff @(posedge clk_csr) begin
    if (!rst_n) begin
      reset_seen <= 1'b0;
    end else if (learn_reset && port != PORT_COMMAND) begin
      reset_seen <= 1'b1;
    end else if (!flag_sync) begin
      reset_seen <= 1'b0;
    end
  end

  always_ff @(posedge clk_csr) begin
    if (!rst_n) begin
      port <= PORT_IDLE;
      ack_q <= 1'b0;
      csr_rdata <= '0;
      command_request_q <= 1'b0;
      command_code <= '0;
      error <= 1'b0;
      aborted <= 1'b0;
    end else begin
      ack_q <= 1'b0;
      csr_rdata <= '0;

      case (port)
        // reads and writes other than a command answer at once
        PORT_IDLE: begin
          if (settled && csr_req) begin
            if (command_write) begin
              command_code <= csr_wdata[1:0];
              port <= PORT_WAIT;
            end else begin
              ack_q <= 1'b1;
              csr_rdata <= csr_write ? ((csr_addr == ADDR_COMMAND) ? status_word : '0) : read_word;
              port <= PORT_DROP;
            end
          end
        end

        // A command pending when a core reset is learnt is ended, not sent, and one
        // that finds the core busy after a register reset is illegal.
        PORT_WAIT: begin
          if (flag_sync && !reset_seen) begin
            error <= 1'b1;
            aborted <= 1'b1;
            port <= PORT_RESULT;
          end else if (!flag_sync && !reset_seen && core_busy) begin
            error <= 1'b1;
            aborted <= 1'b0;
            port <= PORT_RESULT;
          end else if (core_idle) begin
            command_request_q <= 1'b1;
            port <= PORT_COMMAND;
          end
        end

        // drop the request first, so that the core sees it low before reset_seen
        PORT_COMMAND: begin
          if (flag_sync && !reset_seen) begin
            command_request_q <= 1'b0;
            error <= 1'b1;
            aborted <= 1'b1;
            port <= PORT_RESULT;
          end else if (done_sync) begin
            command_request_q <= 1'b0;
            error <= illegal_sync;
            aborted <= 1'b0;
            port <= PORT_RESULT;
          end
        end

        // the state after the command has crossed by now
        PORT_RESULT: begin
          ack_q <= 1'b1;
          csr_rdata <= status_word;
          port <= PORT_DROP;
        end

        // wait for the request to drop
        default: begin
          if (!csr_req) begin
            port <= PORT_IDLE;
          end
        end

      endcase
    end
  end

  // Low from the moment the register reset asserts. The request must fall before
  // the code flops clear, since each flop can see the reset at another edge and
  // the core would read a raised request with a cleared code.
  assign csr_ack = ack_q & rst_n;
  assign command_request = command_request_q & rst_n;

endmodule
