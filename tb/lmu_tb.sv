// Tolosa-LMU top-level testbench

module lmu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lmu_pkg::*;
  import lmu_ref_pkg::*;

  localparam logic [7:0] COMMAND = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] BIST_RESULT = 8'h08;

  localparam int STATE_OFF = 0;
  localparam int STATE_ON = 1;
  localparam int STATE_BUSY = 2;

  localparam int POWER_UP = 1;
  localparam int POWER_DOWN = 2;
  localparam int RUN_BIST = 3;

  // Register port limits in clk_csr cycles
  localparam int READ_LIMIT = 16;
  localparam int ILLEGAL_LIMIT = 16;
  localparam int COMMAND_LIMIT = 20000;

  // March C- makes ten operations on each word of every SRAM, one SRAM at a time.
  localparam int BIST_CYCLES = 10 * SRAM_WORDS * SRAMS;
  localparam int BIST_OVERHEAD_LIMIT = 240;

  // Delay from a register edge to a rst_csr_n assertion that no clk edge may sample in between
  localparam real CSR_CUT_DELAY_NS = 0.002;

  // ports
  logic clk = 0;
  logic rst_n = 1;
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
  logic l2_fill_valid = 0;
  logic l2_fill_beat = 0;
  logic [L2_ADDR_BITS-1:0] l2_fill_addr = '0;
  logic [BEAT_BITS-1:0] l2_fill_data = '0;
  logic clk_csr = 0;
  logic rst_csr_n = 1;
  logic csr_req = 0;
  logic csr_write = 0;
  logic [CSR_ADDR_BITS-1:0] csr_addr = '0;
  logic [CSR_DATA_BITS-1:0] csr_wdata = '0;
  wire csr_ack;
  wire [CSR_DATA_BITS-1:0] csr_rdata;
  logic nbr_in_valid = 0;
  logic [HALF_LINE_BITS-1:0] nbr_in_data = '0;
  wire nbr_out_valid;
  wire [HALF_LINE_BITS-1:0] nbr_out_data;
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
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
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_beat(l2_fill_beat),
    .l2_fill_addr(l2_fill_addr),
    .l2_fill_data(l2_fill_data),
    .clk_csr(clk_csr),
    .rst_csr_n(rst_csr_n),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .nbr_in_valid(nbr_in_valid),
    .nbr_in_data(nbr_in_data),
    .nbr_out_valid(nbr_out_valid),
    .nbr_out_data(nbr_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  real period_ns = 0.943;
  string test_name = "random";
  int unsigned seed = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
  end

  // clocks
  initial begin
    #0.1;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The register clock starts 1.37 ns in, so its edges drift against clk.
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
    $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    errors++;
    if (errors >= 20) end_run();
  endfunction

  // watchdog
  real watchdog_ns = 60000.0;

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    end_run();
  end

  // core reset state seen at the rising edge
  int reset_edges = 0;
  int release_edges = 0;
  int core_resets = 0;
  bit checks_armed = 0;
  bit unit_off = 1;
  event cycle_done;

  // request driver state
  request_t request_queue [$];
  request_t current;
  bit current_valid = 0;
  logic [ID_BITS-1:0] current_tag = '0;
  int tag_pointer = 0;
  longint mark_cycle [256];
  longint requests_accepted = 0;
  longint ready_low_until = 0;
  longint loads_completed = 0;
  longint last_latency = 0;
  longint window_first = -1;
  longint window_last = -1;
  longint window_bytes = 0;
  real window_start_ns = 0.0;
  real window_end_ns = 0.0;

  // traffic settings
  bit traffic_random = 0;
  int load_percent = 55;
  int idle_percent = 40;
  offset_t pool [$];
  int fresh_tag = 1;

  // L2 model state
  typedef struct {
    bit write;
    half_address_t address;
    half_line_t line;
    longint arrived;
  } l2_entry_t;

  typedef struct {
    half_address_t address;
    half_line_t line;
    longint ready;
    bit next_beat;
  } fill_entry_t;

  l2_entry_t l2_queue [$];
  fill_entry_t fill_list [$];
  int l2_buffer_used = 0;
  int l2_initial_credits = 8;
  int l2_process_percent = 100;
  int fill_latency_min = 4;
  int fill_latency_max = 16;
  bit fill_interleave = 0;
  bit l2_reset_noise = 0;
  int stray_fill_percent = 0;
  int announce_delay = 4;
  int credits_available = 0;
  int credit_pending = 0;
  bit credit_hold = 0;
  bit credit_owed = 0;
  bit writeback_open = 0;
  half_address_t writeback_address = '0;
  logic [BEAT_BITS-1:0] writeback_low = '0;
  longint writebacks = 0;
  longint fills = 0;
  longint writeback_seen_at = -1;
  bit ready_seen = 0;
  longint closed_at = 0;
  longint closed_beat = 0;
  longint reopened_at = 0;
  longint reopened_beat = 0;
  bit turn_watch = 0;
  int turn_last_write = -1;
  int turn_fills_left = 0;
  int turn_writebacks_left = 0;
  bit fill_stray = 0;

  // neighbor state
  int neighbor_mode = 0;
  logic neighbor_valid_history [2];
  logic [HALF_LINE_BITS-1:0] neighbor_data_history [2];
  int neighbor_samples = 0;
  longint neighbor_beats = 0;
  logic [HALF_LINE_BITS-1:0] neighbor_last = '0;

  half_address_t changed_lines [$];

  // register port state
  bit csr_busy = 0;
  bit csr_abandon = 0;
  bit csr_checks_armed = 0;
  real clk_edge_ns = 0.0;

  // Register edges counted by a command write that rst_csr_n cuts, and the edge after which it falls
  int csr_cut_edge = 0;
  int csr_cut_count = 0;

  // address helpers

  function automatic offset_t fresh_line(int slice, int set);
    offset_t offset;
    do begin
      offset = rebuild(slice, set, fresh_tag, NUM_SLICES);
      fresh_tag++;
    end while (slice_of(offset, NUM_SLICES) != slice);
    return offset;
  endfunction

  function automatic request_t make_request(bit store, bit half, logic [LANES-1:0] active, offset_t offset);
    request_t request = '0;
    request.store = store;
    request.half = half;
    request.active = active;
    for (int lane = 0; lane < LANES; lane++) begin
      request.offsets[lane*OFFSET_BITS +: OFFSET_BITS] = offset;
      request.data[lane*WORD_BITS +: WORD_BITS] = next_random();
    end
    return request;
  endfunction

  function automatic void push(request_t request);
    request_queue.push_back(request);
  endfunction

  function automatic void push_wave(bit store, offset_t offset);
    push(make_request(store, 0, '1, offset));
    push(make_request(store, 1, '1, offset));
  endfunction

  // random traffic

  function automatic void build_pool();
    pool.delete();

    // Crowd four sets with seven lines each, more than their four ways.
    for (int group = 0; group < 4; group++) begin
      int slice = random_range(0, NUM_SLICES - 1);
      int set = random_range(0, SETS - 1);
      for (int line = 0; line < 7; line++) pool.push_back(fresh_line(slice, set));
    end

    // power-of-two strides
    for (int group = 0; group < 3; group++) begin
      int power = random_range(7, 16);
      offset_t base = offset_t'(next_random());
      for (int step = 0; step < 6; step++) pool.push_back(base + offset_t'(step << power));
    end

    // scattered lines
    for (int line = 0; line < 12; line++) pool.push_back(offset_t'(next_random()));
  endfunction

  function automatic offset_t pool_line();
    return pool[random_range(0, pool.size() - 1)];
  endfunction

  function automatic request_t random_request();
    request_t request = '0;
    int pick;
    int groups;
    offset_t lines [4];

    request.store = !chance(load_percent);
    request.half = next_random() % 2;

    pick = random_range(0, 99);
    if (pick < 6) request.active = '0;
    else if (pick < 50) request.active = '1;
    else request.active = LANES'(next_random());

    pick = random_range(0, 99);
    if (pick < 55) groups = 1;
    else if (pick < 75) groups = 2;
    else if (pick < 92) groups = 4;
    else groups = LANES;
    for (int group = 0; group < 4; group++) lines[group] = pool_line();

    for (int lane = 0; lane < LANES; lane++) begin
      offset_t offset = (groups == LANES) ? pool_line() : lines[random_range(0, groups - 1)];
      request.offsets[lane*OFFSET_BITS +: OFFSET_BITS] = offset;
      request.data[lane*WORD_BITS +: WORD_BITS] = next_random();
    end

    request.idle = chance(idle_percent) ? 8'(random_range(1, 4)) : 8'd0;
    return request;
  endfunction

  // sample at the rising edge

  function automatic void l2_drop();
    l2_queue.delete();
    fill_list.delete();
    l2_buffer_used = 0;
    credits_available = 0;
    credit_pending = 0;
    writeback_open = 0;
    credit_owed = 0;
  endfunction

  function automatic void l2_reset();
    l2_drop();
    announce_delay = random_range(4, 7);
  endfunction

  function automatic void track_reset();
    if (rst_n !== 1'b1) begin
      reset_edges++;
      release_edges = 0;
      if (reset_edges == 1) begin
        private_discard();
        loads_clear();
        l2_reset();
        unit_off = 1;
      end
      if (reset_edges == 3) checks_armed = 1;
    end else begin
      reset_edges = 0;
      release_edges++;
    end
  endfunction

  // Drop the loads, the L2 link and the power state at the assertion itself, since a pulse between two edges reaches
  // no edge of the bench yet resets the unit.
  always @(negedge rst_n) begin
    private_discard();
    loads_drop();
    l2_drop();
    l2_credit = 0;
    l2_fill_valid = 0;
    fill_stray = 0;
    release_edges = 0;
    unit_off = 1;
    core_resets++;
  end

  function automatic void check_known();
    if (!checks_armed) return;
    if ($isunknown({req_ready, rsp_valid, l2_req_valid, nbr_out_valid, scan_out}))
      fail($sformatf("unknown output: req_ready %b, rsp_valid %b, l2_req_valid %b, nbr_out_valid %b, scan_out %b",
                     req_ready, rsp_valid, l2_req_valid, nbr_out_valid, scan_out));
    if (rsp_valid === 1'b1 && $isunknown({rsp_tag, rsp_lanes, rsp_data}))
      fail("rsp_tag, rsp_lanes or rsp_data unknown while rsp_valid");
    if (l2_req_valid === 1'b1 && $isunknown({l2_req_write, l2_req_beat, l2_req_addr, l2_req_data}))
      fail("an l2_req field unknown while l2_req_valid");
    if (nbr_out_valid === 1'b1 && $isunknown(nbr_out_data))
      fail("nbr_out_data unknown while nbr_out_valid");
  endfunction

  // The neighbor stages hold no reset, so a beat is due two edges later whatever rst_n does.
  function automatic void check_neighbor();
    if (neighbor_samples >= 2) begin
      if (nbr_out_valid !== neighbor_valid_history[1])
        fail($sformatf("nbr_out_valid is %b, two cycles after nbr_in_valid %b", nbr_out_valid,
                       neighbor_valid_history[1]));
      else if (neighbor_valid_history[1] && nbr_out_data !== neighbor_data_history[1])
        fail("nbr_out_data differs from nbr_in_data two cycles before");
      else if (!neighbor_valid_history[1] && neighbor_beats > 0 && nbr_out_data !== neighbor_last)
        fail("nbr_out_data changed while nbr_out_valid is low");
      if (neighbor_valid_history[1]) begin
        neighbor_beats++;
        neighbor_last = neighbor_data_history[1];
      end
    end
    neighbor_valid_history[1] = neighbor_valid_history[0];
    neighbor_data_history[1] = neighbor_data_history[0];
    neighbor_valid_history[0] = nbr_in_valid;
    neighbor_data_history[0] = nbr_in_data;
    neighbor_samples++;
  endfunction

  function automatic void check_request();
    if (checks_armed && reset_edges > 0 && req_ready === 1'b1) fail("req_ready high while rst_n is asserted");
    else if (checks_armed && unit_off && req_ready === 1'b1) fail("req_ready high while the unit is off");
    if (cycle <= ready_low_until && req_ready === 1'b1)
      fail("req_ready high before the groups of the last request have issued");
    if (!(req_valid && req_ready === 1'b1)) return;
    if (reset_edges > 0 || unit_off) return;

    begin
      logic [LANES-1:0] groups [LANES];
      ready_low_until = cycle + lane_groups(current, groups) - 1;
    end

    if (current.store) apply_store(current);
    else if (current.active != 0) load_accept(int'(current_tag), current, cycle);
    requests_accepted++;
    if (current.mark != 0) mark_cycle[current.mark] = cycle;
    if (current.measured) begin
      if (window_first < 0) begin
        window_first = cycle;
        window_start_ns = $realtime;
      end
      window_last = cycle;
      window_end_ns = $realtime;
      window_bytes += 4 * active_lanes(current);
    end
    current_valid = 0;
  endfunction

  // Take every beat at an edge with rst_n high, as a core built to the interface does.
  function automatic void check_return();
    string message;
    bit complete;
    if (rsp_valid !== 1'b1 || reset_edges > 0) return;
    if (load_dropped[rsp_tag]) begin
      fail($sformatf("return with tag %0d at an edge with rst_n high, of a load that a core reset dropped", rsp_tag));
      return;
    end
    if (checks_armed && unit_off) begin
      fail("rsp_valid while the unit is off");
      return;
    end
    message = load_return(int'(rsp_tag), rsp_lanes, rsp_data, complete);
    if (message != "") begin
      fail(message);
      return;
    end
    if (complete) begin
      loads_completed++;
      last_latency = cycle - 1 - load_accepted_at[rsp_tag];
    end
  endfunction

  // While fill requests and write-backs both wait, they must take turns.
  function automatic void check_turn(bit write);
    string kind = "fill request";
    string other = "write-backs";
    int others_left = turn_writebacks_left;
    if (!turn_watch) return;
    if (write) begin
      kind = "write-back";
      other = "fill requests";
      others_left = turn_fills_left;
    end
    if (turn_last_write == int'(write) && others_left > 0)
      fail($sformatf("%s started twice in a row while %0d %s waited", kind, others_left, other));
    if (write) turn_writebacks_left--;
    else turn_fills_left--;
    turn_last_write = write;
    if (turn_writebacks_left <= 0 && turn_fills_left <= 0) turn_watch = 0;
  endfunction

  function automatic void l2_receive();
    if (writeback_open && !(l2_req_valid === 1'b1 && l2_req_write === 1'b1 && l2_req_beat === 1'b1)) begin
      fail($sformatf("write-back of 0x%06h: beat 1 is not in the cycle after beat 0", writeback_address));
      writeback_open = 0;
    end
    if (l2_req_valid !== 1'b1) return;

    if (credits_available == 0) fail("L2 request beat sent with no credit");
    else credits_available--;
    l2_buffer_used++;
    if (l2_buffer_used > l2_initial_credits)
      fail($sformatf("L2 request beyond its buffer space: %0d requests in a buffer of %0d", l2_buffer_used,
                     l2_initial_credits));

    if (l2_req_write && !l2_req_beat) begin
      if (credits_available < 1) fail("write-back started with fewer than two credits");
      if (!private_memory.exists(l2_req_addr))
        fail($sformatf("write-back of half-line 0x%06h, which no store has written", l2_req_addr));
      check_turn(1);
      writeback_open = 1;
      writeback_address = l2_req_addr;
      writeback_low = l2_req_data;
      writeback_seen_at = cycle;
    end else if (l2_req_write) begin
      if (!writeback_open) begin
        fail("write-back beat 1 with no beat 0 before it");
      end else if (l2_req_addr != writeback_address) begin
        fail($sformatf("write-back beat 1 to 0x%06h after beat 0 to 0x%06h", l2_req_addr, writeback_address));
      end else begin
        l2_write(writeback_address, {l2_req_data, writeback_low});
        l2_queue.push_back('{1, writeback_address, '0, cycle});
        writebacks++;
      end
      writeback_open = 0;
    end else begin
      if (l2_req_beat) fail("fill request with l2_req_beat high");
      check_turn(0);
      l2_queue.push_back('{0, l2_req_addr, l2_read(l2_req_addr), cycle});
      fills++;
    end
  endfunction

  function automatic void l2_process();
    l2_entry_t entry;
    if (l2_queue.size() == 0 || l2_queue[0].arrived >= cycle || !chance(l2_process_percent)) return;
    entry = l2_queue.pop_front();
    if (entry.write) begin
      l2_buffer_used -= 2;
      credit_pending += 2;
    end else begin
      l2_buffer_used -= 1;
      fill_list.push_back('{entry.address, entry.line, cycle + random_range(fill_latency_min, fill_latency_max), 0});
      credit_pending += 1;
    end
  endfunction

  function automatic void sample_l2();
    if (rst_n !== 1'b1) begin
      l2_reset();
      return;
    end
    if (checks_armed && unit_off && l2_req_valid === 1'b1) fail("l2_req_valid while the unit is off");
    if (release_edges == announce_delay) begin
      if (credit_hold) credit_owed = 1;
      else credit_pending += l2_initial_credits;
    end
    if (l2_credit) credits_available++;
    l2_receive();
    l2_process();
  endfunction

  // Keep the last beat of each long closing of req_ready, on L2 or the return port, for timing a BIST.
  function automatic void track_closing();
    if (req_ready !== 1'b1) begin
      if (ready_seen) begin
        closed_at = cycle;
        closed_beat = cycle;
      end
      if (l2_req_valid === 1'b1 || rsp_valid === 1'b1 || (l2_fill_valid && !fill_stray)) closed_beat = cycle;
    end else if (!ready_seen && cycle - closed_at > 1000) begin
      reopened_at = cycle;
      reopened_beat = closed_beat;
    end
    ready_seen = req_ready === 1'b1;
  endfunction

  always @(posedge clk) begin
    cycle++;
    clk_edge_ns = $realtime;
    track_reset();
    check_known();
    check_neighbor();
    check_request();
    check_return();
    sample_l2();
    track_closing();
    -> cycle_done;
  end

  // drive at the falling edge

  function automatic bit take_tag(request_t request);
    if (request.store) begin
      current_tag = ID_BITS'(next_random());
      return 1;
    end
    for (int step = 0; step < TAGS; step++) begin
      int tag = (tag_pointer + step) % TAGS;
      if (!load_busy[tag]) begin
        current_tag = ID_BITS'(tag);
        tag_pointer = tag + 1;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void drive_request();
    if (!current_valid && request_queue.size() == 0 && traffic_random)
      for (int count = 0; count < 8; count++) push(random_request());

    // Withdraw a waiting request now and then, which the port allows.
    if (current_valid && traffic_random && chance(2)) begin
      request_queue.push_front(current);
      current_valid = 0;
    end else if (!current_valid && request_queue.size() > 0) begin
      request_t next = request_queue[0];
      if (next.idle > 0) begin
        next.idle--;
        request_queue[0] = next;
      end else if (take_tag(next)) begin
        current = request_queue.pop_front();
        current_valid = 1;
      end
    end
    req_valid = current_valid;
    if (current_valid) begin
      req_store = current.store;
      req_half = current.half;
      req_tag = current_tag;
      req_active = current.active;
      req_offset = current.offsets;
      req_data = current.data;
    end else if (traffic_random) begin
      request_t noise = random_request();
      req_store = noise.store;
      req_half = noise.half;
      req_tag = ID_BITS'(next_random());
      req_active = noise.active;
      req_offset = noise.offsets;
      req_data = noise.data;
    end
  endfunction

  function automatic bit fill_expected(half_address_t address);
    foreach (fill_list[index]) if (fill_list[index].address == address) return 1;
    foreach (l2_queue[index]) if (l2_queue[index].address == address) return 1;
    return 0;
  endfunction

  function automatic void random_fill_beat();
    l2_fill_valid = 1;
    fill_stray = 1;
    l2_fill_beat = next_random() % 2;
    l2_fill_addr = half_address_t'(next_random());
    for (int word = 0; word < 8; word++) l2_fill_data[word*WORD_BITS +: WORD_BITS] = next_random();
  endfunction

  function automatic void drive_l2();
    int pick = -1;
    l2_credit = 0;
    l2_fill_valid = 0;
    fill_stray = 0;

    // The port must ignore credits and fill beats while its reset is asserted.
    if (rst_n !== 1'b1) begin
      if (l2_reset_noise) begin
        l2_credit = 1;
        random_fill_beat();
      end
      return;
    end

    if (credit_pending > 0) begin
      l2_credit = 1;
      credit_pending--;
    end

    // Finish a started fill first unless beats of different fills may interleave.
    foreach (fill_list[index]) begin
      if (fill_list[index].ready <= cycle && pick < 0) pick = index;
      if (!fill_interleave && fill_list[index].next_beat && fill_list[index].ready <= cycle) begin
        pick = index;
        break;
      end
    end
    // A beat whose address matches no outstanding fill must be dropped.
    if (pick < 0) begin
      if (chance(stray_fill_percent)) begin
        random_fill_beat();
        if (fill_expected(l2_fill_addr)) l2_fill_valid = 0;
      end
      return;
    end

    l2_fill_valid = 1;
    l2_fill_beat = fill_list[pick].next_beat;
    l2_fill_addr = fill_list[pick].address;
    l2_fill_data = fill_list[pick].line[fill_list[pick].next_beat*BEAT_BITS +: BEAT_BITS];
    if (fill_list[pick].next_beat) begin
      fill_list.delete(pick);
    end else begin
      fill_list[pick].next_beat = 1;
      fill_list[pick].ready = cycle + (fill_interleave ? random_range(1, 3) : 1);
    end
  endfunction

  function automatic void drive_neighbor();
    case (neighbor_mode)
      1: nbr_in_valid = chance(50);
      2: nbr_in_valid = 1;
      default: nbr_in_valid = 0;
    endcase
    if (nbr_in_valid)
      for (int word = 0; word < LANES; word++) nbr_in_data[word*WORD_BITS +: WORD_BITS] = next_random();
  endfunction

  always @(negedge clk) begin
    drive_request();
    drive_l2();
    drive_neighbor();
  end

  // register port monitor
  always @(posedge clk_csr) begin
    if (rst_csr_n !== 1'b1) begin
      if (csr_ack === 1'b1) fail("csr_ack while rst_csr_n is asserted");
    end else if (csr_checks_armed) begin
      if ($isunknown(csr_ack)) fail("csr_ack unknown");
      else if (csr_ack && !csr_req) fail("csr_ack with no request pending");
      else if (csr_ack && $isunknown(csr_rdata)) fail("csr_rdata unknown while csr_ack");
    end
  end

  // waiting

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_idle(string what, int limit = 20000);
    int waited = 0;
    while (request_queue.size() != 0 || current_valid || loads_outstanding != 0) begin
      @(cycle_done);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: traffic did not drain in %0d cycles (%0d queued, %0d loads outstanding)", what, limit,
                       request_queue.size(), loads_outstanding));
        end_run();
      end
    end
  endtask

  // register port driver

  // The result is 1 when acknowledged, 0 on a time-out and -1 when rst_csr_n ended the access.
  task automatic csr_access(input bit write, input logic [7:0] address, input logic [31:0] wdata, input int limit,
                            output logic [31:0] rdata, output int result, output int waited);
    int count = 0;
    csr_busy = 1;
    result = 0;
    rdata = '0;
    @(negedge clk_csr);
    csr_req = 1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = wdata;
    while (count < limit) begin
      @(posedge clk_csr);
      count++;
      if (csr_abandon) begin
        result = -1;
        break;
      end
      if (csr_ack === 1'b1) begin
        rdata = csr_rdata;
        result = 1;
        break;
      end
    end
    waited = count;
    if (result >= 0) begin
      @(negedge clk_csr);
      csr_req = 0;
      @(posedge clk_csr);
    end
    csr_busy = 0;
  endtask

  function automatic void check_status(logic [31:0] value, int state, bit error, bit aborted, string what);
    logic [31:0] expected = {16'b0, 8'(NUM_SLICES), 4'b0, aborted, error, 2'(state)};
    if (value !== expected)
      fail($sformatf("%s: STATUS %08h, expected %08h (state %0d, error %0d, aborted %0d)", what, value, expected,
                     state, error, aborted));
  endfunction

  // Time the test from the later of the request and the last beat that the drain and flush moved, to req_ready.
  function automatic void check_bist_length(longint raised);
    longint start = (reopened_beat > raised) ? reopened_beat : raised;
    longint length = reopened_at - start;
    if (reopened_at <= raised) begin
      fail("BIST acknowledged with no closing of req_ready as long as March C-");
      return;
    end
    $display("run %s: req_ready open %0d clk cycles after the flush, March C- takes %0d", test_name, length, BIST_CYCLES);
    if (length < BIST_CYCLES)
      fail($sformatf("BIST over in %0d clk cycles, fewer than March C- needs", length));
    else if (length > BIST_CYCLES + BIST_OVERHEAD_LIMIT)
      fail($sformatf("BIST over in %0d clk cycles, more than %0d", length, BIST_CYCLES + BIST_OVERHEAD_LIMIT));
  endfunction

  task automatic command(int code, int state, bit error, bit aborted, string what);
    logic [31:0] rdata;
    int result;
    int waited;
    longint raised = cycle;
    if ((code & 3) == POWER_UP && state == STATE_ON && !error) unit_off = 0;
    csr_access(1, COMMAND, 32'(code), COMMAND_LIMIT, rdata, result, waited);
    if (result < 0) begin
      $display("run %s: %s abandoned by rst_csr_n after %0d register cycles", test_name, what, waited);
      return;
    end
    if (result != 1) begin
      fail($sformatf("%s: COMMAND %0d not acknowledged in %0d register cycles", what, code, COMMAND_LIMIT));
      end_run();
    end
    $display("run %s: %s acknowledged after %0d register cycles, STATUS %08h", test_name, what, waited, rdata);
    check_status(rdata, state, error, aborted, what);
    if ((error && !aborted || (code & 3) == 0) && waited > ILLEGAL_LIMIT)
      fail($sformatf("%s: illegal command took %0d register cycles", what, waited));
    if (state == STATE_OFF) unit_off = 1;
    if ((code & 3) == RUN_BIST && !error) check_bist_length(raised);
  endtask

  task automatic read_register(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] rdata;
    int result;
    int waited;
    csr_access(0, address, 32'(next_random()), READ_LIMIT, rdata, result, waited);
    if (result != 1) begin
      fail($sformatf("%s: read of 0x%02h not acknowledged in %0d register cycles", what, address, READ_LIMIT));
      end_run();
    end
    if (rdata !== expected) fail($sformatf("%s: read of 0x%02h gave %08h, expected %08h", what, address, rdata, expected));
  endtask

  // Poll STATUS while the core is busy with a command whose acknowledge was lost.
  task automatic wait_state(int state, bit error, string what);
    logic [31:0] rdata;
    int result;
    int waited;
    for (int reads = 0; reads < 5000; reads++) begin
      csr_access(0, STATUS, '0, READ_LIMIT, rdata, result, waited);
      if (result != 1) begin
        fail($sformatf("%s: STATUS read not acknowledged", what));
        end_run();
      end
      if (rdata[1:0] != STATE_BUSY) begin
        check_status(rdata, state, error, 0, what);
        if (state == STATE_OFF) unit_off = 1;
        $display("run %s: %s, STATUS %08h after %0d reads", test_name, what, rdata, reads + 1);
        return;
      end
      check_status(rdata, STATE_BUSY, error, 0, what);
    end
    fail($sformatf("%s: STATUS still busy", what));
    end_run();
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] value, string what);
    logic [31:0] rdata;
    int result;
    int waited;
    csr_access(1, address, value, READ_LIMIT, rdata, result, waited);
    if (result != 1) begin
      fail($sformatf("%s: write of 0x%02h not acknowledged in %0d register cycles", what, address, READ_LIMIT));
      end_run();
    end
  endtask

  function automatic logic [31:0] status_word(int state, bit error, bit aborted);
    return {16'b0, 8'(NUM_SLICES), 4'b0, aborted, error, 2'(state)};
  endfunction

  // resets

  // Assert rst_n between edges and release it just after a rising edge, so the next cycle is the first after reset.
  task automatic pulse_core_reset(int cycles);
    @(negedge clk);
    #(period_ns * 0.2);
    rst_n = 0;
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.1);
    rst_n = 1;
    $display("run %s: rst_n pulsed for %0d cycles, released at cycle %0d", test_name, cycles, cycle);
  endtask

  // Drop the pending register access with rst_csr_n, as the user's own logic in that domain would.
  task automatic pulse_csr_reset(int cycles);
    @(negedge clk_csr);
    #1.0;
    rst_csr_n = 0;
    csr_abandon = 1;
    csr_req = 0;
    wait (!csr_busy);
    repeat (cycles) @(posedge clk_csr);
    #0.5;
    rst_csr_n = 1;
    csr_abandon = 0;
    $display("run %s: rst_csr_n pulsed for %0d register cycles", test_name, cycles);
  endtask

  // phases shared by the runs

  // Both resets fall after time zero, so their synchronizers see an asserting edge from any start state.
  task automatic start_run();
    seed_random(seed);
    loads_clear();
    l2_reset();
    rst_n = 0;
    rst_csr_n = 0;
    repeat (8) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1;
    @(posedge clk_csr);
    #0.7;
    rst_csr_n = 1;
    csr_checks_armed = 1;
    $display("run %s: seed %0d, %0d slices, clock period %0.3f ns", test_name, seed, NUM_SLICES, period_ns);
    command(POWER_UP, STATE_ON, 0, 0, "power-up");
  endtask

  task automatic check_flush(string what);
    int failures = check_flushed();
    if (loads_outstanding != 0) fail($sformatf("%s: %0d loads still outstanding", what, loads_outstanding));
    if (fill_list.size() != 0 || writeback_open) fail($sformatf("%s: L2 requests still outstanding", what));
    if (failures != 0) fail($sformatf("%s: %0d half-lines differ from L2", what, failures));
    else $display("run %s: %s left %0d stored half-lines in L2", test_name, what, private_memory.num());
  endtask

  task automatic finish_run();
    traffic_random = 0;
    wait_idle("end of run");
    command(POWER_DOWN, STATE_OFF, 0, 0, "final power-down");
    check_flush("final power-down");
    wait_cycles(4);
    $display("run %s: %0d requests accepted, %0d loads checked, %0d write-backs, %0d fills, %0d neighbor beats",
             test_name, requests_accepted, loads_completed, writebacks, fills, neighbor_beats);
    end_run();
  endtask

  task automatic run_traffic(int requests, string what);
    longint target = requests_accepted + requests;
    longint started = cycle;
    traffic_random = 1;
    while (requests_accepted < target) begin
      @(cycle_done);
      if (cycle - started > 40 * requests + 2000) begin
        fail($sformatf("%s: %0d of %0d requests accepted", what, requests_accepted - (target - requests), requests));
        end_run();
      end
    end
    $display("run %s: %s, %0d requests in %0d cycles", test_name, what, requests, cycle - started);
  endtask

  task automatic status_reader(int reads);
    for (int count = 0; count < reads; count++) begin
      wait_cycles(random_range(60, 200));
      read_register(STATUS, status_word(STATE_ON, 0, 0), "status during traffic");
    end
  endtask

  // runs

  task automatic run_storm();
    int next_set [NUM_SLICES];
    offset_t recent [NUM_SLICES][4];
    int recent_count [NUM_SLICES];
    string pattern = "LSLLSLSL";
    int groups = 48;
    real bytes_per_cycle;

    start_run();
    foreach (next_set[slice]) begin
      next_set[slice] = 0;
      recent_count[slice] = 0;
    end

    // Fill every way of every set with lines whose halves are both dirty.
    for (int wave = 0; wave < NUM_SLICES * SETS * WAYS; wave++) begin
      int slice = wave % NUM_SLICES;
      offset_t line = fresh_line(slice, next_set[slice]);
      next_set[slice] = (next_set[slice] + 1) % SETS;
      push_wave(1, line);
      recent[slice][recent_count[slice] % 4] = line;
      recent_count[slice]++;
    end
    wait_idle("storm warm-up");
    $display("run storm: warm-up stored %0d lines", NUM_SLICES * SETS * WAYS);

    // Five load waves to lines stored shortly before, three store waves over dirty victims, in every group of eight.
    for (int wave = 0; wave < groups * 8; wave++) begin
      int slice = wave % NUM_SLICES;
      request_t low;
      request_t high;
      if (pattern[wave % 8] == "S") begin
        offset_t line = fresh_line(slice, next_set[slice]);
        next_set[slice] = (next_set[slice] + 1) % SETS;
        low = make_request(1, 0, '1, line);
        high = make_request(1, 1, '1, line);
        recent[slice][recent_count[slice] % 4] = line;
        recent_count[slice]++;
      end else begin
        offset_t line = recent[slice][random_range(0, 3)];
        low = make_request(0, 0, '1, line);
        high = make_request(0, 1, '1, line);
      end
      low.measured = 1;
      high.measured = 1;
      push(low);
      push(high);
    end
    wait_idle("storm");

    bytes_per_cycle = real'(window_bytes) / real'(window_last - window_first + 1);
    $display("run storm: %0d bytes accepted in %0d cycles, %0d write-backs so far", window_bytes,
             window_last - window_first + 1, writebacks);
    $display("FIGURE bytes_per_cycle %0.2f", bytes_per_cycle);
    $display("FIGURE storm_start_ns %0.1f", window_start_ns);
    $display("FIGURE storm_end_ns %0.1f", window_end_ns);
    finish_run();
  endtask

  task automatic run_load_hit();
    offset_t lines [NUM_SLICES];
    longint worst = 0;

    start_run();
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      lines[slice] = fresh_line(slice, random_range(0, SETS - 1));
      push(make_request(1, 0, '1, lines[slice]));
    end
    wait_idle("load_hit stores");
    wait_cycles(20);

    // Send one load at a time into an idle unit.
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      request_t load = make_request(0, 0, '1, lines[slice]);
      push(load);
      wait_idle("load_hit load");
      $display("run load_hit: slice %0d load hit in %0d cycles", slice, last_latency);
      if (last_latency > worst) worst = last_latency;
      wait_cycles(10);
    end
    if (worst > 8) fail($sformatf("load hit takes %0d cycles, more than 8", worst));
    $display("FIGURE load_hit_cycles %0d", worst);
    finish_run();
  endtask

  task automatic run_random();
    start_run();
    build_pool();
    fill_interleave = 1;
    fill_latency_min = 4;
    fill_latency_max = 24;
    stray_fill_percent = 2;
    neighbor_mode = 1;
    fork
      run_traffic(1500, "random traffic");
      status_reader(4);
    join
    finish_run();
  endtask

  task automatic run_backpressure();
    l2_initial_credits = 2;
    start_run();
    build_pool();
    l2_process_percent = 30;
    fill_interleave = 1;
    fill_latency_min = 10;
    fill_latency_max = 40;
    stray_fill_percent = 2;
    run_traffic(800, "traffic with L2 at two credits");
    finish_run();
  endtask

  // A power-up written while the register side learns of a core reset may be ended, or may run after the reset.
  task automatic command_while_reset_learnt();
    logic [31:0] rdata;
    int result;
    int waited;
    @(negedge clk_csr);
    #0.1;
    rst_n = 0;
    fork
      begin
        repeat (80) @(posedge clk);
        #(period_ns * 0.1);
        rst_n = 1;
        if (csr_busy) unit_off = 0;
      end
    join_none
    csr_access(1, COMMAND, 32'(POWER_UP), COMMAND_LIMIT, rdata, result, waited);
    if (result != 1) begin
      fail("power-up written as rst_n asserted was not acknowledged");
      end_run();
    end
    if (rdata === status_word(STATE_OFF, 1, 1)) begin
      $display("run reset_core: power-up written as rst_n asserted was ended after %0d register cycles", waited);
      wait (rst_n === 1'b1);
      command(POWER_UP, STATE_ON, 0, 0, "power-up after the ended one");
    end else if (rdata === status_word(STATE_ON, 0, 0) && rst_n === 1'b1) begin
      $display("run reset_core: power-up written as rst_n asserted ran after the reset");
    end else begin
      fail($sformatf("power-up written as rst_n asserted: STATUS %08h, rst_n %b", rdata, rst_n));
    end
  endtask

  // Pulse rst_n between two edges over a beat that the last edge loaded, so that no edge samples it low.
  // The beat is a load's return (kind 0), a fill request (kind 1) or write-back beat 0 (kind 2).
  task automatic pulse_over_beat(int kind, real width_ns);
    string beat;
    int waited = 0;
    forever begin
      @(posedge clk);
      #(period_ns * 0.05);
      if (kind == 0 && rsp_valid === 1'b1 && load_busy[rsp_tag]) break;
      if (kind == 1 && l2_req_valid === 1'b1 && l2_req_write === 1'b0) break;
      if (kind == 2 && l2_req_valid === 1'b1 && l2_req_write === 1'b1 && l2_req_beat === 1'b0) break;
      if (++waited > 5000) begin
        fail($sformatf("no beat of kind %0d to pulse rst_n over in %0d cycles", kind, waited));
        end_run();
      end
    end
    case (kind)
      0: beat = $sformatf("return beat of tag %0d", rsp_tag);
      1: beat = $sformatf("fill request of 0x%06h", l2_req_addr);
      default: beat = $sformatf("write-back beat 0 of 0x%06h", l2_req_addr);
    endcase
    rst_n = 0;
    #(width_ns);
    rst_n = 1;
    $display("run %s: rst_n low for %0.0f ps between two edges, over the %s loaded at cycle %0d", test_name,
             width_ns * 1000.0, beat, cycle);
  endtask

  // Count the port's credits once L2 has taken every request from its buffer: they must be the ones L2 announced.
  task automatic check_l2_credits(string what);
    int waited = 0;
    while (l2_queue.size() != 0 || credit_pending != 0) begin
      @(cycle_done);
      if (++waited > 2000) begin
        fail($sformatf("%s: L2 kept requests in its buffer for %0d cycles", what, waited));
        return;
      end
    end
    wait_cycles(2);
    if (credits_available != l2_initial_credits || l2_buffer_used != 0)
      fail($sformatf("%s: L2 counts %0d credits at the port and %0d requests in its buffer of %0d", what,
                     credits_available, l2_buffer_used, l2_initial_credits));
    else
      $display("run %s: %s: the port holds the %0d credits that L2 announced", test_name, what, l2_initial_credits);
  endtask

  // Pulse rst_n over a return beat, twice, and over each kind of L2 request beat that starts a request.
  // Each pulse leaves the unit off, and the power-up after it must bring back traffic and the full credit count.
  task automatic pulses_between_edges();
    int kinds [4] = '{0, 0, 1, 2};
    real widths [4];
    widths = '{0.001, period_ns * 0.85, period_ns * 0.6, period_ns * 0.3};

    // Keep L2 quiet while rst_n is low, since the next edge samples what it drives with rst_n high again.
    l2_reset_noise = 0;
    foreach (kinds[pulse]) begin
      run_traffic(60, "traffic before a reset pulse");
      pulse_over_beat(kinds[pulse], widths[pulse]);

      // Read STATUS, which shows off within 8 register cycles.
      repeat (10) @(posedge clk_csr);
      read_register(STATUS, status_word(STATE_OFF, 0, 0), "status after a reset pulse");
      command(POWER_UP, STATE_ON, 0, 0, "power-up after a reset pulse");

      // Slow L2 down, so that the port spends its credits and one extra credit would overfill L2.
      l2_process_percent = 35;
      run_traffic(100, "traffic after a reset pulse");
      traffic_random = 0;
      wait_idle("traffic after a reset pulse");
      command(POWER_DOWN, STATE_OFF, 0, 0, "power-down after a reset pulse");
      check_flush("power-down after a reset pulse");
      check_l2_credits("power-down after a reset pulse");
      l2_process_percent = 100;
      command(POWER_UP, STATE_ON, 0, 0, "power-up");
    end
  endtask

  // Assert rst_csr_n a few ps after the first and the second edge that sample a BIST write.
  // Whichever edge it follows, the BIST runs to its end or is never sent, and the unit stays on.
  task automatic csr_resets_after_edges();
    logic [31:0] rdata;
    int result;
    int waited;
    real edge_ns;
    int reads;
    for (int edge_number = 1; edge_number <= 2; edge_number++) begin
      run_traffic(60, "traffic before a register reset");
      csr_cut_edge = edge_number;
      csr_cut_count = 0;
      fork
        command(RUN_BIST, STATE_ON, 0, 0, "BIST cut by rst_csr_n");
      join_none
      wait (csr_req === 1'b1);
      while (csr_cut_count < edge_number) begin
        @(posedge clk_csr);
        csr_cut_count++;
      end
      edge_ns = $realtime;
      #(CSR_CUT_DELAY_NS);
      if (clk_edge_ns > edge_ns)
        fail($sformatf("a clk edge fell %0.0f ps after register edge %0d, before its rst_csr_n",
                       (clk_edge_ns - edge_ns) * 1000.0, edge_number));
      rst_csr_n = 0;
      csr_abandon = 1;
      csr_req = 0;
      wait (!csr_busy);
      csr_cut_edge = 0;
      repeat (2) @(posedge clk_csr);
      #0.5;
      rst_csr_n = 1;
      csr_abandon = 0;
      $display("run %s: rst_csr_n asserted %0.0f ps after register edge %0d of a BIST write", test_name,
               CSR_CUT_DELAY_NS * 1000.0, edge_number);

      // Poll STATUS from the first register cycle after the reset.
      reads = 0;
      do begin
        csr_access(0, STATUS, '0, READ_LIMIT, rdata, result, waited);
        if (result != 1) begin
          fail("STATUS read after rst_csr_n not acknowledged");
          end_run();
        end
        reads++;
        if (reads > 5000) begin
          fail("STATUS still busy after a register reset over a BIST write");
          end_run();
        end
      end while (rdata[1:0] == STATE_BUSY);
      check_status(rdata, STATE_ON, 0, 0, $sformatf("register reset after edge %0d of a BIST write", edge_number));
      if (reads > 1) $display("run %s: the core ran a command after the register reset at edge %0d, STATUS %08h",
                              test_name, edge_number, rdata);
      else $display("run %s: the core ran no command after the register reset at edge %0d, STATUS %08h", test_name,
                    edge_number, rdata);
      run_traffic(100, "traffic after a register reset over a BIST write");
    end
  endtask

  task automatic run_reset_core();
    int waited = 0;
    longint asserted_at;
    longint acknowledged_at = -1;

    start_run();
    build_pool();
    fill_latency_min = 30;
    fill_latency_max = 60;
    l2_reset_noise = 1;
    idle_percent = 10;
    load_percent = 45;
    run_traffic(300, "traffic before the core reset");

    // Catch a write-back half sent, with a fill outstanding and power-down pending.
    fork
      command(POWER_DOWN, STATE_OFF, 1, 1, "power-down ended by rst_n");
    join_none
    while (!(writeback_seen_at == cycle && fill_list.size() + l2_queue.size() > 0)) begin
      @(cycle_done);
      if (++waited > 5000) begin
        fail("no write-back beat 0 with a fill outstanding during power-down");
        end_run();
      end
    end
    $display("run reset_core: write-back of 0x%06h half sent, %0d fills outstanding, at cycle %0d",
             writeback_address, fill_list.size() + l2_queue.size(), cycle);

    // Hold rst_n for 80 cycles, and expect the pending command to end while it is low.
    @(negedge clk);
    #(period_ns * 0.2);
    rst_n = 0;
    asserted_at = cycle;
    while (cycle < asserted_at + 80 && csr_busy) @(cycle_done);
    if (csr_busy) fail("the pending command was not acknowledged while rst_n was asserted");
    else acknowledged_at = cycle;
    read_register(STATUS, status_word(STATE_OFF, 1, 1), "status while rst_n is asserted");
    if (cycle >= asserted_at + 80) fail("STATUS read did not finish while rst_n was asserted");

    // Send power-up during the reset. It must wait for the end of the reset, and the dirty data lost then reads as L2 holds it.
    fork
      command(POWER_UP, STATE_ON, 0, 0, "power-up sent while rst_n is asserted");
    join_none
    while (cycle < asserted_at + 80) @(cycle_done);
    #(period_ns * 0.1);
    rst_n = 1;
    $display("run reset_core: rst_n held 80 cycles, command acknowledged %0d cycles after it", acknowledged_at - asserted_at);
    wait (!csr_busy);
    run_traffic(300, "traffic after the core reset");

    // a one-cycle rst_n pulse in mid-traffic, with no command pending
    pulse_core_reset(1);
    repeat (10) @(posedge clk_csr);
    command(POWER_UP, STATE_ON, 0, 0, "power-up after a short rst_n");
    run_traffic(200, "traffic after the short core reset");
    command_while_reset_learnt();
    run_traffic(200, "traffic after a command ended by rst_n");
    pulses_between_edges();
    finish_run();
  endtask

  task automatic run_reset_pulse();
    start_run();
    build_pool();
    idle_percent = 10;
    load_percent = 45;
    pulses_between_edges();
    finish_run();
  endtask

  task automatic run_reset_csr();
    start_run();
    build_pool();
    run_traffic(200, "traffic");

    // Make the next power-down flush long.
    for (int wave = 0; wave < 128; wave++) push_wave(1, fresh_line(wave % NUM_SLICES, (wave / NUM_SLICES) % SETS));
    wait_idle("stores before power-down");

    // rst_csr_n during power-down, then power-up in the first register cycle after it
    fork
      command(POWER_DOWN, STATE_OFF, 0, 0, "power-down cut by rst_csr_n");
    join_none
    repeat (4) @(posedge clk_csr);
    pulse_csr_reset(2);
    command(POWER_UP, STATE_BUSY, 1, 0, "power-up while power-down runs");
    wait_state(STATE_OFF, 1, "power-down finished");
    check_flush("power-down after rst_csr_n");
    command(POWER_UP, STATE_ON, 0, 0, "power-up");
    run_traffic(200, "traffic after the power-down");

    // rst_csr_n during BIST, then power-down in the first register cycle after it
    fork
      command(RUN_BIST, STATE_ON, 0, 0, "BIST cut by rst_csr_n");
    join_none
    repeat (4) @(posedge clk_csr);
    pulse_csr_reset(2);
    command(POWER_DOWN, STATE_BUSY, 1, 0, "power-down while BIST runs");
    wait_state(STATE_ON, 1, "BIST finished");
    read_register(BIST_RESULT, 32'h100, "BIST result after rst_csr_n");
    command(POWER_DOWN, STATE_OFF, 0, 0, "power-down after the BIST");
    check_flush("power-down after the BIST");

    // rst_csr_n while idle, then a read in the first register cycle after it
    pulse_csr_reset(1);
    read_register(STATUS, status_word(STATE_OFF, 0, 0), "status after rst_csr_n");
    command(POWER_UP, STATE_ON, 0, 0, "power-up");
    run_traffic(150, "traffic after the BIST");
    csr_resets_after_edges();
    finish_run();
  endtask

  task automatic run_reset_csr_edge();
    start_run();
    build_pool();
    csr_resets_after_edges();
    finish_run();
  endtask

  task automatic run_commands();
    start_run();
    build_pool();
    idle_percent = 70;
    traffic_random = 1;
    wait_cycles(100);

    // commands while on
    command(POWER_UP, STATE_ON, 1, 0, "power-up while on");
    read_register(STATUS, status_word(STATE_ON, 1, 0), "status after an illegal command");
    command(0, STATE_ON, 1, 0, "no command while on");
    write_register(STATUS, 32'hFFFF_FFFF, "write to STATUS");
    write_register(8'h40, 32'h3, "write to an unused address");
    read_register(COMMAND, 32'h0, "read of COMMAND");
    read_register(8'h0C, 32'h0, "read of an unused address");
    read_register(8'hFC, 32'h0, "read of the last address");
    read_register(8'h05, 32'h0, "read of an address inside STATUS");
    write_register(8'h01, 32'h2, "write to an address inside COMMAND");
    read_register(STATUS, status_word(STATE_ON, 1, 0), "status after writes that change nothing");
    read_register(BIST_RESULT, 32'h0, "BIST result before any BIST");
    command(RUN_BIST, STATE_ON, 0, 0, "BIST while on");
    read_register(BIST_RESULT, 32'h100, "BIST result");
    wait_cycles(100);
    command(POWER_DOWN, STATE_OFF, 0, 0, "power-down while on");
    check_flush("power-down while on");

    // commands while off
    command(POWER_DOWN, STATE_OFF, 1, 0, "power-down while off");
    command(RUN_BIST, STATE_OFF, 1, 0, "BIST while off");
    command(0, STATE_OFF, 1, 0, "no command while off");
    pulse_core_reset(4);
    repeat (10) @(posedge clk_csr);
    read_register(STATUS, status_word(STATE_OFF, 1, 0), "status after rst_n while off");
    read_register(BIST_RESULT, 32'h0, "BIST result after rst_n");
    command(32'hFFFF_FFF0 | POWER_UP, STATE_ON, 0, 0, "power-up while off, upper bits set");
    wait_cycles(150);

    // commands while busy, which rst_csr_n during BIST makes reachable
    fork
      command(RUN_BIST, STATE_ON, 0, 0, "BIST cut by rst_csr_n");
    join_none
    repeat (4) @(posedge clk_csr);
    pulse_csr_reset(1);
    command(POWER_UP, STATE_BUSY, 1, 0, "power-up while busy");
    command(0, STATE_BUSY, 1, 0, "no command while busy");
    command(POWER_DOWN, STATE_BUSY, 1, 0, "power-down while busy");
    command(RUN_BIST, STATE_BUSY, 1, 0, "BIST while busy");
    wait_state(STATE_ON, 1, "BIST finished");
    wait_cycles(100);
    finish_run();
  endtask

  // Rewrite half-lines in L2 while the unit is off, as another agent may, so that only L2's new copy is right.
  function automatic void change_l2(int count);
    changed_lines.delete();
    foreach (private_memory[address]) begin
      if (changed_lines.size() >= count) break;
      changed_lines.push_back(address);
    end
    foreach (changed_lines[index]) begin
      half_line_t line;
      for (int lane = 0; lane < LANES; lane++) line[lane*WORD_BITS +: WORD_BITS] = next_random();
      l2_write(changed_lines[index], line);
      private_memory.delete(changed_lines[index]);
    end
    $display("run %s: %0d half-lines rewritten in L2 while the unit is off", test_name, changed_lines.size());
  endfunction

  task automatic load_changed_lines();
    traffic_random = 0;
    foreach (changed_lines[index])
      push(make_request(0, changed_lines[index][0], '1, offset_t'(changed_lines[index] >> 1)));
    wait_idle("loads of half-lines rewritten in L2");
  endtask

  task automatic run_power_cycle();
    start_run();
    build_pool();
    neighbor_mode = 1;
    for (int round = 0; round < 2; round++) begin
      run_traffic(300, "traffic before power-down");
      command(POWER_DOWN, STATE_OFF, 0, 0, "power-down");
      check_flush("power-down");
      change_l2(24);

      // Keep offering a request while the slices are off.
      wait_cycles(300);
      read_register(STATUS, status_word(STATE_OFF, 0, 0), "status while off");
      command(POWER_UP, STATE_ON, 0, 0, "power-up");
      load_changed_lines();
    end
    run_traffic(300, "traffic after power-up");
    finish_run();
  endtask

  task automatic run_bist();
    start_run();
    build_pool();
    read_register(BIST_RESULT, 32'h0, "BIST result before any BIST");
    run_traffic(200, "traffic before BIST");
    command(RUN_BIST, STATE_ON, 0, 0, "BIST");
    read_register(BIST_RESULT, 32'h100, "BIST result");
    run_traffic(200, "traffic after BIST");
    pulse_core_reset(4);
    wait_cycles(10);
    read_register(BIST_RESULT, 32'h0, "BIST result after rst_n");
    command(POWER_UP, STATE_ON, 0, 0, "power-up after rst_n");
    run_traffic(100, "traffic after rst_n");
    finish_run();
  endtask

  task automatic run_neighbor();
    start_run();
    build_pool();
    neighbor_mode = 2;
    l2_reset_noise = 1;
    run_traffic(200, "traffic with neighbor beats every cycle");
    pulse_core_reset(5);
    wait_cycles(20);
    command(POWER_UP, STATE_ON, 0, 0, "power-up after rst_n");
    run_traffic(200, "traffic after rst_n");
    finish_run();
  endtask

  task automatic expect_consecutive(int first_mark, int count, string what);
    for (int mark = first_mark + 1; mark < first_mark + count; mark++)
      if (mark_cycle[mark] != mark_cycle[mark - 1] + 1)
        fail($sformatf("%s: request %0d accepted at cycle %0d, %0d cycles after the one before", what,
                       mark - first_mark, mark_cycle[mark], mark_cycle[mark] - mark_cycle[mark - 1]));
  endtask

  // Let fill requests and write-backs wait together for L2's first credits after a core reset.
  task automatic l2_turns();
    int set = random_range(0, SETS - 1);
    int waited = 0;
    longint sent;
    credit_hold = 1;
    pulse_core_reset(4);
    repeat (10) @(posedge clk_csr);
    command(POWER_UP, STATE_ON, 0, 0, "power-up with L2 credits held");
    sent = fills + writebacks;

    // Fill one set of slices 0 to 3 with dirty lines, which needs no L2 request.
    for (int slice = 0; slice < 4; slice++)
      for (int way = 0; way < WAYS; way++) push(make_request(1, 0, '1, fresh_line(slice, set)));
    wait_idle("dirty set-up");

    // a store over a dirty victim in slices 0 to 3 and a load miss in slices 4 to 7
    for (int slice = 0; slice < 4; slice++) begin
      push(make_request(1, 0, '1, fresh_line(slice, set)));
      push(make_request(0, 0, '1, fresh_line(slice + 4, set)));
    end
    while (request_queue.size() != 0 || current_valid) begin
      @(cycle_done);
      if (++waited > 2000) begin
        fail("requests that wait for L2 credits were not accepted");
        end_run();
      end
    end
    wait_cycles(50);
    if (fills + writebacks != sent) fail("L2 request sent before L2 announced any credit");

    turn_watch = 1;
    turn_last_write = -1;
    turn_fills_left = 4;
    turn_writebacks_left = 4;
    credit_hold = 0;
    if (credit_owed) credit_pending += l2_initial_credits;
    credit_owed = 0;
    wait_idle("fill requests and write-backs after the credits");
    if (turn_watch) fail($sformatf("%0d fill requests and %0d write-backs never started", turn_fills_left,
                                   turn_writebacks_left));
    else $display("run directed: 4 fill requests and 4 write-backs took turns at the first L2 credits");
  endtask

  task automatic run_directed();
    int failures;
    int set;
    offset_t lines [5];

    // address map, over every offset
    start_run();
    failures = check_map(8, 1) + check_map(6, 1);
    if (failures != 0) fail($sformatf("address map: %0d failures", failures));
    else $display("run directed: address map one-to-one for 8 and 6 slices over all 2^20 offsets");
    report_strides(8);
    report_strides(6);

    // Repeat every case in every slice.
    for (int slice = 0; slice < NUM_SLICES; slice++) begin

      // eight half-waves to one slice at one per cycle (R3)
      for (int line = 0; line < 4; line++) lines[line] = fresh_line(slice, line);
      wait_cycles(5);
      for (int half_wave = 0; half_wave < 8; half_wave++) begin
        request_t store = make_request(1, half_wave % 2 == 1, '1, lines[half_wave / 2]);
        store.mark = 8'(1 + half_wave);
        push(store);
      end
      wait_idle("R3 stores");
      expect_consecutive(1, 8, "R3 stores to one slice");
      for (int half_wave = 0; half_wave < 8; half_wave++) begin
        request_t load = make_request(0, half_wave % 2 == 1, '1, lines[half_wave / 2]);
        load.mark = 8'(9 + half_wave);
        push(load);
      end
      wait_idle("R3 loads");
      expect_consecutive(9, 8, "R3 loads to one slice");

      // full store over a set of dirty lines, then reload all five (R1), and again with the upper half first
      set = random_range(0, SETS - 1);
      for (int line = 0; line < 5; line++) begin
        lines[line] = fresh_line(slice, set);
        push_wave(1, lines[line]);
      end
      for (int line = 0; line < 5; line++) push_wave(0, lines[line]);
      for (int line = 0; line < 5; line++) begin
        lines[line] = fresh_line(slice, set);
        push(make_request(1, 1, '1, lines[line]));
        push(make_request(1, 0, '1, lines[line]));
      end
      for (int line = 0; line < 5; line++) push_wave(0, lines[line]);
      wait_idle("R1");

      // requests with no active lane (R12)
      push(make_request(1, 0, '0, lines[4]));
      push(make_request(0, 0, '0, lines[4]));
      push(make_request(1, 1, '0, fresh_line(slice, set)));
      push(make_request(0, 1, '0, fresh_line(slice, set)));
      push_wave(0, lines[4]);
      wait_idle("R12");

      // tag hit with the half invalid, by a partial store and by a load (R14)
      for (int round = 0; round < 2; round++) begin
        offset_t line = fresh_line(slice, set);
        push(make_request(1, 0, '1, line));
        push(make_request(round == 0, 1, 16'h00FF, line));
        push(make_request(1, 0, '1, line));
        push_wave(0, line);
        for (int other = 0; other < 4; other++) push_wave(1, fresh_line(slice, set));
        push_wave(0, line);
      end
      wait_idle("R14");

      // access behind a parked miss, to a line that the miss may evict (second review, case 1)
      set = random_range(0, SETS - 1);
      lines[0] = fresh_line(slice, set);
      push_wave(1, lines[0]);
      wait_idle("case 1 set-up");
      begin
        offset_t absent = fresh_line(slice, set);
        push(make_request(0, 0, '1, absent));
        push(make_request(0, 0, '1, lines[0]));
        push(make_request(0, 1, '1, absent));
      end
      wait_idle("case 1 with one line");
      for (int round = 0; round < 4; round++) begin
        offset_t absent;
        for (int line = 0; line < 4; line++) begin
          lines[line] = fresh_line(slice, set);
          push_wave(1, lines[line]);
        end
        wait_idle("case 1 full set");
        absent = fresh_line(slice, set);
        push(make_request(0, 0, '1, absent));
        push(make_request(round % 2 == 1, 0, (round % 2 == 1) ? 16'h0F0F : 16'hFFFF, lines[round]));
        push(make_request(0, 1, '1, absent));
        push_wave(0, lines[round]);
        wait_idle("case 1 full set");
      end
      $display("run directed: slice %0d done (R3, R1, R12, R14, second review case 1) at cycle %0d", slice, cycle);
    end
    l2_turns();
    finish_run();
  endtask

  // main
  initial begin
    #0.05;

    // Set the watchdog at about three times the run's length in clk cycles.
    case (test_name)
      "storm", "load_hit", "neighbor": watchdog_ns = 16000 * period_ns;
      "bist", "commands", "reset_csr", "reset_csr_edge": watchdog_ns = 64000 * period_ns;
      "reset_core": watchdog_ns = 150000 * period_ns;
      default: watchdog_ns = 40000 * period_ns;
    endcase
    case (test_name)
      "storm": run_storm();
      "load_hit": run_load_hit();
      "random": run_random();
      "backpressure": run_backpressure();
      "reset_core": run_reset_core();
      "reset_csr": run_reset_csr();
      "reset_pulse": run_reset_pulse();
      "reset_csr_edge": run_reset_csr_edge();
      "commands": run_commands();
      "power_cycle": run_power_cycle();
      "bist": run_bist();
      "neighbor": run_neighbor();
      "directed": run_directed();
      default: begin
        fail($sformatf("no run named %s", test_name));
        end_run();
      end
    endcase
  end

endmodule
