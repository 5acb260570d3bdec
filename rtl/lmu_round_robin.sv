// Round-robin pick

module lmu_round_robin #(
  parameter int WIDTH = 2
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] last,
  output logic [WIDTH-1:0] pick
);

  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] candidates;
  logic [WIDTH-1:0] lower_taken;

  // mark requesters above the last grant
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      after_last[i] = seen;
      seen = seen | last[i];
    end
  end

  // prefer those, else wrap to the lowest requester
  assign upper = request & after_last;
  assign candidates = (|upper) ? upper : request;

  // keep the lowest candidate
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      lower_taken[i] = seen;
      seen = seen | candidates[i];
    end
  end

  assign pick = candidates & ~lower_taken;

endmodule
