// Slice response register

module lmu_slice_response
  import lmu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // load read issued by lookup
  input  logic                      read_start,
  input  logic [ID_BITS-1:0]        read_id,
  input  logic [LANES-1:0]          read_lanes,
  input  logic [HALF_LINE_BITS-1:0] read_data,
  output logic                      read_ok,
  output logic                      read_waiting,

  // response to the top
  output logic                      rsp_valid,
  output logic [ID_BITS-1:0]        rsp_id,
  output logic [LANES-1:0]          rsp_lanes,
  output logic [HALF_LINE_BITS-1:0] rsp_data,
  input  logic                      rsp_grant
);

  logic                 waiting_q;
  logic [ID_BITS-1:0]   waiting_id_q;
  logic [LANES-1:0]     waiting_lanes_q;
  logic                 valid_q;
  logic                 take;

  // The SRAM outputs hold a read result until the next read, so they act as
  // the second stage of the response buffer.
  assign take = waiting_q & (~valid_q | rsp_grant);
  assign read_ok = ~waiting_q | ~valid_q | rsp_grant;
  assign read_waiting = waiting_q;

  // Track the result held at the SRAM outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q <= 1'b0;
      waiting_id_q <= '0;
      waiting_lanes_q <= '0;
    end else begin
      if (read_start) begin
        waiting_q <= 1'b1;
        waiting_id_q <= read_id;
        waiting_lanes_q <= read_lanes;
      end else if (take) begin
        waiting_q <= 1'b0;
      end
    end
  end

  // Load the response register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      rsp_id <= '0;
      rsp_lanes <= '0;
    end else begin
      if (take) begin
        valid_q <= 1'b1;
        rsp_id <= waiting_id_q;
        rsp_lanes <= waiting_lanes_q;
      end else if (rsp_grant) begin
        valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      rsp_data <= read_data;
    end
  end

  assign rsp_valid = valid_q;

  // grants only for a held beat, reads only into free outputs
  assert property (@(posedge clk) rst_n !== 1'b1 || !rsp_grant || valid_q);
  assert property (@(posedge clk) rst_n !== 1'b1 || !read_start || read_ok);

endmodule
