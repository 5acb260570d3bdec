// Slice power cycle with the switched rail modelled

module power_cycle_top;

  timeunit 1ns;
  timeprecision 1ps;

  import lmu_pkg::*;

  localparam logic [7:0] COMMAND = 8'h00;
  localparam logic [1:0] POWER_UP = 2'd1;
  localparam logic [1:0] POWER_DOWN = 2'd2;
  localparam logic [1:0] STATE_OFF = 2'd0;
  localparam logic [1:0] STATE_ON = 2'd1;
  localparam int REPORT_LIMIT = 20;
  localparam int SCRAMBLE_CYCLES = 64;

  lmu_tb lmu_tb ();

  bit slices_off = 1'b0;
  bit unit_started = 1'b0;
  bit isolation_bypassed = 1'b0;
  bit reset_bypassed = 1'b0;
  bit power_up_done = 1'b1;
  bit rail_unknown = 1'b0;
  int scrambles = 0;
  int windows = 0;
  int checks_off = 0;
  int checks_on = 0;
  int unknowns = 0;
  int failures = 0;

  function automatic void report(string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("power_cycle: %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // The request fields are latched while csr_req is held, so the acknowledge
  // can be matched to its command at the falling edge, away from both drivers.
  logic command_write = 1'b0;
  logic [1:0] command_code = '0;

  always @(posedge lmu_tb.clk_csr) begin
    if (lmu_tb.csr_req === 1'b1) begin
      command_write <= lmu_tb.csr_write === 1'b1 && lmu_tb.csr_addr === COMMAND;
      command_code <= lmu_tb.csr_wdata[1:0];
    end
  end

  // Power-down acknowledge opens the window
  always @(negedge lmu_tb.clk_csr) begin
    if (lmu_tb.csr_ack === 1'b1 && command_write) begin
      if (command_code == POWER_DOWN && lmu_tb.csr_rdata[2:0] === {1'b0, STATE_OFF} && !slices_off) begin
        windows++;
        $display("power_cycle: %0.3f ns: power-down acknowledged, slice outputs forced unknown (window %0d)",
                 $realtime, windows);
        slices_off = 1'b1;
        power_up_done = 1'b0;
      end
      if (command_code == POWER_UP && lmu_tb.csr_rdata[2:0] === {1'b0, STATE_ON} && !power_up_done) begin
        $display("power_cycle: %0.3f ns: power-up acknowledged", $realtime);
        power_up_done = 1'b1;
      end
      if (command_code == POWER_UP && lmu_tb.csr_rdata[2:0] === {1'b0, STATE_ON} && !unit_started) begin
        $display("power_cycle: %0.3f ns: first power-up acknowledged, output checks armed", $realtime);
        unit_started = 1'b1;
      end
    end
  end

  // Power-up command closes it, at the first register edge that presents it
  always @(posedge lmu_tb.clk_csr) begin
    if (slices_off && lmu_tb.csr_req === 1'b1 && lmu_tb.csr_write === 1'b1 && lmu_tb.csr_addr === COMMAND &&
        lmu_tb.csr_wdata[1:0] === POWER_UP) begin
      $display("power_cycle: %0.3f ns: power-up command, slice outputs released", $realtime);
      slices_off = 1'b0;
    end
  end

  // Scramble the slice state, then let the slice inputs go unknown.
  // An unknown enable leaves an RTL register as it was, so the slices first take
  // full stores at random sets, tags and data, with rst_n unknown, which an RTL
  // register reads as released. Tags, valid and dirty bits, pointers and SRAM words
  // then leave their reset values in RTL and netlists alike, until a store waits
  // for a write-back grant. The unknown inputs that follow make the netlist flops
  // and the SRAM model unknown at the next clock edges.
  // The simulator merges a port with the net that drives it, so a force on a slice
  // pin also lands on the top's own net. In netlist runs the input forces therefore
  // go to the renamed slice inside a shell, which passes each input through a net of
  // its own. The top netlist's slice reset register reads the net that drives rst_n,
  // and an unknown forced there stays in that register through its hold loop.
  // The pins clk, scan_en, the three grants, flush_req and bist_start keep their
  // drivers in both runs, because in RTL the top's clock, isolation gate, return mux
  // and L2 port read those nets too.
  logic [HALF_LINE_BITS-1:0] noise_line = '0;
  logic [31:0] noise_word = '0;

  always @(negedge lmu_tb.clk) begin
    if (slices_off && !rail_unknown) begin
      for (int word = 0; word < LANES; word++) noise_line[word*32 +: 32] = $urandom;
      noise_word = $urandom;
    end
  end

  always @(slices_off) begin
    if (slices_off) begin
      rail_unknown = 1'b0;
      repeat (SCRAMBLE_CYCLES) @(posedge lmu_tb.clk);
      if (slices_off) begin
        @(negedge lmu_tb.clk);
        rail_unknown = 1'b1;
        scrambles++;
        $display("power_cycle: %0.3f ns: slice state scrambled for %0d cycles, slice inputs now unknown",
                 $realtime, SCRAMBLE_CYCLES);
      end
    end else begin
      rail_unknown = 1'b0;
    end
  end

  // Force the slice pins while the slices are off
  // A netlist of the top names each slice with its generate scope in one escaped name.
  // The outputs are forced at the slice, the inputs at core, which is the shell's
  // renamed slice in netlist runs and the slice itself in RTL runs.
`ifdef POWER_CYCLE_NETLIST
  localparam bit SLICE_SHELL = 1'b1;
`else
  localparam bit SLICE_SHELL = 1'b0;
`endif

`define SLICE_POWER(index, slice, core, clamp) \
  always @(slices_off or rail_unknown or power_up_done) begin \
    if (slices_off) begin \
      force slice .acc_credit = 'x; \
      force slice .rsp_valid = 'x; \
      force slice .rsp_id = 'x; \
      force slice .rsp_lanes = 'x; \
      force slice .rsp_data = 'x; \
      force slice .miss_valid = 'x; \
      force slice .miss_set = 'x; \
      force slice .miss_tag = 'x; \
      force slice .miss_half = 'x; \
      force slice .wb_valid = 'x; \
      force slice .wb_beat = 'x; \
      force slice .wb_set = 'x; \
      force slice .wb_tag = 'x; \
      force slice .wb_half = 'x; \
      force slice .wb_data = 'x; \
      force slice .flush_done = 'x; \
      force slice .bist_done = 'x; \
      force slice .bist_fail = 'x; \
      force slice .idle = 'x; \
      force slice .scan_out = 'x; \
      if (!rail_unknown) begin \
        force core .rst_n = 1'bx; \
        force core .acc_valid = noise_word[0]; \
        force core .acc_store = 1'b1; \
        force core .acc_half = noise_word[2]; \
        force core .acc_set = noise_word[3 +: SET_BITS]; \
        force core .acc_tag = noise_word[31 -: TAG_BITS]; \
        force core .acc_id = noise_word[7 +: ID_BITS]; \
        force core .acc_lanes = '1; \
        force core .acc_data = noise_line; \
        force core .fill_valid = 1'b0; \
        force core .fill_beat = noise_word[17]; \
        force core .fill_data = noise_line[HALF_LINE_BITS-1 -: BEAT_BITS]; \
        force core .scan_in = noise_word[20 +: SLICE_SCAN_CHAINS]; \
      end else begin \
        force core .rst_n = 1'bx; \
        force core .acc_valid = 'x; \
        force core .acc_store = 'x; \
        force core .acc_half = 'x; \
        force core .acc_set = 'x; \
        force core .acc_tag = 'x; \
        force core .acc_id = 'x; \
        force core .acc_lanes = 'x; \
        force core .acc_data = 'x; \
        force core .fill_valid = 'x; \
        force core .fill_beat = 'x; \
        force core .fill_data = 'x; \
        force core .scan_in = 'x; \
      end \
      #0.01; \
      if (!$isunknown(slice .rsp_valid) || !$isunknown(slice .wb_data) || clamp .A !== 1'bx) begin \
        report($sformatf("slice %0d: an output or its clamp input did not take the forced unknown", index)); \
      end \
    end else begin \
      release slice .acc_credit; \
      release slice .rsp_valid; \
      release slice .rsp_id; \
      release slice .rsp_lanes; \
      release slice .rsp_data; \
      release slice .miss_valid; \
      release slice .miss_set; \
      release slice .miss_tag; \
      release slice .miss_half; \
      release slice .wb_valid; \
      release slice .wb_beat; \
      release slice .wb_set; \
      release slice .wb_tag; \
      release slice .wb_half; \
      release slice .wb_data; \
      release slice .flush_done; \
      release slice .bist_done; \
      release slice .bist_fail; \
      release slice .idle; \
      release slice .scan_out; \
      if (reset_bypassed && !power_up_done) force core .rst_n = 1'b1; \
      else release core .rst_n; \
      release core .acc_valid; \
      release core .acc_store; \
      release core .acc_half; \
      release core .acc_set; \
      release core .acc_tag; \
      release core .acc_id; \
      release core .acc_lanes; \
      release core .acc_data; \
      release core .fill_valid; \
      release core .fill_beat; \
      release core .fill_data; \
      release core .scan_in; \
    end \
  end \
  always @(negedge lmu_tb.clk) begin \
    if (slices_off && !isolation_bypassed && clamp .B !== 1'b0) begin \
      report($sformatf("slice %0d: clamp enable is %b while the slices are off", index, clamp .B)); \
    end \
    if (slices_off && SLICE_SHELL && $isunknown(slice .rst_n)) begin \
      report($sformatf("slice %0d: the rst_n net of the top is unknown while the slices are off", index)); \
    end \
  end

  // A force on one clamp's enable pin reaches the enable net of every clamp, so
  // the fault drives the gate's output with what an open clamp would pass.
  bit open_clamp = 1'b0;

`ifdef POWER_CYCLE_NETLIST
`define OPEN_CLAMP lmu_tb.dut.\g_slice[3].u_clamp.g_bit[603].u_and .Y
`else
`define OPEN_CLAMP lmu_tb.dut.g_slice[3].u_clamp.g_bit[603].u_and.Y
`endif

  always @(slices_off) begin
    if (open_clamp && slices_off) force `OPEN_CLAMP = 1'bx;
    else if (open_clamp) release `OPEN_CLAMP;
  end

`ifdef POWER_CYCLE_NETLIST
  `SLICE_POWER(0, lmu_tb.dut.\g_slice[0].u_slice , lmu_tb.dut.\g_slice[0].u_slice .u_core, lmu_tb.dut.\g_slice[0].u_clamp.g_bit[0].u_and )
  `SLICE_POWER(1, lmu_tb.dut.\g_slice[1].u_slice , lmu_tb.dut.\g_slice[1].u_slice .u_core, lmu_tb.dut.\g_slice[1].u_clamp.g_bit[0].u_and )
  `SLICE_POWER(2, lmu_tb.dut.\g_slice[2].u_slice , lmu_tb.dut.\g_slice[2].u_slice .u_core, lmu_tb.dut.\g_slice[2].u_clamp.g_bit[0].u_and )
  `SLICE_POWER(3, lmu_tb.dut.\g_slice[3].u_slice , lmu_tb.dut.\g_slice[3].u_slice .u_core, lmu_tb.dut.\g_slice[3].u_clamp.g_bit[0].u_and )
  `SLICE_POWER(4, lmu_tb.dut.\g_slice[4].u_slice , lmu_tb.dut.\g_slice[4].u_slice .u_core, lmu_tb.dut.\g_slice[4].u_clamp.g_bit[0].u_and )
  `SLICE_POWER(5, lmu_tb.dut.\g_slice[5].u_slice , lmu_tb.dut.\g_slice[5].u_slice .u_core, lmu_tb.dut.\g_slice[5].u_clamp.g_bit[0].u_and )
  if (NUM_SLICES == 8) begin : g_slices_6_7
    `SLICE_POWER(6, lmu_tb.dut.\g_slice[6].u_slice , lmu_tb.dut.\g_slice[6].u_slice .u_core, lmu_tb.dut.\g_slice[6].u_clamp.g_bit[0].u_and )
    `SLICE_POWER(7, lmu_tb.dut.\g_slice[7].u_slice , lmu_tb.dut.\g_slice[7].u_slice .u_core, lmu_tb.dut.\g_slice[7].u_clamp.g_bit[0].u_and )
  end

  // Fault for the check of the top's rst_n nets: a force on the shell's own rst_n
  // pin lands on the top's net.
  bit top_reset_forced = 1'b0;

  always @(slices_off) begin
    if (top_reset_forced && slices_off) force lmu_tb.dut.\g_slice[0].u_slice .rst_n = 1'bx;
    else if (top_reset_forced) release lmu_tb.dut.\g_slice[0].u_slice .rst_n;
  end

  // Check every clamp output while off, from the gates that the make target lists
  function automatic void clamp_open(int slice, int bit_index);
    report($sformatf("slice %0d: clamp output %0d is not zero while the slices are off", slice, bit_index));
  endfunction

  always @(negedge lmu_tb.clk) begin
    if (slices_off && !isolation_bypassed) begin
`include "clamp_checks.svh"
    end
  end
`else
  `SLICE_POWER(0, lmu_tb.dut.g_slice[0].u_slice, lmu_tb.dut.g_slice[0].u_slice, lmu_tb.dut.g_slice[0].u_clamp.g_bit[0].u_and)
  `SLICE_POWER(1, lmu_tb.dut.g_slice[1].u_slice, lmu_tb.dut.g_slice[1].u_slice, lmu_tb.dut.g_slice[1].u_clamp.g_bit[0].u_and)
  `SLICE_POWER(2, lmu_tb.dut.g_slice[2].u_slice, lmu_tb.dut.g_slice[2].u_slice, lmu_tb.dut.g_slice[2].u_clamp.g_bit[0].u_and)
  `SLICE_POWER(3, lmu_tb.dut.g_slice[3].u_slice, lmu_tb.dut.g_slice[3].u_slice, lmu_tb.dut.g_slice[3].u_clamp.g_bit[0].u_and)
  `SLICE_POWER(4, lmu_tb.dut.g_slice[4].u_slice, lmu_tb.dut.g_slice[4].u_slice, lmu_tb.dut.g_slice[4].u_clamp.g_bit[0].u_and)
  `SLICE_POWER(5, lmu_tb.dut.g_slice[5].u_slice, lmu_tb.dut.g_slice[5].u_slice, lmu_tb.dut.g_slice[5].u_clamp.g_bit[0].u_and)
  if (NUM_SLICES == 8) begin : g_slices_6_7
    `SLICE_POWER(6, lmu_tb.dut.g_slice[6].u_slice, lmu_tb.dut.g_slice[6].u_slice, lmu_tb.dut.g_slice[6].u_clamp.g_bit[0].u_and)
    `SLICE_POWER(7, lmu_tb.dut.g_slice[7].u_slice, lmu_tb.dut.g_slice[7].u_slice, lmu_tb.dut.g_slice[7].u_clamp.g_bit[0].u_and)
  end

  // Check every clamp output while off, which the RTL names as one vector per slice
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_clamp_check
    always @(negedge lmu_tb.clk) begin
      if (slices_off && !isolation_bypassed && lmu_tb.dut.g_slice[s].u_clamp.data_out !== '0) begin
        report($sformatf("slice %0d: clamp outputs not all zero while the slices are off", s));
      end
    end
  end

  // Hold two invariants that no port shows.
  // The miss register sends a victim's lower half first, so the lower half is
  // never pending when the upper half's last beat leaves.
  int upper_half_checks = 0;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_miss_check
    always @(posedge lmu_tb.clk) begin
      if (lmu_tb.dut.g_slice[s].u_slice.rst_n === 1'b1 && lmu_tb.dut.g_slice[s].u_slice.u_miss.beat_done === 1'b1 &&
          lmu_tb.dut.g_slice[s].u_slice.u_miss.flushing_q === 1'b0 &&
          lmu_tb.dut.g_slice[s].u_slice.u_miss.wb_half_q === 1'b1) begin
        upper_half_checks++;
        if (lmu_tb.dut.g_slice[s].u_slice.u_miss.pending_q[0] !== 1'b0) begin
          report($sformatf("slice %0d: upper half written back with the lower half still pending", s));
        end
      end
    end

    initial begin
      if ($test$plusargs("both_halves_pending")) force lmu_tb.dut.g_slice[s].u_slice.u_miss.pending_q = 2'b11;
    end
  end

  // The sequencer is active for as long as it holds a command done.
  always @(posedge lmu_tb.clk) begin
    if (lmu_tb.dut.u_sequencer.command_done === 1'b1 && lmu_tb.dut.u_sequencer.core_active !== 1'b1) begin
      report("sequencer: command done while core_active is low");
    end
  end

  // Report how much of the tag state in slice 0 the rail left behind
  always @(negedge slices_off) begin
    int set_bits = 0;
    int unknown_bits = 0;
    foreach (lmu_tb.dut.g_slice[0].u_slice.u_tags.valid_q[set, way, half]) begin
      if (lmu_tb.dut.g_slice[0].u_slice.u_tags.valid_q[set][way][half] === 1'b1) set_bits++;
      else if (lmu_tb.dut.g_slice[0].u_slice.u_tags.valid_q[set][way][half] !== 1'b0) unknown_bits++;
    end
    $display("power_cycle: %0.3f ns: slice 0 valid bits at power-up, before its reset: %0d set, %0d unknown",
             $realtime, set_bits, unknown_bits);
  end
`endif

  // Faults for the self-tests
  initial begin
    if ($test$plusargs("no_isolation")) begin
      $display("power_cycle: isolation bypassed by +no_isolation");
      isolation_bypassed = 1'b1;
      force lmu_tb.dut.u_isolation_gate.Y = 1'b1;
    end
`ifndef POWER_CYCLE_NETLIST
    if ($test$plusargs("no_core_active")) begin
      $display("power_cycle: sequencer core_active held low by +no_core_active");
      force lmu_tb.dut.u_sequencer.core_active = 1'b0;
    end
    if ($test$plusargs("both_halves_pending")) begin
      $display("power_cycle: write-backs marked as both halves pending by +both_halves_pending");
    end
`endif
    if ($test$plusargs("open_clamp")) begin
      $display("power_cycle: clamp of slice 3 output bit 603 passes its unknown input by +open_clamp");
      open_clamp = 1'b1;
    end
    if ($test$plusargs("no_power_up_reset")) begin
      $display("power_cycle: slices held out of reset over power-up by +no_power_up_reset");
      reset_bypassed = 1'b1;
    end
`ifdef POWER_CYCLE_NETLIST
    if ($test$plusargs("top_reset_forced")) begin
      $display("power_cycle: rst_n of slice 0 forced unknown at the top's net by +top_reset_forced");
      top_reset_forced = 1'b1;
    end
`endif
  end

  initial begin
    if (NUM_SLICES != 6 && NUM_SLICES != 8) begin
      $fatal(1, "power_cycle: the wrapper lists 6 or 8 slices, the unit has %0d", NUM_SLICES);
    end
  end

  task automatic expect_known(string name, logic [HALF_LINE_BITS-1:0] value, ref int count);
    count++;
    if ($isunknown(value)) begin
      unknowns++;
      report($sformatf("%s %s is unknown", slices_off ? "slices off:" : "slices on:", name));
    end
  endtask

  function automatic logic [HALF_LINE_BITS-1:0] active_lanes(logic [HALF_LINE_BITS-1:0] data, logic [LANES-1:0] lanes);
    logic [HALF_LINE_BITS-1:0] kept = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) kept[lane*32 +: 32] = data[lane*32 +: 32];
    end
    return kept;
  endfunction

  // While the slices are off every output must be known, data included.
  // While they are on, data is checked only where its valid defines it.
  always @(negedge lmu_tb.clk) begin
    if (slices_off) begin
      expect_known("req_ready", lmu_tb.req_ready, checks_off);
      expect_known("rsp_valid", lmu_tb.rsp_valid, checks_off);
      expect_known("rsp_tag", lmu_tb.rsp_tag, checks_off);
      expect_known("rsp_lanes", lmu_tb.rsp_lanes, checks_off);
      expect_known("rsp_data", lmu_tb.rsp_data, checks_off);
      expect_known("l2_req_valid", lmu_tb.l2_req_valid, checks_off);
      expect_known("l2_req_write", lmu_tb.l2_req_write, checks_off);
      expect_known("l2_req_beat", lmu_tb.l2_req_beat, checks_off);
      expect_known("l2_req_addr", lmu_tb.l2_req_addr, checks_off);
      expect_known("l2_req_data", lmu_tb.l2_req_data, checks_off);
      expect_known("csr_ack", lmu_tb.csr_ack, checks_off);
      expect_known("csr_rdata", lmu_tb.csr_rdata, checks_off);
      expect_known("nbr_out_valid", lmu_tb.nbr_out_valid, checks_off);
      expect_known("nbr_out_data", lmu_tb.nbr_out_data, checks_off);
      expect_known("scan_out", lmu_tb.scan_out, checks_off);
    end else if (unit_started) begin
      expect_known("req_ready", lmu_tb.req_ready, checks_on);
      expect_known("rsp_valid", lmu_tb.rsp_valid, checks_on);
      expect_known("l2_req_valid", lmu_tb.l2_req_valid, checks_on);
      expect_known("csr_ack", lmu_tb.csr_ack, checks_on);
      expect_known("nbr_out_valid", lmu_tb.nbr_out_valid, checks_on);
      if (lmu_tb.rsp_valid === 1'b1) begin
        expect_known("rsp_tag", lmu_tb.rsp_tag, checks_on);
        expect_known("rsp_lanes", lmu_tb.rsp_lanes, checks_on);
        expect_known("rsp_data in rsp_lanes", active_lanes(lmu_tb.rsp_data, lmu_tb.rsp_lanes), checks_on);
      end
      if (lmu_tb.l2_req_valid === 1'b1) begin
        expect_known("l2_req_write", lmu_tb.l2_req_write, checks_on);
        expect_known("l2_req_beat", lmu_tb.l2_req_beat, checks_on);
        expect_known("l2_req_addr", lmu_tb.l2_req_addr, checks_on);
        if (lmu_tb.l2_req_write === 1'b1) begin
          expect_known("l2_req_data", lmu_tb.l2_req_data, checks_on);
        end
      end
      if (lmu_tb.csr_ack === 1'b1) begin
        expect_known("csr_rdata", lmu_tb.csr_rdata, checks_on);
      end
      if (lmu_tb.nbr_out_valid === 1'b1) begin
        expect_known("nbr_out_data", lmu_tb.nbr_out_data, checks_on);
      end
    end
  end

  // Give the verdict after the bench has printed its own
  final begin
`ifndef POWER_CYCLE_NETLIST
    $display("power_cycle: %0d write-backs of an upper half checked for a pending lower half", upper_half_checks);
`endif
    $display("power_cycle: %0d windows off, %0d scrambled, %0d output checks while off, %0d while on, %0d unknown, %0d failures",
             windows, scrambles, checks_off, checks_on, unknowns, failures);
    if (windows == 0 || scrambles == 0 || checks_off == 0 || checks_on == 0) begin
      $display("POWER CYCLE FAIL");
      $error("power_cycle: the slices were never seen off and on again");
    end else if (failures != 0 || lmu_tb.errors != 0) begin
      $display("POWER CYCLE FAIL");
      $error("power_cycle: unknown outputs or bench errors");
    end else begin
      $display("POWER CYCLE PASS");
    end
  end

endmodule
