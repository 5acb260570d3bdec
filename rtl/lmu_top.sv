// Tolosa-LMU top

module lmu_top
  import lmu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           req_valid,
  input  logic                           req_store,
  input  logic                           req_half,
  input  logic [ID_BITS-1:0]             req_tag,
  input  logic [LANES-1:0]               req_active,
  input  logic [LANES*OFFSET_BITS-1:0]   req_offset,
  input  logic [HALF_LINE_BITS-1:0]      req_data,
  output logic                           req_ready,

  output logic                           rsp_valid,
  output logic [ID_BITS-1:0]             rsp_tag,
  output logic [LANES-1:0]               rsp_lanes,
  output logic [HALF_LINE_BITS-1:0]      rsp_data,

  output logic                           l2_req_valid,
  output logic                           l2_req_write,
  output logic                           l2_req_beat,
  output logic [L2_ADDR_BITS-1:0]        l2_req_addr,
  output logic [BEAT_BITS-1:0]           l2_req_data,
  input  logic                           l2_credit,
  input  logic                           l2_fill_valid,
  input  logic                           l2_fill_beat,
  input  logic [L2_ADDR_BITS-1:0]        l2_fill_addr,
  input  logic [BEAT_BITS-1:0]           l2_fill_data,

  input  logic                           clk_csr,
  input  logic                           rst_csr_n,
  input  logic                           csr_req,
  input  logic                           csr_write,
  input  logic [CSR_ADDR_BITS-1:0]       csr_addr,
  input  logic [CSR_DATA_BITS-1:0]       csr_wdata,
  output logic                           csr_ack,
  output logic [CSR_DATA_BITS-1:0]       csr_rdata,

  input  logic                           nbr_in_valid,
  input  logic [HALF_LINE_BITS-1:0]      nbr_in_data,
  output logic                           nbr_out_valid,
  output logic [HALF_LINE_BITS-1:0]      nbr_out_data,

  input  logic                           scan_en,
  // the top's own chain inputs are connected when the layout stitches the chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]         scan_out
);

  localparam int COLUMNS = NUM_SLICES / 2;
  localparam int SLICE_SCAN_BITS = NUM_SLICES * SLICE_SCAN_CHAINS;
  localparam int SLICE_OUT_BITS = 1 + (1 + ID_BITS + LANES + HALF_LINE_BITS) + (1 + SET_BITS + TAG_BITS + 1)
                                  + (1 + 1 + SET_BITS + TAG_BITS + 1 + BEAT_BITS) + 4 + SLICE_SCAN_CHAINS;

  logic core_rst_n;
  logic csr_rst_n;
  logic isolation_pass;
  logic isolation_open;

  // request path
  logic                                 request_open;
  logic                                 request_empty;
  logic                                 access_valid;
  logic                                 access_ready;
  logic                                 access_store;
  logic                                 access_half;
  logic [ID_BITS-1:0]                   access_id;
  logic [LANES-1:0]                     access_lanes;
  logic [NUM_SLICES-1:0]                access_slice;
  logic [SET_BITS-1:0]                  access_set;
  logic [TAG_BITS-1:0]                  access_tag;
  logic [HALF_LINE_BITS-1:0]            access_data;
  logic                                 issue_send;
  logic [NUM_SLICES-1:0]                issue_slice;
  logic                                 issue_store;
  logic                                 issue_half;
  logic [ID_BITS-1:0]                   issue_id;
  logic [LANES-1:0]                     issue_lanes;
  logic [SET_BITS-1:0]                  issue_set;
  logic [TAG_BITS-1:0]                  issue_tag;
  logic [HALF_LINE_BITS-1:0]            issue_data;
  logic                                 issue_empty;
  logic                                 credits_full;
  logic                                 slices_released;
  logic                                 credit_load;
  logic [NUM_SLICES-1:0]                acc_valid;
  logic [COLUMNS-1:0]                   acc_store;
  logic [COLUMNS-1:0]                   acc_half;
  logic [COLUMNS-1:0][SET_BITS-1:0]     acc_set;
  logic [COLUMNS-1:0][TAG_BITS-1:0]     acc_tag;
  logic [COLUMNS-1:0][ID_BITS-1:0]      acc_id;
  logic [COLUMNS-1:0][LANES-1:0]        acc_lanes;
  logic [COLUMNS-1:0][HALF_LINE_BITS-1:0] acc_data;
  logic                                 distribute_empty;
  logic                                 return_empty;

  // slice outputs after their clamps
  logic [NUM_SLICES-1:0]                slice_credit;
  logic [NUM_SLICES-1:0]                slice_rsp_valid;
  logic [NUM_SLICES-1:0][ID_BITS-1:0]   slice_rsp_id;
  logic [NUM_SLICES-1:0][LANES-1:0]     slice_rsp_lanes;
  logic [NUM_SLICES-1:0][HALF_LINE_BITS-1:0] slice_rsp_data;
  logic [NUM_SLICES-1:0]                slice_miss_valid;
  logic [NUM_SLICES-1:0][SET_BITS-1:0]  slice_miss_set;
  logic [NUM_SLICES-1:0][TAG_BITS-1:0]  slice_miss_tag;
  logic [NUM_SLICES-1:0]                slice_miss_half;
  logic [NUM_SLICES-1:0]                slice_wb_valid;
  logic [NUM_SLICES-1:0]                slice_wb_beat;
  logic [NUM_SLICES-1:0][SET_BITS-1:0]  slice_wb_set;
  logic [NUM_SLICES-1:0][TAG_BITS-1:0]  slice_wb_tag;
  logic [NUM_SLICES-1:0]                slice_wb_half;
  logic [NUM_SLICES-1:0][BEAT_BITS-1:0] slice_wb_data;
  logic [NUM_SLICES-1:0]                slice_flush_done;
  logic [NUM_SLICES-1:0]                slice_bist_done;
  logic [NUM_SLICES-1:0]                slice_bist_fail;
  logic [NUM_SLICES-1:0]                slice_idle;
  logic [NUM_SLICES-1:0][SLICE_SCAN_CHAINS-1:0] slice_scan_out;
  logic [SCAN_CHAINS-1:0]               chain_end;

  // slice inputs from the top
  logic [NUM_SLICES-1:0]                rsp_grant;
  logic [NUM_SLICES-1:0]                miss_grant;
  logic [NUM_SLICES-1:0]                wb_grant;
  logic [NUM_SLICES-1:0]                fill_valid;
  logic                                 fill_beat;
  logic [BEAT_BITS-1:0]                 fill_data;
  logic [NUM_SLICES-1:0]                slice_rst_n;
  logic [NUM_SLICES-1:0]                slice_reset_n;
  logic                                 flush_request;
  logic                                 bist_start;
  logic                                 isolate;

  // sequencer and register port
  logic                                 l2_idle;
  logic                                 command_request;
  logic [1:0]                           command_code;
  logic                                 reset_seen;
  logic                                 core_active;
  logic                                 command_done;
  logic                                 command_illegal;
  logic [1:0]                           state_code;
  logic                                 core_reset_flag;
  logic [NUM_SLICES-1:0]                bist_fail_record;
  logic                                 bist_completed;

  // resets
  lmu_reset_sync u_core_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .rst_out_n(core_rst_n)
  );

  lmu_reset_sync u_csr_reset (
    .clk(clk_csr),
    .rst_in_n(rst_csr_n),
    .rst_out_n(csr_rst_n)
  );

  // Clamps pass while scan shifts, so that slice chains reach the top. Otherwise
  // they follow the sequencer and hold from the moment the core reset asserts.
  // The enable is one kit gate so that synthesis cannot duplicate it, and the
  // isolation audit and the power intent find it by this instance name.
  assign isolation_open = ~isolate;

  AO21x2_ASAP7_75t_L u_isolation_gate (
    .A1(isolation_open),
    .A2(core_rst_n),
    .B(scan_en),
    .Y(isolation_pass)
  );

  // Hold the slices in reset from the moment the core reset asserts, ahead of the
  // sequencer's first clock edge, so that no slice runs from its power-up state.
  assign slice_reset_n = slice_rst_n & {NUM_SLICES{core_rst_n}};

  // request register and address generator
  lmu_request u_request (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .request_open(request_open),
    .req_valid(req_valid),
    .req_store(req_store),
    .req_half(req_half),
    .req_tag(req_tag),
    .req_active(req_active),
    .req_offset(req_offset),
    .req_data(req_data),
    .req_ready(req_ready),
    .access_valid(access_valid),
    .access_ready(access_ready),
    .access_store(access_store),
    .access_half(access_half),
    .access_id(access_id),
    .access_lanes(access_lanes),
    .access_slice(access_slice),
    .access_set(access_set),
    .access_tag(access_tag),
    .access_data(access_data),
    .empty(request_empty)
  );

  // issue register and credits
  lmu_issue u_issue (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .access_valid(access_valid),
    .access_ready(access_ready),
    .access_store(access_store),
    .access_half(access_half),
    .access_id(access_id),
    .access_lanes(access_lanes),
    .access_slice(access_slice),
    .access_set(access_set),
    .access_tag(access_tag),
    .access_data(access_data),
    .slice_credit(slice_credit),
    .slices_released(slices_released),
    .credit_load(credit_load),
    .issue_send(issue_send),
    .issue_slice(issue_slice),
    .issue_store(issue_store),
    .issue_half(issue_half),
    .issue_id(issue_id),
    .issue_lanes(issue_lanes),
    .issue_set(issue_set),
    .issue_tag(issue_tag),
    .issue_data(issue_data),
    .empty(issue_empty),
    .credits_full(credits_full)
  );

  // distribution registers of the columns
  lmu_distribute u_distribute (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .issue_send(issue_send),
    .issue_slice(issue_slice),
    .issue_store(issue_store),
    .issue_half(issue_half),
    .issue_id(issue_id),
    .issue_lanes(issue_lanes),
    .issue_set(issue_set),
    .issue_tag(issue_tag),
    .issue_data(issue_data),
    .acc_valid(acc_valid),
    .acc_store(acc_store),
    .acc_half(acc_half),
    .acc_set(acc_set),
    .acc_tag(acc_tag),
    .acc_id(acc_id),
    .acc_lanes(acc_lanes),
    .acc_data(acc_data),
    .empty(distribute_empty)
  );

  // slices and their clamps
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    logic                      out_acc_credit;
    logic                      out_rsp_valid;
    logic [ID_BITS-1:0]        out_rsp_id;
    logic [LANES-1:0]          out_rsp_lanes;
    logic [HALF_LINE_BITS-1:0] out_rsp_data;
    logic                      out_miss_valid;
    logic [SET_BITS-1:0]       out_miss_set;
    logic [TAG_BITS-1:0]       out_miss_tag;
    logic                      out_miss_half;
    logic                      out_wb_valid;
    logic                      out_wb_beat;
    logic [SET_BITS-1:0]       out_wb_set;
    logic [TAG_BITS-1:0]       out_wb_tag;
    logic                      out_wb_half;
    logic [BEAT_BITS-1:0]      out_wb_data;
    logic                      out_flush_done;
    logic                      out_bist_done;
    logic                      out_bist_fail;
    logic                      out_idle;
    logic [SLICE_SCAN_CHAINS-1:0] out_scan;

    lmu_slice u_slice (
      .clk(clk),
      .rst_n(slice_reset_n[s]),
      .acc_valid(acc_valid[s]),
      .acc_store(acc_store[s/2]),
      .acc_half(acc_half[s/2]),
      .acc_set(acc_set[s/2]),
      .acc_tag(acc_tag[s/2]),
      .acc_id(acc_id[s/2]),
      .acc_lanes(acc_lanes[s/2]),
      .acc_data(acc_data[s/2]),
      .acc_credit(out_acc_credit),
      .rsp_valid(out_rsp_valid),
      .rsp_id(out_rsp_id),
      .rsp_lanes(out_rsp_lanes),
      .rsp_data(out_rsp_data),
      .rsp_grant(rsp_grant[s]),
      .miss_valid(out_miss_valid),
      .miss_set(out_miss_set),
      .miss_tag(out_miss_tag),
      .miss_half(out_miss_half),
      .miss_grant(miss_grant[s]),
      .wb_valid(out_wb_valid),
      .wb_beat(out_wb_beat),
      .wb_set(out_wb_set),
      .wb_tag(out_wb_tag),
      .wb_half(out_wb_half),
      .wb_data(out_wb_data),
      .wb_grant(wb_grant[s]),
      .fill_valid(fill_valid[s]),
      .fill_beat(fill_beat),
      .fill_data(fill_data),
      .flush_req(flush_request),
      .bist_start(bist_start),
      .flush_done(out_flush_done),
      .bist_done(out_bist_done),
      .bist_fail(out_bist_fail),
      .idle(out_idle),
      .scan_en(scan_en),
      .scan_in(scan_in[s*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
      .scan_out(out_scan)
    );

    // nothing but these gates reads a slice output
    lmu_iso_clamp #(
      .WIDTH(SLICE_OUT_BITS)
    ) u_clamp (
      .data_in({out_acc_credit,
                out_rsp_valid, out_rsp_id, out_rsp_lanes, out_rsp_data,
                out_miss_valid, out_miss_set, out_miss_tag, out_miss_half,
                out_wb_valid, out_wb_beat, out_wb_set, out_wb_tag, out_wb_half, out_wb_data,
                out_flush_done, out_bist_done, out_bist_fail, out_idle,
                out_scan}),
      .enable_n(isolation_pass),
      .data_out({slice_credit[s],
                 slice_rsp_valid[s], slice_rsp_id[s], slice_rsp_lanes[s], slice_rsp_data[s],
                 slice_miss_valid[s], slice_miss_set[s], slice_miss_tag[s], slice_miss_half[s],
                 slice_wb_valid[s], slice_wb_beat[s], slice_wb_set[s], slice_wb_tag[s], slice_wb_half[s], slice_wb_data[s],
                 slice_flush_done[s], slice_bist_done[s], slice_bist_fail[s], slice_idle[s],
                 slice_scan_out[s]})
    );

    assign chain_end[s*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS] = slice_scan_out[s];
  end

  // top chains are stitched in the layout, so their RTL ends are tied low
  assign chain_end[SCAN_CHAINS-1:SLICE_SCAN_BITS] = '0;

  // The last flop of a chain has no reset, so each scan output is held low outside
  // shift. One kit gate a chain, so that synthesis keeps it and the stitch finds it.
  for (genvar chain = 0; chain < SCAN_CHAINS; chain++) begin : g_scan_out
    AND2x2_ASAP7_75t_L u_scan_gate (
      .A(chain_end[chain]),
      .B(scan_en),
      .Y(scan_out[chain])
    );
  end

  // return mux
  lmu_return u_return (
    .clk(clk),
    .rst_n(core_rst_n),
    .slice_valid(slice_rsp_valid),
    .slice_id(slice_rsp_id),
    .slice_lanes(slice_rsp_lanes),
    .slice_data(slice_rsp_data),
    .slice_grant(rsp_grant),
    .rsp_valid(rsp_valid),
    .rsp_tag(rsp_tag),
    .rsp_lanes(rsp_lanes),
    .rsp_data(rsp_data),
    .empty(return_empty)
  );

  // L2 port
  lmu_l2_port u_l2_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .miss_valid(slice_miss_valid),
    .miss_set(slice_miss_set),
    .miss_tag(slice_miss_tag),
    .miss_half(slice_miss_half),
    .miss_grant(miss_grant),
    .wb_valid(slice_wb_valid),
    .wb_beat(slice_wb_beat),
    .wb_set(slice_wb_set),
    .wb_tag(slice_wb_tag),
    .wb_half(slice_wb_half),
    .wb_data(slice_wb_data),
    .wb_grant(wb_grant),
    .fill_valid(fill_valid),
    .fill_beat(fill_beat),
    .fill_data(fill_data),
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
    .idle(l2_idle)
  );

  // power sequencer
  lmu_sequencer u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .command_request(command_request),
    .command_code(command_code),
    .reset_seen(reset_seen),
    .core_active(core_active),
    .command_done(command_done),
    .command_illegal(command_illegal),
    .state_code(state_code),
    .core_reset_flag(core_reset_flag),
    .bist_fail_record(bist_fail_record),
    .bist_completed(bist_completed),
    .slice_rst_n(slice_rst_n),
    .flush_request(flush_request),
    .bist_start(bist_start),
    .isolate(isolate),
    .slice_idle(slice_idle),
    .slice_flush_done(slice_flush_done),
    .slice_bist_done(slice_bist_done),
    .slice_bist_fail(slice_bist_fail),
    .slices_released(slices_released),
    .credit_load(credit_load),
    .request_open(request_open),
    .pipeline_empty(request_empty & issue_empty & distribute_empty & return_empty),
    .credits_full(credits_full),
    .l2_idle(l2_idle)
  );

  // register port
  lmu_csr u_csr (
    .clk_csr(clk_csr),
    .rst_n(csr_rst_n),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .command_request(command_request),
    .command_code(command_code),
    .reset_seen(reset_seen),
    .core_active(core_active),
    .command_done(command_done),
    .command_illegal(command_illegal),
    .state_code(state_code),
    .core_reset_flag(core_reset_flag),
    .bist_fail_record(bist_fail_record),
    .bist_completed(bist_completed)
  );

  // neighbor pass-through
  lmu_nbr_pipe u_nbr_pipe (
    .clk(clk),
    .scan_en(scan_en),
    .in_valid(nbr_in_valid),
    .in_data(nbr_in_data),
    .out_valid(nbr_out_valid),
    .out_data(nbr_out_data)
  );

endmodule
