// Tolosa-LMU reference model

package lmu_ref_pkg;

  import lmu_pkg::*;

  typedef logic [OFFSET_BITS-1:0] offset_t;
  typedef logic [L2_ADDR_BITS-1:0] half_address_t;
  typedef logic [HALF_LINE_BITS-1:0] half_line_t;
  typedef logic [WORD_BITS-1:0] word_t;

  localparam int TAGS = 2 ** ID_BITS;

  // address map

  function automatic int shift_of(int slices);
    int shift = 0;
    while (slices % 2 == 0) begin
      slices = slices / 2;
      shift++;
    end
    return shift;
  endfunction

  function automatic offset_t fold(offset_t offset);
    return offset ^ (offset >> 7) ^ (offset >> 14);
  endfunction

  // The fold is 1 + x + x^2 with x a shift by 7, and x^3 is zero on 20 bits, so its inverse is 1 + x.
  function automatic offset_t unfold(offset_t folded);
    return folded ^ (folded >> 7);
  endfunction

  function automatic int slice_of(offset_t offset, int slices);
    return int'(fold(offset)) % slices;
  endfunction

  function automatic int set_of(offset_t offset, int slices);
    return (int'(fold(offset)) >> shift_of(slices)) % SETS;
  endfunction

  function automatic int tag_of(offset_t offset, int slices);
    return int'(offset) >> (shift_of(slices) + SET_BITS);
  endfunction

  function automatic offset_t rebuild(int slice, int set, int tag, int slices);
    int shift = shift_of(slices);
    int low = shift + SET_BITS;
    offset_t high_part;
    offset_t folded;

    high_part = offset_t'(tag << low);
    folded = fold(high_part);
    folded = (folded >> low) << low;
    folded = folded | offset_t'(set << shift) | offset_t'(slice % (1 << shift));
    return unfold(folded);
  endfunction

  // Check that (slice, set, tag) names every offset once, by rebuilding each offset from its map.
  function automatic int check_map(int slices, int stride_step);
    int failures = 0;
    int shift = shift_of(slices);
    int tag_limit = 1 << (OFFSET_BITS - shift - SET_BITS);
    int sets_seen [int];
    for (int value = 0; value < (1 << OFFSET_BITS); value += stride_step) begin
      offset_t offset = offset_t'(value);
      int slice = slice_of(offset, slices);
      int set = set_of(offset, slices);
      int tag = tag_of(offset, slices);
      if (slice >= slices || set >= SETS || tag >= tag_limit || rebuild(slice, set, tag, slices) != offset) begin
        if (failures < 4) $display("ERROR map with %0d slices: offset 0x%05h gives slice %0d set %0d tag 0x%0h",
                                   slices, value, slice, set, tag);
        failures++;
      end
      sets_seen[slice * SETS + set] = 1;
    end
    if (sets_seen.num() != slices * SETS) begin
      $display("ERROR map with %0d slices reaches %0d of %0d sets", slices, sets_seen.num(), slices * SETS);
      failures++;
    end
    return failures;
  endfunction

  // Report how the stride of one stack slot across waves (2^7 lines) and a stride of 2^14 lines spread.
  function automatic void report_strides(int slices);
    for (int power = 7; power <= 14; power += 7) begin
      for (int slot = 0; slot < 2; slot++) begin
        int slices_seen [int];
        int sets_seen [int];
        for (int step = 0; step < slices * SETS; step++) begin
          offset_t offset = offset_t'((step << power) + slot * 5);
          slices_seen[slice_of(offset, slices)] = 1;
          sets_seen[slice_of(offset, slices) * SETS + set_of(offset, slices)] = 1;
        end
        $display("note: %0d lines at stride 2^%0d from offset %0d reach %0d of %0d slices and %0d of %0d sets",
                 slices * SETS, power, slot * 5, slices_seen.num(), slices, sets_seen.num(), slices * SETS);
      end
    end
  endfunction

  // random numbers

  int unsigned random_state = 32'h1234_5678;

  function automatic void seed_random(int unsigned seed);
    random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  // memories

  // L2 and the private memory hold whole half-lines keyed by the L2 address {offset, half}.
  half_line_t l2_memory [half_address_t];
  half_line_t private_memory [half_address_t];

  function automatic half_address_t half_address(offset_t offset, logic half);
    return {offset, half};
  endfunction

  function automatic word_t initial_word(half_address_t address, int lane);
    logic [31:0] key = {7'b0, address, lane[3:0]};
    return key * 32'h9E37_79B1 + 32'h0F0F_3C3C;
  endfunction

  function automatic half_line_t l2_read(half_address_t address);
    half_line_t line;
    if (l2_memory.exists(address)) return l2_memory[address];
    for (int lane = 0; lane < LANES; lane++) line[lane*WORD_BITS +: WORD_BITS] = initial_word(address, lane);
    return line;
  endfunction

  function automatic void l2_write(half_address_t address, half_line_t line);
    l2_memory[address] = line;
  endfunction

  function automatic half_line_t private_read(half_address_t address);
    if (private_memory.exists(address)) return private_memory[address];
    return l2_read(address);
  endfunction

  function automatic void private_write_lane(half_address_t address, int lane, word_t word);
    half_line_t line = private_read(address);
    line[lane*WORD_BITS +: WORD_BITS] = word;
    private_memory[address] = line;
  endfunction

  // A core reset loses every dirty half-line, so the private memory becomes what L2 holds.
  function automatic void private_discard();
    private_memory.delete();
  endfunction

  function automatic int check_flushed();
    int failures = 0;
    foreach (private_memory[address]) begin
      if (l2_read(address) != private_memory[address]) begin
        if (failures < 4) $display("ERROR half-line 0x%06h not written back: L2 differs from the stores", address);
        failures++;
      end
    end
    return failures;
  endfunction

  // half-wave requests

  typedef struct packed {
    logic store;
    logic half;
    logic [LANES-1:0] active;
    logic [LANES*OFFSET_BITS-1:0] offsets;
    logic [HALF_LINE_BITS-1:0] data;
    logic [7:0] idle;
    logic [7:0] mark;
    logic measured;
  } request_t;

  function automatic offset_t lane_offset(request_t request, int lane);
    return request.offsets[lane*OFFSET_BITS +: OFFSET_BITS];
  endfunction

  function automatic int active_lanes(request_t request);
    return $countones(request.active);
  endfunction

  // Lanes with equal offsets form one group, which is one access and one return beat.
  function automatic int lane_groups(request_t request, output logic [LANES-1:0] groups [LANES]);
    int count = 0;
    logic [LANES-1:0] placed = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (request.active[lane] && !placed[lane]) begin
        logic [LANES-1:0] members = '0;
        for (int other = lane; other < LANES; other++)
          if (request.active[other] && lane_offset(request, other) == lane_offset(request, lane)) members[other] = 1;
        groups[count] = members;
        placed |= members;
        count++;
      end
    end
    return count;
  endfunction

  function automatic void apply_store(request_t request);
    for (int lane = 0; lane < LANES; lane++)
      if (request.active[lane])
        private_write_lane(half_address(lane_offset(request, lane), request.half), lane,
                           request.data[lane*WORD_BITS +: WORD_BITS]);
  endfunction

  function automatic half_line_t expected_load(request_t request);
    half_line_t expected = '0;
    for (int lane = 0; lane < LANES; lane++)
      if (request.active[lane])
        expected[lane*WORD_BITS +: WORD_BITS] =
          private_read(half_address(lane_offset(request, lane), request.half))[lane*WORD_BITS +: WORD_BITS];
    return expected;
  endfunction

  // outstanding loads

  // A load's data is fixed when it is accepted, because accesses to one line stay in order.
  bit load_busy [TAGS];
  logic [LANES-1:0] load_left [TAGS];
  logic [LANES-1:0] load_groups [TAGS][LANES];
  int load_group_count [TAGS];
  half_line_t load_expected [TAGS];
  longint load_accepted_at [TAGS];
  bit load_dropped [TAGS];
  int loads_outstanding = 0;

  function automatic void loads_clear();
    for (int tag = 0; tag < TAGS; tag++) load_busy[tag] = 0;
    loads_outstanding = 0;
  endfunction

  // Drop every outstanding load at a core reset, and refuse a beat of one until its tag is reused.
  function automatic void loads_drop();
    for (int tag = 0; tag < TAGS; tag++) if (load_busy[tag]) load_dropped[tag] = 1;
    loads_clear();
  endfunction

  function automatic void load_accept(int tag, request_t request, longint cycle);
    load_busy[tag] = 1;
    load_dropped[tag] = 0;
    load_left[tag] = request.active;
    load_group_count[tag] = lane_groups(request, load_groups[tag]);
    load_expected[tag] = expected_load(request);
    load_accepted_at[tag] = cycle;
    loads_outstanding++;
  endfunction

  // Check one return beat, which must carry exactly one group still outstanding. Beats come in any order.
  function automatic string load_return(int tag, logic [LANES-1:0] lanes, half_line_t data, output bit complete);
    bit group_found = 0;
    complete = 0;
    if (load_dropped[tag]) return $sformatf("return with tag %0d, a load that a core reset dropped", tag);
    if (!load_busy[tag]) return $sformatf("return with tag %0d, which has no load outstanding", tag);
    if ((lanes & ~load_left[tag]) != 0)
      return $sformatf("return with tag %0d has lanes %04h, but only %04h are outstanding", tag, lanes, load_left[tag]);
    for (int group = 0; group < load_group_count[tag]; group++)
      if (load_groups[tag][group] == lanes) group_found = 1;
    if (!group_found) return $sformatf("return with tag %0d has lanes %04h, which is not one group of the load", tag, lanes);
    for (int lane = 0; lane < LANES; lane++)
      if (lanes[lane] && data[lane*WORD_BITS +: WORD_BITS] !== load_expected[tag][lane*WORD_BITS +: WORD_BITS])
        return $sformatf("return with tag %0d lane %0d: expected %08h, seen %08h", tag, lane,
                         load_expected[tag][lane*WORD_BITS +: WORD_BITS], data[lane*WORD_BITS +: WORD_BITS]);
    load_left[tag] &= ~lanes;
    if (load_left[tag] == 0) begin
      load_busy[tag] = 0;
      loads_outstanding--;
      complete = 1;
    end
    return "";
  endfunction

endpackage
