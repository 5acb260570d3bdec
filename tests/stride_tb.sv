// Storm at a stride of lines

module stride_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lmu_pkg::*;
  import lmu_ref_pkg::*;

  localparam logic [7:0] COMMAND = 8'h00;
  localparam int POWER_UP = 1;
  localparam int POWER_DOWN = 2;

  // Forty groups of eight waves store 120 lines of the stream after its first six. At a stride
  // of 2^7 lines every line then lies below 2^14, where the fold gives line k the index 129k.
  localparam int GROUPS = 40;
  localparam int LOAD_CHOICES = 4;
  localparam int PROGRESS_EVERY = 128;

  // Finding R24's estimate for a stride of 2^7 lines, and the peak
  localparam int R24_STRIDE = 128;
  localparam real R24_BYTES_PER_CYCLE = 49.0;
  localparam int R24_SLICES = 2;
  localparam int R24_SETS = 32;
  localparam real PEAK_BYTES_PER_CYCLE = 64.0;

  // ports
  logic clk = 0;
  logic rst_n = 0;
  logic req_valid = 0;
  logic req_store = 0;
  logic req_half = 0;
  logic [ID_BITS-1:0] req_tag = '0;
  logic [LANES-1:0] req_active = '0;
  logic [LANES*OFFSET_BITS-1:0] req_offset = '0;
  logic [HALF_LINE_BITS-1:0] req_data = '0;
  wire req_ready;
  wire rsp_valid;
  wire [ID_BITS-1:0] rsp_tag;
  wire [LANES-1:0] rsp_lanes;
  wire [HALF_LINE_BITS-1:0] rsp_data;
  wire l2_req_valid;
  wire l2_req_write;
  wire l2_req_beat;
  wire [L2_ADDR_BITS-1:0] l2_req_addr;
  wire [BEAT_BITS-1:0] l2_req_data;
  logic l2_credit = 0;
  logic clk_csr = 0;
  logic rst_csr_n = 0;
  logic csr_req = 0;
  logic csr_write = 0;
  logic [CSR_ADDR_BITS-1:0] csr_addr = '0;
  logic [CSR_DATA_BITS-1:0] csr_wdata = '0;
  wire csr_ack;
  wire [CSR_DATA_BITS-1:0] csr_rdata;
  wire nbr_out_valid;
  wire [HALF_LINE_BITS-1:0] nbr_out_data;
  wire [SCAN_CHAINS-1:0] scan_out;

  lmu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_store(req_store),
    .req_half(req_half),
    .req_tag(req_tag),
    .req_active(req_active),
    .req_offset(req_offset),
    .req_data(req_data),
    .req_ready(req_ready),
    .rsp_valid(rsp_valid),
    .rsp_tag(rsp_tag),
    .rsp_lanes(rsp_lanes),
    .rsp_data(rsp_data),
    .l2_req_valid(l2_req_valid),
    .l2_req_write(l2_req_write),
    .l2_req_beat(l2_req_beat),
    .l2_req_addr(l2_req_addr),
    .l2_req_data(l2_req_data),
    .l2_credit(l2_credit),
    .l2_fill_valid(1'b0),
    .l2_fill_beat(1'b0),
    .l2_fill_addr('0),
    .l2_fill_data('0),
    .clk_csr(clk_csr),
    .rst_csr_n(rst_csr_n),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .nbr_in_valid(1'b0),
    .nbr_in_data('0),
    .nbr_out_valid(nbr_out_valid),
    .nbr_out_data(nbr_out_data),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  real period_ns = 0.943;
  string test_name = "stride_storm";
  int stride = 128;
  int expect_slices = NUM_SLICES;
  int l2_credits = 8;
  int load_distance = 3;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("stride=%d", stride));
    void'($value$plusargs("expect_slices=%d", expect_slices));
    void'($value$plusargs("l2_credits=%d", l2_credits));
    void'($value$plusargs("load_distance=%d", load_distance));
  end

  // clocks
  initial begin
    #0.1;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #1.37;
    forever begin
      clk_csr = 1;
      #2.5;
      clk_csr = 0;
      #2.5;
    end
  end

  // errors and the end of a run
  int errors = 0;
  longint cycle = 0;

  function automatic void end_run();
    $display("run %s: %0d errors at %0.1f ns", test_name, errors, $realtime);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= 20) end_run();
  endfunction

  initial begin
    #(40000 * period_ns);
    fail("watchdog: run still going");
    end_run();
  end

  // requests and what the unit must hold
  request_t request_queue [$];
  request_t current;
  bit current_valid = 0;
  // Tags of warm-up lines start in the upper half, away from the stream
  int fresh_tag = 1 << (TAG_BITS - 1);
  int next_load_tag = 0;
  bit load_busy [TAGS];
  half_line_t load_expected [TAGS];
  int loads_outstanding = 0;

  // measured window, as the storm's: active-lane bytes accepted per cycle
  longint window_first = -1;
  longint window_last = -1;
  longint window_bytes = 0;
  longint half_waves_measured = 0;
  longint stall_cycles = 0;
  longint occupied_cycles [NUM_SLICES];
  longint occupied_in_window [NUM_SLICES];
  bit slice_idle [NUM_SLICES];
  longint slice_accesses [NUM_SLICES];
  longint idle_in_stalls [NUM_SLICES];
  longint l2_beats = 0;
  longint l2_beats_first = 0;
  longint l2_beats_last = 0;

  // L2 model, which grants at once: it returns each beat's credit in the next cycle
  int credits_to_return = 0;
  bit writeback_open = 0;
  half_address_t writeback_address;
  logic [BEAT_BITS-1:0] writeback_low;
  longint writebacks = 0;

  // Accesses per line, keyed by slice, set and tag: those that the address map gives for the
  // workload, and those that the slices' access ports receive
  typedef int access_map_t [longint];
  access_map_t expected_accesses;
  access_map_t seen_accesses;
  bit probing = 0;

  // the stream of lines, k times the stride
  offset_t stream [$];
  bit in_stream [offset_t];

  function automatic string line_word(int count);
    if (count == 1) return "line";
    return "lines";
  endfunction

  function automatic longint place_key(int slice, int set, int tag);
    return (longint'(slice * SETS + set) << 32) | longint'(tag);
  endfunction

  function automatic void count_access(ref access_map_t accesses, input longint key);
    if (accesses.exists(key)) accesses[key]++;
    else accesses[key] = 1;
  endfunction

  function automatic void count_places(access_map_t accesses, output int slices, output int sets);
    bit slice_seen [int];
    bit set_seen [int];
    foreach (accesses[key]) begin
      slice_seen[int'(key >> 32) / SETS] = 1;
      set_seen[int'(key >> 32)] = 1;
    end
    slices = slice_seen.num();
    sets = set_seen.num();
  endfunction

  // Place a line by the specification's map, with the slice count that the run expects
  function automatic longint expected_place(offset_t line);
    return place_key(slice_of(line, expect_slices), set_of(line, expect_slices), tag_of(line, expect_slices));
  endfunction

  // A line of a given slice and set that the stream never uses
  function automatic offset_t fresh_line(int slice, int set);
    offset_t offset;
    do begin
      offset = rebuild(slice, set, fresh_tag, NUM_SLICES);
      fresh_tag++;
    end while (slice_of(offset, NUM_SLICES) != slice || in_stream.exists(offset));
    return offset;
  endfunction

  function automatic request_t wave_half(bit store, bit half, offset_t line, bit measured);
    request_t request = '0;
    request.store = store;
    request.half = half;
    request.active = '1;
    request.measured = measured;
    for (int lane = 0; lane < LANES; lane++) begin
      request.offsets[lane*OFFSET_BITS +: OFFSET_BITS] = line;
      request.data[lane*WORD_BITS +: WORD_BITS] = next_random();
    end
    return request;
  endfunction

  function automatic void push_wave(bit store, offset_t line, bit measured);
    for (int half = 0; half < 2; half++) begin
      request_queue.push_back(wave_half(store, half[0], line, measured));
      if (measured) count_access(expected_accesses, expected_place(line));
    end
  endfunction

  // Read the access and idle ports of every slice at the falling edge, between the unit's updates
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_probe
    always @(negedge clk) begin
      slice_idle[s] = dut.g_slice[s].u_slice.idle === 1'b1;
      if (probing && dut.g_slice[s].u_slice.acc_valid === 1'b1) begin
        count_access(seen_accesses, place_key(s, int'(dut.g_slice[s].u_slice.acc_set),
                                              int'(dut.g_slice[s].u_slice.acc_tag)));
        slice_accesses[s]++;
      end
      if (probing && window_first >= 0 && !slice_idle[s]) occupied_cycles[s]++;
    end
  end

  // Sample the ports at the rising edge
  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      sample_request();
      sample_return();
      sample_l2();
    end
  end

  function automatic void report_progress();
    int slices;
    int sets;
    count_places(seen_accesses, slices, sets);
    $display("run %s: cycle %0d, %0d half-waves in %0d cycles, %0.2f bytes per cycle, %0d slices and %0d sets reached",
             test_name, cycle, half_waves_measured, window_last - window_first + 1,
             real'(window_bytes) / real'(window_last - window_first + 1), slices, sets);
  endfunction

  function automatic void sample_request();
    if (current_valid && current.measured && req_ready !== 1'b1) begin
      stall_cycles++;
      for (int slice = 0; slice < NUM_SLICES; slice++)
        if (slice_accesses[slice] > 0 && slice_idle[slice]) idle_in_stalls[slice]++;
    end
    if (!(current_valid && req_ready === 1'b1)) return;
    if (current.store) begin
      for (int lane = 0; lane < LANES; lane++)
        private_write_lane(half_address(lane_offset(current, lane), current.half), lane,
                           current.data[lane*WORD_BITS +: WORD_BITS]);
    end else begin
      load_busy[req_tag] = 1;
      load_expected[req_tag] = private_read(half_address(lane_offset(current, 0), current.half));
      loads_outstanding++;
    end
    if (current.measured) begin
      if (window_first < 0) begin
        window_first = cycle;
        l2_beats_first = l2_beats;
      end
      window_last = cycle;
      window_bytes += 4 * active_lanes(current);
      occupied_in_window = occupied_cycles;
      l2_beats_last = l2_beats;
      half_waves_measured++;
      if (half_waves_measured % PROGRESS_EVERY == 0) report_progress();
    end
    current_valid = 0;
  endfunction

  function automatic void sample_return();
    if (rsp_valid !== 1'b1) return;
    if (!load_busy[rsp_tag]) fail($sformatf("return with tag %0d, which has no load outstanding", rsp_tag));
    else if (rsp_lanes !== '1) fail($sformatf("return with tag %0d has lanes %04h", rsp_tag, rsp_lanes));
    else if (rsp_data !== load_expected[rsp_tag]) fail($sformatf("return with tag %0d carries the wrong data", rsp_tag));
    load_busy[rsp_tag] = 0;
    loads_outstanding--;
  endfunction

  function automatic void sample_l2();
    if (writeback_open && !(l2_req_valid === 1'b1 && l2_req_write === 1'b1 && l2_req_beat === 1'b1)) begin
      fail("write-back beat 1 is not in the cycle after beat 0");
      writeback_open = 0;
    end
    if (l2_req_valid !== 1'b1) return;
    credits_to_return++;
    l2_beats++;
    if (l2_req_write !== 1'b1) begin
      fail($sformatf("fill request for half-line 0x%06h, where every load hits a line stored shortly before",
                     l2_req_addr));
    end else if (l2_req_beat === 1'b0) begin
      writeback_open = 1;
      writeback_address = l2_req_addr;
      writeback_low = l2_req_data;
    end else if (writeback_open) begin
      if (l2_req_addr != writeback_address)
        fail($sformatf("write-back beat 1 to 0x%06h after beat 0 to 0x%06h", l2_req_addr, writeback_address));
      else if (!private_memory.exists(writeback_address))
        fail($sformatf("write-back of half-line 0x%06h, which no store has written", writeback_address));
      else if ({l2_req_data, writeback_low} !== private_memory[writeback_address])
        fail($sformatf("write-back of half-line 0x%06h differs from the stores", writeback_address));
      l2_write(writeback_address, {l2_req_data, writeback_low});
      writebacks++;
      writeback_open = 0;
    end
  endfunction

  // Drive requests and credits at the falling edge
  always @(negedge clk) begin
    l2_credit = 0;
    if (credits_to_return > 0) begin
      l2_credit = 1;
      credits_to_return--;
    end
    if (!current_valid && request_queue.size() > 0 && (request_queue[0].store || !load_busy[next_load_tag])) begin
      current = request_queue.pop_front();
      current_valid = 1;
      req_tag = current.store ? '0 : ID_BITS'(next_load_tag);
      if (!current.store) next_load_tag = (next_load_tag + 1) % TAGS;
    end
    req_valid = current_valid;
    req_store = current.store;
    req_half = current.half;
    req_active = current.active;
    req_offset = current.offsets;
    req_data = current.data;
  end

  // register port
  task automatic command(int code, string what);
    int waited = 0;
    @(negedge clk_csr);
    csr_req = 1;
    csr_write = 1;
    csr_addr = COMMAND;
    csr_wdata = 32'(code);
    do begin
      @(posedge clk_csr);
      waited++;
    end while (csr_ack !== 1'b1 && waited < 20000);
    if (csr_ack !== 1'b1) begin
      fail($sformatf("%s not acknowledged", what));
      end_run();
    end
    $display("run %s: %s acknowledged after %0d register cycles", test_name, what, waited);
    @(negedge clk_csr);
    csr_req = 0;
    @(posedge clk_csr);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(string what);
    int waited = 0;
    while (request_queue.size() != 0 || current_valid || loads_outstanding != 0 || writeback_open) begin
      @(posedge clk);
      if (++waited > 20000) begin
        fail($sformatf("%s: traffic did not drain", what));
        end_run();
      end
    end
    wait_cycles(40);
  endtask

  // The storm's waves on the lines of a stride: in every eight waves, three store waves to the
  // stream's next lines over victims with both halves dirty, and five load waves to lines stored
  // shortly before. Every access of the measured waves is counted where it arrives.
  task automatic run_stride_storm();
    string pattern = "LSLLSLSL";
    int stores = 0;
    int stores_before = load_distance + LOAD_CHOICES - 1;
    offset_t stored [$];
    int next_line = stores_before;
    longint window_cycles;
    real bytes_per_cycle;
    int seen_slices;
    int seen_sets;
    int expected_slices;
    int expected_sets;
    int mismatches = 0;

    // the stream
    for (int wave = 0; wave < 8; wave++)
      if (pattern[wave] == "S") stores++;
    for (int k = 0; k < stores_before + stores * GROUPS; k++) begin
      offset_t line = offset_t'(longint'(k) * longint'(stride));
      if (in_stream.exists(line)) begin
        fail($sformatf("a stride of %0d lines meets line 0x%05h again at k = %0d", stride, line, k));
        return;
      end
      stream.push_back(line);
      in_stream[line] = 1;
    end
    $display("run %s: %0d lines at a stride of %0d %s, from 0x%05h to 0x%05h", test_name, stream.size(), stride,
             line_word(stride), stream[0], stream[stream.size() - 1]);

    // Fill every way of every set with lines whose halves are both dirty
    for (int way = 0; way < WAYS; way++)
      for (int set = 0; set < SETS; set++)
        for (int slice = 0; slice < NUM_SLICES; slice++) push_wave(1, fresh_line(slice, set), 0);

    // Store the lines that the first load waves read
    for (int k = 0; k < stores_before; k++) begin
      push_wave(1, stream[k], 0);
      stored.push_back(stream[k]);
    end
    wait_idle("warm-up");
    $display("run %s: warm-up stored %0d lines, %0d write-backs", test_name, NUM_SLICES * SETS * WAYS + stores_before,
             writebacks);

    // A load wave reads one of the four lines stored load_distance to load_distance + 3 store
    // waves before. The default of 3 keeps loads off a line whose store wave may still hold its
    // slice: such a wave takes 13 cycles, and three store waves come every 16 cycles at the peak.
    probing = 1;
    for (int wave = 0; wave < 8 * GROUPS; wave++) begin
      if (pattern[wave % 8] == "S") begin
        push_wave(1, stream[next_line], 1);
        stored.push_back(stream[next_line]);
        next_line++;
      end else begin
        push_wave(0, stored[stored.size() - load_distance - random_range(0, LOAD_CHOICES - 1)], 1);
      end
    end
    wait_idle("stride storm");
    probing = 0;

    if (half_waves_measured == 0) begin
      fail("no half-wave of the measured waves was accepted");
      return;
    end

    // figures
    window_cycles = window_last - window_first + 1;
    bytes_per_cycle = real'(window_bytes) / real'(window_cycles);
    count_places(seen_accesses, seen_slices, seen_sets);
    count_places(expected_accesses, expected_slices, expected_sets);
    $display("run %s: %0d half-waves in %0d cycles at a stride of %0d %s, issuer stalled %0d cycles",
             test_name, half_waves_measured, window_cycles, stride, line_word(stride), stall_cycles);
    $display("run %s: L2 request beats in %0.1f%% of the window, %0d write-backs so far", test_name,
             100.0 * real'(l2_beats_last - l2_beats_first) / real'(window_cycles), writebacks);
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      int accesses = 0;
      bit sets_seen [int];
      foreach (seen_accesses[key])
        if (int'(key >> 32) / SETS == slice) begin
          accesses += seen_accesses[key];
          sets_seen[int'(key >> 32) % SETS] = 1;
        end
      $display("run %s: slice %0d received %0d accesses in %0d sets, not idle in %0.1f%% of the window and idle in %0d stall cycles",
               test_name, slice, accesses, sets_seen.num(),
               100.0 * real'(occupied_in_window[slice]) / real'(window_cycles), idle_in_stalls[slice]);
    end
    $display("run %s: reached %0d of %0d slices and %0d of %0d sets, the map of %0d slices gives %0d and %0d",
             test_name, seen_slices, NUM_SLICES, seen_sets, NUM_SLICES * SETS, expect_slices, expected_slices,
             expected_sets);
    $display("FIGURE stride_bytes_per_cycle %0.2f", bytes_per_cycle);
    $display("FIGURE stride_slices %0d", seen_slices);
    $display("FIGURE stride_sets %0d", seen_sets);
    $display("run %s: %0.2f bytes per cycle at a stride of %0d %s, %0.1f%% of the peak of %0.0f", test_name,
             bytes_per_cycle, stride, line_word(stride), 100.0 * bytes_per_cycle / PEAK_BYTES_PER_CYCLE,
             PEAK_BYTES_PER_CYCLE);
    if (stride == R24_STRIDE)
      $display("run %s: measured %0.2f bytes per cycle on %0d slices and %0d sets, against about %0.0f on %0d and %0d in design review finding R24",
               test_name, bytes_per_cycle, seen_slices, seen_sets, R24_BYTES_PER_CYCLE, R24_SLICES, R24_SETS);

    // Check every line's accesses against the map
    foreach (expected_accesses[key]) begin
      int seen = seen_accesses.exists(key) ? seen_accesses[key] : 0;
      if (seen != expected_accesses[key]) begin
        mismatches++;
        fail($sformatf("slice %0d set %0d tag 0x%04h received %0d accesses, the map gives %0d", int'(key >> 32) / SETS,
                       int'(key >> 32) % SETS, int'(key[31:0]), seen, expected_accesses[key]));
      end
    end
    foreach (seen_accesses[key])
      if (!expected_accesses.exists(key)) begin
        mismatches++;
        fail($sformatf("slice %0d set %0d tag 0x%04h received %0d accesses, which the map gives no workload line",
                       int'(key >> 32) / SETS, int'(key >> 32) % SETS, int'(key[31:0]), seen_accesses[key]));
      end
    if (seen_slices != expected_slices || seen_sets != expected_sets)
      fail($sformatf("reached %0d slices and %0d sets, the map gives %0d and %0d", seen_slices, seen_sets,
                     expected_slices, expected_sets));
    if (mismatches == 0)
      $display("run %s: every access of %0d lines reached the slice and set that the map gives", test_name,
               expected_accesses.num());
  endtask

  initial begin
    seed_random(11);
    foreach (occupied_cycles[slice]) begin
      occupied_cycles[slice] = 0;
      slice_accesses[slice] = 0;
      idle_in_stalls[slice] = 0;
    end
    private_discard();
    repeat (8) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1;
    @(posedge clk_csr);
    #0.7;
    rst_csr_n = 1;

    // L2 announces its credits after the port's reset has released
    wait_cycles(4);
    credits_to_return = l2_credits;
    $display("run %s: %0d slices, stride of %0d %s, loads %0d store waves back, %0d L2 credits", test_name, NUM_SLICES,
             stride, line_word(stride), load_distance, l2_credits);
    command(POWER_UP, "power-up");

    case (test_name)
      "stride_storm": run_stride_storm();
      default: fail($sformatf("no run named %s", test_name));
    endcase

    command(POWER_DOWN, "final power-down");
    wait_cycles(4);
    foreach (private_memory[address])
      if (l2_read(address) !== private_memory[address])
        fail($sformatf("half-line 0x%06h not written back by the power-down", address));
    $display("run %s: %0d write-backs checked", test_name, writebacks);
    end_run();
  end

endmodule
