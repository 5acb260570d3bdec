// Behavioural model of fakeram7_128x64

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [0:127];

  // Leave the array and output unknown until written or read.
  // An unknown enable may have written, so it clears the addressed word, or every
  // word when the address is unknown too.
  always_ff @(posedge clk) begin
    if ($isunknown(ce_in) || ce_in && $isunknown(we_in)) begin
      rd_out <= 'x;
      if ($isunknown(addr_in)) begin
        for (int word = 0; word < 128; word++) begin
          memory[word] <= 'x;
        end
      end else begin
        memory[addr_in] <= 'x;
      end
    end else if (ce_in) begin
      if (we_in && $isunknown(addr_in)) begin
        for (int word = 0; word < 128; word++) begin
          memory[word] <= 'x;
        end
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
