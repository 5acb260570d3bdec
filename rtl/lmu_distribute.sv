// Distribution registers

module lmu_distribute
  import lmu_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,

  input  logic                                     issue_send,
  input  logic [NUM_SLICES-1:0]                    issue_slice,
  input  logic                                     issue_store,
  input  logic                                     issue_half,
  input  logic [ID_BITS-1:0]                       issue_id,
  input  logic [LANES-1:0]                         issue_lanes,
  input  logic [SET_BITS-1:0]                      issue_set,
  input  logic [TAG_BITS-1:0]                      issue_tag,
  input  logic [HALF_LINE_BITS-1:0]                issue_data,

  output logic [NUM_SLICES-1:0]                    acc_valid,
  output logic [NUM_SLICES/2-1:0]                  acc_store,
  output logic [NUM_SLICES/2-1:0]                  acc_half,
  output logic [NUM_SLICES/2-1:0][SET_BITS-1:0]    acc_set,
  output logic [NUM_SLICES/2-1:0][TAG_BITS-1:0]    acc_tag,
  output logic [NUM_SLICES/2-1:0][ID_BITS-1:0]     acc_id,
  output logic [NUM_SLICES/2-1:0][LANES-1:0]       acc_lanes,
  output logic [NUM_SLICES/2-1:0][HALF_LINE_BITS-1:0] acc_data,
  output logic                                     empty
);

  localparam int COLUMNS = NUM_SLICES / 2;

  // load one valid per slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_valid <= '0;
    end else begin
      acc_valid <= issue_slice & {NUM_SLICES{issue_send}};
    end
  end

  assign empty = ~|acc_valid;

  // load each column's register only for its own two slices
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic                      column_load;
    logic                      column_clk;
    logic                      store;
    logic                      half;
    logic [SET_BITS-1:0]       set;
    logic [TAG_BITS-1:0]       tag;
    logic [ID_BITS-1:0]        id;
    logic [LANES-1:0]          lanes;
    logic [HALF_LINE_BITS-1:0] data;

    assign column_load = issue_send & (issue_slice[2*c] | issue_slice[2*c+1]);

    lmu_clock_gate u_column_gate (
      .clk_in(clk),
      .enable(column_load),
      .test_enable(scan_en),
      .clk_out(column_clk)
    );

    always_ff @(posedge column_clk) begin
      store <= issue_store;
      half <= issue_half;
      set <= issue_set;
      tag <= issue_tag;
      id <= issue_id;
      lanes <= issue_lanes;
      data <= issue_data;
    end

    assign acc_store[c] = store;
    assign acc_half[c] = half;
    assign acc_set[c] = set;
    assign acc_tag[c] = tag;
    assign acc_id[c] = id;
    assign acc_lanes[c] = lanes;
    assign acc_data[c] = data;
  end

endmodule
