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

  typedef struct packed {
    logic                      store;
    logic                      half;
    logic [SET_BITS-1:0]       set;
    logic [TAG_BITS-1:0]       tag;
    logic [ID_BITS-1:0]        id;
    logic [LANES-1:0]          lanes;
  } control_t;

  control_t                  entry_control [ENTRIES];
  logic [HALF_LINE_BITS-1:0] entry_data    [ENTRIES];
  control_t                  arriving;
  control_t                  next_control;
  logic [HALF_LINE_BITS-1:0] head_word;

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

  // Select entries by comparing every index, so that no index reads past
  // the last entry of a ring that is not a power of two
  always_comb begin
    next_control = '0;
    head_word = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (next_index == INDEX_BITS'(i)) begin
        next_control = entry_control[i];
      end
      if (head_q == INDEX_BITS'(i)) begin
        head_word = entry_data[i];
      end
    end
  end

  // Select the access after the one in lookup, or the arriving one
  assign arriving = '{store: acc_store, half: acc_half, set: acc_set, tag: acc_tag, id: acc_id, lanes: acc_lanes};
  assign next_index = lookup_valid ? head_next : head_q;
  assign from_entry = count_q > COUNT_BITS'(lookup_valid);
  assign next_valid = from_entry | acc_valid;
  assign {next_store, next_half, next_set, next_tag, next_id, next_lanes} = from_entry ? next_control : arriving;
  assign head_data = head_word;
  assign empty = count_q == '0;

  // Write arrivals at the tail
  always_ff @(posedge clk) begin
    if (acc_valid) begin
      entry_control[tail_q] <= arriving;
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
  assert property (@(posedge clk) rst_n !== 1'b1 || !acc_valid || pop || count_q < COUNT_BITS'(ENTRIES));
  assert property (@(posedge clk) rst_n !== 1'b1 || !pop || count_q != '0);

endmodule
