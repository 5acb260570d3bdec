// AND-OR cell model

module AO21x2_ASAP7_75t_L (
  output logic Y,
  input logic A1,
  input logic A2,
  input logic B
);

  assign Y = (A1 & A2) | B;

endmodule
