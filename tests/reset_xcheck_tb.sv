// Four-state reset check of the top

module reset_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lmu_pkg::*;

  localparam real CLK_HALF_NS = 0.4715;
  localparam real CLK_CSR_HALF_NS = 2.5;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 40;
  localparam logic [7:0] STATUS = 8'h04;

  // inputs held idle and known
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic clk_csr = 1'b0;
  logic rst_csr_n = 1'b0;
  logic csr_req = 1'b0;
  logic csr_write = 1'b0;
  logic [CSR_ADDR_BITS-1:0] csr_addr = '0;
  logic [CSR_DATA_BITS-1:0] csr_wdata = '0;
  logic nbr_in_valid = 1'b0;
  logic scan_en = 1'b0;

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
  wire csr_ack;
  wire [CSR_DATA_BITS-1:0] csr_rdata;
  wire nbr_out_valid;
  wire [HALF_LINE_BITS-1:0] nbr_out_data;
  wire [SCAN_CHAINS-1:0] scan_out;

  int errors = 0;
  int checks = 0;
  bit checking = 1'b0;
  bit slices_off = 1'b0;
  string phase = "reset";

  lmu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(1'b0),
    .req_store(1'b0),
    .req_half(1'b0),
    .req_tag('0),
    .req_active('0),
    .req_offset('0),
    .req_data('0),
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
    .l2_credit(1'b0),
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
    .nbr_in_valid(nbr_in_valid),
    .nbr_in_data('0),
    .nbr_out_valid(nbr_out_valid),
    .nbr_out_data(nbr_out_data),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #(CLK_HALF_NS) clk = ~clk;
  always #(CLK_CSR_HALF_NS) clk_csr = ~clk_csr;

  // Drive every slice output unknown while the slices are off, as a rail at 0 V would.
  // A netlist of the top names each slice with its generate scope in one escaped name.
`define SLICE_POWER(path) \
  always @(slices_off) begin \
    if (slices_off) begin \
      force path .acc_credit = 'x; \
      force path .rsp_valid = 'x; \
      force path .rsp_id = 'x; \
      force path .rsp_lanes = 'x; \
      force path .rsp_data = 'x; \
      force path .miss_valid = 'x; \
      force path .miss_set = 'x; \
      force path .miss_tag = 'x; \
      force path .miss_half = 'x; \
      force path .wb_valid = 'x; \
      force path .wb_beat = 'x; \
      force path .wb_set = 'x; \
      force path .wb_tag = 'x; \
      force path .wb_half = 'x; \
      force path .wb_data = 'x; \
      force path .flush_done = 'x; \
      force path .bist_done = 'x; \
      force path .bist_fail = 'x; \
      force path .idle = 'x; \
      force path .scan_out = 'x; \
      #1; \
      if (!$isunknown(path .rsp_valid) || !$isunknown(path .wb_data)) begin \
        errors++; \
        $display("reset_xcheck: the slice outputs of %m are not unknown"); \
      end \
    end else begin \
      release path .acc_credit; \
      release path .rsp_valid; \
      release path .rsp_id; \
      release path .rsp_lanes; \
      release path .rsp_data; \
      release path .miss_valid; \
      release path .miss_set; \
      release path .miss_tag; \
      release path .miss_half; \
      release path .wb_valid; \
      release path .wb_beat; \
      release path .wb_set; \
      release path .wb_tag; \
      release path .wb_half; \
      release path .wb_data; \
      release path .flush_done; \
      release path .bist_done; \
      release path .bist_fail; \
      release path .idle; \
      release path .scan_out; \
    end \
  end

`ifdef XCHECK_FLAT_NAMES
  `SLICE_POWER(dut.\g_slice[0].u_slice )
  `SLICE_POWER(dut.\g_slice[1].u_slice )
  `SLICE_POWER(dut.\g_slice[2].u_slice )
  `SLICE_POWER(dut.\g_slice[3].u_slice )
  `SLICE_POWER(dut.\g_slice[4].u_slice )
  `SLICE_POWER(dut.\g_slice[5].u_slice )
  if (NUM_SLICES == 8) begin : g_slices_6_7
    `SLICE_POWER(dut.\g_slice[6].u_slice )
    `SLICE_POWER(dut.\g_slice[7].u_slice )
  end
`else
  `SLICE_POWER(dut.g_slice[0].u_slice)
  `SLICE_POWER(dut.g_slice[1].u_slice)
  `SLICE_POWER(dut.g_slice[2].u_slice)
  `SLICE_POWER(dut.g_slice[3].u_slice)
  `SLICE_POWER(dut.g_slice[4].u_slice)
  `SLICE_POWER(dut.g_slice[5].u_slice)
  if (NUM_SLICES == 8) begin : g_slices_6_7
    `SLICE_POWER(dut.g_slice[6].u_slice)
    `SLICE_POWER(dut.g_slice[7].u_slice)
  end
`endif

  // Disable isolation for the self-test, which must then see unknowns
`ifndef XCHECK_FLAT_NAMES
  initial begin
    if ($test$plusargs("no_isolation")) begin
      $display("reset_xcheck: isolation disabled by +no_isolation");
      force dut.isolation_pass = 1'b1;
    end
  end
`endif

  // The slice instances are listed one by one above, for six or eight slices
  initial begin
    if (NUM_SLICES != 6 && NUM_SLICES != 8) begin
      $fatal(1, "reset_xcheck: the check lists 6 or 8 slices, the unit has %0d", NUM_SLICES);
    end
  end

  // Check the control outputs between clock edges
  task automatic expect_known(string name, logic [63:0] value);
    checks++;
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        $display("reset_xcheck: %t, %s: %s is unknown (%b)", $realtime, phase, name, value);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      expect_known("req_ready", req_ready);
      expect_known("rsp_valid", rsp_valid);
      expect_known("l2_req_valid", l2_req_valid);
      expect_known("csr_ack", csr_ack);
      expect_known("nbr_out_valid", nbr_out_valid);
      expect_known("scan_out", scan_out);
      if (csr_ack === 1'b1) begin
        expect_known("csr_rdata", csr_rdata);
      end
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Read STATUS through the register port
  task automatic read_status();
    @(posedge clk_csr);
    csr_addr <= STATUS;
    csr_write <= 1'b0;
    csr_req <= 1'b1;
    for (int cycle = 0; cycle < 32; cycle++) begin
      @(posedge clk_csr);
      if (csr_ack === 1'b1) begin
        csr_req <= 1'b0;
        $display("reset_xcheck: %s: STATUS reads %h", phase, csr_rdata);
        @(posedge clk_csr);
        return;
      end
    end
    csr_req <= 1'b0;
    errors++;
    $display("reset_xcheck: %s: no acknowledge for the STATUS read", phase);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    $display("reset_xcheck: both resets held for %0d cycles", RESET_CYCLES);
    wait_cycles(RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    rst_csr_n = 1'b1;
    checking = 1'b1;

    // slices powered and held in reset by the sequencer
    phase = "after reset";
    $display("reset_xcheck: %s, %0d cycles with idle inputs", phase, SETTLE_CYCLES);
    wait_cycles(SETTLE_CYCLES);
    read_status();

    // slice rail off with isolation on
    phase = "slices off";
    $display("reset_xcheck: %s, slice outputs forced unknown", phase);
    slices_off = 1'b1;
    wait_cycles(SETTLE_CYCLES);
    read_status();

    // core reset alone while the slices are off
    phase = "core reset with slices off";
    $display("reset_xcheck: %s", phase);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(SETTLE_CYCLES);
    read_status();

    // register reset alone while the slices are off
    phase = "register reset with slices off";
    $display("reset_xcheck: %s", phase);
    @(negedge clk_csr);
    rst_csr_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_csr);
    @(negedge clk_csr);
    rst_csr_n = 1'b1;
    wait_cycles(SETTLE_CYCLES);
    read_status();

    checking = 1'b0;
    $display("reset_xcheck: %0d output checks, %0d unknown", checks, errors);
    if (errors != 0) begin
      $display("RESET XCHECK FAIL");
      $error("control outputs were unknown after reset");
    end else begin
      $display("RESET XCHECK PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #100us;
    $display("RESET XCHECK FAIL");
    $error("watchdog expired");
    $finish;
  end

endmodule
