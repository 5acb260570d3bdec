// L2 port

module lmu_l2_port
  import lmu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic [NUM_SLICES-1:0]                 miss_valid,
  input  logic [NUM_SLICES-1:0][SET_BITS-1:0]   miss_set,
  input  logic [NUM_SLICES-1:0][TAG_BITS-1:0]   miss_tag,
  input  logic [NUM_SLICES-1:0]                 miss_half,
  output logic [NUM_SLICES-1:0]                 miss_grant,

  input  logic [NUM_SLICES-1:0]                 wb_valid,
  input  logic [NUM_SLICES-1:0]                 wb_beat,
  input  logic [NUM_SLICES-1:0][SET_BITS-1:0]   wb_set,
  input  logic [NUM_SLICES-1:0][TAG_BITS-1:0]   wb_tag,
  input  logic [NUM_SLICES-1:0]                 wb_half,
  input  logic [NUM_SLICES-1:0][BEAT_BITS-1:0]  wb_data,
  output logic [NUM_SLICES-1:0]                 wb_grant,

  output logic [NUM_SLICES-1:0]                 fill_valid,
  output logic                                  fill_beat,
  output logic [BEAT_BITS-1:0]                  fill_data,

  output logic                                  l2_req_valid,
  output logic                                  l2_req_write,
  output logic                                  l2_req_beat,
  output logic [L2_ADDR_BITS-1:0]               l2_req_addr,
  output logic [BEAT_BITS-1:0]                  l2_req_data,
  input  logic                                  l2_credit,
  input  logic                                  l2_fill_valid,
  input  logic                                  l2_fill_beat,
  input  logic [L2_ADDR_BITS-1:0]               l2_fill_addr,
  input  logic [BEAT_BITS-1:0]                  l2_fill_data,

  output logic                                  idle
);

  // L2 gives at most 15 credits
  localparam int CREDIT_BITS = 4;
  localparam int FOLD_BITS = SET_SHIFT + SET_BITS;

  // undo the fold, since the tag bits above the set give back the low offset bits
  function automatic logic [OFFSET_BITS-1:0] rebuild(
    input logic [TAG_BITS-1:0]  tag,
    input logic [FOLD_BITS-1:0] folded
  );
    logic [OFFSET_BITS+13:0] wide;
    logic [OFFSET_BITS-1:0]  offset;
    wide = {14'b0, tag, {FOLD_BITS{1'b0}}};
    offset = wide[OFFSET_BITS-1:0];
    for (int i = 0; i < FOLD_BITS; i++) begin
      offset[i] = folded[i] ^ wide[i+7] ^ wide[i+14];
    end
    return offset;
  endfunction

  logic                        credit_pulse;
  logic [CREDIT_BITS-1:0]      credits;
  logic                        wb_first;
  logic                        turn_wb;
  logic [NUM_SLICES-1:0]       miss_last;
  logic [NUM_SLICES-1:0]       wb_last;

  logic [NUM_SLICES-1:0]       miss_request;
  logic [NUM_SLICES-1:0]       wb_request;
  logic [NUM_SLICES-1:0]       miss_pick;
  logic [NUM_SLICES-1:0]       wb_pick;
  logic                        choose_wb;
  logic                        start_wb;
  logic                        start_miss;
  logic                        beat_taken;

  logic [NUM_SLICES-1:0]       granted;
  logic [SET_SHIFT-1:0]        granted_low;
  logic [SET_BITS-1:0]         granted_set;
  logic [TAG_BITS-1:0]         granted_tag;
  logic                        granted_half;
  logic                        granted_beat;
  logic [BEAT_BITS-1:0]        granted_data;
  logic [L2_ADDR_BITS-1:0]     request_addr;
  logic                        request_valid;

  logic                        fill_in_valid;
  logic                        fill_in_beat;
  logic [L2_ADDR_BITS-1:0]     fill_in_addr;
  logic [BEAT_BITS-1:0]        fill_in_data;
  logic                        fill_in_clk;
  logic                        fill_out_clk;
  logic [NUM_SLICES-1:0]       outstanding_valid;
  logic [NUM_SLICES-1:0][L2_ADDR_BITS-1:0] outstanding_addr;
  logic [NUM_SLICES-1:0]       fill_match;

  // skip requests already granted in this cycle
  assign miss_request = miss_valid & ~miss_grant;
  assign wb_request = wb_valid & ~wb_beat & ~wb_grant;

  lmu_round_robin #(
    .WIDTH(NUM_SLICES)
  ) u_miss_arbiter (
    .request(miss_request),
    .last(miss_last),
    .pick(miss_pick)
  );

  lmu_round_robin #(
    .WIDTH(NUM_SLICES)
  ) u_wb_arbiter (
    .request(wb_request),
    .last(wb_last),
    .pick(wb_pick)
  );

  // Fills and write-backs take turns when both wait. A write-back whose turn it
  // is waits for two credits rather than letting a fill pass, so it cannot starve.
  assign choose_wb = (|wb_request) & (~(|miss_request) | turn_wb);
  assign start_wb = ~wb_first & choose_wb & (credits >= CREDIT_BITS'(2));
  assign start_miss = ~wb_first & ~choose_wb & (|miss_request) & (credits != '0);
  assign beat_taken = wb_first | start_wb | start_miss;

  // grant beat 1 of a write-back in the cycle after beat 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_grant <= '0;
      wb_grant <= '0;
      wb_first <= 1'b0;
      turn_wb <= 1'b0;
      miss_last <= '0;
      wb_last <= '0;
    end else begin
      miss_grant <= start_miss ? miss_pick : '0;
      wb_grant <= wb_first ? wb_grant : (start_wb ? wb_pick : '0);
      wb_first <= start_wb;
      if (start_miss) begin
        turn_wb <= 1'b1;
        miss_last <= miss_pick;
      end
      if (start_wb) begin
        turn_wb <= 1'b0;
        wb_last <= wb_pick;
      end
    end
  end

  // take credits at grant, so that a write-back holds both of its own
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pulse <= 1'b0;
      credits <= '0;
    end else begin
      credit_pulse <= l2_credit;
      credits <= credits + CREDIT_BITS'(credit_pulse) - CREDIT_BITS'(beat_taken);
    end
  end

  // select the fields of the granted slice
  assign granted = miss_grant | wb_grant;

  always_comb begin
    granted_low = '0;
    granted_set = '0;
    granted_tag = '0;
    granted_half = 1'b0;
    granted_beat = 1'b0;
    granted_data = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      granted_low = granted_low | ({SET_SHIFT{granted[s]}} & SET_SHIFT'(s));
      granted_set = granted_set | ({SET_BITS{miss_grant[s]}} & miss_set[s]) | ({SET_BITS{wb_grant[s]}} & wb_set[s]);
      granted_tag = granted_tag | ({TAG_BITS{miss_grant[s]}} & miss_tag[s]) | ({TAG_BITS{wb_grant[s]}} & wb_tag[s]);
      granted_half = granted_half | (miss_grant[s] & miss_half[s]) | (wb_grant[s] & wb_half[s]);
      granted_beat = granted_beat | (wb_grant[s] & wb_beat[s]);
      granted_data = granted_data | ({BEAT_BITS{wb_grant[s]}} & wb_data[s]);
    end
  end

  // slice index modulo 2^SET_SHIFT equals the low folded bits
  assign request_addr = {rebuild(granted_tag, {granted_set, granted_low}), granted_half};

  // load the request register every cycle so that it reads zero when idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= |granted;
    end
  end

  // L2 takes a beat at any edge with rst_n high, and the register clears only at
  // the next edge after a reset pulse. Drop the beat from the assertion on, since
  // the port forgets its credit and L2 its buffer.
  assign l2_req_valid = request_valid & rst_n;

  always_ff @(posedge clk) begin
    l2_req_write <= |wb_grant;
    l2_req_beat <= granted_beat;
    l2_req_addr <= request_addr;
    l2_req_data <= granted_data;
  end

  assign idle = ~wb_first & ~(|granted) & ~request_valid;

  // register the fill beat at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_in_valid <= 1'b0;
    end else begin
      fill_in_valid <= l2_fill_valid;
    end
  end

  lmu_clock_gate u_fill_in_gate (
    .clk_in(clk),
    .enable(l2_fill_valid),
    .test_enable(scan_en),
    .clk_out(fill_in_clk)
  );

  always_ff @(posedge fill_in_clk) begin
    fill_in_beat <= l2_fill_beat;
    fill_in_addr <= l2_fill_addr;
    fill_in_data <= l2_fill_data;
  end

  // keep each slice's fill address from its miss grant to its beat 1
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_fill
    assign fill_match[s] = fill_in_valid & outstanding_valid[s] & (outstanding_addr[s] == fill_in_addr);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding_valid[s] <= 1'b0;
      end else if (miss_grant[s]) begin
        outstanding_valid[s] <= 1'b1;
      end else if (fill_match[s] & fill_in_beat) begin
        outstanding_valid[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (miss_grant[s]) begin
        outstanding_addr[s] <= request_addr;
      end
    end
  end

  // route each beat to its slice and drop one that matches none
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end else begin
      fill_valid <= fill_match;
    end
  end

  lmu_clock_gate u_fill_out_gate (
    .clk_in(clk),
    .enable(fill_in_valid),
    .test_enable(scan_en),
    .clk_out(fill_out_clk)
  );

  always_ff @(posedge fill_out_clk) begin
    fill_beat <= fill_in_beat;
    fill_data <= fill_in_data;
  end

endmodule
