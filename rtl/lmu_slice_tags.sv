// Slice tag and state array

module lmu_slice_tags
  import lmu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // one set read
  input  logic [SET_BITS-1:0]               read_set,
  output logic [WAYS-1:0][TAG_BITS-1:0]     read_tag,
  output logic [WAYS-1:0][1:0]              read_valid,
  output logic [WAYS-1:0][1:0]              read_dirty,
  output logic [WAY_BITS-1:0]               read_pointer,

  // one set written whole
  input  logic                              write_enable,
  input  logic [SET_BITS-1:0]               write_set,
  input  logic [WAYS-1:0][TAG_BITS-1:0]     write_tag,
  input  logic [WAYS-1:0][1:0]              write_valid,
  input  logic [WAYS-1:0][1:0]              write_dirty,
  input  logic [WAY_BITS-1:0]               write_pointer,

  // invalidate every line
  input  logic                              clear_all
);

  logic [SETS-1:0][WAYS-1:0][TAG_BITS-1:0] tag_q;
  logic [SETS-1:0][WAYS-1:0][1:0]          valid_q;
  logic [SETS-1:0][WAYS-1:0][1:0]          dirty_q;
  logic [SETS-1:0][WAY_BITS-1:0]           pointer_q;

  assign read_tag = tag_q[read_set];
  assign read_valid = valid_q[read_set];
  assign read_dirty = dirty_q[read_set];
  assign read_pointer = pointer_q[read_set];

  // Tags are guarded by the valid bits and need no reset
  always_ff @(posedge clk) begin
    if (write_enable) begin
      tag_q[write_set] <= write_tag;
    end
  end

  // Update line state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      dirty_q <= '0;
      pointer_q <= '0;
    end else if (clear_all) begin
      valid_q <= '0;
      dirty_q <= '0;
    end else if (write_enable) begin
      valid_q[write_set] <= write_valid;
      dirty_q[write_set] <= write_dirty;
      pointer_q[write_set] <= write_pointer;
    end
  end

  // dirty implies valid
  for (genvar set = 0; set < SETS; set++) begin : g_check
    assert property (@(posedge clk) rst_n !== 1'b1 || (dirty_q[set] & ~valid_q[set]) == '0);
  end

endmodule
