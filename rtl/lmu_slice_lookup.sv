// Slice lookup stage

module lmu_slice_lookup
  import lmu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          enable,

  // next access from the queue
  input  logic                          next_valid,
  input  logic                          next_store,
  input  logic                          next_half,
  input  logic [SET_BITS-1:0]           next_set,
  input  logic [TAG_BITS-1:0]           next_tag,
  input  logic [ID_BITS-1:0]            next_id,
  input  logic [LANES-1:0]              next_lanes,
  output logic                          lookup_valid,
  output logic                          pop,
  output logic                          credit,

  // state of the next access's set
  input  logic [WAYS-1:0][TAG_BITS-1:0] read_tag,
  input  logic [WAYS-1:0][1:0]          read_valid,
  input  logic [WAYS-1:0][1:0]          read_dirty,
  input  logic [WAY_BITS-1:0]           read_pointer,

  // state written by this stage
  output logic                          state_write,
  output logic [SET_BITS-1:0]           state_set,
  output logic [WAYS-1:0][TAG_BITS-1:0] state_tag,
  output logic [WAYS-1:0][1:0]          state_valid,
  output logic [WAYS-1:0][1:0]          state_dirty,
  output logic [WAY_BITS-1:0]           state_pointer,

  // load read towards the response register
  input  logic                          read_ok,
  output logic                          read_start,
  output logic [ID_BITS-1:0]            read_id,
  output logic [LANES-1:0]              read_lanes,

  // SRAM pins while this stage owns them
  output logic                          sram_own,
  output logic [SRAMS-1:0]              sram_chip_enable,
  output logic                          sram_write_enable,
  output logic [SRAM_ADDR_BITS-1:0]     sram_address,
  output logic [LANES-1:0]              merge_lanes,

  // access parked in the miss register
  output logic                          park,
  output logic [SET_BITS-1:0]           park_set,
  output logic                          park_half,
  output logic [TAG_BITS-1:0]           park_tag,
  output logic [WAY_BITS-1:0]           park_way,
  output logic                          park_allocate,
  output logic                          park_fill,
  output logic [TAG_BITS-1:0]           park_victim_tag,
  output logic [1:0]                    park_victim_dirty
);

  // lookup register
  logic                          valid_q;
  logic                          merge_q;
  logic                          store_q;
  logic                          full_q;
  logic                          half_q;
  logic [SET_BITS-1:0]           set_q;
  logic [TAG_BITS-1:0]           tag_q;
  logic [ID_BITS-1:0]            id_q;
  logic [LANES-1:0]              lanes_q;
  logic [SRAMS-1:0]              pair_q;
  logic [WAY_BITS-1:0]           merge_way_q;
  logic                          head_credited_q;
  logic                          credit_q;

  // copy of the set's state
  logic [WAYS-1:0][TAG_BITS-1:0] snap_tag_q;
  logic [WAYS-1:0][1:0]          snap_valid_q;
  logic [WAYS-1:0][1:0]          snap_dirty_q;
  logic [WAY_BITS-1:0]           snap_pointer_q;

  logic                          partial;
  logic                          stall;
  logic                          active;
  logic [WAYS-1:0]               match;
  logic [WAYS-1:0]               free;
  logic                          hit;
  logic                          half_valid;
  logic [WAY_BITS-1:0]           hit_way;
  logic [WAY_BITS-1:0]           victim;
  logic                          victim_dirty;
  logic [WAY_BITS-1:0]           way;
  logic                          go;
  logic                          load;
  logic                          bypass;

  assign partial = store_q & ~full_q;

  // Hold a read while the SRAM outputs still carry an unread load result
  assign stall = valid_q & ~merge_q & ~(store_q & full_q) & ~read_ok;
  assign active = valid_q & ~merge_q & ~stall;

  // Compare tags
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      free[w] = ~(snap_valid_q[w][0] | snap_valid_q[w][1]);
      match[w] = ~free[w] & (snap_tag_q[w] == tag_q);
    end
  end

  assign hit = |match;

  always_comb begin
    hit_way = '0;
    half_valid = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      if (match[w]) begin
        hit_way = WAY_BITS'(w);
        half_valid = snap_valid_q[w][half_q];
      end
    end
  end

  // Choose a victim, an empty way first
  always_comb begin
    victim = snap_pointer_q;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (free[w]) begin
        victim = WAY_BITS'(w);
      end
    end
  end

  assign victim_dirty = |snap_dirty_q[victim];
  assign way = hit ? hit_way : victim;

  // Decide between access and park
  always_comb begin
    if (store_q & full_q) begin
      go = active & (hit | ~victim_dirty);
    end else begin
      go = active & hit & half_valid;
    end
  end

  assign park = active & ~go;
  assign pop = (go & ~partial) | (valid_q & merge_q);

  // Drive the SRAMs for the lookup or the merge write
  assign sram_own = valid_q;
  assign sram_write_enable = merge_q | (store_q & full_q);
  assign sram_address = {set_q, merge_q ? merge_way_q : way, half_q};
  assign merge_lanes = lanes_q;

  always_comb begin
    for (int j = 0; j < SRAMS; j++) begin
      if (merge_q) begin
        sram_chip_enable[j] = valid_q & pair_q[j];
      end else begin
        sram_chip_enable[j] = go & (~store_q | pair_q[j]);
      end
    end
  end

  // Start a load read
  assign read_start = go & ~store_q;
  assign read_id = id_q;
  assign read_lanes = lanes_q;

  // Write the set state for stores
  assign state_write = go & store_q;
  assign state_set = set_q;

  always_comb begin
    state_tag = snap_tag_q;
    state_valid = snap_valid_q;
    state_dirty = snap_dirty_q;
    state_pointer = snap_pointer_q;
    state_dirty[way][half_q] = 1'b1;
    if (full_q) begin
      state_tag[way] = tag_q;
      state_valid[way][half_q] = 1'b1;
      if (!hit) begin
        state_valid[way][~half_q] = 1'b0;
        state_dirty[way][~half_q] = 1'b0;
        state_pointer = way + 1'b1;
      end
    end
  end

  // Hand a parked access to the miss register
  assign park_set = set_q;
  assign park_half = half_q;
  assign park_tag = tag_q;
  assign park_way = way;
  assign park_allocate = ~hit;
  assign park_fill = ~(store_q & full_q);
  assign park_victim_tag = snap_tag_q[victim];
  assign park_victim_dirty = hit ? 2'b00 : snap_dirty_q[victim];

  // Load the next access unless this one stays for a merge or a stall.
  // The next access is loaded even when this one parks and is then
  // discarded, so that the compare never reaches the load enables.
  assign load = enable & (~valid_q | merge_q | (~stall & ~partial));
  assign bypass = state_write & (next_set == set_q);

  always_ff @(posedge clk) begin
    if (load) begin
      store_q <= next_store;
      full_q <= &next_lanes;
      half_q <= next_half;
      set_q <= next_set;
      tag_q <= next_tag;
      id_q <= next_id;
      lanes_q <= next_lanes;
      for (int j = 0; j < SRAMS; j++) begin
        pair_q[j] <= next_lanes[2 * j] | next_lanes[2 * j + 1];
      end
    end
  end

  // Copy the set state with a bypass of this cycle's write
  always_ff @(posedge clk) begin
    if (load) begin
      snap_tag_q <= bypass ? state_tag : read_tag;
      snap_valid_q <= bypass ? state_valid : read_valid;
      snap_dirty_q <= bypass ? state_dirty : read_dirty;
      snap_pointer_q <= bypass ? state_pointer : read_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (go & partial) begin
      merge_way_q <= way;
    end
  end

  // Sequence the stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      merge_q <= 1'b0;
      head_credited_q <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      if (load) begin
        valid_q <= next_valid & ~park;
        merge_q <= 1'b0;
      end else if (valid_q & merge_q) begin
        valid_q <= 1'b0;
        merge_q <= 1'b0;
      end else if (park) begin
        valid_q <= 1'b0;
      end else if (go & partial) begin
        merge_q <= 1'b1;
      end else if (go) begin
        valid_q <= 1'b0;
      end
      if (park) begin
        head_credited_q <= 1'b1;
      end else if (pop) begin
        head_credited_q <= 1'b0;
      end
      credit_q <= load & next_valid & ~park & (valid_q | ~head_credited_q);
    end
  end

  assign lookup_valid = valid_q;
  assign credit = credit_q;

  // a partial store never loads behind itself
  assert property (@(posedge clk) rst_n !== 1'b1 || !(load && valid_q && !merge_q) || !partial);

endmodule
