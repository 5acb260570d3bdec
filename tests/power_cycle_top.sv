// Slice power cycle with unknown slice outputs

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

  lmu_tb lmu_tb ();

  bit slices_off = 1'b0;
  bit unit_started = 1'b0;
  bit isolation_bypassed = 1'b0;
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

  // Force every slice output unknown while the slices are off.
  // A netlist of the top names each slice with its generate scope in one escaped name.
`define SLICE_POWER(index, slice, clamp) \
  always @(slices_off) begin \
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
    end \
  end \
  always @(negedge lmu_tb.clk) begin \
    if (slices_off && !isolation_bypassed && clamp .B !== 1'b0) begin \
      report($sformatf("slice %0d: clamp enable is %b while the slices are off", index, clamp .B)); \
    end \
  end

`ifdef POWER_CYCLE_NETLIST
  `SLICE_POWER(0, lmu_tb.dut.\g_slice[0].u_slice , lmu_tb.dut.\g_slice[0].u_clamp.g_bit[0].u_and )
  `SLICE_POWER(1, lmu_tb.dut.\g_slice[1].u_slice , lmu_tb.dut.\g_slice[1].u_clamp.g_bit[0].u_and )
  `SLICE_POWER(2, lmu_tb.dut.\g_slice[2].u_slice , lmu_tb.dut.\g_slice[2].u_clamp.g_bit[0].u_and )
  `SLICE_POWER(3, lmu_tb.dut.\g_slice[3].u_slice , lmu_tb.dut.\g_slice[3].u_clamp.g_bit[0].u_and )
  `SLICE_POWER(4, lmu_tb.dut.\g_slice[4].u_slice , lmu_tb.dut.\g_slice[4].u_clamp.g_bit[0].u_and )
  `SLICE_POWER(5, lmu_tb.dut.\g_slice[5].u_slice , lmu_tb.dut.\g_slice[5].u_clamp.g_bit[0].u_and )
  `SLICE_POWER(6, lmu_tb.dut.\g_slice[6].u_slice , lmu_tb.dut.\g_slice[6].u_clamp.g_bit[0].u_and )
  `SLICE_POWER(7, lmu_tb.dut.\g_slice[7].u_slice , lmu_tb.dut.\g_slice[7].u_clamp.g_bit[0].u_and )
`else
  `SLICE_POWER(0, lmu_tb.dut.g_slice[0].u_slice, lmu_tb.dut.g_slice[0].u_clamp.g_bit[0].u_and)
  `SLICE_POWER(1, lmu_tb.dut.g_slice[1].u_slice, lmu_tb.dut.g_slice[1].u_clamp.g_bit[0].u_and)
  `SLICE_POWER(2, lmu_tb.dut.g_slice[2].u_slice, lmu_tb.dut.g_slice[2].u_clamp.g_bit[0].u_and)
  `SLICE_POWER(3, lmu_tb.dut.g_slice[3].u_slice, lmu_tb.dut.g_slice[3].u_clamp.g_bit[0].u_and)
  `SLICE_POWER(4, lmu_tb.dut.g_slice[4].u_slice, lmu_tb.dut.g_slice[4].u_clamp.g_bit[0].u_and)
  `SLICE_POWER(5, lmu_tb.dut.g_slice[5].u_slice, lmu_tb.dut.g_slice[5].u_clamp.g_bit[0].u_and)
  `SLICE_POWER(6, lmu_tb.dut.g_slice[6].u_slice, lmu_tb.dut.g_slice[6].u_clamp.g_bit[0].u_and)
  `SLICE_POWER(7, lmu_tb.dut.g_slice[7].u_slice, lmu_tb.dut.g_slice[7].u_clamp.g_bit[0].u_and)

  // Hold the clamps open for the self-test, which must then see unknown outputs
  initial begin
    if ($test$plusargs("no_isolation")) begin
      $display("power_cycle: isolation bypassed by +no_isolation");
      isolation_bypassed = 1'b1;
      force lmu_tb.dut.isolation_pass = 1'b1;
    end
  end
`endif

  initial begin
    if (NUM_SLICES != 8) begin
      $fatal(1, "power_cycle: the wrapper lists 8 slices, the unit has %0d", NUM_SLICES);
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
    $display("power_cycle: %0d windows off, %0d output checks while off, %0d while on, %0d unknown, %0d failures",
             windows, checks_off, checks_on, unknowns, failures);
    if (windows == 0 || checks_off == 0 || checks_on == 0) begin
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
