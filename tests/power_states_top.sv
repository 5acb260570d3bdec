// Activity windows for power by state

module power_states_top;

  timeunit 1ns;
  timeprecision 1ps;

  import lmu_pkg::*;
  import lmu_ref_pkg::*;

  // The storm sends 48 groups of eight full waves, each two measured half-waves of 64 bytes.
  localparam longint STORM_BYTES = 48 * 8 * 2 * 64;
  localparam int SETTLE_CYCLES = 16;
  localparam int OFF_SETTLE_CYCLES = 32;

  lmu_tb lmu_tb ();

  string state = "";
  string vcd_file = "power_states.vcd";
  string expected_test = "";
  bit dumping = 1'b0;
  bit window_done = 1'b0;
  realtime window_start = 0.0;
  realtime window_end = 0.0;
  int accepts = 0;
  longint window_cycles = 0;
  int window_accepts = 0;

  // Pick the run that carries each state
  initial begin
    if (!$value$plusargs("power_state=%s", state)) $fatal(1, "power_states: no +power_state given");
    void'($value$plusargs("power_vcd=%s", vcd_file));
    case (state)
      "storm", "storm_neighbor": expected_test = "storm";
      "idle", "neighbor": expected_test = "load_hit";
      "slices_off": expected_test = "power_cycle";
      default: $fatal(1, "power_states: no state named %s", state);
    endcase
    #0.01;
    if (lmu_tb.test_name != expected_test)
      $fatal(1, "power_states: state %s runs on +test=%s, not %s", state, expected_test, lmu_tb.test_name);
    $display("power_states: state %s on run %s, dump to %s", state, expected_test, vcd_file);

    // Drive the neighbor bus with a random beat every cycle
    if (state == "storm_neighbor" || state == "neighbor") lmu_tb.neighbor_mode = 2;

    // Hold the request port quiet for two long gaps.
    // Each gap ends with a store that has no active lane, which the unit accepts
    // with no access, so the bench's own requests queue behind them untouched.
    if (state == "idle" || state == "neighbor") begin
      automatic request_t gap = '0;
      gap.store = 1'b1;
      gap.idle = 8'd255;
      lmu_tb.push(gap);
      lmu_tb.push(gap);
    end
  end

  // Open and close the dump
  task automatic open_window();
    window_start = $realtime;
    $dumpfile(vcd_file);
    $dumpvars(1, lmu_tb.dut);
    if (state != "slices_off") begin
      $dumpvars(1, lmu_tb.dut.\g_slice[0].u_slice );
      $dumpvars(1, lmu_tb.dut.\g_slice[1].u_slice );
      $dumpvars(1, lmu_tb.dut.\g_slice[2].u_slice );
      $dumpvars(1, lmu_tb.dut.\g_slice[3].u_slice );
      $dumpvars(1, lmu_tb.dut.\g_slice[4].u_slice );
      $dumpvars(1, lmu_tb.dut.\g_slice[5].u_slice );
      $dumpvars(1, lmu_tb.dut.\g_slice[6].u_slice );
      $dumpvars(1, lmu_tb.dut.\g_slice[7].u_slice );
    end
    dumping = 1'b1;
    $display("power_states: %0.3f ns: window opened", $realtime);
  endtask

  task automatic close_window();
    window_end = $realtime;
    $dumpoff;
    $dumpflush;
    dumping = 1'b0;
    window_done = 1'b1;
    $display("power_states: %0.3f ns: window closed after %0d cycles", $realtime, window_cycles);
  endtask

  always @(negedge lmu_tb.clk) begin
    if (dumping) window_cycles++;
  end

  // Count accepted requests, closing a quiet window first at the edge that sees a request
  always @(posedge lmu_tb.clk) begin
    if ((state == "idle" || state == "neighbor") && dumping && lmu_tb.req_valid === 1'b1) close_window();
    if (lmu_tb.req_valid === 1'b1 && lmu_tb.req_ready === 1'b1) begin
      accepts++;
      if (dumping) window_accepts++;
    end
  end

  // Storm: from the first to the last measured acceptance
  always @(negedge lmu_tb.clk) begin
    if (state == "storm" || state == "storm_neighbor") begin
      if (!dumping && !window_done && lmu_tb.window_first >= 0) open_window();
      else if (dumping && lmu_tb.window_bytes >= STORM_BYTES) close_window();
    end
  end

  // Idle and neighbor: the gap between the two quiet stores
  always @(negedge lmu_tb.clk) begin
    if (state == "idle" || state == "neighbor") begin
      if (!dumping && !window_done && accepts == 1) begin
        repeat (SETTLE_CYCLES) @(negedge lmu_tb.clk);
        open_window();
      end
    end
  end

  // Slices off: from the first power-down acknowledge to the next power-up command.
  // The neighbor bus is stopped there, so the top runs only its clocks and the register port.
  bit unit_was_on = 1'b0;

  always @(negedge lmu_tb.clk) begin
    if (state == "slices_off") begin
      if (lmu_tb.unit_off == 0) unit_was_on = 1'b1;
      if (!dumping && !window_done && unit_was_on && lmu_tb.unit_off == 1) begin
        lmu_tb.neighbor_mode = 0;
        repeat (OFF_SETTLE_CYCLES) @(negedge lmu_tb.clk);
        open_window();
      end else if (dumping && lmu_tb.unit_off == 0) begin
        close_window();
      end
    end
  end

  // Report the window for the power script
  final begin
    if (!window_done) begin
      $display("POWER STATES FAIL");
      $error("power_states: the window of state %s never closed", state);
    end else if ((state == "idle" || state == "neighbor") && window_accepts != 0) begin
      $display("POWER STATES FAIL");
      $error("power_states: %0d requests accepted inside the quiet window", window_accepts);
    end else begin
      $display("POWER WINDOW %s %0d %0d %0d", state, longint'(window_start * 1000.0), longint'(window_end * 1000.0),
               window_cycles);
      if (state == "storm" || state == "storm_neighbor")
        $display("POWER BENCH WINDOW %0.1f %0.1f", lmu_tb.window_start_ns, lmu_tb.window_end_ns);
      $display("POWER STATES PASS");
    end
  end

endmodule
