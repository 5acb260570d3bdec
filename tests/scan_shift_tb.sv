// Scan shift through every chain

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;


  `include "scan_chains.svh"

  localparam real SHIFT_HALF_NS = 5.0;
  localparam int WALK_BITS = 64;
  localparam int ALTERNATING_BITS = 64;
  localparam int RANDOM_BITS = 128;
  localparam int PATTERN_BITS = WALK_BITS + ALTERNATING_BITS + RANDOM_BITS;
  localparam int REPORT_LIMIT = 8;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  wire [SCAN_PORTS-1:0] scan_out;

  always #(SHIFT_HALF_NS) clk = ~clk;

`ifdef SCAN_SHIFT_TOP
  // Both clocks shift together at the scan period, with both resets released
  lmu_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .req_valid(1'b0),
    .req_store(1'b0),
    .req_half(1'b0),
    .req_tag('0),
    .req_active('0),
    .req_offset('0),
    .req_data('0),
    .req_ready(),
    .rsp_valid(),
    .rsp_tag(),
    .rsp_lanes(),
    .rsp_data(),
    .l2_req_valid(),
    .l2_req_write(),
    .l2_req_beat(),
    .l2_req_addr(),
    .l2_req_data(),
    .l2_credit(1'b0),
    .l2_fill_valid(1'b0),
    .l2_fill_beat(1'b0),
    .l2_fill_addr('0),
    .l2_fill_data('0),
    .clk_csr(clk),
    .rst_csr_n(1'b1),
    .csr_req(1'b0),
    .csr_write(1'b0),
    .csr_addr('0),
    .csr_wdata('0),
    .csr_ack(),
    .csr_rdata(),
    .nbr_in_valid(1'b0),
    .nbr_in_data('0),
    .nbr_out_valid(),
    .nbr_out_data(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  lmu_slice dut (
    .clk(clk),
    .rst_n(1'b1),
    .acc_valid(1'b0),
    .acc_store(1'b0),
    .acc_half(1'b0),
    .acc_set('0),
    .acc_tag('0),
    .acc_id('0),
    .acc_lanes('0),
    .acc_data('0),
    .acc_credit(),
    .rsp_valid(),
    .rsp_id(),
    .rsp_lanes(),
    .rsp_data(),
    .rsp_grant(1'b0),
    .miss_valid(),
    .miss_set(),
    .miss_tag(),
    .miss_half(),
    .miss_grant(1'b0),
    .wb_valid(),
    .wb_beat(),
    .wb_set(),
    .wb_tag(),
    .wb_half(),
    .wb_data(),
    .wb_grant(1'b0),
    .fill_valid(1'b0),
    .fill_beat(1'b0),
    .fill_data('0),
    .flush_req(1'b0),
    .bist_start(1'b0),
    .flush_done(),
    .bist_done(),
    .bist_fail(),
    .idle(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // Pattern of one chain: a walking one, alternating bits, then pseudo-random bits.
  // The walking one's place and the random seed differ per chain, so swapped outputs show.
  function automatic bit pattern_bit(int chain, int index, ref logic [15:0] lfsr);
    if (index < WALK_BITS) return index == 8 + chain;
    if (index < WALK_BITS + ALTERNATING_BITS) return (index + chain) % 2 == 1;
    if (index < PATTERN_BITS) begin
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      return lfsr[0];
    end
    return 1'b0;
  endfunction

  bit sent [SCAN_PORTS][$];
  logic [15:0] lfsr [SCAN_PORTS];
  int checked [SCAN_PORTS];
  int mismatches [SCAN_PORTS];
  int longest = 0;
  int failures = 0;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    for (int chain = 0; chain < SCAN_PORTS; chain++) begin
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 16'h2F1B);
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
      if (CHAIN_LENGTH[chain] != 0) begin
        $display("scan_shift: chain %0d: %0d flops, output %s", chain, CHAIN_LENGTH[chain],
                 CHAIN_INVERTS[chain] ? "inverted" : "true");
      end
    end
    $display("scan_shift: shifting %0d cycles at %0.1f ns, %0d pattern bits per chain", longest + PATTERN_BITS,
             2 * SHIFT_HALF_NS, PATTERN_BITS);

    // Check each output, then drive the next input, at every falling edge
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < SCAN_PORTS; chain++) begin
        automatic int index = cycle - CHAIN_LENGTH[chain];
        if (CHAIN_LENGTH[chain] != 0 && index >= 0 && index < PATTERN_BITS) begin
          automatic logic expected = sent[chain][index] ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            failures++;
            if (failures <= REPORT_LIMIT) begin
              $display("scan_shift: %t: chain %0d, bit %0d: scan_out %b, expected %b", $realtime, chain, index,
                       scan_out[chain], expected);
            end
          end
        end
        sent[chain].push_back(pattern_bit(chain, cycle, lfsr[chain]));
        scan_in[chain] = sent[chain][cycle];
      end
      if (cycle % 512 == 511) $display("scan_shift: %t: %0d cycles shifted", $realtime, cycle + 1);
    end

    // Summarize per chain
    for (int chain = 0; chain < SCAN_PORTS; chain++) begin
      if (CHAIN_LENGTH[chain] == 0) begin
        failures++;
        $display("scan_shift: chain %0d: not run, the netlist has no complete chain there", chain);
      end else if (checked[chain] != PATTERN_BITS) begin
        failures++;
        $display("scan_shift: chain %0d: only %0d of %0d bits checked", chain, checked[chain], PATTERN_BITS);
      end else begin
        $display("scan_shift: chain %0d: %0d bits checked, %0d wrong", chain, checked[chain], mismatches[chain]);
      end
    end
    if (failures != 0) begin
      $display("SCAN SHIFT FAIL");
      $error("scan_shift: %0d wrong or unchecked bits", failures);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
