// Register reset that parts the command flops

module reset_csr_edge_top;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] RUN_BIST = 2'd3;

  lmu_tb lmu_tb ();

  int parted = 0;

  // Clear the code at the edge that raises a BIST request when the bench asserts rst_csr_n a few ps
  // later. Silicon can do this when the reset asserts just before the edge and only the code flops
  // see it. Hold the code clear until the reset is over.
  always @(posedge lmu_tb.dut.u_csr.command_request) begin
    if (lmu_tb.csr_cut_edge != 0 && lmu_tb.csr_cut_count == lmu_tb.csr_cut_edge &&
        lmu_tb.dut.u_csr.command_code === RUN_BIST) begin
      force lmu_tb.dut.u_csr.command_code = 2'd0;
      parted++;
      $display("reset_csr_edge: %0.3f ns: BIST request raised at register edge %0d, its code forced to 0",
               $realtime, lmu_tb.csr_cut_count);
      wait (lmu_tb.rst_csr_n === 1'b0);
      wait (lmu_tb.rst_csr_n === 1'b1);
      @(posedge lmu_tb.clk_csr);
      release lmu_tb.dut.u_csr.command_code;
    end
  end

  // Give the verdict after the bench has printed its own
  final begin
    $display("reset_csr_edge: %0d command requests raised with a cleared code", parted);
    if (parted == 0) begin
      $display("RESET CSR EDGE FAIL");
      $error("reset_csr_edge: no command request rose at the edge before a register reset");
    end else if (lmu_tb.errors != 0) begin
      $display("RESET CSR EDGE FAIL");
      $error("reset_csr_edge: bench errors");
    end else begin
      $display("RESET CSR EDGE PASS");
    end
  end

endmodule
