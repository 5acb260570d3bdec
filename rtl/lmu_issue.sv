// Issue register and slice credits

module lmu_issue
  import lmu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                access_valid,
  output logic                                access_ready,
  input  logic                                access_store,
  input  logic                                access_half,
  input  logic [ID_BITS-1:0]                  access_id,
  input  logic [LANES-1:0]                    access_lanes,
  input  logic [NUM_SLICES-1:0]               access_slice,
  input  logic [SET_BITS-1:0]                 access_set,
  input  logic [TAG_BITS-1:0]                 access_tag,
  input  logic [HALF_LINE_BITS-1:0]           access_data,

  input  logic [NUM_SLICES-1:0]               slice_credit,
  input  logic                                slices_released,
  input  logic                                credit_load,

  output logic                                issue_send,
  output logic [NUM_SLICES-1:0]               issue_slice,
  output logic                                issue_store,
  output logic                                issue_half,
  output logic [ID_BITS-1:0]                  issue_id,
  output logic [LANES-1:0]                    issue_lanes,
  output logic [SET_BITS-1:0]                 issue_set,
  output logic [TAG_BITS-1:0]                 issue_tag,
  output logic [HALF_LINE_BITS-1:0]           issue_data,
  output logic                                empty,
  output logic                                credits_full
);

  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic                                 issue_valid;
  logic                                 issue_load;
  logic                                 issue_clk;
  logic [NUM_SLICES-1:0]                credit_returned;
  logic [NUM_SLICES-1:0][CREDIT_BITS-1:0] credit_count;
  logic [NUM_SLICES-1:0]                credit_available;
  logic [NUM_SLICES-1:0]                credit_at_depth;

  // send when the target slice has queue space, else stall in order
  assign issue_send = issue_valid & (|(issue_slice & credit_available));
  assign access_ready = ~issue_valid | issue_send;
  assign issue_load = access_ready & access_valid;
  assign empty = ~issue_valid;
  assign credits_full = &credit_at_depth;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (access_ready) begin
      issue_valid <= access_valid;
    end
  end

  // load the access fields
  lmu_clock_gate u_issue_gate (
    .clk_in(clk),
    .enable(issue_load),
    .test_enable(scan_en),
    .clk_out(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_slice <= access_slice;
    issue_store <= access_store;
    issue_half <= access_half;
    issue_id <= access_id;
    issue_lanes <= access_lanes;
    issue_set <= access_set;
    issue_tag <= access_tag;
    issue_data <= access_data;
  end

  // register the returned credits where they arrive from the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= '0;
    end else begin
      credit_returned <= slice_credit;
    end
  end

  // count credits per slice, holding zero while the slice is in reset
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_credit
    logic taken;
    assign taken = issue_send & issue_slice[s];
    assign credit_available[s] = (credit_count[s] != '0);
    assign credit_at_depth[s] = (credit_count[s] == CREDIT_BITS'(QUEUE_DEPTH));

    always_ff @(posedge clk) begin
      if (!rst_n || !slices_released) begin
        credit_count[s] <= '0;
      end else if (credit_load) begin
        credit_count[s] <= CREDIT_BITS'(QUEUE_DEPTH);
      end else begin
        credit_count[s] <= credit_count[s] + CREDIT_BITS'(credit_returned[s]) - CREDIT_BITS'(taken);
      end
    end
  end

endmodule
