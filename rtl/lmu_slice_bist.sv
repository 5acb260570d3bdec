// Slice memory BIST

module lmu_slice_bist
  import lmu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      bist_start,
  input  logic [HALF_LINE_BITS-1:0] read_data,

  // SRAM pins while the test runs
  output logic                      active,
  output logic [2:0]                sram_select,
  output logic                      write_enable,
  output logic [SRAM_ADDR_BITS-1:0] address,
  output logic                      write_value,

  output logic                      bist_done,
  output logic                      bist_fail
);

  // March C- elements: up w0, up r0w1, up r1w0, down r0w1, down r1w0, up r0
  localparam int LAST_ELEMENT = 5;

  logic                      active_q;
  logic [2:0]                sram_q;
  logic [2:0]                element_q;
  logic [SRAM_ADDR_BITS-1:0] address_q;
  logic                      second_q;
  logic                      check_q;
  logic [2:0]                check_sram_q;
  logic                      expect_q;
  logic                      ending_q;
  logic                      done_q;
  logic                      fail_q;

  logic                      has_read;
  logic                      has_write;
  logic                      descending;
  logic                      read_value;
  logic                      read_op;
  logic                      element_end;
  logic                      address_end;
  logic [2:0]                next_element;
  logic                      next_descending;
  logic [63:0]               checked_word;

  // Decode the current element
  assign has_read = element_q != 3'd0;
  assign has_write = element_q != 3'd5;
  assign descending = (element_q == 3'd3) | (element_q == 3'd4);
  assign read_value = (element_q == 3'd2) | (element_q == 3'd4);
  assign write_value = (element_q == 3'd1) | (element_q == 3'd3);
  assign read_op = has_read & ~second_q;

  assign address_end = descending ? (address_q == '0) : (address_q == '1);
  assign element_end = address_end & ~(has_read & has_write & ~second_q);
  assign next_element = (element_q == 3'(LAST_ELEMENT)) ? 3'd0 : element_q + 1'b1;
  assign next_descending = (next_element == 3'd3) | (next_element == 3'd4);

  // Walk SRAMs, elements and addresses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      sram_q <= '0;
      element_q <= '0;
      address_q <= '0;
      second_q <= 1'b0;
      ending_q <= 1'b0;
    end else begin
      ending_q <= 1'b0;
      if (bist_start & ~active_q) begin
        active_q <= 1'b1;
        sram_q <= '0;
        element_q <= '0;
        address_q <= '0;
        second_q <= 1'b0;
      end else if (active_q) begin
        if (has_read & has_write & ~second_q) begin
          second_q <= 1'b1;
        end else begin
          second_q <= 1'b0;
          if (!element_end) begin
            address_q <= descending ? address_q - 1'b1 : address_q + 1'b1;
          end else begin
            element_q <= next_element;
            address_q <= next_descending ? '1 : '0;
            if (element_q == 3'(LAST_ELEMENT)) begin
              sram_q <= sram_q + 1'b1;
              if (sram_q == 3'(SRAMS - 1)) begin
                active_q <= 1'b0;
                ending_q <= 1'b1;
              end
            end
          end
        end
      end
    end
  end

  // Compare each read one cycle later
  always_comb begin
    checked_word = read_data[check_sram_q*SRAM_DATA_BITS+:SRAM_DATA_BITS];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
      check_sram_q <= '0;
      expect_q <= 1'b0;
      done_q <= 1'b0;
      fail_q <= 1'b0;
    end else begin
      check_q <= active_q & read_op;
      check_sram_q <= sram_q;
      expect_q <= read_value;
      if (bist_start & ~active_q) begin
        fail_q <= 1'b0;
        done_q <= 1'b0;
      end else begin
        fail_q <= fail_q | (check_q & (checked_word != {SRAM_DATA_BITS{expect_q}}));
      end
      if (ending_q) begin
        done_q <= 1'b1;
      end
    end
  end

  assign active = active_q;
  assign sram_select = sram_q;
  assign write_enable = ~read_op;
  assign address = address_q;
  assign bist_done = done_q;
  assign bist_fail = done_q & fail_q;

endmodule
