// Netlist case: a behavioural line that no netlist check can read

module lmu_top (clk, rsp_valid);
  input clk;
  output rsp_valid;
  always @(posedge clk) rsp_valid <= 1'b0;
endmodule
