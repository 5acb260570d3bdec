// Slice SRAM wrapper

module lmu_sram (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic sram_clk;

  // Gate the macro clock with its chip enable, because the macro draws its
  // clock energy on every edge whether or not it is accessed.
  lmu_clock_gate u_gate (
    .clk_in      (clk),
    .enable      (chip_enable),
    .test_enable (test_enable),
    .clk_out     (sram_clk)
  );

  fakeram7_128x64 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (sram_clk),
    .ce_in   (chip_enable)
  );

endmodule
