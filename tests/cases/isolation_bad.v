// Isolation audit case: a buffer before one clamp, one pin without a clamp

module lmu_slice (clk, rsp_valid, rsp_data, scan_out);
  input clk;
  output rsp_valid;
  output [1:0] rsp_data;
  output scan_out;
endmodule

module lmu_top (clk, isolate_n, rsp_valid, rsp_data, scan_out);
  input clk;
  input isolate_n;
  output [1:0] rsp_valid;
  output [3:0] rsp_data;
  output [1:0] scan_out;
  wire isolation_pass;
  wire [1:0] slice_valid;
  wire [3:0] slice_data;
  wire [1:0] slice_scan;
  wire repaired;

  BUFx2_ASAP7_75t_L u_enable (.A(isolate_n), .Y(isolation_pass));

  lmu_slice \g_slice[0].u_slice (.clk(clk), .rsp_valid(slice_valid[0]), .rsp_data(slice_data[1:0]), .scan_out(slice_scan[0]));
  lmu_slice \g_slice[1].u_slice (.clk(clk), .rsp_valid(slice_valid[1]), .rsp_data(slice_data[3:2]), .scan_out(slice_scan[1]));

  AND2x2_ASAP7_75t_L \g_slice[0].u_clamp.g_bit[0].u_and (.A(slice_valid[0]), .B(isolation_pass), .Y(rsp_valid[0]));
  BUFx2_ASAP7_75t_L repair_buffer_17 (.A(slice_data[0]), .Y(repaired));
  AND2x2_ASAP7_75t_L \g_slice[0].u_clamp.g_bit[1].u_and (.A(repaired), .B(isolation_pass), .Y(rsp_data[0]));
  AND2x2_ASAP7_75t_L \g_slice[0].u_clamp.g_bit[2].u_and (.A(slice_data[1]), .B(isolation_pass), .Y(rsp_data[1]));
  AND2x2_ASAP7_75t_L \g_slice[0].u_clamp.g_bit[3].u_and (.A(slice_scan[0]), .B(isolation_pass), .Y(scan_out[0]));
  AND2x2_ASAP7_75t_L \g_slice[1].u_clamp.g_bit[0].u_and (.A(slice_valid[1]), .B(isolation_pass), .Y(rsp_valid[1]));
  AND2x2_ASAP7_75t_L \g_slice[1].u_clamp.g_bit[1].u_and (.A(slice_data[2]), .B(isolation_pass), .Y(rsp_data[2]));
  AND2x2_ASAP7_75t_L \g_slice[1].u_clamp.g_bit[3].u_and (.A(slice_scan[1]), .B(isolation_pass), .Y(scan_out[1]));
  assign rsp_data[3] = slice_data[3];
endmodule
