// Slice SRAMs and their pin multiplexers

module lmu_slice_datapath
  import lmu_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,

  // lookup and merge
  input  logic                      lookup_own,
  input  logic [SRAMS-1:0]          lookup_chip_enable,
  input  logic                      lookup_write_enable,
  input  logic [SRAM_ADDR_BITS-1:0] lookup_address,
  input  logic [LANES-1:0]          lookup_lanes,
  input  logic [HALF_LINE_BITS-1:0] store_data,

  // miss, write-back and flush
  input  logic [SRAMS-1:0]          miss_chip_enable,
  input  logic                      miss_write_enable,
  input  logic [SRAM_ADDR_BITS-1:0] miss_address,
  input  logic                      fill_write,
  input  logic [BEAT_BITS-1:0]      fill_data,

  // memory test
  input  logic                      bist_active,
  input  logic [2:0]                bist_sram,
  input  logic                      bist_write_enable,
  input  logic [SRAM_ADDR_BITS-1:0] bist_address,
  input  logic                      bist_write_value,

  output logic [HALF_LINE_BITS-1:0] read_data
);

  localparam int BEAT_SRAMS = SRAMS / 2;

  for (genvar j = 0; j < SRAMS; j++) begin : g_sram
    logic                      chip_enable;
    logic                      write_enable;
    logic [SRAM_ADDR_BITS-1:0] address;
    logic [SRAM_DATA_BITS-1:0] write_data;
    logic [SRAM_DATA_BITS-1:0] fill_word;
    logic [SRAM_DATA_BITS-1:0] store_word;
    logic [SRAM_DATA_BITS-1:0] old_word;

    // Give the lookup the shortest path to the pins
    always_comb begin
      if (lookup_own) begin
        chip_enable = lookup_chip_enable[j];
        write_enable = lookup_write_enable;
        address = lookup_address;
      end else if (bist_active) begin
        chip_enable = bist_sram == 3'(j);
        write_enable = bist_write_enable;
        address = bist_address;
      end else begin
        chip_enable = miss_chip_enable[j];
        write_enable = miss_write_enable;
        address = miss_address;
      end
    end

    // Merge store lanes over the old words, or take a fill beat
    assign fill_word = fill_data[(j % BEAT_SRAMS)*SRAM_DATA_BITS+:SRAM_DATA_BITS];
    assign store_word = store_data[j*SRAM_DATA_BITS+:SRAM_DATA_BITS];
    assign old_word = read_data[j*SRAM_DATA_BITS+:SRAM_DATA_BITS];

    always_comb begin
      if (bist_active) begin
        write_data = {SRAM_DATA_BITS{bist_write_value}};
      end else if (fill_write) begin
        write_data = fill_word;
      end else begin
        for (int k = 0; k < 2; k++) begin
          write_data[k*WORD_BITS+:WORD_BITS] = lookup_lanes[2*j+k] ? store_word[k*WORD_BITS+:WORD_BITS] : old_word[k*WORD_BITS+:WORD_BITS];
        end
      end
    end

    lmu_sram u_sram (
      .clk          (clk),
      .test_enable  (scan_en),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_data),
      .read_data    (read_data[j*SRAM_DATA_BITS+:SRAM_DATA_BITS])
    );
  end

endmodule
