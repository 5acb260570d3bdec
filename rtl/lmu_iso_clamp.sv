// Isolation clamp

module lmu_iso_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data_in,
  input  logic             enable_n,
  output logic [WIDTH-1:0] data_out
);

  // one kit AND gate per pin, so each clamp is a cell that the layout can find
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AND2x2_ASAP7_75t_L u_and (
      .A(data_in[i]),
      .B(enable_n),
      .Y(data_out[i])
    );
  end

endmodule
