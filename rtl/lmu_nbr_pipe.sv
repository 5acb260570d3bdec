// Neighbor pass-through

module lmu_nbr_pipe
  import lmu_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      in_valid,
  input  logic [HALF_LINE_BITS-1:0] in_data,
  output logic                      out_valid,
  output logic [HALF_LINE_BITS-1:0] out_data
);

  logic                      stage_valid;
  logic [HALF_LINE_BITS-1:0] stage_data;
  logic                      stage_clk;
  logic                      out_clk;

  // keep the valid bits without reset so that no beat in flight is lost
  always_ff @(posedge clk) begin
    stage_valid <= in_valid;
    out_valid <= stage_valid;
  end

  // first stage
  lmu_clock_gate u_stage_gate (
    .clk_in(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .clk_out(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= in_data;
  end

  // second stage
  lmu_clock_gate u_out_gate (
    .clk_in(clk),
    .enable(stage_valid),
    .test_enable(scan_en),
    .clk_out(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= stage_data;
  end

endmodule
