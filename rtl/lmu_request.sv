// Request register and address generator

module lmu_request
  import lmu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           request_open,

  input  logic                           req_valid,
  input  logic                           req_store,
  input  logic                           req_half,
  input  logic [ID_BITS-1:0]             req_tag,
  input  logic [LANES-1:0]               req_active,
  input  logic [LANES*OFFSET_BITS-1:0]   req_offset,
  input  logic [HALF_LINE_BITS-1:0]      req_data,
  output logic                           req_ready,

  output logic                           access_valid,
  input  logic                           access_ready,
  output logic                           access_store,
  output logic                           access_half,
  output logic [ID_BITS-1:0]             access_id,
  output logic [LANES-1:0]               access_lanes,
  output logic [NUM_SLICES-1:0]          access_slice,
  output logic [SET_BITS-1:0]            access_set,
  output logic [TAG_BITS-1:0]            access_tag,
  output logic [HALF_LINE_BITS-1:0]      access_data,
  output logic                           empty
);

  localparam int FOLD_BITS = SET_SHIFT + SET_BITS;
  localparam bit POWER_OF_TWO = (NUM_SLICES == (1 << SET_SHIFT));

  // 1 when every lane in the mask carries the same offset
  function automatic logic single_offset(
    input logic [LANES-1:0]             mask,
    input logic [LANES*OFFSET_BITS-1:0] offsets
  );
    logic any_one;
    logic all_one;
    logic result;
    result = 1'b1;
    for (int b = 0; b < OFFSET_BITS; b++) begin
      any_one = 1'b0;
      all_one = 1'b1;
      for (int i = 0; i < LANES; i++) begin
        any_one = any_one | (mask[i] & offsets[i*OFFSET_BITS+b]);
        all_one = all_one & (~mask[i] | offsets[i*OFFSET_BITS+b]);
      end
      result = result & (~any_one | all_one);
    end
    return result;
  endfunction

  // fold power-of-two strides over slices and sets
  function automatic logic [OFFSET_BITS-1:0] fold(input logic [OFFSET_BITS-1:0] offset);
    return offset ^ (offset >> 7) ^ (offset >> 14);
  endfunction

  // head request, whose groups are being issued
  logic                         head_store;
  logic                         head_half;
  logic [ID_BITS-1:0]           head_tag;
  logic [LANES*OFFSET_BITS-1:0] head_offset;
  logic [HALF_LINE_BITS-1:0]    head_data;
  logic [LANES-1:0]             head_remaining;
  logic                         head_clk;

  // skid entry, filled while the head waits for the issuer
  logic                         skid_valid;
  logic                         skid_single;
  logic                         skid_store;
  logic                         skid_half;
  logic [ID_BITS-1:0]           skid_tag;
  logic [LANES-1:0]             skid_active;
  logic [LANES*OFFSET_BITS-1:0] skid_offset;
  logic [HALF_LINE_BITS-1:0]    skid_data;
  logic                         skid_clk;

  logic                         ready_q;
  logic                         accept;
  logic                         incoming;
  logic                         incoming_single;
  logic                         head_valid;
  logic                         head_last;
  logic                         head_free;
  logic                         head_load;
  logic                         skid_load;

  logic [LANES-1:0][OFFSET_BITS-1:0] lane_line;
  logic [LANES-1:0]             leader;
  logic [LANES-1:0]             lower_active;
  logic [OFFSET_BITS-1:0]       leader_line;
  logic [LANES-1:0]             group;
  logic [SLICE_BITS-1:0]        slice_index;

  // take requests only while the reset synchronizer is released
  assign req_ready = ready_q & rst_n;
  assign accept = req_valid & req_ready;
  assign incoming = accept & (|req_active);
  assign incoming_single = single_offset(req_active, req_offset);

  // free the head when its last group enters the issue register
  assign head_valid = |head_remaining;
  assign head_last = single_offset(head_remaining, head_offset);
  assign head_free = ~head_valid | (access_ready & head_last);
  assign head_load = head_free & (skid_valid | incoming);
  assign skid_load = ~head_free & incoming;
  assign empty = ~head_valid & ~skid_valid;

  // Ready is registered, so it stays low while the head holds more than one
  // group and opens again once the head and the skid entry are both free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_q <= request_open & head_free & (skid_valid ? skid_single : (~incoming | incoming_single));
      skid_valid <= ~head_free & (skid_valid | incoming);
    end
  end

  // track the lanes still to issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_remaining <= '0;
    end else if (head_free) begin
      head_remaining <= skid_valid ? skid_active : (incoming ? req_active : '0);
    end else if (access_ready) begin
      head_remaining <= head_remaining & ~group;
    end
  end

  // load the head fields
  lmu_clock_gate u_head_gate (
    .clk_in(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .clk_out(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_store <= skid_valid ? skid_store : req_store;
    head_half <= skid_valid ? skid_half : req_half;
    head_tag <= skid_valid ? skid_tag : req_tag;
    head_offset <= skid_valid ? skid_offset : req_offset;
    head_data <= skid_valid ? skid_data : req_data;
  end

  // load the skid fields
  lmu_clock_gate u_skid_gate (
    .clk_in(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .clk_out(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_single <= incoming_single;
    skid_store <= req_store;
    skid_half <= req_half;
    skid_tag <= req_tag;
    skid_active <= req_active;
    skid_offset <= req_offset;
    skid_data <= req_data;
  end

  // fold every lane ahead of the leader select
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [OFFSET_BITS-1:0] offset;
    logic [FOLD_BITS-1:0]   folded;
    assign offset = head_offset[i*OFFSET_BITS +: OFFSET_BITS];
    assign folded = FOLD_BITS'(fold(offset));
    assign lane_line[i] = {offset[OFFSET_BITS-1:FOLD_BITS], folded};
  end

  // let the lowest remaining lane lead the group
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      lower_active[i] = seen;
      seen = seen | head_remaining[i];
    end
  end

  assign leader = head_remaining & ~lower_active;

  always_comb begin
    leader_line = '0;
    for (int i = 0; i < LANES; i++) begin
      leader_line = leader_line | ({OFFSET_BITS{leader[i]}} & lane_line[i]);
    end
  end

  // group the lanes that share the leader's line
  for (genvar i = 0; i < LANES; i++) begin : g_group
    assign group[i] = head_remaining[i] & (lane_line[i] == leader_line);
  end

  // take the slice index as the folded offset modulo NUM_SLICES
  if (POWER_OF_TWO) begin : g_slice_mask
    assign slice_index = leader_line[SLICE_BITS-1:0];
  end else begin : g_slice_mod3
    // NUM_SLICES is 3 << SET_SHIFT, so the index is {(h >> SET_SHIFT) mod 3, h[SET_SHIFT-1:0]}
    function automatic logic [1:0] residue3(input logic [OFFSET_BITS-1:0] value);
      logic [31:0] padded;
      logic [1:0]  digit [16];
      logic [2:0]  sum;
      padded = 32'(value);
      for (int i = 0; i < 16; i++) begin
        digit[i] = (padded[2*i +: 2] == 2'd3) ? 2'd0 : padded[2*i +: 2];
      end
      for (int level = 0; level < 4; level++) begin
        for (int i = 0; i < (8 >> level); i++) begin
          sum = {1'b0, digit[2*i]} + {1'b0, digit[2*i+1]};
          digit[i] = (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
        end
      end
      return digit[0];
    endfunction

    // take residues per lane so that they run beside the leader select
    logic [LANES-1:0][1:0] lane_residue;
    logic [1:0]            leader_residue;

    for (genvar i = 0; i < LANES; i++) begin : g_lane_residue
      assign lane_residue[i] = residue3(fold(head_offset[i*OFFSET_BITS +: OFFSET_BITS]) >> SET_SHIFT);
    end

    always_comb begin
      leader_residue = '0;
      for (int i = 0; i < LANES; i++) begin
        leader_residue = leader_residue | ({2{leader[i]}} & lane_residue[i]);
      end
    end

    assign slice_index = SLICE_BITS'({leader_residue, leader_line[SET_SHIFT-1:0]});
  end

  // present the line access to the issue register
  assign access_valid = head_valid;
  assign access_store = head_store;
  assign access_half = head_half;
  assign access_id = head_tag;
  assign access_lanes = group;
  assign access_set = leader_line[FOLD_BITS-1:SET_SHIFT];
  assign access_tag = leader_line[OFFSET_BITS-1:FOLD_BITS];
  assign access_data = head_data;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_target
    assign access_slice[s] = (slice_index == SLICE_BITS'(s));
  end

endmodule
