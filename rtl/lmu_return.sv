// Return mux

module lmu_return
  import lmu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic [NUM_SLICES-1:0]                 slice_valid,
  input  logic [NUM_SLICES-1:0][ID_BITS-1:0]    slice_id,
  input  logic [NUM_SLICES-1:0][LANES-1:0]      slice_lanes,
  input  logic [NUM_SLICES-1:0][HALF_LINE_BITS-1:0] slice_data,
  output logic [NUM_SLICES-1:0]                 slice_grant,

  output logic                                  rsp_valid,
  output logic [ID_BITS-1:0]                    rsp_tag,
  output logic [LANES-1:0]                      rsp_lanes,
  output logic [HALF_LINE_BITS-1:0]             rsp_data,
  output logic                                  empty
);

  logic [NUM_SLICES-1:0] request;
  logic [NUM_SLICES-1:0] pick;
  logic [NUM_SLICES-1:0] last;
  logic                  beat_valid;

  // a slice still sees its grant in the cycle it is high, so skip it then
  assign request = slice_valid & ~slice_grant;

  lmu_round_robin #(
    .WIDTH(NUM_SLICES)
  ) u_arbiter (
    .request(request),
    .last(last),
    .pick(pick)
  );

  // load the grant register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_grant <= '0;
      last <= '0;
    end else begin
      slice_grant <= pick;
      if (|pick) begin
        last <= pick;
      end
    end
  end

  // load the return register every cycle so that it reads zero between beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= |slice_grant;
    end
  end

  // The register clears only at the next edge, so a reset pulse between two
  // edges would leave its beat on the port. Drop it from the assertion on.
  assign rsp_valid = beat_valid & rst_n;

  always_ff @(posedge clk) begin
    logic [ID_BITS-1:0]        tag;
    logic [LANES-1:0]          lanes;
    logic [HALF_LINE_BITS-1:0] data;
    tag = '0;
    lanes = '0;
    data = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      tag = tag | ({ID_BITS{slice_grant[s]}} & slice_id[s]);
      lanes = lanes | ({LANES{slice_grant[s]}} & slice_lanes[s]);
      data = data | ({HALF_LINE_BITS{slice_grant[s]}} & slice_data[s]);
    end
    rsp_tag <= tag;
    rsp_lanes <= lanes;
    rsp_data <= data;
  end

  assign empty = ~|slice_grant & ~beat_valid;

endmodule
