// Slice access queue

module lmu_slice_queue
  import lmu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // accesses from the top
  input  logic                      acc_valid,
  input  logic                      acc_store,
  input  logic                      acc_half,
  input  logic [SET_BITS-1:0]       acc_set,
  input  logic [TAG_BITS-1:0]       acc_tag,
  input  logic [ID_BITS-1:0]        acc_id,
  input  logic [LANES-1:0]          acc_lanes,
  input  logic [HALF_LINE_BITS-1:0] acc_data,

  // lookup side
  input  logic                      lookup_valid,
  input  logic                      pop,
  output logic                      next_valid,
  output logic                      next_store,
  output logic                      next_half,
  output logic [SET_BITS-1:0]       next_set,
  output logic [TAG_BITS-1:0]       next_tag,
  output logic [ID_BITS-1:0]        next_id,
  output logic [LANES-1:0]          next_lanes,
  output logic [HALF_LINE_BITS-1:0] head_data,
  output logic                      empty
);

  // One entry beyond the credit count holds the access at the head whose
  // credit has already returned while it is parked or stalled in lookup.
  localparam int ENTRIES = QUEUE_DEPTH + 1;
  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  logic                      entry_store [ENTRIES];
  logic                      entry_half  [ENTRIES];
  logic [SET_BITS-1:0]       entry_set   [ENTRIES];
  logic [TAG_BITS-1:0]       entry_tag   [ENTRIES];
  logic [ID_BITS-1:0]        entry_id    [ENTRIES];
  logic [LANES-1:0]          entry_lanes [ENTRIES];
  logic [HALF_LINE_BITS-1:0] entry_data  [ENTRIES];

  logic [INDEX_BITS-1:0] head_q;
  logic [INDEX_BITS-1:0] tail_q;
  logic [COUNT_BITS-1:0] count_q;
  logic [INDEX_BITS-1:0] head_next;
  logic [INDEX_BITS-1:0] tail_next;
  logic [INDEX_BITS-1:0] next_index;
  logic                  from_entry;

  // advance an index around the ring
  function automatic logic [INDEX_BITS-1:0] increment(input logic [INDEX_BITS-1:0] index);
    if (index == INDEX_BITS'(ENTRIES - 1)) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  assign head_next = increment(head_q);
  assign tail_next = increment(tail_q);

  // Select the access after the one in lookup, or the arriving one
  assign next_index = lookup_valid ? head_next : head_q;
  assign from_entry = count_q > COUNT_BITS'(lookup_valid);
  assign next_valid = from_entry | acc_valid;
  assign next_store = from_entry ? entry_store[next_index] : acc_store;
  assign next_half = from_entry ? entry_half[next_index] : acc_half;
  assign next_set = from_entry ? entry_set[next_index] : acc_set;
  assign next_tag = from_entry ? entry_tag[next_index] : acc_tag;
  assign next_id = from_entry ? entry_id[next_index] : acc_id;
  assign next_lanes = from_entry ? entry_lanes[next_index] : acc_lanes;
  assign head_data = entry_data[head_q];
  assign empty = count_q == '0;

  // Write arrivals at the tail
  always_ff @(posedge clk) begin
    if (acc_valid) begin
      entry_store[tail_q] <= acc_store;
      entry_half[tail_q] <= acc_half;
      entry_set[tail_q] <= acc_set;
      entry_tag[tail_q] <= acc_tag;
      entry_id[tail_q] <= acc_id;
      entry_lanes[tail_q] <= acc_lanes;
      entry_data[tail_q] <= acc_data;
    end
  end

  // Track pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end else begin
      if (acc_valid) begin
        tail_q <= tail_next;
      end
      if (pop) begin
        head_q <= head_next;
      end
      count_q <= count_q + COUNT_BITS'(acc_valid) - COUNT_BITS'(pop);
    end
  end

  // overflow and underflow
  assert property (@(posedge clk) !rst_n || !acc_valid || pop || count_q < COUNT_BITS'(ENTRIES));
  assert property (@(posedge clk) !rst_n || !pop || count_q != '0);

endmodule
